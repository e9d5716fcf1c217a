# tpmi flow settings

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
PLACE_SITE = asap7sc7p5t

# Liberty by corner: LVT first, SLVT where timing needs it. The RVT buffers
# only give the ports' driving cell. The macros' views come last.
VT_SS_LIBS = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
VT_FF_LIBS = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
SLOW_LIB_FILES = $(VT_SS_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
FAST_LIB_FILES = $(VT_FF_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MACRO_LIBS)

# Cells kept out of synthesis and repair: the platform's small drives, every
# flop without a scan twin, scan flops (swapped in later), latches, the RVT
# buffers and every clock gate but the one that the gated banks use.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
                 ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *_ASAP7_75t_R
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# Clocks: core_clk period (ps), with axi_clk at twice it
CORE_CLK_PERIOD = 1000

# Synthesis
SYNTH_THREADS ?= 8

# Floorplan
CORE_UTILIZATION = 54
CORE_ASPECT_RATIO = 2.0
MACRO_HALO_PIN_SIDE = 6
MACRO_HALO = 2
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLK_ROUTING_LAYER = M5
MAX_CLK_ROUTING_LAYER = M7
IO_PLACER_H = M4 M6
IO_PLACER_V = M5 M7
TAPCELL_DISTANCE = 25
TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# Power grid
PDN_STRAP_PITCH = 12.96

# Macro pin margins (ps): hold for the repairs and the own check, and the
# setup slack into the macros that hold repair keeps
MACRO_HOLD_MARGIN_PS = 5
MACRO_SETUP_KEEP_PS = 655

# Placement
PLACE_DENSITY = 0.60
NUM_CORES ?= 8
SCAN_CHAINS = 8
