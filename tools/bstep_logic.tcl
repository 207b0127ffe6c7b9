# Synthesis of the B stepping's changed logic onto the spare masters

lassign $argv out_file rtl_file
set spares [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set_thread_count 1

# Cells
# Every master but the spares' is barred. The mapper refuses to start without a buffer, so one is
# left free and the netlist is refused below if it holds one.
set buffer sky130_fd_sc_hd__buf_4
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {$name ni $spares && $name ne $buffer} {
    lappend barred $name
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top bstep_logic $rtl_file
synthesize -effort high -goal area
write_netlist -flat $out_file
report_cell_usage

set netlist [open $out_file]
set text [read $netlist]
close $netlist
foreach master [regexp -all -inline {sky130_fd_sc_hd__\w+} $text] {
  if {$master ni $spares} {
    error "the changed logic uses $master, which no spare group holds"
  }
}
