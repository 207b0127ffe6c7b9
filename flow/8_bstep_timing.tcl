# The B stepping's changed paths at one corner, on the open extractor's parasitics

set ::clock_tree_built 1
set stage_input $::env(BSTEP_STEM).odb
set stage_spef $::env(BSTEP_STEM)
source flow/load.tcl
set corner [lindex $corners 0]

# Registers whose input the B stepping changes, and the register the floor reads
set ends {}
set sources {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^u_rsqrt\.(pivot_table|estimate|square)\[[0-9]+\]\$|^u_regs\.irq_status\[3\]\$} $name]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend ends $pin
      }
    }
  } elseif {[regexp {^u_rsqrt\.(pivot_scaled\[[0-9]+\]|valid_scaled)\$} $name]} {
    lappend sources $cell
  }
}
set changed [get_nets -quiet bstep_*]
set misses {}

set out [open $::env(BSTEP_REPORT) a]
proc line {text} {
  global out
  puts $out $text
  puts $text
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

line "[file tail $::env(BSTEP_STEM)] at the $corner corner ([file tail [lindex $::env([string toupper $corner]_LIBS) 0]],\
  [file tail $::env(BSTEP_STEM)].$corner.spef): [llength $ends] changed register inputs, [llength $changed] new nets"
line "  design setup: [worst [find_timing_paths -path_delay max -sort_by_slack]]"
line "  design hold: [worst [find_timing_paths -path_delay min -sort_by_slack]]"
line "  into the changed registers, setup: [worst [find_timing_paths -to $ends -path_delay max]]"
line "  into the changed registers, hold: [worst [find_timing_paths -to $ends -path_delay min]]"
line "  from the pivot registers, setup: [worst [find_timing_paths -from $sources -path_delay max]]"
if {[llength $changed] > 0} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $changed -path_delay $delay]
    line "  through the new nets, $check: [worst $paths]"
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 0} {
      lappend misses "$check at $corner"
    }
  }
}
set limits $::env(BSTEP_REPORT).limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set file [open $limits]
set violators [string trim [read $file]]
close $file
file delete $limits
line "  slew, load and fan-out limits: [expr {$violators eq {} ? {no violator} : $violators}]"
if {$violators ne ""} {
  lappend misses "slew, load or fan-out limits"
}
line ""
close $out

set details $::env(BSTEP_REPORT).$corner
report_checks -path_delay max -to $ends -group_path_count 40 -endpoint_path_count 1 -format end > $details
report_checks -path_delay min -to $ends -group_path_count 40 -endpoint_path_count 1 -format end >> $details
if {[llength $changed] > 0} {
  report_checks -path_delay max -through $changed -format full_clock_expanded -fields {slew cap fanout} \
    >> $details
  report_checks -path_delay min -through $changed -format full_clock_expanded >> $details
}

# The base is timed for comparison only, so only a layout with new nets can fail here.
if {[llength $changed] > 0 && [llength $misses] > 0} {
  error "changed paths miss: [join $misses {, }]"
}
