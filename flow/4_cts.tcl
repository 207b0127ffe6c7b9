# Clock trees, scan enable tree and timing repair after the tree

set stage_input $::env(PLACED_DB)
source flow/load.tcl
source flow/checks.tcl
source flow/npc_spacing.tcl

pad_npc_masters

estimate_parasitics -placement

# scan enable tree
# scan_en reaches every scan flop and clock gate. Functional timing leaves it free, so only its
# slew would be repaired; a fanout bound on the port gives it a tree of its own.
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en: [llength [$scan_enable getITerms]] loads before buffering"
set_max_fanout $::env(SCAN_EN_FANOUT) [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# clock trees
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_ARGS)

# The builder may leave a clock with ten registers or fewer hanging straight off its port,
# which sign-off reads as no tree. One root buffer mends it.
foreach clock_port {clk pclk} {
  set net [[$block findBTerm $clock_port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {clkbuf|clkinv|__buf_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "$clock_port has no tree buffer at its root, adding one"
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# spare flops on shared leaves
# The builder gives a spare flop that lies apart from its cluster a leaf buffer of its own. Each such
# flop moves to the leaf of the nearest functional flop on the same clock net, and the emptied leaf
# buffer goes, so that every spare flop sits on a leaf that real registers use.
proc original_clock {net_name} {
  return [regsub {^clknet_leaf_[0-9]+_} $net_name {}]
}

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match spare_* [$inst getName]] || [$clock_pin getNet] eq "NULL" ||
      ![regexp {__s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [original_clock [$net getName]] [list $net $x $y]
}

set dbu [$block getDefUnits]
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfxtp* [$inst getName]]} {
    lappend spare_flops $inst
  }
}
set moved 0
foreach inst $spare_flops {
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set shared 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
        ![string match spare_* [[$iterm getInst] getName]]} {
      set shared 1
      break
    }
  }
  if {$shared || ![dict exists $leaves [original_clock [$leaf getName]]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach candidate [dict get $leaves [original_clock [$leaf getName]]] {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
  puts [format "spare flop %s moved from %s to %s, %.1f um away" [$inst getName] [$leaf getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]

  set loads 0
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne ""} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
}
puts "spare flops moved to shared leaves: $moved"

detailed_placement
check_placement

# constraints again, now against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Sizing closes most misses without adding cells to the crowded gcells. Buffers follow only
# where it falls short: a full repair put 16,868 buffers in for one failing endpoint.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence sizeup,swap
if {[llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1]] > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement

# The tree and its repair leave the busiest gcells fuller than placement did. Improving the
# placement here took the first global route of the full netlist from 224 to 152 overflowing
# gcell edges.
improve_placement
check_placement -verbose

# results
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

check_supplies

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
