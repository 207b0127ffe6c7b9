# Timing view of one corner, and the abstract

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)

read_db $::env(HANDOFF).odb
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# The view's SDC has no set_driving_cell, so the clock port's driver does not end up in
# every arc of the model.
set ::clock_tree_built 1
read_sdc $views/$design.views.sdc
read_spef $::env(HANDOFF).$corner.spef

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$::env(VIEW_LIBRARY) -cell_name $design \
  $views/${design}__$::env(VIEW_LIBRARY).lib

if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
}
