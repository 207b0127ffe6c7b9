# Flow settings of the compact derivative, beside the shared ones in flow/config.mk and
# flow/route.mk. The floorplan takes the "compact" parameter set of flow/floorplan.py.
#
# The outline is the 56% trial of the outline trials' run record: the largest die under the
# locked area bound at the macro rows' height, and the one trial whose global route came close to
# none over. 58% and 60% overflowed on 46 and 25 edges.

# Global placement spreads the cells to this density. The derivative starts at 55.7% of the
# placeable area, so it spreads them to a little above that, as the base spreads its 44.8% to 0.45.
export PLACE_DENSITY := 0.58

# The derivative's final global route leaves a few gcell edges one track over the adjusted
# capacity, all in the centre of the logic column where the Cholesky, covariance and lane units
# meet, and every one with physical tracks free (the router's GRT-9010). No edge is over its
# physical tracks. The spreading rounds move the cells around them but not the wires that pass
# through, and a smaller met3 reserve gave nine (outline trials' run record). Release 1.1's netlist
# left four. The mended stream ports' netlist starts at 55.8% in the same outline and left seven,
# which detailed routing finished with no violation in 19 s, so the limit is eight.
export GRT_OVERFLOW_LIMIT := 8

# B stepping. The spare MUX2 that ORs the flag into the interrupt status register stands 22 um
# from the register's next-state gate (an a21boi_0) here, against 8 um in the base. With that
# gate driving the MUX2's select and A1, as in the base's B stepping, its output slew reached
# 0.89 ns at the slow corner against the 0.75 ns limit. The flag's set term, which arrives on a
# spare inv_4, takes the select and A1 instead, and the weak gate drives A0 alone.
export BSTEP_FLAG_SELECT := flag

# Pins
# The derivative keeps release 1.1's pin shapes and positions, as its outline is held.
export PIN_MAP := flow/pins_compact.tsv
