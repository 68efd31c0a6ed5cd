# RESET PATHS OF THE TRANSMIT PORTS
# Reads a whole sign-off run of the layout (its database and one corner's parasitics) and gives, for each transmit
# buffer, the arrival of the core reset's fall at core_down and at write_live, and how much later it can reach
# write_live, with the run's derates, and the longest delay of the tree from the core reset synchronizer's output to
# write_live. It also gives the worst path of each transmit drop to the pins.
set run $::env(SKEW_RUN)
set corner $::env(SKEW_CORNER)
read_db $run/layout/final.odb
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
read_spef $run/parasitics/$corner.spef
report_worst_slack -max > /dev/null

set period [get_property [get_clocks clk_core] period]
set source [get_pins -quiet u_reset_ctrl.u_core_reset_sync.stage2*/Q]
if {[llength $source] != 1} {
  puts "FAIL the core reset synchronizer's output was not found once"
  exit 1
}
set source_min [get_property $source arrival_min_fall]
set out [open $::env(SKEW_TABLE) w]
puts $out [format "%-6s %-16s %-17s %-17s %-20s %s" port corner core_down write_live "write_live later by" \
  "tree to write_live"]
foreach port {0 1 2} {
  set buffer "g_tx_port?${port}?.u_tx_port.u_buffer"
  set down [get_pins -quiet "${buffer}.core_down*/RESET_B"]
  set live [get_pins -quiet "${buffer}.g_write_pointer_held.write_live*/RESET_B"]
  if {[llength $down] != 1 || [llength $live] != 1} {
    puts "FAIL port $port: core_down or write_live not found once"
    exit 1
  }
  set down_min [get_property $down arrival_min_fall]
  set down_max [get_property $down arrival_max_fall]
  set live_min [get_property $live arrival_min_fall]
  set live_max [get_property $live arrival_max_fall]
  puts $out [format "%-6d %-16s %6.3f..%6.3f   %6.3f..%6.3f   %6.3f ns            %6.3f ns" $port $corner $down_min \
    $down_max $live_min $live_max [expr {$live_max - $down_min}] [expr {$live_max - $source_min}]]
}
puts $out "clk_core period $period ns"

# TRANSMIT DROP
set transmit [get_ports {tx0_* tx1_* tx2_*}]
foreach {label start} [list "rst_core_n" [get_ports rst_core_n] "tx_lost" [get_cells u_reset_ctrl.tx_lost*]] {
  set ends [find_timing_paths -from $start -to $transmit -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] != 1} {
    puts "FAIL no timed path from $label to the transmit pins"
    exit 1
  }
  set end [lindex $ends 0]
  puts $out [format "drop from %-10s worst pin %-12s arrival %6.3f ns, slack %6.3f ns" $label \
    [get_full_name [get_property $end endpoint]] [get_property [lindex [get_property $end points] end] arrival] [get_property $end slack]]
}
close $out
