Release 2.1
===========

The release run of 2.1 rebuilt the four releases from a fresh clone of
commit 4e550be with an empty build folder, at 8 threads for the layout
stages, in one uninterrupted ``make signoff``, and then ran ``signoff run
signoff/tpmi_fast.toml --release``. Synthesis, the release 1.1 patch and
the layouts of releases 2.0 and 2.1 were all made anew.

``make signoff`` first held the three earlier layouts to their recorded
hashes and the release 2.1 abstract to release 2.0's:

.. code-block:: text

   signoff: earlier releases against their recorded layouts
   build/flow/8_final.def: OK
   build/max_rank/8_final.def: OK
   build/dense/8_final.def: OK
   signoff: release 2.1 abstract against release 2.0's
   signoff: views/release_2_1/tpmi.lef is release 2.0's

The four whole sign-off runs and the own checks beside each ended:

.. code-block:: text

   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_max_rank: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tpmi_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   release run: make signoff exit 0 at 2026-12-22T03:19:07Z

Beside each whole run, all eight own-check verdicts of that release's
layout were PASS (64 verdict lines, none FAIL). Those of release 2.1, at
833.3 ps, were:

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1641 to 3256 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 10.4% of 97118 cells (limit 32%)
   check-clocks: PASS insertion 268.5 ps, skew 60.9 ps over 22795 sinks of core_clk (limits 350 and 80 ps), by corner ss 268/61, tt 198/43, ff 161/34
   check-idle-power: PASS idle 0.994 mW is 4.0% of full load 25.148 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 6.2 ps at func FF (u_score.g_bank[0].u_rf.u_macro/waddr_in[3]), margin 5 ps, 0 of 618 inputs under it there

The other three releases gave the figures of runs 013, 015 and 018. The
release 2.1 whole run compared its figures with the rows of run 020 and
passed (``record 21 of 21 items``), and its rebuilt views equalled the
committed ones (``rebuilt 4 of 4``). The release run of release 2.1 then
printed:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   release run: release exit 0 at 2026-12-22T03:34:12Z

Release 2.1's layout is byte for byte that of run 020 (DEF sha256
``9db7505a3235``), so its figures are those of run 020, and after this run
its hash joined ``flow/release_layouts.sha256``. The whole of
``make signoff`` took 116 minutes, and the release run 15.

Not run: DRC beyond the deck's default draw on each layout, and the
mutant proofs, which the sources of release 2.1 share with release 1.1.

Figures read after the release run
----------------------------------

The figures below were read on 2026-12-22 from the build folder of the
working checkout, whose release 2.1 layout is DEF sha256
``9db7505a3235`` and whose release 2.0 layout is ``7b4cef319cde``. Both
DEFs matched their lines of ``flow/release_layouts.sha256`` before
anything was read:

.. code-block:: text

   build/dense/8_final.def: OK
   build/fast/8_final.def: OK

No layout stage ran again. The four sessions of ``check-macro-hold`` in
``build/checks/fast/macro_hold`` were older than the release 2.1 DEF, so
``make fast-worst-paths`` timed them again at 4 threads in 2 min 43 s.
They gave the check's figures of run 020 exactly: hold at the macro
inputs +50.4 ps at SS and +6.2 ps at FF, and elsewhere setup +26.9 ps at
SS and hold +1.0 ps at FF.

Worst paths of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fast-worst-paths`` printed:

.. code-block:: text

   Setup at SS, 5 worst paths of modes func, shift
   Mode  Startpoint                                                Endpoint                                                 Slack (ps)  Limit
   ----  --------------------------------------------------------  -------------------------------------------------------  ----------  --------------------------------------------
   func  u_eng[1].u_eng.factor_b[9]$_DFFE_PP_                      u_eng[1].u_eng.u_factor_im.high_product[22]$_DFF_P_/D    26.9        20 cells, largest SDFHx1_ASAP7_75t_L 73.0 ps
   func  u_est.u_ref.out_sin[2]$_DFFE_PP_                          u_est.u_conj.u_q_sin.low_product[18]$_DFF_P_/D           28.9        18 cells, largest FAx1_ASAP7_75t_L 99.7 ps
   func  u_est.u_ref.out_cos[3]$_DFFE_PP_                          u_est.u_conj.u_q_cos.low_product[18]$_DFF_P_/D           29.5        18 cells, largest SDFHx1_ASAP7_75t_L 83.7 ps
   func  u_eng[0].u_eng.u_recip.operand_b[3]$_DFFE_PP_             u_eng[0].u_eng.u_recip.u_mult.low_product[21]$_DFF_P_/D  30.9        23 cells, largest SDFHx1_ASAP7_75t_L 73.6 ps
   func  u_eng[0].u_eng.g_schur[3].u_mult.low_product[10]$_DFF_P_  u_eng[0].u_eng.g_schur[3].u_mult.p[39]$_DFF_P_/D         31.2        21 cells, largest SDFHx1_ASAP7_75t_L 78.6 ps

   Hold at FF, 5 worst paths of modes func, shift
   Mode   Startpoint                                Endpoint                                     Slack (ps)  Limit
   -----  ----------------------------------------  -------------------------------------------  ----------  -----------------------------------------------
   func   u_eng[1].u_eng.m44_f[3]$_DFFE_PP_         u_eng[1].u_eng.u_m22.tap[22]$_DFFE_PP_/SI    1.0         hold 6.7 ps, skew +26.7 ps against data 32.1 ps
   shift  u_eng[1].u_eng.m44_f[3]$_DFFE_PP_         u_eng[1].u_eng.u_m22.tap[22]$_DFFE_PP_/SI    1.0         hold 6.7 ps, skew +26.7 ps against data 32.1 ps
   func   u_proj.cand_off_re[88]$_DFFE_PP_          u_eng[0].u_eng.re_q[88]$_DFFE_PP_/D          1.0         hold 6.8 ps, skew +24.4 ps against data 39.0 ps
   shift  u_proj.cand_off_re[88]$_DFFE_PP_          u_eng[0].u_eng.re_q[88]$_DFFE_PP_/D          1.0         hold 6.8 ps, skew +24.4 ps against data 39.0 ps
   func   u_eng[0].u_eng.u_floor.tap[56]$_DFFE_PP_  u_eng[0].u_eng.u_floor.tap[35]$_DFFE_PP_/SI  1.1         hold 7.6 ps, skew +24.9 ps against data 30.9 ps

The hold paths of shift mode are those of functional mode, so the list
holds three paths twice. ``scripts/worst_paths.py
build/checks/fast/macro_hold --modes func`` gives the five of functional
mode, and no setup path of shift mode comes near (+2,661.7 ps at SS):

.. list-table:: Five worst setup paths at SS and hold paths at FF, functional mode
   :header-rows: 1
   :widths: 28 32 10 30

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Path
   * - ``u_eng[1].u_eng.factor_b[9]``
     - ``u_eng[1].u_eng.u_factor_im.high_product[22]``
     - +26.9
     - Half product of engine 1's factor multiplier, 20 cells
   * - ``u_est.u_ref.out_sin[2]``
     - ``u_est.u_conj.u_q_sin.low_product[18]``
     - +28.9
     - Half product of the estimator's sine rotation, 18 cells, a 99.7 ps full adder the slowest
   * - ``u_est.u_ref.out_cos[3]``
     - ``u_est.u_conj.u_q_cos.low_product[18]``
     - +29.5
     - The same in the cosine rotation
   * - ``u_eng[0].u_eng.u_recip.operand_b[3]``
     - ``u_eng[0].u_eng.u_recip.u_mult.low_product[21]``
     - +30.9
     - Half product of engine 0's reciprocal, 23 cells
   * - ``u_eng[0].u_eng.g_schur[3].u_mult.low_product[10]``
     - ``u_eng[0].u_eng.g_schur[3].u_mult.p[39]``
     - +31.2
     - Final add of a Schur multiplier of engine 0, 21 cells
   * - ``u_eng[1].u_eng.m44_f[3]``
     - ``u_eng[1].u_eng.u_m22.tap[22]``, scan input
     - +1.0
     - Chain neighbour, capture clock 26.7 ps later than launch
   * - ``u_proj.cand_off_re[88]``
     - ``u_eng[0].u_eng.re_q[88]``
     - +1.0
     - Candidate bus into engine 0, capture 24.4 ps later
   * - ``u_eng[0].u_eng.u_floor.tap[56]``
     - ``u_eng[0].u_eng.u_floor.tap[35]``, scan input
     - +1.1
     - Chain neighbour, capture 24.9 ps later
   * - ``u_est.u_average.wr_data[122]``
     - ``u_chbuf.write_data[122]``
     - +1.1
     - Estimator's write data into the channel buffer, capture 21.3 ps later
   * - ``u_proj.cand_ctx[30]``
     - ``u_eng[0].u_eng.ctx_q[30]``
     - +1.1
     - Candidate context into engine 0, capture 26.2 ps later

Every setup path is a multiplier stage, as in the trial of run 019, and
none ends at a macro, a port or a clock-gate enable. Each hold path meets
a hold time of 6.4 to 7.6 ps with 31 to 41 ps of data against a capture
clock 21 to 27 ps late, and hold repair stopped at about 1 ps, as in
release 2.0 (run 018).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Release 2.0 (run 018) against release 2.1 (run 021), read on 2026-12-22
   :header-rows: 1
   :widths: 26 20 20 34

   * - Figure
     - Release 2.0
     - Release 2.1
     - Read from
   * - ``core_clk`` insertion SS / TT / FF
     - 277.8 / 203.3 / 163.8 ps
     - 268.5 / 197.8 / 160.8 ps
     - ``check-clocks``: ``build/checks/dense/clocks/clock_tree.*.log``,
       ``build/checks/fast/check-clocks.log``
   * - ``core_clk`` skew SS / TT / FF
     - 37.9 / 28.4 / 26.7 ps
     - 60.9 / 42.9 / 33.8 ps
     - the same
   * - Hold at the macro inputs, SS / FF
     - +65.5 / +5.4 ps
     - +50.4 / +6.2 ps
     - ``check-macro-hold`` session results,
       ``build/checks/dense/macro_hold`` and ``build/checks/fast/macro_hold``
   * - Utilization at the floorplan, scan flops in
     - 64.7%
     - 65.2%
     - floorplan check's formula on ``build/*/3_scan.def``
   * - Utilization of the final layout
     - 67.0%, sign-off's not readable
     - 67.4%, sign-off's 67.38%
     - the same formula on ``build/*/8_final.def``,
       ``build/signoff/tpmi_fast/report.json``
   * - Global-route usage M2 / M3 / M4
     - 16.53 / 23.72 / 32.02%
     - 16.41 / 23.49 / 31.89%
     - final congestion table of the routing stage's global route,
       ``build/dense/7_route.log`` and ``build/fast/7_route.log``
   * - Global-route usage M5 / M6 / M7
     - 13.77 / 32.02 / 13.03%
     - 13.18 / 33.70 / 12.83%
     - the same
   * - Usage in all, overflow, tightest region
     - 21.91%, none, 87%
     - 21.91%, none, 82%
     - the same
   * - Idle share of standard-cell power at TT
     - 3.8% (0.784 of 20.833 mW)
     - 4.0% (0.994 of 25.148 mW)
     - ``check-idle-power`` window reports,
       ``build/checks/dense/power/power.*.log`` and
       ``build/checks/fast/power/power.*.log``, macros left out

The global-route capacity is derated by 25% on M2 to M7, as in run 018.
The floorplan check's formula counts every core and block cell but the
fillers over the area of the rows. On ``8_final.def`` it gives 67.4% where
sign-off gives 67.38%, and on ``4_place.def`` the 65.7% and 66.2% of the
placed designs in the README. The README's floorplan figure of release
2.1 (65.5%) is the floorplan script's own estimate in
``build/fast/2_floorplan.log``, which counts estimated taps, while that of
release 2.0 (64.7%) is measured on the scan-swapped netlist. Measured
alike, the floorplan of release 2.1 starts at 65.2%.

Not every report could be read as it was written. The verdict logs of
release 2.0's own checks in this build folder were overwritten after the
release run, so its figures come from the corner logs, session results and
power reports beneath them, written on 2026-12-21 from
``build/dense/8_final.def``; these carry no DEF hash. Release 2.0's clock
at SS was timed again on the matching DEF for the section below and gave
the same insertion and skew. ``build/signoff/tpmi_dense`` holds no
finished ``report.json``, so sign-off's utilization and power of release
2.0 are run 018's (67.0% and 53.94 mW). The verdict log of release 2.1's
idle-power check still holds the FAIL on the toggle count of run 020, and
the window reports beside it, written 23 minutes later, give the figures
of the check that passed. Neither build keeps the log of its global-route
stage (``6_groute.log``), and release 2.0 has no
``6_groute_congestion.rpt``; that of release 2.1 is older than its global
route, so it was not used.

The early reset tap
~~~~~~~~~~~~~~~~~~~

``u_eng[0].u_eng.rst_tap`` and its second stage ``rst_tap_q`` are clocked
by the free-running ``core_clk``, not by the engine's gated clock, because
they keep the engine's gate enabled while reset is asserted. Every unit
has such a pair, and with the valid flags of the two chains, the
counters' status, the reset synchronizer and the estimator's first stage
they make 106 ungated registers on ``core_clk``. Their clock paths were
traced with OpenROAD on both final layouts at SS with the SPEF, at nominal
delays as ``check-clocks`` times them. Each line gives a cell of the path,
its place (um) and the clock's arrival at its input:

.. code-block:: text

   release 2.1
   clkbuf_0_core_clk        BUFx12_ASAP7_75t_SL   (124.0,  44.3)   16.3 ps
   clkbuf_leaf_3_core_clk   BUFx10_ASAP7_75t_SL   (161.0,  62.1)   68.7 ps
   clkbuf_1_1__f_core_clk   BUFx6f_ASAP7_75t_SL   (215.6,  85.6)  117.1 ps
   clkbuf_leaf_10_core_clk  BUFx6f_ASAP7_75t_SL   (220.4,  75.1)  156.4 ps  drives 5 clock gates and 1 buffer
   clkbuf_leaf_45_core_clk  BUFx2_ASAP7_75t_SL    (220.8,  71.8)  185.1 ps  drives the tap alone
   u_eng[0].u_eng.rst_tap   SDFHx1_ASAP7_75t_L    (211.8,  63.2)  207.7 ps

   release 2.0
   clkbuf_0_core_clk        BUFx16f_ASAP7_75t_L   (137.3,  61.3)   22.2 ps
   clkbuf_1_0__f_core_clk   BUFx10_ASAP7_75t_L    (217.4,  80.7)   78.0 ps
   clkbuf_leaf_2_core_clk   BUFx12f_ASAP7_75t_L   (219.3,  80.5)  113.6 ps
   clkbuf_3_1__f_core_clk   BUFx12f_ASAP7_75t_L   (207.4,  87.8)  137.4 ps
   clkbuf_leaf_9_core_clk   BUFx10_ASAP7_75t_L    (192.0,  62.4)  163.5 ps  drives 8 clock gates and 2 buffers
   clkbuf_leaf_23_core_clk  BUFx2_ASAP7_75t_L     (166.3,  51.3)  205.8 ps  drives both engines' taps
   u_eng[0].u_eng.rst_tap   SDFHx1_ASAP7_75t_L    (162.1,  37.0)  245.4 ps

.. list-table:: ``core_clk`` at the registers' clock pins, SS, nominal delays
   :header-rows: 1
   :widths: 34 33 33

   * - Registers
     - Release 2.0
     - Release 2.1
   * - Behind a clock gate
     - 22,701, 243.9 to 277.8 ps, mean 261.4 ps
     - 22,681, 217.2 to 268.5 ps, mean 236.5 ps
   * - Behind a gate, 1% to 99% of them
     - 248.7 to 273.4 ps
     - 223.2 to 265.4 ps
   * - Ungated
     - 106, 239.9 to 256.1 ps, mean 246.8 ps
     - 106, 207.7 to 224.7 ps, mean 218.4 ps
   * - Leaf buffers of the ungated registers
     - 17, with 2 to 10 registers each
     - 35, 11 of them with one register
   * - ``u_eng[0].u_eng.rst_tap``
     - 245.4 ps, 5.5 ps after the earliest
     - 207.7 ps, the earliest

In both releases the tree builder hangs the ungated registers one leaf
buffer deep in the upper tree, at the level of the clock gates, and does
not pad those leaves to the latency of the registers behind the gates,
which sit further down the tree. The ungated registers therefore arrive 15
ps (release 2.0) and 18 ps (release 2.1) ahead of the gated mean. In
release 2.1 they were split into twice as many leaves, and the tap of
engine 0, 44 um from that of engine 1, got a BUFx2 of its own. A leaf with
one load takes 20 to 25 ps, against 23 to 33 ps for those with two to
seven registers, and the input net of the tap's leaf is the earliest of
those that feed ungated leaves (185.1 ps, against 188.5 to 195.3 ps). The
tap thus lands 9.5 ps ahead of the earliest gated register.

The early tap is not placed there on purpose. The taps are ungated by
design, but nothing in the flow sets their latency. The clock-tree script
only takes the macro clock pins off the tree and hangs them back by
timing, the builder ran with no skew on purpose, and it reported 29.8 ps
of skew for its tree where the flow's own timing just after the tree gave
59.8 ps at SS (``build/fast/5_cts.log``). Nor does timing want the tap
early. At SS with the constraints' derates, its paths keep +542.1 ps of
setup into it and +199.9 ps from it (to ``u_eng[0].u_eng.u_gate.u_icg``),
and +151.8 ps and +33.1 ps of hold into and from it.

The tap sets only the last few picoseconds of the skew. Without it the
earliest sink would be ``u_eng[0].u_eng.rst_tap_q`` at 211.2 ps (57.3 ps
of skew by the own check's count), and without every ungated register the
earliest gated register at 217.2 ps (51.3 ps). The rest of the rise from
release 2.0 lies in the gated tree, whose registers now spread 42.2 ps
between the 1% and 99% marks against 24.7 ps, with the scorer's
``queue[1]`` registers as the late end (268.5 ps).

For release 2.2, ``flow/cts.tcl`` should pad the ungated leaves after the
macro clock pins are hung and before the repairs. Each leaf buffer whose
loads are all ungated ``core_clk`` registers gets one BUFx2 of the tree's
cell family in front of it, placed beside it, and the detailed placement
that follows legalizes it. On the extracted release 2.1 layout such a
stage with one light load takes 20 to 25 ps at SS, so the ungated
registers would arrive at about 228 to 250 ps, inside the gated range, and
the skew over every sink at SS would fall from 60.9 ps to about 51 ps by
the own check's count (sign-off gives 57.3 ps today), with a register of
engine 0's Schur multipliers (217.2 ps) as the earliest sink. The pads
cost 35 buffers (2.6 um2, 2% more buffers in the tree). The ungated
registers would then capture about 13 ps later at FF, and 65 hold ends
into them have less than 15 ps at FF today (the least +4.3 ps, at
``u_counters.clear_sample``), 61 of them scan inputs, so hold repair would
add delay cells where those paths start at gated registers. Setup from the
ungated registers would keep about +90 ps at SS (+111.6 ps today). Placing
the taps side by side alone would gain only 3.5 ps, and getting back to
release 2.0's 38 ps would also need the gated tree evened out, which the
pads do not do.

Release 2.2 was laid out without the pads: its tree came out at 38.6 ps
of skew over every sink at SS (run 022), its earliest sink again an
ungated register (``u_rpt_chain.u_east.rst_tap``, 237.7 ps, within the
spread of the gated registers), so the pads stay a proposal for a release
whose skew needs them.

Not checked
~~~~~~~~~~~

* The pads were not tried on a layout. Their effect is estimated from
  the stage delays of the extracted release 2.1 layout, because placement
  estimates with the platform's wire values do not show the ungated
  registers early (251.0 to 272.8 ps against 247.8 to 315.9 ps for the
  gated ones), and only ``check-clocks`` on the extracted layout can judge
  them.
* Release 2.0's figures at TT and FF, its hold at the macro inputs and its
  idle power were read from files that carry no DEF hash and were not
  timed again.
* Of release 2.1's own checks only the sessions of ``check-macro-hold``
  ran again. Its clock at SS was timed again for the trace and gave the
  check's earliest and latest sinks (207.7 and 268.5 ps).
