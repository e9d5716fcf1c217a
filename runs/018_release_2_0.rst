Release 2.0
===========

The release run of 2.0 rebuilt the three releases from a fresh clone of
commit 116f259 with an empty build folder, at 8 threads for the layout
stages, in one uninterrupted ``make signoff``, and then ran ``signoff run
signoff/tpmi_dense.toml --release``. The clone's build folder started
empty, so synthesis, the release 1.1 patch and the release 2.0 layout were
all made anew.

``make signoff`` first held the two earlier layouts to their recorded
hashes, and both came out byte for byte:

.. code-block:: text

   signoff: releases 1.0 and 1.1 against their recorded layouts
   build/flow/8_final.def: OK
   build/max_rank/8_final.def: OK

The same check failed, as it should, on a copy of the release 1.1 DEF with
one word of its header changed (``build/max_rank/8_final.def: FAILED``,
exit 1). The three whole sign-off runs and the own checks beside each
ended:

.. code-block:: text

   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_max_rank: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tpmi_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   release run: make signoff exit 0 at 2026-12-21T23:19:25Z

Beside each whole run, all eight own-check verdicts of that release's
layout were PASS. Those of release 2.0 were:

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1641 to 3259 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 6.2% of 97272 cells (limit 32%)
   check-clocks: PASS insertion 277.8 ps, skew 37.9 ps over 22815 sinks of core_clk (limits 350 and 80 ps), by corner ss 278/38, tt 203/28, ff 164/27
   check-idle-power: PASS idle 0.784 mW is 3.8% of full load 20.833 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 5.4 ps at func FF (u_chbuf.g_sram[0].u_sram.u_macro/wd_in[92]), margin 5 ps, 0 of 618 inputs under it there

Those of releases 1.0 and 1.1 gave the figures of runs 013 and 015.

The release run of release 2.0 then printed:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   release run: release exit 0 at 2026-12-21T23:36:21Z

This closes the gap of run 015, where release 1.1 passed only after a
rebuild in the same clone. Release 2.0's layout is byte for byte that of
run 017 (DEF sha256 ``7b4cef319cde``), its figures equal those of run 017,
and its four committed views equal the ones the run wrote. The whole of
``make signoff`` took 89 minutes and the release run 17 more.

Before and after
----------------

Release 1.1 figures come from run 015 and release 2.0 figures from this
run. Global-route usage is that of the first global route, with the
capacity derated by 25%; release 1.1 kept release 1.0's routes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 015)
     - Release 2.0 (run 018)
   * - Die (um), area
     - 287.55 x 145.26, 41,769.5 um2
     - 262.28 x 132.30, 34,699.4 um2
   * - Core (um), area
     - 285.39 x 143.10, 40,839.3 um2
     - 260.12 x 130.14, 33,851.8 um2
   * - Utilization at the floorplan / final (sign-off)
     - 54.5% / 56.2%
     - 64.7% / 67.0%
   * - Global-route usage M2 / M3 / M4 (%)
     - 14.7 / 20.3 / 28.5
     - 16.5 / 23.7 / 32.0
   * - Global-route usage M5 / M6 / M7 (%)
     - 11.4 / 27.2 / 10.3
     - 13.8 / 32.0 / 13.0
   * - Global-route usage in all, overflow
     - 18.8%, none
     - 21.9%, none
   * - WNS / TNS at SS
     - +38.0 ps / 0
     - +34.8 ps / 0
   * - Hold at SS / FF
     - +3.8 / +1.0 ps
     - +4.4 / +1.1 ps
   * - Hold at the macro inputs, SS / FF
     - +57.1 / +5.6 ps
     - +65.5 / +5.4 ps
   * - ``core_clk`` insertion SS / TT / FF
     - 296.1 / 220.8 / 180.8 ps
     - 277.8 / 203.3 / 163.8 ps
   * - ``core_clk`` skew SS / TT / FF
     - 42.4 / 39.4 / 39.5 ps
     - 37.9 / 28.4 / 26.7 ps
   * - Static drop VDD / VSS
     - 1.86% / 1.77%
     - 1.86% / 1.77%
   * - Power at TT, idle share
     - 54.20 mW, 3.7%
     - 53.94 mW, 3.8%
   * - Placed cells
     - 99,680
     - 97,272
   * - Hold buffers
     - 5,130 (5,121 of release 1.0, 9 of the patch)
     - 3,277
   * - Scan chains 0 to 6 / 7 (flops)
     - 3,251 to 3,289 / 1,641
     - 3,258 or 3,259 / 1,641
   * - Wire length (sign-off)
     - 590,269 um
     - 543,382 um

Worst paths of release 2.0
--------------------------

From ``make dense-worst-paths`` on the sessions of ``check-macro-hold``:

.. code-block:: text

   Setup at SS, 5 worst paths of modes func, shift
   Mode  Startpoint                                      Endpoint                                                     Slack (ps)  Limit
   ----  ----------------------------------------------  -----------------------------------------------------------  ----------  ---------------------------------------------
   func  u_eng[1].u_eng.schur_b[71]$_DFFE_PP_            u_eng[1].u_eng.g_schur[3].u_mult.high_product[28]$_DFF_P_/D  34.8        30 cells, largest SDFHx1_ASAP7_75t_SL 63.8 ps
   func  u_eng[0].u_eng.u_recip.operand_b[4]$_DFFE_PP_   u_eng[0].u_eng.u_recip.u_mult.low_product[28]$_DFF_P_/D      36.5        20 cells, largest SDFHx1_ASAP7_75t_L 95.9 ps
   func  u_eng[0].u_eng.u_recip.operand_b[4]$_DFFE_PP_   u_eng[0].u_eng.u_recip.u_mult.low_product[27]$_DFF_P_/D      36.6        20 cells, largest SDFHx1_ASAP7_75t_L 95.9 ps
   func  u_eng[0].u_eng.u_recip.operand_b[11]$_DFFE_PP_  u_eng[0].u_eng.u_recip.u_mult.high_product[26]$_DFF_P_/D     36.8        29 cells, largest SDFHx1_ASAP7_75t_SL 76.5 ps
   func  u_eng[0].u_eng.schur_b[64]$_DFFE_PP_            u_eng[0].u_eng.g_schur[3].u_mult.low_product[29]$_DFF_P_/D   41.1        22 cells, largest SDFHx1_ASAP7_75t_L 94.9 ps

   Hold at FF, 5 worst paths of modes func, shift
   Mode   Startpoint                              Endpoint                                  Slack (ps)  Limit
   -----  --------------------------------------  ----------------------------------------  ----------  -----------------------------------------------
   func   u_eng[1].u_eng.re_q[44]$_DFFE_PP_       u_proj.cand_off_re[44]$_DFFE_PP_/SI       1.1         hold 7.0 ps, skew +18.4 ps against data 32.5 ps
   shift  u_eng[1].u_eng.re_q[44]$_DFFE_PP_       u_proj.cand_off_re[44]$_DFFE_PP_/SI       1.1         hold 7.0 ps, skew +18.4 ps against data 32.5 ps
   func   u_eng[1].u_eng.u_m42.tap[52]$_DFFE_PP_  u_eng[1].u_eng.u_m42.tap[92]$_DFFE_PP_/D  1.2         hold 6.8 ps, skew +31.8 ps against data 36.9 ps
   shift  u_eng[1].u_eng.u_m42.tap[52]$_DFFE_PP_  u_eng[1].u_eng.u_m42.tap[92]$_DFFE_PP_/D  1.2         hold 6.8 ps, skew +31.8 ps against data 36.9 ps
   func   u_est.u_average.wr_data[48]$_DFFE_PP_   u_chbuf.write_data[48]$_DFFE_PP_/D        1.2         hold 6.8 ps, skew +23.1 ps against data 37.0 ps

Failed or unchecked
-------------------

* Nothing failed in this run.
* The DRC deck judged sign-off's default draw of windows only (76 of the
  die's 378 for release 2.0), and 48,217 markers in 16 rules that stock
  blocks also break are not judged.
* Paths to and from the SRAMs and register files rest on typical-only
  timing views, as in releases 1.0 and 1.1.
* The mutant proofs (``make mutant-proofs``) are not part of ``make
  signoff`` and did not run in this clone; they passed in the working
  checkout on commit 5ab54f7.
