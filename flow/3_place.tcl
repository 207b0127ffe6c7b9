# Placement stage with timing repair

set stage_input $::env(FLOW_DIR)/3_1_place_gp.odb
source flow/load.tcl
source flow/checks.tcl
source flow/npc_spacing.tcl

pad_npc_masters

# port buffers
# Every port that switches gets a buffer of its own, so that the chip sees one known load and
# drive at the block's edge. Clock ports and scan_mode, held by case analysis, are left out.
buffer_ports -inputs -outputs

# core reset distribution, where the level builds one
if {$::env(RESET_TREE_ROOT) ne ""} {
  source flow/reset_tree.tcl
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

check_constraints
global_connect
check_supplies

# reports
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
foreach clock {clk pclk} {
  report_checks -path_delay max -corner slow -path_group $clock -format full_clock_expanded \
    > $reports/3_setup_$clock.rpt
  report_checks -path_delay min -path_group $clock -format full_clock_expanded \
    > $reports/3_hold_$clock.rpt
}
# The B stepping's gates need 3 ns of setup slack on the stages they touch.
report_checks -path_delay max -corner slow -from [get_cells $::env(BSTEP_FROM)] -format end \
  > $reports/3_bstep.rpt
report_checks -path_delay max -corner slow -to [get_cells $::env(BSTEP_TO)] -format end \
  >> $reports/3_bstep.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
