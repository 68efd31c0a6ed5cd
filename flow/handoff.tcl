# The platform file reads the slow libraries as soon as it is sourced. Its paths are taken here with read_liberty
# held off, so that each session loads only the libraries of its own corner.
rename read_liberty read_liberty_held
proc read_liberty {args} {}
source $::env(FLOW_DIR)/platform.tcl
rename read_liberty {}
rename read_liberty_held read_liberty

set corner $::env(HANDOFF_CORNER)
set grade $::env(HANDOFF_GRADE)
set handoff $::env(HANDOFF_DIR)
set models $handoff/$grade
set work $::env(HANDOFF_WORK)/$grade
set extract [expr {[info exists ::env(HANDOFF_EXTRACT)] && $::env(HANDOFF_EXTRACT)}]
file mkdir $handoff $models $work

# CORNER
set corner_libs [dict create \
  slow $slow_libs \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/${macro_master}_typ_1p20V_25C.lib] \
  fast $fast_libs]

if {![dict exists $corner_libs $corner]} {
  error "no corner named $corner"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
set loaded [lsort [lmap lib [get_libs *] {get_name $lib}]]
set wanted [lsort [lmap lib [dict get $corner_libs $corner] {file rootname [file tail $lib]}]]
if {$loaded ne $wanted} {
  error "the $corner session holds the libraries $loaded"
}

read_db $build/13_final.odb

# The model is made from the grade's resolved functional constraints. A driving cell there would add its delay to every
# input arc, on top of the chip's own driver, so the inputs get an ideal edge instead.
set source [open $models/swf_func.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$models/swf_func.sdc has no set_driving_cell line to take out"
}
set model_sdc $work/swf_func_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target
read_sdc $model_sdc
source $platform/setRC.tcl

# PARASITICS
# One set for both grades, extracted in the sessions of the grade that the layout is closed at.
if {$extract} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/swf_top_$corner.spef
}
read_spef $handoff/swf_top_$corner.spef
write_timing_model -library_name swf_top_$corner $models/swf_top_$corner.lib

# ABSTRACT
# The pins' antenna figures are written into the handed-over copy afterwards.
if {$extract && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/swf_top_abstract.lef
}
