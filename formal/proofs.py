"""Proofs of the mutant survivors and their seeded bad mutants."""

ENG_FILES = ["tpmi_pkg.sv", "tpmi_clkgate.sv", "tpmi_eng.sv", "tpmi_eng_chain.sv", "tpmi_eng_norm.sv",
             "tpmi_eng_schur.sv", "tpmi_eng_vround.sv", "tpmi_mult.sv", "tpmi_recip.sv", "tpmi_log2.sv"]
PROJ_FILES = ["tpmi_pkg.sv", "tpmi_clkgate.sv", "tpmi_codebook.sv", "tpmi_proj.sv", "tpmi_proj_adder.sv",
              "tpmi_proj_order.sv"]
EST_FILES = ["tpmi_pkg.sv", "tpmi_clkgate.sv", "tpmi_mult.sv", "tpmi_est.sv", "tpmi_est_accum.sv",
             "tpmi_est_average.sv", "tpmi_est_check.sv", "tpmi_est_conj.sv", "tpmi_est_delay.sv",
             "tpmi_est_ref.sv", "tpmi_est_shape.sv", "tpmi_est_sine.sv", "tpmi_est_table.sv", "tpmi_gram.sv"]
AVERAGE_FILES = ["tpmi_mult.sv", "tpmi_est_average.sv"]
CHBUF_FILES = ["tpmi_pkg.sv", "tpmi_clkgate.sv", "tpmi_sram_256x128.sv", "tpmi_chbuf.sv"]
SCORE_FILES = ["tpmi_pkg.sv", "tpmi_clkgate.sv", "tpmi_rf_64x64.sv", "tpmi_score.sv"]
SCHED_FILES = ["tpmi_pkg.sv", "tpmi_clkgate.sv", "tpmi_sched.sv"]

# clock gate of each macro, by instance in its unit
SCORE_GATES = {f"g_bank[{b}].u_rf.u_macro": "u_gate.u_icg" for b in range(2)}
CHBUF_GATES = {f"g_sram[{r}].u_sram.u_macro": "u_gate.u_icg" for r in range(4)}
LANE_PROBES = ["schur_subtract", "schur_low", "schur_product"]
ENGINE_PROBES = [f"u_eng?1?.u_eng.{port}" for port in ("in_valid", "in_rank_m1")]


def run(name, source, files, top, harness, expect, engine="abc pdr", budget=120, **options):
    return dict(name=name, source=source, files=files, top=top, harness=harness, expect=expect, engine=engine,
                budget=budget, **options)


# release 1.0, engine 1 lane 1, bit 30 of the complement stuck at 1
SCHUR_LINE = "    term_b = subtract ? ~{{2{product[39]}}, product} : {{2{product[39]}}, product};\n"


def schur_stuck(bit):
    return [("tpmi_eng_schur.sv", SCHUR_LINE,
             f"    term_b = subtract ? (~{{{{2{{product[39]}}}}, product}} | (42'd1 << {bit}))"
             " : {{2{product[39]}}, product};\n")]


# release 1.0, the write address loaded under another lane condition
AVERAGE_BLOCK = ("    if (round_valid && round_lane == 3'd7) begin\n"
                 "      wr_addr <= {info_user, info_index};\n")


def average_address(condition):
    return [("tpmi_est_average.sv", AVERAGE_BLOCK,
             f"    if ({condition}) begin\n"
             "      wr_addr <= {info_user, info_index};\n"
             "    end\n"
             "    if (round_valid && round_lane == 3'd7) begin\n")]


# The register files of both banks are one module, so the mutated copy gives
# it a bank number to change bank 1 alone.
RF_BANK = [
    ("tpmi_rf_64x64.sv", "  parameter int DATA_W = 64\n", "  parameter int DATA_W = 64,\n  parameter int BANK = 0\n"),
    ("tpmi_score.sv", "      .DATA_W(SUM_W)\n", "      .DATA_W(SUM_W),\n      .BANK(b)\n"),
]
RF_SURVIVOR = RF_BANK + [("tpmi_rf_64x64.sv", "  assign busy = ren_q | wen_q | read_pending;\n",
                          "  assign busy = (BANK == 1) ? (ren_q | wen_q) : (ren_q | wen_q | read_pending);\n")]
RF_BAD = RF_BANK + [("tpmi_rf_64x64.sv", "    if (read_pending) begin\n",
                     "    if ((BANK == 1) ? ren_q : read_pending) begin\n")]
SCORE_GATE_BAD = [("tpmi_score.sv", "  assign gate_enable = (|res_valid) | busy", "  assign gate_enable = busy")]

# release 1.1, the bank limit loads of the scheduler
SCHED_LINES = {185: "    if (lookup_count == 2'd1 && !bank) begin\n",
               188: "    if (lookup_count == 2'd1 && bank) begin\n"}


def sched_run(number, line, condition, expect="pass"):
    old = SCHED_LINES[line]
    name = f"sched_{number:03d}" + ("_bad" if expect == "fail" else "")
    return run(name, "max_rank", SCHED_FILES, "tpmi_sched", "sched_miter.sv", expect, probes=["rst_tap"],
               gate=[("tpmi_sched.sv", old, f"    if ({condition}) begin\n")], generator=number,
               may_differ=["bank_limit"])


PROOFS = [
    # tpmi_eng_schur line 43, in four steps
    run("eng_dispatch", "rtl", PROJ_FILES + ENG_FILES, "tpmi_dispatch", "eng_dispatch.sv", "pass",
        wiring="dispatch.sv", probes=ENGINE_PROBES, copies=1, budget=600),
    run("eng_dispatch_bad", "rtl", PROJ_FILES + ENG_FILES, "tpmi_dispatch", "eng_dispatch.sv", "fail",
        wiring="dispatch.sv", probes=ENGINE_PROBES, copies=1, budget=900,
        gate=[("tpmi_proj.sv", "      cand_valid[k] = out_valid & cand_ready[k] & !lower_ready;\n",
               "      cand_valid[k] = out_valid & cand_ready[k];\n")]),
    run("eng_dispatch_drift", "rtl", PROJ_FILES + ENG_FILES, "tpmi_dispatch", "eng_dispatch.sv", "fail",
        wiring="dispatch.sv", probes=ENGINE_PROBES, copies=1, budget=900,
        gate=[("tpmi.sv", "      .in_valid(cand_valid[i]),\n", "      .in_valid(cand_valid[0]),\n")]),
    run("proj_zero_entry", "rtl", PROJ_FILES, "tpmi_proj", "proj_zero.sv", "pass", copies=1, budget=300),
    run("proj_zero_entry_cover", "rtl", PROJ_FILES, "tpmi_proj", "proj_zero.sv", "pass", copies=1,
        mode="cover", depth=50, engine="smtbmc yices", budget=900),
    run("eng_lane_zero", "rtl", ENG_FILES, "tpmi_eng", "eng_lane.sv", "pass", copies=1, probes=LANE_PROBES,
        engine="smtbmc yices", depth=44, budget=600),
    run("eng_lane_zero_bad", "rtl", ENG_FILES, "tpmi_eng", "eng_lane.sv", "fail", copies=1, probes=LANE_PROBES,
        engine="smtbmc yices", depth=44, budget=600,
        gate=[("tpmi_eng.sv", "      schur_a_next[1] = v4_1[19:0];\n", "      schur_a_next[1] = v3_1[19:0];\n")]),
    run("schur_lane", "rtl", ["tpmi_eng_schur.sv"], "tpmi_eng_schur", "schur_miter.sv", "pass",
        gate=schur_stuck(30)),
    run("schur_lane_bad", "rtl", ["tpmi_eng_schur.sv"], "tpmi_eng_schur", "schur_miter.sv", "fail",
        gate=schur_stuck(20)),

    # tpmi_est_average line 227, with the channel buffer's use of the address
    run("average_address", "rtl", AVERAGE_FILES, "tpmi_est_average", "average_miter.sv", "pass",
        gate=average_address("round_valid && round_lane != 3'd7"), may_differ=["wr_addr"]),
    run("average_address_bad", "rtl", AVERAGE_FILES, "tpmi_est_average", "average_miter.sv", "fail",
        gate=average_address("round_valid && round_lane == 3'd0"), may_differ=["wr_addr"]),
    run("chbuf_address", "rtl", CHBUF_FILES, "tpmi_chbuf", "chbuf_miter.sv", "pass", clock_enables=CHBUF_GATES),
    run("chbuf_address_bad", "rtl", CHBUF_FILES, "tpmi_chbuf", "chbuf_miter.sv", "fail", clock_enables=CHBUF_GATES,
        gold=[("tpmi_chbuf.sv", "  assign sram_addr = write_valid ? write_addr : rd_addr;\n",
               "  assign sram_addr = write_valid ? wr_addr : rd_addr;\n")],
        gate=[("tpmi_chbuf.sv", "  assign sram_addr = write_valid ? write_addr : rd_addr;\n",
               "  assign sram_addr = write_valid ? wr_addr : rd_addr;\n")]),

    # tpmi_rf_64x64 line 69, in the scorer
    run("rf_read_pending", "rtl", SCORE_FILES, "tpmi_score", "score_miter.sv", "pass", defines=["POWER_UP_RESET"],
        probes=["rst_tap"], clock_enables=SCORE_GATES, gate=RF_SURVIVOR),
    run("rf_read_pending_bad", "rtl", SCORE_FILES, "tpmi_score", "score_miter.sv", "fail",
        defines=["POWER_UP_RESET"], probes=["rst_tap"], clock_enables=SCORE_GATES, gate=RF_BAD),
    run("rf_gate_bad", "rtl", SCORE_FILES, "tpmi_score", "score_miter.sv", "fail", defines=["POWER_UP_RESET"],
        probes=["rst_tap"], clock_enables=SCORE_GATES, gate=SCORE_GATE_BAD),

    # release 1.1, tpmi_sched lines 185 and 188, with the estimator's capture
    sched_run(14, 185, "lookup_count != 2'd1 && !bank"),
    sched_run(15, 185, "lookup_count == 2'd0 && !bank"),
    sched_run(16, 185, "lookup_count == 2'd2 && !bank"),
    sched_run(22, 188, "lookup_count != 2'd1 && bank"),
    sched_run(23, 188, "lookup_count == 2'd0 && bank"),
    sched_run(24, 188, "lookup_count == 2'd2 && bank"),
    sched_run(17, 185, "lookup_count == 2'd1 || !bank", expect="fail"),
    run("est_capture", "max_rank", EST_FILES, "tpmi_est", "est_capture.sv", "pass", copies=1,
        probes=["capture", "stage_user"]),
    run("est_capture_bad", "max_rank", EST_FILES, "tpmi_est", "est_capture.sv", "fail", copies=1,
        probes=["capture", "stage_user"],
        gate=[("tpmi_est_check.sv", "          if (busy[in_user] || pending[in_user]) begin\n",
               "          if (pending[in_user]) begin\n")]),

    # release 1.1, tpmi_score line 356
    run("score_scan_limit", "max_rank", SCORE_FILES, "tpmi_score", "score_miter.sv", "pass", defines=["MAX_RANK"],
        clock_enables=SCORE_GATES, gate=[("tpmi_score.sv", "      scan_limit <= '0;\n", "")], generator=29,
        may_differ=["scan_limit"]),
    run("score_scan_limit_bad", "max_rank", SCORE_FILES, "tpmi_score", "score_miter.sv", "fail",
        defines=["MAX_RANK"], clock_enables=SCORE_GATES,
        gate=[("tpmi_score.sv", "scan_limit <= pending[0] ? bank_limit[1:0] : bank_limit[3:2];",
               "scan_limit <= '0;")], generator=31, may_differ=["scan_limit"]),
]

SCHED_RUNS = ["sched_017_bad", "est_capture", "est_capture_bad"]

SURVIVORS = [
    dict(label="1.0 tpmi_eng_schur:43, bit 30 of the complement stuck at 1 in engine 1 lane 1",
         runs=["eng_dispatch", "eng_dispatch_bad", "eng_dispatch_drift", "proj_zero_entry", "proj_zero_entry_cover", "eng_lane_zero",
               "eng_lane_zero_bad", "schur_lane", "schur_lane_bad"]),
    dict(label="1.0 tpmi_est_average:227, lane-7 compare of wr_addr inverted",
         runs=["average_address", "average_address_bad", "chbuf_address", "chbuf_address_bad"]),
    dict(label="1.0 tpmi_rf_64x64:69, read_pending stuck at 0 in bank 1 busy",
         runs=["rf_read_pending", "rf_read_pending_bad", "rf_gate_bad"]),
    dict(label="1.1 tpmi_sched:185, mutant 014 (!= 2'd1)", assumes="W", runs=["sched_014"] + SCHED_RUNS),
    dict(label="1.1 tpmi_sched:185, mutant 015 (== 2'd0)", assumes="W", runs=["sched_015"] + SCHED_RUNS),
    dict(label="1.1 tpmi_sched:185, mutant 016 (== 2'd2)", assumes="W", runs=["sched_016"] + SCHED_RUNS),
    dict(label="1.1 tpmi_sched:188, mutant 022 (!= 2'd1)", assumes="W", runs=["sched_022"] + SCHED_RUNS),
    dict(label="1.1 tpmi_sched:188, mutant 023 (== 2'd0)", assumes="W", runs=["sched_023"] + SCHED_RUNS),
    dict(label="1.1 tpmi_sched:188, mutant 024 (== 2'd2)", assumes="W", runs=["sched_024"] + SCHED_RUNS),
    dict(label="1.1 tpmi_score:356, mutant 029 (scan_limit reset removed)",
         runs=["score_scan_limit", "score_scan_limit_bad"]),
]
