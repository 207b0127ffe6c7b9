# Gaps between abutting cells whose npc shapes leave a notch that npc.2 refuses

# npc_pairs comes from flow/npc_pairs.py, run on the cells' GDS. Each listed pair that abuts is
# pulled one site apart, by the right cell moving right or the left cell moving left, whichever
# has the free site and keeps a legal neighbour on its other side.
source $::env(NPC_PAIRS)

# Padding from the same rule keeps the legalizer from making such pairs: one site on the side of
# each listed master that faces a clashing neighbour.
proc pad_npc_masters {{on 1}} {
  global npc_padding
  dict for {master sides} $npc_padding {
    lassign $sides left right
    set_placement_padding -masters $master -left [expr {$on * $left}] -right [expr {$on * $right}]
  }
}

# Instance padding overrides the master's, so padded instances go back to their master's rule.
proc restore_npc_padding {insts} {
  global npc_padding
  foreach inst $insts {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    lassign [expr {[dict exists $npc_padding $master] ? [dict get $npc_padding $master] : {0 0}}] left right
    set_placement_padding -instances $inst -left $left -right $right
  }
}

proc npc_flip {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? 1 : 0}]
}

proc inside_own_region {inst x} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return 1
  }
  set box [$inst getBBox]
  set x1 [expr {$x + [$box getDX]}]
  foreach region_box [[$group getRegion] getBoundaries] {
    if {$x >= [$region_box xMin] && $x1 <= [$region_box xMax] &&
        [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
      return 1
    }
  }
  return 0
}

proc npc_clash {left right} {
  global npc_pairs
  set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {$gap != 0} {
    return 0
  }
  return [dict exists $npc_pairs [list [[$left getMaster] getName] [npc_flip $left] \
    [[$right getMaster] getName] [npc_flip $right] 0]]
}

proc separate_npc_pairs {} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
  }

  set moved 0
  set left_over 0
  dict for {y cells} $rows {
    set cells [lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}]
    set count [llength $cells]
    for {set i 0} {$i < $count - 1} {incr i} {
      set left [lindex $cells $i]
      set right [lindex $cells [expr {$i + 1}]]
      if {![npc_clash $left $right]} {
        continue
      }
      set done 0

      # right cell one site right
      set next [expr {$i + 2 < $count ? [lindex $cells [expr {$i + 2}]] : ""}]
      set x [expr {[[$right getBBox] xMin] + $site}]
      if {[$right getPlacementStatus] eq "PLACED" && [inside_own_region $right $x] &&
          ($next eq "" || [[$next getBBox] xMin] - [[$right getBBox] xMax] >= $site)} {
        $right setLocation [expr {[lindex [$right getLocation] 0] + $site}] [lindex [$right getLocation] 1]
        if {$next ne "" && [npc_clash $right $next]} {
          $right setLocation [expr {[lindex [$right getLocation] 0] - $site}] [lindex [$right getLocation] 1]
        } else {
          set done 1
        }
      }

      # else the left cell one site left
      set previous [expr {$i > 0 ? [lindex $cells [expr {$i - 1}]] : ""}]
      set x [expr {[[$left getBBox] xMin] - $site}]
      if {!$done && [$left getPlacementStatus] eq "PLACED" && [inside_own_region $left $x] &&
          ($previous eq "" || [[$left getBBox] xMin] - [[$previous getBBox] xMax] >= $site)} {
        $left setLocation [expr {[lindex [$left getLocation] 0] - $site}] [lindex [$left getLocation] 1]
        if {$previous ne "" && [npc_clash $previous $left]} {
          $left setLocation [expr {[lindex [$left getLocation] 0] + $site}] [lindex [$left getLocation] 1]
        } else {
          set done 1
        }
      }

      if {$done} {
        puts "npc: [$left getName] ([[$left getMaster] getName]) and [$right getName]\
          ([[$right getMaster] getName]) pulled apart"
        incr moved
      } else {
        puts "npc: [$left getName] and [$right getName] abut with no free site beside them"
        incr left_over
      }
    }
  }
  puts "npc: $moved abutting pairs pulled apart, $left_over left as they are"
  return $left_over
}

# A decap cell that clashes with its neighbour becomes the fill cell of its width, which has no
# npc at all. The list pairs each decap master with that fill master.
proc clear_npc_decap {twins} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
    }
  }
  set swapped 0
  dict for {y cells} $rows {
    set cells [lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
      if {![npc_clash $left $right]} {
        continue
      }
      foreach inst [list $left $right] {
        set master [[$inst getMaster] getName]
        if {[dict exists $twins $master]} {
          $inst swapMaster [$db findMaster [dict get $twins $master]]
          incr swapped
          break
        }
      }
    }
  }
  puts "npc: $swapped decap cells beside a clashing neighbour became fill"
}
