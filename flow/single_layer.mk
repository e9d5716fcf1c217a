# Release 2.3 settings: a metal-only change on the release 2.2 layout, over
# the settings of release 2.2, which its synthesis and views keep

include flow/spare.mk

# The change starts from the final layout of release 2.2
METAL_ECO_START = build/spare

# The spare cells that the change uses, each with its new connections, and
# the layers that it may route on
METAL_ECO_SCRIPT = flow/single_layer_eco.tcl
METAL_ECO_BOTTOM_LAYER = M1
METAL_ECO_TOP_LAYER = M7
export METAL_ECO_BOTTOM_LAYER METAL_ECO_TOP_LAYER

# The spares as placed in release 2.2, for the spare check, and the GDS
# layers that the change must leave as they are
PLACED_DEF = build/spare/4_place.def
METAL_ECO_HELD = release-2.3

# The paths that the change taps on release 2.2 and those that it adds,
# with the clock pins whose arrivals they compare
NEW_PATHS_START = flow/single_layer_paths_start.txt
NEW_PATHS = flow/single_layer_paths.txt
NEW_PATHS_CLOCKS = u_regs.carrier[1]$$_SDFFE_PP0P_/CLK spare_c02_dff0/CLK u_est.u_shape.max_rank[0]$$_DFFE_PP_/CLK u_regs.s_axi_rdata[4]$$_DFFE_PP_/CLK \
  u_sched.busy_users[0]$$_SDFF_PP0_/CLK u_counters.status[16]$$_SDFF_PP0_/CLK

# The layout picture marks the spares in use, framed by cluster
PICTURE_ARGS = --mark '^(spare_c(?:0[23]|27))_(?:(?<=c02_)(?:dff0|inv0|ao[012]|nor0)|(?<=c03_)(?:nand0|ao0)|(?<=c27_)(?:nand[0-3]|aoi[01]|oai[01]|nor[0-3]|ao[012]))$$' \
  --mark-label 'spares in use'
