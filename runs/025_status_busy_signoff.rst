Release 2.3 with STATUS bit 16 mended
=====================================

In releases 1.0 to 2.2 the counters load ``STATUS`` from the scheduler's
``busy_users`` and from ``status_busy``, a register of its own that the
scheduler loaded from its two score banks. A user that completes its
occasion is queued one edge before it is given a bank, so for that one
edge bits [15:0] show the user and bit 16 does not. A read whose address
handshake falls there returns, for user 10, ``0x00000400``. Release 2.3 is
not yet released, so the mend goes into it: ``status_busy`` becomes the OR
of ``busy_users`` (``eco/status_busy_rtl.patch``), and the metal-only
change on the release 2.2 layout grows by one OR tree. Releases 1.0 to 2.2
keep their layouts and the fault, which the release notes list.

The test came first. ``eco/status_busy_tb.patch`` checks bit 16 against
bits [15:0] in every ``STATUS`` read of every run and adds 24 one-group
occasions to the run ``single_layer``, each polled back to back from its
port-3 eop. On the release 2.3 sources without the RTL patch it failed:

.. code-block:: text

   STATUS read 00000200, bit 16 is not the OR of bits [15:0] (address taken at axi edge 49071, core edge 98142)

in 4 of the 24 occasions (users 9, 7, 3 and 2), each at the handshake 30
edges after the eop, and the scheduler's unit test failed in 10 cycles.
With the patch, ``make single-layer-test`` passed 6 of 6 suites and ``make
single-layer-mutants`` killed the one mutant of the new line
(``|busy_users`` to ``&busy_users``) besides the 6 of the
``single_layer`` patch.

The change in metal
-------------------

In the release 2.2 netlist the counters' bit 16 is loaded by ``_122666_``,
a NOR2 of ``status_busy``'s QN (``_006950_``) and the counters' reset, and
each ``busy_users`` register gives only QN (``_001535_`` to ``_001550_``).
``_122666_/A`` therefore needs the AND of the 16 complements, which 15
two-input gates make. Cluster ``spare_c27`` sits within 4 um of all 16
registers and holds them all: four NAND2, two AOI22 and two OAI22 as NAND2s
(one or two inputs moved to the cluster's low tie), four NOR2 and three
AO22 as AND2s. ``flow/single_layer_eco.tcl`` checks the points against
their witness pins, wires the tree after the ``single_layer`` change and
checks that ``status_busy`` then drives only its scan successor. The
router reached 0 violations in its fourth iteration, with every other net
held:

.. code-block:: text

   single layer eco: 23 spares used, 56 nets to route again, 103793 held
   single layer eco: no router markers left

The paths were read before and after (``make single-layer-new-paths``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path, func mode, ps
     - hold SS
     - hold FF
     - setup SS
     - setup FF
   * - into ``STATUS`` bit 16, release 2.2
     - +71.4
     - +32.3
     - +585.3
     - +683.0
   * - into ``STATUS`` bit 16, release 2.3
     - +148.5
     - +74.6
     - +534.3
     - +664.3
   * - from ``busy_users``, every end, release 2.2
     - +50.8
     - +18.2
     - +634.2
     - +719.1
   * - from ``busy_users``, every end, release 2.3
     - +53.6
     - +21.2
     - +534.3
     - +664.3

Sign-off
--------

The layout came from ``make signoff-layouts`` on an empty build of this
checkout (16.5 min for all six layouts, two at a time; releases 1.0 to 2.2
matched their recorded DEF hashes) with the script of this change. The
whole sign-off with ``--record`` took 27 min and ended:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 1138 s
   PASS  rtl          7 of 7 items passed, 1590 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS tpmi_single_layer: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed beside it (``make single-layer-own-checks``):
scan flush through all 8 chains, four-state reset on RTL and the final
netlist, SLVT 9.6%, insertion 276.3 ps and skew 38.6 ps at SS, idle 3.5%,
1,527 Liberty arcs within 0.00%, macro-input hold +7.6 ps at FF, the
spares in place (0 moved, resized, removed or added), 89,034 supply shapes
the same as release 2.2's and 21 drawn layers the same in the GDS XOR.
Equivalence proved the layout equal to the resynthesized release 2.3 RTL,
whose scheduler no longer has the ``status_busy`` register; the layout's
register drives only the scan chain. Coverage was 99.18% of lines and
98.60% of branches, and mutants 27 of 30 caught, 20 of 20 in control
logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 024
     - This run
   * - Setup at SS / TT / FF
     - +17.9 / +178.1 / +201.9 ps
     - +17.9 / +178.3 / +202.4 ps
   * - Hold at SS / TT / FF
     - +6.5 / +4.1 / +1.1 ps
     - +6.5 / +4.1 / +1.1 ps
   * - Macro-input hold, SS / FF
     - +68.8 / +7.6 ps
     - +68.8 / +7.6 ps
   * - Cells added, removed, resized, moved
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - Nets rerouted (bound)
     - 22 (22)
     - 56 (56)
   * - Spares in use
     - 8
     - 23
   * - Power at TT, IR drop
     - 62.10 mW, 2.14%
     - 62.10 mW, 2.14%
   * - Synthesized cells of the resynthesized RTL
     - 90,518
     - 90,492

The five worst setup paths at SS and hold paths at FF are those of
release 2.2 (``u_eng[1]`` Schur multiplier at +17.9 ps, the channel
buffer's write data and the projection-to-engine hop at +1.1 ps); no
path of the change is among them.

A second run, ``signoff run signoff/tpmi_single_layer.toml --release``,
on the same layout and sources (commit 8c399bf), took 24 min and ended
``SIGNOFF PASS tpmi_single_layer: 31 passed; not applicable: antenna,
levels, faults`` with the record check passing against the figures that
the first run wrote to ``runs/signoff.csv``.

``make cross-clock-slack`` read this run's timing sessions for the
integration notes: into ``core_clk`` +171.1 / +450.6 ps setup and +38.9 /
+14.4 ps hold at SS / FF, into ``axi_clk`` +597.7 / +699.3 ps setup and
+32.1 / +5.6 ps hold.

Not checked
-----------

The open timer passes no clock through a clock gate whose test enable is
1, so the new paths in shift mode are timed by sign-off alone. The
equivalence checker's own proof of the layout was not run again. The
release run from a fresh clone of all six releases has not been made.
