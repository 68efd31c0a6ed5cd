# SETTINGS
foreach {name key} {corner CORNER def DEF sdc SDC table TABLE max_skew MAX_SKEW max_insertion MAX_INSERTION} {
  if {![info exists ::env(CLOCK_$key)]} {
    puts "FAIL settings: CLOCK_$key is not set"
    exit 1
  }
  set $name $::env(CLOCK_$key)
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
set corners(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
set corners(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib]

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
foreach lib $corners($corner) {
  read_liberty $lib
}
read_def $def

# TIMING
# The tree is measured on extracted wires. The derates of the constraints are taken off, so that skew and insertion
# are the tree's own. In the shift mode the test clock reaches every sink, and each sink keeps the name of the
# functional domain that a run in the functional mode wrote to the domain file, so that the legs through the
# test-clock muxes show apart.
set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
set domain_file [file rootname $table].domains
if {$mode eq "shift"} {
  if {![info exists ::env(CLOCK_DOMAINS)] || ![file exists $::env(CLOCK_DOMAINS)]} {
    puts "FAIL settings: the shift mode needs CLOCK_DOMAINS, a domain file of a functional run"
    exit 1
  }
  set domain_channel [open $::env(CLOCK_DOMAINS)]
  while {[gets $domain_channel line] >= 0} {
    set domain_of([lindex $line 0]) [lindex $line 1]
  }
  close $domain_channel
} elseif {$mode ne "func"} {
  puts "FAIL settings: CLOCK_MODE is $mode, not func or shift"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $table].spef
read_spef [file rootname $table].spef

# SINKS
# A sink is every clock pin that a tree ends on: the clock pins of flops, the enables of the lockup latches and the
# clock pins of the SRAMs. The gating cells sit inside the trees and are left out, and the spare flops hold their
# clock pins tied low. The SRAMs are also listed apart, with their lead over the registers, for information.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set count($clock) 0
}
set macro_pins {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*lgcp_* $master]} continue
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} continue
  set reached [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $reached] != 1} {
    puts "FAIL sinks: [get_full_name $pin] is reached by [llength $reached] clocks"
    exit 1
  }
  set clock [lindex $reached 0]
  if {$mode eq "shift"} {
    if {![info exists domain_of([get_full_name $pin])]} {
      puts "FAIL sinks: [get_full_name $pin] has no functional domain in $::env(CLOCK_DOMAINS)"
      exit 1
    }
    set clock $domain_of([get_full_name $pin])
    if {![info exists count($clock)]} {
      set count($clock) 0
      lappend clocks $clock
    }
  } else {
    lappend domain_lines [list [get_full_name $pin] $clock]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    puts "FAIL sinks: [get_full_name $pin] has no clock arrival"
    exit 1
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew > 1e6} {
    puts "FAIL sinks: [get_full_name $pin] has no clock slew"
    exit 1
  }
  if {![info exists slowest($clock)] || $slew > $slowest($clock)} {
    set slowest($clock) $slew
  }
  if {$master eq $macro} {
    lappend macro_pins [list $pin $clock $arrival]
  } else {
    set register_sum($clock) [expr {([info exists register_sum($clock)] ? $register_sum($clock) : 0.0) + $arrival}]
    incr register_count($clock)
    if {![info exists register_first($clock)] || $arrival < $register_first($clock)} {
      set register_first($clock) $arrival
    }
  }
  if {!$count($clock)} {
    set earliest($clock) [list $arrival [get_full_name $pin]]
    set latest($clock) [list $arrival [get_full_name $pin]]
  }
  if {$arrival < [lindex $earliest($clock) 0]} {
    set earliest($clock) [list $arrival [get_full_name $pin]]
  }
  if {$arrival > [lindex $latest($clock) 0]} {
    set latest($clock) [list $arrival [get_full_name $pin]]
  }
  incr count($clock)
}

# TABLE
set failures 0
set channel [open $table w]
set header [format "%-16s %-6s %7s %9s %9s %9s %9s %9s  %s" domain corner sinks earliest latest mean skew slew \
  result]
puts $channel $header
puts $header
proc row {name sinks first last mean slew} {
  global corner max_skew max_insertion failures channel
  set skew [expr {$last - $first}]
  set misses {}
  if {$skew > $max_skew} {
    lappend misses "skew over $max_skew"
  }
  if {$corner eq "slow" && $last > $max_insertion && ![string match *+* $name]} {
    lappend misses "insertion over $max_insertion"
  }
  set result [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]
  set line [format "%-16s %-6s %7d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $name $corner $sinks $first $last $mean $skew \
    $slew $result]
  puts $channel $line
  puts $line
  incr failures [llength $misses]
}

if {$mode eq "shift"} {
  set clocks [lsearch -all -inline -not -exact $clocks clk_test]
}
foreach clock $clocks {
  if {!$count($clock)} {
    puts "FAIL sinks: $clock reaches no sink"
    exit 1
  }
  row [expr {$mode eq "shift" ? "test:$clock" : $clock}] $count($clock) [lindex $earliest($clock) 0] \
    [lindex $latest($clock) 0] [expr {$register_sum($clock) / $register_count($clock)}] $slowest($clock)
}

# Joined domains: the test clock over every sink, and the two synchronous core clocks.
proc joined {name members} {
  global count earliest latest register_sum register_count slowest
  set sinks 0
  set registers 0
  set sum 0.0
  foreach clock $members {
    incr sinks $count($clock)
    incr registers $register_count($clock)
    set sum [expr {$sum + $register_sum($clock)}]
  }
  row $name $sinks [tcl::mathfunc::min {*}[lmap clock $members {lindex $earliest($clock) 0}]] \
    [tcl::mathfunc::max {*}[lmap clock $members {lindex $latest($clock) 0}]] [expr {$sum / $registers}] \
    [tcl::mathfunc::max {*}[lmap clock $members {set slowest($clock)}]]
}
if {$mode eq "shift"} {
  joined clk_test+all $clocks
} else {
  joined clk_core+clk_cfg {clk_core clk_cfg}
}

# SHARE OF THE PERIOD
# The spread of clk_core over every sink against the core period of each grade, which the flow's one layout serves.
if {$mode eq "func" && [info exists ::env(CLOCK_PERIODS)]} {
  set spread [expr {[lindex $latest(clk_core) 0] - [lindex $earliest(clk_core) 0]}]
  puts $channel ""
  foreach period $::env(CLOCK_PERIODS) {
    set line [format "clk_core spread %.3f ns at the %s corner: %.1f%% of a %s ns period" $spread $corner \
      [expr {100.0 * $spread / $period}] $period]
    puts $channel $line
    puts $line
  }
}

# SRAM TAPS
# Information only: the SRAMs' arrivals, and how far the earliest one leads the registers' mean and the earliest
# register of its domain.
set macro_header [format "%-16s %-6s %7s %9s %9s %9s %9s" "SRAM taps" corner sinks earliest latest "lead mean" \
  "lead first"]
puts $channel ""
puts $channel $macro_header
puts $macro_header
set macro_clocks {}
foreach entry $macro_pins {
  lassign $entry pin clock arrival
  if {$clock ni $macro_clocks} {
    lappend macro_clocks $clock
    set macro_arrivals($clock) {}
  }
  lappend macro_arrivals($clock) $arrival
}
foreach clock $macro_clocks {
  set first [tcl::mathfunc::min {*}$macro_arrivals($clock)]
  set last [tcl::mathfunc::max {*}$macro_arrivals($clock)]
  set line [format "%-16s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $macro_arrivals($clock)] $first \
    $last [expr {$register_sum($clock) / $register_count($clock) - $first}] [expr {$register_first($clock) - $first}]]
  puts $channel $line
  puts $line
}
if {$mode eq "func"} {
  set domain_channel [open $domain_file w]
  puts $domain_channel [join $domain_lines "\n"]
  close $domain_channel
}

puts $channel ""
foreach clock $clocks {
  puts $channel [format "%-16s earliest %s" $clock [lindex $earliest($clock) 1]]
  puts $channel [format "%-16s latest   %s" $clock [lindex $latest($clock) 1]]
}
close $channel

if {$failures} {
  puts "FAIL clock trees: $failures misses at the $corner corner"
  exit 1
}
puts "clock trees pass at the $corner corner"
