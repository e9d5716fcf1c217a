# Release 2.0 settings, over those of release 1.0

# Floorplan
CORE_UTILIZATION = 65
DIE_AREA_MAX = 35000
MACRO_ARRANGEMENT = columns
MACRO_CHANNEL = 4

# Power grid
PDN_STRAP_PITCH = 12.96

# Placement and scan
PLACE_DENSITY = 0.74
SCAN_BRANCH_ORDER = 1
