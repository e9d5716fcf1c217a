Release 2.0 floorplan trials
============================

Release 2.0 puts the release 1.1 netlist into a die of at most 35,000 um2.
Each trial below ran the release flow from the release 1.1 synthesis
through the floorplan, scan swap, placement, chains, clock trees, hold
repair at SS and FF and global routing with setup repair, at the
release's clock and constraints (``make dense-cts`` and ``make
dense-groute`` with ``MACRO_ARRANGEMENT`` and ``CORE_UTILIZATION`` given
on the command line, at 7 threads, on the flow of commit ebcb8e8). The
figures come from ``scripts/trial_figures.py`` on each trial's global-route
database and logs. Usage is demand over the router's resource on each
layer, with the capacity derated by 25%.

The first two trials compared the arrangements at 66%, in a die of 260.28
x 131.22 um. The columns are release 1.0's two back-to-back SRAM pairs
flush north. The block turns the SRAMs into a 2 x 2 block flush north
with both rows' pins facing a 16 um channel, and reaches the turned SRAMs'
M4 supply pins from M8 straps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Release 1.0 (run 013)
     - Columns 66%
     - Block 66%
     - Columns 65%
   * - Die (um)
     - 287.55 x 145.26
     - 260.28 x 131.22
     - 260.28 x 131.22
     - 262.28 x 132.30
   * - Usage M2 / M3 / M4 (%)
     - 14.7 / 20.3 / 28.5
     - 17.3 / 24.0 / 32.6
     - 20.8 / 25.4 / 37.1
     - 16.5 / 23.7 / 32.0
   * - Usage M5 / M6 / M7 (%)
     - 11.4 / 27.2 / 10.3
     - 13.9 / 33.3 / 13.8
     - 15.3 / 32.6 / 13.4
     - 13.8 / 32.0 / 13.0
   * - Usage in all (%)
     - 18.80
     - 22.49
     - 24.12
     - 21.91
   * - Overflow by layer (tracks)
     - none
     - M3 2, M5 2
     - M2 3, M3 1
     - none
   * - Tightest region, share of what detailed routing can fill
     - 79% at (93.5, 52.4) um
     - 81% at (172.1, 109.4) um
     - 87% at (94.6, 74.1) um
     - 87% at (173.3, 109.4) um
   * - South band: height, free area, standard cells
     - 53.1 um, 15,144 um2, 54.7%
     - 43.0 um, 11,112 um2, 68.9%
     - 77.6 um, 19,847 um2, 68.7%
     - 44.1 um, 11,472 um2, 68.0%
   * - Setup at SS after the tree (ps)
     - +8.9
     - +3.2
     - +13.6
     - +1.9
   * - Hold at FF after the tree (ps)
     - +0.07
     - +0.06
     - +0.43
     - +0.30
   * - Setup at SS on global routes (ps)
     - +28.0
     - +39.2
     - +29.5
     - +12.1
   * - Hold at FF on global routes (ps), before the ECO
     - -29.3
     - -22.9
     - -27.9
     - -0.4

The south band is the rows below the lowest keep-out of the SRAMs (for the
block, below the block). The hold figures on global routes come before the
ECO, which repairs hold on extracted wires, so they show how much repair
is left rather than a result.

Both arrangements missed the pass line of the plan (no overflow against
the derated capacity) by 4 tracks, each a single gcell over by one track:
near (227, 25) and (161, 125) um for the columns, in the channel's mouth
and the band under the block for the block. The block used more of every
layer up to M5 and had the tighter region, and its bottom pair's read data
climbs over the bottom SRAMs to reach the Gram unit. The columns were
chosen. The third trial gave the columns the 65% start, 1.6% more core
(a die of 34,699 um2): it had no overflow, 21.9% usage and a tightest
region of 87%, under the expected 92%, and it is the outline of release
2.0.

Pictures of the three trials on their global routes:
``trial_columns_layout.png``, ``trial_block_layout.png`` and
``trial_columns65_layout.png``.
