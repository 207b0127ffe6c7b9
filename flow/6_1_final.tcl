# Final database, netlist, parasitics and constraints

set ::clock_tree_built 1
set stage_input $::env(FLOW_DIR)/5_route.odb
source flow/load.tcl
source flow/checks.tcl

global_connect
check_placement -verbose
check_supplies
check_antennas

# The database and DEF are written before extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] $flow_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] \
  $flow_dir/6_final.pg.v

report_design_area
write_sdc $flow_dir/6_final.sdc
