name,figure,value
joint_detector,bench_lanes,5
joint_detector,bench_slot_cycles,79136
joint_detector,cell_area_um2,1.2369e+06
joint_detector,core_area_um2,5.85771e+06
joint_detector,die_area_um2,6.04553e+06
joint_detector,excepted_endpoints,6496
joint_detector,exceptions,16
joint_detector,hold_slack_ns,0.024749
joint_detector,max_delays_ns,26.667
joint_detector,period_ns,13.333
joint_detector,power_mw,191.508
joint_detector,setup_slack_ns,0.775266
joint_detector,slot_cycles_at_six_lanes,65946.7
joint_detector,synth_cells,85799
joint_detector,timed_endpoints,85030
joint_detector,wire_length_um,6.56405e+06
joint_detector_b,bench_lanes,5
joint_detector_b,bench_slot_cycles,79136
joint_detector_b,cell_area_um2,1.2369e+06
joint_detector_b,core_area_um2,5.85771e+06
joint_detector_b,die_area_um2,6.04553e+06
joint_detector_b,excepted_endpoints,6496
joint_detector_b,exceptions,16
joint_detector_b,hold_slack_ns,0.024749
joint_detector_b,max_delays_ns,26.667
joint_detector_b,period_ns,13.333
joint_detector_b,power_mw,191.514
joint_detector_b,setup_slack_ns,0.775266
joint_detector_b,slot_cycles_at_six_lanes,65946.7
joint_detector_b,synth_cells,85658
joint_detector_b,timed_endpoints,85030
joint_detector_b,wire_length_um,6.5686e+06
joint_detector_compact,bench_lanes,5
joint_detector_compact,bench_slot_cycles,79136
joint_detector_compact,cell_area_um2,1.21814e+06
joint_detector_compact,core_area_um2,5.11987e+06
joint_detector_compact,die_area_um2,5.29771e+06
joint_detector_compact,die_aspect,2.29976
joint_detector_compact,excepted_endpoints,6496
joint_detector_compact,exceptions,16
joint_detector_compact,hold_slack_ns,0.037209
joint_detector_compact,max_delays_ns,26.667
joint_detector_compact,period_ns,13.333
joint_detector_compact,power_mw,188.039
joint_detector_compact,setup_slack_ns,0.625679
joint_detector_compact,slot_cycles_at_six_lanes,65946.7
joint_detector_compact,synth_cells,85799
joint_detector_compact,timed_endpoints,85030
joint_detector_compact,wire_length_um,6.03763e+06
joint_detector_compact_b,bench_lanes,5
joint_detector_compact_b,bench_slot_cycles,79136
joint_detector_compact_b,cell_area_um2,1.21814e+06
joint_detector_compact_b,core_area_um2,5.11987e+06
joint_detector_compact_b,die_area_um2,5.29771e+06
joint_detector_compact_b,die_aspect,2.29976
joint_detector_compact_b,excepted_endpoints,6496
joint_detector_compact_b,exceptions,16
joint_detector_compact_b,hold_slack_ns,0.037109
joint_detector_compact_b,max_delays_ns,26.667
joint_detector_compact_b,period_ns,13.333
joint_detector_compact_b,power_mw,188.045
joint_detector_compact_b,setup_slack_ns,0.625677
joint_detector_compact_b,slot_cycles_at_six_lanes,65946.7
joint_detector_compact_b,synth_cells,85658
joint_detector_compact_b,timed_endpoints,85030
joint_detector_compact_b,wire_length_um,6.04126e+06
joint_detector_fast,bench_lanes,5
joint_detector_fast,bench_slot_cycles,79137
joint_detector_fast,cell_area_um2,1.22756e+06
joint_detector_fast,core_area_um2,5.85771e+06
joint_detector_fast,die_area_um2,6.04553e+06
joint_detector_fast,excepted_endpoints,6496
joint_detector_fast,exceptions,16
joint_detector_fast,hold_slack_ns,0.032536
joint_detector_fast,max_delays_ns,25.556
joint_detector_fast,period_ns,11.111
joint_detector_fast,power_mw,216.938
joint_detector_fast,setup_slack_ns,0.537868
joint_detector_fast,slot_cycles_at_six_lanes,65947.5
joint_detector_fast,synth_cells,86939
joint_detector_fast,timed_endpoints,85034
joint_detector_fast,wire_length_um,6.36199e+06
joint_detector_fast_b,bench_lanes,5
joint_detector_fast_b,bench_slot_cycles,79137
joint_detector_fast_b,cell_area_um2,1.22756e+06
joint_detector_fast_b,core_area_um2,5.85771e+06
joint_detector_fast_b,die_area_um2,6.04553e+06
joint_detector_fast_b,excepted_endpoints,6496
joint_detector_fast_b,exceptions,16
joint_detector_fast_b,hold_slack_ns,0.032794
joint_detector_fast_b,max_delays_ns,25.556
joint_detector_fast_b,period_ns,11.111
joint_detector_fast_b,power_mw,216.945
joint_detector_fast_b,setup_slack_ns,0.537979
joint_detector_fast_b,slot_cycles_at_six_lanes,65947.5
joint_detector_fast_b,synth_cells,87298
joint_detector_fast_b,timed_endpoints,85034
joint_detector_fast_b,wire_length_um,6.36711e+06
