# Release 2.1 settings, over those of releases 1.0 and 2.0

include flow/dense.mk

# Clocks
CORE_CLK_PERIOD = 833.3

# Floorplan: the core and macro places of release 2.0, so that the grade
# keeps its outline and LEF abstract, which the floorplan check compares
OUTLINE_LEF = views/release_2_0/tpmi.lef
CORE_SIZE = 260.118 130.140
MACRO_PLACES = u_chbuf.g_sram[0].u_sram.u_macro 28.026 47.184 R0 \
               u_chbuf.g_sram[1].u_sram.u_macro 44.746 47.184 MY \
               u_chbuf.g_sram[2].u_sram.u_macro 101.358 47.184 R0 \
               u_chbuf.g_sram[3].u_sram.u_macro 118.078 47.184 MY \
               u_score.g_bank[0].u_rf.u_macro 236.844 103.200 R0 \
               u_score.g_bank[1].u_rf.u_macro 236.844 71.184 R0

# Macro pin margins: the same 315 ps of setup path into the macros as at 1 GHz
MACRO_SETUP_KEEP_PS = 488
