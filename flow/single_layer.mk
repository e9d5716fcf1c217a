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

# The layout picture marks the spares in use
PICTURE_ARGS = --mark '^(spare_c[0-9]+)_' --mark-label 'spare clusters'
