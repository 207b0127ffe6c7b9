# Chip-level read of a level's hand-off views: the abstract and one corner's timing model of one
# mode, in a top that places CHIP_COUNT instances of the block in one column.
#
# Passes when every instance links to the block as a BLOCK macro, the instances lie inside the die
# without overlap, and timing reaches the same number of each instance's input and output pins
# through the model, more than none. In the shift mode every scan input must also have a check and
# every scan output an arc from its clock. Prints one result line, 'result: pass' or 'result: fail',
# after the figures.

set cell $::env(CHIP_CELL)
set count $::env(CHIP_COUNT)
set mode $::env(CHIP_MODE)
set gap 100.0
set failures {}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(CHIP_LEF)
foreach lib $::env(CHIP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHIP_TOP)
link_design jd_chip_read

set model [get_lib_cells -quiet */$cell]
if {[llength $model] == 0} {
  lappend failures "no Liberty cell $cell in the models read"
} else {
  puts "model: $cell from library [get_name [get_property $model library]], $mode mode"
}

set db [ord::get_db]
set master [$db findMaster $cell]
if {$master eq "NULL"} {
  error "no LEF macro $cell"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "block: $cell [$master getType], $width x $height um, [llength [$master getMTerms]] pins"
if {[$master getType] ne "BLOCK"} {
  lappend failures "macro class [$master getType], not BLOCK"
}

# one column, the gap between the blocks and round them
set die_w [expr {$width + 2 * $gap}]
set die_h [expr {$count * $height + ($count + 1) * $gap}]
initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h" -site $::env(PLACE_SITE)
puts "die: $die_w x $die_h um"

set block [ord::get_db_block]
set boxes {}
for {set k 0} {$k < $count} {incr k} {
  set inst [$block findInst u$k]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    lappend failures "u$k is not an instance of $cell"
    continue
  }
  place_inst -name u$k -location [list $gap [expr {$gap + $k * ($height + $gap)}]] -orientation R0 -status FIRM
  set box [$inst getBBox]
  lappend boxes [list u$k [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
foreach a $boxes {
  lassign $a name x0 y0 x1 y1
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  foreach b $boxes {
    lassign $b other u0 v0 u1 v1
    if {$name < $other && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "$name overlaps $other"
    }
  }
  puts "placed: $name at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0])"
}
if {[llength $boxes] != $count} {
  lappend failures "[llength $boxes] of $count instances placed"
}

# Both clocks at the mode's periods, every other top port at zero delay against each, so that each
# pin of the model that has an arc or a check is reached.
switch $mode {
  func {
    create_clock -name clk -period $::env(CHIP_CLK_PERIOD) [get_ports clk]
    create_clock -name pclk -period 20.0 [get_ports pclk]
  }
  shift {
    # The tester shifts both clocks at 40 ns and holds every instance's scan_mode high. scan_en
    # stays free, since the shift models carry its checks.
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name pclk -period 40.0 [get_ports pclk]
    set_case_analysis 1 [get_ports u*_scan_mode]
  }
  default {
    error "unknown mode $mode"
  }
}
set_clock_groups -asynchronous -group clk -group pclk
set data_in [get_ports -filter "direction == input" u*]
set data_out [get_ports -filter "direction == output" u*]
set_input_delay 0 -clock clk $data_in
set_input_delay 0 -clock pclk -add_delay $data_in
set_output_delay 0 -clock clk $data_out
set_output_delay 0 -clock pclk -add_delay $data_out

set counts {}
for {set k 0} {$k < $count} {incr k} {
  set timed_in 0
  set timed_out 0
  set all_in 0
  set all_out 0
  set unreached {}
  set scan_in {}
  set scan_out {}
  set scan_pins 0
  set setup_slacks {}
  set hold_slacks {}
  foreach pin [get_pins u$k/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || $name eq "pclk"} {
      continue
    }
    set direction [get_property $pin direction]
    set scan [expr {$mode eq "shift" && [regexp {^scan_(in|out)\[[0-9]+\]$} $name]}]
    incr scan_pins $scan
    if {$direction eq "input"} {
      incr all_in
      set paths [find_timing_paths -to $pin -path_delay max]
      if {[llength $paths] > 0} {
        incr timed_in
        if {$scan} {
          lappend scan_in [get_name [get_property [lindex $paths 0] endpoint_clock]]
          lappend setup_slacks [get_property [lindex $paths 0] slack]
          lappend hold_slacks {*}[lmap path [find_timing_paths -to $pin -path_delay min] {get_property $path slack}]
        }
      } else {
        lappend unreached $name
      }
    } elseif {$direction eq "output"} {
      incr all_out
      set paths [find_timing_paths -through $pin -path_delay max]
      if {[llength $paths] > 0} {
        incr timed_out
        if {$scan} {
          lappend scan_out [get_name [get_property [lindex $paths 0] startpoint_clock]]
          lappend setup_slacks [get_property [lindex $paths 0] slack]
          lappend hold_slacks {*}[lmap path [find_timing_paths -through $pin -path_delay min] {get_property $path slack}]
        }
      } else {
        lappend unreached $name
      }
    }
  }
  set worst [find_timing_paths -through [get_pins u$k/*] -path_delay max]
  set slack [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
  puts "timing: u$k inputs $timed_in of $all_in reached, outputs $timed_out of $all_out, worst setup slack $slack ns at zero outside delay"
  puts "timing: u$k pins without a path: [lsort $unreached]"
  lappend counts [list $timed_in $timed_out]

  # scan chain ends
  if {$mode eq "shift"} {
    set setup_slack [expr {[llength $setup_slacks] ? [format "%.3f ns" [tcl::mathfunc::min {*}$setup_slacks]] : "none"}]
    set hold_slack [expr {[llength $hold_slacks] ? [format "%.3f ns" [tcl::mathfunc::min {*}$hold_slacks]] : "none"}]
    set clocks_in [lmap clock [lsort -unique $scan_in] {list $clock [llength [lsearch -all $scan_in $clock]]}]
    set clocks_out [lmap clock [lsort -unique $scan_out] {list $clock [llength [lsearch -all $scan_out $clock]]}]
    puts "scan: u$k $scan_pins chain ends, scan_in [llength $scan_in] with a check ([join $clocks_in {, }]),\
      scan_out [llength $scan_out] with a clock arc ([join $clocks_out {, }]),\
      worst setup slack $setup_slack, hold $hold_slack"
    if {[llength [find_timing_paths -to [get_pins u$k/scan_en] -path_delay max]] == 0} {
      lappend failures "u$k: scan_en has no check in the shift mode"
    } else {
      puts "scan: u$k scan_en has a check"
    }
    if {$scan_pins == 0 || [llength $scan_in] + [llength $scan_out] != $scan_pins} {
      lappend failures "u$k: [expr {$scan_pins - [llength $scan_in] - [llength $scan_out]}] of $scan_pins chain ends without a check or an arc in the shift mode"
    }
  }
}
if {[llength [lsort -unique $counts]] != 1} {
  lappend failures "instances differ in timed pins: $counts"
}
if {[lindex $counts 0 0] == 0 || [lindex $counts 0 1] == 0} {
  lappend failures "no input or no output pin reached"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "result: [expr {[llength $failures] ? "fail" : "pass"}]"
