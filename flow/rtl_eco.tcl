source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
set base $::env(FLOW_BASE)
read_db $base/11_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/dont_use.tcl
source $build/eco_patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $reports/rtl_eco.rpt w]
set touched {}
set added {}
global_route -start_incremental

# NETS OF THE PATCH
# A reference names a new net of the patch, a net of the layout, a cell's output pin, a port or a tie cell.
array set patch_net {}
proc driven_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives no net"
  }
  return $net
}

proc resolve {reference load} {
  global block db patch_net added
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![info exists patch_net($name)]} {
        set patch_net($name) [odb::dbNet_create $block $name]
      }
      return $patch_net($name)
    }
    old {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the layout has no net $name"
      }
      return $net
    }
    cell - new {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the layout has no cell $name"
      }
      return [driven_net [$inst findITerm $pin]]
    }
    port {
      # The logic side of an input port is the output of its port buffer.
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          return [driven_net [[$iterm getInst] findITerm X]]
        }
      }
      return $net
    }
    tie {
      set index [llength $added]
      set inst [odb::dbInst_create $block [$db findMaster $name] eco_tie_$index]
      lappend added $inst
      set net [odb::dbNet_create $block eco_tie_net_$index]
      [$inst findITerm $pin] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# NEW REGISTERS
# Each takes the scan twin that the floorplan stage gives its plain master.
set twin [dict create sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set new_registers {}
foreach register $patch_registers {
  lassign $register name master connections
  if {![dict exists $twin $master]} {
    error "no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twin $master]] $name]
  lappend added $inst
  lappend new_registers $inst
  foreach connection $connections {
    lassign $connection pin reference
    if {[lindex $reference 0] eq "net"} {
      [$inst findITerm $pin] connect [resolve $reference $inst]
    }
  }
}

# NEW GATES
foreach cell $patch_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin reference
    set net [resolve $reference $inst]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
}

foreach register $patch_registers {
  lassign $register name master connections
  set inst [$block findInst $name]
  foreach connection $connections {
    lassign $connection pin reference
    if {[lindex $reference 0] in {net clock}} continue
    set net [resolve $reference $inst]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
}

# CHANGED PINS
foreach sink $patch_sinks {
  lassign $sink kind name pin reference
  if {$kind ne "pin"} {
    error "changed output ports are not patched here: $name"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no cell $name"
  }
  set iterm [$inst findITerm $pin]
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    lappend touched [$before getName]
    $iterm disconnect
  }
  set net [resolve $reference $inst]
  $iterm connect $net
  lappend touched [$net getName]
}
puts $report "patch: [llength $patch_registers] registers, [llength $patch_cells] gates, [llength $patch_sinks] pins reconnected"

# CLOCK AND SCAN OF NEW REGISTERS
# A new register hangs on the leaf net of its clock sibling, or on the nearest leaf of the same tree with room
# under the fanout limit of 8, and joins the scan chain right after that sibling.
set chains {}
set chain_file [open $base/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  lappend chains $line
}
close $chain_file

proc buffer_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc scan_successor {net} {
  # The next element of a chain is a scan input, a lockup latch or the buffer of a scan output, reached through buffers.
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match scan_lockup_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] && [string match scan_out* [[lindex [$out getBTerms] 0] getName]]} {
        lappend found $iterm
      } elseif {$out ne "NULL"} {
        lappend found {*}[scan_successor $out]
      }
    }
  }
  return $found
}

foreach register $patch_registers {
  lassign $register name master connections
  set inst [$block findInst $name]
  set sibling_name [lindex [lsearch -inline -index 0 $connections CLK] 1 1]
  set sibling [$block findInst $sibling_name]
  set leaf [[$sibling findITerm CLK] getNet]
  if {[sink_count $leaf] >= 8} {
    set root [buffer_root $leaf]
    lassign [$sibling getLocation] x y
    set best ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [sink_count $net] >= 8} continue
      if {[buffer_root $net] ne $root} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the clock tree of $sibling_name has room for $name"
    }
    set leaf $best
  }
  [$inst findITerm CLK] connect $leaf
  lappend touched [$leaf getName]
  puts $report "clock of $name: [$leaf getName] (sibling $sibling_name)"

  set successors [scan_successor [[$sibling findITerm Q] getNet]]
  if {[llength $successors] != 1} {
    error "the scan successor of $sibling_name is not unique: [llength $successors] found"
  }
  set successor [lindex $successors 0]
  set successor_net [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $successor_net
  [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
  lappend touched [$successor_net getName] [[[$inst findITerm Q] getNet] getName] [[[$sibling findITerm SCE] getNet] getName]
  puts $report "scan of $name: after $sibling_name, before [[$successor getInst] getName]/[[$successor getMTerm] getName]"

  set chains [lmap chain $chains {
    set names [split $chain " "]
    set position [lsearch -exact $names $sibling_name]
    if {$position >= 0} {
      set names [linsert $names [expr {$position + 1}] $name]
    }
    join $names " "
  }]
}
set chain_file [open $build/scan_chains.txt w]
puts $chain_file [join $chains "\n"]
close $chain_file

# DEAD LOGIC
# Gates whose outputs no longer reach a load are taken out, in rounds, with their nets. Registers, macros, cells
# without outputs and cells marked dont_touch stay.
array set new_cell {}
foreach inst $added {
  set new_cell([$inst getName]) 1
}
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] || [info exists new_cell([$inst getName])]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $outputs]} continue
    set live 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([sink_count $net] || [llength [$net getBTerms]])} {
        set live 1
      }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    set changed 1
  }
}
set nets_removed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts $report "dead logic: [llength $removed] cells and $nets_removed nets removed"
foreach line [lsort $removed] {
  puts $report "removed $line"
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the centre of the placed cells that it connects to, found in rounds so that gates deep in
# a cone follow their neighbours. Only the new cells move: the rest is locked around legalization.
proc neighbours_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set waiting $added
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
  set still {}
  set places {}
  foreach inst $waiting {
    set centre [neighbours_centre $inst]
    if {![llength $centre]} {
      lappend still $inst
    } else {
      lappend places $inst $centre
    }
  }
  foreach {inst centre} $places {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells have no placed neighbour"
}

proc legalize_new {cells} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $added
global_connect

# REPAIR OF THE NEW NETS
# The patch gives a new gate every load of its function, a reset net for instance, so drive strength and fanout are
# mended by buffering, and paths through the new gates are sized up to 0.5 ns of margin, since a weak gate of 1.0
# can now drive several new loads. The new cells are legalized again. The cells of 1.0, and the nets that reach no new cell, are held as they are meanwhile.
estimate_parasitics -placement
array set existing_cell {}
set held {}
foreach inst [$block getInsts] {
  set existing_cell([$inst getName]) [[$inst getMaster] getName]
  if {![info exists new_cell([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set patched 0
  foreach iterm [$net getITerms] {
    if {[info exists new_cell([[$iterm getInst] getName])]} {
      set patched 1
      break
    }
  }
  if {!$patched} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.5 -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 0
  }
}
# Repair may also take out or replace new cells, so the list of new cells is read again by name.
set repaired {}
set added {}
foreach inst [$block getInsts] {
  if {![info exists existing_cell([$inst getName])]} {
    lappend repaired $inst
    lappend added $inst
  } elseif {[info exists new_cell([$inst getName])]} {
    lappend added $inst
  }
}
if {[llength $added]} {
  legalize_new $added
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists existing_cell($name)] && $existing_cell($name) ne [[$inst getMaster] getName]} {
    lappend resized "$name $existing_cell($name) [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
puts $report "repair: [llength $repaired] buffers added, [llength $resized] cells resized"
foreach line $resized {
  puts $report "resized $line"
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts $report "cells added: [llength $added]"
foreach inst [lsort [lmap inst $added {$inst getName}]] {
  puts $report "added $inst"
}
flush $report

# ROUTES
# The wires of every net whose pins changed are taken off, and the router redoes those nets alone.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted: $rerouted"
global_route -end_incremental
repair_antennas
set diodes [lmap inst [$block getInsts] {expr {[string match ANTENNA* [$inst getName]] && ![info exists existing_cell([$inst getName])] ? $inst : [continue]}}]
if {[llength $diodes]} {
  legalize_new $diodes
}
puts $report "antenna diodes added: [llength $diodes]"
file delete -force $reports/rtl_eco_drc.rpt
detailed_route -output_drc $reports/rtl_eco_drc.rpt -verbose 1
if {![file exists $reports/rtl_eco_drc.rpt]} {
  error "the router wrote no report of violations"
}
set channel [open $reports/rtl_eco_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts $report "route markers: $markers"
close $report
if {$markers} {
  error "the ECO route leaves $markers markers"
}
write_db $build/11_eco.odb

# CHECKS
set antennas [check_antennas -report_file $reports/rtl_eco_antennas.rpt]
if {$antennas} {
  error "the ECO route leaves $antennas antenna violations"
}
check_placement -verbose -report_file_name $reports/rtl_eco_placement.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef $build/11_eco.spef
set stage rtl_eco
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_hold.tcl
