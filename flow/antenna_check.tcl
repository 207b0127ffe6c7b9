# Antenna check of a routed DEF by the open tool's own rules

# The router's own antenna check counts gate area over the whole net and misses long met4
# runs that the sign-off check finds, so the routed DEF is checked here as sign-off reads it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna violations: $violations"
