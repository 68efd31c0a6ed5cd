# CORE PERIOD
# The functional core period is the specification's longest bound in every mode, so a speed grade's sign-off
# configuration sets CORE_PERIOD here too (a Tcl and an environment variable). The layout is built without it at 7.5 ns.
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 7.5
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "CORE_PERIOD is not a period in ns: $core_period"
}

# CLOCKS
create_clock -name clk_test -period 20.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.25 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode turns every clock root's test mux to the clk_core pin, holds the synchronized resets off and puts every scan flop on its scan input. The line and configuration clock pins then reach no register and carry no clock.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# PORTS
set untimed {clk_core clk_cfg rx_clk0 rx_clk1 rx_clk2 tx_clk scan_mode scan_en rst_core_n rst_cfg_n cycle_start}
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $untimed} {
    lappend timed_inputs $port
  }
}
set outside [at_mean_arrival clk_test]
set_input_delay {*}$outside -max 8.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 8.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# ASYNCHRONOUS INPUTS
set asynchronous_inputs [get_ports {rst_core_n rst_cfg_n cycle_start}]
# A zero delay only gives these pins an arrival, and the bound below replaces the check.
set_input_delay {*}$outside 0.0 $asynchronous_inputs
# The resets and the cycle-start strobe stay asynchronous in shift mode and enter through synchronizers, so only the wire from the pin to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
# The first synchronizer stage resolves any arrival, so these inputs carry no hold check.
set_false_path -hold -from $asynchronous_inputs

