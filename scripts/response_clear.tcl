# Times the fall of rst_cfg_n to cfg_bvalid and cfg_rvalid, which passes the reset pins of the control port's reset
# synchronizer and of the two output flops. The timer does not time through a reset pin unless told to, so this
# session enables those arcs. It reads a whole sign-off run's database and one corner's parasitics, with the
# constraints' derates, and fails if either output falls later than the interface note's bound after the pin.
set run $::env(CLEAR_RUN)
set corner $::env(CLEAR_CORNER)
set bound $::env(CLEAR_BOUND)
read_db $run/layout/final.odb
foreach lib $::env(CLEAR_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLEAR_SDC)
read_spef $run/parasitics/$corner.spef
set sta_preset_clear_arcs_enabled 1
report_worst_slack -max > /dev/null

set out [open $::env(CLEAR_TABLE) w]
set failed 0
foreach output {cfg_bvalid cfg_rvalid} {
  set paths [find_timing_paths -fall_from [get_ports rst_cfg_n] -fall_to [get_ports $output] -path_delay max \
    -group_path_count 1 -unconstrained]
  if {[llength $paths] != 1} {
    puts $out "FAIL $corner: no path from the fall of rst_cfg_n to the fall of $output"
    incr failed
    continue
  }
  set points [get_property [lindex $paths 0] points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set state [expr {$delay <= $bound ? "within" : "FAIL over"}]
  puts $out [format "%s %-16s rst_cfg_n fall to %-10s %6.3f ns, %s the bound of %.3f ns, %d points" \
    [expr {$delay <= $bound ? "PASS" : "FAIL"}] $corner $output $delay $state $bound [llength $points]]
  if {$delay > $bound} {
    incr failed
  }
}
close $out
exit [expr {$failed ? 1 : 0}]
