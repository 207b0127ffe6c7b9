# Synthesis of the joint detector at the slow corner

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set design joint_detector
file mkdir $out_dir

# Libraries
# The slow corner comes first, since the first library sets the units.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set_thread_count $::env(SYNTH_THREADS)

# Cells
# Only plain rising-edge flops with a Q output are mapped, because layout swaps each one for its
# scan twin. Enable flops are barred as well. Their scan twin costs a path about 0.4 ns at the slow
# corner against 0.2 ns for sdfxtp, and a mux ahead of the flop keeps that delay in sight here.
# Latches are barred, and the only clock gates are those the RTL instantiates.
set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__df*bp_*
  sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__clkdlybuf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Sources
read_rtl -top $design -ignore_assertions {*}$rtl_files

# Hierarchy
# Each unit stays a module while it is built, so that the lanes are never merged with each other
# and every cell name carries its unit. The netlist is still written flat. The names are patterns,
# so that a unit which the top does not instantiate yet gives a warning and not an error.
set_keep_hierarchy {
  jd_lane* jd_window* jd_rsqrt* jd_cov_unit* jd_whiten_unit* jd_sysmat_unit* jd_bchol_unit*
  jd_sequencer* jd_regfile* jd_apb_bridge* jd_out_engine* jd_stream_in* jd_stream_out*
  jd_sram512* jd_sram256* jd_reset_sync*
}

# Registers
# Every register of the RTL keeps its own flop and polarity, so that the sign-off comparison with
# the RTL pairs them by name. The SRAM macros stay even while a unit that reads them is missing.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Constraints
# The SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir /opt/signoff $sdc_file

# High effort took the full top from 95,800 to 92,800 cells in about 30 s. The goal speed then met the
# clock by the estimate (a miss of 0.31 ns before) for 0.6% more cells.
# A trial of a small RTL change builds its operators as the base run did, so that the netlists differ
# only where the change is and the gate count of the change can be read off.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
# The 90 MHz grade
# The estimate's default tree is a fraction of a nanosecond, so the lanes' adder chains looked met by
# synthesis and missed by 1.9 ns in the layout. The grade's build is told the tree that the base's
# layout has at the slow corner (5.23 ns of insertion, no growth with size) and the clock skew of
# GRADE_SKEW, plus 2% for the scan flops' input mux, so that sums and products get faster carry
# networks where the layout will need them.
if {[info exists ::env(SYNTH_GRADE)] && $::env(SYNTH_GRADE) eq "fast"} {
  set_layout_estimate -figures [list latency 5230 latency_growth 0 skew $::env(SYNTH_GRADE_SKEW) derate 0.02]
}

synthesize -effort high -goal speed -stages $out_dir/stages {*}$like

# Netlist and reports
write_netlist -flat -paths $out_dir/$design.synth.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_choices > $out_dir/choices.txt
