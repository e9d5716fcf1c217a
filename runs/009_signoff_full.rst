Whole sign-off run with the new grid
====================================

The layout of run 008, with paired M9 straps and four-cut stacks, went
through the whole sign-off run with ``--record`` (about 40 minutes on 8
cores). Every check passed on its figures. The drop is 1.86% on VDD and
1.77% on VSS, and no judged DRC marker is left. The run still fails,
because three rows of ``signoff/pending`` describe misses that are gone:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2217 s
           fail pending/rule/M7.W.2: nothing fails under the pending row tpmi:drc:rule/M7.W.2: remove the row
   FAIL  ir           2 of 3 items passed, 2323 s
           fail pending/drop/VSS: nothing fails under the pending row tpmi:ir:drop/VSS: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tpmi:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tpmi (not signed off): 26 passed; failed: ir, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Once those rows are removed and ``runs/signoff.csv`` is committed, no
check of this run fails.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +42.7 ps
     - +305.1 ps
     - +364.5 ps
   * - Hold, ``func`` and ``shift``
     - +2.1 ps
     - +2.2 ps
     - +0.6 ps
   * - Mean ``core_clk`` arrival
     - 259.7 ps
     - 191.4 ps
     - 154.6 ps
   * - Mean ``axi_clk`` arrival
     - 271.0 ps
     - 200.0 ps
     - 159.5 ps
   * - ``core_clk`` port skew
     - 21.1 ps
     - 17.5 ps
     - 16.0 ps

.. list-table:: Against the first whole run
   :header-rows: 1

   * - Figure
     - Run 006
     - This run
   * - Worst static drop
     - 3.29% (VSS)
     - 1.86% (VDD)
   * - Judged DRC markers in the sampled windows
     - 2,491
     - 0
   * - Placed cells (fill and taps aside)
     - 98,455
     - 97,594
   * - Cell area
     - 16,519 um2
     - 16,511 um2
   * - Utilization
     - 55.7%
     - 55.7%
   * - Signal wire
     - 596,000 um
     - 576,500 um
   * - Power
     - 54.3 mW
     - 54.2 mW
   * - Clock skew
     - 36.4 ps
     - 34.9 ps

The placement stage had 92,102 cells before the clock tree, and the
ECO added 539 cells for hold. Hold at FF is the thinnest figure, +0.64 ps
from an SRAM write-data register to its macro pin, against +1.0 ps in
run 006. The DRC deck ran on 87 of the die's 435 windows. The own checks
were not run on this layout.
