source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build/9_clock_tree.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# LAYERS
# Metal2 carries the pin access of every row and is kept the least full, since crowding it slows detailed routing
# most. The upper layers keep nearly all their tracks. At 0.25 on Metal2, the strips between the die edge and the
# macro columns, which hold no rows and carry the nets of the west and east pins past the macros, overflowed by one
# track in three layouts of release 1.2, so Metal2 keeps 0.20. At 0.3 on Metal3, one gcell edge beside the east
# macro column (x 1886 um, y 425 um) was one track over in a layout of release 1.4, with Metal3 22% used, so
# Metal3 keeps 0.25.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# ROUTES
# The router passes routes over the adjusted capacity with a warning alone, and its report file keeps the markers of
# an earlier route, so the total of each whole route's congestion table decides, and any overflow stops the stage.
proc route_without_overflow {} {
  global reports
  tee -variable route_log [list global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ / +\d+ / +(\d+)$} $route_log -> overflow]} {
    error "the global route printed no congestion table"
  }
  if {$overflow} {
    error "the global route overflows by $overflow tracks, near the gcells of $reports/global_route_congestion.rpt"
  }
}

# TIMING ON THE ROUTES
# Sign-off times the slow corner on wires 12% above nominal, so the drive limits keep a margin of 15% and setup one
# of 0.3 ns. The repair on the whole route is routed by an incremental update, which the check below holds to the
# tracks. A second whole route after it, as in release 1.1, overflowed by one track at gcells that a macro edge half
# covers, in a die under 25% full, so the repair runs once, on the first whole route.
source $::env(FLOW_DIR)/sram_hold.tcl
sram_hold_margin 0.08
route_without_overflow
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.03
detailed_placement
tee -variable update_log {global_route -end_incremental}
sram_hold_margin off

# The incremental update prints no congestion table, so the tool's hook reads its messages.
source $::env(FLOW_HOOKS)/global_route.tcl
if {[route_update_overflow $update_log]} {
  error "the last route update leaves gcell edges with more wires than tracks"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_antennas -report_file $reports/global_route_antennas.rpt

# CHECKS
check_placement -verbose -report_file_name $reports/global_route_placement.rpt
source $::env(FLOW_DIR)/check_macros.tcl
source $::env(FLOW_DIR)/check_supply.tcl

estimate_parasitics -global_routing
set stage global_route
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_hold.tcl
tee -file $reports/global_route_area.rpt {report_design_area}

write_db $build/10_global_route.odb
write_guides $build/10_global_route.guide
