# CORE PERIOD
# A speed grade's sign-off configuration sets CORE_PERIOD for its mode (a Tcl and an environment variable), and the
# layout is built without it at 7.5 ns. The clk_cfg waveform and every bound of one core period follow it.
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
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports clk_cfg]
create_clock -name rx_clk0 -period 7.999 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 7.999 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 7.999 [get_ports rx_clk2]
create_clock -name tx_clk -period 7.999 [get_ports tx_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core rx_clk0 rx_clk1 rx_clk2 tx_clk}]
set_clock_uncertainty -setup 0.45 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# The functional mode keeps every clock root on its own clock and every scan flop on its data input.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# LINE PORTS
foreach port {0 1 2} {
  set receive [get_ports "rx${port}_data\[*\] rx${port}_valid rx${port}_start rx${port}_end rx${port}_error"]
  set outside [at_mean_arrival rx_clk$port]
  set_input_delay {*}$outside -max 3.2 $receive
  set_input_delay {*}$outside -min 0.3 $receive
}

set transmit [get_ports {tx0_* tx1_* tx2_*}]
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 3.2 $transmit
set_output_delay {*}$outside -min 0.0 $transmit

# HOST STREAM
set host_inputs [get_ports {host_in_tdata[*] host_in_tkeep[*] host_in_tlast host_in_tuser host_in_tvalid host_out_tready}]
set host_outputs [get_ports {host_in_tready host_out_tdata[*] host_out_tkeep[*] host_out_tlast host_out_tuser host_out_tvalid}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.4 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 3.4 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# CONTROL
set control_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set control_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set outside [at_mean_arrival clk_cfg]
# The interface note gives the control port its budgets in ns, so they stay at 7.5 ns whatever the core period.
set_input_delay {*}$outside -max 7.5 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 7.5 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# TEST
# Scan_en is held low in this mode, so the scan pins carry nothing that the chip samples and they get no port budget.
# A zero delay gives them an arrival and a required time, and the bounds below replace the checks.
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports {scan_out[*]}]
# With scan_en low the scan inputs only reach the idle scan pin of the first flop of each chain, so the wire alone is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The scan outputs follow the last flop of each chain, which nothing outside samples in this mode, so the wire alone is bounded.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# The scan inputs are idle in this mode and carry no hold check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The scan outputs are idle in this mode and carry no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS INPUTS
# A zero delay on the synchronizer's clock only gives these pins an arrival, and the bound below replaces the check.
# rst_core_n takes it at the clock's edge, not at the registers' mean arrival, so that its path to the transmit pins
# counts from the pin.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports cycle_start]
set_input_delay {*}[at_mean_arrival clk_cfg] 0.0 [get_ports rst_cfg_n]
set asynchronous_inputs [get_ports {rst_core_n rst_cfg_n cycle_start}]
# The resets and the cycle-start strobe enter through synchronizers on their own clocks, so only the wire from the pin to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
# The first synchronizer stage resolves any arrival, so these inputs carry no hold check.
set_false_path -hold -from $asynchronous_inputs

# TRANSMIT DROP
# rst_core_n and the lost decision of the tx_clk monitor (u_reset_ctrl.tx_lost) gate the transmit pins to 0 without a
# tx_clk edge, and the interface note bounds the gate at 3.4 ns to the pins at every speed grade. The timer takes the
# pins' 3.2 ns output delay from a bound to them, so the bound is written as 6.6 ns.
set transmit_drop_bound [expr {3.4 + 3.2}]
set_max_delay $transmit_drop_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $transmit
# The lost decision is launched on clk_core and reaches the transmit pins through the same gate, so it keeps the same bound.
set_max_delay $transmit_drop_bound -ignore_clock_latency -from [get_cells u_reset_ctrl.tx_lost*] -to $transmit

# CLOCK CROSSINGS
set line_clocks {rx_clk0 rx_clk1 rx_clk2 tx_clk}
foreach clock $line_clocks {
  set others [get_clocks [lsearch -all -inline -not -exact {clk_core clk_cfg rx_clk0 rx_clk1 rx_clk2 tx_clk} $clock]]
  # The line clocks are asynchronous to every other clock, and their crossings pass Gray pointers, toggles and held FIFO words into synchronizers. A bound of one core period keeps the bits of a word within one sampling edge of each other.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $clock] -to $others
  # The synchronizers on the far side take any arrival, so the crossing carries no hold check.
  set_false_path -hold -from [get_clocks $clock] -to $others
}
# The core and configuration clocks reach the line domains only through synchronizers or through FIFO words that a synchronized pointer qualifies. The bound keeps a word's bits within one sampling edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks $line_clocks]
# The synchronizers on the line side take any arrival, so the crossing carries no hold check.
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks $line_clocks]
