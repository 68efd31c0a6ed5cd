# Unconstrained endpoints, unclocked registers and inputs without a delay stop the stage.
tee -variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  error "the constraints leave paths untimed"
}
