# Floorplan stage

source flow/load.tcl
source flow/checks.tcl
source flow/netlist.tcl

check_constraints

source flow/scan_swap.tcl

# outline from the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set geometry $flow_dir/floorplan.tcl
set floorplan_args [list --cell-area $cell_area --tcl $geometry --json $flow_dir/floorplan.json]
if {$::env(COLUMN_WIDTH) ne ""} {
  lappend floorplan_args --column-width $::env(COLUMN_WIDTH)
}
# the level's parameter set, and a starting utilization in place of the set's for outline trials
if {[info exists ::env(FLOORPLAN_SET)] && $::env(FLOORPLAN_SET) ne ""} {
  lappend floorplan_args --set $::env(FLOORPLAN_SET)
}
if {[info exists ::env(FLOORPLAN_UTILIZATION)] && $::env(FLOORPLAN_UTILIZATION) ne ""} {
  lappend floorplan_args --target-utilization $::env(FLOORPLAN_UTILIZATION)
}
puts [exec python3 flow/floorplan.py {*}$floorplan_args]
source $geometry

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
make_tracks

# macros
foreach place $macro_places {
  lassign $place name master x y orient
  set inst [find_macro $name $master]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
check_macros $macro_places

# routing channels
# The channels between macros are hard blockages until the first legal placement,
# because the global placer treats soft ones only as a density target and left
# logic deep inside them. Global placement turns them soft for repair buffers.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# interface register fences
proc interface_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(csb0|web0|addr0|din0|wmask0|dout0)} $pin]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      lappend cells $inst
      if {![is_flop $inst] && [llength [input_nets $inst]] == 1} {
        set upstream [[lindex [input_nets $inst] 0] getFirstOutput]
        if {$upstream ne "NULL" && [is_flop [$upstream getInst]]} {
          lappend cells [$upstream getInst]
        }
      }
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![$load isInputSignal]} {
          continue
        }
        lappend cells $inst
        if {![is_flop $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal] && [is_flop [$next getInst]]} {
                  lappend cells [$next getInst]
                }
              }
            }
          }
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Every cell of the macro's wrapper belongs beside it.
proc wrapper_cells {wrapper macro} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ne $macro && [string first "$wrapper." [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  return $cells
}

foreach fence $fences {
  lassign $fence fence_name macro_name box
  set master [lindex [lsearch -index 0 -inline $macro_places $macro_name] 1]
  set macro [find_macro $macro_name $master]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $fence_name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $fence_name]
  set members 0
  set wrapper [string range [$macro getName] 0 end-[string length ".u_macro"]]
  foreach inst [concat [interface_cells $macro] [wrapper_cells $wrapper $macro]] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts "$fence_name: $members interface cells"
}

# pivot guide
# The units and registers named in GUIDE_UNITS are held to one inclusive region, a square at
# GUIDE_DENSITY around the pivot centre, so the B stepping's flag sits beside the pivot floor.
set guide_cells {}
set guide_area 0.0
foreach inst [$block getInsts] {
  foreach unit $::env(GUIDE_UNITS) {
    if {[string match "$unit.*" [$inst getName]] || [string match "$unit\\\[*" [$inst getName]]} {
      lappend guide_cells $inst
      set master [$inst getMaster]
      set guide_area [expr {$guide_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      break
    }
  }
}
if {[llength $guide_cells] == 0} {
  error "no cell of $::env(GUIDE_UNITS) found"
}
set half [expr {sqrt($guide_area / $::env(GUIDE_DENSITY)) / 2}]
lassign $pivot_centre guide_x guide_y
set region [odb::dbRegion_create $block guide_pivot]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round(($guide_x - $half) * $dbu)}] [expr {round(($guide_y - $half) * $dbu)}] \
  [expr {round(($guide_x + $half) * $dbu)}] [expr {round(($guide_y + $half) * $dbu)}]
set group [odb::dbGroup_create $region guide_pivot]
foreach inst $guide_cells {
  $group addInst $inst
}
puts [format "guide_pivot: %d cells, %.0f um square" [llength $guide_cells] [expr {2 * $half}]]

# pins
# A level that stands in for another keeps its pin shapes and positions (PIN_MAP, written by
# scripts/pin_map.py); every signal port must be on the map.
if {$::env(PIN_MAP) ne ""} {
  set handle [open $::env(PIN_MAP)]
  set mapped 0
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # The shape goes in as drawn: the placer centres a pin on the manufacturing grid, which moved
    # the base's south pins 2 nm off the die.
    lassign [split $line \t] name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin map names $name, which is no port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr mapped
  }
  close $handle
  set signal_ports [llength [get_ports -filter "direction != inout"]]
  if {$mapped != $signal_ports} {
    error "pin map places $mapped pins, the design has $signal_ports signal ports"
  }
  puts "pins: $mapped placed from $::env(PIN_MAP)"
} else {
  foreach region $pin_regions {
    lassign $region edge low high patterns
    set_io_pin_constraint -region $edge:$low-$high -pin_names [get_ports $patterns]
  }
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

write_db $flow_dir/2_1_floorplan.odb
