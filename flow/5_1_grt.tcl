# Global route, repair on its wires and antenna repair

set ::clock_tree_built 1
set stage_input $::env(FLOW_DIR)/4_cts.odb
source flow/load.tcl
source flow/checks.tcl
source flow/wire_rc.tcl
source flow/npc_spacing.tcl

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# layers
# met5 belongs to the grid and to the chip's own routes over the block.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first route
# The router keeps writing its congestion report to the last file named, so the first route's
# report, drawn in congestion.png, is copied away at once.
global_route -congestion_report_file $flow_dir/5_1_congestion_latest.rpt -allow_congestion -verbose
file copy -force $flow_dir/5_1_congestion_latest.rpt $flow_dir/5_1_congestion.rpt
write_guides $flow_dir/5_1_first.guide

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on global routes
global_route -start_incremental
# Sizing closes most misses without adding cells to the crowded gcells. Buffers follow only
# where it falls short: a full repair put 16,868 buffers in for one failing endpoint.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence sizeup,swap
if {[llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1]] > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement

# The repair buffers crowd the busiest gcells. Improving the placement on the global routes
# halved the overflowing gcell edges of one full-netlist route (37 to 18) and gained 0.18 ns.
improve_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_final.rpt

# antennas
# The kit's LEF counts a diode's diffusion as gate area too, so a diode cures a net for the
# router's check and not for sign-off. The repair here uses bridges alone, and the ECO stage
# buffers the gates that the sign-off check still lists.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only

separate_npc_pairs
check_placement

# The antenna repair routes its changes in the same way and keeps writing the last report
# named, so 5_1_congestion_final.rpt ends as the overflow of the routes kept.
check_antennas

# results
estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $flow_dir/5_1_grt.odb
write_def $flow_dir/5_1_grt.def
write_guides $flow_dir/5_1_grt.guide
