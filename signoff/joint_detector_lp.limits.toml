kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
# Measured as the base's was: functional mode, typical corner, the workload run
mode = "func"
corner = "tt_025C_1v80"
workload = "test=workload"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "slot_cycles_at_six_lanes"
value = "bench_slot_cycles * bench_lanes / 6"
max = 80000

# Outline of the base, kept for a drop-in revision
[[goal]]
figure = "die_area_um2"
max = 6050000

# The base's outline exactly, so the revision drops into the same chip floorplan
[[goal]]
figure = "die_width_um"
min = 3637.6
max = 3637.8

[[goal]]
figure = "die_height_um"
min = 1661.8
max = 1662.0

# Logic power on the workload run, about a fifth below the base's 98.12 mW;
# the macros' share rests on an estimate and is left out
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 80.0

# Power over the whole workload run (2,129,018 ns in the base), not a quiet window
[[goal]]
figure = "workload_ns"
min = 2100000
max = 2160000
