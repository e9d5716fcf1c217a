First full sign-off of the routed layout
========================================

The layout with the port buffers and the ECO on matched extraction went
through the whole sign-off run (45 minutes). Timing, clocks, routing, LVS,
the grid and power passed. Four groups failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 106 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  drc          3 of 4 items passed, 1661 s
           fail rule/M7.W.2: 2491 of 'Max. horizontal width of M7 : 640nm' at (262.62, 58.32) in tpmi, ... stock blocks have none
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
   FAIL  ir           1 of 2 items passed, 2318 s
           fail drop/VSS: 3.2859 % (at most 3), 23 mV at u_score.g_bank[0].u_rf.u_macro (266.296, 130.08)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tpmi: run once with --record, and commit it

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +35.5 ps
     - +302.4 ps
     - +365.9 ps
   * - Hold, ``func`` and ``shift``
     - +2.5 ps
     - +2.0 ps
     - +1.0 ps
   * - Mean ``core_clk`` arrival
     - 263.1 ps
     - 194.8 ps
     - 157.6 ps
   * - Mean ``axi_clk`` arrival
     - 271.8 ps
     - 199.0 ps
     - 157.6 ps
   * - ``core_clk`` insertion, latest late arrival
     - 304.2 ps
     - 225.3 ps
     - 184.7 ps
   * - ``core_clk`` skew, macro pins included
     - 36.4 ps
     - 32.6 ps
     - 35.0 ps

Sign-off gives the means, a clock skew of 36.4 ps, a port skew of 21.4 ps
and a worst clock slew at TT of 40.9 ps. Insertion and skew per corner come
from ``make views``, one corner a session on the same parasitics. The layout has 98,455 placed cells at 55.7% utilization, no
router violations and 596,000 um of signal wire. Power is 54.3 mW, 33.1 mW
of it in the macros.

All M7.W.2 markers lie on the supply grid's via stacks from the M2 rails
to the M9 straps, one every 0.54 um along each strap. The stack is an
array of 9 cuts at 0.114 um, so its M7 pad is 0.944 um wide:

.. code-block:: text

   M7.W.2 262.144 58.293 263.088 58.347
   - via6_7_1000_54_1_9_114_114 + VIARULE M7_M6 + CUTSIZE 32 32 ... + ROWCOL 1 9 ;

A stack of at most 5 cuts (a pad of 0.53 um) or narrower M9 straps keep
under the rule. The drop on VSS peaks at the north register file, whose
M4 pins are reached through the M8 straps over the macros. Both belong to
the grid of the floorplan stage, and no routing stage changed them. The
structure items and the record need entries in the sign-off configuration
and a recorded run. None of these four was changed by this run.
