include = ["signoff/swf.limits.toml", "signoff/swf_1_10_base.toml"]
design = "design.json"

# MODES
# Set as in signoff/swf_1_10.toml, because make exports the layout's CORE_PERIOD of 6.667 ns.
[[mode]]
name = "func"
sdc = ["constraints/swf_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/swf_shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

# DENSITY
# The kit's density rules on release 1.10, on the same final DEF and filled GDS as the release configurations, with
# every other check of the 133.3 MHz grade run again beside them. The block leaves TopMetal2 to the chip's grid, so
# the global TopMetal2 rule TM2.c stays open here, in signoff/pending, and the fill script's own check stands in for
# it at the block. The extra rules are left out as at a release, since the release configurations run them on the
# same GDS.
[decks]
density = true
extra_rules = false
