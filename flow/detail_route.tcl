source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build/10_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# ROUTES
# The router cures antenna violations at the end of its run.
detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1

# TIMING ON EXTRACTED WIRES
# Hold buffers placed on estimated wires can come out short of their delay, so hold is repaired once more on the
# extracted routes, with the drive limits and their margin of 15%, and only the nets that this touches are routed
# again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_detail_route.spef
read_spef $build/11_detail_route.spef
source $::env(FLOW_DIR)/sram_hold.tcl
sram_hold_margin 0.08
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
detailed_placement
global_route -end_incremental
sram_hold_margin off
file delete -force $reports/detail_route_drc.rpt
detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1

# The database is saved before the checks, so that a route that does not close can still be looked at.
write_db $build/11_detail_route.odb

# CHECKS
# The router's report holds the violations left at the end of its last run.
if {![file exists $reports/detail_route_drc.rpt]} {
  error "the router wrote no report of violations"
}
set channel [open $reports/detail_route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/detail_route_antennas.rpt]
if {$markers || $antennas} {
  error "the route leaves $markers markers and $antennas antenna violations"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_detail_route.spef
read_spef $build/11_detail_route.spef
set stage detail_route
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_hold.tcl
tee -file $reports/detail_route_area.rpt {report_design_area}
