# Antenna check of a routed DEF by the open tool's own rules

# The kit's cell LEF gives the diode a gate area as large as its diffusion, so every diode
# that repair adds lowers the ratio that the router's check reads, while the sign-off check
# reads the platform's LEF, in which the diode has diffusion only. The routed DEF is checked
# here with the platform's views.
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna violations: $violations"
