# HOLD CELLS
# Hold repair built chains of sg13g2_buf_1 (593 of the 952 hold cells in a layout of release 1.5, where 815 of them
# served SRAM inputs) where one delay cell gives the 0.41 ns that the SRAM inputs ask for at the fast corner. The two
# smallest buffers are barred while hold is repaired, so that it takes the delay cells.
set ::hold_barred {sg13g2_buf_1 sg13g2_buf_2}

proc repair_hold {margin} {
  set_dont_use $::hold_barred
  repair_timing -hold -hold_margin $margin -skip_buffer_removal
  unset_dont_use $::hold_barred
}
