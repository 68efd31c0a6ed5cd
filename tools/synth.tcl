lassign $argv netlist stages reports sdc
set sources [lrange $argv 4 end]

# The kit's views as sign-off reads them, from the ORFS platform folder, but the SRAM timing from the kit itself,
# since the platform's copy gives its outputs a capacitance limit of 6.4e-14 pF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/$macro.lef

# Pads would be taken as buffers, and the scan twins are swapped in after the floorplan.
# Latches, clock gates and delay cells enter only by instance, the lockups by the stitching.
# The three-state cells and the bus keeper have no use in this block.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_*
  sg13g2_slgcp_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and are neither merged nor inverted, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_keep_hierarchy -all -across
read_rtl -top swf_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
report_results

# REPORTS
report_cell_usage > $reports/synth_cells_by_unit.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt

write_netlist -flat -paths $netlist
write_netlist $reports/synth_hierarchy.v

# CELLS BY UNIT
# A unit is an instance of the top module, found in the hierarchical netlist, and its cells are those of the flat
# netlist whose path begins with its name.
proc netlist_instances {file} {
  set channel [open $file]
  set found {}
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} continue
    if {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name]} {
      lappend found $module $master [string trimleft $name \\]
    }
  }
  close $channel
  return $found
}

proc lookup {table key default} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

set units [dict create]
foreach {module master name} [netlist_instances $reports/synth_hierarchy.v] {
  if {$module eq "swf_top" && [string match swf_* $master]} {
    dict set units $name [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $master {}]
  }
}

set area [dict create]
set count [dict create]
set used [dict create]
set seen [dict create]
foreach cell [get_lib_cells *] {
  dict set area [get_name $cell] [get_property $cell area]
}

foreach {module master name} [netlist_instances $netlist] {
  set unit "(top)"
  dict for {path unit_module} $units {
    if {[string first "$path." $name] == 0} {
      set unit $path
      break
    }
  }
  set kind [expr {[string match RM_* $master] ? "macros" : "cells"}]
  dict incr count $unit,$kind
  dict set used $unit,$kind [expr {[lookup $used $unit,$kind 0.0] + [dict get $area $master]}]
  dict set seen $unit 1
}

set channel [open $reports/synth_units.rpt w]
puts $channel [format "%-26s %-16s %8s %12s %7s" unit module cells "area um2" macros]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $seen]] {
  set cells [lookup $count $unit,cells 0]
  set cell_area [lookup $used $unit,cells 0.0]
  puts $channel [format "%-26s %-16s %8d %12.1f %7d" $unit [lookup $units $unit swf_top] $cells $cell_area [lookup $count $unit,macros 0]]
  incr total_cells $cells
  set total_area [expr {$total_area + $cell_area}]
}
puts $channel [format "%-26s %-16s %8d %12.1f %7d" total "" $total_cells $total_area [llength [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]]]
close $channel
