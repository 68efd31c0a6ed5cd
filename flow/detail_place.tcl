source $::env(FLOW_DIR)/platform.tcl

read_db $build/7_spares.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/check_timing_setup.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# DRIVE LIMITS
# The chains added long nets between bands and to the west pins.
estimate_parasitics -placement
repair_design -case_ports

# LEGAL PLACEMENT
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement

# CHECKS
check_placement -verbose -report_file_name $reports/detail_place_placement.rpt
source $::env(FLOW_DIR)/check_macros.tcl
global_connect
source $::env(FLOW_DIR)/check_supply.tcl

estimate_parasitics -placement
set stage detail_place
source $::env(FLOW_DIR)/report_timing.tcl
tee -file $reports/detail_place_area.rpt {report_design_area}

write_db $build/8_detail_place.odb
write_def $build/8_detail_place.def
write_verilog $build/8_detail_place.v
