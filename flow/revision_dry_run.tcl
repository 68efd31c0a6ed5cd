source $::env(FLOW_DIR)/platform.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $::env(FLOW_BASE)/13_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/revision_find.tcl

set out [open $reports/revision_dry_run_$::env(CORE_PERIOD).txt w]
proc say {text} {
  puts $::out $text
  puts $text
}
proc um {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# PLAN
set plan [revision_plan]
say "ID [format 0x%08X $id_old] becomes [format 0x%08X $id_new], core period $::env(CORE_PERIOD) ns, clk_cfg\
  [get_property [get_clocks clk_cfg] period] ns"
say "ID read select: [[dict get $plan select] getName], its complement [[dict get $plan complement] getName]\
  (candidates by depth: [join [lrange [dict get $plan ranked] 0 5] {, }])"
foreach item [dict get $plan bits] {
  lassign $item bit value register old
  say "bit $bit becomes $value on an ID read: register [$register getName], data net [$old getName]"
}
say "spare group [dict get $plan group]"

# WIRES
# Each new connection as the distance from the net's driver to the new pin, with the antenna ratio that it would
# give if all of it lay on one layer with no diffusion on the net: wire area over the gate area of the net's inputs.
set widths {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set widths [$layer getName] [ord::dbu_to_microns [$layer getWidth]]
  }
}
set width [dict get $widths Metal2]
foreach inst [lsort -unique [lmap item [dict get $plan connections] {lindex $item 0}]] {
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  say "cell [$inst getName] [[$inst getMaster] getName] at [um [lindex $centre 0]] [um [lindex $centre 1]] um"
}

# TIMING
# The worst setup slack from cfg_araddr to the read data registers at the slow corner, with the extracted wires of
# 1.6 and with wires estimated from placement before and after the change. The new nets have no extracted wires, so
# only the estimate compares like with like.
set registers {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend registers [read_register $bit]
}
set data_pins [get_pins [lmap register $registers {string cat [$register getName] /D}]]
proc read_slack {label} {
  set paths [find_timing_paths -from [get_ports cfg_araddr*] -to $::data_pins -path_delay max -scene func_slow \
    -group_path_count 100 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
    if {[regexp {cfg_rdata\[([01])\]} $pin -> bit]} {
      dict set ::bit_slack $label $bit $slack
    }
  }
  say [format "slack cfg_araddr to the read data registers, %s: %.3f ns at %s" $label {*}$worst]
  dict set ::worst_slack $label [lindex $worst 0]
}
read_spef $::env(FLOW_BASE)/13_final.spef
read_slack "1.6, extracted"
estimate_parasitics -placement
read_slack "1.6, estimated"

set touched [apply_plan $plan]
estimate_parasitics -placement
read_slack "with the change, estimated"
say "nets whose pins change: [join $touched {, }]"
set over_ratio {}
foreach name $touched {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    say "net $name: no driver (a tie net's pins leave it)"
    continue
  }
  set from [pin_point $driver]
  set gate 0.0
  set longest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set longest [expr {max($longest, [distance $from [pin_point $iterm]])}]
    set model [[$iterm getMTerm] getDefaultAntennaModel]
    if {$model ne "NULL"} {
      foreach pair [$model getGateArea] {
        set gate [expr {$gate + [lindex $pair 0]}]
      }
    }
  }
  set length [ord::dbu_to_microns $longest]
  set ratio [expr {$gate > 0 ? $length * $width / $gate : 0}]
  say [format "net %s: driver %s/%s, farthest input %.1f um, gate area %.3f um2, ratio on one layer %.0f" $name \
    [[$driver getInst] getName] [[$driver getMTerm] getName] $length $gate $ratio]
  if {$ratio > 200} {
    lappend over_ratio $name
  }
}

dict for {label slacks} $bit_slack {
  dict for {bit slack} $slacks {
    say [format "slack to the register of bit %s, %s: %.3f ns" $bit $label $slack]
  }
}

# VERDICT
# The change goes ahead when one group gives every gate and the estimated slack stays positive. A wire over the
# rule's cumulative ratio of 200 on one layer is safe only where the route reaches the driver on that layer or jumps
# up near the gate, which the stage's antenna check decides on the routed wires.
set slack [dict get $worst_slack "with the change, estimated"]
say "antenna: [llength $over_ratio] nets over a ratio of 200 on one layer without the driver's diffusion:\
  [join $over_ratio {, }]; the stage's antenna check on the routed wires decides"
if {$slack < 0} {
  say "VERDICT stop: the slack from cfg_araddr would be [format %.3f $slack] ns"
  close $out
  error "the spare cells cannot carry the change within timing"
}
say [format "VERDICT go: %d cells of %s, slack from cfg_araddr %.3f ns at clk_cfg %.3f ns" \
  [llength [lsort -unique [lmap item [dict get $plan connections] {expr {[string match spare_* [[lindex $item 0] getName]] ? [[lindex $item 0] getName] : [continue]}}]]] \
  [dict get $plan group] $slack [get_property [get_clocks clk_cfg] period]]
close $out
