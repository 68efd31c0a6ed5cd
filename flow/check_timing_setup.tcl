# UNTIMED PATHS
# The spare flops hold their clock pins tied low, so they are the only unclocked registers that may stand.
tee -variable setup_report {check_setup -verbose}
set untimed [regsub -all -line {^(Warning: There are \d+ unclocked register/latch pins\.|\s+spare_\d+_flop\d+/CLK)\n?} \
  $setup_report ""]
if {[string trim $untimed] ne ""} {
  error "the constraints leave paths untimed"
}
