Release 1.0
===========

The release run of 1.0 rebuilt the macro from a fresh clone of commit
68f45be with an empty build folder, at 8 threads for the layout stages,
with ``make signoff``, and then ran ``signoff run signoff/tpmi.toml
--release``. Commit 68f45be holds the flow of run 012 and adds the
integration notes and the release notes, so the layout had to come out as
in run 012, and it did: the DEF is byte-identical (sha256
``b39d48bc0a27``), the GDS equals run 012's in every cell and shape
(``strmcmp``; only the dates in its header differ), the SPEF differs only in
its date line, and the four committed views equal the built ones byte for
byte.

The whole run of ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 2359 s
   PASS  clocks       16 of 16 items passed, 2863 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults

The release run, with the release bars, which fail any open item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  ir           2 of 2 items passed, 2446 s
   PASS  clocks       16 of 16 items passed, 2674 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of ``make signoff``:

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1609 to 3252 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 5.5% of 99296 cells (limit 32%)
   check-clocks: PASS insertion 296.0 ps, skew 43.7 ps over 22769 sinks of core_clk (limits 350 and 80 ps), by corner ss 296/44, tt 221/40, ff 181/40
   check-idle-power: PASS idle 0.773 mW is 3.7% of full load 21.070 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 5.6 ps at func FF (u_chbuf.g_sram[0].u_sram.u_macro/wd_in[16]), margin 5 ps, 0 of 618 inputs under it there

The release run was started once with ``--record`` as well, to write
``runs/signoff.csv`` again, and sign-off refused that with SIGNOFF ERROR
(a release compares the figures with the record and may not write it).
The file was not written again, and the record check passed against it
within 2% in both runs. The release run ran beside the own checks of
``make signoff``, so their times are longer than alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
     - Release run
   * - Setup at SS / TT / FF
     - +39.9 / +303.6 / +365.3 ps
     - +38.0 / +303.8 / +366.7 ps
     - +38.0 / +303.8 / +366.7 ps
   * - Hold at SS / TT / FF
     - +2.0 / +3.8 / +1.0 ps
     - +3.9 / +2.7 / +1.0 ps
     - +3.9 / +2.7 / +1.0 ps
   * - Hold at macro inputs, SS / FF
     - +53.0 / +1.0 ps
     - +57.1 / +5.6 ps
     - +57.1 / +5.6 ps
   * - Setup into / out of the macros, SS
     - +652.7 / +671.6 ps
     - +662.5 / +670.3 ps
     - +662.5 / +670.3 ps
   * - ``core_clk`` insertion, SS / TT / FF
     - 298.5 / 222.6 / 182.5 ps
     - 296.0 / 220.8 / 180.8 ps
     - 296.0 / 220.8 / 180.8 ps
   * - ``core_clk`` skew, own check at SS / sign-off
     - 43.8 / 38.1 ps
     - 43.7 / 38.0 ps
     - 43.7 / 38.0 ps
   * - Static drop, VDD / VSS
     - 1.86% / 1.77%
     - 1.86% / 1.77%
     - 1.86% / 1.77%
   * - Idle power
     - 3.7%
     - 3.7%
     - 3.7%
   * - SLVT share
     - 5.6%
     - 5.5%
     - 5.5%
   * - Liberty arcs within 3%
     - 1,527 of 1,527
     - 1,527 of 1,527
     - 1,527 of 1,527
   * - Placed cells
     - 98,747
     - 99,296
     - 99,296
   * - Power at TT
     - 54.19 mW
     - 54.18 mW
     - 54.18 mW

Worst paths
-----------

``make worst-paths`` gave the same paths as in run 012, since the layout is
the same.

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
     - 44.7
     - 25 cells, largest the launching flop, 80.4 ps

.. list-table:: Hold at FF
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
   * - ``u_gram.u_mult_re_im.p[30]``
     - ``u_gram.low_im_high_sum[5]/SI``
     - 1.0
     - hold 6.8 ps, skew +32.8 ps, data 31.5 ps
   * - ``u_eng[0].u_eng.u_floor.tap[67]``
     - ``u_eng[0].u_eng.u_meta.tap[403]/SI``
     - 1.1
     - hold 7.6 ps, skew +34.2 ps, data 30.6 ps

The first two hold paths stand in both modes, so the five worst are three
distinct paths. Setup is bound by the second stage of the 32-bit
multipliers, and hold by scan hops between clock-gate branches whose
capture clock comes 28 to 34 ps late. Next, part of each multiplier's final
add would be moved into its first stage, and the scan chains would be
ordered within each clock-gate branch.

What failed or went unchecked
-----------------------------

* The DRC deck judged the same 87 of the die's 435 windows as in run 012,
  and no other draw was made on this layout.
* Sign-off's LVS traced the GDS's metal and vias to the cells' pins, since
  ASAP7 has no LVS deck, and took the SRAMs and register files as black
  boxes with their LEF pins.
* Paths through the SRAMs and register files, and the power and drop that
  they add, rest on typical-only views and are estimates.
* Setup out of the macros has no guard in the flow.
* The mutants and the sampled points are sign-off's default draw; no other
  seed was run.
