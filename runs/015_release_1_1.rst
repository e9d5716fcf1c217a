Release 1.1
===========

The release run of 1.1 rebuilt both releases from a fresh clone with an
empty build folder, at 8 threads for the layout stages. ``make signoff``
ran from a clone of commit 84b82e7. Release 1.0 came out as in runs 012 and
013 (DEF sha256 ``b39d48bc0a27``, the four committed views equal), and its
whole sign-off run printed SIGNOFF PASS with every own check passing.

Its first sign-off run of release 1.1 then failed one check, on that
commit's patch:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1766 s
         fail slew/func/TT: 76.558 ps (at most 60), u_est.u_table.max_rank[8][0]$_DFFE_PP_/CLK; 59 of 24442 pins over
   SIGNOFF FAIL tpmi_max_rank (not signed off): 30 passed; failed: clocks

The patch had hung all 32 captured limits on one leaf of the estimator's
clock tree and all 32 ``MODE`` fields on one leaf of the register write
gate, since each flop took the leaf nearest its logic. Commit 19eb0cd lets
a leaf take at most two new flops. The same clone was brought to commit
4174a59, whose changes since 84b82e7 are that rule, the layout picture of
release 1.1, and the release 1.1 Liberty views written again from the new
layout, and ``make max-rank`` built the patch again on the clone's release
1.0 layout. Release 1.1 was
then signed off in the same clone: its whole run beside
``make max-rank-own-checks``, as ``make signoff`` runs them, and then the
release run.

The whole run of release 1.1 in the clone, beside its own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 775 s
   PASS  gatesim      24 of 24 items passed, 836 s
   PASS  slack        36 of 36 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  rtl          7 of 7 items passed, 1648 s
   PASS  clocks       16 of 16 items passed, 1692 s
   PASS  ir           2 of 2 items passed, 1727 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi_max_rank: 31 passed; not applicable: antenna, levels, faults

The release run, with the release bars, which fail any open item, ran
beside the CI check of the same commit on a clean clone (``.ci/run``,
passed in 1,019 s), so its times are longer than alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 634 s
   PASS  equiv        6 of 6 items passed, 958 s
   PASS  slack        36 of 36 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  rtl          7 of 7 items passed, 1728 s
   PASS  ir           2 of 2 items passed, 1914 s
   PASS  clocks       16 of 16 items passed, 1991 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi_max_rank: 31 passed; not applicable: antenna, levels, faults

The own checks of release 1.1 (``make max-rank-own-checks``):

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1641 to 3289 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 5.5% of 99680 cells (limit 32%)
   check-clocks: PASS insertion 296.1 ps, skew 42.4 ps over 22809 sinks of core_clk (limits 350 and 80 ps), by corner ss 296/42, tt 221/39, ff 181/40
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 5.6 ps at func FF (u_chbuf.g_sram[0].u_sram.u_macro/wd_in[16]), margin 5 ps, 0 of 618 inputs under it there
   check-idle-power: PASS idle 0.775 mW is 3.7% of full load 21.089 mW (limit 15%)

The release 1.0 part of ``make signoff`` in the same clone:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 912 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  clocks       16 of 16 items passed, 1763 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults
   check-scan: PASS 8 of 8 chains flush in exactly their length (1609 to 3252 flops)
   check-slvt: PASS SLVT 5.5% of 99296 cells (limit 32%)
   check-clocks: PASS insertion 296.0 ps, skew 43.7 ps over 22769 sinks of core_clk (limits 350 and 80 ps), by corner ss 296/44, tt 221/40, ff 181/40
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 5.6 ps at func FF (u_chbuf.g_sram[0].u_sram.u_macro/wd_in[16]), margin 5 ps, 0 of 618 inputs under it there
   check-idle-power: PASS idle 0.773 mW is 3.7% of full load 21.070 mW (limit 15%)

The frozen table
----------------

Against the release 1.0 DEF (``build/flow/8_final.def``, sha256
``b39d48bc0a27``), the patched DEF (sha256 ``3b2c1e199d8b``; the working
checkout built it byte for byte as well):

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Limit
     - Release run
   * - Pins, pin order, outline
     - unchanged
     - 0, 0 and 0 changes
   * - Placement of the standing cells
     - unchanged but the 44 listed removals
     - 0 other changes
   * - Cells added
     - 500
     - 428: 72 scan flops, 347 logic cells, 9 hold buffers
   * - Cells removed
     - 60
     - 44
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets routed again
     - 1,100
     - 1,048

The 72 flops went into chains 0 (38), 6 (2) and 7 (32), which now hold
3,289, 3,254 and 1,641 flops; each sits on a leaf of its unit's clock tree
with at most one other new flop. The four rewired pins are the enables of
the two best-candidate clock gates and the D pins of ``s_axi_rdata[5:4]``.

Against run 013
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (release 1.0)
     - Run 015 (release 1.1)
   * - Setup at SS / TT / FF
     - +38.0 / +303.8 / +366.7 ps
     - +38.0 / +303.8 / +368.2 ps
   * - Hold at SS / TT / FF
     - +3.9 / +2.7 / +1.0 ps
     - +3.8 / +2.6 / +1.0 ps
   * - Hold at macro inputs, SS / FF
     - +57.1 / +5.6 ps
     - +57.1 / +5.6 ps
   * - Setup into / out of the macros, SS
     - +662.5 / +670.3 ps
     - +662.5 / +670.3 ps
   * - ``core_clk`` insertion, SS / TT / FF
     - 296.0 / 220.8 / 180.8 ps
     - 296.1 / 220.8 / 180.8 ps
   * - ``core_clk`` skew, own check at SS / sign-off
     - 43.7 / 38.0 ps
     - 42.4 / 36.7 ps
   * - Clock slew at TT, sign-off
     - within 60 ps
     - 41.5 ps
   * - Static drop, VDD / VSS
     - 1.86% / 1.77%
     - 1.86% / 1.77%
   * - Idle power
     - 3.7%
     - 3.7%
   * - SLVT share
     - 5.5%
     - 5.5%
   * - Liberty arcs within 3%
     - 1,527 of 1,527
     - 1,527 of 1,527
   * - Placed cells
     - 99,296
     - 99,680
   * - Power at TT
     - 54.18 mW
     - 54.20 mW
   * - Coverage, lines / branches
     - 99.2% / 98.6%
     - 99.2% / 98.6%
   * - Sign-off's mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - ``group_cycles`` / ``user_cycles`` / report latency
     - 215 / 3,280 / 3,524
     - 215 / 3,280 / 3,524

Worst paths
-----------

``make worst-paths`` on the release 1.1 layout, from the sessions of its
``check-macro-hold``. The setup paths are those of release 1.0: the second
stage of the 32-bit multipliers, which the patch does not touch. The hold
paths at FF are standing scan hops between clock-gate branches whose
capture clock comes 28 to 29 ps late, as in release 1.0; no new cell is on
any of them.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 30 36 10 24

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Limit
   * - ``u_eng[0].u_eng.u_factor_im.high_product[0]``
     - ``u_eng[0].u_eng.u_factor_im.p[38]/D``
     - 38.0
     - 28 cells, largest the launching flop, 59.7 ps
   * - ``u_eng[1].u_eng.g_schur[0].u_mult.low_product[10]``
     - ``u_eng[1].u_eng.g_schur[0].u_mult.p[39]/D``
     - 43.2
     - 28 cells, largest the launching flop, 59.9 ps
   * - ``u_eng[1].u_eng.u_recip.operand_b[2]``
     - ``u_eng[1].u_eng.u_recip.u_mult.low_product[28]/D``
     - 43.4
     - 22 cells, largest the launching flop, 96.3 ps
   * - ``u_eng[1].u_eng.u_recip.operand_b[2]``
     - ``u_eng[1].u_eng.u_recip.u_mult.low_product[27]/D``
     - 43.4
     - 22 cells, largest the launching flop, 96.3 ps
   * - ``u_gram.operand_y[3]``
     - ``u_gram.u_mult_re_re.low_product[22]/D``
     - 44.8
     - 25 cells, largest the launching flop, 80.4 ps

.. list-table:: Hold at FF (each path stands in both modes)
   :header-rows: 1
   :widths: 30 36 10 24

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Limit
   * - ``u_eng[1].u_eng.u_m42.tap[154]``
     - ``u_eng[1].u_eng.u_m44_2.tap[42]/SI``
     - 1.0
     - hold 6.6 ps, skew +28.2 ps, data 33.1 ps
   * - ``u_proj.group_off_im[98]``
     - ``u_gram.next_off_im[85]/SI``
     - 1.0
     - hold 6.6 ps, skew +29.2 ps, data 42.8 ps
   * - ``u_gram.g_off_im[104]``
     - ``u_gram.next_off_im[72]/SI``
     - 1.0
     - hold 7.0 ps, skew +27.7 ps, data 31.5 ps

What failed or went unchecked
-----------------------------

* ``make signoff`` from the fresh clone did not end in SIGNOFF PASS for
  release 1.1: its first run failed the clock slew at TT, as above, on
  commit 84b82e7's patch. Release 1.1 passed after the fix, in the same
  clone and with the same commands, not in a second fresh clone.
* An earlier fresh clone's release 1.0 run was killed by the kernel when
  the machine ran out of memory with other runs beside it; the clone above
  was made after that, and ``make signoff`` now runs two own checks at a
  time.
* The DRC deck judged sign-off's default draw of windows only.
* ``make max-rank-mutants`` leaves 7 of 43 mutants of the changed RTL,
  argued and not proved to change no output (verification page).
* Paths through the SRAMs and register files rest on typical-only views.

