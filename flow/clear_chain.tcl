# CLEAR OF THE RESPONSE OUTPUTS
# rst_cfg_n clears cfg_bvalid and cfg_rvalid through the reset pins of its synchronizer and of the two output flops,
# about 2.5 mm from pin to pins, and timing passes no reset pin, so no repair sees that delay against the interface
# note's 4 ns. Each repair pass buffered the long stretch from the synchronizer to the two flops again, on top of the
# buffers that the last pass left, and release 1.10's first layout had 14 of them there, three stacked on one site,
# and missed the bound. The stage takes that chain out before its repair, which buffers the net in one pass.
proc clear_chain_buffers {} {
  set chain {}
  foreach pin [get_pins {u_cfg.cfg_bvalid*/RESET_B u_cfg.cfg_rvalid*/RESET_B}] {
    set net [get_nets -of_objects $pin]
    while 1 {
      set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      if {![string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        break
      }
      lappend chain [get_full_name $cell]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return [lsort -unique $chain]
}

set clear_chain [clear_chain_buffers]
puts "clear of the response outputs: [llength $clear_chain] buffers taken out"
if {[llength $clear_chain]} {
  remove_buffers [get_cells $clear_chain]
}
