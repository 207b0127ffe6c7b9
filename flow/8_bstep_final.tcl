# B stepping: database, netlists and constraints from the spliced DEF, with its checks

set ::clock_tree_built 1
set out_dir $::env(BSTEP_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(BSTEP_SPLICED)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
source flow/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

check_placement -verbose
check_supplies
set antennas [check_antennas]

# The held nets come back from the base as they were, so the router's count on the whole
# layout is the test that the spliced routes clear them.
detailed_route -check_only \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out_dir/8_bstep_final_drc.rpt
set report [open $out_dir/8_bstep_final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "violations on the spliced layout: $violations"
puts "antenna violations: $antennas"

write_db $out_dir/8_bstep.odb
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] $out_dir/8_bstep.v
write_verilog -include_pwr_gnd -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] \
  $out_dir/8_bstep.pg.v
write_sdc $out_dir/8_bstep.sdc

if {$violations > 0 || $antennas > 0} {
  file delete $out_dir/8_bstep.odb
  error "B stepping: $violations violations and $antennas antenna violations on the spliced layout"
}
