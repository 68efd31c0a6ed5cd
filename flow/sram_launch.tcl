# LAUNCH SIDE OF THE SRAM INPUTS
# The SRAMs need 0.35 ns of hold on their inputs at the fast corner and 0.8 ns at the slow one, and their branch may
# lead the registers only as far as the skew bound allows. The registers that launch the worst hold path into each
# input are clocked late in the domain instead: each leaf net that clocks them gets buffers ahead of them alone, so
# that they arrive sram_launch_lead or more after the SRAM that they feed at the slow corner, and never after the
# latest register. A buffer adds about 0.12 ns at the slow corner.
set sram_launch_lead 0.5
set launch_step 0.12
set sram_inputs {}
foreach inst $sram_insts {
  foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
    lappend sram_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ $pattern"]
  }
}
set launch_target [dict create]
foreach pin $sram_inputs {
  set sram_clock [get_pins [get_full_name [get_cells -of_objects $pin]]/A_CLK]
  set target [expr {[get_property $sram_clock arrival_max_rise] + $sram_launch_lead}]
  foreach path [find_timing_paths -to $pin -path_delay min] {
    set cell [get_cells -of_objects [get_property $path startpoint]]
    if {[llength $cell] && [get_property $cell is_sequential]} {
      set name [get_full_name $cell]
      if {![dict exists $launch_target $name] || [dict get $launch_target $name] < $target} {
        dict set launch_target $name $target
      }
    }
  }
}
set launch_registers [dict keys $launch_target]

set latest [tcl::mathfunc::max {*}[register_arrivals]]
set leaves [dict create]
foreach name $launch_registers {
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
set launch_cells {}
set moved 0
dict for {leaf pins} $leaves {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set target [tcl::mathfunc::max {*}[lmap pin $pins {dict get $launch_target [get_full_name [get_cells -of_objects $pin]]}]]
  set wanted [expr {int(ceil(($target - $first) / $launch_step))}]
  set room [expr {int(floor(($latest - $last) / $launch_step))}]
  set count [expr {min($wanted, $room, 4)}]

  # A leaf of the tree can gather its sinks from 500 um around, where a buf_2 left 168 ps of clock slew at the
  # typical corner against sign-off's 150 ps. Spread loads get a buf_8.
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set launch_buffer [expr {$spread > 150.0 ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
  for {set added 0} {$added < $count} {incr added} {
    lappend launch_cells [insert_buffer -buffer_cell $launch_buffer -load_pins $pins -buffer_name sram_launch_clock \
      -net_name sram_launch_clock]
  }
  if {$count > 0} {
    incr moved [llength $pins]
  }
}
detailed_placement
set_dont_touch $launch_cells
puts [format "SRAM inputs: %d launching registers on %d leaves, %d moved later by %d buffers" \
  [llength $launch_registers] [dict size $leaves] $moved [llength $launch_cells]]
