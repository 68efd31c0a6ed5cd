source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CAUSES_CORNER)
set out $::env(CAUSES_TABLE)
set final $build/13_final.odb
if {![file readable $final] || ![file readable $build/13_final.spef]} {
  puts "cell_causes: cannot read $final or its SPEF"
  exit 1
}
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $final

# ONE SCENE
read_sdc -mode func $::env(FLOW_SDC)
define_scene func_$corner -mode func -liberty [set ${corner}_libs]
set_mode func
set ::clock_tree_built 1
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $build/13_final.spef

set table [open $out w]
puts $table "kind\tinstance\tpin\tvalue_ns\textra"

# REPAIR BUFFERS
# Worst setup slack through the output of each repair buffer.
foreach inst [get_cells -quiet {rebuffer* fanout* load_slew* max_cap*}] {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  set slack [get_property $pin slack_max]
  puts $table "repair\t[get_full_name $inst]\t[get_name $pin]\t$slack\t[get_property $inst ref_name]"
}

# CLOCK ARRIVALS
# Earliest arrival at every register and macro clock pin, for the hold causes and the tree depth.
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set arrival [get_property $pin arrival_min_rise]
  puts $table "clock\t[get_full_name [get_cells -of_objects $pin]]\t[get_name $pin]\t$arrival\t"
}

# HOLD INTO THE SRAMS
foreach inst [get_cells -filter "ref_name == $macro_master"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_name $pin]
    if {![regexp {^A_(DIN|ADDR|WEN|REN|MEN|BM)} $name]} continue
    set slack [get_property $pin slack_min]
    puts $table "sram_hold\t[get_full_name $inst]\t$name\t$slack\t"
  }
}
close $table
puts "cell_causes: wrote $out"
