# Detailed route

set ::clock_tree_built 1
set stage_input $::env(FLOW_DIR)/5_1_grt.odb
source flow/load.tcl
source flow/checks.tcl
source flow/npc_spacing.tcl

# The global route must have left no overflow, or the detailed router only spends hours
# shuffling wires around the same hot spots.
set report [open $flow_dir/5_1_congestion_final.rpt]
set overflow_edges [regexp -all -line {^violation type:} [read $report]]
close $report
puts "global route overflow: $overflow_edges gcell edges"
if {$overflow_edges > $::env(GRT_OVERFLOW_LIMIT)} {
  error "global route left $overflow_edges overflowing gcell edges, see 5_1_congestion_final.rpt"
}

# decap and fill
# Decap cells placed after routing can break spacing to the router's wires, so every gap is
# filled now, with decap where it fits and plain fill in the rest.
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
clear_npc_decap $::env(DECAP_TWINS)
global_connect
check_placement

# route
# The router cures antennas with bridges alone, since its diodes count as gate area in the
# kit's LEF and cure nothing for sign-off.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(ROUTE_SEED) \
  {*}$::env(ROUTE_TOOL_ARGS) \
  -output_drc $flow_dir/5_route_drc.rpt \
  -verbose 1

set report [open $flow_dir/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"

check_antennas

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
