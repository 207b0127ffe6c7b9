# Spare cell groups

set db [ord::get_db]
set spare_masters {}
set group_area 0.0
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_CELL)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name not found"
  }
  lappend spare_masters $master
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# flops and the logic area
set flops {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[is_flop $inst]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}

proc nearest_flop {x y {ungated_clock ""}} {
  global flops
  set best ""
  set best_distance 1e12
  foreach flop $flops {
    lassign $flop inst fx fy
    if {$ungated_clock ne ""} {
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne $ungated_clock} {
        continue
      }
    }
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc centroid {pattern} {
  global block
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lassign [center $inst] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Each seed is {x y clock_rule}; clock_rule names a port whose ungated net must clock the spare flop.
set seeds {}

# Three groups at the pivot table stage and two at the interrupt status register,
# ahead of the B stepping's pivot floor and sticky flag.
lassign [centroid $::env(SPARE_PIVOT_PATTERN)] px py
set step [expr {$::env(SPARE_PIVOT_REACH) / 2.0}]
for {set i 0} {$i < $::env(SPARE_PIVOT_GROUPS)} {incr i} {
  lappend seeds [list [expr {$px + ($i - 1) * $step}] [expr {$py + $step / 2}] ""]
}
lassign [centroid $::env(SPARE_IRQ_PATTERN)] ix iy
set irq_places {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SPARE_IRQ_PATTERN) [plain_name $inst]]} {
    lappend irq_places [center $inst]
  }
}
for {set i 0} {$i < $::env(SPARE_IRQ_GROUPS)} {incr i} {
  lappend seeds [list [expr {$ix + ($i - 0.5) * 20.0}] [expr {$iy + 10.0}] clk]
}

# Two groups among the APB flops, so that spare flops sit on pclk leaves as well.
# A group within the status register's reach takes clk (below), so a pclk group that falls there
# moves to the APB flop furthest from the register, and the next one at least 40 um from it. On the
# mended stream ports' base the register lay 73 um from the APB flops' centre, and both groups there
# had turned to clk.
proc near_status {x y} {
  global irq_places
  foreach status $irq_places {
    if {hypot($x - [lindex $status 0], $y - [lindex $status 1]) < $::env(SPARE_IRQ_REACH)} {
      return 1
    }
  }
  return 0
}

set apb_xs 0.0
set apb_ys 0.0
set apb_flops {}
foreach flop $flops {
  lassign $flop inst fx fy
  if {[clock_source $inst] eq "pclk"} {
    set apb_xs [expr {$apb_xs + $fx}]
    set apb_ys [expr {$apb_ys + $fy}]
    lappend apb_flops [list $fx $fy [expr {hypot($fx - $ix, $fy - $iy)}]]
  }
}
if {[llength $apb_flops] == 0} {
  error "no flop is clocked by pclk"
}
set apb_far [lsort -real -decreasing -index 2 $apb_flops]
set pclk_seeds {}
for {set i 0} {$i < $::env(SPARE_PCLK_GROUPS)} {incr i} {
  set x [expr {$apb_xs / [llength $apb_flops] + ($i - 0.5) * 40.0}]
  set y [expr {$apb_ys / [llength $apb_flops]}]
  if {[near_status $x $y]} {
    set found 0
    foreach candidate $apb_far {
      lassign $candidate fx fy
      set apart 1
      foreach taken $pclk_seeds {
        if {hypot($fx - [lindex $taken 0], $fy - [lindex $taken 1]) < 40.0} {
          set apart 0
        }
      }
      if {$apart && ![near_status $fx $fy]} {
        set x $fx
        set y $fy
        set found 1
        break
      }
    }
    if {!$found} {
      error "no APB flop lies outside the status register's reach for a pclk spare group"
    }
  }
  lappend pclk_seeds [list $x $y]
  lappend seeds [list $x $y pclk]
}

# distance from every flop to its nearest group
set reach $::env(SPARE_REACH)
set gaps {}
foreach flop $flops {
  lassign $flop inst fx fy
  set gap 1e12
  foreach seed $seeds {
    lassign $seed sx sy
    set gap [expr {min($gap, hypot($fx - $sx, $fy - $sy))}]
  }
  lappend gaps $gap
}

proc add_seed {x y} {
  global seeds flops gaps
  lappend seeds [list $x $y ""]
  set updated {}
  foreach flop $flops gap $gaps {
    lassign $flop inst fx fy
    lappend updated [expr {min($gap, hypot($fx - $x, $fy - $y))}]
  }
  set gaps $updated
}

# Cover every flop, then add groups at the flops furthest from one until the share is met.
for {set index 0} {$index < [llength $flops]} {incr index} {
  if {[lindex $gaps $index] > $reach} {
    set flop [lindex $flops $index]
    add_seed [lindex $flop 1] [lindex $flop 2]
  }
}
while {[llength $seeds] * $group_area < $::env(SPARE_SHARE) * $logic_area} {
  set worst_index 0
  set worst_gap -1
  set index 0
  foreach gap $gaps {
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst_index $index
    }
    incr index
  }
  set flop [lindex $flops $worst_index]
  add_seed [lindex $flop 1] [lindex $flop 2]
}

# cells
set scan_enable [[$block findBTerm scan_en] getNet]
# A group that lands in a fence or guide region joins it, or the legalizer would
# push it out, into a channel or up to half a guide's width away.
proc region_group {x y} {
  global block dbu
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
          $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

set number 0
foreach seed $seeds {
  lassign $seed x y clock_rule
  # Every group near the status register keeps its flop on an ungated clk leaf.
  if {[near_status $x $y]} {
    set clock_rule clk
  }
  set prefix spare_$number
  set group [region_group $x $y]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  # The cells of a group stand in three rows, so that the group stays compact.
  set offsets {0 0 0}
  set index 0
  foreach master $spare_masters {
    set inst [odb::dbInst_create $block $master ${prefix}_[regsub {^sky130_fd_sc_hd__} [$master getName] {}]]
    set row [expr {$index % 3}]
    $inst setLocation [expr {round($x * $dbu) + [lindex $offsets $row]}] \
      [expr {round($y * $dbu) + $row * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
    incr index
    if {$group ne ""} {
      $group addInst $inst
    }
    if {[$master getName] eq $::env(SPARE_TIE_CELL)} {
      [$inst findITerm LO] connect $tie_net
      $inst setDoNotTouch 1
      continue
    }
    if {[is_flop $inst]} {
      set neighbour [nearest_flop $x $y $clock_rule]
      [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SCD] connect $tie_net
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm Q] connect [odb::dbNet_create $block ${prefix}_q]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  incr number
}

set spare_area [expr {$number * $group_area}]
puts [format "spares: %d groups, %.0f um2, %.2f%% of %.0f um2 of logic" \
  $number $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
