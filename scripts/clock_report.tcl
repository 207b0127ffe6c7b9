# Insertion delay and skew of each clock, and how far the port registers sit from the mean

set ::clock_tree_built 1
set stage_input $::env(CLOCK_REPORT_DB).odb
# After routing, every corner's extraction goes in ahead of the constraints (load.tcl), as sign-off
# reads them. Before routing there is no extraction, and the global routes stand in for it.
if {[file exists $::env(CLOCK_REPORT_DB).slow.spef]} {
  set stage_spef $::env(CLOCK_REPORT_DB)
}
source flow/load.tcl
if {[info exists stage_spef]} {
  puts "parasitics: extracted, [join $corners {, }]"
} else {
  estimate_parasitics -global_routing
  puts "parasitics: estimated on global routes"
}

# registers that a port's path starts or ends at
set port_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk pclk rst_n presetn scan_mode scan_en}} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] $name
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    if {[get_full_name $cell] ne ""} {
      dict set port_registers [get_full_name $cell] $name
    }
  }
}

puts [format "%-6s %-6s %8s %8s %8s %8s %8s %10s %8s %8s" \
  clock corner sinks min_ns max_ns mean_ns skew_ns port_regs worst_ns bound_ns]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]

  # Sign-off allows 2% of the period or 300 ps, and 3% or 500 ps in a block with macros. We
  # hold the port registers to the tighter figure.
  set bound [expr {max(0.02 * $period, 0.3)}]

  dict for {corner pins} [::clock_arrival::sinks $name] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $pins {
      set pin [get_full_name $pin]
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $port_registers $cell]} {
        continue
      }
      incr count
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $pin
      }
    }
    puts [format "%-6s %-6s %8d %8.3f %8.3f %8.3f %8.3f %10d %8.3f %8.3f" \
      $name $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      $count $worst $bound]
    if {$worst > $bound} {
      puts "  $name at $corner: $worst_pin is [format %.3f $worst] ns from the mean, over the bound"
    }
  }
}

report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -violators
