Hold margin at the macros, rebuilt from an empty build
=======================================================

Run 011 passed sign-off with +1.0 ps of hold at FF on a write-data input of
SRAM 0 (``u_chbuf.g_sram[0].u_sram.u_macro/wd_in[24]``). That slack rests
on the SRAM's typical-only view, whose 50 ps hold time sign-off does not
scale. The repairs after the clock tree and the ECO now keep a 5 ps margin
on every path that ends at a macro input, derived in the plan (section
Timing margins), while paths between standard cells keep sign-off's own
bounds. The flow gives the eight macro clock pins a hold uncertainty of
15 ps in place of 10, and a setup uncertainty of 685 ps so that hold repair
pads no macro input below 655 ps of setup slack at SS.

The same commit also takes the locked limits with the frozen outline as a
goal, arms every RTL assertion only after its unit's reset has acted (the
synthesized netlist is byte-identical), adds the shift-mode SDC and the
committed LEF and Liberty views held by ``[[rebuilt]]``, and adds
``check-macro-hold`` to the own checks.

``make signoff`` ran once on a fresh clone of commit 3728df1 with an empty
build folder, at 8 threads for the layout stages. The layout is
byte-identical to a trial built earlier from the same placement (DEF sha256
``b39d48bc0a27``), and the views that it rebuilt equal the committed ones.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 2246 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks then ran on the same layout, and all eight verdicts passed:

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1609 to 3252 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 5.5% of 99296 cells (limit 32%)
   check-clocks: PASS insertion 296.0 ps, skew 43.7 ps over 22769 sinks of core_clk (limits 350 and 80 ps), by corner ss 296/44, tt 221/40, ff 181/40
   check-idle-power: PASS idle 0.773 mW is 3.7% of full load 21.070 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 5.6 ps at func FF (u_chbuf.g_sram[0].u_sram.u_macro/wd_in[16]), margin 5 ps, 0 of 618 inputs under it there

The whole run took 48 minutes, the own checks another 85 while the next
run shared the machine. The record check passed against
``runs/signoff.csv``, so the file was not written again.

Hold and setup at the macros
----------------------------

Figures are sign-off's, in ps, over both modes (the shift mode gives the
same hold slacks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - This run
   * - Hold at macro inputs, FF / SS
     - +1.0 / +53.0
     - +5.6 / +57.1
   * - Hold elsewhere, FF / SS
     - +1.0 / +2.0
     - +1.0 / +3.9
   * - Setup into the macros, SS
     - +652.7
     - +662.5
   * - Setup out of the macros, SS
     - +671.6
     - +670.3

Setup out of the macros lost 1.3 ps. No hold buffer was put on those paths,
and the worst of them, from ``rd_out[81]`` of SRAM 3 to its read register,
has a 4.7 ps longer wire in the new routing. The setup guard covers the
macro inputs only, so nothing in the flow holds the paths from the macro
outputs to their run-011 figure.

The margin cost 103 hold buffers and one delay cell more than run 011
(5,247 against 5,144), and setup repair against the guard added 328
buffers. Placed cells rose from 98,747 to 99,296. The synthesized netlist
has 88,669 cells, under 1.5 times the planned 100,000.

Figures against run 011
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - This run
   * - Setup at SS / TT / FF
     - +39.9 / +303.6 / +365.3 ps
     - +38.0 / +303.8 / +366.7 ps
   * - Hold at SS / TT / FF
     - +2.0 / +3.8 / +1.0 ps
     - +3.9 / +2.7 / +1.0 ps
   * - Static drop, VDD / VSS
     - 1.86% / 1.77%
     - 1.86% / 1.77%
   * - Clock skew (sign-off)
     - 38.1 ps
     - 38.0 ps
   * - Placed cells
     - 98,747
     - 99,296
   * - Cell area
     - 16,590 um2
     - 16,647 um2
   * - Wire length
     - 578,682 um
     - 572,329 um
   * - Power at TT
     - 54.19 mW
     - 54.18 mW
   * - Die area
     - 41,769.5 um2
     - 41,769.5 um2

Setup and hold moved by what the margin, the guard and the new routing
explain.

Worst paths
-----------

``make worst-paths`` on this layout, over both modes:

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

The two hold paths at the top stand in both modes, so the list holds three
distinct paths. The setup paths all end in the second stage of a 32-bit
multiplier of an engine or the Gram unit, 22 to 28 cells from a product
register to the result register. The hold paths are scan hops between flops of
different clock-gate branches, where the capture clock comes 28 to 34 ps
after the launch and the repair stopped at the 1 ps that the ECO keeps.

Next, part of each multiplier's final add would be moved into its first
stage, to balance the two stages, and the scan chains would be ordered
within each clock-gate branch, which would take most of the short scan
hops across branches, and the hold buffers on them, out of the layout.
