# REPAIR CELLS
# The latches are left out, and the delay cells are not, since the SRAM inputs ask for up to 0.41 ns of hold at
# the fast corner, which takes one delay cell where it took five or six buffers.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_*df*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_*
  sg13g2_slgcp_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}
