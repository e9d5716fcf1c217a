# tpmi build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = flow/tpmi_func.sdc
SHIFT_SDC = flow/tpmi_shift.sdc

include flow/settings.mk
include tools/tools.mk

export FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL PLACE_SITE
export SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_THREADS
export CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_HALO_PIN_SIDE MACRO_HALO
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
export TAPCELL_DISTANCE TAP_CELL_NAME PDN_STRAP_PITCH PLACE_DENSITY NUM_CORES SCAN_CHAINS
export FUNC_SDC SHIFT_SDC

.PHONY: synth floorplan scan place picture check-floorplan test

# Synthesis
synth: $(BUILD)/1_synth/tpmi.v

$(BUILD)/1_synth/tpmi.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	@mkdir -p $(@D)
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(@D) $(SYNTH_CMD) 2>&1 | tee $(@D)/synth.log

# Floorplan, macros, pins, taps and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth/tpmi.v flow/floorplan.tcl flow/pdn.tcl flow/common.tcl $(FUNC_SDC)
	@echo "floorplan: from $<"
	BUILD_DIR=$(BUILD) NETLIST=$< $(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

# Scan flops
scan: $(BUILD)/3_scan.odb

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan_swap.tcl flow/common.tcl
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/3_scan.log

# Placement, chains and placed timing
place: $(BUILD)/4_place.odb

$(BUILD)/4_place.odb: $(BUILD)/3_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/common.tcl
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/place.tcl 2>&1 | tee $(BUILD)/4_place.log

# Layout picture of the placed design
OPENROAD ?= openroad
picture: $(BUILD)/4_place.png

$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/4_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tail -3

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/4_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/4_place.def \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  --utilization $(CORE_UTILIZATION) --pin-halo $(MACRO_HALO_PIN_SIDE) --halo $(MACRO_HALO) \
	  --signal-layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
	  --clock-layers $(MIN_CLK_ROUTING_LAYER)-$(MAX_CLK_ROUTING_LAYER)

# Model tests, unit tests and the bench script
test:
	@passed=0; failed=0; \
	echo "test: model"; \
	if python3 -m pytest -q model/tests; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	for script in tests/unit/*/run.sh; do \
	  echo "test: $$script"; \
	  if bash $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if [ -e tests/run_bench.sh ]; then \
	  echo "test: tests/run_bench.sh"; \
	  if bash tests/run_bench.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	fi; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Print a variable
print-%:
	@echo $($*)
