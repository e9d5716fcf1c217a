Grid with paired straps and four-cut stacks
===========================================

The drop that failed run 006 is set by how sign-off's solver feeds a macro.
It joins each supply pin at the middle of the pin, so the register file's
current runs along its 0.096 um M4 pins from the middle of the macro
(x = 266.3 um) to the stack where a strap crosses them. The VSS strap lay
on the macro's west edge, with its stacks 3.35 um from the middle, about
17 ohms of M4 on each pin, and the VDD strap 2.8 um away. The M8 straps of
the macro grid also blocked the stacks of the other net over about 5 um of
pins before the grid tool trimmed them, so only 14 of 19 VSS pins and 13
of 18 VDD pins had a stack. Each register file draws about 9.2 mA
(6.45 mW). OpenROAD's drop analysis of the same layout, with sign-off's
resistances and powers, gave the same 23.0 and 20.8 mV and 0.66 mA along
each VSS pin (the last line, in um and A):

.. code-block:: text

   fail drop/VSS: 3.2859 % (at most 3), 23 mV at u_score.g_bank[0].u_rf.u_macro (266.296, 130.08)
   pass drop/VDD: 2.9696 % (at most 3), 20.8 mV at u_score.g_bank[0].u_rf.u_macro (266.296, 130.08)
   M4,262.949,130.08,M4,266.296,130.08,0.0006579

VSS was the worse rail because its strap stood further from the middle
and overlapped the pins by only 0.904 um, which also cut its arrays to
eight cuts. Among the cells, the worst VSS drop (15.2 mV at the clock root
buffer beside S3) had a like cause: the VSS strap there ran over the SRAM's
keep-out, short of the rows, so the rails reached VSS 10 um away and VDD
3 um away.

``flow/pdn.tcl`` now pairs the M9 straps, VSS and VDD with a gap of 1 um
(the least spacing of 1 um wide M9), every 12.96 um, and centres one pair
on the register files, so that every pin has a stack 1 um from the
middle. The register files get no M8 straps. The via arrays stop at four
cuts, which land on M5 at 0.366 um and on M7 at 0.374 um. The five cuts
of run 007 landed on M5 at 0.48 um, an even multiple of its least width.

The layout was rebuilt from the floorplan and checked with
``signoff --only drc,ir``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1543 s
           fail pending/rule/M7.W.2: nothing fails under the pending row tpmi:drc:rule/M7.W.2: remove the row
   FAIL  ir           2 of 3 items passed, 1848 s
           fail pending/drop/VSS: nothing fails under the pending row tpmi:ir:drop/VSS: remove the row
   pass drop/VDD: 1.8639 % (at most 3), 13 mV at u_score.g_bank[0].u_rf.u_macro (266.296, 130.08)
   pass drop/VSS: 1.7659 % (at most 3), 12.4 mV at u_score.g_bank[0].u_rf.u_macro (266.296, 130.08)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007, five cuts
     - This run, four cuts
   * - Drop on VDD
     - 2.97% (20.8 mV)
     - 1.70% (11.9 mV)
     - 1.86% (13.0 mV)
   * - Drop on VSS
     - 3.29% (23.0 mV)
     - 1.69% (11.8 mV)
     - 1.77% (12.4 mV)
   * - Judged DRC markers in the sampled windows
     - 2,491 (M7.W.2)
     - 4,512 (M5.W.3)
     - 0
   * - Markers in rules that stock blocks break too
     - 103,158
     - 61,743
     - 52,402

The only failures left are the two rows of ``signoff/pending`` that the
grid of run 006 needed. Every stack in the layout has four cuts, or two at
the ends of SRAM pins, so the windows that the deck did not sample hold no
other width. As with the old grid, some SRAM pin stripes have no stack
under an M8 strap of the other net, and the grid tool keeps M8 only over
S0. The rebuilt layout has 97,594 cells (fill and taps aside), +42.6 ps of
setup and +1.04 ps of hold on the ECO's extraction, no router violations, a
clean floorplan check and an equivalence proof of the placed netlist.
Timing and the other checks are judged in the whole run that follows.
