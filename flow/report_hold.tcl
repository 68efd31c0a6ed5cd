# SCENES
set report [open $reports/${stage}_scenes.rpt w]
puts $report [format "%-12s %10s %10s %10s" scene setup hold "hold tns"]
foreach scene $scenes {
  set line [format "%-12s %10.3f %10.3f %10.3f" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $report $line
  puts $line
}
puts $report ""
close $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $reports/${stage}_scenes.rpt
