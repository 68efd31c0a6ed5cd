source $::env(FLOW_DIR)/platform.tcl

read_db $build/5_power.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/check_timing_setup.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# PLACEMENT
# The cells fill about 43% of the rows that the macros leave free. A target density of 0.60 keeps each unit together
# rather than spreading it over the whole core.
global_placement -timing_driven -density 0.60

# PORTS AND DRIVE LIMITS
# The scan and mode pins are under case analysis, so their nets are buffered on request.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports

set stage global_place
source $::env(FLOW_DIR)/report_timing.tcl

write_db $build/6_global_place.odb
