source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $::env(FLOW_BASE)/13_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/revision_find.tcl

set report [open $reports/revision_eco.rpt w]
proc say {text} {
  puts $::report $text
  puts $text
}
proc um {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}
write_def $build/revision_start.def

# START
# Cells, places and sizes are recorded here and compared after the route.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CHANGE
set plan [revision_plan]
say "ID [format 0x%08X $id_old] becomes [format 0x%08X $id_new]"
say "ID read select [[dict get $plan select] getName], complement [[dict get $plan complement] getName]"
set touched [apply_plan $plan]
foreach inst [lsort -unique [lmap item [dict get $plan connections] {expr {[string match spare_* [[lindex $item 0] getName]] ? [lindex $item 0] : [continue]}}]] {
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set served {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend served "[[$other getInst] getName]/[[$other getMTerm] getName]\
          [um [distance $centre [pin_point $other]]] um"
      }
    }
  }
  say "cell [$inst getName] [[$inst getMaster] getName] at [um [lindex $centre 0]] [um [lindex $centre 1]] um:\
    [join [lsort -unique $served] {; }]"
}
foreach inst [lsort -unique [lmap item [dict get $plan connections] {lindex $item 0}]] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string match spare_*_low* [[$iterm getNet] getName]]} {
        say "[$inst getName]/[[$iterm getMTerm] getName] stays on [[$iterm getNet] getName]"
      }
    }
  }
}
set channel [open $build/revision_touched.txt w]
puts $channel [join $touched \n]
close $channel
say "nets whose pins change: [join $touched {, }]"

# CLOCK WIRES
# Every clock net's wires are fixed for the route, so that the router can neither move nor redo them. Other nets
# stay free: with every net fixed the router found no access to the Y pin of spare_09_inv1.
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach net $clock_nets {
  if {[$net getName] in $touched} {
    error "the change touches clock net [$net getName]"
  }
}
proc fix_wires {type} {
  foreach net $::clock_nets {
    $net setWireType $type
  }
}
fix_wires FIXED
say "clock nets with fixed wires: [llength $clock_nets]"

# ROUTE
# The wires of the touched nets are taken off and the router redoes those nets alone. A new wire that runs on a
# track next to a clock wire is blocked there by an obstruction for the next round, since that track was free before
# the route, and its net is routed again.
# The route runs on one thread, so that it repeats whatever thread count the session was given.
set_thread_count 1
set obstructions {}
for {set round 1} {$round <= 6} {incr round} {
  global_route -start_incremental
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete -force $reports/revision_drc.rpt
  detailed_route -output_drc $reports/revision_drc.rpt -verbose 1
  if {![file exists $reports/revision_drc.rpt]} {
    error "the router wrote no report of violations"
  }
  set channel [open $reports/revision_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} {
    error "the ECO route leaves $markers markers"
  }
  fix_wires ROUTED
  write_def $build/revision_round.def
  fix_wires FIXED
  set status [catch {exec python3 $::env(ECO_NETS) --before $build/revision_start.def --after $build/revision_round.def \
    --touched $build/revision_touched.txt --lef $tech_lef --report $reports/revision_nets_$round.txt} result]
  set channel [open $reports/revision_nets_$round.txt]
  say "round $round: [lindex [split [string trim [read $channel]] \n] end]"
  close $channel
  if {!$status} break
  set beside [regexp -all -line -inline {^.* runs beside a clock wire on (\w+): \((-?\d+), (-?\d+), (-?\d+), (-?\d+)\).*$} \
    [join [split [string map {"; " "\n"} $result] \n] \n]]
  if {![llength $beside] || [regexp {clock net .* changed} $result]} {
    error "the ECO route changed nets that it may not: $result"
  }
  set boxes {}
  foreach {line layer x1 y1 x2 y2} $beside {
    lappend boxes [list $layer $x1 $y1 $x2 $y2]
  }
  foreach item [lsort -unique $boxes] {
    lassign $item layer x1 y1 x2 y2
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set half [expr {[$tech_layer getWidth] / 2 + 1}]
    set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] \
      [expr {max($y1, $y2) + $half}]]
    lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$box]
    say "round $round: $layer track blocked at $box"
  }
  if {$round == 6} {
    error "new wires still run beside clock wires after $round rounds"
  }
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
fix_wires ROUTED
foreach item [dict get $plan connections] {
  [lindex $item 0] setDoNotTouch 1
}

# CHECKS
# No cell may be added, removed, moved, resized or turned.
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    say "cell added: $name"
    incr changes
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    say "cell changed: $name"
    incr changes
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  say "cells: [dict size $start_cells] at the start, [llength [$block getInsts]] now"
  incr changes
}
if {$changes} {
  error "the ECO changed $changes cells"
}
set antennas [check_antennas -report_file $reports/revision_antennas.rpt]
if {$antennas} {
  error "the ECO route leaves $antennas antenna violations"
}
say "cells: [dict size $start_cells], none added, removed, moved, resized or turned; router markers 0, antenna violations 0"

# ANTENNA RATIOS
# The largest cumulative metal area ratio of each touched net, against what the rule allows at that layer, which
# counts the driver's diffusion once the driver is connected.
foreach name $touched {
  tee -variable text [list check_antennas -net $name -verbose]
  set worst {0 0 -}
  set layer -
  foreach line [split $text \n] {
    if {[regexp {Layer: (\S+)} $line -> found]} {
      set layer $found
    } elseif {[regexp {Cumulative area ratio:\s+([\d.]+)} $line -> ratio]} {
      set pending $ratio
    } elseif {[info exists pending] && [regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> required]} {
      if {$required > 0 && $pending / $required > [lindex $worst 0] / max([lindex $worst 1], 1e-9)} {
        set worst [list $pending $required $layer]
      }
      unset pending
    }
  }
  say [format "antenna %s: largest cumulative area ratio %.1f on %s, allowed %.0f" $name {*}[lrange $worst 0 0] \
    [lindex $worst 2] [lindex $worst 1]]
}
close $report

# VIEWS
write_db $build/13_final.odb
write_def $build/13_final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/13_final.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/13_final.spef
read_spef $build/13_final.spef
set stage revision_eco
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_hold.tcl
