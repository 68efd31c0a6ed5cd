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
