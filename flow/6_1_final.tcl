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

# parasitics, max RC for the slow corner and min RC for the fast one
foreach {corner rules} [list slow $::env(RCX_SLOW) fast $::env(RCX_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/6_final.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.$corner.spef
}

# timing
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_sdc $flow_dir/6_final.sdc
