# The density rules alone (run with --only drc) on the unfilled GDS of any build folder, -D build=FOLDER: the study
# configuration of the hand-off and fill records for releases up to 1.2. Release 1.3 has its own density
# configuration, signoff/swf_1_3_density.toml, on its filled GDS.
include = "signoff/swf.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
def = "$build/13_final.def"
gds = "$build/13_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
density = true
