# Timing of a routed database in one mode at the corners loaded, on the open extractor's parasitics

set ::clock_tree_built 1
set stage_input $::env(REPORT_DB).odb
set stage_spef $::env(REPORT_DB)
source flow/load.tcl

# worst slack of each check at each corner, one line each, for the comparison with sign-off
set out [open $::env(REPORT_FILE) a]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      error "no $check path at the $corner corner"
    }
    puts $out [format "%-5s %-5s %9.4f %s" $corner $check $worst $endpoint]
  }
}
close $out

report_clock_skew
report_clock_skew -hold
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns -max
report_tns -min
