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

# SRAM CLOCK BRANCH
# The SRAMs ask for 0.35 to 0.40 ns of hold on their inputs at the fast corner. Clocked with the registers, that took
# two delay cells on each of about 1,400 input pins. The SRAMs are clocked instead from the end of the clk_core
# trunk, ahead of the register tree, through a branch of their own: a buffer beside each SRAM's clock pin, fed by one
# strong buffer on the inner side of each macro column. The read paths, which bind, gain the lead, and the input
# paths give it up from at least 1.7 ns of slack at the slow corner. The branch is checked against a lead window at
# the fast corner, whose earliest arrivals are the extremes over the scenes.
set sram_lead_bounds {0.25 0.85}
proc mean_fast_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name $clocks] eq $clock && ![get_property [get_cells -of_objects $pin] is_macro]} {
      set total [expr {$total + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set trunk_end [get_cells clk_core_trunk_$trunk_stages*]
set trunk_net [[[$block findInst [get_full_name $trunk_end]] findITerm X] getNet]
foreach inst $sram_insts {
  [$inst findITerm A_CLK] connect $trunk_net
}
set branch_cells {}
set columns [dict create]
foreach inst $sram_insts {
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$pin_y - 6000}]]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/A_CLK] \
    -location $location -buffer_name sram_clock -net_name sram_clock]
  lappend branch_cells $buffer
  set box [$inst getBBox]
  set side [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] ? "west" : "east"}]
  dict lappend columns $side [list $buffer [expr {$side eq "west" ? [$box xMax] : [$box xMin]}] $pin_y]
}
dict for {side entries} $columns {
  set edge [expr {$side eq "west" ? [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] \
                                  : [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]}]
  set x [expr {$edge + ($side eq "west" ? 15000 : -15000)}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  set loads [get_pins -of_objects [lmap entry $entries {lindex $entry 0}] -filter "direction == input"]
  lappend branch_cells [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock_$side \
    -net_name sram_clock_$side]
}
detailed_placement
set_dont_touch $branch_cells

estimate_parasitics -placement
set core_mean [mean_fast_arrival clk_core]
foreach inst $sram_insts {
  set lead [expr {$core_mean - [get_property [get_pins [$inst getName]/A_CLK] arrival_min_rise]}]
  puts [format "%s is clocked %.3f ns ahead of the registers at the fast corner" [$inst getName] $lead]
  if {$lead < [lindex $sram_lead_bounds 0] || $lead > [lindex $sram_lead_bounds 1]} {
    error "[$inst getName] is clocked $lead ns ahead of the registers, outside $sram_lead_bounds"
  }
}
repair_design
detailed_placement

# SETUP AND HOLD
# Repair keeps every buffer that it finds, since taking one out put two scan inputs straight on a flop's pin with no
# port buffer left.
source $::env(FLOW_DIR)/sram_hold.tcl
sram_hold_margin 0.12

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.03 -skip_buffer_removal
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
