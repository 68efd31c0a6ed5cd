# An SDC line whose query finds nothing only warns, so the captured messages are searched and the stage stops.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages unmatched]} {
  error "the constraints name an object that does not exist: $unmatched"
}

# WIRES
source $platform/setRC.tcl
