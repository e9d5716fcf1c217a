First placement
===============

The outline was sized from the netlist at 54% utilization and 2:1, which
gave a core of 285.39 x 143.10 um in a die of 287.55 x 145.26 um, larger than
the plan's 220 x 110 um because of the cell count of the first synthesis.
The SRAM pairs, register files and pins were placed as the plan draws them,
the flops were swapped to scan flops, and global placement ran with timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps aside)
     - 92,100
   * - Taps
     - 4,974
   * - Utilization
     - 54.5%
   * - SLVT share
     - 8.8%
   * - Worst setup at SS, ideal clocks
     - +29.9 ps
   * - Total negative setup slack
     - 0
   * - Worst hold at SS
     - -9.3 ps, AXI input registers, not yet repaired
   * - Scan chains 0 to 6 / chain 7
     - 3,251 to 3,252 flops / 1,609 flops

The worst paths at SS:

.. code-block:: text

   u_est.u_conj.out_imag[6]       -> u_est.u_accum.sum[3][24]                      29.88 ps
   u_gram.operand_y[26]           -> u_gram.u_mult_im_im.high_product[22]          43.48 ps
   u_eng[1].u_eng.schur_a[41]     -> u_eng[1].u_eng.g_schur[2].u_mult.low_product  43.86 ps
   u_eng[1].u_eng.g_schur[3].u_mult.high_product[0] -> ...u_mult.p[39]             44.39 ps

The estimator's accumulator after the conjugate multiply and the first
stage of the two-stage multipliers are the tightest logic. Placed timing is
within the 5% of the period that placement needed, so no RTL change
followed. Hold at the AXI inputs is left to the repair after the clock tree.

The grid uses M9 straps over the whole core at a pitch of 12.96 um for
each net and M8 straps over the macros only. An M8 strap over the cell rows
runs parallel to the M1 and M2 rails and cut the other net's rails off from
M9 in the grid tool, so the rails are reached from M9 by stacked vias. The
flow's own estimate of static drop with every M9 strap as a source was
1.28% on VDD and 1.36% on VSS; sign-off's figure comes with the routed
design.

The placement picture of this run is no longer kept. ``tpmi_layout.png``
shows the final layout.
