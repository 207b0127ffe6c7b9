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
# rest of the tree is balanced against them, so the depth to the gates sets the insertion, and it
# moves by up to five levels between placements of the same netlist. The base's clusters of 20
# within 60 um gave 15 to 18 levels and up to 5.6 ns at clock tree synthesis on the grade's
# placements. Clusters of up to 40 sinks within 150 um, built of the largest clock buffer alone,
# gave 14 levels and 4.0 to 4.4 ns on the final placement. Larger clusters of 64 within 200 um were
# shallower on some placements but left 208 ps of clock slew at tt in sign-off, over its 150 ps, so
# the builder holds the register pins to 0.22 ns at ss (177 ps at ss at the tree stage).
export CTS_CLUSTER_SIZE     := 40
export CTS_CLUSTER_DIAMETER := 150
export CTS_BUFFERS          := sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SINK_SLEW    := 0.22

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

# Spares
# The grade's table stage lies in its tightest routing area. With the pivot groups 15 um apart there,
# the B stepping's router left out five spare cells, the plan took spares up to 173 um away, and the
# tapped pivot nets reached 1.00 ns of slew against 0.75 ns. With the groups 22.5 um apart it left
# out eight, six of them of the same group, and met every limit. The wider spacing is kept for that
# result; the layouts do not show that the spacing was the cause.
export SPARE_PIVOT_REACH := 45
