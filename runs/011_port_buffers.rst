Port buffers and the timing views
=================================

The Liberty comparison of run 010 failed on 134 setup arcs of inputs, all
more pessimistic in the views than in flat timing. Two causes stood behind
them, and a third fault came to light on the way.

* The router times two inputs of a gate on one net as switching together,
  and flat timing with sign-off's timer does not. On ``rpt_in_data[43]``
  an ``AO32x1`` with ``A2`` and ``A3`` on one net took 7.4 ps more (before
  derating), and the SS view read 9.9 ps of setup against 2.3 ps flat.
* The nets of ``s_axi_awready``, ``s_axi_arready`` and ``s_axi_wready``
  also fed the handshake gates inside the block. The view writer holds a
  setup arc at the largest load of the outputs (92 fF), so the
  ``s_axi_awvalid`` and ``s_axi_arvalid`` arcs took up to 3.7 ps more than
  at the 4 fF of the comparison.
* ``rpt_in_data`` and ``rpt_in_valid`` presented 5.9 to 23.5 fF to the
  neighbour, against the 4 fF that the neighbour's outputs are timed with.
  Synthesis and the placer had left those ports on a buffer near their
  loads, up to 149 um from the pin at placement, and the clock-tree stage buffered only
  ports that met logic directly.

The views are now written with the router's joint-input timing off
(``tools/view_timing.tcl``). Placement puts a ``BUFx2`` on every signal
port, inserts one beside the pin where the port still met a far buffer (45
ports), and marks the 341 buffers and their nets to the pins so that later
repair leaves them. The floorplan check gained an item for it: each signal
port meets one buffer within 10 um and nothing else. It passes on the new
placement and fails on that of run 010, with 337 faults. The flow then ran
again from placement, and the whole sign-off run passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1983 s
   PASS  ir           2 of 2 items passed, 2866 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF has sha256 ``4cc28191beaa`` and the GDS ``c0dd64be9a52``;
the synthesized netlist is unchanged (``518b3d126336``). The run took 55
minutes. Its figures lie within 2% of those recorded in
``runs/signoff.csv`` by run 009, which the record check compares, so the
file was not written again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - This run
   * - Largest input pin capacitance (SS view)
     - 23.5 fF (``rpt_in_data``)
     - 0.73 fF (``srs_in_re``)
   * - Liberty arcs within 3% of flat timing
     - 1,393 of 1,527
     - 1,527 of 1,527
   * - Setup at SS / TT / FF
     - +42.7 / +305.1 / +364.5 ps
     - +39.9 / +303.6 / +365.3 ps
   * - Hold at SS / TT / FF
     - +2.1 / +2.2 / +0.6 ps
     - +2.0 / +3.8 / +1.0 ps
   * - Clock skew (sign-off)
     - 34.9 ps
     - 38.1 ps
   * - ``core_clk`` insertion and skew at SS (own check)
     - 282.9 / 35.4 ps
     - 298.5 / 43.8 ps
   * - Placed cells
     - 97,594
     - 98,747
   * - Cell area
     - 16,511 um2
     - 16,590 um2
   * - Signal wire
     - 576,500 um
     - 578,700 um
   * - Worst static drop
     - 1.86%
     - 1.86%
   * - Power
     - 54.2 mW
     - 54.2 mW

The ECO added 806 hold buffers, against 539 before, and the block now lies
1.3% under the 100,000-cell ceiling. The DRC deck judged 87 of the 435
windows, and two further draws on the same GDS (``--only drc`` with
``--seed 1`` and ``--seed 2``) passed with no judged marker.

Own checks
----------

Every own check passes on this layout: the scan flush (8 of 8 chains),
the four-state reset check on the RTL and the netlist (0 unknown control
samples), SLVT 5.6% of cells, ``core_clk`` insertion 298.5 ps and skew
43.8 ps at SS, idle power 3.7% of full load, the Liberty views (1,527 of
1,527 arcs within 3%) and the floorplan check (8 items). The routed
picture of this layout is no longer kept.
