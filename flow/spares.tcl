source $::env(FLOW_DIR)/platform.tcl

read_db $build/7_fanout.odb
source $::env(FLOW_DIR)/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# GROUP MIX
# A metal-only fix of this design is mostly a register or two with a gate in front, such as a synchronous clear or a
# hold term on a write pointer. Each group has two resettable scan flops (Q and Q_N, so the complement costs no
# gate), the four two-input gates, a mux for a hold or select term, an XOR for a compare or a Gray bit, and an
# inverter and a buffer of each drive for polarity and long wires.
set mix {
  flop0 sg13g2_sdfrbp_1
  flop1 sg13g2_sdfrbp_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  and sg13g2_and2_1
  or sg13g2_or2_1
  mux sg13g2_mux2_1
  xor sg13g2_xor2_1
  inv1 sg13g2_inv_1
  inv2 sg13g2_inv_2
  buf1 sg13g2_buf_1
  buf2 sg13g2_buf_2
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Every input is held low. The flops then sit in reset with the clock low and never toggle, and every output rests
# at a known level.
set group_inputs 0
foreach {role master_name} $mix {
  set master [$db findMaster $master_name]
  set inputs($master_name) [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
  }]
  incr group_inputs [llength $inputs($master_name)]
}
set group_ties [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
set group_size [expr {[llength $mix] / 2 + $group_ties}]

# KEEP-OUTS
# The rows stop at the 6 um halo round each macro. The channels between the macros of a column are kept for the
# wires to their pins, and so are the first 20 um under every macro, where its pins are.
set halo [ord::microns_to_dbu 6]
set pin_band [ord::microns_to_dbu 20]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - max($halo, $pin_band)}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] == [$box xMin] && [$other_box yMax] <= [$box yMin]} {
      lappend keepouts [list [$box xMin] [$other_box yMax] [$box xMax] [$box yMin]]
    }
  }
}

proc box_is_free {box} {
  global keepouts core
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# GROUP OUTLINE
# A group is packed into rows of up to 30 um around its anchor, ties included, before legalization.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_limit [ord::microns_to_dbu 30]
set widths {}
foreach {role master_name} $mix {
  lappend widths [[$db findMaster $master_name] getWidth]
}
for {set k 0} {$k < $group_ties} {incr k} {
  lappend widths [$tie_master getWidth]
}
set offsets {}
set x 0
set row 0
set group_width 0
foreach width $widths {
  if {$x > 0 && $x + $width > $row_limit} {
    set x 0
    incr row
  }
  lappend offsets [list $x [expr {$row * $row_height}]]
  incr x $width
  set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {($row + 1) * $row_height}]

proc group_box {x y} {
  global group_width group_height
  set x0 [expr {$x - $group_width / 2}]
  set y0 [expr {$y - $group_height / 2}]
  return [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
}

# PLACES
# Anchors are taken from a 10 um lattice over the core, wherever a whole group fits in rows outside the keep-outs.
set step [ord::microns_to_dbu 10]
set candidates {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {[box_is_free [group_box $x $y]]} {
      lappend candidates [list $x $y]
    }
  }
}

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_candidate {x y} {
  global candidates
  set best ""
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# TRANSMIT PORTS
# A fix on a transmit port, such as a synchronous clear of its buffer's write side, must find a group within 150 um
# of every tx<n>_ pin, of every write-side register of g_tx_port[n].u_tx_port.u_buffer, and of at least 80% of the
# port's cells. These groups are placed first. Each is seeded at the needed point that has the most open points in
# reach, and placed at the centre of those points.
set tx_reach [ord::microns_to_dbu 150]
set tx_share 0.8
set tx_ports {0 1 2}
set anchors {}

proc nearest_anchor {x y} {
  global anchors
  set best ""
  foreach anchor $anchors {
    set distance [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc out_of_reach {points} {
  global tx_reach anchors
  if {![llength $anchors]} {
    return $points
  }
  return [lmap point $points {expr {[nearest_anchor {*}[lrange $point 0 1]] > $tx_reach ? $point : [continue]}}]
}

# Points of a port: its cells, with the write-side registers marked, and its pins, taken at the core edge.
proc port_points {port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set prefix "^g_tx_port\\\\?\\\[$port\\\\?\\\]\\.u_tx_port\\."
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $prefix $name]} continue
    set box [$inst getBBox]
    set kind cell
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [regexp "${prefix}u_buffer\\.write_" $name]} {
      set kind write
    }
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $kind]
  }
  foreach bterm [$block getBTerms] {
    if {[string match tx${port}_* [$bterm getName]]} {
      set box [$bterm getBBox]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
      lappend points [list $x $y pin]
    }
  }
  return $points
}

# Points out of reach that the rule still needs: every pin and write-side register, then cells down to the share.
proc port_shortfall {points} {
  global tx_share
  set open [out_of_reach $points]
  set needed [lsearch -all -inline -not -index 2 $open cell]
  set cells [llength [lsearch -all -not -index 2 $points pin]]
  if {[llength [lsearch -all -not -index 2 $open pin]] > (1.0 - $tx_share) * $cells} {
    lappend needed {*}[lsearch -all -inline -index 2 $open cell]
  }
  return [list $needed $open]
}

foreach port $tx_ports {
  set points [port_points $port]
  foreach kind {cell write pin} {
    if {![llength [lsearch -all -index 2 $points $kind]]} {
      error "transmit port $port has no points of kind $kind"
    }
  }
  set port_points($port) $points
  while 1 {
    lassign [port_shortfall $points] needed open
    if {![llength $needed]} break
    set best ""
    set stride [expr {max(1, [llength $needed] / 200)}]
    for {set k 0} {$k < [llength $needed]} {incr k $stride} {
      lassign [lindex $needed $k] x y
      set reached 0
      foreach other $open {
        if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $tx_reach} {
          incr reached
        }
      }
      if {$best eq "" || $reached > $best_reached} {
        set best [lindex $needed $k]
        set best_reached $reached
      }
    }
    lassign $best seed_x seed_y
    set near [lmap other $open {
      expr {abs([lindex $other 0] - $seed_x) + abs([lindex $other 1] - $seed_y) <= $tx_reach ? $other : [continue]}
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / [llength $near]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / [llength $near]}]
    lappend anchors [list {*}[nearest_candidate $x $y] "transmit port $port"]
    if {[llength [out_of_reach $open]] == [llength $open]} {
      # A logic cell that no legal group place reaches is left out of the share, with a note. A pin or write-side
      # register stops the stage.
      set anchors [lrange $anchors 0 end-1]
      if {[lindex $best 2] ne "cell"} {
        error "no group fits within reach of transmit port $port near [lrange $best 0 1]"
      }
      puts "transmit port $port: no group fits within reach of the cell at [lrange $best 0 1], left out of the share"
      set points [lsearch -all -inline -not -exact $points $best]
    }
  }
}

# GROUPS BY TILE
# The tree and repair add about 13% to the cells placed here, so groups for 1.1% of them make about 1% of the final
# layout. Cells within reach of a transmit port's group are served already. Tiles of about 400 um share the other
# groups in proportion to the cells that are not (largest remainder), and a tile with several groups splits its
# cells into as many slices along x, each with a group at its centre.
set spare_share 0.011
set group_count [expr {max(1, round($spare_share * [llength $cells] / $group_size))}]
set tile [ord::microns_to_dbu 400]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($core_width) / $tile))}]
set rows [expr {max(1, round(double($core_height) / $tile))}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $rows}]
set unserved [out_of_reach $cells]
foreach cell $unserved {
  lassign $cell x y
  set column [expr {min($columns - 1, ($x - [$core xMin]) / $tile_width)}]
  set row [expr {min($rows - 1, ($y - [$core yMin]) / $tile_height)}]
  lappend tile_cells($column,$row) $cell
}

set tile_count [expr {max(0, $group_count - [llength $anchors])}]
set shares {}
set given 0
foreach key [array names tile_cells] {
  set quota [expr {double($tile_count) * [llength $tile_cells($key)] / [llength $unserved]}]
  set tile_groups($key) [expr {int($quota)}]
  incr given $tile_groups($key)
  lappend shares [list $key [expr {$quota - int($quota)}]]
}
foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$tile_count - $given - 1}]] {
  incr tile_groups([lindex $share 0])
}

foreach key [lsort -dictionary [array names tile_groups]] {
  set count $tile_groups($key)
  if {!$count} continue
  set sorted [lsort -integer -index 0 $tile_cells($key)]
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set slice [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap cell $slice {lindex $cell 0}]] / [llength $slice]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $slice {lindex $cell 1}]] / [llength $slice]}]
    lappend anchors [list {*}[nearest_candidate $x $y] "tile $key, $total cells out of reach"]
  }
}

# SPARE CELLS
# Inputs take tie cells in the order of the group's cells, so that each tie serves its neighbours. Cells, ties and
# tie nets are dont_touch, which keeps repair from removing, sizing or buffering them and from splitting the tie
# nets.
set group 0
set spares {}
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y
  set prefix [format spare_%02d $group]
  lassign [group_box $anchor_x $anchor_y] x0 y0
  set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height}]
  set slot 0
  set pins {}
  foreach {role master_name} $mix {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
    lassign [lindex $offsets $slot] dx dy
    $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
    $inst setPlacementStatus PLACED
    foreach pin $inputs($master_name) {
      lappend pins [$inst findITerm $pin]
    }
    lappend spares $inst
    incr slot
  }
  set chunk [expr {([llength $pins] + $group_ties - 1) / $group_ties}]
  for {set k 0} {$k < $group_ties} {incr k} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$k]
    lassign [lindex $offsets $slot] dx dy
    $tie setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_low$k]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins [expr {$k * $chunk}] [expr {($k + 1) * $chunk - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend spares $tie
    incr slot
  }
  incr group
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_connect

# CHECKS
# Every spare net is one of their own tie nets, with at most eight pins, every one on a spare. Nothing of the chains,
# scan_in or scan_en reaches them, and no clock arrives at a flop's CLK. The rails are checked once the cells are
# legal, in detailed placement.
set channel [open $build/scan_chains.txt]
set chain_names [split [read $channel]]
close $channel
foreach inst $spares {
  set name [$inst getName]
  if {$name in $chain_names} {
    error "$name is on a scan chain"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
        error "$name/[[$iterm getMTerm] getName] is not on a $type net"
      }
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      if {$net ne "NULL"} {
        error "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
      error "$name/[[$iterm getMTerm] getName] is not on a spare tie net"
    }
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > $tie_fanout + 1} {
      error "[$net getName] reaches a port or more than $tie_fanout pins"
    }
    foreach other [$net getITerms] {
      if {![string match spare_* [[$other getInst] getName]]} {
        error "[$net getName] reaches [[$other getInst] getName]"
      }
    }
  }
}
set clock_pins [get_pins spare_*/CLK]
if {[llength $clock_pins] != [llength [lsearch -all [dict values $mix] sg13g2_sdf*]] * [llength $anchors]} {
  error "found [llength $clock_pins] spare flop clock pins for [llength $anchors] groups"
}
foreach pin $clock_pins {
  if {[llength [get_property $pin clocks]]} {
    error "a clock reaches [get_full_name $pin]"
  }
}
foreach port $tx_ports {
  if {[llength [lindex [port_shortfall $port_points($port)] 0]]} {
    error "transmit port $port has points out of reach of the spares"
  }
}
foreach inst $spares {
  if {![box_is_free [list {*}[$inst getLocation] {*}[$inst getLocation]]]} {
    error "[$inst getName] stands in a keep-out or outside the core"
  }
}

# REPORT
# Leakage comes from the kit's typical Liberty. A spare takes the mean of the states that its inputs, all held low,
# allow, and the rest of the layout takes each cell's mean over all states.
set liberties [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_libs/${macro_master}_typ_1p20V_25C.lib]
foreach liberty $liberties {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  regexp {leakage_power_unit\s*:\s*"1(\w)W"} $text -> prefix
  set scale [dict get {p 1e-3 n 1.0 u 1e3} $prefix]
  foreach start [lmap match [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {lindex $match 0}] {
    regexp -start $start {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
    set end [string first "\n" $text [expr {$start + 1}]]
    if {[regexp -start $end -indices {\n\s*cell\s*\(} $text next]} {
      set end [lindex $next 0]
    } else {
      set end [string length $text]
    }
    set body [string range $text $start $end]
    regexp {cell_leakage_power\s*:\s*([-\d.eE]+)} $body -> mean
    set leakage_mean($cell) [expr {$mean * $scale}]
    set states {}
    foreach {match value when} [regexp -all -inline {leakage_power\s*\(\)\s*\{\s*value\s*:\s*([-\d.eE]+);\s*when\s*:\s*"([^"]*)"} $body] {
      lappend states [list [expr {$value * $scale}] $when]
    }
    set leakage_states($cell) $states
  }
}

proc leakage_held_low {master_name inputs} {
  global leakage_mean leakage_states
  set matching {}
  foreach state $leakage_states($master_name) {
    lassign $state value when
    set holds 1
    foreach literal [split [string map {* &} $when] &] {
      set pin [string trimleft $literal !]
      if {$pin in $inputs && ![string match !* $literal]} {
        set holds 0
      }
    }
    if {$holds} {
      lappend matching $value
    }
  }
  if {[llength $matching]} {
    return [expr {[tcl::mathop::+ {*}$matching] / [llength $matching]}]
  }
  return $leakage_mean($master_name)
}

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

foreach inst $spares {
  set master_name [[$inst getMaster] getName]
  incr spare_count($master_name)
}
set rest_count 0
set rest_area 0.0
set rest_leakage 0.0
set macro_leakage 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_leakage [expr {$macro_leakage + $leakage_mean([$master getName])}]
    continue
  }
  incr rest_count
  set rest_area [expr {$rest_area + [area_of $master]}]
  set rest_leakage [expr {$rest_leakage + $leakage_mean([$master getName])}]
}

set report [open $reports/spares.rpt w]
puts $report "[llength $anchors] groups of $group_size spare cells ([expr {$group_size - $group_ties}] cells and $group_ties tie cells), $build/7_spares.odb"
puts $report "leakage from [join [lmap liberty $liberties {file tail $liberty}] {, }]"
puts $report ""
puts $report [format "%-18s %6s %10s %12s" cell count "area um2" "leakage nW"]
set spare_area 0.0
set spare_leakage 0.0
foreach master_name [lsort [array names spare_count]] {
  set count $spare_count($master_name)
  set area [expr {$count * [area_of [$db findMaster $master_name]]}]
  set inputs_of [expr {[info exists inputs($master_name)] ? $inputs($master_name) : {}}]
  set leakage [expr {$count * [leakage_held_low $master_name $inputs_of]}]
  puts $report [format "%-18s %6d %10.1f %12.2f" $master_name $count $area $leakage]
  set spare_area [expr {$spare_area + $area}]
  set spare_leakage [expr {$spare_leakage + $leakage}]
}
puts $report [format "%-18s %6d %10.1f %12.2f" spares [llength $spares] $spare_area $spare_leakage]
puts $report [format "%-18s %6d %10.1f %12.2f" "other cells" $rest_count $rest_area $rest_leakage]
puts $report [format "%-18s %6d %10s %12.2f" macros [llength $macros] - $macro_leakage]
puts $report [format "spares: %.2f%% of the cells, %.2f%% of their area, %.2f%% of the leakage with the macros" \
  [expr {100.0 * [llength $spares] / ($rest_count + [llength $spares])}] \
  [expr {100.0 * $spare_area / ($rest_area + $spare_area)}] \
  [expr {100.0 * $spare_leakage / ($rest_leakage + $macro_leakage + $spare_leakage)}]]
puts $report ""

puts $report [format "%-8s %9s %9s  %s" group "x um" "y um" "placed for"]
set group 0
foreach anchor $anchors {
  lassign $anchor x y reason
  puts $report [format "%-8s %9.1f %9.1f  %s" [format spare_%02d $group] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $reason]
  incr group
}
puts $report ""

puts $report [format "%-14s %6s %16s %20s %18s" "transmit port" cells "in reach of 150" "farthest write, um" "farthest pin, um"]
foreach port $tx_ports {
  set farthest [dict create cell 0 write 0 pin 0]
  set counts [dict create cell 0 write 0 pin 0]
  set reached 0
  foreach point $port_points($port) {
    lassign $point x y kind
    set distance [nearest_anchor $x $y]
    dict set farthest $kind [expr {max([dict get $farthest $kind], $distance)}]
    dict incr counts $kind
    if {$kind ne "pin" && $distance <= $tx_reach} {
      incr reached
    }
  }
  set cells_of_port [expr {[dict get $counts cell] + [dict get $counts write]}]
  puts $report [format "%-14s %6d %15.1f%% %20.1f %18.1f" $port $cells_of_port [expr {100.0 * $reached / $cells_of_port}] \
    [ord::dbu_to_microns [dict get $farthest write]] [ord::dbu_to_microns [dict get $farthest pin]]]
}
close $report
set channel [open $reports/spares.rpt]
puts [read $channel]
close $channel

write_db $build/7_spares.odb
