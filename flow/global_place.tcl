source $::env(FLOW_DIR)/platform.tcl

read_db $build/5_power.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/check_timing_setup.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# CHANNELS
# Every wire to a macro's pins leaves through the mouth of the channel below it, so cells that fill a channel crowd
# its routes (145% of the capacity at a west channel mouth). Each channel between two macros of a column takes cells
# up to 30% of its area. The legalizer would take these blockages as hard and empty the channels, so they are
# removed once the cells are spread. Each blockage reaches 30 um past the macros' inner edge too: in two layouts of
# release 1.5, Metal4 was one track over at both inner corners of the channel under the second macro from the top
# (x 800 and 1897 um, y 817 um), where the vertical wires that pass the column's edge meet the channel's cells.
set block [ord::get_db_block]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set mouth [ord::microns_to_dbu 30.0]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set floor ""
  foreach other $macros {
    set other_box [$other getBBox]
    set below [expr {[$other_box xMin] == [$box xMin] && [$other_box yMax] <= [$box yMin]}]
    if {$below && ($floor eq "" || [$other_box yMax] > $floor)} {
      set floor [$other_box yMax]
    }
  }
  if {$floor eq ""} continue
  set left [$box xMin]
  set right [$box xMax]
  if {[$box xMin] < $die_middle} {
    set right [expr {$right + $mouth}]
  } else {
    set left [expr {$left - $mouth}]
  }
  set blockage [odb::dbBlockage_create $block $left $floor $right [$box yMin]]
  $blockage setMaxDensity 30
  lappend channels $blockage
}

# TIE CELLS
# Synthesis leaves one tie cell of each level for the whole block. Placement and repair would put buffers behind them
# and then give each of the 2,060 SRAM test and mask pins a tie cell of its own, packed into the channel mouths below
# the macros. The macro pins, found through the buffers that synthesis put behind the tie cells, are cut instead into
# groups of at most 8 neighbours within 100 um, each with one tie cell at its middle, which keeps the kit's fanout
# limit and a short wire. The mask pins stand about 12 um apart, so a reach of 40 um left 3.8 pins to a tie cell.
# Repair splits every tie net that it may touch, so these are kept from it.
set tie_group 8
set tie_reach [ord::microns_to_dbu 100]
set buffers {}
foreach tie [lmap inst [$block getInsts] {expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads {}
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        set buffered [[lindex [lmap pin [$load getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        lappend nets $buffered
        lappend buffers [list $load $buffered $net]
      } elseif {[[$load getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $y $x $iterm]
      }
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group]} {
      set distance [expr {abs([lindex $load 0] - [lindex $group 0 0]) + abs([lindex $load 1] - [lindex $group 0 1])}]
    }
    if {[llength $group] == $tie_group || ([llength $group] && $distance > $tie_reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  set master [$tie getMaster]
  set pin [[$output getMTerm] getName]
  set count 0
  foreach group $groups {
    set x [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    set y [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set name [$tie getName]_[incr count]
    set new_tie [odb::dbInst_create $block $master $name]
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$new_tie findITerm $pin] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $new_tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "[$tie getName]: [llength $loads] macro pins on $count tie cells"
}

# BUFFERS LEFT EMPTY
foreach entry [lreverse $buffers] {
  lassign $entry buffer buffered
  set inputs [lmap iterm [$buffered getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $inputs] && ![llength [$buffered getBTerms]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
  }
}
global_connect

# PLACEMENT
# The cells fill about 43% of the rows that the macros leave free. A target density of 0.60 keeps each unit together
# rather than spreading it over the whole core. Timing-driven placement repairs the netlist to judge its paths, and
# kept that repair, about 6,600 buffers of which none stood on a path with less than 0.5 ns of slack. It now only
# judges with it, and the repairs after placement buffer what the limits and timing need.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60
foreach blockage $channels {
  odb::dbBlockage_destroy $blockage
}

# CROSSBAR OUTPUT REGISTERS
# Placement puts each crossbar output register between its word multiplexer and the egress that reads it, so the wire
# from the multiplexer (up to 390 um at 6.667 ns) lands in the cycle that the ingress buffers, the parsers and the grant
# already fill. The register's next cycle, to the egress input stage, has about 4 ns to spare. Each register is
# therefore moved onto the cell that drives its D pin, found here from the placement, and legalized from there.
# A region per output held them no better: the four outputs' multiplexers share the centre, and with overlapping
# regions the legalizer left one output's 73 registers unplaced (DPL-0036).
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_crossbar\.out_(word|target|valid|ingress)\\?\[} [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  $inst setLocation {*}[[$driver getInst] getLocation]
  incr moved
}
puts "$moved crossbar output registers moved onto their multiplexers"

# TIE CELLS AT THE REGISTERS
# The registers without a reset hold RESET_B high from the one tie cell that synthesis left, and timing-driven
# placement hangs those 4,070 pins on a tree of inverters, which repair then grows to about 700 cells across the core.
# Now that the registers stand near their places, each tied pin is followed back through the tree to its level, and
# the pins, taken in turn along bands of 40 um, are cut into groups of at most 8 within 100 um of the first, each
# with a tie cell at its middle. The registers stand about 2 to a 40 um square, so a shorter reach leaves most
# groups short of 8. A constant net has no timing, and 100 um of wire is far inside the tie cell's load limit.
set tie_band [ord::microns_to_dbu 40]
set tie_span [ord::microns_to_dbu 100]
set db [ord::get_db]
set tie_masters [dict create 1 [list [$db findMaster sg13g2_tiehi] L_HI] 0 [list [$db findMaster sg13g2_tielo] L_LO]]
set buffers {}
set bands [dict create]
foreach tie [lmap inst [$block getInsts] {expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
  if {[$tie isDoNotTouch]} continue
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set level [string match sg13g2_tiehi [[$tie getMaster] getName]]
  set nets [list [list [$output getNet] $level]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set driven [[lindex [lmap pin [$load getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        lappend nets [list $driven [expr {[string match sg13g2_inv_* $master] ? !$level : $level}]]
        lappend buffers [list $load $driven]
      } elseif {![[$load getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend bands [list $level [expr {$x / $tie_band}] [expr {$y / $tie_band}]] [list $x $y $iterm]
      }
    }
  }
}

set count 0
set pins 0
foreach level [lsort -unique [lmap key [dict keys $bands] {lindex $key 0}]] {
  lassign [dict get $tie_masters $level] master pin
  set loads {}
  foreach row [lsort -integer -unique [lmap key [dict keys $bands] {lindex $key 2}]] {
    set line {}
    foreach key [dict keys $bands] {
      if {[lindex $key 0] == $level && [lindex $key 2] == $row} {
        lappend line {*}[dict get $bands $key]
      }
    }
    lappend loads {*}[lsort -integer [expr {$row % 2 ? "-decreasing" : "-increasing"}] -index 0 $line]
  }

  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group]} {
      set distance [expr {abs([lindex $load 0] - [lindex $group 0 0]) + abs([lindex $load 1] - [lindex $group 0 1])}]
    }
    if {[llength $group] == $tie_group || ([llength $group] && $distance > $tie_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set name tie_cell_[incr count]
    set new_tie [odb::dbInst_create $block $master $name]
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$new_tie findITerm $pin] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
      incr pins
    }
    $new_tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
puts "$pins cell pins on $count tie cells"

# The emptied trees go from the leaves up, and a tie cell that drives nothing goes with them.
foreach entry [lreverse $buffers] {
  lassign $entry buffer driven
  if {[$buffer isDoNotTouch]} continue
  set inputs [lmap iterm [$driven getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $inputs] && ![llength [$driven getBTerms]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $driven
  }
}
foreach tie [lmap inst [$block getInsts] {expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
  set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}
global_connect

# PORTS AND DRIVE LIMITS
# The scan and mode pins are under case analysis, so their nets are buffered on request. Setup repair would later take
# out or move some port buffers, which left long bare wires on inputs, so they are kept from it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_dont_touch [get_cells {input* output*}]
repair_design -case_ports

set stage global_place
source $::env(FLOW_DIR)/report_timing.tcl

write_db $build/6_global_place.odb
