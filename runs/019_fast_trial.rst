Release 2.1 trial at 1.2 GHz
============================

The trial ran release 2.0's flow with ``core_clk`` at 833.3 ps and
``axi_clk`` at 1,666.6 ps, the grade's macro setup guard
(``MACRO_SETUP_KEEP_PS`` = 488), and nothing else changed, through
placement, the tree and global route. Synthesis was held at 1 GHz
(``SYNTH_CLK_PERIOD=1000``), so the netlist is release 2.0's byte for byte,
and the outline came out as release 2.0's (262.28 x 132.30 um). It was
made with::

   make fast-cts fast-groute FAST=build/fast_trial SYNTH_CLK_PERIOD=1000
   make fast-stage-timing FAST=build/fast_trial SYNTH_CLK_PERIOD=1000

``make stage-timing`` (``scripts/stage_timing.tcl`` and
``scripts/stage_timing.py``) reads a stage at SS on placement parasitics
and sorts its failing setup endpoints by unit. On the placed design,
before any timing repair, it gave:

.. code-block:: text

   stage timing: WNS -72.0 ps, TNS -1468.0 ps, 90 failing endpoints
   stage timing: engines: 70 endpoints, worst -72.0 ps, total -1222.7 ps
   stage timing: estimator: 9 endpoints, worst -42.5 ps, total -130.4 ps
   stage timing: Gram: 10 endpoints, worst -17.3 ps, total -107.5 ps
   stage timing: projection: 1 endpoints, worst -7.4 ps, total -7.4 ps

No endpoint failed in the scorer, at a macro input, at a port or at a
clock-gate enable, so the grade's guard kept the macro inputs out of the
worst paths. The worst paths start at the half products of ``tpmi_mult``
and end at its product register ``p``, in the Schur updates and the
reciprocal of both engines:

.. code-block:: text

   -72.0 ps u_eng[0].u_eng.u_factor_re.high_product[0] -> u_factor_re.p[38]: 31 cells; 11 MAJ, 9 FA, 3 OAI21, 2 INV; 31 SLVT
   -65.1 ps u_eng[0].u_eng.g_schur[4].u_mult.low_product[10] -> u_mult.p[39]: 29 cells; 13 MAJ, 7 FA, 2 AO332, 2 OAI21; 28 SLVT, 1 LVT
   -52.4 ps u_eng[0].u_eng.g_schur[2].u_mult.high_product[0] -> u_mult.p[39]: 29 cells; 15 MAJ, 5 FA, 3 AO332, 2 INV; 29 SLVT
   -42.5 ps u_est.u_ref.recip[7] -> u_est.u_ref.u_phase_mult.low_product[23]: 17 cells; 6 FA, 3 OA21, 1 AO332; 9 SLVT, 8 LVT

The cell counts include the launching register. The gap is therefore in
the second stage, not the first: synthesis at 1 GHz built the final add
of the half products as a ripple of MAJ cells, 11 to 15 deep, which it
judged to meet 1 GHz with 2 ps to spare, and it had already taken SLVT
cells for the whole path. A VT swap can't shorten these paths, and
placement can't either, since all their cells lie within one
multiplier's cluster. The repair after the tree closed them in the flow's
own estimate by restructuring and swapping elsewhere, at the cost of
SLVT share and routing room:

.. list-table:: Trial against release 2.0, at the global route (SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 017)
     - Trial at 833.3 ps
   * - Setup after the tree and its repair (ps)
     - +1.9
     - +2.6
   * - Setup on global routes, before / after repair (ps)
     - +12.1 after
     - +0.0 / +9.0
   * - Hold at FF on global routes, before the ECO (ps)
     - -0.4
     - -15.9
   * - Standard cells, taps included (um2)
     - 16,602.2
     - 16,639.0 (+36.8)
   * - SLVT share of standard cells
     - 6.2% (6,070 of 97,125)
     - 18.3% (17,813 of 97,261)
   * - Usage M2 / M3 / M4 (%)
     - 16.5 / 23.7 / 32.0
     - 16.8 / 23.6 / 31.7
   * - Usage M5 / M6 / M7 (%)
     - 13.8 / 32.0 / 13.0
     - 13.4 / 32.6 / 13.8
   * - Usage in all (%)
     - 21.9
     - 22.0
   * - Overflow (tracks)
     - 0
     - 4 (M3 2, M6 2)
   * - Tightest region (%)
     - 87
     - 85, at (193.8, 11.4) um

The trial stays inside the area budget of 400 um2 but overflows the
global route by 4 tracks, at most one in any gcell, in the south band
below the engines (the congestion report's last region lies at 241.7,
6.3 um), where the repair packed restructured and swapped cells. It also takes
three times release 2.0's SLVT share for paths that were never short of
faster cells. The picture of its global route is
``runs/trial_fast_layout.png``.

Synthesis at the grade's clock
------------------------------

The first attempt of the plan (Release 2.1, attempts) synthesizes the
release 1.1 sources at 833.3 ps with the release's script, in the release
2.0 core and macro places held by ``CORE_SIZE`` and ``MACRO_PLACES``
(``make fast-place``). Synthesis reported 89,919 cells, 24,428 registers
and an area of 20,059.5 um2 with the macros, 180.8 um2 over the 1 GHz
netlist, and the floorplan started at 65.5% (15,878 um2 of cells after
scan, against 15,699 um2). On the placed design:

.. code-block:: text

   stage timing: WNS -16.5 ps, TNS -97.5 ps, 10 failing endpoints
   stage timing: estimator: 6 endpoints, worst -16.5 ps, total -74.9 ps
   stage timing: engines: 1 endpoints, worst -7.1 ps, total -7.1 ps
   stage timing: Gram: 3 endpoints, worst -6.8 ps, total -15.5 ps
   -16.5 ps u_est.u_average.operand_sum[14] -> u_average_mult.high_product[32]: 18 cells; 5 FA, 3 AO21, 2 AO332; 11 LVT, 7 SLVT
   -7.1 ps u_eng[0].u_eng.g_schur[4].u_mult.p[21] -> u_lane.high_part_q[18]: 25 cells; 13 FA, 4 MAJ; 16 SLVT, 9 LVT
   -6.8 ps u_gram.operand_y[9] -> u_mult_re_re.high_product[22]: 20 cells; 7 FA, 3 AO21, 2 OA21; 13 LVT, 7 SLVT

The second stages are now prefix adders, and the worst paths end at the
half products, as the plan expected, with LVT cells left on them for the
repair to swap. After the tree, setup was +6.2 ps and hold +0.02 ps; on
global routes setup was +5.5 ps before repair and +19.5 ps after, with
no overflow (usage 16.4 / 23.5 / 31.9 / 13.2 / 33.7 / 12.8%, 21.9% in
all, tightest region 82%) and 16,695.3 um2 of standard cells, 93.1 um2
over release 2.0. The ECO ended at +1.9 ps of setup and +1.06 ps of hold
in the flow's timing, with 97,118 cells, 10.4% of them SLVT.

Sign-off timing on the routed layout (``signoff run --only
slack,electrical,clocks``) passed in both modes:

.. code-block:: text

   setup_slack_func_SS_ns 0.026937  TT 0.188903  FF 0.216098
   hold_slack_func_SS_ns  0.006886  TT 0.004072  FF 0.00103
   clock_skew_ns 0.057288, port_skew_ns 0.021624, clock_slew_ps 40.978
   PASS  clocks       16 of 16 items passed, 697 s

The grade therefore closes at 1.2 GHz with the first attempt. The
remaining attempts of the plan were not run. The clock skew over every
sink rose from 37.9 to 57.3 ps at SS, set by one early reset tap
(``u_eng[0].u_eng.rst_tap``, 207.7 ps against a latest sink at 268.5
ps), inside the 80 ps limit; registers at ports lie within 21.6 ps of
the mean, inside the grade's 41.7 ps window.
