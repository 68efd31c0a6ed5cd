source $::env(FLOW_DIR)/platform.tcl

set grade $::env(HANDOFF_GRADE)
set handoff $::env(HANDOFF_DIR)/$grade
set work $::env(HANDOFF_WORK)/$grade
file mkdir $handoff $work

# DESIGN
# Both modes are read as the flow reads them, with the tree built and both corners loaded, so that the port budgets
# keep the reference pins that the layout was timed with. The constraints take the grade's core period from
# CORE_PERIOD.
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build/13_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl

set core_period [get_property [get_clocks clk_core] period]
if {abs($core_period - $::env(CORE_PERIOD)) > 1e-4} {
  error "the $grade constraints give clk_core a period of $core_period ns, not $::env(CORE_PERIOD) ns"
}

# CONSTRAINTS
# The written driving cell names the slow library, which a session at another corner does not have, so the library
# is left for the timer to find.
foreach mode {func shift} {
  write_sdc -mode $mode -digits 4 $work/swf_$mode.sdc
  set written [open $work/swf_$mode.sdc]
  set text [read $written]
  close $written
  regsub -all -- {-library \S+ } $text {} text
  set resolved [open $handoff/swf_$mode.sdc w]
  puts -nonewline $resolved $text
  close $resolved
}

# MEAN CLOCK ARRIVAL
set table [open $work/clock_arrival.txt w]
puts $table [format "%-8s %-10s %8s %8s" mode clock slow fast]
foreach mode {func shift} {
  set_mode $mode
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals [lmap corner {slow fast} {format %.3f [mean_clock_arrival $clock ${mode}_$corner]}]
    puts $table [format "%-8s %-10s %8s %8s" $mode $clock {*}$arrivals]
  }
}
close $table
