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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# The repair buffers crowd the busiest gcells. Improving the placement on the global routes
# halved the overflow of the final route and gained slack.
improve_placement
global_route -end_incremental

# antennas
# The router's check rates long met4 runs into a gate up to 4.5 times lower than the sign-off
# check does, so the repair keeps a wide margin. Diodes alone keep the logic as it is.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) -diode_only

separate_npc_pairs
check_placement

# final route
# The incremental routes after repair stop with overflow that a full route with more rounds
# clears, so the guides for detailed routing come from a route of every net.
global_route -congestion_report_file $flow_dir/5_1_congestion_final.rpt \
  -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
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
