source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build/11_detail_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/dont_use.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco_before.spef
read_spef $build/11_eco_before.spef

set block [ord::get_db_block]
set report [open $reports/eco.rpt w]
set touched {}
global_route -start_incremental

# PORT BUFFERS
# Every signal port meets a buffer first, so that the chip's wires see one small pin and the block's logic sees a
# driver of its own. Setup repair at placement can take out the buffer of a scan input whose flop sits next to the
# pin, so any port left without one gets it back here.
set clock_ports {clk_core clk_cfg rx_clk0 rx_clk1 rx_clk2 tx_clk}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
  if {[$port getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] &&
      ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    set bare [lmap iterm $loads {expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ||
                                       [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    if {![llength $bare]} continue
    set pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set box [$port getBBox]
    set location [list [ord::dbu_to_microns [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]] \
                       [ord::dbu_to_microns [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -location $location \
      -buffer_name eco_port_buffer -net_name eco_port]
    lappend touched [$net getName] [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    puts $report "port [$port getName]: [llength $bare] of [llength $loads] loads had no buffer, [get_full_name $buffer] added"
  }
}

# TEST-CLOCK LEGS
# In the shift mode the test clock reaches the receive, transmit and control trees through the test input of their
# root muxes. A leg whose sinks' centre arrives more than 0.1 ns ahead of clk_core's gets delay cells at its mux
# until it no longer does, so that the functional trees are left as they are. The smallest delay cell adds about
# 0.2 ns at the slow corner, so each one leaves the leg nearer to clk_core than it was.
source $::env(FLOW_DIR)/shift_legs.tcl
shift_domains
set centres [shift_centres]
foreach clock [lsort [dict keys $centres]] {
  puts $report [format "shift mode, centre of the %s sinks' arrivals: %.3f ns" $clock [dict get $centres $clock]]
}
dict for {clock mux} $shift_legs {
  set lead [expr {[dict get $centres clk_core] - [dict get $centres $clock]}]
  set added 0
  while {$lead > 0.1 && $added < 8} {
    set pin [get_pins $mux/A1]
    set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_leg_${clock} \
      -net_name eco_leg_${clock}]
    lappend touched [get_full_name [get_nets -of_objects $pin]] [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]]
    incr added
    estimate_parasitics -placement
    set centres [shift_centres]
    set lead [expr {[dict get $centres clk_core] - [dict get $centres $clock]}]
  }
  puts $report [format "%s leg: %d delay cells, leads clk_core by %.3f ns" $clock $added $lead]
}
set_mode func

# PLACEMENT OF NEW CELLS
# Only the new cells move: the rest is locked around legalization and released after it.
set new_cells [lmap inst [$block getInsts] {expr {[string match eco_* [$inst getName]] ? $inst : [continue]}}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $report "cells added: [join [lsort [lmap inst $new_cells {$inst getName}]] {, }]"

# ROUTES
# The wires of every net whose pins changed are taken off, and the router redoes those nets alone.
foreach net [lsort -unique $touched] {
  set db_net [$block findNet $net]
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
}
global_route -end_incremental
if {[llength $new_cells]} {
  file delete -force $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  if {![file exists $reports/eco_drc.rpt]} {
    error "the router wrote no report of violations"
  }
  set channel [open $reports/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} {
    error "the ECO route leaves $markers markers"
  }
}
close $report
write_db $build/11_eco.odb

# CHECKS
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antennas} {
  error "the ECO route leaves $antennas antenna violations"
}
check_placement -verbose -report_file_name $reports/eco_placement.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef $build/11_eco.spef
set stage eco
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_hold.tcl
