# DESIGN
# The layout and slow-corner parasitics of a sign-off run, with the constraints read at the run's core period.
set run $::env(FAMILY_RUN)
foreach lib $::env(FAMILY_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc $::env(FAMILY_SDC)

# FAMILIES
# Each family is named by the cells that its paths start or end at. The worst setup path of each on clk_core is
# written with its slack, its data delay and its cell count.
set families {
  crossbar        {}                 {u_crossbar.out_*}
  host_parser     {u_host_rx.*}      {g_parser?3?.u_parser.*}
  line_parsers    {u_rx_port*}       {g_parser?0?.u_parser.* g_parser?1?.u_parser.* g_parser?2?.u_parser.*}
  arbiter         {}                 {u_arbiter.*}
  lookup          {}                 {u_lookup.*}
  sram_read       {*.u_macro}        {}
  host_egress     {}                 {g_egress?3?.u_egress.*}
  line_egress     {}                 {g_egress?0?.u_egress.* g_egress?1?.u_egress.* g_egress?2?.u_egress.*}
  host_transmit   {}                 {u_host_tx.*}
  window_time     {}                 {u_window_time.*}
  registers       {}                 {u_regs.*}
}
set out [open $::env(FAMILY_OUT) w]
puts $out "clock\tclk_core\t[get_property [get_clocks clk_core] period]"
foreach {name from to} $families {
  set options {}
  if {$from ne ""} {
    lappend options -from [get_cells $from]
  }
  if {$to ne ""} {
    lappend options -to [get_cells $to]
  }
  set path ""
  foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack {*}$options] {
    if {[$end check_role] eq "setup" && ![$end is_path_delay] && [get_name [$end target_clk]] eq "clk_core"} {
      set path $end
      break
    }
  }
  if {$path eq ""} {
    error "family $name has no setup path on clk_core"
  }
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set cells [llength [lsort -unique [lmap point $points {
    set pin [get_full_name [get_property $point pin]]
    expr {[string last / $pin] < 0 ? [continue] : [string range $pin 0 [string last / $pin]-1]}
  }]]]
  puts $out [join [list family $name [format %.3f [get_property $path slack]] [format %.3f $delay] \
    [expr {$cells - 2}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $out
