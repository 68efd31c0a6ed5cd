source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build/8_detail_place.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# ROOT CELLS
# Each test-clock mux and the stop gate of tx_clk stand next to their root pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc root_site {port} {
  global core
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin] + 2000), [$core xMax] - 8000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set root_cells {}
foreach mux [get_cells -hierarchical *_clock_mux.u_cell] {
  set port [get_name [get_nets -of_objects [get_pins -of_objects $mux -filter "name == A0"]]]
  place_inst -name [get_full_name $mux] -location [root_site $port] -status PLACED
  lappend root_cells [get_full_name $mux]
}
place_inst -name u_tx_clock_ctrl.u_gate.u_cell -location [root_site tx_clk] -status PLACED
detailed_placement

# TRUNKS
# clk_core and clk_cfg run from the south end of the west edge to the middle of the core, where their trees start, so
# that both reach the core and the south band alike. The trunk is built from its far end back to the root, with strong
# buffers at the root and every 460 um or so along an L, and is kept out of the builder's reach. The test muxes stay on
# the pin side of the clk_core trunk.
set centre_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_stages 4
set trunk_cells {}
set cfg_root [get_nets -of_objects [get_pins u_cfg_clock_mux.u_cell/X]]
foreach {clock root offset} [list clk_core [get_nets clk_core] 0 clk_cfg $cfg_root 12] {
  set loads {}
  foreach pin [get_pins -of_objects $root -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $root_cells} {
      lappend loads $pin
    }
  }
  lassign [root_site $clock] start_x start_y
  set end_x [expr {$centre_x + $offset}]
  set along_x [expr {$end_x - $start_x}]
  set length [expr {$along_x + abs($centre_y - $start_y)}]
  for {set stage $trunk_stages} {$stage >= 0} {incr stage -1} {
    set distance [expr {$length * $stage / $trunk_stages}]
    if {$distance <= $along_x} {
      set location [list [expr {$start_x + $distance}] $start_y]
    } else {
      set location [list $end_x [expr {$start_y + ($distance - $along_x) * ($centre_y > $start_y ? 1 : -1)}]]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $location \
      -buffer_name ${clock}_trunk_$stage -net_name ${clock}_trunk_$stage]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
    lappend trunk_cells $buffer
  }
}
detailed_placement
set_dont_touch $trunk_cells

# SRAM CLOCK PINS
# The builder would give the SRAMs a tree of their own. Their clock pins are taken off before the tree is built and
# hung on taps of the register tree after it.
set sram_insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}}]
foreach inst $sram_insts {
  [$inst findITerm A_CLK] disconnect
}

# TEST LEG OF clk_cfg
# clk_cfg is balanced against clk_core in the functional mode, so its test leg may add no more than the short wire
# from the clk_core pin to its mux. The builder would hang that input on the tree that it builds to reach the far
# muxes of the port clocks, which made clk_cfg 0.5 to 0.8 ns late in the shift mode. The input is taken off before
# the tree and put back on the pin's own net after it.
set cfg_test_pin [[$block findInst u_cfg_clock_mux.u_cell] findITerm A1]
$cfg_test_pin disconnect

# TEST LEGS OF THE PORT CLOCKS
# The builder gives the test inputs of the receive and transmit muxes a balanced tree of its own from the clk_core pin,
# which made every leg as slow as the farthest and left the port clocks 0.1 to 0.35 ns behind clk_core in the shift
# mode. The inputs stay on during the tree, since the builder moved the muxes into the core and buffered the port
# pins when they were off. After the tree the inputs are taken off the builder's legs, whose buffers then drive
# nothing and are deleted, and joined by a chain of strong buffers along the south edge, which is faster than any leg
# needs. Each leg then gets delay at its mux up to the clk_core tree.
set port_test_pins [lmap mux {u_rx0_clock_mux u_rx1_clock_mux u_tx_clock_mux u_rx2_clock_mux} {
  [$block findInst $mux.u_cell] findITerm A1
}]

# TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at most. Options that
# only the tool in use knows, such as a skew bound, come from its hook.
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/clock_tree.tcl]} {
  source $::env(FLOW_HOOKS)/clock_tree.tcl
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options
report_cts -out_file $reports/clock_tree_cts.rpt

$cfg_test_pin connect [$block findNet clk_core]
foreach pin $port_test_pins {
  $pin disconnect
  $pin connect [$block findNet clk_core]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set unloaded 0
for {set pass 0} {$pass < 20} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || (![llength [$net getBTerms]] &&
        ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]])} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    incr unloaded
  }
}
puts "test legs: $unloaded buffers of the builder's legs deleted"

# BALANCE
# The builder balances each tree alone. The earlier of clk_core and clk_cfg gets buffers at the end of its trunk
# until their mean arrivals at the slow corner lie within 0.1 ns.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name $clocks] eq $clock} {
      set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set balance_cells {}
for {set added 0} {$added < 24} {incr added} {
  estimate_parasitics -placement
  set lead [expr {[mean_arrival clk_core] - [mean_arrival clk_cfg]}]
  puts [format "clk_core arrives %.3f ns after clk_cfg" $lead]
  if {abs($lead) <= 0.1} break
  set early [expr {$lead > 0 ? "clk_cfg" : "clk_core"}]
  set trunk_end [get_pins -of_objects [get_cells ${early}_trunk_$trunk_stages*] -filter "direction == output"]
  set trunk_end [get_nets -of_objects $trunk_end]
  set loads [get_pins -of_objects $trunk_end -filter "direction == input"]
  lappend balance_cells [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name ${early}_balance \
    -net_name ${early}_balance]
}
detailed_placement
set_dont_touch $balance_cells

# TIMING BEHIND THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

# TEST LEG CHAIN
# Built from its far end back to the pin: each stage stands by the muxes that it feeds and drives the next stage.
set leg_cells {}
set leg_loads {}
foreach muxes {{u_tx_clock_mux u_rx2_clock_mux} u_rx1_clock_mux u_rx0_clock_mux} {
  set pins [concat $leg_loads [lmap mux $muxes {get_pins $mux.u_cell/A1}]]
  set places [lmap mux $muxes {[[$block findInst $mux.u_cell] getBBox] xMin}]
  set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]] \
                     [ord::dbu_to_microns [expr {[$core yMin] + 6000}]]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location -buffer_name test_leg \
    -net_name test_leg]
  lappend leg_cells $buffer
  set leg_loads [get_pins -of_objects $buffer -filter "direction == input"]
}
detailed_placement

# LEG DELAY
# Each leg gets delay cells at its mux while the centre of its sinks' arrivals at the slow corner leads that of
# clk_core by more than 0.2 ns, and then small buffers while it leads by more than 0.05 ns. The eco stage trims what
# routing changes.
source $::env(FLOW_DIR)/shift_legs.tcl
shift_domains
dict for {clock mux} $shift_legs {
  if {$clock eq "clk_cfg"} continue
  for {set added 0} {$added < 16} {incr added} {
    estimate_parasitics -placement
    set centres [shift_centres]
    set lead [expr {[dict get $centres clk_core] - [dict get $centres $clock]}]
    if {$lead <= 0.05} break
    set cell [expr {$lead > 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    lappend leg_cells [insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/A1] -buffer_name test_leg_${clock} \
      -net_name test_leg_${clock}]
    detailed_placement
  }
  puts [format "%s test leg: %d cells, leads clk_core by %.3f ns in the shift mode" $clock $added $lead]
}
set_dont_touch $leg_cells

proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::macro_master || [string match sg13g2_*lgcp_* $master]} continue
    if {[string match spare_* [get_full_name $cell]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name $clocks] in {clk_core clk_cfg}} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# SRAM CLOCK BRANCH
# The SRAMs ask for 0.35 to 0.40 ns of hold on their inputs at the fast corner and 0.75 to 0.85 ns at the slow one.
# Clocked with the registers, their 750 inputs took 1,373 hold cells in release 1.1. They are clocked from the end of
# the clk_core trunk through a branch of their own: a buffer for each SRAM, fed by one strong buffer on the inner side
# of each macro column. Every sink of a domain must lie within the skew bound, the SRAMs included, so
# each column is delayed until its earliest SRAM leads the registers' mean by about sram_lead at the slow corner. The
# mean's estimate here followed the extracted tree within 0.03 ns in release 1.2, where that of the latest register
# ran up to 0.2 ns high.
# A buf_4 stage ahead of the feed adds 0.13 ns. Stages are added while the lead stays more than half a stage above
# sram_lead, and the stage next to the feed, which drives the feed's large input, is then sized to leave the lead
# nearest sram_lead (buf_8 to buf_1 span 0.1 ns there). Stopping at the first stage under a bound left the lead
# anywhere in the 0.13 ns below it: in release 1.4 one column stopped 0.437 ns ahead and the other 0.323 ns.
# With the branch wires straight, the lead here reads within 0.02 ns of the extracted one, and the latest register
# trails the mean by 0.16 to 0.19 ns on the extracted tree, so a lead of 0.28 ns keeps the domain's spread near
# 0.45 ns.
set sram_lead 0.28
set stage_delay 0.13

proc column_lead {pins} {
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set srams [lmap pin $pins {get_property $pin arrival_max_rise}]
  set first [tcl::mathfunc::min {*}$srams]
  return [list [expr {$mean - $first}] $first [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $mean [tcl::mathfunc::max {*}$srams]]
}

set trunk_end [get_cells clk_core_trunk_$trunk_stages*]
set trunk_net [[[$block findInst [get_full_name $trunk_end]] findITerm X] getNet]
foreach inst $sram_insts {
  [$inst findITerm A_CLK] connect $trunk_net
}
set columns [dict create]
foreach inst $sram_insts {
  set box [$inst getBBox]
  set side [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] ? "west" : "east"}]
  dict lappend columns $side $inst
}

# Each leaf stands at the inner edge of its column, level with its SRAM's clock pin, and drives a straight wire along
# the channel under the SRAM to the pin, the same length in every row. The feed then reaches the leaves over one
# upright run beside the column. With the leaves under the pins, half way along the macros, the feed's tree ran its
# upright wire across the macros, which block Metal4, and the router took it round them, for some rows by the outer
# edge. The placement estimate sees none of that detour: the SRAMs of one column arrived up to 0.16 ns apart at the
# slow corner where the estimate read 0.06 ns.
set branch_cells {}
set feeds [dict create]
dict for {side insts} $columns {
  set edge [expr {$side eq "west" ? [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]] \
                                  : [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]}]
  set inward [expr {$side eq "west" ? 1 : -1}]
  set leaves {}
  set pin_ys {}
  foreach inst $insts {
    lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
    set location [list [ord::dbu_to_microns [expr {$edge + $inward * 5000}]] \
                       [ord::dbu_to_microns [expr {$pin_y - 6000}]]]
    lappend leaves [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/A_CLK] \
      -location $location -buffer_name sram_clock -net_name sram_clock]
    lappend pin_ys $pin_y
  }
  lappend branch_cells {*}$leaves
  set location [list [ord::dbu_to_microns [expr {$edge + $inward * 15000}]] \
                     [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]]]
  set leaf_inputs [get_pins -of_objects $leaves -filter "direction == input"]
  set feed [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $leaf_inputs -location $location \
    -buffer_name sram_clock_$side -net_name sram_clock_$side]
  lappend branch_cells $feed
  dict set feeds $side [list $feed $location]
}
detailed_placement

dict for {side insts} $columns {
  lassign [dict get $feeds $side] feed location
  set pins [lmap inst $insts {get_pins [$inst getName]/A_CLK}]
  set feed_stage {}
  for {set added 0} {$added < 12} {incr added} {
    lassign [column_lead $pins] lead first earliest latest mean
    puts [format "%s column: SRAMs from %.3f ns, registers %.3f to %.3f ns, mean %.3f ns at the slow corner" $side \
      $first $earliest $latest $mean]
    if {$lead - $sram_lead <= $stage_delay / 2} break
    set feed_input [get_pins -of_objects $feed -filter "direction == input"]
    set feed [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $feed_input -location $location \
      -buffer_name sram_clock_${side}_delay -net_name sram_clock_${side}_delay]
    lappend branch_cells $feed
    if {![llength $feed_stage]} {
      set feed_stage $feed
    }
    detailed_placement
  }

  # SIZE OF THE STAGE AT THE FEED
  if {[llength $feed_stage]} {
    set sizes {}
    foreach cell {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
      replace_cell $feed_stage $cell
      dict set sizes $cell [expr {abs([lindex [column_lead $pins] 0] - $sram_lead)}]
    }
    set size [lindex [lsort -real -stride 2 -index 1 $sizes] 0]
    replace_cell $feed_stage $size
    detailed_placement
    lassign [column_lead $pins] lead first earliest latest mean last
    puts [format "%s column: %d stages, a %s at the feed, SRAMs from %.3f to %.3f ns, %.3f ns ahead of the mean" \
      $side $added $size $first $last $lead]
  }
  if {$lead - $sram_lead > $stage_delay / 2} {
    error "the $side SRAM column stays $lead ns ahead of the registers' mean"
  }
}
set_dont_touch $branch_cells

estimate_parasitics -placement
source $::env(FLOW_DIR)/sram_launch.tcl

source $::env(FLOW_DIR)/clear_chain.tcl
repair_design
detailed_placement

# SETUP AND HOLD
# Sign-off times the slow corner on wires 12% above nominal, and its worst setup slack came out 0.26 ns below the
# flow's on release 1.2 and 0.27 ns below on a trial layout of 1.3, so setup is repaired to 0.3 ns. Setup repair may
# take out buffers that no longer serve. It once kept every buffer, because taking one out put two scan inputs
# straight on a flop's pin, but the port buffers are now kept from repair and the ECO stage puts back any that is
# missing. At 6.667 ns keeping them all left repair buffers that no path needed, and two layouts of one RTL
# differed by 580 cells (run record Layout of release 1.6). Hold repair still keeps every buffer.
source $::env(FLOW_DIR)/sram_hold.tcl
sram_hold_margin 0.08

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.03
detailed_placement
sram_hold_margin off

# CHECKS
check_placement -verbose -report_file_name $reports/clock_tree_placement.rpt
source $::env(FLOW_DIR)/check_macros.tcl
global_connect
source $::env(FLOW_DIR)/check_supply.tcl

estimate_parasitics -placement
set stage clock_tree
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_hold.tcl
tee -file $reports/clock_tree_area.rpt {report_design_area}

write_db $build/9_clock_tree.odb
