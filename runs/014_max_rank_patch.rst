Release 1.1 patch
=================

Release 1.1 adds the rank limit of ``MODE(u)`` [5:4] as a functional patch
of the routed release 1.0 layout (plan, section Release 1.1). This run
built the patch with ``make max-rank`` at commit c37c80a, on the release
1.0 layout that ``make`` had rebuilt on this machine from an empty build
(DEF sha256 ``b39d48bc0a27``, the same as runs 012 and 013), and judged it
with a partial sign-off run that recorded the main figures of
``tpmi_max_rank``. The patched DEF has sha256 ``c9e412f6faea``, and a
fresh clone of commit c37c80a built it byte for byte. The first sign-off
run of release 1.1 in run 015, on this patch, then found 76.6 ps of clock
slew at TT where the patch had hung 32 new flops on one leaf, so the
released layout is the one of run 015, with at most two new flops on a
leaf.

Five earlier trials of the patch failed, each on a cause that the flow now
handles:

* **The bench failed on sign-off's reading of the RTL.** The scheduler
  loaded its bank limits with ``bank_limit[bank*2 +: 2] <= ...``. Sign-off's
  reading of the RTL for its mutants turned that into a signed shift, and
  its simulation then lost the limit (20 report errors in the first rank
  run, with no mutant on). Two assignments under the bank bit say the same
  (commit e0cdb68).
* **A new flop hung on a leaf that clocks only gates.** The scheduler's
  limit flops went on a leaf that fed the unit's own clock gates, 196 ps
  into the tree where the flops that it feeds are clocked at 298 ps.
  Sign-off found hold at -39.7 ps at SS on the scan hop
  ``u_sched.bank_limit[2]`` to ``u_sched.rd_ctx[12]/SI``, which the flow's
  repair had not seen, and ``check-clocks`` read 76.8 ps of skew at SS. A
  leaf is now a net that clocks flops.
* **Slew and load on standing drivers.** New loads on standing nets gave
  0.52 ns of slew at a new cell's inputs and 47.8 fF on
  ``u_regs.rst_tap``, against 0.32 ns and 46.1 fF. The repair stage now
  runs ``repair_design`` on the patched nets.
* **Rare functions taken for constants.** The decoded write enable of one
  user's ``MODE`` and the like read 0 over all 4,096 random patterns, so
  the difference tied them to tie cells, and 12 users' limits never
  loaded (sign-off's equiv: 30 registers differ). Only a tie cell now
  stands for a tie cell, the patterns come in blocks of bias 1/16 to 15/16,
  and a second independent set of patterns must agree with every match.
* **Repair had restructured the synthesized logic.** With the difference
  taken against the synthesized release netlist, gate-level simulation of
  the patched layout read back the wrong user's ``MODE`` field: in the
  layout an inverter pair from repair (``rebuffer163``) had moved the
  polarity of a read-address decode, so the cell that the synthesized
  netlist names carries the inverted function there. The difference now
  takes the release layout's own netlist as its reference.

The patched layout's netlist is now compared with the new netlist after
the patch and again after the finish, by the same difference with
``--expect-empty``: both passed here. On the unpatched release layout the
same comparison fails with 419 cells to add and 4 pins to rewire.

.. code-block:: text

   diff: 419 cells to add (72 flops, 0 clock gates), 4 pins to rewire, 44 cells to drop
   diff: rewire clockgate$_180 ENA -> new:max_rank_1:Y
   diff: rewire clockgate$_181 ENA -> new:max_rank_1:Y
   diff: rewire u_regs.s_axi_rdata[4]$_DFFE_PP_ D -> new:max_rank_269:Y
   diff: rewire u_regs.s_axi_rdata[5]$_DFFE_PP_ D -> new:max_rank_318:Y
   patch: every new flop within 13.0 um of its clock buffer
   patch: chain lengths 3289 3252 3251 3252 3251 3252 3254 1641
   patch: 756 nets to route again
   diff: PASS the layout matches the new netlist at every register, clock gate, macro and output (0 cells that nothing reads)
   repair: 104232 cells and 106024 nets kept, 419 cells and 889 nets free
   repair: 46 cells added, 0 changed, 91 nets to route again
   finish: no router markers left
   finish: 99717 cells, 16704 um2
   diff: PASS the layout matches the new netlist at every register, clock gate, macro and output (0 cells that nothing reads)

What the patch touched
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Flops added
     - 72
     - 72 (32 ``MODE`` fields, 2 captured at the sop, 32 per user, 4 per
       bank, 2 for the scan), stitched into chains 0 (38), 6 (2) and 7 (32)
   * - Logic cells added
     - about 350
     - 347
   * - Repair buffers added
     - at most 80
     - 46 (hold, and slew on the standing drivers)
   * - Cells added in all (sign-off's frozen figure)
     - at most 500
     - 465
   * - Cells removed
     - 44
     - 44
   * - Pins rewired
     - 4
     - 4
   * - Standing cells moved or resized
     - 0
     - 0 and 0
   * - Nets routed again (sign-off's frozen figure)
     - about 1,000
     - 1,029

The frozen check kept the pins, the pin order, the outline and the
placement of release 1.0, with the 44 removed cells listed. The LEF
abstract written from the patched layout equals ``views/tpmi.lef`` byte for
byte.

.. code-block:: text

   PASS  size         2 of 2 items passed, 55 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  slack        36 of 36 items passed, 671 s
   PASS  power        4 of 4 items passed, 780 s
   PASS  routing      6 of 6 items passed, 1144 s
   PASS  exceptions   3 of 3 items passed, 1430 s
   PASS  constrained  19 of 19 items passed, 1430 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL tpmi_max_rank (not signed off): 8 passed; not applicable: record

Against run 013
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (release 1.0)
     - Run 014 (release 1.1)
   * - Setup at SS / TT / FF, sign-off
     - +38.0 / +303.8 / +366.7 ps
     - +38.0 / +303.8 / +368.1 ps
   * - Hold at SS / TT / FF, sign-off
     - +3.9 / +2.7 / +1.0 ps
     - +3.7 / +2.6 / +0.8 ps
   * - Hold at macro inputs, SS / FF
     - +57.1 / +5.6 ps
     - +57.1 / +5.6 ps
   * - Setup into / out of the macros, SS
     - +662.5 / +670.3 ps
     - +662.5 / +670.3 ps
   * - Placed cells
     - 99,296
     - 99,717
   * - Cell area
     - 16,647 um2
     - 16,704 um2
   * - Wire length
     - 576,499 um (run 009's record)
     - 590,269 um
   * - Power at TT
     - 54.18 mW
     - 54.20 mW
   * - Synthesized cells (the resynthesized copy for 1.1)
     - 88,669
     - 88,919

Worst paths
-----------

``make worst-paths`` on the patched layout (``CHECK_DIR=build/checks/max_rank``)
gave the setup paths of run 013. The worst hold paths at FF are other
standing scan hops between clock-gate branches, 0.8 to 0.9 ps, where run
013 had 1.0 to 1.1 ps. No new cell is on any of them.

.. code-block:: text

   Setup at SS, 5 worst paths of modes func, shift
   func  u_eng[0].u_eng.u_factor_im.high_product[0]  u_eng[0].u_eng.u_factor_im.p[38]/D          38.0  28 cells
   func  u_eng[1].u_eng.g_schur[0].u_mult.low_product[10]  ...g_schur[0].u_mult.p[39]/D   43.2  28 cells
   func  u_eng[1].u_eng.u_recip.operand_b[2]  u_eng[1].u_eng.u_recip.u_mult.low_product[28]/D  43.4  22 cells
   func  u_eng[1].u_eng.u_recip.operand_b[2]  u_eng[1].u_eng.u_recip.u_mult.low_product[27]/D  43.4  22 cells
   func  u_gram.operand_y[3]  u_gram.u_mult_re_re.low_product[22]/D                          45.0  25 cells

   Hold at FF, 5 worst paths of modes func, shift
   func   u_proj.group_off_im[98]              u_gram.next_off_im[85]/SI              0.8  hold 6.6 ps, skew +29.2 ps
   shift  u_proj.group_off_im[98]              u_gram.next_off_im[85]/SI              0.8  hold 6.6 ps, skew +29.2 ps
   func   u_est.u_table.res_per_group[3][4]    u_est.u_table.res_per_group[8][1]/SI   0.9  hold 6.8 ps, skew +29.0 ps
   shift  u_est.u_table.res_per_group[3][4]    u_est.u_table.res_per_group[8][1]/SI   0.9  hold 6.8 ps, skew +29.0 ps
   func   u_gram.g_off_im[104]                 u_gram.next_off_im[72]/SI              0.9  hold 7.0 ps, skew +27.8 ps

What failed or went unchecked
-----------------------------

* This run was partial. Its layout is not the released one: run 015
  found the clock slew above and built the patch again.
* The equivalence checker's own proof of the patched layout against the
  patched RTL (``make equiv`` with the ``EQUIV_`` variables) ended
  INCONCLUSIVE after its 1,500 s budget on an earlier trial, and was not
  run again. Sign-off's equiv and rtl checks judge the layout.
* The difference matches nets by random patterns. The check after the
  patch and sign-off's equiv check are what show that no match was wrong.
* ``make max-rank-mutants`` left 7 of 43 mutants alive, argued to change no
  output (verification page, Release 1.1); the argument is not proved.
