# Power grid

set stage_input $::env(FLOW_DIR)/2_1_floorplan.odb
source flow/load.tcl
source flow/checks.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(CORE_STRAP_WIDTH) \
  -pitch $::env(CORE_STRAP_PITCH) -offset [expr {$::env(CORE_STRAP_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset [expr {$::env(TOP_STRAP_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# memories
# The met5 straps cross every macro and meet its vertical met4 supply bars.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid memory -layers {met4 met5}

pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt

check_supplies

write_db $flow_dir/2_2_pdn.odb
write_def $flow_dir/2_2_pdn.def
