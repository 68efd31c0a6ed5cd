source $::env(FLOW_DIR)/platform.tcl

read_db $build/7_scan_chains.odb
source $::env(FLOW_DIR)/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8
set sizes {1 2 4 8 16}
# Each unit of drive takes 0.05 pF of pins and wire on a reset tree, which keeps the slow corner's output slew near
# 0.33 ns (6.3 ns/pF for sg13g2_buf_1), and 0.1 pF on a scan tree, whose nets switch only between shift and capture.
# A cell whose net is still slower than 0.5 ns (reset) or 1.0 ns (scan) on the placement's estimate is sized up. A
# tree is kept from later repair if it uses at most half of each slew and capacitance limit.
set unit_loads {reset 0.05 scan 0.1}
set slew_targets {reset 0.5 scan 1.0}
set limit_share 0.5
set channel [open $platform/setRC.tcl]
regexp {set_wire_rc -signal -resistance \S+ -capacitance (\S+)} [read $channel] unmatched wire_cap
close $channel
set channel [open [lindex $slow_libs 0]]
regexp {default_max_transition : ([\d.]+)} [read $channel] unmatched slew_limit
close $channel

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc pin_cap {iterm} {
  global pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_caps($key)]} {
    set pin_caps($key) [get_property [get_lib_pins $key] capacitance]
  }
  return $pin_caps($key)
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Repeaters and sinks behind a net, each sink with its polarity. A repeater that is kept from repair, or that also
# drives a port, stays and counts as a sink.
proc fanout_cone {net} {
  set repeaters {}
  set inner {}
  set sinks {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [output_of $inst]
      if {[is_repeater $inst] && ![$inst isDoNotTouch] && $output ne "NULL" && [$output getNet] ne "NULL"
          && ![llength [[$output getNet] getBTerms]]} {
        lappend repeaters $inst
        lappend inner [$output getNet]
        set inverts [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend pending [list [$output getNet] [expr {$parity ^ $inverts}]]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  return [list $repeaters $inner $sinks]
}

# CONTROL NETS
# The scan ports, and every net that reaches 8 or more reset pins through repeaters. The scan ports are held
# constant in both modes, so the placer and repair see no timing on them.
set controls {}
foreach port {scan_en scan_mode} {
  lappend controls [list ${port}_tree [[$block findBTerm $port] getNet]]
}
set resets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} continue
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq "" || [is_repeater [$driver getInst]]} continue
  if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  set reset_pins 0
  foreach sink [lindex [fanout_cone $net] 2] {
    if {[[[lindex $sink 0] getMTerm] getName] eq "RESET_B"} {
      incr reset_pins
    }
  }
  if {$reset_pins >= $fanout} {
    lappend resets [list $reset_pins $net]
  }
}
set count 0
foreach entry [lsort -integer -decreasing -index 0 $resets] {
  lappend controls [list reset_tree_[incr count] [lindex $entry 1]]
}

# KEEP-OUT
# No tree cell may stand on a macro, within its halo, in the channel below it or in the strip between a macro
# column and the core edge, which holds no rows. The halo is widened by 15 um, so that half the widest buffer and
# the moves of legalization still leave the cell outside.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [expr {6.0 + 15.0}]]
set strip [ord::microns_to_dbu 20.0]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set keep_out {}
foreach inst $macros {
  set box [$inst getBBox]
  set bottom [$box yMin]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] == [$box xMin] && [$other_box yMax] <= [$box yMin]} {
      set bottom [expr {min($bottom, [$other_box yMax])}]
    }
  }
  set x_min [expr {[$box xMin] - $halo}]
  set x_max [expr {[$box xMax] + $halo}]
  if {$x_min - [$core xMin] < $strip} {
    set x_min [$core xMin]
  }
  if {[$core xMax] - $x_max < $strip} {
    set x_max [$core xMax]
  }
  lappend keep_out [list $x_min [expr {$bottom - $halo}] $x_max [expr {[$box yMax] + $halo}]]
}

proc inside {x y box} {
  lassign $box x_min y_min x_max y_max
  expr {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max}
}

proc clear_spot {x y} {
  global keep_out core
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  foreach box $keep_out {
    if {![inside $x $y $box]} continue
    lassign $box x_min y_min x_max y_max
    set best ""
    foreach spot [list [list [expr {$x_min - 1}] $y] [list [expr {$x_max + 1}] $y] \
                       [list $x [expr {$y_min - 1}]] [list $x [expr {$y_max + 1}]]] {
      lassign $spot spot_x spot_y
      if {$spot_x < [$core xMin] || $spot_x > [$core xMax] || $spot_y < [$core yMin] || $spot_y > [$core yMax]} continue
      if {[llength [lmap other $keep_out {expr {[inside $spot_x $spot_y $other] ? 1 : [continue]}}]]} continue
      set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spot
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lassign $best x y
    }
  }
  return [list $x $y]
}

# CLUSTERS
# Points {x y item} are cut in two across the longer side of their box, each half taking a share of the clusters
# in proportion to its points, until no cluster holds more than the fanout.
proc partition {points size} {
  set total [llength $points]
  if {$total <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set clusters [expr {($total + $size - 1) / $size}]
  set left [expr {$clusters / 2}]
  set right [expr {$clusters - $left}]
  set split [expr {round(double($total) * $left / $clusters)}]
  set split [expr {min($left * $size, max($total - $right * $size, $split))}]
  concat [partition [lrange $sorted 0 $split-1] $size] [partition [lrange $sorted $split end] $size]
}

# Rectilinear spanning tree of a driver and its loads, which stands in for the route.
proc wire_length {points} {
  set reached [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  set length 0
  while {[llength $rest]} {
    set best ""
    foreach point $rest {
      foreach node $reached {
        set distance [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $point
        }
      }
    }
    incr length $best
    lappend reached $nearest
    set rest [lsearch -all -inline -not -exact $rest $nearest]
  }
  return [ord::dbu_to_microns $length]
}

proc load_of {x y loads} {
  global wire_cap
  set cap 0.0
  foreach load $loads {
    set cap [expr {$cap + [pin_cap [lindex $load 2]]}]
  }
  expr {$cap + $wire_cap * [span_of $x $y $loads]}
}

proc span_of {x y loads} {
  wire_length [concat [list [list $x $y]] [lmap load $loads {lrange $load 0 1}]]
}

# A reset net also takes a unit of drive for every 50 um of its wire. The router's crosstalk estimate takes a long
# reset net held by a weak cell as likely to flip, and would buffer it again.
proc size_for {x y loads} {
  global sizes unit_load quiet
  set load [load_of $x $y $loads]
  set length [expr {$quiet ? [span_of $x $y $loads] : 0.0}]
  foreach size $sizes {
    if {$load <= $unit_load * $size && $length <= 50.0 * $size} {
      return $size
    }
  }
  return [lindex $sizes end]
}

# One buffer or inverter at (x y), sized for its loads, which move onto its output. Returns the node that stands for
# it at the next level up.
proc add_cell {kind name x y loads} {
  global block db tree_cells tree_nets
  lassign [clear_spot $x $y] x y
  set master [$db findMaster sg13g2_${kind}_[size_for $x $y $loads]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [output_of $inst] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend tree_cells $inst
  lappend tree_nets $net
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  return [list $x $y $input]
}

proc centre {nodes} {
  set x [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / [llength $nodes]}]
  set y [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / [llength $nodes]}]
  list $x $y
}

# The driver takes the top level directly only where it lies within 25 um. Otherwise the top level's cell stands at
# its centre, and a trunk of buffers, one every 800 um along an L, leads back to a last buffer beside the driver,
# which keeps the driver's own net short. A port always gets that last buffer at its pin.
set local [ord::microns_to_dbu 25]
set reach [ord::microns_to_dbu 800]

proc trunk {prefix kind driver_xy port nodes} {
  global local reach
  lassign [centre $nodes] x y
  set node [add_cell $kind ${prefix}_root $x $y $nodes]
  lassign $driver_xy driver_x driver_y
  set along_x [expr {$driver_x - $x}]
  set length [expr {abs($along_x) + abs($driver_y - $y)}]
  set stages [expr {$port || $length > $local ? ($length + $reach - 1) / $reach : 0}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {min($length, $stage * $reach)}]
    if {$distance <= abs($along_x)} {
      set spot [list [expr {$x + ($along_x < 0 ? -$distance : $distance)}] $y]
    } else {
      set rest [expr {$distance - abs($along_x)}]
      set spot [list $driver_x [expr {$y + ($driver_y < $y ? -$rest : $rest)}]]
    }
    set node [add_cell buf ${prefix}_trunk_$stage {*}$spot [list $node]]
  }
  return $node
}

# TREES
# What earlier stages left on each net goes first. The sinks of each polarity are then clustered level by level,
# leaves first, until the fanout or less remains. The inverted sinks hang on an inverter at the root.
set summary [open $reports/fanout_trees.rpt w]
set tree_of {}
foreach control $controls {
  lassign $control prefix root
  set quiet [string match reset_* $prefix]
  set unit_load [dict get $unit_loads [expr {$quiet ? "reset" : "scan"}]]
  lassign [fanout_cone $root] repeaters inner sinks
  set removed [llength $repeaters]
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $root} {
      $iterm disconnect
    }
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }

  set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    set box [[lindex [$root getBTerms] 0] getBBox]
    set driver_xy [list [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}] \
                        [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]]
    set strength 0
    set driver_name [[lindex [$root getBTerms] 0] getName]
  } else {
    set driver_xy [pin_xy $driver]
    regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] unmatched strength
    set driver_name [[$driver getInst] getName]
  }

  set tree_cells {}
  set tree_nets {}
  set levels {}
  set direct {}
  foreach parity {1 0} {
    set group [lmap sink $sinks {expr {[lindex $sink 1] == $parity ? [lindex $sink 0] : [continue]}}]
    if {![llength $group]} continue
    set nodes [lmap iterm $group {concat [pin_xy $iterm] [list $iterm]}]
    set level 0
    while {[llength $nodes] > $fanout} {
      incr level
      set count 0
      set nodes [lmap cluster [partition $nodes $fanout] {
        add_cell buf ${prefix}_${parity}_${level}_[incr count] {*}[centre $cluster] $cluster
      }]
      dict lappend levels $level $count
    }
    set open [expr {$fanout - [llength $direct]}]
    lassign $driver_xy x y
    set far 0
    foreach node $nodes {
      set far [expr {max($far, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
    }
    if {$parity || $strength == 0 || [llength $nodes] > $open || $far > $local
        || [load_of $x $y $nodes] > $unit_load * $strength} {
      lappend direct [trunk ${prefix}_$parity [expr {$parity ? "inv" : "buf"}] $driver_xy [expr {$strength == 0}] $nodes]
    } else {
      lappend direct {*}$nodes
    }
  }
  foreach node $direct {
    set iterm [lindex $node 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root
  }
  dict set tree_of $prefix [list $root $driver_name [llength $sinks] $removed $tree_cells $tree_nets $levels]
}

# SIZES
# The estimate was made from pins and a spanning tree. Each cell whose net still has a slow edge or a heavy load on
# the placement's own estimate takes the next size up.
proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc net_cap {net} {
  get_property [get_nets [$net getName]] capacitance
}

proc drive_of {inst} {
  regexp {_(\d+)$} [[$inst getMaster] getName] unmatched size
  return $size
}

# The scan ports are released from their constants here, so that their nets carry edges to measure.
unset_case_analysis [get_ports {scan_en scan_mode}]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  dict for {prefix tree} $tree_of {
    set slew_target [dict get $slew_targets [expr {[string match reset_* $prefix] ? "reset" : "scan"}]]
    foreach inst [lindex $tree 4] net [lindex $tree 5] {
      set size [drive_of $inst]
      if {$size == [lindex $sizes end]} continue
      if {[worst_slew $net] > $slew_target || [net_cap $net] > $limit_share * 0.3 * $size} {
        set kind [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "inv" : "buf"}]
        $inst swapMaster [$db findMaster sg13g2_${kind}_[lindex $sizes [lsearch $sizes $size]+1]]
        incr resized
      }
    }
  }
  puts "fanout trees: $resized cells sized up"
  if {!$resized} break
}

# LIMITS AND KEEPING
# The capacitance limit of every buffer and inverter of the kit is 0.3 pF per unit of drive. A kept tree has its nets
# and cells marked, and the driver's own net is left to repair.
estimate_parasitics -placement
puts $summary [format "%-16s %-40s %6s %7s %6s %-24s %-34s %6s %6s %5s" tree "net (driver)" sinks removed cells \
  "levels (leaves first)" sizes slew cap kept]
set total_cells 0
set total_removed 0
dict for {prefix tree} $tree_of {
  lassign $tree root driver_name sink_count removed cells nets levels
  set worst 0.0
  set cap_use 0.0
  set most 0
  foreach inst $cells net $nets {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set most [expr {max($most, $loads)}]
    set worst [expr {max($worst, [worst_slew $net])}]
    set cap_use [expr {max($cap_use, [net_cap $net] / (0.3 * [drive_of $inst]))}]
  }
  set kept [expr {$most <= $fanout && $worst <= $limit_share * $slew_limit && $cap_use <= $limit_share}]
  if {$kept} {
    foreach inst $cells net $nets {
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
  set masters {}
  foreach inst $cells {
    dict incr masters [string range [[$inst getMaster] getName] 7 end]
  }
  set level_counts [lmap level [lsort -integer [dict keys $levels]] {tcl::mathop::+ {*}[dict get $levels $level]}]
  puts $summary [format "%-16s %-40s %6d %7d %6d %-24s %-34s %6.3f %6.2f %5s" $prefix \
    "[$root getName] ($driver_name)" $sink_count $removed [llength $cells] [join $level_counts /] \
    [join [lsort -stride 2 -index 0 $masters] " "] $worst $cap_use [expr {$kept ? "yes" : "no"}]]
  incr total_cells [llength $cells]
  incr total_removed $removed
}
puts $summary [format "%-16s %-40s %6s %7d %6d" total "" "" $total_removed $total_cells]
close $summary
puts "fanout trees: $total_removed repeaters removed, $total_cells cells placed"

write_db $build/7_fanout.odb
