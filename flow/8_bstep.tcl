# B stepping: the pivot floor and the FLOOR flag wired into placed spares of the routed base
#
# The session reads the base DEF with every net that the edits leave alone turned into special
# wiring (flow/8_bstep_def.py), because the detailed router shifts other nets' wires to make room
# and only special wiring stays where it is. The routed touched nets are spliced into the base DEF
# afterwards.

set ::clock_tree_built 1
set out_dir $::env(BSTEP_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(BSTEP_HELD_DEF)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
source flow/checks.tcl
set block [ord::get_db_block]

# cells as routed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
# A level may give the ECO's global route adjustments of its own (BSTEP_LAYER_ADJUSTMENTS).
set adjustments $::env(LAYER_ADJUSTMENTS)
if {[info exists ::env(BSTEP_LAYER_ADJUSTMENTS)] && $::env(BSTEP_LAYER_ADJUSTMENTS) ne ""} {
  set adjustments $::env(BSTEP_LAYER_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# edits
# Spares and their tie nets are dont_touch, which also refuses a new connection, so the flag is
# lifted for each edit and put back after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      dict set ::touched [$other getName] $other
    }
  }
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

set touched {}
set gates 0
set edits [open $::env(BSTEP_EDITS)]
foreach line [split [read $edits] \n] {
  set fields [split [string trim $line] " "]
  switch -- [lindex $fields 0] {
    "" {}
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "net [lindex $fields 1] exists already"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    gate {
      lassign $fields - spare gate master
      set inst [$block findInst $spare]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "spare $spare of $master for gate $gate not found"
      }
      incr gates
    }
    connect {
      lassign $fields - name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "instance $name not found"
      }
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "pin $name/$pin or net $net_name not found"
      }
      reconnect $iterm $net
    }
    default {
      error "edit not understood: $line"
    }
  }
}
close $edits
puts "spares taken: $gates"
puts "nets touched: [dict size $touched]"
set file [open $::env(BSTEP_TOUCHED)]
set listed [split [string trim [read $file]] \n]
close $file
if {[lsort [dict keys $touched]] ne [lsort $listed]} {
  error "the edits touched other nets than the plan lists"
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

clear_congestion_report $out_dir/8_bstep_congestion.rpt
# A level may let the detailed router take gcell edges that the global route leaves one track over
# (BSTEP_ALLOW_CONGESTION); the router's own check below still has to find no violation.
set congestion {}
if {[info exists ::env(BSTEP_ALLOW_CONGESTION)] && $::env(BSTEP_ALLOW_CONGESTION) eq "1"} {
  set congestion -allow_congestion
}
global_route -end_incremental -congestion_report_file $out_dir/8_bstep_congestion.rpt {*}$congestion
finish_congestion_report $out_dir/8_bstep_congestion.rpt

# route
# Antennas are cured by layer changes alone: the router's bridges, then jumpers on what remains.
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(ROUTE_SEED) \
  {*}$::env(ROUTE_TOOL_ARGS) \
  -output_drc $out_dir/8_bstep_drc.rpt \
  -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED) \
    {*}$::env(ROUTE_TOOL_ARGS) \
    -output_drc $out_dir/8_bstep_drc.rpt \
    -verbose 1
}
set antennas [check_antennas]

set report [open $out_dir/8_bstep_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"

# No cell may be added, removed, moved, flipped or resized.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    puts "cell added: $name"
    incr changed
  } elseif {[dict get $cells $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "cell changed: $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  puts "cells: [dict size $cells] in the base, [llength [$block getInsts]] now"
  incr changed
}
puts "cells added, removed, moved or resized: $changed"

write_def $out_dir/8_bstep_routed.def

if {$changed > 0 || $violations > 0 || $antennas > 0} {
  error "B stepping: $changed cells changed, $violations router violations, $antennas antenna violations"
}
