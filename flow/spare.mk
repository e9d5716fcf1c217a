# Release 2.2 settings, over those of release 2.1: spare clusters for
# metal-only changes in the 1.2 GHz grade

include flow/fast.mk

# Spare stage between the scan swap and placement
PLACE_START = 3_spare

# Clusters on a grid of 13 x 6 cells over the core, about 20 x 21.7 um; a
# grid cell with under a quarter of its area in free rows gets none
SPARE_GRID = 13 6
SPARE_MIN_FREE = 0.25

# Each spare flop hangs on the gate of the unit with most of the 16 placed
# flops nearest its cluster, and the clusters over these units take SLVT
# twins of their gates
SPARE_NEAREST = 16
SPARE_SLVT_UNITS = u_eng[0].u_eng u_eng[1].u_eng u_gram

# Hooks of the placement and clock-tree stages: clocks and twins after
# global placement, spares kept from repair once stitched, flops freed for
# the tree builder and kept again after it
POST_GLOBAL_PLACE_TCL = flow/spare_clocks.tcl
POST_STITCH_TCL = flow/spare_touch.tcl
PRE_CTS_TCL = flow/spare_free.tcl
POST_CTS_TCL = flow/spare_touch.tcl

# Floorplan check of the spares: cluster count and the largest distance (um)
# from a row point to the nearest cluster
SPARE_CLUSTERS = 62
SPARE_REACH = 16

# The layout picture frames each cluster
PICTURE_ARGS = --mark '^(spare_c[0-9]+)_' --mark-label 'spare clusters'

# The spare list goes with the views
EXTRA_VIEWS = spares.txt
