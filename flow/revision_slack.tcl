source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $::env(SLACK_BUILD)/13_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/revision_find.tcl
read_spef $::env(SLACK_BUILD)/13_final.spef

# READ PATHS
# The worst setup slack from cfg_araddr to each read data register at the slow corner, on the extracted wires of
# the layout given, at the clk_cfg period that the core period sets.
set out [open $::env(SLACK_OUT) w]
set period [get_property [get_clocks clk_cfg] period]
set worst {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [read_register $bit]
  set paths [find_timing_paths -from [get_ports cfg_araddr*] -to [get_pins [$register getName]/D] -path_delay max \
    -scene func_slow]
  if {![llength $paths]} {
    error "no path from cfg_araddr to [$register getName]"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack $bit]
  }
  if {$bit < 2} {
    puts $out [format "cfg_araddr to cfg_rdata\[%d\] at clk_cfg %.3f ns: %.3f ns" $bit $period $slack]
  }
}
puts $out [format "cfg_araddr to cfg_rdata, worst of 32 bits at clk_cfg %.3f ns: %.3f ns (bit %d)" $period {*}$worst]
close $out
