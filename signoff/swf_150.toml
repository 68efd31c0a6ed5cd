include = ["signoff/swf_150.limits.toml", "signoff/swf_1_5_base.toml"]

# The 150 MHz grade, timed on a layout built at 133.3 MHz. It is run with --only timing, and --only function for the
# testbench, which takes its core period from the design's first clock.
design = "designs/swf_150.json"

# MODES
# The shift mode keeps its 20 ns test clock, and takes the core period only for its bounds.
[[mode]]
name = "func"
sdc = ["constraints/swf_func.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/swf_shift.sdc"]
vars = { CORE_PERIOD = "6.667" }
