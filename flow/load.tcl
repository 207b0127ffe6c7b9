# Views, netlist or database, and constraints for every stage

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)

if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
}

# every corner that sign-off times, or those that FLOW_CORNERS names
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow typ fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

if {![info exists stage_input]} {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Extracted parasitics go in ahead of the constraints, because the port budgets count from the
# register nearest the mean clock arrival, which the SDC finds as it is read.
if {[info exists stage_spef]} {
  foreach corner $corners {
    read_spef -corner $corner $stage_spef.$corner.spef
  }
}

read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)

source flow/wire_rc.tcl
if {[info exists stage_input]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
