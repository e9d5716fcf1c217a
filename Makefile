# tpmi build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

# Remove a target whose recipe failed, so that a broken session never
# leaves an output that looks up to date
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = flow/tpmi_func.sdc
SHIFT_SDC = flow/tpmi_shift.sdc

include flow/settings.mk
ifdef RELEASE_SETTINGS
include $(RELEASE_SETTINGS)
endif
include tools/tools.mk

export FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL PLACE_SITE
export SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_THREADS
export CORE_UTILIZATION CORE_ASPECT_RATIO MACRO_HALO_PIN_SIDE MACRO_HALO
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
export TAPCELL_DISTANCE TAP_CELL_NAME PDN_STRAP_PITCH PLACE_DENSITY NUM_CORES SCAN_CHAINS
export FUNC_SDC SHIFT_SDC MACRO_HOLD_MARGIN_PS MACRO_SETUP_KEEP_PS
export DIE_AREA_MAX MACRO_ARRANGEMENT MACRO_CHANNEL SCAN_BRANCH_ORDER
export CORE_CLK_PERIOD CORE_SIZE MACRO_PLACES

# Placement starts from the scan swap unless a release adds a stage between
PLACE_START ?= 3_scan
export PLACE_START SPARE_GRID SPARE_MIN_FREE SPARE_NEAREST SPARE_SLVT_UNITS
export POST_GLOBAL_PLACE_TCL POST_STITCH_TCL PRE_CTS_TCL POST_CTS_TCL
PLACE_HOOKS = $(POST_GLOBAL_PLACE_TCL) $(POST_STITCH_TCL)
CTS_HOOKS = $(PRE_CTS_TCL) $(POST_CTS_TCL)

# Synthesis meets the layout's clock unless a trial holds it to another
SYNTH_CLK_PERIOD ?= $(CORE_CLK_PERIOD)

.PHONY: synth floorplan scan place picture check-floorplan test

# Synthesis
synth: $(BUILD)/1_synth/tpmi.v

$(BUILD)/1_synth/tpmi.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/settings.mk $(RELEASE_SETTINGS)
	@mkdir -p $(@D)
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(@D) CORE_CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(SYNTH_CMD) 2>&1 | tee $(@D)/synth.log

# Floorplan, macros, pins, taps and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth/tpmi.v flow/floorplan.tcl flow/pdn.tcl flow/common.tcl $(FUNC_SDC) $(RELEASE_SETTINGS)
	@echo "floorplan: from $<"
	BUILD_DIR=$(BUILD) NETLIST=$< $(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

# Scan flops
scan: $(BUILD)/3_scan.odb

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan_swap.tcl flow/common.tcl $(RELEASE_SETTINGS)
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/3_scan.log

# Spare clusters, for a release that has them
$(BUILD)/3_spare.odb: $(BUILD)/3_scan.odb flow/spares.tcl flow/common.tcl $(RELEASE_SETTINGS)
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/spares.tcl 2>&1 | tee $(BUILD)/3_spare.log

# Placement, chains and placed timing
place: $(BUILD)/4_place.odb

$(BUILD)/4_place.odb: $(BUILD)/$(PLACE_START).odb flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(RELEASE_SETTINGS) $(PLACE_HOOKS)
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/place.tcl 2>&1 | tee $(BUILD)/4_place.log

# OpenROAD for extraction
OPENROAD ?= openroad

# Floorplan and scan targets on the placed design, and the spare clusters
# of a release that has them
PLACED_DEF ?= $(BUILD)/4_place.def
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(PLACED_DEF) \
  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
  --utilization $(CORE_UTILIZATION) $(if $(DIE_AREA_MAX),--die-area-max $(DIE_AREA_MAX)) \
  --pin-halo $(MACRO_HALO_PIN_SIDE) --halo $(MACRO_HALO) \
  --signal-layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
  --clock-layers $(MIN_CLK_ROUTING_LAYER)-$(MAX_CLK_ROUTING_LAYER) \
  $(if $(OUTLINE_LEF),--outline-lef $(OUTLINE_LEF)) $(if $(MACRO_PLACES),--macro-places "$(MACRO_PLACES)") \
  $(if $(SPARE_CLUSTERS),--spares --spare-clusters $(SPARE_CLUSTERS) --spare-reach $(SPARE_REACH) --spare-slvt-units "$(SPARE_SLVT_UNITS)")
check-floorplan: $(BUILD)/4_place.odb
	$(FLOORPLAN_CHECK)

# The spares of the placed design against the final layout: none moved,
# resized or removed
check-spares:
	@if [ -z "$(SPARE_CLUSTERS)" ]; then echo "check-spares: FAIL the release's settings name no spare clusters"; exit 1; fi
	@status=0; $(FLOORPLAN_CHECK) --spare-final $(CHECK_DEF) || status=1; \
	if [ $$status = 0 ]; then echo "check-spares: PASS"; else echo "check-spares: FAIL"; fi; exit $$status

# A metal-only change against the layout it starts from: the supply nets'
# special wiring shape for shape, and the GDS on every layer that the change
# may not use
check-supply:
	@status=0; python3 scripts/supply_compare.py --old $(METAL_ECO_START)/8_final.def --new $(CHECK_DEF) || status=1; \
	if [ $$status = 0 ]; then echo "check-supply: PASS"; else echo "check-supply: FAIL"; fi; exit $$status

check-held-layers:
	@status=0; $(PYTHON_EXE) scripts/gds_xor.py --old $(METAL_ECO_START)/8_final.gds --new $(BUILD)/8_final.gds \
	  --held $(METAL_ECO_HELD) || status=1; \
	if [ $$status = 0 ]; then echo "check-held-layers: PASS"; else echo "check-held-layers: FAIL"; fi; exit $$status

# Model tests, unit tests and the bench script
test:
	@passed=0; failed=0; \
	echo "test: model"; \
	if python3 -m pytest -q model/tests; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	for script in tests/unit/*/run.sh; do \
	  echo "test: $$script"; \
	  if bash $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "test: tests/scripts/run.sh"; \
	if bash tests/scripts/run.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "test: tests/run_bench.sh"; \
	if bash tests/run_bench.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "test: make bench-random-start"; \
	if $(MAKE) --no-print-directory bench-random-start; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bench runs from random start states, with the design's assertions on
bench-random-start:
	SIM_CMD="$(SIM_CMD)" SIM_RANDOM_START="$(SIM_RANDOM_START)" bash tests/run_random_start.sh

.PHONY: bench-random-start

# Print a variable
print-%:
	@echo $($*)

# Clock trees, then timing repair at SS and FF
cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb flow/cts.tcl flow/corners.tcl flow/common.tcl flow/settings.mk $(FUNC_SDC) $(RELEASE_SETTINGS) $(CTS_HOOKS)
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/cts.tcl 2>&1 | tee $(BUILD)/5_cts.log

# Global route with setup repair, then detailed route
route: $(BUILD)/7_route.odb

$(BUILD)/7_route.odb: $(BUILD)/5_cts.odb flow/route.tcl flow/corners.tcl flow/common.tcl $(FUNC_SDC)
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/route.tcl 2>&1 | tee $(BUILD)/7_route.log

# Global route alone, for floorplan trials
groute:
	BUILD_DIR=$(BUILD) ROUTE_GLOBAL_ONLY=1 $(PNR_CMD) flow/route.tcl 2>&1 | tee $(BUILD)/6_groute.log

# ECO on the routed layout for the misses left on the wires as sign-off
# extracts them
EXTRACT = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl
eco: $(BUILD)/7_eco.odb

$(BUILD)/7_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/extract.tcl flow/corners.tcl flow/common.tcl flow/settings.mk $(FUNC_SDC) $(RELEASE_SETTINGS)
	EXTRACT_DEF=$(BUILD)/7_route.def EXTRACT_SPEF=$(BUILD)/7_route.spef $(EXTRACT) 2>&1 | tee $(BUILD)/7_route_extract.log
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/eco.tcl 2>&1 | tee $(BUILD)/7_eco.log

# Fill, final checks, the layout for sign-off and its parasitics
finish: $(BUILD)/8_final.odb

ifdef METAL_ECO_START
# A metal-only change starts from another release's final layout and keeps
# its scan chains and spare list
$(BUILD)/8_final.odb: $(METAL_ECO_START)/8_final.odb $(METAL_ECO_SCRIPT) flow/extract.tcl flow/common.tcl $(RELEASE_SETTINGS)
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD) START_DIR=$(METAL_ECO_START) $(PNR_CMD) $(METAL_ECO_SCRIPT) 2>&1 | tee $(BUILD)/8_final.log
	EXTRACT_DEF=$(BUILD)/8_final.def EXTRACT_SPEF=$(BUILD)/8_final.spef $(EXTRACT) 2>&1 | tee $(BUILD)/8_final_extract.log
	cp $(METAL_ECO_START)/scan_chains.txt $(BUILD)/scan_chains.txt
	{ cat $(METAL_ECO_START)/spares.txt; echo "# Spares that this release uses, each with the net it drives"; cat $(BUILD)/spares_used.txt; } > $(BUILD)/spares.txt
else
$(BUILD)/8_final.odb: $(BUILD)/7_eco.odb flow/finish.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC)
	BUILD_DIR=$(BUILD) $(PNR_CMD) flow/finish.tcl 2>&1 | tee $(BUILD)/8_final.log
	EXTRACT_DEF=$(BUILD)/8_final.def EXTRACT_SPEF=$(BUILD)/8_final.spef $(EXTRACT) 2>&1 | tee $(BUILD)/8_final_extract.log
endif

# GDS of the final layout, merged with the cells' own layouts. The SRAM and
# register file views have no layout and stay black boxes.
PYTHON_EXE ?= python3
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(BUILD)/8_final.gds

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/8_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --allow-empty 'fake(ram|regfile)_.*' -o $@ 2>&1 | tee $(BUILD)/8_final_gds.log

# Hand-off views: GDS, LEF abstract, Liberty, SPEF and timing at each
# corner, netlist and constraints. Each corner is timed in a session of its
# own.
VIEW_CORNERS = ss tt ff
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/tpmi_$(corner).lib) $(BUILD)/views/tpmi_shift.sdc $(BUILD)/views/tpmi.gds \
  $(addprefix $(BUILD)/views/,$(EXTRA_VIEWS))

$(BUILD)/views/tpmi_%.lib: $(BUILD)/8_final.odb flow/views.tcl flow/corners.tcl flow/common.tcl $(FUNC_SDC) $(VIEW_TIMING_TCL)
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD) CORNER=$* VIEW_MODE=func $(PNR_CMD) flow/views.tcl 2>&1 | tee $(BUILD)/views/tpmi_$*.log

# Shift constraints, in a session of their own at SS
$(BUILD)/views/tpmi_shift.sdc: $(BUILD)/8_final.odb flow/views.tcl flow/corners.tcl flow/common.tcl $(SHIFT_SDC)
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD) CORNER=ss VIEW_MODE=shift $(PNR_CMD) flow/views.tcl 2>&1 | tee $(BUILD)/views/tpmi_shift.log

$(BUILD)/views/tpmi.gds: $(BUILD)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The spare list of a release that has spares, as the placement wrote it
$(BUILD)/views/spares.txt: $(BUILD)/8_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/spares.txt $@

# Copy the LEF abstract and the Liberty views into views/ for a commit.
# Sign-off holds the copies equal to the ones make views builds.
COMMITTED_VIEWS = tpmi.lef $(foreach corner,$(VIEW_CORNERS),tpmi_$(corner).lib) $(EXTRA_VIEWS)
VIEWS_DIR ?= views
update-views:
	@mkdir -p $(VIEWS_DIR)
	@for view in $(COMMITTED_VIEWS); do \
	  if [ ! -s $(BUILD)/views/$$view ]; then echo "update-views: FAIL no $(BUILD)/views/$$view, run make views first"; exit 1; fi; \
	  if [ ! $(BUILD)/views/$$view -nt $(BUILD)/8_final.odb ]; then echo "update-views: FAIL $(BUILD)/views/$$view is older than the layout"; exit 1; fi; \
	done
	@for view in $(COMMITTED_VIEWS); do \
	  cp $(BUILD)/views/$$view $(VIEWS_DIR)/$$view || exit 1; \
	  echo "update-views: $(VIEWS_DIR)/$$view"; \
	done

# Layout picture of the final layout for the README. It reads the DEF as
# it stands, so that drawing it never reruns the flow.
LAYOUT_PICTURE ?= runs/tpmi_layout.png
layout-picture: $(LAYOUT_PICTURE)
picture: layout-picture

$(LAYOUT_PICTURE): $(BUILD)/8_final.def flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --def $< \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(PICTURE_ARGS) -o $@

# Sign-off of the six releases, one whole run at a time, and the own
# checks of what sign-off does not measure on each layout, beside that
# release's run. The layouts are built first, LAYOUT_JOBS at a time, each
# at its pinned thread count. Every release must then rebuild to its
# recorded layout, and releases 2.1 to 2.3 must keep release 2.0's abstract.
LAYOUT_JOBS ?= 2
SIGNOFF_RELEASES = own-checks:$(CHECK_DIR):tpmi max-rank-own-checks:build/checks/max_rank:tpmi_max_rank \
  dense-own-checks:$(DENSE_CHECK_DIR):tpmi_dense fast-own-checks:$(FAST_CHECK_DIR):tpmi_fast \
  spare-own-checks:$(SPARE_CHECK_DIR):tpmi_spare single-layer-own-checks:$(SINGLE_LAYER_CHECK_DIR):tpmi_single_layer

signoff:
	$(MAKE) --no-print-directory -j $(LAYOUT_JOBS) signoff-layouts
	@status=0; \
	echo "signoff: releases against their recorded layouts"; \
	sha256sum -c flow/release_layouts.sha256 || status=1; \
	for release in 2_1 2_2 2_3; do \
	  echo "signoff: release $${release/_/.} abstract against release 2.0's"; \
	  cmp views/release_$$release/tpmi.lef views/release_2_0/tpmi.lef && echo "signoff: views/release_$$release/tpmi.lef is release 2.0's" || status=1; \
	done; \
	for release in $(SIGNOFF_RELEASES); do \
	  IFS=: read checks folder config <<< "$$release"; \
	  mkdir -p $$folder; \
	  $(MAKE) --no-print-directory $$checks > $$folder/own-checks.log 2>&1 & \
	  job=$$!; \
	  signoff run signoff/$$config.toml --out build/signoff/$$config || status=1; \
	  wait $$job || status=1; \
	  cat $$folder/own-checks.log; \
	done; \
	exit $$status

.PHONY: cts route eco finish gds views update-views layout-picture signoff

# Own checks
# Each one reads the stage named by CHECK_STAGE and ends with a verdict line.
# The four-state check takes its simulator's command line from SIM_CMD.
CHECK_STAGE ?= 8_final
CHECK_DEF = $(BUILD)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(BUILD)/$(CHECK_STAGE).spef
CHECK_DIR ?= build/checks
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_BENCH ?= tb/tpmi_tb.sv
CHECK_THREADS ?= 4
CHECK_LEFS = $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))
CHECK_CELLS = $(foreach lib,$(filter-out $(MACRO_LIBS),$(SLOW_LIB_FILES)),--liberty $(lib))
CHECK_MODELS = --model tb/cells/icg_model.sv --model tb/cells/fakeram_256x128.sv --model views/fakeregfile_64x64.v
TT_LIB_FILES = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
CHECK_PERIOD_NS = $(shell python3 -c 'print(round($(CORE_CLK_PERIOD) / 1000, 6))')
CHECK_PERIODS = core_clk $(CORE_CLK_PERIOD) axi_clk $(shell python3 -c 'print(round(2 * $(CORE_CLK_PERIOD), 6))')
SPEF_SS ?= $(CHECK_SPEF)
SPEF_TT ?= $(CHECK_SPEF)
SPEF_FF ?= $(CHECK_SPEF)
OWN_CHECKS = check-scan check-xreset check-slvt check-clocks check-idle-power check-liberty check-macro-hold

.PHONY: own-checks $(OWN_CHECKS) worst-paths test-scripts

# The checks run OWN_CHECK_JOBS at a time, each with CHECK_THREADS threads,
# and each prints its log when it ends
OWN_CHECK_JOBS ?= 2
own-checks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(foreach check,$(OWN_CHECKS),$(CHECK_DIR)/$(check).log $(CHECK_DIR)/$(check).status)
	@printf '%s\n' $(OWN_CHECKS) | xargs -P $(OWN_CHECK_JOBS) -I CHECK sh -c \
	  'echo "own-checks: CHECK"; $(MAKE) --no-print-directory CHECK > $(CHECK_DIR)/CHECK.log 2>&1; \
	   echo $$? > $(CHECK_DIR)/CHECK.status; cat $(CHECK_DIR)/CHECK.log' || true
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if [ "$$(cat $(CHECK_DIR)/$$check.status 2>/dev/null)" != 0 ]; then status=1; fi; \
	  if ! grep -q -E "^$$check: (PASS|FAIL)" $(CHECK_DIR)/$$check.log 2>/dev/null; then \
	    echo "$$check: FAIL no verdict in $(CHECK_DIR)/$$check.log"; status=1; \
	  fi; \
	done; \
	echo "own-checks: verdicts"; \
	grep -h -E '^check-[a-z-]+: (PASS|FAIL)' $(foreach check,$(OWN_CHECKS),$(CHECK_DIR)/$(check).log); \
	exit $$status

# Scan shift through every chain
check-scan:
	@python3 scripts/scan_flush.py --def $(CHECK_DEF) --chains $(CHECK_CHAINS) $(CHECK_LEFS) $(CHECK_CELLS) \
	  $(CHECK_MODELS) --work $(CHECK_DIR)/scan --threads $(CHECK_THREADS)

# Control outputs after reset, in four states, on the RTL and on the netlist
check-xreset:
	@if [ -z "$(SIM_CMD)" ]; then echo "check-xreset: FAIL SIM_CMD names no four-state simulator"; exit 1; fi
	@status=0; \
	python3 scripts/x_check.py --simulator "$(SIM_CMD)" --label RTL --files $(RTL_FILES) $(CHECK_MODELS) \
	  --work $(CHECK_DIR)/xreset_rtl || status=1; \
	python3 scripts/x_check.py --simulator "$(SIM_CMD)" --label "$(CHECK_STAGE) netlist" --def $(CHECK_DEF) \
	  $(CHECK_LEFS) $(CHECK_CELLS) $(CHECK_MODELS) --work $(CHECK_DIR)/xreset_netlist || status=1; \
	exit $$status

# SLVT share of the standard cells
check-slvt:
	@python3 scripts/slvt_share.py $(CHECK_DEF)

# Insertion and skew of core_clk at SS, TT and FF
check-clocks:
	@DESIGN=$(CHECK_DEF) LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" SDC_FILE=$(FUNC_SDC) \
	  WORK_DIR=$(CHECK_DIR)/clocks LIBS_SS="$(SLOW_LIB_FILES)" LIBS_TT="$(TT_LIB_FILES)" LIBS_FF="$(FAST_LIB_FILES)" \
	  SPEF_SS=$(SPEF_SS) SPEF_TT=$(SPEF_TT) SPEF_FF=$(SPEF_FF) tclsh scripts/clock_tree.tcl

# Hold margin at the macro inputs at SS and FF, in both modes
MACRO_HOLD = DESIGN=$(CHECK_DEF) LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
  SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) WORK_DIR=$(CHECK_DIR)/macro_hold \
  LIBS_SS="$(SLOW_LIB_FILES)" LIBS_FF="$(FAST_LIB_FILES)" SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) \
  MARGIN_PS=$(MACRO_HOLD_MARGIN_PS) THREADS=$(CHECK_THREADS) tclsh scripts/macro_hold.tcl
check-macro-hold:
	@$(MACRO_HOLD)

# Five worst setup paths at SS and hold paths at FF, from the sessions of
# check-macro-hold, which run again only when an input is newer
worst-paths:
	@REUSE_SESSIONS=1 SESSIONS_ONLY=1 $(MACRO_HOLD)
	@python3 scripts/worst_paths.py $(CHECK_DIR)/macro_hold

# Idle against full-load standard-cell power, from the workload run on the netlist
check-idle-power:
	@python3 scripts/idle_power.py --def $(CHECK_DEF) $(CHECK_LEFS) $(CHECK_CELLS) $(CHECK_MODELS) \
	  --bench $(CHECK_BENCH) --power-liberty $(TT_LIB_FILES) --spef $(SPEF_TT) --sdc $(FUNC_SDC) --period-ns $(CHECK_PERIOD_NS) \
	  --work $(CHECK_DIR)/power --threads $(CHECK_THREADS)

# Liberty views against flat timing of the netlist and parasitics handed off
# with them
CHECK_VIEWS ?= $(BUILD)/views
check-liberty:
	@python3 scripts/liberty_compare.py --netlist $(CHECK_VIEWS)/tpmi.v --sdc $(CHECK_VIEWS)/tpmi_views.sdc --periods "$(CHECK_PERIODS)" \
	  $(foreach corner,ss tt ff,--view $(corner)=$(CHECK_VIEWS)/tpmi_$(corner).lib --spef $(corner)=$(CHECK_VIEWS)/tpmi_$(corner).spef) \
	  --libs ss="$(SLOW_LIB_FILES)" --libs tt="$(TT_LIB_FILES)" --libs ff="$(FAST_LIB_FILES)" \
	  --work $(CHECK_DIR)/liberty --threads $(CHECK_THREADS)

# Tests of the check scripts
test-scripts:
	bash tests/scripts/run.sh

# Release 1.1: the maximum-rank change as a functional patch of the routed
# release 1.0 layout. The patches in eco/ are applied to a copy of the
# frozen sources, which synthesis reads with the release's script and
# settings.
MAX_RANK ?= build/max_rank
MAX_RANK_SRC = $(MAX_RANK)/src
MAX_RANK_PATCHES = $(wildcard eco/max_rank_*.patch)
MAX_RANK_COPIED = rtl model tb tests views design.json
MAX_RANK_RTL = $(addprefix $(MAX_RANK_SRC)/,$(RTL_FILES))
MAX_RANK_INPUTS = $(shell git ls-files rtl model tb tests views design.json 2>/dev/null)

.PHONY: max-rank-src max-rank-synth max-rank-patch max-rank-route max-rank

# The copy's design description, with its sources under the copy's folder
define DESIGN_PATHS
import json, sys
design = json.load(open(sys.argv[1]))
prefix = sys.argv[2]
design['files'] = [prefix + name for name in design['files']]
design['bench']['files'] = [prefix + name for name in design['bench']['files']]
design['bench']['data'] = [prefix + name for name in design['bench']['data']]
design['model'] = prefix + design['model']
json.dump(design, open(sys.argv[3], 'w'), indent=2)
endef
export DESIGN_PATHS

max-rank-src: $(MAX_RANK_SRC)/applied

# The copy is made afresh in a scratch folder and synced by content, so
# that a file keeps its date while its content stays the same.
$(MAX_RANK_SRC)/applied: $(MAX_RANK_PATCHES) $(MAX_RANK_INPUTS)
	rm -rf $(MAX_RANK)/src.new
	mkdir -p $(MAX_RANK)/src.new $(MAX_RANK_SRC)
	cp -r $(MAX_RANK_COPIED) $(MAX_RANK)/src.new/
	rm -rf $(MAX_RANK)/src.new/model/.pytest_cache $(MAX_RANK)/src.new/model/tests/__pycache__ $(MAX_RANK)/src.new/model/tpmi/__pycache__
	for patch in $(MAX_RANK_PATCHES); do \
	  echo "max-rank: applying $$patch"; \
	  patch -d $(MAX_RANK)/src.new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude applied $(MAX_RANK)/src.new/ $(MAX_RANK_SRC)/
	rm -rf $(MAX_RANK)/src.new
	python3 -c "$$DESIGN_PATHS" $(MAX_RANK_SRC)/design.json $(MAX_RANK_SRC)/ $(MAX_RANK)/design.json.new
	cmp -s $(MAX_RANK)/design.json.new $(MAX_RANK)/design.json && rm $(MAX_RANK)/design.json.new || mv $(MAX_RANK)/design.json.new $(MAX_RANK)/design.json
	touch $@

# A digest of the copy's RTL, rewritten only when it changes
$(MAX_RANK)/rtl.sum: $(MAX_RANK_SRC)/applied
	cat $(MAX_RANK_RTL) | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

max-rank-synth: $(MAX_RANK)/1_synth/tpmi.v

$(MAX_RANK)/1_synth/tpmi.v: $(MAX_RANK)/rtl.sum $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	@mkdir -p $(@D)
	RTL_FILES="$(MAX_RANK_RTL)" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(@D) $(SYNTH_CMD) 2>&1 | tee $(@D)/synth.log

# Difference of the release layout's netlist and the new synthesis, as
# cells to add, pins to rewire and cells to drop. The layout's own netlist
# is the reference, since repair restructured some of the synthesized logic.
$(MAX_RANK)/patch.tsv: $(BUILD)/8_final.odb $(MAX_RANK)/1_synth/tpmi.v flow/functional_diff.py
	python3 flow/functional_diff.py --old $(BUILD)/8_final.v --new $(MAX_RANK)/1_synth/tpmi.v \
	  --layout $(BUILD)/8_final.def --liberty $(SLOW_LIB_FILES) -o $@ 2>&1 | tee $(MAX_RANK)/patch.log

# The patch on the release layout: new cells placed, clocked and stitched
max-rank-patch: $(MAX_RANK)/9_patch.odb

# The patched layout's netlist must then match the new netlist everywhere.
PATCH_CHECK = python3 flow/functional_diff.py --new $(MAX_RANK)/1_synth/tpmi.v --liberty $(SLOW_LIB_FILES) --expect-empty
$(MAX_RANK)/9_patch.odb: $(MAX_RANK)/patch.tsv $(BUILD)/8_final.odb flow/functional_patch.tcl flow/functional_common.tcl flow/common.tcl
	BUILD_DIR=$(MAX_RANK) START_DIR=$(BUILD) PATCH=$(MAX_RANK)/patch.tsv $(PNR_CMD) flow/functional_patch.tcl 2>&1 | tee $(MAX_RANK)/9_patch.log
	$(PATCH_CHECK) --old $(MAX_RANK)/9_patch.v --layout $(MAX_RANK)/9_patch.def -o $(MAX_RANK)/9_patch_check.tsv 2>&1 | tee $(MAX_RANK)/9_patch_check.log

# Repair of the patched paths on extracted wires, then fill and the final
# layout of release 1.1 with its parasitics, GDS and netlist
max-rank-route: $(MAX_RANK)/8_final.gds

$(MAX_RANK)/9_repair.odb: $(MAX_RANK)/9_patch.odb flow/functional_repair.tcl flow/functional_common.tcl flow/extract.tcl flow/corners.tcl flow/common.tcl flow/settings.mk $(FUNC_SDC)
	EXTRACT_DEF=$(MAX_RANK)/9_patch.def EXTRACT_SPEF=$(MAX_RANK)/9_patch.spef $(EXTRACT) 2>&1 | tee $(MAX_RANK)/9_patch_extract.log
	BUILD_DIR=$(MAX_RANK) PATCH=$(MAX_RANK)/patch.tsv $(PNR_CMD) flow/functional_repair.tcl 2>&1 | tee $(MAX_RANK)/9_repair.log

$(MAX_RANK)/8_final.odb: $(MAX_RANK)/9_repair.odb flow/functional_finish.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC)
	BUILD_DIR=$(MAX_RANK) $(PNR_CMD) flow/functional_finish.tcl 2>&1 | tee $(MAX_RANK)/8_final.log
	$(PATCH_CHECK) --old $(MAX_RANK)/8_final.v --layout $(MAX_RANK)/8_final.def -o $(MAX_RANK)/8_final_check.tsv 2>&1 | tee $(MAX_RANK)/8_final_check.log
	EXTRACT_DEF=$(MAX_RANK)/8_final.def EXTRACT_SPEF=$(MAX_RANK)/8_final.spef $(EXTRACT) 2>&1 | tee $(MAX_RANK)/8_final_extract.log

$(MAX_RANK)/8_final.gds: $(MAX_RANK)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(MAX_RANK)/8_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --allow-empty 'fake(ram|regfile)_.*' -o $@ 2>&1 | tee $(MAX_RANK)/8_final_gds.log

# Hand-off views of release 1.1, one corner a session as for release 1.0
max-rank-views: $(foreach corner,$(VIEW_CORNERS),$(MAX_RANK)/views/tpmi_$(corner).lib) $(MAX_RANK)/views/tpmi_shift.sdc $(MAX_RANK)/views/tpmi.gds

$(foreach corner,$(VIEW_CORNERS),$(MAX_RANK)/views/tpmi_$(corner).lib): $(MAX_RANK)/views/tpmi_%.lib: $(MAX_RANK)/8_final.odb flow/views.tcl flow/corners.tcl flow/common.tcl $(FUNC_SDC) $(VIEW_TIMING_TCL)
	@mkdir -p $(@D)
	BUILD_DIR=$(MAX_RANK) CORNER=$* VIEW_MODE=func $(PNR_CMD) flow/views.tcl 2>&1 | tee $(MAX_RANK)/views/tpmi_$*.log

$(MAX_RANK)/views/tpmi_shift.sdc: $(MAX_RANK)/8_final.odb flow/views.tcl flow/corners.tcl flow/common.tcl $(SHIFT_SDC)
	@mkdir -p $(@D)
	BUILD_DIR=$(MAX_RANK) CORNER=ss VIEW_MODE=shift $(PNR_CMD) flow/views.tcl 2>&1 | tee $(MAX_RANK)/views/tpmi_shift.log

$(MAX_RANK)/views/tpmi.gds: $(MAX_RANK)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Copy the Liberty views of release 1.1 into views/release_1_1. Its LEF
# abstract must equal release 1.0's, which sign-off checks.
max-rank-update-views:
	@mkdir -p views/release_1_1
	@for corner in $(VIEW_CORNERS); do \
	  built=$(MAX_RANK)/views/tpmi_$$corner.lib; \
	  if [ ! -s $$built ] || [ ! $$built -nt $(MAX_RANK)/8_final.odb ]; then echo "max-rank-update-views: FAIL $$built is missing or older than the layout"; exit 1; fi; \
	  cp $$built views/release_1_1/tpmi_$$corner.lib && echo "max-rank-update-views: views/release_1_1/tpmi_$$corner.lib"; \
	done

# Release 1.1 from the release 1.0 layout
max-rank: max-rank-route max-rank-views

# Sign-off of release 1.1 and the own checks on its layout
MAX_RANK_CHECKS = CHECK_DEF=$(MAX_RANK)/8_final.def CHECK_SPEF=$(MAX_RANK)/8_final.spef \
  CHECK_DIR=build/checks/max_rank CHECK_VIEWS=$(MAX_RANK)/views CHECK_CHAINS=$(MAX_RANK)/scan_chains.txt \
  CHECK_BENCH=$(MAX_RANK_SRC)/tb/tpmi_tb.sv RTL_FILES="$(MAX_RANK_RTL)"
max-rank-signoff: max-rank
	@status=0; \
	signoff run signoff/tpmi_max_rank.toml --out build/signoff/tpmi_max_rank || status=1; \
	$(MAKE) --no-print-directory own-checks $(MAX_RANK_CHECKS) || status=1; \
	exit $$status

max-rank-own-checks:
	$(MAKE) --no-print-directory own-checks $(MAX_RANK_CHECKS)

.PHONY: max-rank-views max-rank-update-views max-rank-signoff max-rank-own-checks

# Model, unit and bench tests of release 1.1, in its copy of the sources
MAX_RANK_UNITS = est sched top
max-rank-test: $(MAX_RANK_SRC)/applied
	@passed=0; failed=0; \
	echo "max-rank-test: model"; \
	if python3 -m pytest -q -p no:cacheprovider $(MAX_RANK_SRC)/model/tests; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	for unit in $(MAX_RANK_UNITS); do \
	  echo "max-rank-test: unit $$unit"; \
	  if BUILD_DIR=$(CURDIR)/$(MAX_RANK)/unit/$$unit bash $(MAX_RANK_SRC)/tests/unit/$$unit/run.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "max-rank-test: bench"; \
	if BUILD_DIR=$(CURDIR)/$(MAX_RANK)/bench bash $(MAX_RANK_SRC)/tests/run_bench.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "max-rank-test: bench from random starts"; \
	if BUILD_DIR=$(CURDIR)/$(MAX_RANK)/random-start SIM_CMD="$(SIM_CMD)" SIM_RANDOM_START="$(SIM_RANDOM_START)" \
	  bash $(MAX_RANK_SRC)/tests/run_random_start.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "max-rank-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: max-rank-test

# Mutants of the RTL lines that the release 1.1 patch adds, on the bench
# runs of the rank limit and the runs axi and workload
max-rank-mutants: $(MAX_RANK_SRC)/applied
	python3 scripts/max_rank_mutants.py --src $(MAX_RANK_SRC) --patch eco/max_rank_rtl.patch \
	  --work $(MAX_RANK)/mutants --jobs $(OWN_CHECK_JOBS)

.PHONY: max-rank-mutants

# Picture of the release 1.1 layout, with the cells that the patch added
max-rank-picture: runs/tpmi_max_rank_layout.png

runs/tpmi_max_rank_layout.png: $(MAX_RANK)/8_final.def flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --def $< --start $(BUILD)/8_final.def \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) -o $@

.PHONY: max-rank-picture

# Release 2.0: the release 1.1 sources in a denser outline, laid out anew
# by the release 1.0 flow with the settings of flow/dense.mk. Each stage
# target of the flow is reached as dense-TARGET in its own build folder.
DENSE ?= build/dense
DENSE_CHECK_DIR ?= build/checks/dense
DENSE_VARS = BUILD=$(DENSE) RELEASE_SETTINGS=flow/dense.mk RTL_FILES="$(MAX_RANK_RTL)" \
  CHECK_DIR=$(DENSE_CHECK_DIR) CHECK_BENCH=$(MAX_RANK_SRC)/tb/tpmi_tb.sv VIEWS_DIR=views/release_2_0 \
  LAYOUT_PICTURE=runs/tpmi_dense_layout.png

dense-%: $(MAX_RANK_SRC)/applied
	@$(MAKE) --no-print-directory $(DENSE_VARS) $*

# Release 2.1: the 1.2 GHz grade of release 2.0, laid out anew in its
# outline with the settings of flow/fast.mk, as fast-TARGET
FAST ?= build/fast
FAST_CHECK_DIR ?= build/checks/fast
FAST_VARS = BUILD=$(FAST) RELEASE_SETTINGS=flow/fast.mk RTL_FILES="$(MAX_RANK_RTL)" \
  CHECK_DIR=$(FAST_CHECK_DIR) CHECK_BENCH=$(MAX_RANK_SRC)/tb/tpmi_tb.sv VIEWS_DIR=views/release_2_1 \
  LAYOUT_PICTURE=runs/tpmi_fast_layout.png

fast-%: $(MAX_RANK_SRC)/applied
	@$(MAKE) --no-print-directory $(FAST_VARS) $*

# Release 2.2: release 2.1 with spare clusters in its base layers, laid out
# anew in the same outline with the settings of flow/spare.mk, as
# spare-TARGET. Its own checks add the spares' check against the final layout.
SPARE ?= build/spare
SPARE_CHECK_DIR ?= build/checks/spare
SPARE_VARS = BUILD=$(SPARE) RELEASE_SETTINGS=flow/spare.mk RTL_FILES="$(MAX_RANK_RTL)" \
  CHECK_DIR=$(SPARE_CHECK_DIR) CHECK_BENCH=$(MAX_RANK_SRC)/tb/tpmi_tb.sv VIEWS_DIR=views/release_2_2 \
  LAYOUT_PICTURE=runs/tpmi_spare_layout.png OWN_CHECKS="$(OWN_CHECKS) check-spares"

spare-%: $(MAX_RANK_SRC)/applied
	@$(MAKE) --no-print-directory $(SPARE_VARS) $*

# The grade's design description: release 1.1's at the grade's clocks, so
# that its bench runs at the grade's period
define GRADE_CLOCKS
import json, sys
design = json.load(open(sys.argv[1]))
period = float(sys.argv[2]) / 1000
for clock in design['clocks']:
    scale = 2 if clock['port'] == 'axi_clk' else 1
    clock['period_ns'] = clock['target_ns'] = round(scale * period, 4)
json.dump(design, open(sys.argv[3], 'w'), indent=2)
endef
export GRADE_CLOCKS

grade-design: $(BUILD)/design.json

$(BUILD)/design.json: $(MAX_RANK_SRC)/applied $(RELEASE_SETTINGS)
	@mkdir -p $(@D)
	python3 -c "$$GRADE_CLOCKS" $(MAX_RANK)/design.json $(CORE_CLK_PERIOD) $@

.PHONY: grade-design

# Failing setup endpoints of a stage by unit, at SS on placement parasitics
TIMING_STAGE ?= 4_place
stage-timing:
	BUILD_DIR=$(BUILD) STAGE=$(TIMING_STAGE) WORK_DIR=$(BUILD)/timing/$(TIMING_STAGE) $(PNR_CMD) scripts/stage_timing.tcl
	python3 scripts/stage_timing.py $(BUILD)/timing/$(TIMING_STAGE)

# Setup room by unit on the final layout at SS, extracted: endpoints under
# each of the bounds that a metal-only change would spend
SLACK_BANDS ?= 30 60 90 120
unit-slack:
	BUILD_DIR=$(BUILD) STAGE=8_final SPEF=$(BUILD)/8_final.spef SLACK_MAX=$(lastword $(SLACK_BANDS)) \
	  WORK_DIR=$(BUILD)/timing/unit_slack $(PNR_CMD) scripts/stage_timing.tcl
	python3 scripts/stage_timing.py $(BUILD)/timing/unit_slack --bands $(SLACK_BANDS)

.PHONY: stage-timing unit-slack

# Clock arrivals of the spare flops against their units' registers, at SS
# and FF on the final layout
unit-arrivals:
	@for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	  CORNER=$$corner LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" LIB_FILES="$$libs" DESIGN=$(CHECK_DEF) \
	    SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(CHECK_SPEF) SPARES=$(BUILD)/spares.txt \
	    $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/unit_arrivals.tcl 2>&1 \
	    | grep '^unit arrivals' || exit 1; \
	done

.PHONY: unit-arrivals

# Proofs of the mutant survivors
include formal/formal.mk

# Release 2.3: a single-layer limit in CTRL, as a metal-only change on the
# release 2.2 layout. Its patches apply after release 1.1's, to a copy of
# the release 1.1 copy.
SINGLE_LAYER ?= build/single_layer
SINGLE_LAYER_SRC = $(SINGLE_LAYER)/src
SINGLE_LAYER_PATCHES = eco/single_layer_model.patch eco/single_layer_rtl.patch eco/single_layer_tb.patch \
  eco/status_busy_rtl.patch eco/status_busy_tb.patch
SINGLE_LAYER_RTL = $(addprefix $(SINGLE_LAYER_SRC)/,$(RTL_FILES))

single-layer-src: $(SINGLE_LAYER_SRC)/applied

$(SINGLE_LAYER_SRC)/applied: $(SINGLE_LAYER_PATCHES) $(MAX_RANK_SRC)/applied
	rm -rf $(SINGLE_LAYER)/src.new
	mkdir -p $(SINGLE_LAYER)/src.new $(SINGLE_LAYER_SRC)
	rsync -r --exclude applied $(MAX_RANK_SRC)/ $(SINGLE_LAYER)/src.new/
	for patch in $(SINGLE_LAYER_PATCHES); do \
	  echo "single-layer: applying $$patch"; \
	  patch -d $(SINGLE_LAYER)/src.new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude applied $(SINGLE_LAYER)/src.new/ $(SINGLE_LAYER_SRC)/
	rm -rf $(SINGLE_LAYER)/src.new
	python3 -c "$$DESIGN_PATHS" $(SINGLE_LAYER_SRC)/design.json $(SINGLE_LAYER_SRC)/ $(SINGLE_LAYER)/rtl_design.json.new
	python3 -c "$$GRADE_CLOCKS" $(SINGLE_LAYER)/rtl_design.json.new 833.3 $(SINGLE_LAYER)/design.json.new
	rm $(SINGLE_LAYER)/rtl_design.json.new
	cmp -s $(SINGLE_LAYER)/design.json.new $(SINGLE_LAYER)/design.json && rm $(SINGLE_LAYER)/design.json.new || mv $(SINGLE_LAYER)/design.json.new $(SINGLE_LAYER)/design.json
	touch $@

.PHONY: single-layer-src

# Model, unit and bench tests of release 2.3, in its copy of the sources
SINGLE_LAYER_UNITS = est sched top
single-layer-test: $(SINGLE_LAYER_SRC)/applied
	@passed=0; failed=0; \
	echo "single-layer-test: model"; \
	if python3 -m pytest -q -p no:cacheprovider $(SINGLE_LAYER_SRC)/model/tests; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	for unit in $(SINGLE_LAYER_UNITS); do \
	  echo "single-layer-test: unit $$unit"; \
	  if BUILD_DIR=$(CURDIR)/$(SINGLE_LAYER)/unit/$$unit bash $(SINGLE_LAYER_SRC)/tests/unit/$$unit/run.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "single-layer-test: bench"; \
	if BUILD_DIR=$(CURDIR)/$(SINGLE_LAYER)/bench bash $(SINGLE_LAYER_SRC)/tests/run_bench.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "single-layer-test: bench from random starts"; \
	if BUILD_DIR=$(CURDIR)/$(SINGLE_LAYER)/random-start SIM_CMD="$(SIM_CMD)" SIM_RANDOM_START="$(SIM_RANDOM_START)" \
	  bash $(SINGLE_LAYER_SRC)/tests/run_random_start.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "single-layer-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: single-layer-test

# Layout of release 2.3: the metal-only change on the release 2.2 layout,
# as single-layer-TARGET in its own build folder. The release 2.2 layout is
# brought up to date first, under its own settings.
SINGLE_LAYER_CHECK_DIR ?= build/checks/single_layer
SINGLE_LAYER_VARS = BUILD=$(SINGLE_LAYER) RELEASE_SETTINGS=flow/single_layer.mk RTL_FILES="$(SINGLE_LAYER_RTL)" \
  CHECK_DIR=$(SINGLE_LAYER_CHECK_DIR) CHECK_BENCH=$(SINGLE_LAYER_SRC)/tb/tpmi_tb.sv VIEWS_DIR=views/release_2_3 \
  LAYOUT_PICTURE=runs/tpmi_single_layer_layout.png OWN_CHECKS="$(OWN_CHECKS) check-spares check-supply check-held-layers"

single-layer-synth: $(SINGLE_LAYER_SRC)/applied
	@$(MAKE) --no-print-directory $(SINGLE_LAYER_VARS) synth

single-layer-%: $(SINGLE_LAYER_SRC)/applied
	@$(MAKE) --no-print-directory $(SPARE_VARS) finish
	@$(MAKE) --no-print-directory $(SINGLE_LAYER_VARS) $*

.PHONY: single-layer-synth

# Mutants of the release 2.3 RTL lines against the single-layer runs
single-layer-mutants: $(SINGLE_LAYER_SRC)/applied
	python3 scripts/max_rank_mutants.py --src $(SINGLE_LAYER_SRC) --patch eco/single_layer_rtl.patch \
	  --runs single_layer axi workload --work $(SINGLE_LAYER)/mutants --jobs 4
	python3 scripts/max_rank_mutants.py --src $(SINGLE_LAYER_SRC) --patch eco/status_busy_rtl.patch \
	  --runs single_layer axi workload --work $(SINGLE_LAYER)/status_mutants --jobs 4

.PHONY: single-layer-mutants

# The layouts of the six releases, each release's stages in one make of its
# own, so that two releases build side by side and no two makes share a
# build folder. It stands after the release folders' definitions, which its
# prerequisites name. Release 2.3 starts from release 2.2's layout; its
# own RTL is synthesized too, since sign-off's size, equivalence and
# gate-level simulation read that netlist.
signoff-layouts: $(BUILD)/8_final.gds views max-rank signoff-layout-dense signoff-layout-fast \
  signoff-layout-spare signoff-layout-single-layer

signoff-layout-dense: $(MAX_RANK_SRC)/applied
	@$(MAKE) --no-print-directory $(DENSE_VARS) gds views
signoff-layout-fast: $(MAX_RANK_SRC)/applied
	@$(MAKE) --no-print-directory $(FAST_VARS) gds views grade-design
signoff-layout-spare: $(MAX_RANK_SRC)/applied
	@$(MAKE) --no-print-directory $(SPARE_VARS) gds views grade-design
signoff-layout-single-layer: signoff-layout-spare $(SINGLE_LAYER_SRC)/applied
	@$(MAKE) --no-print-directory $(SINGLE_LAYER_VARS) synth gds views

.PHONY: signoff-layouts signoff-layout-dense signoff-layout-fast signoff-layout-spare signoff-layout-single-layer

# Setup and hold of the paths that a metal-only change adds or taps, at SS
# and FF in both modes, one session each: on the layout that the change
# starts from (PATHS_STAGE=start) or on the changed one
PATHS_STAGE ?= final
NEW_PATHS_DIR = $(BUILD)/timing/new_paths_$(PATHS_STAGE)
new-paths:
	@mkdir -p $(NEW_PATHS_DIR)
	@if [ "$(PATHS_STAGE)" = start ]; then dir=$(METAL_ECO_START); list=$(NEW_PATHS_START); else dir=$(BUILD); list=$(NEW_PATHS); fi; \
	for corner in ss ff; do for mode in func shift; do \
	  if [ $$corner = ss ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	  CORNER=$$corner MODE=$$mode LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" LIB_FILES="$$libs" \
	    DESIGN=$$dir/8_final.def SDC_FILE=flow/tpmi_$$mode.sdc SPEF_FILE=$$dir/8_final.spef PATH_LIST=$$list \
	    CLOCK_PINS='$(NEW_PATHS_CLOCKS)' $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/new_paths.tcl \
	    > $(NEW_PATHS_DIR)/$$corner-$$mode.log 2>&1 & \
	done; done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^new paths:' $(NEW_PATHS_DIR)/*.log; \
	for log in $(NEW_PATHS_DIR)/*.log; do grep -q '^new paths: [0-9]* checks read' $$log || { echo "new-paths: FAIL $$log has no end"; status=1; }; done; \
	exit $$status

.PHONY: new-paths

# Setup and hold of the paths between the two clocks at SS and FF in func
# mode, read in each release's own sign-off timing sessions, six at a time.
# SIGNOFF_OUT holds the sign-off folders; each session runs as sign-off
# wrote it and rewrites its own reports.
SIGNOFF_OUT ?= build/signoff
CROSS_CLOCK_CONFIGS ?= tpmi tpmi_max_rank tpmi_dense tpmi_fast tpmi_spare tpmi_single_layer
cross-clock-slack:
	@status=0; \
	for config in $(CROSS_CLOCK_CONFIGS); do for corner in SS FF; do \
	  [ -f $(SIGNOFF_OUT)/$$config/timing/func/$$corner/sta.tcl ] && echo $$config $$corner; \
	done; done | xargs -r -P 6 -n 2 sh -c 'cd $(SIGNOFF_OUT)/$$0/timing/func/$$1 && \
	  STA_SCRIPT=$$PWD/sta.tcl LABEL=$$0-$$1 $(OPENROAD) -no_splash -no_init -threads 1 -exit $(CURDIR)/scripts/cross_clock_slack.tcl \
	  > cross_clock.log 2>&1' || status=1; \
	for config in $(CROSS_CLOCK_CONFIGS); do for corner in SS FF; do \
	  log=$(SIGNOFF_OUT)/$$config/timing/func/$$corner/cross_clock.log; \
	  grep -h '^cross clock:' $$log 2>/dev/null; \
	  grep -q '^cross clock: .* 4 of 4 checks read' $$log 2>/dev/null || { echo "cross-clock-slack: FAIL $$log is missing or incomplete"; status=1; }; \
	done; done; \
	exit $$status

.PHONY: cross-clock-slack
