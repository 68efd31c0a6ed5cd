source $::env(FLOW_DIR)/platform.tcl

read_db $build/6_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set band_height 40.0

# CLOCK ROOTS
# A flop's root is the test mux or port at the head of its clock tree, found through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : "unknown"}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  set root_of($net) $root
  return $root
}

# The cell that drives a net, past buffers and inverters: a flop, a port, a tie or other logic.
proc data_source {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [list [expr {[llength [$net getBTerms]] ? "port" : "none"}] {}]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return [data_source [[$inst findITerm A] getNet]]
  }
  if {[string match sg13g2_sdf* $master]} {
    return [list flop $inst]
  }
  if {[string match sg13g2_tie* $master]} {
    return [list tie {}]
  }
  return [list logic $inst]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "unknown"} {
      error "the clock of flop [$inst getName] has no root"
    }
    set domain($inst) $root
    lappend flops $inst
  }
}

# CHAIN ENDS
# A chain must not end on a flop that takes a signal from another clock, a port or a tie, as a synchronizer's first
# stage does, nor on the flop behind one, which may be the middle stage of a longer synchronizer.
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  set receiver($inst) [expr {$kind in {port tie none} || ($kind eq "flop" && $domain($source) ne $domain($inst))}]
}
# Nor may it end on a flop whose reset pin is tied off, or on one whose data comes through logic from a memory
# macro, because scan_out would then be unknown after a reset in the functional mode. A macro output holds no known
# value until a written word is read, and a read data register may load it at every edge.
proc reads_memory {net} {
  global memory_read
  if {[info exists memory_read($net)]} {
    return $memory_read($net)
  }
  set memory_read($net) 0
  set reads 0
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set reads 1
    } elseif {![regexp {^sg13g2_(sdf|dl|s?lgcp|tie)} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reads_memory [$iterm getNet]]} {
          set reads 1
          break
        }
      }
    }
  }
  set memory_read($net) $reads
  return $reads
}

foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  lassign [data_source $data] kind source
  set reset_kind [lindex [data_source [[$inst findITerm RESET_B] getNet]] 0]
  set no_end($inst) [expr {$receiver($inst) || ($kind eq "flop" && $receiver($source)) || $reset_kind eq "tie"
                           || [reads_memory $data]}]
}

# ORDER
# Flops are taken clock root by clock root, and within a root along a serpentine of horizontal bands, so that each
# chain is short and crosses between trees as seldom as possible. The sequence is then cut into equal chains.
set dbu [$block getDbUnitsPerMicron]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $domain($inst) $band $along [$inst getName] $inst]
}
set ordered [lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {lindex $entry 4}]

set total [llength $ordered]
set chain_lists {}
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last [expr {($k + 1) * $total / $chains - 1}]
  set members [lrange $ordered $first $last]
  if {$no_end([lindex $members end])} {
    set tail [lsearch -exact -not -all [lmap inst $members {set no_end($inst)}] 1]
    if {![llength $tail]} {
      error "chain $k has no flop that may end it"
    }
    set position [lindex $tail end]
    set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
  }
  lappend chain_lists $members
}

# STITCHING
# Each port gets a buffer of its own. Where a chain passes from one clock tree to another, a latch that is open while
# the launching clock is low holds the data for the half cycle that covers the skew between the trees.
set buffer_master [$db findMaster sg13g2_buf_2]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc near_port {port} {
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

set lockups 0
set channel [open $build/scan_chains.txt w]
set summary [open $reports/scan_chains.rpt w]
puts $summary [format "%-6s %7s %8s  %-48s" chain flops lockups "last flop"]
for {set k 0} {$k < $chains} {incr k} {
  set members [lindex $chain_lists $k]

  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  set in_buffer [new_cell $buffer_master scan_in_buffer_$k [near_port $in_port]]
  [$in_buffer findITerm A] connect $in_net
  set link [new_net scan_in_buffered_$k]
  [$in_buffer findITerm X] connect $link

  set previous ""
  set chain_lockups 0
  set names [list "scan_in\[$k\]"]
  foreach inst $members {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set name scan_lockup_${k}_$chain_lockups
      set location [$previous getLocation]
      set latch [new_cell $latch_master $name $location]
      set tie [new_cell $tie_master ${name}_tie $location]
      set tie_net [new_net ${name}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $link
      set link [new_net ${name}_q]
      [$latch findITerm Q] connect $link
      lappend names $name
      incr chain_lockups
    }
    reconnect [$inst findITerm SCD] $link
    set link [[$inst findITerm Q] getNet]
    lappend names [$inst getName]
    set previous $inst
  }

  set out_port [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }
  set out_net [new_net "scan_out\[$k\]"]
  $out_port connect $out_net
  set out_buffer [new_cell $buffer_master scan_out_buffer_$k [near_port $out_port]]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm X] connect $out_net
  lappend names "scan_out\[$k\]"

  puts $channel [join $names " "]
  puts $summary [format "%-6d %7d %8d  %-48s" $k [llength $members] $chain_lockups [[lindex $members end] getName]]
  incr lockups $chain_lockups
}
close $channel
puts $summary [format "%-6s %7d %8d" total $total $lockups]
close $summary

global_connect

# Setup repair would take out or move the port buffers of the chains, which left bare wires across the core.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_*_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $build/7_scan_chains.odb
