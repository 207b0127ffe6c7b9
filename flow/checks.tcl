# Stage checks shared by the flow scripts

proc check_constraints {} {
  if {![check_setup -unconstrained_endpoints -verbose]} {
    error "unconstrained endpoints"
  }
  if {![check_setup -no_clock -generated_clocks -verbose]} {
    error "unclocked registers or unconnected generated clocks"
  }
}

proc check_macros {plan} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach place $plan {
    lassign $place name master x y orient
    set inst [find_macro $name $master]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      error "macro $name is $status, not fixed"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % 5 != 0} {
        error "macro $name is off the 5 nm manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr count
    }
  }
  if {$count != [llength $plan]} {
    error "the netlist has $count macros and the floorplan places [llength $plan]"
  }
}

proc find_macro {name master} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master &&
        [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $name.u_macro, found [llength $found]"
  }
  return [lindex $found 0]
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# A global route that ends without overflow stores no congestion markers, and its report file then
# repeats the markers of the route before it. Each reporting route therefore starts with the old
# markers and the old report gone, so that the report it writes holds its own overflow and nothing
# else; a route that writes no report leaves no file, and the checks that read it stop.
proc clear_congestion_report {report_file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $report_file
}

# After a reporting route: a route that stored no markers writes no report, so an empty one is
# written in its place, and a missing report beside stored markers stops the stage.
proc finish_congestion_report {report_file} {
  if {[file exists $report_file]} {
    return
  }
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL" && [$category getMarkerCount] > 0} {
    error "global route stored [$category getMarkerCount] congestion markers but wrote no $report_file"
  }
  set report [open $report_file w]
  puts $report "# global route left no overflow: it stored no congestion markers"
  close $report
}
