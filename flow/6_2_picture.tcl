# Routed layout picture from the final DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/6_final.def

# The grid straps cover the whole block, so only signal wires and cells are drawn.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Blockages/Placement false} \
  -display_option {Misc/Regions false} \
  $::env(FLOW_DIR)/route.png
