# Hold into the SRAMs is repaired to 0.06 ns and elsewhere to 0.03 ns. For as long as the repairs run, the SRAM clock
# pins carry a hold uncertainty of 0.08 ns in both modes, 0.03 ns above the clocks' own.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name == A_CLK"]
proc sram_hold_margin {uncertainty} {
  global sram_clocks
  foreach mode {func shift} {
    set_mode $mode
    if {$uncertainty eq "off"} {
      unset_clock_uncertainty -hold $sram_clocks
    } else {
      set_clock_uncertainty -hold $uncertainty $sram_clocks
    }
  }
  set_mode func
}
