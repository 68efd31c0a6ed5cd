# PATH GROUPS
set clocks [lmap clock [all_clocks] {get_name $clock}]
set report [open $reports/${stage}_timing.rpt w]
puts $report [format "%-12s %10s %10s %10s %8s" group period wns tns failing]
set summary {}
foreach group [concat $clocks {{path delay} asynchronous}] {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set worst [[lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set period [expr {$group in $clocks ? [get_property [get_clocks $group] period] : "-"}]
  set line [format "%-12s %10s %10.3f %10.3f %8d" $group $period [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  puts $report $line
  lappend summary $line
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $reports/${stage}_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $reports/${stage}_timing.rpt
puts [join $summary \n]
