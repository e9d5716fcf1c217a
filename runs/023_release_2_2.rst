Release 2.2 release run
=======================

Release 2.2 was rebuilt and signed off from a fresh clone of the release
commit fff7091 with an empty build folder, on a machine that had none of
the earlier builds. One uninterrupted ``make signoff`` (8 threads for each
layout) rebuilt releases 1.0, 1.1, 2.0 and 2.1 to their hashes in
``flow/release_layouts.sha256``, held the LEF abstracts of releases 2.1 and
2.2 to release 2.0's, and signed off all five releases with every own check
on each layout. It ended with ``make signoff exit 0`` after 4 h 51 min
(11:25 to 16:16 UTC), the sign-offs taking 40 to 48 min each beside other
work on the machine.

.. code-block:: text

   build/flow/8_final.def: OK
   build/max_rank/8_final.def: OK
   build/dense/8_final.def: OK
   build/fast/8_final.def: OK
   signoff: views/release_2_1/tpmi.lef is release 2.0's
   signoff: views/release_2_2/tpmi.lef is release 2.0's
   SIGNOFF PASS tpmi: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_max_rank: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS tpmi_dense: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_fast: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_spare: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   check-spares: PASS
   make signoff exit 0

The release 2.2 layout is byte for byte that of run 022 (DEF sha256
``70af2aac89e2...d57b``), so every figure of run 022 stands for the release,
and its hash now joins ``flow/release_layouts.sha256``. After ``make
signoff``, ``signoff run signoff/tpmi_spare.toml --release`` gave, at 16:47:

.. code-block:: text

   SIGNOFF PASS tpmi_spare: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Before and after
----------------

Release 2.1 figures are from the same ``make signoff`` (its layout is that
of run 021). Usage and utilization of release 2.1 are those read for run
021.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run 021)
     - Release 2.2 (run 023)
   * - ``core_clk`` period
     - 833.3 ps
     - 833.3 ps
   * - Setup WNS / TNS at SS
     - +26.9 ps / 0
     - +17.9 ps / 0
   * - Setup at TT / FF
     - +188.9 / +216.1 ps
     - +178.2 / +201.7 ps
   * - Hold at SS / FF
     - +6.9 / +1.0 ps
     - +6.5 / +1.1 ps
   * - Hold at the macro inputs, SS / FF
     - +50.4 / +6.2 ps
     - +68.8 / +7.6 ps
   * - Insertion SS / TT / FF
     - 268.5 / 197.8 / 160.8 ps
     - 276.3 / 202.5 / 164.0 ps
   * - Skew SS / TT / FF
     - 60.9 / 42.9 / 33.8 ps
     - 38.6 / 32.3 / 32.6 ps
   * - Clock sinks
     - 22,795
     - 22,915
   * - SLVT share
     - 10.4% of 97,118 cells
     - 9.6% of 98,746 cells
   * - Cell area
     - 16,599.4 um2
     - 16,833.4 um2
   * - Utilization at the floorplan / final
     - 65.2% / 67.4%
     - 65.9% / 68.1%
   * - Global-route usage M2 / M3 / M4
     - 16.41 / 23.49 / 31.89%
     - 17.27 / 23.92 / 32.51%
   * - Global-route usage M5 / M6 / M7, in all
     - 13.18 / 33.70 / 12.83%, 21.91%
     - 13.93 / 34.94 / 13.94%, 22.69%
   * - Hold buffers
     - 2,248
     - 1,725
   * - Chain lengths
     - 1,641 to 3,256 flops
     - 3,272 or 3,273 flops on chains 0 to 6, 1,645 on chain 7
   * - Spares
     - none
     - 62 clusters, 1,984 cells, 223.3 um2
   * - Power at TT (sign-off)
     - 61.70 mW
     - 62.10 mW
   * - Idle share of standard-cell power
     - 4.0% (0.994 of 25.148 mW)
     - 3.5% (0.888 of 25.545 mW)
   * - Static IR drop VDD / VSS
     - 2.14% / 2.03%
     - 2.14% / 2.03%

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of the release 2.2
layout are those of run 022, read with ``make spare-worst-paths`` from the
same layout. The worst setup path runs from ``u_eng[1].u_eng.schur_b[32]``
to ``g_schur[1].u_mult.high_product[26]`` at +17.9 ps, and the worst hold
path from ``u_est.u_average.wr_data[80]`` to ``u_chbuf.write_data[80]`` at
+1.1 ps. No spare cell lies on any of the ten.

Failed or unchecked
-------------------

* Nothing failed in this run. Its equivalence check rests 1,245 of 74,366
  compare points (multiplier half products) on 20,000 random cycles, as
  sign-off reports for every release, and the flow's own proofs of the
  placed and routed netlists stand for those points.
* DRC was judged over sign-off's default draw of windows only, as for the
  earlier releases.
* Global route ended with 2 tracks of overflow on M3, which the detailed
  router cleared; it is not repeated from run 022 because the layout is
  the same.
* No metal-only change has been made on the base layers yet, so the
  ``[frozen]`` comparison of a change against release 2.2 has not run.
