# REPAIR CELLS
set_dont_use {
  sg13g2_IOPad*
  sg13g2_*df*
  sg13g2_dl*
  sg13g2_lgcp_*
  sg13g2_slgcp_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}
