# The B stepping's paths, spare groups and FLOOR flop on a finished layout, one part per session

set part $::env(BSTEP_PART)
set out [open $::env(BSTEP_OUT) w]
set misses {}

proc line {text} {
  global out
  puts $out $text
  puts $text
}

proc miss {text} {
  global misses
  lappend misses $text
  line "  MISS $text"
}

proc finish {} {
  global out misses
  if {[llength $misses] == 0} {
    line "result: pass"
  } else {
    line "result: miss ([llength $misses])"
  }
  close $out
  exit [expr {[llength $misses] > 0}]
}

proc captured {args} {
  with_output_to_variable text $args
  return [string trimright $text]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# registers of the touched stages
set source_pattern {^u_rsqrt\.(pivot_scaled\[\d+\]|valid_scaled)($|\$)}
set table_pattern {^u_rsqrt\.(estimate|square|pivot_table)\[\d+\]($|\$)}
set flag_pattern {^u_regs\.irq_status\[3\]($|\$)}

proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

switch $part {
  timing {
    set corner $::env(BSTEP_CORNER)
    read_db $::env(BSTEP_DB).odb
    foreach lib $::env(BSTEP_LIBS) {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $::env(BSTEP_SDC)
    read_spef $::env(BSTEP_SPEF)

    set sources [registers $source_pattern]
    set table [registers $table_pattern]
    set flag [registers $flag_pattern]
    if {[llength $sources] == 0 || [llength $table] == 0 || [llength $flag] != 1} {
      error "expected the scaled pivot, the table stage and one irq_status\[3\] flop, found\
        [llength $sources], [llength $table] and [llength $flag]"
    }
    set flag_input [get_pins -of_objects $flag -filter "lib_pin_name == D"]

    line "timing at $corner"
    line "  layout $::env(BSTEP_DB).odb, parasitics $::env(BSTEP_SPEF), constraints $::env(BSTEP_SDC)"
    line "  [llength $sources] source registers, [llength $table] table stage registers"
    line [format "  %-34s %9s  %-40s %9s  %s" \
      "paths" "setup_ns" "worst setup end" "hold_ns" "worst hold end"]

    # Into the flag, the paths from the scaled pivot exist only once the B stepping's set term is
    # wired, and every path into the flop's D pin stands for the term's timing before that.
    set sets [list \
      "scaled pivot to table stage" [list -from $sources -to $table] \
      "scaled pivot to irq_status\[3\]" [list -from $sources -to $flag_input] \
      "every path into irq_status\[3\] D" [list -to $flag_input]]
    set bar_corner [expr {$corner eq $::env(BSTEP_SETUP_CORNER)}]
    set bar $::env(BSTEP_SETUP_BAR)
    foreach {name arguments} $sets {
      set setup [worst [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 \
        -sort_by_slack]]
      set hold [worst [find_timing_paths {*}$arguments -path_delay min -group_path_count 1 \
        -sort_by_slack]]
      if {$setup eq "" && $hold eq ""} {
        line [format "  %-34s %9s" $name "no path"]
        continue
      }
      lassign $setup setup_slack setup_end
      lassign $hold hold_slack hold_end
      line [format "  %-34s %9.3f  %-40s %9.3f  %s" $name $setup_slack $setup_end $hold_slack $hold_end]
      if {$bar_corner && $setup_slack < $bar} {
        miss [format "%s: setup %.3f ns, under the bar of %.3f ns" $name $setup_slack $bar]
      }
      if {$hold_slack < 0.0} {
        miss [format "%s: hold %.3f ns" $name $hold_slack]
      }
    }

    if {$bar_corner} {
      line "  bar: setup at least $bar ns here, hold at least 0 at every corner"
      line "worst table stage endpoints"
      line [captured report_checks -path_delay max -from $sources -to $table \
        -group_path_count 8 -endpoint_path_count 1 -format end]
      line "worst path into the table stage"
      line [captured report_checks -path_delay max -from $sources -to $table -format full]
      line "worst path into irq_status\[3\] D"
      line [captured report_checks -path_delay max -to $flag_input -format full]
    } else {
      line "  bar: hold at least 0 (the setup bar applies at $::env(BSTEP_SETUP_CORNER))"
    }
    finish
  }

  spares {
    read_db $::env(BSTEP_DB).odb
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach $::env(BSTEP_SPARE_REACH)

    proc centre {inst} {
      global dbu
      set box [$inst getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    # Clock port of a flop, and whether a clock gate lies between them
    proc clock_of {inst} {
      set net [[$inst findITerm CLK] getNet]
      set gated 0
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
          return [list [[lindex [$net getBTerms] 0] getName] $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set source [$driver getInst]
        if {[string match *dlclkp* [[$source getMaster] getName]]} {
          set gated 1
        }
        set pass [$source findITerm CLK]
        if {$pass eq "NULL"} {
          set pass [$source findITerm A]
        }
        if {$pass eq "NULL"} {
          break
        }
        set net [$pass getNet]
      }
      return [list none $gated]
    }

    set table {}
    set flag {}
    set groups {}
    foreach inst [$block getInsts] {
      set name [plain [$inst getName]]
      if {[regexp $table_pattern $name]} {
        lappend table [centre $inst]
      } elseif {[regexp $flag_pattern $name]} {
        lappend flag [centre $inst]
      } elseif {[regexp {^spare_(\d+)_} $name -> number]} {
        dict lappend groups $number $inst
      }
    }
    if {[llength $table] == 0 || [llength $flag] != 1 || [dict size $groups] == 0} {
      error "expected the table stage, one irq_status\[3\] flop and spare groups, found\
        [llength $table], [llength $flag] and [dict size $groups]"
    }
    set table_x [expr {[tcl::mathop::+ {*}[lmap point $table {lindex $point 0}]] / [llength $table]}]
    set table_y [expr {[tcl::mathop::+ {*}[lmap point $table {lindex $point 1}]] / [llength $table]}]
    lassign [lindex $flag 0] flag_x flag_y

    # A spare is free while its inputs stay on the group's tie net.
    set rows {}
    dict for {number cells} $groups {
      set tie [$block findNet spare_${number}_tie]
      set xs {}
      set ys {}
      set types {}
      set clock "-"
      foreach inst $cells {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
        if {$master eq "conb_1"} {
          lappend types $master
          continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {![$iterm isInputSignal] || $pin in {CLK SCE SCD}} {
            continue
          }
          if {$tie eq "NULL" || [$iterm getNet] ne $tie} {
            set free 0
          }
        }
        if {!$free} {
          set master "$master*"
        }
        lappend types $master
        if {[$inst findITerm CLK] ne "NULL"} {
          lassign [clock_of $inst] port gated
          set clock [expr {$gated ? "$port, gated" : $port}]
        }
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set nearest 1e12
      foreach point $table {
        set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
      }
      lappend rows [list $number $x $y [expr {hypot($x - $table_x, $y - $table_y)}] $nearest \
        [expr {hypot($x - $flag_x, $y - $flag_y)}] $clock [lsort $types]]
    }

    line "spare groups on $::env(BSTEP_DB).odb, [dict size $groups] in all"
    line [format "  table stage: %d registers, centre (%.1f, %.1f) um" \
      [llength $table] $table_x $table_y]
    line [format "  irq_status\[3\]: (%.1f, %.1f) um" $flag_x $flag_y]
    line "  cells marked * are no longer on their tie net"
    set header [format "  %-10s %-18s %10s %10s %10s  %-12s %s" \
      group "centre_um" to_table to_nearest to_flag "flop clock" cells]

    set near_table {}
    set near_flag {}
    foreach row $rows {
      if {[lindex $row 3] <= $reach} {
        lappend near_table $row
      }
      if {[lindex $row 5] <= $reach} {
        lappend near_flag $row
      }
    }

    foreach {title chosen index needed} [list \
      "within $reach um of the table stage centre" $near_table 3 $::env(BSTEP_TABLE_GROUPS) \
      "within $reach um of irq_status\[3\]" $near_flag 5 $::env(BSTEP_FLAG_GROUPS)] {
      line "groups $title: [llength $chosen], at least $needed needed"
      line $header
      foreach row [lsort -real -index $index $chosen] {
        lassign $row number x y to_table nearest to_flag clock types
        line [format "  spare_%-4s %-18s %10.1f %10.1f %10.1f  %-12s %s" $number \
          [format "(%.1f, %.1f)" $x $y] $to_table $nearest $to_flag $clock [join $types " "]]
      }
      if {[llength $chosen] < $needed} {
        miss "[llength $chosen] groups $title, $needed needed"
      }
    }

    # The FLOOR set term needs its spare flops on a leaf that no clock gate holds.
    foreach row $near_flag {
      lassign $row number x y to_table nearest to_flag clock
      if {$clock ne "clk"} {
        miss "spare_$number beside irq_status\[3\] has its flop on $clock, not on an ungated clk leaf"
      }
    }
    finish
  }

  netlist {
    foreach lib $::env(BSTEP_LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(BSTEP_NETLIST)
    link_design $::env(DESIGN)

    line "IRQ_STATUS bit 3 in $::env(BSTEP_NETLIST)"
    set flag [registers $flag_pattern]
    if {[llength $flag] != 1} {
      miss "[llength $flag] registers named u_regs.irq_status\[3\], one expected"
      finish
    }
    set name [get_full_name $flag]
    line "  $name ([get_property $flag ref_name])"

    proc names {objects} {
      return [lsort [lmap object $objects {get_full_name $object}]]
    }
    set data [get_pins -of_objects $flag -filter "lib_pin_name == D"]
    set output [get_pins -of_objects $flag -filter "lib_pin_name == Q"]
    set fanin [names [get_fanin -to $data -startpoints_only -only_cells]]
    set fanout [get_fanout -from $output -endpoints_only]

    # what the D pin must hear: its own state, the write strobe and address, and write data bit 3 alone
    set state [expr {[lsearch -exact $fanin $name] >= 0 ? $name : ""}]
    line [format "  D %-28s %s" "holds its state" [expr {$state ne "" ? $state : "none"}]]
    if {$state eq ""} {
      miss "the D pin of $name does not hear its own Q"
    }
    foreach {label pattern} {
      "write strobe" {^u_bridge\.reg_write($|\$)}
      "address decode" {^u_bridge\.reg_addr\[}
      "write-one clear, data bit 3" {^u_bridge\.reg_wdata\[3\]($|\$)}
    } {
      set hits [lsearch -all -inline -regexp $fanin $pattern]
      line [format "  D %-28s %s" $label [expr {[llength $hits] ? [join $hits " "] : "none"}]]
      if {[llength $hits] == 0} {
        miss "the D pin of $name has no $label in its fan-in"
      }
    }
    set wdata [lsearch -all -inline -regexp $fanin {^u_bridge\.reg_wdata\[}]
    set others [lsearch -all -inline -regexp -not $wdata {^u_bridge\.reg_wdata\[3\]($|\$)}]
    if {[llength $others] > 0} {
      miss "the D pin of $name hears other write data bits: $others"
    }

    # where Q must go: the read data register through the address select, and the interrupt term
    foreach {label pattern} {
      "read data, bit 3" {^u_bridge\.held_rdata\[3\]($|\$).*/D$}
      "interrupt term" {^u_regs\.irq_core($|\$).*/D$}
    } {
      set hits {}
      foreach pin $fanout {
        if {[regexp $pattern [get_full_name $pin]]} {
          lappend hits $pin
        }
      }
      line [format "  Q %-28s %s" $label [expr {[llength $hits] ? [join [names $hits] " "] : "none"}]]
      if {[llength $hits] == 0} {
        miss "the Q pin of $name does not reach the $label"
        continue
      }
      if {$label eq "read data, bit 3"} {
        set select [lsearch -all -inline -regexp \
          [names [get_fanin -to [lindex $hits 0] -startpoints_only -only_cells]] {^u_bridge\.reg_addr\[}]
        line [format "  %-30s %d address registers" "  read select" [llength $select]]
        if {[llength $select] == 0} {
          miss "the read data register of bit 3 has no address select"
        }
      }
    }

    # The base ties the FLOOR set input low, and the B stepping drives it from the scaled pivot.
    set term [lsearch -all -inline -regexp $fanin {^u_rsqrt\.(pivot_scaled|valid_scaled)}]
    if {[llength $term] == 0} {
      line "  FLOOR set term: none (base revision)"
    } else {
      line "  FLOOR set term: [llength $term] registers of the scaled pivot (B stepping)"
    }
    finish
  }

  default {
    error "unknown part $part"
  }
}
