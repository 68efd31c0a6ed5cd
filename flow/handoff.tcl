source $::env(FLOW_DIR)/platform.tcl

# CORNER
# Each timing view is written in a session of its own, because with several corners loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip's top level.
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict create \
  slow $slow_libs \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/${macro_master}_typ_1p20V_25C.lib] \
  fast $fast_libs]
if {$corner ne "slow"} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}

read_db $build/13_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# The view must not carry the boundary's driving cell into every arc, so inputs get an ideal edge instead.
set_input_transition 0.0 [all_inputs]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set handoff $build/handoff
file mkdir $handoff
write_spef $handoff/swf_top_$corner.spef
read_spef $handoff/swf_top_$corner.spef
write_timing_model -library_name swf_top_$corner $handoff/swf_top_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/swf_top.lef
}
