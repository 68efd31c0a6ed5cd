source $::env(FLOW_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design swf_top

source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/check_timing_setup.tcl

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 10 || [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] ne $macro_master} {
  error "expected ten $macro_master macros, found [llength $macros] block instances"
}

# OUTLINE
# The die is 2:1 and the core follows it within 15 um. Its margins are whole sites and whole tracks, so that rows and
# tracks share one grid. The core height solves height * (2 * height + excess) = area, where the excess is the core
# width beyond twice its height that the unequal margins leave.
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
# The outline is frozen on the cells as placed, not as synthesized: the routed layout of run route_2 held
# 926,531 um2 of standard cells without fill, after scan, clock trees and repair had added 41% to the netlist.
set utilization 0.52
set placed_cell_area 926531.0
set core_area [expr {($placed_cell_area + $macro_area) / $utilization}]
set excess [expr {4 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$excess + sqrt($excess * $excess + 8 * $core_area)) / 4}]
set rows [expr {round($core_height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set sites [expr {round((2 * $die_height - 2 * $margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid, which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
# Two columns of five along the west and east core edges, each macro with its pins facing down into the channel below
# it. The table ways sit on top, next to the lookup in the centre. Each egress port keeps its two class buffers
# together above its own south pins, the scheduled buffer (class 1) below the best-effort one (class 0).
proc macro_slot {name} {
  if {[regexp {lookup.*way\D*([01])\M} $name -> way]} {
    return [list $way 0]
  }
  if {[regexp {egress\D*([0-3])\M.*buffer\D*([01])\M} $name -> port class]} {
    return [list [expr {$port >= 2}] [expr {1 + 2 * (1 - $port % 2) + $class}]]
  }
  error "macro $name fits no slot of the floorplan"
}

set channel 80.0

# The macros block Metal1 to Metal4, so vertical wires between the channels of a column pass beside it. Flush with
# the core edge, only the 7.7 um die margin carried them, and the global route overflowed there by one Metal4 track
# beside the west column. Each column stands 10 um in from the core edge, where the halo and the row minimum leave
# no row, which doubles that corridor.
set corridor 10.0
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set core_top [expr {$margin_y + $core_height}]
set taken {}
foreach inst $macros {
  set name [$inst getName]
  lassign [macro_slot $name] column level
  if {[dict exists $taken $column,$level]} {
    error "macros $name and [dict get $taken $column,$level] claim one slot"
  }
  dict set taken $column,$level $name
  set x [expr {$column == 0 ? $margin_x + $corridor : $margin_x + $core_width - $macro_width - $corridor}]
  set top [expr {$core_top - $level * ($macro_height + $channel)}]
  set row [expr {floor(($top - $macro_height - $margin_y) / $row_height)}]
  set y [expr {$margin_y + $row * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUT
# Rows stop a halo short of each macro, and pieces of row narrower than 14 um are dropped.
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

# CHECKS
source $::env(FLOW_DIR)/check_macros.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [format "die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%% as synthesized" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]
puts $summary
set report [open $reports/floorplan.rpt w]
puts $report $summary
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  lassign [$inst getLocation] x y
  puts $report [format "%-48s %10.2f %10.2f %s" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}
close $report

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
