Integration notes
=================

Faience-TPMI is placed eight times in a row from west to east, one copy for
each 100 MHz carrier. Each copy's east pins lie at the y offsets of its west
pins, so abutted copies connect without routing. This page lists what the
SoC must provide around the row.

Row
---

* Drive ``srs_in_*`` and ``rpt_in_*`` of the westmost copy from the SRS
  distribution and the report source, and take ``srs_out_*`` and
  ``rpt_out_*`` of the eastmost copy to the consumer. Tie ``rpt_in_valid``
  of the westmost copy low if no reports enter there.
* Each chain passes a copy in exactly 3 cycles when not stalled, so the SRS
  stream reaches the eighth copy 21 cycles after the first and a report
  from the first copy leaves the row 24 cycles after it enters its east
  stage.
* Give each copy its own carrier number in ``CTRL`` before enabling its
  users. Copies are identical otherwise.

Clocks and resets
-----------------

* ``core_clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) come from one source;
  each rising edge of ``axi_clk`` must coincide with a rising edge of
  ``core_clk``. Paths between the two are timed as ordinary paths, with no
  synchronizer.
* Balance the chip trunk to the block's insertion delay, which is at most
  350 ps at every corner; ``axi_clk`` is balanced to ``core_clk`` inside the
  block.
* Drive ``core_rst_n`` of the eight copies from one source, so that they
  enter and leave reset in the same cycle. A copy held in reset alone cuts
  both chains: its neighbours see broken runs, which they drop and count,
  and reports in its skid buffers are lost.
* Hold each reset low for at least 4 edges of its clock. The register
  counts of the Resets section of the interface page apply.

Power
-----

The block's supply pins are its VDD and VSS straps on M9. Connect the SoC
grid to every strap. The block's own static drop at those pins is recorded
in runs/, and the SoC grid's drop adds to it within the 3% budget of each
rail.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - West and east chains
     - 350 ps on ``core_clk``, input and output
   * - AXI4-Lite
     - 1.1 ns on ``axi_clk``, input and output
   * - ``core_rst_n``
     - 500 ps on ``core_clk``
   * - Scan, in shift mode
     - 2.0 ns of the 5 ns shift clock

Test
----

``scan_en`` selects shift for all 8 chains. Chain 7 holds the ``axi_clk``
domain and chains 0 to 6 the ``core_clk`` domain, so shift both clocks
together. Chains invert between flops.
