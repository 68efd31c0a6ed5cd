source $::env(FLOW_DIR)/platform.tcl

read_db $build/2_floorplan.odb

# PIN ORDER
# Each group of the pin file is spread evenly over its share of the edge, south pins on Metal2 from west to east and
# west pins on Metal3 from south to north, each on a routing track.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set layer(south) Metal2
set layer(west) Metal3
set pitch(south) 0.48
set pitch(west) 0.42

set groups {}
set file [open $::env(FLOW_PINS)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] == 3} {
    lappend groups [list {*}$line {}]
  } elseif {[llength $line] == 1 && [llength $groups]} {
    lset groups end 3 [concat [lindex $groups end 3] [list $line]]
  } else {
    error "pin file line not understood: $line"
  }
}
close $file

set placed {}
foreach group $groups {
  lassign $group edge from to names
  set length [expr {$edge eq "south" ? $die_width : $die_height}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) * $length / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    if {[dict exists $placed $name]} {
      error "pin $name is listed twice"
    }
    set along [expr {round(($from * $length + $index * $step) / $pitch($edge)) * $pitch($edge)}]
    set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
    place_pin -pin_name $name -layer $layer($edge) -location $location -force_to_die_boundary
    dict set placed $name $edge
    incr index
  }
}

# CHECKS
foreach term [[ord::get_db_block] getBTerms] {
  if {![dict exists $placed [$term getName]]} {
    error "port [$term getName] is missing from the pin file"
  }
}
if {[dict size $placed] != [llength [[ord::get_db_block] getBTerms]]} {
  error "the pin file names ports that the design lacks"
}

write_db $build/3_pins.odb
