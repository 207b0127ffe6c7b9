# Core reset distribution
#
# Left to slew repair, the core reset reaches its 2,800 asynchronous pins through a chain of some 30
# buffers across the column, and the recovery check at 11.111 ns fails by half a nanosecond. Here
# the buffers of the reset's fanout are taken out, and every net of it with more than
# RESET_TREE_FANOUT loads gets a tree of its own: the loads are split by location into clusters of at
# most that many pins within RESET_TREE_SPAN um, each cluster gets a buffer at its centre, and the
# buffers are clustered again until the net's driver sees few loads. The tree's buffers and the nets
# below them are held, so that repair neither sizes them down nor chains buffers into them; only the
# net at each tree's root is left to repair.

set reset_root $::env(RESET_TREE_ROOT)
set reset_fanout $::env(RESET_TREE_FANOUT)
set reset_span $::env(RESET_TREE_SPAN)
set reset_leaf_buffer $::env(RESET_TREE_LEAF_BUFFER)
set reset_trunk_buffer $::env(RESET_TREE_TRUNK_BUFFER)
set reset_trunk_fanout $::env(RESET_TREE_TRUNK_FANOUT)
set reset_trunk_span $::env(RESET_TREE_TRUNK_SPAN)

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Splits {iterm x y} triples along the longer side until each part fits the count and span.
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width <= $span && $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

proc centre {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  return [list $x $y]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [concat [list $iterm] [pin_location $iterm]]
    }
  }
  return $loads
}

# One level of the tree: a buffer for each cluster of the net's loads.
proc buffer_clusters {net limit span master level} {
  set count 0
  foreach cluster [split_loads [net_loads $net] $limit $span] {
    if {[llength $cluster] < 2} {
      continue
    }
    set pins [lmap load $cluster {sta::db_to_sta_pin [lindex $load 0]}]
    set name "rst_tree_${level}_$::reset_buffers"
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [centre $cluster] \
      -buffer_name $name -net_name $name]
    lappend ::reset_tree_cells $buffer
    incr ::reset_buffers
    incr count
  }
  return $count
}

# nets of the reset's fanout, through the bypass multiplexer, its inverters and buffers
proc reset_cone {root} {
  set block [ord::get_db_block]
  set root_inst [$block findInst $root]
  if {$root_inst eq "NULL"} {
    error "reset tree: no register $root"
  }
  set frontier {}
  foreach iterm [$root_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set cone {}
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend cone $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {__(buf|inv|clkbuf|clkinv|mux2)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $cone
}

proc reset_wide_nets {root fanout} {
  set wide {}
  foreach net [reset_cone $root] {
    if {[llength [$net getITerms]] - 1 > $fanout} {
      lappend wide $net
    }
  }
  if {[llength $wide] == 0} {
    error "reset tree: no net of $root's fanout has more than $fanout loads"
  }
  return $wide
}

set cone [reset_cone $reset_root]

# The buffers that synthesis left in the fanout go first, so that each tree starts from the net's
# real driver and the trees do not sit in series behind them.
set cone_buffers {}
foreach net $cone {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      lappend cone_buffers $inst
    }
  }
}
set cone_buffers [lsort -unique $cone_buffers]
if {[llength $cone_buffers] > 0} {
  remove_buffers [lmap inst $cone_buffers {sta::db_to_sta_inst $inst}]
}
puts "reset tree: [llength $cone_buffers] buffers of the fanout removed"
set wide [reset_wide_nets $reset_root $reset_fanout]

# leaves, then trunks until each driver sees few loads
# A trunk level takes clusters of RESET_TREE_TRUNK_FANOUT buffers within twice the span below it, up
# to RESET_TREE_TRUNK_SPAN, since a wider trunk net missed the slew limit (0.99 ns at ss) once
# extracted. The net at the top, from the driver to the last trunk level, is left to repair.
set reset_buffers 0
set reset_tree_cells {}
foreach net $wide {
  set loads [expr {[llength [$net getITerms]] - 1}]
  set leaves [buffer_clusters $net $reset_fanout $reset_span $reset_leaf_buffer leaf]
  set level 0
  set span $reset_span
  set previous $loads
  while {[llength [$net getITerms]] - 1 > $reset_trunk_fanout} {
    set span [expr {min(2 * $span, $reset_trunk_span)}]
    buffer_clusters $net $reset_trunk_fanout $span $reset_trunk_buffer trunk$level
    incr level
    set now [expr {[llength [$net getITerms]] - 1}]
    if {$now >= $previous} {
      break
    }
    set previous $now
  }
  puts [format "reset tree: %s, %d loads, %d leaf buffers, %d trunk levels, %d loads left at the top" \
    [$net getName] $loads $leaves $level [expr {[llength [$net getITerms]] - 1}]]
}
set held_cells {}
set held_nets {}
foreach buffer $reset_tree_cells {
  set inst [expr {[string match *dbInst* $buffer] ? $buffer : [sta::sta_to_db_inst $buffer]}]
  lappend held_cells [sta::db_to_sta_inst $inst]
  lappend held_nets [sta::db_to_sta_net [[$inst findITerm X] getNet]]
}
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "reset tree: $reset_buffers buffers on [llength $wide] nets, held with their output nets"
