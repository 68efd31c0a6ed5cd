set run $::env(POWER_RUN)
set out $::env(POWER_SPLIT)
foreach file [list $run/layout/final.odb $run/parasitics/typ_1p20V_25C.spef $run/power/ports.sdc \
                $run/power/macro0.lib $run/activity/activity.tcl] {
  if {![file readable $file]} {
    puts "power_split: cannot read $file"
    exit 1
  }
}

# SAME INPUTS AS SIGN-OFF POWER
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $run/power/macro0.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set scene [sta::cmd_scene]
set flops {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_sdf* $cell] || [string match sg13g2_dll* $cell]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  puts "power_split: no registers in the database"
  exit 1
}

set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
set full {}
foreach inst $flops {
  dict set full [get_full_name $inst] [sta::instance_power $inst $scene]
}

# REGISTERS WITH DATA HELD
# Every pin but the clock is set quiet at its own level, so the internal power left is what the clock edge costs.
# The levels are all read before the first change, since each change makes the next read propagate the whole design.
set quiet_pins {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in {CLK GATE_N}} {
      continue
    }
    set level [lindex [get_property $pin activity] 1]
    lappend quiet_pins $pin [expr {$level ne "" && $level >= 0.5}]
  }
}
puts "power_split: [expr {[llength $quiet_pins] / 2}] register pins set quiet"
foreach {pin level} $quiet_pins {
  sta::set_power_pin_activity $pin 0 $level
}
foreach inst $flops {
  set name [get_full_name $inst]
  lassign [dict get $full $name] internal switching leakage
  set quiet [lindex [sta::instance_power $inst $scene] 0]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $internal $switching $leakage $quiet] \t]
}
close $table
puts "power_split: [llength $flops] registers"
