# DESIGN
# The layout and the parasitics are the sign-off run's own, and the constraints are read with the core period that
# the environment gives, as the run read them. The parasitics go in first, because the port budgets count from the
# registers' mean clock arrival, which the constraints look up as they are read.
set run $::env(STUDY_RUN)
set corner $::env(STUDY_CORNER)
set out $::env(STUDY_OUT)
set count $::env(STUDY_COUNT)
foreach lib $::env(STUDY_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set table [open $out w]

proc emit {args} {
  puts $::table [join $args \t]
}

proc group_of {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  if {[$end is_gated_clock]} {
    return "gated clock"
  }
  set clock [$end target_clk]
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

proc pin_name {pin} {
  get_full_name $pin
}

proc slack_of {end} {
  get_property $end slack
}

# Arrival at the endpoint, and the data path's own delay from the startpoint, in ns.
proc times_of {end} {
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  list [format %.4f $arrival] [format %.4f [expr {$arrival - [get_property [lindex $points 0] arrival]}]]
}

proc by_slack {ends} {
  lsort -real -command {apply {{a b} {expr {[slack_of $a] < [slack_of $b] ? -1 : 1}}}} $ends
}

# FLOORPLAN
set die [$block getDieArea]
emit die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {format %.2f [expr {double($value) / $micron}]}]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    emit macro [$instance getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {format %.2f [expr {double($value) / $micron}]}]
  }
}

# CLOCKS
foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock period]
}

# ENDPOINTS
# Every failing setup endpoint, and the worst endpoint of each group whether it fails or not.
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  emit failing [group_of $end] [format %.4f [slack_of $end]] [pin_name [get_property $end endpoint]] \
    [pin_name [get_property $end startpoint]]
}
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  emit worst [group_of $end] [format %.4f [slack_of $end]] [pin_name [get_property $end endpoint]] \
    [pin_name [get_property $end startpoint]]
}

# WORST PATHS
# One path for each endpoint, the worst first. Each cell of the data path is given with its placement, in um.
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach end [lrange [by_slack $ends] 0 $count-1] {
  incr rank
  set points [get_property $end points]
  emit path $rank [group_of $end] [format %.4f [slack_of $end]] {*}[times_of $end] \
    [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]
  set seen {}
  foreach point $points {
    set pin [get_property $point pin]
    set name [pin_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
      emit port $rank $name [format %.4f [get_property $point arrival]]
      continue
    }
    set instance [string range $name 0 $slash-1]
    if {$instance in $seen} {
      continue
    }
    lappend seen $instance
    set object [sta::sta_to_db_inst [$pin instance]]
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    emit cell $rank $instance [[$object getMaster] getName] [format %.2f $x] [format %.2f $y] \
      [format %.4f [get_property $point arrival]]
  }
}

# BOUNDS
# The worst path of each bounded set. Crossings start at registers only, because the ports under a crossing's bound
# have rows of their own.
proc bounded {kind name args} {
  set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    emit bound $kind $name none
    return
  }
  set worst [lindex [by_slack $ends] 0]
  emit bound $kind $name [group_of $worst] [format %.4f [slack_of $worst]] {*}[times_of $worst] \
    [pin_name [get_property $worst startpoint]] \
    [pin_name [get_property $worst endpoint]]
}

set transmit [get_ports {tx0_* tx1_* tx2_*}]
set registers [all_registers -data_pins]
set asynchronous_pins [all_registers -async_pins]
bounded drop rst_core_n -from [get_ports rst_core_n] -to $transmit
bounded drop u_reset_ctrl.tx_lost -from [get_cells u_reset_ctrl.tx_lost*] -to $transmit
foreach port {rst_core_n rst_cfg_n cycle_start} {
  bounded input $port -from [get_ports $port] -to [concat $registers $asynchronous_pins]
}
bounded scan scan_in -from [get_ports {scan_in[*]}]
bounded scan scan_out -to [get_ports {scan_out[*]}]
# all_registers -clock counts the registers behind a clock mux on both of its clocks, so each register clock pin is
# sorted by the clocks that reach it under case analysis.
set clocks {clk_core clk_cfg rx_clk0 rx_clk1 rx_clk2 tx_clk}
foreach clock $clocks {
  set clocked($clock) {}
}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    lappend clocked([get_name $clock]) $pin
  }
}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture || ($launch in {clk_core clk_cfg} && $capture in {clk_core clk_cfg})} {
      continue
    }
    bounded crossing "$launch to $capture" -from $clocked($launch) -to [get_clocks $capture]
  }
}
close $table
