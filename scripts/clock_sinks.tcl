# The latest and earliest sinks of clk at the slow corner, with their arrivals, for tracing what
# sets the skew. Reads the hand-off like the clock report (every corner's extraction first).

set ::clock_tree_built 1
set stage_input $::env(CLOCK_REPORT_DB).odb
if {![file exists $::env(CLOCK_REPORT_DB).slow.spef]} {
  error "clock sinks: no extraction beside $::env(CLOCK_REPORT_DB).odb"
}
set stage_spef $::env(CLOCK_REPORT_DB)
source flow/load.tcl
set count [expr {[info exists ::env(CLOCK_SINKS_COUNT)] ? $::env(CLOCK_SINKS_COUNT) : 20}]
set found 0
dict for {corner pins} [::clock_arrival::sinks clk] {
  if {$corner ne "slow"} {
    continue
  }
  set found 1
  puts [format "%-6s %-64s %-40s %8s" order pin net arrival_ns]
  foreach {order direction} {late -decreasing early -increasing} {
    set sorted [lsort -stride 2 -index 1 -real $direction $pins]
    foreach {pin arrival} [lrange $sorted 0 [expr {2 * $count - 1}]] {
      set name [get_full_name $pin]
      puts [format "%-6s %-64s %-40s %8.4f" $order $name [get_full_name [get_nets -of_objects $pin]] $arrival]
    }
  }
}
if {!$found} {
  error "clock sinks: clk has no arrivals at the slow corner"
}
