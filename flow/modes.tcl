# MODES
# From the clock tree on, both modes are timed at the slow and the fast corner, so that repairs also see the hold
# paths of the scan chains. Reading the constraints again after the tree needs no new scenes.
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] {
  tee -variable sdc_messages [list read_sdc -mode $mode $sdc]
  if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages unmatched]} {
    error "the $mode constraints name an object that does not exist: $unmatched"
  }
}

# SCENES
if {![info exists scenes]} {
  set scenes {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
      lappend scenes ${mode}_$corner
    }
  }
}
set_mode func

# WIRES
source $platform/setRC.tcl
