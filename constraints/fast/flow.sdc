# Joint detector, 90 MHz grade (clk 11.111 ns), functional clocks for placement and routing

# Clocks
create_clock -name clk -period 11.111 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Mode
# scan_en is left free here so that the shift paths between chained flops get hold repair in
# the functional corners. scan_mode is a static pin and stays low.
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM views limit addr0 and wmask0 to 0.04 ns, which no cell meets, so the flow reads a copy
# without that limit. This design-wide limit then holds those pins, like every other net, to 0.75 ns.
set_max_transition 0.75 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Sample stream
set smp_inputs [get_ports {smp_valid smp_first smp_data*}]
set_input_delay {*}$core_side -max 7.25 $smp_inputs
set_input_delay {*}$core_side -min 0.0 $smp_inputs
set_output_delay {*}$core_side -max 7.25 [get_ports smp_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports smp_ready]

# Estimate stream
set est_inputs [get_ports {est_valid est_first est_data*}]
set_input_delay {*}$core_side -max 5.0 $est_inputs
set_input_delay {*}$core_side -min 0.0 $est_inputs
set_output_delay {*}$core_side -max 5.0 [get_ports est_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports est_ready]

# Symbol stream
set sym_outputs [get_ports {sym_valid sym_last sym_data*}]
set_input_delay {*}$core_side -max 4.42 [get_ports sym_ready]
set_input_delay {*}$core_side -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_side -max 4.42 $sym_outputs
set_output_delay {*}$core_side -min 0.0 $sym_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_side -max 10.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 10.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 6 run on clk and chain 7 on pclk. The pins carry nothing in this mode, but they
# keep the scan budget (30% of the period) so that no chain end is left unconstrained.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 3.333 $core_chains
set_input_delay {*}$core_side -min 0.0 $core_chains
set_output_delay {*}$core_side -max 3.333 $core_chain_ends
set_output_delay {*}$core_side -min 0.0 $core_chain_ends
set_input_delay {*}$apb_side -max 6.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_side -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[7]}]

# Scan enable
# It reaches every flop of both domains. It keeps the mean clock arrival, since a plain zero delay
# left 3.8 ns of hold to repair on its loads behind a 4.6 ns tree.
set_input_delay {*}$core_side -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]

# scan_en changes only while the tester holds the clocks, so its pclk loads get one core period
# in place of the crossing bound below, which would otherwise leave its tree under 2 ns.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# B stepping reserve
# The B stepping's gates join the paths from the scaled pivot to the table stage, which must keep 3 ns
# of setup at 11.111 ns before the change. Timed as the clock alone, repair left them at +2.46 ns, so
# the flow holds them to 7.6 ns, which leaves 3.5 ns of the period. Sign-off's constraints keep the
# clock's own check.
set_max_delay 7.6 -from [get_cells {u_rsqrt.pivot_scaled*}] \
  -to [get_cells {u_rsqrt.pivot_table* u_rsqrt.estimate* u_rsqrt.square*}]

# Clock domain crossings
# clk and pclk are asynchronous. Every crossing enters a two-flop synchronizer or a held register
# that one qualifies, so we bound each path to half the core period and drop its hold check,
# which has no meaning between unrelated clocks.
set_max_delay 5.556 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 5.556 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Both resets assert asynchronously and reach only their synchronizers here. The pins get a plain
# zero delay on their own clock, without the reference pin, because the bound below ignores clock
# latency and an arrival that carried the tree's mean latency would eat into it. We bound the pins
# to the registers' asynchronous pins at half the core period, so that the assertion lands within a
# cycle, and drop the hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 5.556 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n presetn}] -to [all_registers -async_pins]
