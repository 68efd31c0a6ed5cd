include = ["signoff/swf.limits.toml", "signoff/swf_1_5_base.toml"]
design = "design.json"

# The release configuration of 1.5. It holds the layers that the block owns: drc and lvs read the filled GDS, so
# the fill is checked for spacing and shorts here, while the kit's density rules run in signoff/swf_1_5_density.toml
# on the same GDS, since one of them, TM2.c, is met by the chip on its TopMetal2 grid.

# Release 1.5 is a new layout that drops in for 1.4 at the chip, so its ports, pin shapes, pin order and outline are
# held to those of the 1.4 layout. Its final DEF is built from the 1.4 release commit by make release RELEASE=1.4.
[frozen]
start = "build/release-9e2e17b/build/flow/13_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS
# Release 1.5 keeps the three goals of releases 1.3 and 1.4, which are the project's own beside the specification's limits:
# power on the workload at the typical corner at most 10% below release 1.1's 51.3 mW, at most 37,500 placed standard
# cells without fill, and the spread of the test clock below. The command's count takes in the spare cells, so the bound is held with them, and make
# cell-classes gives the count without them.
[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "placed_cells"
max = 37500

# The test clock's spread in the shift mode, which release 1.2 left at 0.598 ns against the 0.6 ns bound, a goal of
# release 1.3. The command's figure is the largest of every clock in both modes.
[[goal]]
figure = "clock_skew_ns"
max = 0.45
