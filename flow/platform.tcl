# Sign-off reads the kit's views from the ORFS platform folder, whose technology LEF differs from the kit's own in
# its via rules and TopMetal1 pitch, so every stage reads that folder too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$macro_master.lef]

# The slow corner alone until the clock tree stage. The platform's copy of the SRAM view limits each output to
# 6.4e-14 pF, a unit slip that flags every read pin, so the kit's own view (0.064 pF) is read instead.
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${macro_master}_fast_1p32V_m55C.lib]
foreach lib $slow_libs {
  read_liberty $lib
}

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
