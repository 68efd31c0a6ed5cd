include = ["signoff/swf.limits.toml", "signoff/swf_1_5_base.toml"]
design = "design.json"

# The kit's density rules on release 1.5: the same final DEF and filled GDS as the release configuration, with every
# other check of that configuration run again beside them. The block leaves TopMetal2 to the chip's grid, so the
# global TopMetal2 rule TM2.c stays open here, in signoff/pending, and the fill script's own check stands in for it at
# the block (no TopMetal2 shape, every other layer within the kit's densities). The extra rules are left out as at a
# release: the release configuration runs them on the same GDS outside a release run.
[decks]
density = true
extra_rules = false
