# Parasitics of a routed DEF at each corner

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, which left a routed net's resistance at 40 to 50%
# of what it is. Each cut gets the kit's resistance per via, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

foreach {corner rules} $::env(RCX_RULES) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_PREFIX).$corner.spef
}
