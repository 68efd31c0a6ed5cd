set run $::env(POWER_RUN)
set out $::env(POWER_STEPS)
foreach file [list $run/layout/final.odb $run/parasitics/typ_1p20V_25C.spef $run/power/ports.sdc \
                $run/power/macro0.lib $run/activity/activity.tcl] {
  if {![file readable $file]} {
    puts "register_power: cannot read $file"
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
  puts "register_power: no registers in the database"
  exit 1
}

# REGISTER PINS BY NAME
set pins [dict create D {} SCD {} SCE {} RESET_B {} Q {}]
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {[dict exists $pins $name]} {
      lassign [get_property $pin activity] density duty
      dict lappend pins $name [list $pin $duty]
    }
  }
}

proc read_step {label} {
  global flops scene steps labels
  lappend labels $label
  foreach inst $flops {
    dict lappend steps [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
  }
  puts "register_power: $label"
}

# STEPS
# Each step changes one pin of every register and keeps the changes before it, so the differences between
# neighbouring columns add up to the split of power_split.tcl. The first five stop the toggles of a pin and keep
# its probability of being high. The last five then move that probability to the level that power_split.tcl sets.
set steps {}
set labels {}
read_step full
foreach name {D SCD SCE RESET_B Q} {
  foreach entry [dict get $pins $name] {
    lassign $entry pin duty
    sta::set_power_pin_activity $pin 0 $duty
  }
  read_step still_$name
}
foreach name {D Q SCD SCE RESET_B} {
  foreach entry [dict get $pins $name] {
    lassign $entry pin duty
    sta::set_power_pin_activity $pin 0 [expr {$duty ne "" && $duty >= 0.5}]
  }
  read_step level_$name
}

set table [open $out w]
puts $table [join [concat instance cell $labels] \t]
foreach inst $flops {
  set name [get_full_name $inst]
  puts $table [join [concat [list [string map {\\ {}} $name] [get_property $inst ref_name]] [dict get $steps $name]] \t]
}
close $table
puts "register_power: [llength $flops] registers"
