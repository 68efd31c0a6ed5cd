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
# The kit's fanout limit of 8 holds on clock nets too. Clusters of 7 leave each leaf room for an SRAM. Options that
# only the tool in use knows, such as a skew bound, come from its hook.
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/clock_tree.tcl]} {
  source $::env(FLOW_HOOKS)/clock_tree.tcl
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 7 {*}$tree_options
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

# SRAM CLOCK TAPS
# The SRAMs ask for 0.35 to 0.40 ns of hold on their inputs at the fast corner. Clocked with the registers, that took
# two delay cells on each of about 1,400 input pins. Each SRAM is clocked instead from a net of the clk_core tree that
# arrives ahead of the registers' mean at the fast corner, carries the clock's own polarity, is driven by a cell of
# drive 4 or more and has room under the fanout limit. Few nets stand that high, so an SRAM can lie 500 um from its
# tap, and the tap is the one whose lead, less 0.3 ns for each mm of wire, comes nearest to 0.45 ns. A buffer of the
# SRAM's own beside its clock pin was tried and cost 0.2 ns of lead. The read paths, which bind, gain the lead, and
# the input paths give it up from at least 1.7 ns of slack at the slow corner. Arrivals come from the extremes over
# the scenes, the earliest being the fast corner's.
set sram_lead_min 0.30
set sram_lead_max 0.80
set sram_lead_aim 0.45
set sram_lead_per_mm 0.3
set sram_lead_bounds {0.15 0.85}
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
proc inverted {net} {
  set count 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_*inv_* [[$driver getMaster] getName]] && \
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [expr {$count % 2}]
    }
    if {[string match sg13g2_*inv_* [[$driver getMaster] getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
}

set core_mean [mean_fast_arrival clk_core]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*clk_core_trunk* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set lead [expr {$core_mean - [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_min_rise]}]
  set strong [regexp {_(4|8|16)$} [[$inst getMaster] getName]]
  if {$strong && $loads < 8 && $lead >= $sram_lead_min && $lead <= $sram_lead_max && ![inverted $net]} {
    lappend taps [list $inst $net $loads $lead]
  }
}
puts "[llength $taps] nets of clk_core arrive $sram_lead_min to $sram_lead_max ns ahead of its registers"

foreach inst $sram_insts {
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign [[lindex $tap 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set miss [expr {abs([lindex $tap 3] - $sram_lead_per_mm * [ord::dbu_to_microns $distance] / 1000.0 - $sram_lead_aim)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $tap
      set best_distance $distance
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "no net of clk_core is free for [$inst getName]"
  }
  $pin connect [lindex $best 1]
  set taps [lsearch -all -inline -not -exact $taps $best]
  if {[lindex $best 2] < 7} {
    lappend taps [lreplace $best 2 2 [expr {[lindex $best 2] + 1}]]
  }
  puts [format "%s hangs on %s, %.0f um away" [$inst getName] [[lindex $best 0] getName] \
    [ord::dbu_to_microns $best_distance]]
}
detailed_placement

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
