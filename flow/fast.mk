# Flow settings of the 90 MHz grade, beside the shared ones in flow/config.mk and flow/route.mk.
# The floorplan takes the "fast" parameter set of flow/floorplan.py: the base's outline, macros and
# pin ranges, with placement starting at whatever the grade's netlist fills of them.

# The pins keep the base's shapes and positions, from release 1.0's routed DEF. Placed afresh from
# the base's pin ranges, 392 of the 401 moved to other tracks, and the abstract would not stand in
# for the base's.
export PIN_MAP := flow/pins_base.tsv

# Global placement spreads the cells to a little above the grade's starting utilization, as the
# base spreads its 44.8% to 0.45.
export PLACE_DENSITY := 0.48

# The pivot region holds the reciprocal unit, whose faster datapath has 15% more cells here. At the
# base's 0.35 the grade's global route ran one track over on 9 gcell edges around it, and the B
# stepping's route on 11, so the region is sized for 0.25 (286 um against 242 um square).
export GUIDE_DENSITY := 0.25

# Clock tree
# The lanes' clock gates hang their 3,500-register trees below leaves of the main tree, and the
# rest of the tree is balanced against them, so the depth to the gates sets the insertion. The
# base's clusters of 20 within 60 um gave 15 to 17 levels on the grade's placements; clusters of up
# to 64 sinks within 200 um, built of the two larger clock buffers, gave 10 to 15 levels and 3.8 to
# 4.7 ns at clock tree synthesis on three placements (run record of the grade).
export CTS_CLUSTER_SIZE     := 64
export CTS_CLUSTER_DIAMETER := 200
export CTS_BUFFERS          := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# Core reset distribution (flow/reset_tree.tcl)
# Trees of leaf clusters of 24 pins within 120 um took the worst recovery check at global route
# from +0.92 ns, after repair had chained buffers across the column, to +3.34 ns.
export RESET_TREE_ROOT := u_rst_core.released$$_DFF_PN0_

# B stepping
# Around the reciprocal unit the held wiring leaves few tracks, and with the flow's reserve on top
# the ECO's global route ran one track over on 11 gcell edges. The held nets already stand in the
# DEF as special wiring, which the router counts, so the ECO takes no further reserve. That left 7
# edges one track over on met1 and met2 beside the spares, which the detailed router is let take;
# its own check must still find no violation.
export BSTEP_LAYER_ADJUSTMENTS := met1 0 met2 0 met3 0 met4 0
export BSTEP_ALLOW_CONGESTION  := 1
