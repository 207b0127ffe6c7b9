# Flow settings of the compact derivative, beside the shared ones in flow/config.mk and
# flow/route.mk. The floorplan takes the "compact" parameter set of flow/floorplan.py.
#
# The outline is the 56% trial of the outline trials' run record: the largest die under the
# locked area bound at the macro rows' height, and the one trial whose global route came close to
# none over. 58% and 60% overflowed on 46 and 25 edges.

# Global placement spreads the cells to this density. The derivative starts at 55.7% of the
# placeable area, so it spreads them to a little above that, as the base spreads its 44.8% to 0.45.
export PLACE_DENSITY := 0.58

# Pins
# The derivative keeps release 1.1's pin shapes and positions, as its outline is held.
export PIN_MAP := flow/pins_compact.tsv
