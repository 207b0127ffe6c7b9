# Global placement stage

set stage_input $::env(FLOW_DIR)/2_2_pdn.odb
source flow/load.tcl
source flow/checks.tcl
source flow/netlist.tcl

# The placer adds no buffers of its own here. Those it added beside the far macros'
# outer pins found no legal site nearer than the column, over 1 mm away; repair after
# legalization buffers those nets in the channels instead.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
  -keep_resize_below_overflow 0

source $flow_dir/floorplan.tcl

# pins again, now that the cells have places, unless the level keeps another layout's (PIN_MAP)
if {$::env(PIN_MAP) eq ""} {
  foreach region $pin_regions {
    lassign $region edge low high patterns
    set_io_pin_constraint -region $edge:$low-$high -pin_names [get_ports $patterns]
  }
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}

# The global placer leaves some cells in the channels, halos and fences, most of them
# gates in front of the interface registers. Those near a fence join it, and the
# legalizer sees the channels as hard, so the rest move to the column beside them.
# From here on the channels are soft, open to repair buffers.
proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {hypot(max(0.0, max($x0 - $x, $x - $x1)), max(0.0, max($y0 - $y, $y - $y1)))}]
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [center $inst] x y
  set outside 1
  foreach area $placeable {
    if {[distance_to_box $x $y $area] == 0.0} {
      set outside 0
      break
    }
  }
  if {!$outside} {
    continue
  }
  foreach fence $fences {
    lassign $fence name macro box
    if {[distance_to_box $x $y $box] <= $::env(FENCE_JOIN_DISTANCE)} {
      [$block findGroup $name] addInst $inst
      incr joined
      break
    }
  }
}
puts "cells joining a fence: $joined"

detailed_placement
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
  [odb::dbBlockage_create $block {*}$bounds] setSoft
}

# Spares go where the legal flops are, and the chains follow the final places.
source flow/spares.tcl
detailed_placement

# With the channels soft, that legalization can push a gate that straddled the column's edge into
# a channel (one on the grade). Such a gate goes back inside the nearest placeable area. Buffers and
# ties may stay, as may fence members and gates within reach of a fence.
set returned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] ||
      [string match spare_* [$inst getName]] ||
      [regexp {__(buf|bufbuf|inv|clkbuf|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp|conb)_\d+$} $master] ||
      [regexp {__(tapvpwrvgnd|fill|decap|diode)} $master]} {
    continue
  }
  lassign [center $inst] x y
  set in_channel 0
  foreach channel $channels {
    if {[distance_to_box $x $y $channel] == 0.0} {
      set in_channel 1
    }
  }
  set near_fence 0
  foreach fence $fences {
    if {[distance_to_box $x $y [lindex $fence 2]] <= 8.0} {
      set near_fence 1
    }
  }
  if {!$in_channel || $near_fence} {
    continue
  }
  set best ""
  foreach area $placeable {
    set distance [distance_to_box $x $y $area]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $area]
    }
  }
  lassign [lindex $best 1] ax0 ay0 ax1 ay1
  set box [$inst getBBox]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}]
  set new_x [expr {min(max($x, $ax0 + $half_width), $ax1 - $half_width) - $half_width}]
  set new_y [expr {min(max($y, $ay0 + $half_height), $ay1 - $half_height) - $half_height}]
  $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
  incr returned
}
puts "gates returned from the channels: $returned"
if {$returned > 0} {
  # The channels are hard again for this legalization alone, or it puts the gate back.
  proc set_blockages_soft {soft} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
      set new [odb::dbBlockage_create $block {*}$bounds]
      if {$soft} {
        $new setSoft
      }
    }
  }
  set_blockages_soft 0
  detailed_placement
  set_blockages_soft 1
}
source flow/scan_stitch.tcl
global_connect
check_placement -verbose

check_constraints
check_supplies

write_db $flow_dir/3_1_place_gp.odb
write_def $flow_dir/3_1_place_gp.def
write_verilog $flow_dir/3_1_place_gp.v
