Release 2.0 layout and first sign-off
=====================================

The release 2.0 layout was built in ``build/dense`` from the release 1.1
synthesis, with the columns at 65% chosen in run 016 (``make dense-gds
dense-views`` at 8 threads, commit 48278c8). Synthesis of the release 1.1
copy gave the same netlist, byte for byte, as ``make max-rank-synth``.
Detailed routing ended with no violation, and the ECO on the extracted
wires added 147 hold buffers, against 788 in release 1.0. With the flops
of each clock-gate branch kept together, the chains hop between branches
1,554 times, and the repairs after the tree and in the ECO added 3,277 hold
buffers in all, against 5,121 in release 1.0.

The whole sign-off run passed every check but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 508 s
   PASS  clocks       16 of 16 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  goals        8 of 8 items passed, 0 s
         error run: runs/signoff.csv has no row for tpmi_dense: run once with --record, and commit it
   SIGNOFF FAIL tpmi_dense (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The record check compares a run's main figures with ``runs/signoff.csv``,
which had no rows for the new configuration. A second whole run with
``--record`` on the same layout wrote its 19 figures and passed:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpmi_dense: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of the first run.

Every own check passed beside the first run. ``check-macro-hold`` read
hold at the other endpoints as -2.3 ps at FF in the functional mode and
-7.8 ps in shift, where sign-off read +1.1 ps. Its sessions read the
constraints before the parasitics, and before they opened the test enable
of the gates that shift holds at 1, so the port budgets, which follow the
mean arrival of the clock tree, came out early, and the
``scan_in`` paths into gated flops missed. Release 1.0's chains start on
ungated flops near the pins, which hid the fault. Commit 3658200 reads
the parasitics first and the constraints again once the gates are open:
all four sessions then equal sign-off's figures (hold +1.1 ps at FF and
setup +34.8 ps at SS, in both modes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 015)
     - Release 2.0
   * - Die (um), area
     - 287.55 x 145.26, 41,769.5 um2
     - 262.28 x 132.30, 34,699.4 um2
   * - Placed cells, utilization (sign-off)
     - 99,680, 56.1%
     - 97,272, 67.0%
   * - Setup at SS / TT / FF
     - +38.0 / +303.8 / +368.2 ps
     - +34.8 / +304.1 / +374.6 ps
   * - Hold at SS / TT / FF
     - +3.8 / +2.6 / +1.0 ps
     - +4.4 / +3.1 / +1.1 ps
   * - Hold at the macro inputs, SS / FF
     - +57.1 / +5.6 ps
     - +65.5 / +5.4 ps
   * - Static drop VDD / VSS
     - 1.86% / 1.77%
     - 1.86% / 1.77%
   * - Power at TT
     - 54.20 mW
     - 53.94 mW
   * - Wire length
     - 590,269 um
     - 543,382 um

The drop stays at release 1.0's figure instead of the 2.4% that the plan
expected, because its worst point is at the north register file's M4
pins, whose grid did not change, and not in the rows.

The five worst setup paths at SS are engine multiplier paths (+34.8 to
+41.1 ps). The worst hold path at FF is a scan hop between two branches,
from ``u_eng[1].u_eng.re_q[44]`` to ``u_proj.cand_off_re[44]`` (+1.1 ps,
18.4 ps of skew against 32.5 ps of data).
