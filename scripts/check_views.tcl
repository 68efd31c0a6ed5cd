# SETTINGS
foreach {name key} {side SIDE handoff DIR work WORK} {
  if {![info exists ::env(VIEW_$key)]} {
    puts "FAIL settings: VIEW_$key is not set"
    exit 1
  }
  set $name $::env(VIEW_$key)
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
set block_table $work/view_block.txt
set check_table $work/view_check.txt

# CONSTRAINTS
# The model has no register to refer to, so in the copy that both sides read the port delays count from the clock
# pins. The driving cell is taken out as it was for the model, and current_design too, since the model's top is
# another module.
set source [open $handoff/swf_func.sdc]
set text [read $source]
close $source
regsub -all -- {-reference_pin \[get_pins \{[^\}]*\}\] } $text {} text
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|current_design)\s}]
set check_sdc $work/view_check_$side.sdc
set target [open $check_sdc w]
puts $target [join $lines \n]
close $target

proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      puts "FAIL constraints: $line"
      exit 1
    }
  }
}

# Worst setup and hold slack of the paths from each input and to each output, in ns, or - where none is timed. A port
# whose worst setup path ends on a set_max_delay is marked as bounded, the others as budgeted.
proc port_timing {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set rows {}
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$port in $sources} {
      lappend rows [list $port clock - - -]
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $port $direction]
    set kind -
    foreach delay {max min} {
      set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend row -
        continue
      }
      set end [lindex $ends 0]
      lappend row [format %.3f [sta::time_sta_ui [$end slack]]]
      if {$delay eq "max"} {
        set kind [expr {[$end is_path_delay] ? "bounded" : "budgeted"}]
      }
    }
    lappend rows [concat $row $kind]
  }
  return $rows
}

# BLOCK
if {$side eq "block"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $handoff/swf_top.v
  link_design swf_top
  read_constraints $check_sdc
  read_spef $handoff/swf_top_slow.spef

  set table [open $block_table w]
  foreach row [port_timing] {
    puts $table [join $row " "]
  }
  close $table
  puts "block: [llength [get_ports *]] ports timed at the slow corner"
  exit 0
}

# MODEL
# A top that holds the block alone, with the block's own port names.
set netlist [open $handoff/swf_top.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend declarations $line
  } elseif {[llength $declarations]} {
    break
  }
}
close $netlist
set names [lmap line $declarations {string trim [lindex [split $line] end] ";"}]
set wrapper [open $work/view_top.v w]
puts $wrapper "module swf_view_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  swf_top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_lef $platform/lef/sg13g2_tech.lef
read_lef $handoff/swf_top.lef
read_liberty $handoff/swf_top_slow.lib
read_verilog $work/view_top.v
link_design swf_view_top

# PINS
# The abstract, the timing model and the netlist must name the same signal pins.
set abstract {}
foreach mterm [[[ord::get_db] findMaster swf_top] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract [$mterm getName]
  }
}
set model [lmap pin [get_lib_pins */swf_top/*] {get_name $pin}]
if {![file exists $block_table]} {
  puts "FAIL block: $block_table is missing, so the block side has not run"
  exit 1
}
set block {}
set source [open $block_table]
while {[gets $source line] >= 0} {
  dict set block [lindex $line 0] [lrange $line 1 end]
}
close $source
set failed 0
foreach {first second label} [list $abstract $model "abstract and the model" $abstract [dict keys $block] \
    "abstract and the netlist"] {
  foreach pin [lsort -unique [concat $first $second]] {
    if {$pin ni $first || $pin ni $second} {
      puts "FAIL pins: $pin is not in both the $label"
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}

# BOUNDARY TIMING
read_constraints $check_sdc
set groups {}
set unmatched {}
set table [open $check_table w]
puts $table [format "%-20s %-6s %-8s %9s %9s %9s %9s" port dir kind setup model hold model]
foreach row [port_timing] {
  lassign $row port direction setup hold kind
  lassign [dict get $block $port] block_direction block_setup block_hold block_kind
  puts $table [format "%-20s %-6s %-8s %9s %9s %9s %9s" $port $direction $block_kind $block_setup $setup \
    $block_hold $hold]
  foreach check {setup hold} own [list $block_setup $block_hold] view [list $setup $hold] {
    if {$own eq "-" && $view eq "-"} continue
    if {$own eq "-" || $view eq "-"} {
      lappend unmatched "$port $check"
      continue
    }
    set group "$direction $check, $block_kind"
    set difference [expr {$view - $own}]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 0.0 -]
    }
    lassign [dict get $groups $group] count largest largest_port
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set largest_port $port
    }
    dict set groups $group [list [incr count] $largest $largest_port]
  }
}
close $table

# The difference is the model's slack less the block's own, so a positive one is where the model is optimistic.
puts [format "%-26s %6s %10s  %s" group ports model-own port]
foreach group [lsort [dict keys $groups]] {
  puts [format "%-26s %6d %10.3f  %s" $group {*}[dict get $groups $group]]
}
foreach item $unmatched {
  puts "FAIL timing: $item is timed on one side only"
}
if {[llength $unmatched]} {
  exit 1
}
