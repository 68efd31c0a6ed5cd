source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build/12_fill.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl

# VIEWS
# Extraction drops the router's patches, so the layout is written before it.
write_db $build/13_final.odb
write_def $build/13_final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/13_final.v

# FINAL TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/13_final.spef
read_spef $build/13_final.spef
set stage final
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_hold.tcl
tee -file $reports/final_area.rpt {report_design_area}
tee -file $reports/final_limits.rpt {report_check_types -violators -max_slew -max_capacitance -max_fanout}
