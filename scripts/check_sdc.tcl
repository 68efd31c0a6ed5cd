# SETTINGS
foreach {name key} {sdc FILE period CORE_PERIOD netlist NETLIST installation INSTALLATION} {
  if {![info exists ::env(SDC_$key)]} {
    puts "FAIL settings: SDC_$key is not set"
    exit 1
  }
  set $name $::env(SDC_$key)
}

# TEXT
# A file for the chip's integration must stand alone: it sources nothing and names no file of the sign-off
# installation, which the integrator does not have.
set source [open $sdc]
set text [read $source]
close $source
set failed 0
set number 0
foreach line [split $text \n] {
  incr number
  if {[string first $installation $line] >= 0} {
    puts "FAIL text: line $number names $installation: [string trim $line]"
    set failed 1
  } elseif {[regexp {^\s*source\s} $line]} {
    puts "FAIL text: line $number sources another file: [string trim $line]"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_verilog $netlist
link_design swf_top

# READ
# A line whose query finds nothing only warns, so every warning and error counts as a failure.
if {[catch {tee -variable messages [list read_sdc $sdc]} error]} {
  puts "FAIL read: $error"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)|^Error} $line]} {
    puts "FAIL read: $line"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  puts "FAIL read: $sdc defines no clock"
  exit 1
}

# PERIOD
# Each grade's files hold its core period: the period of clk_core where the mode has it, and in both modes the longest
# bound of set_max_delay, which is one core period.
if {"clk_core" in $clocks} {
  set found [get_property [get_clocks clk_core] period]
  if {abs($found - $period) > 1e-4} {
    puts "FAIL period: clk_core has a period of $found ns, not $period ns"
    set failed 1
  }
}
regsub -all -- {\\\n\s*} $text { } joined
set bounds {}
foreach line [lsearch -all -inline -regexp [split $joined \n] {^\s*set_max_delay\s}] {
  if {![regexp {\s(\S+)\s*$} $line match bound] || ![string is double -strict $bound]} {
    puts "FAIL period: no bound at the end of: $line"
    exit 1
  }
  lappend bounds $bound
}
if {![llength $bounds]} {
  puts "FAIL period: $sdc has no set_max_delay"
  exit 1
}
set longest [tcl::mathfunc::max {*}$bounds]
if {abs($longest - $period) > 1e-4} {
  puts "FAIL period: the longest bound is $longest ns, not the core period of $period ns"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS [file tail $sdc]: read alone with the netlist, clocks [join [lsort $clocks] {, }], core period $period ns"
