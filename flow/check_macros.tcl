# MACRO RULES
set core [[ord::get_db_block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne "R0"} {
    error "macro $name is turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  dict for {other box} $macro_boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      error "macros $name and $other overlap"
    }
  }
  dict set macro_boxes $name $corners
}
