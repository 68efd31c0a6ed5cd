source $::env(FLOW_DIR)/platform.tcl

read_db $build/3_pins.odb

# SCAN TWINS
# This stage runs before the power grid, since replacing cells under a built grid crashed on this kit. Every flop
# becomes its mux-D twin under its own name. The scan input loops back from the flop's own output until
# the chains are stitched after global placement, so that every pin has a driver and no constant enters a chain.
set twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

set swapped 0
set added_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set plain [$master getName]
  if {![info exists twin($plain)]} {
    if {[string match sg13g2_*df* $plain]} {
      error "flop $plain of [$inst getName] has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output [dict get $connections Q]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster $twin($plain)]
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  [$scan findITerm SCD] connect $output
  incr swapped
  incr added_area [expr {[$scan_master getWidth] * [$scan_master getHeight] - [$master getWidth] * [$master getHeight]}]
}

# CHECKS
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] kept its plain cell"
  }
}
set summary [format "%d flops swapped to their scan twins, %.0f um2 added" $swapped \
  [expr {$added_area / pow([$block getDbUnitsPerMicron], 2)}]]
puts $summary
set channel [open $reports/scan_swap.rpt w]
puts $channel $summary
close $channel

write_db $build/4_scan.odb
