# Timing ECO on the routed database

set ::clock_tree_built 1
set stage_input $::env(FLOW_DIR)/6_final.odb
set stage_spef $::env(FLOW_DIR)/6_final
source flow/load.tcl
source flow/checks.tcl
source flow/npc_spacing.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

pad_npc_masters
remove_fillers

# The decap cells fill every gap but are core cells, which remove_fillers keeps, so the ECO's
# cells found no free site. They are taken out with the fill and placed again after the edit.
foreach inst [$block getInsts] {
  if {[string match FILL_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# antennas left by the route
# Each gate pin that the sign-off check still finds gets a strong buffer right in front of it.
# The long wire then ends on the buffer's wide input gate, which brings the ratio under the
# limit, where a diode would add only diffusion.
set report [open $flow_dir/6_final.antenna.rpt]
set pins {}
set pin ""
foreach line [split [read $report] \n] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    set pin [string map {\\ {}} $pin]
  } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
    dict set pins $pin 1
  }
}
close $report
set number 0
foreach pin [dict keys $pins] {
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] \
    findITerm [string range $pin [expr {$slash + 1}] end]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name eco_antenna_$number -net_name eco_antenna_$number]
  set_dont_touch $buffer
  incr number
}
puts "antenna pins: $number buffered"

# B stepping's taps
# The B stepping loads the pivot registers' outputs and the next state of IRQ_STATUS bit 3 with
# spare cells that may stand a few hundred um away. Driven by cells of the smallest size, those
# wires reached 0.76 to 0.83 ns of slew against 0.75 ns on the layouts of the stream framing mend,
# so each driver takes at least the X2 size of its cell here and keeps it.
set taps {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_rsqrt.pivot_scaled\[*\]$*} $name] || [string match {u_rsqrt.valid_scaled$*} $name]} {
    lappend taps $inst
  } elseif {[string match {u_regs.irq_status\[3\]$*} $name]} {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend taps [$iterm getInst]
      }
    }
  }
}
if {[llength $taps] != 18} {
  error "B stepping's taps: [llength $taps] drivers found, 18 expected"
}
set upsized 0
foreach inst $taps {
  set master [[$inst getMaster] getName]
  if {[regsub {_[01]$} $master _2 stronger]} {
    replace_cell [$inst getName] $stronger
    incr upsized
  }
  set_dont_touch [get_cells [$inst getName]]
}
puts "B stepping's taps: $upsized of [llength $taps] drivers upsized"

# repair on extracted parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold repair can leave a few endpoints behind (RSZ-0064). Each gets a delay cell of its own
# in front of its data pin.
set number 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$number -net_name eco_hold_$number
  incr number
}
puts "delay cells for hold: $number"

# Only new and resized cells may move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] &&
      [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![$inst isFixed]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells: [llength $changed]"

# npc pairs
# A clashing pair with no free site beside it, which separate_npc_pairs leaves, broke npc.2 in
# sign-off's DRC (the first clean-checkout run of commit fdf876d). Such a pair gets a site of
# padding on both cells, and the legalizer moves them apart while every other cell stays locked.
proc npc_stuck_pairs {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
    }
  }
  set pairs {}
  dict for {y cells} $rows {
    set cells [lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
      if {[npc_clash $left $right]} {
        lappend pairs [list $left $right]
      }
    }
  }
  return $pairs
}

if {[separate_npc_pairs] > 0} {
  set free {}
  foreach pair [npc_stuck_pairs] {
    foreach inst $pair {
      dict set free [$inst getName] $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -instances [get_cells [dict keys $free]] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells [dict keys $free]] -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "npc: [dict size $free] cells of stuck pairs placed again"
  if {[llength [npc_stuck_pairs]] > 0} {
    error "npc: abutting clashing pairs remain: [lmap pair [npc_stuck_pairs] {lmap inst $pair {$inst getName}}]"
  }
}

# The wires of every net on a new, resized or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# So are the nets that the extraction of the routed layout found open (scripts/check_opens.py). The
# detailed router can leave a pin off its net without a violation, as on one net of the grade.
set opens 0
if {[info exists ::env(ECO_OPENS)] && [file exists $::env(ECO_OPENS)]} {
  set handle [open $::env(ECO_OPENS)]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "open net $name not found"
    }
    dict set touched [$net getName] $net
    incr opens
  }
  close $handle
}
puts "open nets routed again: $opens"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
clear_congestion_report $flow_dir/7_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $flow_dir/7_eco_congestion.rpt
finish_congestion_report $flow_dir/7_eco_congestion.rpt

# Fill closes the padded gaps, as in the route stage, so the padding ends here.
pad_npc_masters 0
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
clear_npc_decap $::env(DECAP_TWINS)
global_connect
check_placement -verbose

# route, with antenna rounds for the long nets that moved
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(ROUTE_SEED) \
  {*}$::env(ROUTE_TOOL_ARGS) \
  -output_drc $flow_dir/7_eco_drc.rpt \
  -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED) \
    {*}$::env(ROUTE_TOOL_ARGS) \
    -output_drc $flow_dir/7_eco_drc.rpt \
    -verbose 1
}

set report [open $flow_dir/7_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"

global_connect
check_placement -verbose
check_supplies

write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] $flow_dir/7_eco.v
write_verilog -include_pwr_gnd -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] \
  $flow_dir/7_eco.pg.v

report_design_area
write_sdc $flow_dir/7_eco.sdc
