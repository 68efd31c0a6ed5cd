# The density rules run on their own, on the filled GDS, so that the whole sign-off run keeps its time.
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
