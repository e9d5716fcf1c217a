Release 2.2 sign-off
====================

The first whole layouts of release 2.2 came from ``make spare-gds
spare-views spare-grade-design`` with the flow of commit 5483b77 as it
stood in the working checkout: release 2.1's synthesis at 833.3 ps,
release 2.0's core and macro places, the spare-cell stage and its hooks,
and the release 2.0 flow at 8 threads. Synthesis to the views took 3 min
38 s to 3 min 45 s a run. Three layouts were made; the third is the
signed one.

First placement
---------------

The spare stage put 62 clusters on the 13 x 6 grid; the 16 grid cells
over the SRAM columns had 0 to 10% of their area free and got none. The
hook after global placement hung 22 spare flops on ``u_est``'s gate, 4
on ``u_regs``'s (``axi_clk``), 10 on ``u_gram``'s, 10 on ``u_proj``'s,
26 and 30 on the engines', 14 on ``u_chbuf``'s and 8 on ``u_score``'s,
but swapped only the 5 Gram clusters to SLVT (130 gates): the unit gates
of the engines are ``u_eng[0].u_eng.u_gate.u_icg`` and
``u_eng[1].u_eng.u_gate.u_icg``, so their unit is ``u_eng[0].u_eng``, not
the ``u_eng[0]`` that ``SPARE_SLVT_UNITS`` named. With the names
corrected, 33 clusters (858 gates) are SLVT. The stitch took the spares
into the chains, 3,272 or 3,273 flops on chains 0 to 6 and 1,645 on chain
7, and placement met setup at +6.9 ps on placement parasitics (release
2.1: -16.5 ps).

First sign-off: hold at the spare flops' scan hops
--------------------------------------------------

The first whole run (``signoff run signoff/tpmi_spare.toml``) ended:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 496 s
           fail hold/func/FF: -0.005713 ns (at least 0), spare_c21_dff1/QN to u_proj.asm_diag[3][17]$_DFFE_PP_/SI; 5 of 50821 endpoints miss, by 0.01609 ns in all
           fail hold/shift/FF: -0.005713 ns (at least 0), spare_c21_dff1/QN to u_proj.asm_diag[3][17]$_DFFE_PP_/SI; 5 of 50821 endpoints miss, by 0.01609 ns in all
   SIGNOFF FAIL tpmi_spare (not signed off): 28 passed; failed: slack, record

and the flow's hold ECO had already left 7 endpoints (RSZ-0064) at
-5.7 ps. The misses are scan hops out of spare flops. The hook that keeps
the spares from repair marked every net whose name begins with
``spare_`` don't-touch, and the stitch names a flop's scan output net
after the flop (``spare_c21_dff1_scan``), so hold repair could not pad
those hops. The hook now marks the clusters' tie nets alone
(``spare_cNN_lo`` and ``spare_cNN_hi``); the scan nets out of the spares
stay free, as the plan wants. Setup in that run was +14.2 ps at SS.

The second layout
-----------------

The ECO then left hold at +1.1 ps in the flow's view, with 212 hold
buffers added. The whole run with ``--record`` took 18 min and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 417 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 1067 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpmi_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed on it (``make spare-own-checks``):

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1645 to 3273 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 9.6% of 98746 cells (limit 32%)
   check-clocks: PASS insertion 276.3 ps, skew 38.6 ps over 22915 sinks of core_clk (limits 350 and 80 ps), by corner ss 276/39, tt 202/32, ff 164/33
   check-idle-power: PASS idle 0.888 mW is 3.5% of full load 25.545 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 7.6 ps at func FF (u_score.g_bank[0].u_rf.u_macro/wdata_in[18]), margin 5 ps, 0 of 618 inputs under it there
   check-spares: PASS

``check-spares`` ran the floorplan check on the placed design with the
final layout beside it:

.. code-block:: text

   PASS spare contents: 62 clusters of 32 cells, 1984 cells (858 SLVT), 223.3 um2
   PASS spare places: 1984 cells FIRM or FIXED in the core, clear of keep-outs and other cells, clusters within 3.46 um, rows within 15.38 um of a cluster centre at 60.49 44.41
   PASS spare ties: 3968 inputs on their own cluster's tie nets, 1736 outputs open
   PASS spare clocks: spare flops by unit gate: u_chbuf.u_gate.u_icg 14, u_eng[0].u_eng.u_gate.u_icg 26, u_eng[1].u_eng.u_gate.u_icg 30, u_est.u_gate.u_icg 22, u_gram.u_gate.u_icg 10, u_proj.u_gate.u_icg 10, u_regs.u_gate.u_icg 4, u_score.u_gate.u_icg 8; nearest units from 23552 scan flops under 9 unit gates
   floorplan check: spares in build/spare/8_final.def: 0 moved, 0 resized, 0 removed, 0 added
   PASS spare final: 1984 spares with the same master, place and orientation in build/spare/8_final.def
   15 passed, 0 failed

The layout's DEF has sha256 ``70af2aac89e2``. The flow was run a third
time after the spare list gained its header and went with the views
(commit fff7091), and the placed and final DEFs came out byte for byte.
The figures of this layout are in the release run's table (run 023),
which rebuilt it.

Global route ended with 2 tracks of overflow on M3, one in each of two
gcells (near 122, 12 um and 86, 43 um, neither at a cluster), where
release 2.1 had none; the detailed router cleared them and left no
marker. The clusters raise the start of placement from 65.2% to 65.9%.

The flow's own timer on the final layout (``make spare-unit-slack``)
read the worst setup at -0.9 ps, 18.8 ps below sign-off's +17.9 ps, and
on release 2.1's layout +2.8 ps against +26.9 ps, so it reads low by 19
to 24 ps; the integration notes give its setup room by unit with that
said.

The earlier releases were built again in the working checkout with the
changed placement, clock-tree and shared scripts (hooks that they leave
unset), and all four came out byte for byte:

.. code-block:: text

   build/flow/8_final.def: OK
   build/max_rank/8_final.def: OK
   build/dense/8_final.def: OK
   build/fast/8_final.def: OK

Not run in this record: DRC beyond the deck's default draw of 76 of the
die's 378 windows, and a release run from a fresh clone, which run 023
makes.
