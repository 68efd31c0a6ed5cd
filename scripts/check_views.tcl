# SETTINGS
foreach {name key} {side SIDE corner CORNER handoff DIR models GRADE_DIR work WORK} {
  if {![info exists ::env(VIEW_$key)]} {
    puts "FAIL settings: VIEW_$key is not set"
    exit 1
  }
  set $name $::env(VIEW_$key)
}

# The same libraries as flow/handoff.tcl reads for each model.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${macro}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/${macro}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${macro}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL settings: no corner named $corner"
  exit 1
}
set block_table $work/view_block_$corner.txt
set check_table $work/view_check_$corner.txt

# Largest difference allowed between the model's slack and the block's at any port, check and edge, in ns. See
# runs/views.rst for how it was chosen.
set bound 0.005

# Interfaces by port name, first match wins
set interfaces {
  rx0 {^rx0_} rx1 {^rx1_} rx2 {^rx2_}
  tx0 {^tx0_} tx1 {^tx1_} tx2 {^tx2_}
  host_in {^host_in_} host_out {^host_out_}
  cfg {^cfg_}
  cycle_start {^cycle_start$}
  rst {^rst_}
  scan {^scan_}
}

# CONSTRAINTS
# The model has no register to refer to, so in the copy that both sides read the port delays count from the clock
# pins. The model's arcs hold the block's clock insertion, so -ignore_clock_latency is taken off the bounds too, and
# both sides then time the same quantity at scan_in, scan_out, the resets and cycle_start. The driving cell is taken
# out as it was for the model, and current_design too, since the model's top is another module. A bound that starts
# at a register of the block (the transmit drop from u_reset_ctrl.tx_lost) is taken out as well, so that both sides
# time that path by the clock crossing's bound.
set source [open $models/swf_func.sdc]
set text [read $source]
close $source
regsub -all -- {\\\n\s*} $text { } text
regsub -all -- {-reference_pin \[get_pins \{[^\}]*\}\] } $text {} text
regsub -all -- {-ignore_clock_latency} $text {} text
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|current_design)\s}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_max_delay\s.*-from \[get_cells }]
set check_sdc $work/view_check_${side}_$corner.sdc
set target [open $check_sdc w]
puts $target [join $lines \n]
close $target

# Every port that the resolved file gives an input or output delay is budgeted and must be compared.
regsub -all -- {\\\n\s*} $text { } joined
set budgeted {}
foreach line [split $joined \n] {
  if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      dict set budgeted $port 1
    }
  }
}

proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      puts "FAIL constraints: $line"
      exit 1
    }
  }
}

# Worst slack in ns of the paths that start or end at a port on one edge, or - where none is timed, and whether that
# path ends on a set_max_delay.
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {- 0}
  }
  set end [lindex $ends 0]
  return [list [format %.4f [sta::time_sta_ui [$end slack]]] [$end is_path_delay]]
}

proc clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  return $sources
}

# One row a port: name, direction, kind, loads on its net, then setup rise, setup fall, hold rise and hold fall. Where
# ranges gives inputs their top transition, setup at each input is timed again with the other inputs at theirs.
proc port_timing {{ranges {}}} {
  set sources [clock_sources]
  set rows {}
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {$port in $sources} {
      lappend rows [list $port clock - - - - - -]
      continue
    }
    set direction [get_property $object direction]
    set net [get_nets -quiet -of_objects $object]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set kind budgeted
    set slacks {}
    foreach delay {max min} {
      foreach edge {rise fall} {
        lassign [worst_path -${edge}_$side $object -path_delay $delay] slack bounded
        lappend slacks $slack
        if {$bounded} {
          set kind bounded
        }
      }
    }
    lappend rows [list $port $direction $kind $loads {*}$slacks]
  }
  if {![dict size $ranges]} {
    return $rows
  }

  dict for {port slew} $ranges {
    set_input_transition $slew [get_ports $port]
  }
  set timed {}
  foreach row $rows {
    set port [lindex $row 0]
    if {[dict exists $ranges $port]} {
      set object [get_ports $port]
      set_input_transition 0 $object
      set setup [lmap edge {rise fall} {lindex [worst_path -${edge}_from $object -path_delay max] 0}]
      set_input_transition [dict get $ranges $port] $object
      set row [lreplace $row 4 5 {*}$setup]
    }
    lappend timed $row
  }
  return $timed
}

# BLOCK
# The netlist with this corner's libraries and parasitics, as the model was written.
if {$side eq "block"} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $handoff/swf_top.v
  link_design swf_top
  read_constraints $check_sdc
  read_spef $handoff/swf_top_$corner.spef

  # The model's setup arcs at an input are characterised with every other input at the top of its transition range
  # (the max_transition of its pin in the model), and its hold arcs with all of them at an ideal edge. Where inputs
  # meet in one gate, slow neighbours widen its output slew and delay the path behind it (5.1 ps at cfg_awaddr[10]),
  # so setup at the inputs is timed here under the same condition.
  set source [open $models/swf_top_$corner.lib]
  set text [read $source]
  close $source
  set limits {}
  foreach {match pin slew} [regexp -all -inline \
      {pin\("([^"]+)"\) \{\s*direction : input;[^\}]*?max_transition : ([\d.]+);} $text] {
    dict set limits $pin $slew
  }
  set ranges {}
  set sources [clock_sources]
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $sources} continue
    if {![dict exists $limits $port]} {
      puts "FAIL block: $models/swf_top_$corner.lib gives the input $port no max_transition"
      exit 1
    }
    dict set ranges $port [dict get $limits $port]
  }

  set table [open $block_table w]
  puts $table "# corner $corner"
  foreach row [port_timing $ranges] {
    puts $table [join $row " "]
  }
  close $table
  puts "block: [llength [get_ports *]] ports timed at the $corner corner"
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
read_liberty $models/swf_top_$corner.lib
if {![llength [get_libs -quiet swf_top_$corner]]} {
  puts "FAIL model: $models/swf_top_$corner.lib holds [lmap lib [get_libs *] {get_name $lib}]"
  exit 1
}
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
gets $source header
if {$header ne "# corner $corner"} {
  puts "FAIL block: $block_table was written for another corner ($header)"
  exit 1
}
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
# The difference is the model's slack less the block's own, so a positive one is where the model is optimistic. Each
# port keeps the difference of largest size over its two edges.
read_constraints $check_sdc
set checks {setup_rise setup_fall hold_rise hold_fall}
set failures {}
set compared {}
set unloaded {}
set table [open $check_table w]
puts $table "# corner $corner bound $bound interfaces [dict keys $interfaces]"
puts $table [format "%-20s %-12s %-6s %-8s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" port interface dir kind \
  {*}[concat {*}[lmap check $checks {list $check model}]] setup hold]
foreach row [port_timing] {
  set port [lindex $row 0]
  set model_slacks [lrange $row 4 end]
  lassign [dict get $block $port] direction kind loads
  set block_slacks [lrange [dict get $block $port] 3 end]
  if {$direction eq "clock"} continue
  set interface -
  foreach {name pattern} $interfaces {
    if {[regexp $pattern $port]} {
      set interface $name
      break
    }
  }
  set largest {setup - hold -}
  set timed 0
  foreach check $checks own $block_slacks view $model_slacks {
    if {$own eq "-" && $view eq "-"} continue
    if {$own eq "-" || $view eq "-"} {
      lappend failures "$port [string map {_ " "} $check] is timed on one side only"
      continue
    }
    incr timed
    set difference [expr {$view - $own}]
    set type [lindex [split $check _] 0]
    set previous [dict get $largest $type]
    if {$previous eq "-" || abs($difference) > abs($previous)} {
      dict set largest $type [format %+.4f $difference]
    }
    if {abs($difference) > $bound + 1e-6} {  ;# slacks are read to 0.1 ps
      lappend failures [format "%s %s differs by %+.4f ns, over the bound of %.3f" $port \
        [string map {_ " "} $check] $difference $bound]
    }
  }
  if {[dict exists $budgeted $port]} {
    if {$interface eq "-"} {
      lappend failures "$port belongs to no interface"
    }
    if {!$timed && $loads} {
      lappend failures "$port has $loads loads and a port delay but no timed path on either side"
    } elseif {!$timed} {
      lappend unloaded $port
    }
    lappend compared $port
  } elseif {!$timed} {
    continue
  }
  puts $table [format "%-20s %-12s %-6s %-8s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" $port $interface $direction \
    $kind {*}[concat {*}[lmap own $block_slacks view $model_slacks {list $own $view}]] {*}[dict values $largest]]
}
close $table
foreach port [dict keys $budgeted] {
  if {$port ni $compared} {
    lappend failures "$port has a port delay but was not compared"
  }
}

puts "corner $corner: [llength $compared] budgeted ports compared, bound $bound ns"
if {[llength $unloaded]} {
  puts "no load on the block's net, so no path on either side: [join $unloaded {, }]"
}
foreach item $failures {
  puts "FAIL timing: $item"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS corner $corner"
