# UNTIMED PATHS
tee -variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  error "the constraints leave paths untimed"
}
