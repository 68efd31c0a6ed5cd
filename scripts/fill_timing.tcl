# One timing session of the fill measurement: one mode at one corner, on the sign-off run's final database, Liberty,
# resolved constraints and a SPEF (the run's own, or a copy with the fill's capacitance). Writes the worst setup and
# hold slack, each over every path group (data, recovery and removal, outputs), in ns.
set run $::env(FILL_RUN)
set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set spef $::env(FILL_SPEF)
set out $::env(FILL_OUT)

set role [lindex [split $corner _] 0]
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set macro_libs [glob -nocomplain $run/liberty/*/RM_IHPSG13_1P_256x64_c2_bm_bist_${role}_*.lib \
                  $run/liberty/*/*/*/*/*/*/RM_IHPSG13_1P_256x64_c2_bm_bist_${role}_*.lib]
set sdc $run/timing/$mode/$corner/effective.sdc
foreach file [list $cell_lib $sdc $spef $run/layout/final.odb] {
  if {![file readable $file]} {
    puts "fill_timing: cannot read $file"
    exit 1
  }
}
if {[llength $macro_libs] != 1} {
  puts "fill_timing: expected one SRAM Liberty for $role under $run/liberty, found [llength $macro_libs]"
  exit 1
}

suppress_message STA 1212
read_liberty $cell_lib
read_liberty [lindex $macro_libs 0]
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# The resolved constraints give loads in fF, as the sign-off session reads them.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup eq "" || $hold eq ""} {
  puts "fill_timing: no slack in $mode at $corner"
  exit 1
}
set file [open $out w]
puts $file "setup [format %.5f [expr {$setup * 1e9}]]"
puts $file "hold [format %.5f [expr {$hold * 1e9}]]"
close $file
puts "fill_timing: $mode $corner [file tail $spef]: setup [format %.4f [expr {$setup * 1e9}]] ns, hold [format %.4f [expr {$hold * 1e9}]] ns"
