# SETTINGS
foreach {name key} {def DEF sdc SDC out OUT reach REACH} {
  if {![info exists ::env(ECO_$key)]} {
    puts "FAIL settings: ECO_$key is not set"
    exit 1
  }
  set $name $::env(ECO_$key)
}
file mkdir $out

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_def $def

set block [ord::get_db_block]
set db [ord::get_db]
set reach_dbu [ord::microns_to_dbu $reach]
set report [open $out/eco_study_[expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "spares"}].txt w]

proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc fail {message} {
  global report
  puts $report "FAIL $message"
  close $report
  puts "FAIL $message"
  exit 1
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

proc nearest {point places} {
  set best ""
  foreach place $places {
    set length [distance $point $place]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Rectilinear spanning tree over cell centres (Prim).
proc spanning_length {points} {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set total 0
  while {[llength $outside]} {
    set best ""
    set best_index 0
    set index 0
    foreach point $outside {
      set length [nearest $point $inside]
      if {$best eq "" || $length < $best} {
        set best $length
        set best_index $index
      }
      incr index
    }
    incr total $best
    lappend inside [lindex $outside $best_index]
    set outside [lreplace $outside $best_index $best_index]
  }
  return $total
}

say "design $def"
say "constraints $sdc"
say "reach $reach um"
say ""

# TRANSMIT PORTS
# Flat names keep the escaped brackets of the netlist, so the patterns match them literally.
set output_pattern {\.(tx_data\\\[\d\\\]|tx_valid|tx_start|tx_end|tx_error|frame_open|gap_count\\\[\d\\\])\$}
set request_pattern {\.request_stages\\\[\d\\\]\$}
set write_pattern {\.u_buffer\.(write_pointer\\\[\d\\\]|write_gray\\\[\d\\\]|g_write_pointer_held\.write_live)\$}
set expected {output 18 request 3 write 9 pin 12}
set ports {0 1 2}

foreach port $ports {
  foreach kind {output request write pin} {
    set cells($port,$kind) {}
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![regexp {^g_tx_port\\\[(\d)\\\]\.u_tx_port(\..*)$} $name -> port rest]} continue
  foreach {kind pattern} [list output $output_pattern request $request_pattern write $write_pattern] {
    if {[regexp $pattern $rest]} {
      lappend cells($port,$kind) $inst
    }
  }
}

# Each transmit pin has its own output buffer. The output-stage flop of the pin is found behind it through any hold
# buffers and delay cells.
proc first_input {inst} {
  return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
}

proc register_behind {inst} {
  while 1 {
    set inst [[driver_of [[first_input $inst] getNet]] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

foreach port $ports {
  set pins($port) {}
  foreach bterm [$block getBTerms] {
    if {![string match tx${port}_* [$bterm getName]]} continue
    set buffer [[driver_of [$bterm getNet]] getInst]
    set flop [register_behind $buffer]
    lappend pins($port) [list [$bterm getName] $bterm $buffer $flop]
    lappend cells($port,pin) $buffer
  }
  set pins($port) [lsort -dictionary -index 0 $pins($port)]
  foreach {kind count} $expected {
    if {[llength $cells($port,$kind)] != $count} {
      fail "transmit port $port: found [llength $cells($port,$kind)] cells of kind $kind, not $count"
    }
  }
  foreach pin $pins($port) {
    if {[lsearch -exact $cells($port,output) [lindex $pin 3]] < 0} {
      fail "[lindex $pin 0] is driven through [[lindex $pin 2] getName] by [[lindex $pin 3] getName], not by an output-stage flop"
    }
  }
}

# Today the clear pins of the request stages and the output stage are held high by tie cells.
foreach port $ports {
  set tied 0
  foreach inst [concat $cells($port,output) $cells($port,request)] {
    set net [[$inst findITerm RESET_B] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  }
  set tied_clears($port) $tied
}

# SHARED CELLS
set rst_buffer ""
foreach iterm [[[$block findBTerm rst_core_n] getNet] getITerms] {
  set rst_buffer [$iterm getInst]
}
set port_reset [$block findInst {u_reset_ctrl.port_reset\[3\]$_DFF_PP1_}]
if {$rst_buffer eq "" || $port_reset eq "NULL"} {
  fail "the input buffer of rst_core_n or u_reset_ctrl.port_reset\[3\] is missing"
}

# SPARE CELLS
# Roles by master: the AND and OR functions can be built of several cells of one group, see RECIPES.
set role_of {
  sg13g2_sdfrbp_1 flop sg13g2_and2_1 and sg13g2_or2_1 or sg13g2_nand2_1 nand sg13g2_nor2_1 nor
  sg13g2_mux2_1 mux sg13g2_xor2_1 xor sg13g2_inv_1 inv sg13g2_inv_2 inv sg13g2_buf_1 buf sg13g2_buf_2 buf
}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} continue
  if {![dict exists $role_of $master]} {
    fail "spare cell [$inst getName] is a $master, which the study does not know"
  }
  lappend spares $inst
  set group_of($inst) [lindex [split [$inst getName] _] 1]
  set role($inst) [dict get $role_of $master]
  set place($inst) [center $inst]
}
if {![llength $spares]} {
  fail "$def holds no spare_* cells"
}
set groups [lsort -unique [lmap inst $spares {set group_of($inst)}]]
say "[llength $spares] spare cells without ties in [llength $groups] groups"
say ""

# RECIPES
# The mux makes an AND with A0 on its tie (S ? A1 : 0) and an OR with A1 and S on the same net. A NOR makes an AND
# only with both inputs inverted, and the group's two inverters are then spent.
set recipes {
  AND {{and} {mux} {nand inv} {nor inv inv}}
  OR {{or} {nor inv} {mux} {nand inv inv}}
  FLOP {{flop}}
  BUF {{buf} {inv inv}}
}

# Takes the cheapest recipe in one group whose cells are all free and in reach of an anchor, marks them used.
proc take {function anchors} {
  global recipes spares role group_of place used reach_dbu
  set points [lmap anchor $anchors {center $anchor}]
  foreach recipe [dict get $recipes $function] {
    set best ""
    foreach group [lsort -unique [lmap inst $spares {set group_of($inst)}]] {
      set chosen {}
      set worst 0
      foreach wanted $recipe {
        set found ""
        foreach inst $spares {
          if {$group_of($inst) ne $group || $role($inst) ne $wanted || [info exists used($inst)]} continue
          if {$inst in $chosen} continue
          set length [nearest $place($inst) $points]
          if {$length > $reach_dbu} continue
          if {$found eq "" || $length < $found_length} {
            set found $inst
            set found_length $length
          }
        }
        if {$found eq ""} {
          set chosen {}
          break
        }
        lappend chosen $found
        set worst [expr {max($worst, $found_length)}]
      }
      if {[llength $chosen] && ($best eq "" || $worst < $best_length)} {
        set best $chosen
        set best_length $worst
      }
    }
    if {$best ne ""} {
      foreach inst $best {
        set used($inst) 1
      }
      return [list $best $best_length]
    }
  }
  return {}
}

# PORT LISTS
# A spare is listed for a port when it stands within reach of any cell of that port that the fix touches.
foreach port $ports {
  set touched [concat $cells($port,output) $cells($port,request) $cells($port,write) $cells($port,pin)]
  set points [lmap inst $touched {center $inst}]
  say "TRANSMIT PORT $port"
  foreach kind {output request write pin} {
    set xs [lmap inst $cells($port,$kind) {lindex [center $inst] 0}]
    set ys [lmap inst $cells($port,$kind) {lindex [center $inst] 1}]
    say [format "%-8s %2d cells  x %7s..%7s  y %7s..%7s um" $kind [llength $cells($port,$kind)] \
      [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
      [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
  }
  say "clear pins of request and output stages on tie cells: $tied_clears($port) of 21"
  say ""
  say [format "%-4s %-16s %-20s %9s %9s %9s %9s %9s" port pin "output buffer" "buf x" "buf y" "flop x" "flop y" "flop-buf"]
  foreach pin $pins($port) {
    lassign $pin name bterm buffer flop
    lassign [center $buffer] bx by
    lassign [center $flop] fx fy
    say [format "%-4s %-16s %-20s %9s %9s %9s %9s %9s" $port $name [$buffer getName] [um $bx] [um $by] [um $fx] [um $fy] \
      [um [distance [center $buffer] [center $flop]]]]
  }
  say ""
  say [format "%-4s %-16s %-16s %9s %9s %9s %9s" port spare master "to output" "to request" "to write" "to buffer"]
  set listed 0
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    if {[nearest $place($inst) $points] > $reach_dbu} continue
    set row [list $port [$inst getName] [[$inst getMaster] getName]]
    foreach kind {output request write pin} {
      lappend row [um [nearest $place($inst) [lmap cell $cells($port,$kind) {center $cell}]]]
    }
    say [format "%-4s %-16s %-16s %9s %9s %9s %9s" {*}$row]
    incr listed
    incr listed_role($port,$role($inst))
  }
  say "$listed spare cells within $reach um of port $port"
  say ""
}

# ALLOCATION
# Needs per port: 12 pin gates at the output buffers, the synchronizer (2 flops and 2 ORs with scan_mode) and the
# buffers for its clear net (21 pins) and for the local tx_drop_n net (13 pins) under a fanout of 8, next to the
# stages it clears, and one flop and one AND at the write side. Ports go first, in order, then the shared flop and gate.
foreach port $ports {
  set clears [concat $cells($port,output) $cells($port,request)]
  set needs($port) {}
  foreach pin $pins($port) {
    lappend needs($port) [list AND "pin gate [lindex $pin 0]" [list [lindex $pin 2]]]
  }
  foreach k {1 2} {
    lappend needs($port) [list FLOP "synchronizer stage $k" $clears]
  }
  foreach side {input output} {
    lappend needs($port) [list OR "synchronizer $side OR" $clears]
  }
  foreach k {1 2 3} {
    lappend needs($port) [list BUF "clear net buffer $k" $clears]
  }
  foreach k {1 2} {
    lappend needs($port) [list BUF "tx_drop_n buffer $k" $cells($port,pin)]
  }
  lappend needs($port) [list FLOP "down_clocked" $cells($port,write)]
  lappend needs($port) [list AND "pointer clear AND" $cells($port,write)]
}
set needs(shared) [list [list FLOP "u_reset_ctrl.tx_lost" [list $port_reset]] \
  [list AND "tx_drop_n gate" [list $rst_buffer $port_reset]]]

say "ALLOCATION WITHIN $reach UM (cells of one group, farthest cell to its nearest anchor)"
say [format "%-6s %-5s %-26s %-44s %9s" port need function cells um]
foreach key [concat $ports shared] {
  foreach function {AND OR FLOP BUF} {
    set needed($key,$function) 0
    set found($key,$function) 0
  }
  foreach need $needs($key) {
    lassign $need function label anchors
    incr needed($key,$function)
    set taken [take $function $anchors]
    if {[llength $taken]} {
      incr found($key,$function)
      lassign $taken chosen length
      say [format "%-6s %-5s %-26s %-44s %9s" $key $function $label [join [lmap inst $chosen {$inst getName}] +] [um $length]]
    } else {
      say [format "%-6s %-5s %-26s %-44s %9s" $key $function $label "none in reach" -]
    }
  }
}
say ""
say [format "%-6s %12s %12s %12s %12s %8s" port "AND" "OR" "FLOP" "BUF" result]
set short 0
foreach key [concat $ports shared] {
  set row [list $key]
  set result enough
  foreach function {AND OR FLOP BUF} {
    lappend row "$found($key,$function)/$needed($key,$function)"
    if {$found($key,$function) < $needed($key,$function)} {
      set result short
      incr short
    }
  }
  say [format "%-6s %12s %12s %12s %12s %8s" {*}$row $result]
}
say ""

# Bound independent of the order of allocation: AND functions that all spares in reach of a port's output buffers
# could give at most, group by group.
say "AND capacity within $reach um of the output buffers, every spare free"
foreach port $ports {
  array unset used
  set capacity 0
  while {[llength [take AND $cells($port,pin)]]} {
    incr capacity
  }
  say "port $port: $capacity AND functions for 12 pin gates"
  set and_capacity($port) $capacity
}
array unset used
say ""

# TIMING COPY
# The drop path is built in memory to time it, with no limit of reach: the tx_drop_n gate stands nearest the rst_core_n
# input buffer, each port gets a buffer at the centre of its output buffers and an OR load for its synchronizer, and
# each pin gate stands nearest its output buffer. With ECO_CELLS=spares every cell is the nearest free spare of its
# kind. With ECO_CELLS=placed new cells are put on those points instead, which bounds what a new layout could give.
# The flop taken for tx_lost is renamed so that the constraints find it.
set cell_source spares
if {[info exists ::env(ECO_CELLS)]} {
  set cell_source $::env(ECO_CELLS)
}
if {$cell_source ni {spares placed}} {
  fail "ECO_CELLS is $cell_source, not spares or placed"
}
set placed_master {flop sg13g2_sdfrbp_1 {and mux} sg13g2_and2_1 buf sg13g2_buf_2 or sg13g2_or2_1}
set placed_count 0

proc nearest_free {roles point} {
  global spares role used place cell_source placed_master placed_count block db
  if {$cell_source eq "placed"} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $placed_master $roles]] eco_placed_[incr placed_count]]
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set role($inst) [lindex $roles 0]
    set place($inst) $point
    return $inst
  }
  set best ""
  foreach inst $spares {
    if {[info exists used($inst)] || $role($inst) ni $roles} continue
    set length [distance $place($inst) $point]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    fail "no free spare of roles $roles is left"
  }
  set used($best) 1
  return $best
}

proc free_inputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}

proc tie_low {iterm} {
  global tie_net
  $iterm connect $tie_net
}

set new_nets {}
proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

# Gate with output net out and inputs a, b. The mux takes b on S and a on A1, with A0 left low.
proc make_and {inst a b out} {
  global role
  if {$role($inst) eq "mux"} {
    set tie [[$inst findITerm A0] getNet]
  }
  free_inputs $inst
  if {$role($inst) eq "mux"} {
    [$inst findITerm A0] connect $tie
    [$inst findITerm A1] connect $a
    [$inst findITerm S] connect $b
  } else {
    [$inst findITerm A] connect $a
    [$inst findITerm B] connect $b
  }
  [$inst findITerm X] connect $out
}

foreach inst $spares {
  $inst setDoNotTouch 0
}

set lost_flop [nearest_free flop [center $port_reset]]
set gate [nearest_free {and mux} [center $rst_buffer]]
set tie_net [[$lost_flop findITerm D] getNet]
if {$tie_net eq "NULL"} {
  set tie_net [[[lindex $spares 0] findITerm A] getNet]
}
free_inputs $lost_flop
foreach pin {D SCD SCE} {
  [$lost_flop findITerm $pin] connect $tie_net
}
[$lost_flop findITerm CLK] connect [[$port_reset findITerm CLK] getNet]
[$lost_flop findITerm RESET_B] connect [[$port_reset findITerm RESET_B] getNet]
set lost_net [new_net eco_tx_lost_n]
[$lost_flop findITerm Q_N] connect $lost_net
set lost_name [$lost_flop getName]
$lost_flop rename u_reset_ctrl.tx_lost

set drop_net [new_net eco_tx_drop_n]
make_and $gate [[$rst_buffer findITerm X] getNet] $lost_net $drop_net

set mapping {}
foreach port $ports {
  set xs [lmap inst $cells($port,pin) {lindex [center $inst] 0}]
  set ys [lmap inst $cells($port,pin) {lindex [center $inst] 1}]
  set middle [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
  set port_buffer($port) [nearest_free buf $middle]
  set local_net($port) [new_net eco_tx${port}_drop_n]
  set input [lindex [lmap iterm [$port_buffer($port) getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $input disconnect
  $input connect $drop_net
  [$port_buffer($port) getFirstOutput] connect $local_net($port)

  set clears [concat $cells($port,output) $cells($port,request)]
  set xs [lmap inst $clears {lindex [center $inst] 0}]
  set ys [lmap inst $clears {lindex [center $inst] 1}]
  set sync_or($port) [nearest_free or [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
    [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]]
  [$sync_or($port) findITerm A] disconnect
  [$sync_or($port) findITerm A] connect $local_net($port)

  foreach pin $pins($port) {
    lassign $pin name bterm buffer flop
    set pin_gate [nearest_free {and mux} [center $buffer]]
    set input [first_input $buffer]
    set register_net [$input getNet]
    set gated [new_net eco_${name}_gated]
    $input disconnect
    $input connect $gated
    make_and $pin_gate $register_net $local_net($port) $gated
    lappend mapping [list $port $name $pin_gate $buffer $flop]
  }
}

# WIRE LENGTHS
# Manhattan lengths between cell centres, from the spare to each cell that it connects to.
say "WIRE LENGTHS OF THE TIMING COPY WITH $cell_source CELLS (um, cell centre to cell centre)"
say [format "%-24s %-18s %-16s %9s" "new cell" spare "to" length]
say [format "%-24s %-18s %-16s %9s" "u_reset_ctrl.tx_lost" $lost_name [$port_reset getName] \
  [um [distance [center $lost_flop] [center $port_reset]]]]
say [format "%-24s %-18s %-16s %9s" "tx_drop_n gate" [$gate getName] "rst_core_n buffer" \
  [um [distance [center $gate] [center $rst_buffer]]]]
say [format "%-24s %-18s %-16s %9s" "tx_drop_n gate" [$gate getName] "tx_lost" \
  [um [distance [center $gate] [center $lost_flop]]]]
foreach port $ports {
  say [format "%-24s %-18s %-16s %9s" "port $port drop buffer" [$port_buffer($port) getName] "tx_drop_n gate" \
    [um [distance [center $port_buffer($port)] [center $gate]]]]
  say [format "%-24s %-18s %-16s %9s" "port $port synchronizer OR" [$sync_or($port) getName] "drop buffer" \
    [um [distance [center $sync_or($port)] [center $port_buffer($port)]]]]
}
say ""
say [format "%-4s %-14s %-16s %-14s %10s %10s %10s %8s" port pin "pin gate" master "to buffer" "to flop" "to drop" "in reach"]
set out_of_reach 0
foreach row $mapping {
  lassign $row port name pin_gate buffer flop
  set to_buffer [distance [center $pin_gate] [center $buffer]]
  set in_reach [expr {$to_buffer <= $reach_dbu ? "yes" : "no"}]
  if {$in_reach eq "no"} {
    incr out_of_reach
  }
  say [format "%-4s %-14s %-16s %-14s %10s %10s %10s %8s" $port $name [$pin_gate getName] [[$pin_gate getMaster] getName] \
    [um $to_buffer] [um [distance [center $pin_gate] [center $flop]]] \
    [um [distance [center $pin_gate] [center $port_buffer($port)]]] $in_reach]
}
say "$out_of_reach of 36 pin gates stand farther than $reach um from their output buffers"
say ""

set trunk [list [center $gate] {*}[lmap port $ports {center $port_buffer($port)}]]
say "tx_drop_n, rectilinear spanning length over cell centres:"
say [format "  trunk, gate to the three port buffers: %s um" [um [spanning_length $trunk]]]
set one_net [list [center $gate]]
foreach port $ports {
  set loads [list [center $port_buffer($port)] [center $sync_or($port)]]
  foreach row [lsearch -all -inline -index 0 $mapping $port] {
    lappend loads [center [lindex $row 2]]
    lappend one_net [center [lindex $row 2]]
  }
  lappend one_net [center $sync_or($port)]
  say [format "  port %s, buffer to 12 pin gates and the synchronizer OR: %s um" $port [um [spanning_length $loads]]]
}
say [format "  one unbuffered net, gate to 36 pin gates and 3 ORs: %s um" [um [spanning_length $one_net]]]
set pin_points [list [center [$block findBTerm rst_core_n]]]
foreach port $ports {
  foreach pin $pins($port) {
    lappend pin_points [center [lindex $pin 1]]
  }
}
say [format "  the block's pins alone, rst_core_n to the 36 transmit pins: %s um" [um [spanning_length $pin_points]]]
say ""

# TIMING
# The constraints see the layout with its clock tree built. Every net, old and new, is estimated from placement
# with the platform's per-um wire RC, so that no net of the path mixes extracted and estimated wire.
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# New cells of a new layout would be buffered and sized by repair, so the placed copy is repaired before it is timed.
# Repair works over the whole copy, but only the drop paths are read from it.
if {$cell_source eq "placed"} {
  repair_design
  estimate_parasitics -placement
}

set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> ohms farads]} {
  fail "no signal wire RC in $platform/setRC.tcl"
}
say [format "TIMING WITH $cell_source CELLS, slow corner, wires estimated from placement at %.2f ohm/um and %.3f fF/um" \
  [expr {$ohms * 1000}] [expr {$farads * 1000}]]

set transmit [get_ports {tx0_* tx1_* tx2_*}]
# The input delay of rst_core_n, at the mean arrival of clk_core, counts in the arrival. The delay from the start point
# (the pin or the clock pin of the flop) is given beside it.
say [format "%-6s %-10s %-16s %10s %10s %10s %10s" from port "worst pin" "arrival" "from start" "required" "slack"]
set worst_slack ""
foreach start [list [get_ports rst_core_n] [get_cells u_reset_ctrl.tx_lost]] {
  foreach port $ports {
    set path [lindex [find_timing_paths -path_delay max -from $start -to [get_ports tx${port}_*]] 0]
    if {$path eq ""} {
      fail "no timed path from [get_full_name $start] to the tx$port pins"
    }
    set slack [get_property $path slack]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set from_pin [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    say [format "%-6s %-10s %-16s %10.3f %10.3f %10.3f %10.3f" [expr {[get_full_name $start] eq "rst_core_n" ? "pin" : "flop"}] \
      tx$port [get_full_name [get_property $path endpoint]] $arrival $from_pin [expr {$arrival + $slack}] $slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }
}
say [format "worst slack of the drop paths: %.3f ns" $worst_slack]
say ""

report_checks -path_delay max -from [get_ports rst_core_n] -to $transmit -fields {slew cap fanout} -digits 3 \
  > $out/drop_path_$cell_source.rpt
report_checks -path_delay max -from [get_cells u_reset_ctrl.tx_lost] -to $transmit -fields {slew cap fanout} \
  -digits 3 > $out/lost_path_$cell_source.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_$cell_source.rpt

# Limits broken on the new nets alone; the rest of the layout is estimated here, not extracted, and is not judged.
set channel [open $out/limits_$cell_source.rpt]
set limits_text [read $channel]
close $channel
set new_names [lmap net $new_nets {$net getName}]
set new_drivers [lmap net $new_nets {[[driver_of $net] getInst] getName}]
set broken 0
foreach line [split $limits_text "\n"] {
  set first [lindex [split [string trim $line] "/ "] 0]
  if {$first in $new_drivers || $first in $new_names} {
    incr broken
    say "limit: [string trim $line]"
  }
}
say "$broken limit violations on the new nets"
say ""

# VERDICT
# The placed copy only bounds a new layout, so it gives no verdict.
if {$cell_source eq "placed"} {
  say [format "BOUND of a new layout: worst drop slack %.3f ns, %d limit violations on the new nets" $worst_slack $broken]
  close $report
  exit 0
}
set and_short [expr {[tcl::mathop::+ {*}[lmap port $ports {expr {max(0, 12 - $and_capacity($port))}}]]}]
if {!$short && !$out_of_reach && $worst_slack >= 0 && !$broken} {
  say "VERDICT metal-only: every part of the fix has spare cells within $reach um and the drop paths meet their bound"
} else {
  say "VERDICT new layout: $short functions short of spares within $reach um, $and_short pin gates beyond the AND\
    capacity at the output buffers, $out_of_reach pin gates out of reach in the timing copy, worst drop slack\
    [format %.3f $worst_slack] ns, $broken limit violations"
}
close $report
