# Flow settings of the 90 MHz grade, beside the shared ones in flow/config.mk and flow/route.mk.
# The floorplan takes the "fast" parameter set of flow/floorplan.py: the base's outline, macros and
# pin ranges, with placement starting at whatever the grade's netlist fills of them.

# Global placement spreads the cells to a little above the grade's starting utilization, as the
# base spreads its 44.8% to 0.45.
export PLACE_DENSITY := 0.48

# Clock tree
# Clusters of up to 64 sinks within 150 um, built of the two larger clock buffers, need three fewer
# levels than the base's 20 within 60 um. On the routed grade the tree's insertion at the slow corner
# is 4.32 to 4.79 ns and its skew 0.47 ns, against 4.78 to 5.56 ns and 0.78 ns in the base (run record
# of the grade).
export CTS_CLUSTER_SIZE     := 64
export CTS_CLUSTER_DIAMETER := 150
export CTS_BUFFERS          := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# Core reset distribution (flow/reset_tree.tcl)
# Trees of leaf clusters of 24 pins within 120 um took the worst recovery check at global route
# from +0.92 ns, after repair had chained buffers across the column, to +3.34 ns.
export RESET_TREE_ROOT := u_rst_core.released$$_DFF_PN0_
