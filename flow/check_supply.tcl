# SUPPLY PINS
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}
