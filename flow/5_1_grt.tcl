# Global route, repair on its wires and antenna repair

set ::clock_tree_built 1
set stage_input $::env(FLOW_DIR)/4_cts.odb
source flow/load.tcl
source flow/checks.tcl
source flow/npc_spacing.tcl

pad_npc_masters

proc overflow_boxes {report_file} {
  set report [open $report_file]
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $report]]
  close $report
  return [lmap {all x0 y0 x1 y1} $boxes {list $x0 $y0 $x1 $y1}]
}

proc cells_in_boxes {boxes reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach hot $boxes {
      lassign $hot x0 y0 x1 y1
      if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
        lappend found $inst
        break
      }
    }
  }
  return [get_cells [lmap inst $found {$inst getName}]]
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend snapshot $inst [$inst getOrient] {*}[$inst getLocation]
    }
  }
  return $snapshot
}

proc placement_restore {snapshot} {
  foreach {inst orient x y} $snapshot {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}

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
clear_congestion_report $flow_dir/5_1_congestion_latest.rpt
global_route -congestion_report_file $flow_dir/5_1_congestion_latest.rpt -allow_congestion -verbose
finish_congestion_report $flow_dir/5_1_congestion_latest.rpt
file copy -force $flow_dir/5_1_congestion_latest.rpt $flow_dir/5_1_congestion.rpt
write_guides $flow_dir/5_1_first.guide

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on global routes
# Routed wires run longer than placement's estimate. The first global route of the full
# netlist showed 683 slew and capacitance misses that the placement stages had not seen.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
# The improvement moves tie cells to their pins without the npc padding, so the legalizer
# runs once more after it.
improve_placement
detailed_placement
clear_congestion_report $flow_dir/5_1_congestion_final.rpt
global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_final.rpt
finish_congestion_report $flow_dir/5_1_congestion_final.rpt

# antennas
# The kit's LEF counts a diode's diffusion as gate area too, so a diode cures a net for the
# router's check and not for sign-off. The repair here uses bridges alone, and the ECO stage
# buffers the gates that the sign-off check still lists.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only

separate_npc_pairs
check_placement

# final route
# The incremental routes stop after a few passes. A full route with more rounds clears most of
# what is left, and the cells of each gcell still over capacity then get free sites on both
# sides, so that their pins spread into the neighbouring gcells. The padding is taken off again
# after each legalization, so a round that pads by as much as the one before finds the room
# already made and moves nothing (the compact derivative's first outline stayed at four edges
# over from round 1 on): each round pads by one site more than the one before.
# The count does not fall from round to round (4, 2, 3, 4 on one netlist), so the placement of the
# round with the fewest edges is kept and routed again at the end. That route starts from the last
# round's wires and need not give the same count (2 again on that netlist, 4 for a round of 1 on
# another).
clear_congestion_report $flow_dir/5_1_congestion_final.rpt
global_route -congestion_report_file $flow_dir/5_1_congestion_final.rpt \
  -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
finish_congestion_report $flow_dir/5_1_congestion_final.rpt
set best_count [llength [overflow_boxes $flow_dir/5_1_congestion_final.rpt]]
set best_round 0
set best_placement [placement_snapshot]
for {set round 0} {$round < $::env(GRT_SPREAD_ROUNDS)} {incr round} {
  set hot [overflow_boxes $flow_dir/5_1_congestion_final.rpt]
  puts "overflowing gcell edges before spreading round $round: [llength $hot]"
  if {[llength $hot] < $best_count} {
    set best_count [llength $hot]
    set best_round $round
    set best_placement [placement_snapshot]
  }
  if {[llength $hot] == 0} {
    break
  }
  global_route -start_incremental
  set crowded [cells_in_boxes $hot $::env(GRT_SPREAD_REACH)]
  set_placement_padding -instances $crowded -left [expr {$round + 1}] -right [expr {$round + 1}]
  detailed_placement
  restore_npc_padding $crowded
  separate_npc_pairs
  clear_congestion_report $flow_dir/5_1_congestion_final.rpt
  global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_final.rpt
  finish_congestion_report $flow_dir/5_1_congestion_final.rpt
}
set final_count [llength [overflow_boxes $flow_dir/5_1_congestion_final.rpt]]
puts "overflowing gcell edges after the last round: $final_count"
if {$final_count > $best_count} {
  puts "placement from before round $best_round restored ($best_count edges then)"
  global_route -start_incremental
  placement_restore $best_placement
  clear_congestion_report $flow_dir/5_1_congestion_final.rpt
  global_route -end_incremental -congestion_report_file $flow_dir/5_1_congestion_final.rpt
  finish_congestion_report $flow_dir/5_1_congestion_final.rpt
  puts "overflowing gcell edges after the restore: [llength [overflow_boxes $flow_dir/5_1_congestion_final.rpt]]"
}
check_placement
check_antennas

# results
estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $flow_dir/5_1_grt.odb
write_def $flow_dir/5_1_grt.def
write_guides $flow_dir/5_1_grt.guide
