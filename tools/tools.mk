# Tools of the tpmi flow

# Synthesis: a Tcl script, with its settings in the environment
SYNTH = gatesyn
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# Place and route, in OpenROAD's command language
PNR = laypnr
PNR_CMD = $(PNR) -no_init -no_splash -threads $(NUM_CORES) -exit

# Options of the router's own that the layout stages pass through: a skew
# limit (ps) and a leaf slew aim for the clock trees, and hold repair that
# pads only the ends that miss
export CTS_ARGS = -max_skew 40 -max_slew 60
export HOLD_REPAIR_ARGS = -hold_missed_only

# Router settings that the timing views are written under
export VIEW_TIMING_TCL = tools/view_timing.tcl

# Simulation
SIM = poppy

# Equivalence
EQUIV = eqcheck

# Equivalence of the placed netlist with the RTL. The reference leaves out
# scan_out, which the RTL ties low, and the proof holds scan_en at 0. The
# checker wants its inputs one folder below its real working folder. The
# same proof serves another layout stage or release through the EQUIV_
# variables.
EQUIV_BUILD ?= $(BUILD)
EQUIV_STAGE ?= 4_place
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_DIR ?= $(EQUIV_BUILD)/equiv
comma = ,
empty =
space = $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))

.PHONY: equiv
equiv: $(EQUIV_BUILD)/$(EQUIV_STAGE).odb
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the reference from $(words $(EQUIV_RTL)) RTL files"
	$(SYNTH) ref --top tpmi $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) 2>&1 | tee $(EQUIV_DIR)/ref.log
	@echo "equiv: writing the netlist of $(EQUIV_STAGE)"
	BUILD_DIR=$(EQUIV_BUILD) STAGE=$(EQUIV_STAGE) NETLIST_OUT=$(EQUIV_DIR)/in/net.v $(PNR_CMD) flow/netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log
	cp -r $(EQUIV_BUILD)/1_synth/hints $(EQUIV_DIR)/in/hints
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tpmi'" \
	  "verilog_design2_top: 'tpmi'" \
	  "liberty_files: [$(EQUIV_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'axi_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 1500" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving the netlist of $(EQUIV_STAGE) equal to the RTL"
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml
	@echo "equiv: passed"

# Four-state simulation of the reset check
SIM_CMD = $(SIM) sim --seed 1

# Bench runs of make bench-random-start: the bench's time unit, and a
# two-state start of the design from random flop values, numbered by {seed}
SIM_RANDOM_START = --timescale 1ns/1ps --two-state=random:{seed} --two-state-module tpmi
