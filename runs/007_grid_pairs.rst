Grid with paired straps and capped via arrays
=============================================

The first whole run (006) failed the drop on VSS at the north register
file and the M7 width rule at the grid's via stacks. The drop map put the
worst point on the register file's thin M4 pins, fed only where a strap
crossed them several um from the middle of the macro, and an M8 strap over
the register files blocked the stacks of the other net across about 5 um
of pins. Every M7.W.2 marker sat on a 9-cut array, whose M7 landing is
0.944 um wide against 0.64 um.

A trial grid paired the VSS and VDD M9 straps 1 um apart with one pair
centred on the register files, dropped M8 over the register files, and
capped the arrays at five cuts. The layout was rebuilt from the floorplan
and checked with ``signoff --only drc,ir``:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1292 s
           fail rule/M5.W.3: 4512 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (267.30, 66.12) ...
   FAIL  ir           2 of 3 items passed, 1591 s
           fail pending/drop/VSS: nothing fails under the pending row tpmi:ir:drop/VSS: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Trial grid
   * - Worst static drop
     - 3.29% (VSS, 23.0 mV)
     - 1.70% (11.9 mV)
   * - M7.W.2 markers in the sampled windows
     - 2,491
     - 0
   * - M5.W.3 markers in the sampled windows
     - 0
     - 4,512

Five cuts land on M5 at 0.48 um, an even multiple of its least width, so
the next trial caps the arrays at four cuts. The trial grid is not yet in
``flow/pdn.tcl``: the committed flow still builds the grid of run 006,
whose misses stand in ``signoff/pending``. Only drc and ir were run on the
trial layout; its timing, routing and the other checks were not judged.
