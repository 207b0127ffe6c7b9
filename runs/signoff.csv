name,figure,value
joint_detector,bench_lanes,5
joint_detector,bench_slot_cycles,79136
joint_detector,cell_area_um2,1.23022e+06
joint_detector,core_area_um2,5.85771e+06
joint_detector,die_area_um2,6.04553e+06
joint_detector,excepted_endpoints,6488
joint_detector,exceptions,16
joint_detector,hold_slack_ns,0.03612
joint_detector,max_delays_ns,26.667
joint_detector,period_ns,13.333
joint_detector,power_mw,191.165
joint_detector,setup_slack_ns,0.638032
joint_detector,slot_cycles_at_six_lanes,65946.7
joint_detector,synth_cells,85565
joint_detector,timed_endpoints,85006
joint_detector,wire_length_um,6.45418e+06
joint_detector_b,bench_lanes,5
joint_detector_b,bench_slot_cycles,79136
joint_detector_b,cell_area_um2,1.23022e+06
joint_detector_b,core_area_um2,5.85771e+06
joint_detector_b,die_area_um2,6.04553e+06
joint_detector_b,excepted_endpoints,6488
joint_detector_b,exceptions,16
joint_detector_b,hold_slack_ns,0.03612
joint_detector_b,max_delays_ns,26.667
joint_detector_b,period_ns,13.333
joint_detector_b,power_mw,191.172
joint_detector_b,setup_slack_ns,0.642677
joint_detector_b,slot_cycles_at_six_lanes,65946.7
joint_detector_b,synth_cells,85696
joint_detector_b,timed_endpoints,85006
joint_detector_b,wire_length_um,6.45782e+06
joint_detector_compact,bench_lanes,5
joint_detector_compact,bench_slot_cycles,79136
joint_detector_compact,cell_area_um2,1.22153e+06
joint_detector_compact,core_area_um2,5.11987e+06
joint_detector_compact,die_area_um2,5.29771e+06
joint_detector_compact,die_aspect,2.29976
joint_detector_compact,excepted_endpoints,6488
joint_detector_compact,exceptions,16
joint_detector_compact,hold_slack_ns,0.021905
joint_detector_compact,max_delays_ns,26.667
joint_detector_compact,period_ns,13.333
joint_detector_compact,power_mw,189.461
joint_detector_compact,setup_slack_ns,0.571596
joint_detector_compact,slot_cycles_at_six_lanes,65946.7
joint_detector_compact,synth_cells,85565
joint_detector_compact,timed_endpoints,85006
joint_detector_compact,wire_length_um,6.05712e+06
joint_detector_compact_b,bench_lanes,5
joint_detector_compact_b,bench_slot_cycles,79136
joint_detector_compact_b,cell_area_um2,1.22153e+06
joint_detector_compact_b,core_area_um2,5.11987e+06
joint_detector_compact_b,die_area_um2,5.29771e+06
joint_detector_compact_b,die_aspect,2.29976
joint_detector_compact_b,excepted_endpoints,6488
joint_detector_compact_b,exceptions,16
joint_detector_compact_b,hold_slack_ns,0.020962
joint_detector_compact_b,max_delays_ns,26.667
joint_detector_compact_b,period_ns,13.333
joint_detector_compact_b,power_mw,189.467
joint_detector_compact_b,setup_slack_ns,0.570935
joint_detector_compact_b,slot_cycles_at_six_lanes,65946.7
joint_detector_compact_b,synth_cells,85696
joint_detector_compact_b,timed_endpoints,85006
joint_detector_compact_b,wire_length_um,6.06127e+06
joint_detector_fast,bench_lanes,5
joint_detector_fast,bench_slot_cycles,79137
joint_detector_fast,cell_area_um2,1.22691e+06
joint_detector_fast,core_area_um2,5.85771e+06
joint_detector_fast,die_area_um2,6.04553e+06
joint_detector_fast,excepted_endpoints,6488
joint_detector_fast,exceptions,16
joint_detector_fast,hold_slack_ns,0.032182
joint_detector_fast,max_delays_ns,25.556
joint_detector_fast,period_ns,11.111
joint_detector_fast,power_mw,219.61
joint_detector_fast,setup_slack_ns,0.506647
joint_detector_fast,slot_cycles_at_six_lanes,65947.5
joint_detector_fast,synth_cells,86758
joint_detector_fast,timed_endpoints,85010
joint_detector_fast,wire_length_um,6.34436e+06
joint_detector_fast_b,bench_lanes,5
joint_detector_fast_b,bench_slot_cycles,79137
joint_detector_fast_b,cell_area_um2,1.22691e+06
joint_detector_fast_b,core_area_um2,5.85771e+06
joint_detector_fast_b,die_area_um2,6.04553e+06
joint_detector_fast_b,excepted_endpoints,6488
joint_detector_fast_b,exceptions,16
joint_detector_fast_b,hold_slack_ns,0.032182
joint_detector_fast_b,max_delays_ns,25.556
joint_detector_fast_b,period_ns,11.111
joint_detector_fast_b,power_mw,219.614
joint_detector_fast_b,setup_slack_ns,0.509248
joint_detector_fast_b,slot_cycles_at_six_lanes,65947.5
joint_detector_fast_b,synth_cells,86982
joint_detector_fast_b,timed_endpoints,85010
joint_detector_fast_b,wire_length_um,6.34785e+06
