source $::env(FLOW_DIR)/platform.tcl

read_db $build/11_eco.odb

# FILLERS
# Plain fill cells only, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# CHECKS
check_placement -verbose -report_file_name $reports/fill_placement.rpt
source $::env(FLOW_DIR)/check_supply.tcl

write_db $build/12_fill.odb
