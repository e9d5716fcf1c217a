Hold repair and the cell ceiling
================================

Hold repair after the clock tree runs at SS and FF with ``scan_en`` left
free, so that the chains' shift paths are repaired too. The cell ceiling
is 100,000 placed cells, and the design had 94,040 after the tree, so hold
repair had about 6,000 cells to spend in all.

The first repair, with a margin of 10 ps, found 13,130 ends under the
margin and inserted 16,264 buffers. At FF, 3,792 ends missed hold outright:
1,161 scan inputs, whose neighbour in the chain hangs on another leaf of
the tree, 1,101 flop data inputs, and most of the rest SRAM and register
file inputs. The repair also pads ends that meet hold narrowly, and BUFx2
gives about 8 ps at FF, so most ends took two cells. The platform's delay
cells (HB1xp67 to HB4xp67) are barred by the ``*xp*`` pattern of the cells
kept out of synthesis.

.. list-table:: Hold repair on the same tree, placement wires
   :header-rows: 1

   * - Margin
     - Delay cells
     - Pads ends that meet
     - Buffers
   * - 10 ps
     - no
     - yes
     - 16,264
   * - 5 ps
     - no
     - yes
     - 11,960
   * - 0 ps
     - no
     - yes
     - 10,740
   * - 2 ps
     - yes
     - yes
     - 8,559
   * - 0 ps
     - no
     - no
     - 8,311
   * - 0 ps
     - yes
     - no
     - 4,146

Hold repair now frees the delay cells for itself alone and repairs only
the ends that miss. A tighter tree did not help. A skew limit of 20 ps
gave 13.8 ps of tree skew and 3,932 buffers, against 3,849 at 40 ps.

The repair on global routes was then taken out. Global routes put the
tree's insertion at 358 ps and its skew at 56 ps, where extraction of the
routed layout gave 305 ps and 35 ps, and the 2,443 buffers that repair
added there took the count to 100,090:

.. code-block:: text

   worst slack min -29.44
   [INFO RSZ-0046] Found 2863 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2443 hold buffers.
   finish: 100090 cells, 16644 um2

.. list-table:: Cells at the end of the flow
   :header-rows: 1

   * - Hold repair
     - Hold buffers
     - Cells
   * - After the tree (10 ps, padded), estimate only
     - 16,264
     - about 110,000
   * - After the tree and on global routes
     - 3,427 + 2,443
     - 100,090
   * - After the tree and in the ECO on extracted wires
     - 3,427 + 1,266
     - 98,913

Most of the remaining hold buffers serve chain neighbours on different
leaves. Ordering each chain by clock leaf after the tree would save most of
them, but the chains are stitched at placement and were left as they are.
