source $::env(FLOW_DIR)/platform.tcl

read_db $build/5_power.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/check_timing_setup.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# CHANNELS
# Every wire to a macro's pins leaves through the mouth of the channel below it, so cells that fill a channel crowd
# its routes (145% of the capacity at a west channel mouth). Each channel between two macros of a column takes cells
# up to 30% of its area. The legalizer would take these blockages as hard and empty the channels, so they are
# removed once the cells are spread.
set block [ord::get_db_block]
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
  set blockage [odb::dbBlockage_create $block [$box xMin] $floor [$box xMax] [$box yMin]]
  $blockage setMaxDensity 30
  lappend channels $blockage
}

# TIE CELLS
# Synthesis leaves one tie cell of each level for the whole block. Placement and repair would put buffers behind them
# and then give each of the 2,060 SRAM test and mask pins a tie cell of its own, packed into the channel mouths below
# the macros. The macro pins, found through the buffers that synthesis put behind the tie cells, are cut instead into groups of at most 8 neighbours, each with one tie cell at its
# middle, which keeps the kit's fanout limit and a short wire. Repair splits every tie net that it may touch, so these
# are kept from it.
set tie_group 8
set tie_reach [ord::microns_to_dbu 40]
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
# rather than spreading it over the whole core.
global_placement -timing_driven -density 0.60
foreach blockage $channels {
  odb::dbBlockage_destroy $blockage
}

# PORTS AND DRIVE LIMITS
# The scan and mode pins are under case analysis, so their nets are buffered on request.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports

set stage global_place
source $::env(FLOW_DIR)/report_timing.tcl

write_db $build/6_global_place.odb
