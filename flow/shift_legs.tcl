# ARRIVALS IN THE SHIFT MODE
# In the shift mode the test clock reaches every sink, so each sink is grouped by the clock that reaches it in the
# functional mode, and the legs through the root muxes show apart. A leg is balanced by the centre of its sinks'
# arrivals, half way between the earliest and the latest, so that its spread lies inside that of clk_core, which is
# wider. Balanced by the mean, the receive leg of port 0, whose tree spreads 0.25 ns, set the test clock's spread.
proc shift_domains {} {
  set_mode func
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      set ::shift_domain([get_full_name $pin]) [get_name [lindex $clocks 0]]
    }
  }
}

proc shift_centres {} {
  set_mode shift
  array set first {}
  array set last {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set name [get_full_name $pin]
    if {![info exists ::shift_domain($name)]} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::macro_master || [string match sg13g2_*lgcp_* $master] || [string match spare_* $name]} continue
    set clock $::shift_domain($name)
    set arrival [get_property $pin arrival_max_rise]
    if {![info exists first($clock)] || $arrival < $first($clock)} {
      set first($clock) $arrival
    }
    if {![info exists last($clock)] || $arrival > $last($clock)} {
      set last($clock) $arrival
    }
  }
  set centres {}
  foreach clock [array names first] {
    dict set centres $clock [expr {($first($clock) + $last($clock)) / 2}]
  }
  set_mode func
  return $centres
}

set shift_legs [dict create clk_cfg u_cfg_clock_mux.u_cell rx_clk0 u_rx0_clock_mux.u_cell \
  rx_clk1 u_rx1_clock_mux.u_cell rx_clk2 u_rx2_clock_mux.u_cell tx_clk u_tx_clock_mux.u_cell]
