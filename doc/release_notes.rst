Release notes
=============

Release 2.3
-----------

Release 2.3 adds ``CTRL[4]`` ``single_layer`` to release 2.2: while it is
1, every occasion whose port-0 sop is captured reports rank 1, with one
register write (the specification, section Register map). It also mends
``STATUS`` bit 16, which now shows in every read exactly when bits [15:0]
show a user (the fault of releases 1.0 to 2.2 in the known limitations of
release 1.0). It is a metal-only change on the release 2.2 layout: the
same cells in the same places, the same fill, power grid, pins and LEF;
only the signal wiring of 56 nets on M1 to M7 changes, and the 23 cells it
uses are spares of release 2.2 (a flop, an inverter, three AO22, a NOR2 in
cluster 02; a NAND2 and an AO22 in cluster 03; four NAND2, two AOI22, two
OAI22, four NOR2 and three AO22 in cluster 27). The RTL, model and testbench changes are
patches in ``eco/`` on release 1.1's copy of the sources. Releases 1.0 to
2.2 stay as they are. Pace, report latency and report word are release
2.2's (215, 3,280 and 3,524 cycles).

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Abstract (release 2.0's)
     - ``views/release_2_3/tpmi.lef``, equal to ``views/release_2_0/tpmi.lef``
   * - Timing models, functional mode at 833.3 ps
     - ``views/release_2_3/tpmi_ss.lib``, ``tpmi_tt.lib``, ``tpmi_ff.lib``
   * - Spare list, with the spares in use at its end
     - ``views/release_2_3/spares.txt``
   * - Layout, netlist, parasitics and constraints
     - ``make single-layer-views`` writes them to ``build/single_layer/views``

The integration notes, section Release 2.3, give the new field, the spares
used and those left. Corners, modes and limits are release 2.2's.

Known limitations of release 2.3, beside those of release 2.2:

* **Not yet released.** Its whole sign-off and ``--release`` (run 025)
  printed SIGNOFF PASS and every own check passed, but the release run from
  a fresh clone has not been made, so its layout hash is not yet recorded.
* **New scan patterns.** The used spare flop stays on its chain, but what
  it captures now comes from the new logic.
* **Fewer spares for the register block.** Three spare flops on the
  register block's write gate remain (one in cluster 02, two in cluster
  01).

Targets
~~~~~~~

From run 025 (``runs/025_status_busy_signoff.rst``): every figure of the
release 2.2 table stands unchanged (setup +17.9 ps at SS, hold +1.1 ps at
FF, macro-input hold +7.6 ps, insertion 276.3 ps and skew 38.6 ps at SS,
SLVT 9.6%, 62.10 mW at TT, idle 3.5%, IR 2.14% and 2.03%), and sign-off's
``[frozen]`` table reads 0 cells added, removed, resized or moved and 56
nets rerouted. The README gives the table. Run 024 signed off the
``single_layer`` change alone, with 22 nets rerouted.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells designed into its base
layers, so that the next functional fix can be made as a metal-only
change after the SoC's base masks are made. It is the 1.2 GHz grade of
release 2.1 in every respect the SoC sees: ``core_clk`` at 833.3 ps and
``axi_clk`` at 1,666.6 ps, release 2.0's LEF abstract byte for byte, and
release 1.1's function, register map, report word and throughput (215,
3,280 and 3,524 cycles). The layout is new, made from the same sources by
the release 2.1 flow with a spare-cell stage (plan, section Release 2.2):
62 clusters of 32 cells (two scan flops, 28 gates and buffers, two hold
buffers, two ties), 1,984 cells and 223.3 um2, fixed before placement on a
grid of about 20 x 22 um, every input tied, each flop on its unit's gated
clock and on a scan chain, and kept as placed through repair and the hold
ECO. No RTL, model or testbench changed. Releases 1.0, 1.1, 2.0 and 2.1
stay as they are, and ``make signoff`` rebuilds all four byte for byte
before it signs off the five. The release run, run 023
(``runs/023_release_2_2.rst``), signed release 2.2 off at commit fff7091.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Abstract (release 2.0's)
     - ``views/release_2_2/tpmi.lef``, equal to ``views/release_2_0/tpmi.lef``
   * - Timing models, functional mode at 833.3 ps
     - ``views/release_2_2/tpmi_ss.lib``, ``tpmi_tt.lib``, ``tpmi_ff.lib``
   * - Spare list
     - ``views/release_2_2/spares.txt``
   * - Layout, netlist, parasitics and constraints
     - ``make spare-views`` writes them to ``build/spare/views``

The integration notes, section Release 2.2, list the spares, the setup
room of each unit and the steps of a metal-only change. Corners, modes and
limits are those of release 2.1: SS, TT and FF in the functional mode at
833.3 ps and in shift at 5 ns.

Known limitations of release 2.2, beside those of release 2.1:

* **Less setup margin.** Setup at SS is +17.9 ps, against +26.9 ps in
  release 2.1: the clusters over the engines and the Gram take sites
  among the multipliers. Paths on the multipliers can take no gate from a
  spare.
* **Longer scan chains.** The 124 spare flops join the chains: 3,272 or
  3,273 flops on chains 0 to 6 and 1,645 on chain 7, so the SoC's test
  patterns change.
* **A metal change is judged, not yet made.** No metal-only change has
  been made on the layout; the steps and the frozen-layer check in the
  integration notes are the plan for the first one.
* **Thin hold, typical-only macro views and sampled DRC.** As in release
  2.1 (+1.1 ps at FF after the 10 ps hold uncertainty).

To rebuild and sign off all five releases from a clean checkout, run
``make signoff``; to build release 2.2 alone, ``make spare-gds
spare-views spare-grade-design``, and ``make spare-own-checks`` for its
own checks.

Targets
~~~~~~~

Measured figures come from the release run, run 023, on commit fff7091.
Its layout is byte for byte that of run 022 (DEF sha256
``70af2aac89e2``). Run 023 started from a fresh clone of commit fff7091
with an empty build folder. One uninterrupted ``make signoff`` rebuilt
releases 1.0, 1.1, 2.0 and 2.1 byte for byte, held the release 2.1 and 2.2
abstracts equal to release 2.0's, and signed off all five releases. Each
whole sign-off run printed SIGNOFF PASS in both modes at SS, TT and FF
beside every own check on its layout. ``signoff run
signoff/tpmi_spare.toml --release`` then printed SIGNOFF PASS, and the
layout's hash joined ``flow/release_layouts.sha256``, so that later changes
must rebuild it too. Release 2.2 changed the placement and clock-tree
scripts (hooks that the earlier releases leave unset), and all four
earlier layouts came out byte for byte (runs 022 and 023).

Release 2.2 is held to every target of release 2.1 at 833.3 ps, in release
2.0's outline with its LEF abstract, with the spares in place and
untouched by repair.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Limit
     - Measured
     - Measured by
   * - ``core_clk`` / ``axi_clk`` period
     - 0.8333 / 1.6667 ns
     - 833.3 / 1,666.6 ps
     - sign-off
   * - Group, user, report latency (16 groups)
     - 215, 3,280 cycles (release 1.1); 5,120 (plan)
     - 215, 3,280, 3,524 cycles
     - sign-off, bench
   * - Die area, outline, LEF abstract
     - 35,000 um2, release 2.0's LEF
     - 34,699.4 um2, LEF byte-identical
     - sign-off, ``make signoff``, ``spare-check-floorplan``
   * - Utilization at the floorplan / placed
     - 65% +- 2 (plan, Release 2.0)
     - 65.9% / 66.9% (spares in)
     - ``spare-check-floorplan``
   * - Spare clusters, cells, area
     - about 60 of 32 cells (plan)
     - 62, 1,984 cells, 223.3 um2
     - ``spare-check-floorplan``
   * - Farthest row point from a cluster
     - about 14 um (plan)
     - 15.4 um
     - ``spare-check-floorplan``
   * - Spares moved, resized or removed after placement
     - none
     - none
     - ``check-spares``
   * - Setup at SS / TT / FF, both modes
     - 0 ps
     - +17.9 / +178.2 / +201.7 ps
     - sign-off
   * - Hold at SS / TT / FF, both modes
     - 0 ps
     - +6.5 / +4.1 / +1.1 ps
     - sign-off
   * - Hold at the macro inputs, SS / FF
     - 5 ps (plan)
     - +68.8 / +7.6 ps
     - ``check-macro-hold``
   * - ``core_clk`` insertion, SS / TT / FF, spares in
     - 350 ps
     - 276.3 / 202.5 / 164.0 ps
     - ``check-clocks``
   * - ``core_clk`` skew, SS / TT / FF, spares in
     - 80 ps
     - 38.6 / 32.3 / 32.6 ps
     - ``check-clocks``
   * - Scan chains, spare flops in
     - flush through every chain
     - 8 of 8 chains, 1,645 to 3,273 flops
     - ``check-scan``
   * - Four-state reset, RTL and final netlist
     - no unknown control output
     - 0 unknown samples in 391 cycles after 3 resets
     - ``check-xreset``
   * - SLVT share of cells
     - 32%
     - 9.6%
     - ``check-slvt``
   * - Idle standard-cell power, at 833.3 ps
     - 15% of full load
     - 3.5% (0.888 of 25.55 mW)
     - ``check-idle-power``
   * - Static IR drop, VDD / VSS
     - 3%
     - 2.14% / 2.03%
     - sign-off
   * - Liberty against the routed macro
     - 3%
     - 1,527 of 1,527 arcs within
     - ``check-liberty``
   * - DRC
     - no marker
     - 0 markers in the judged rules over 76 of the die's 378 windows;
       48,864 markers in 16 rules that stock blocks also break, not judged
     - sign-off

The layout has 98,746 placed cells with the spares, 1,725 hold buffers
(2,248 in release 2.1), 62.10 mW at TT and 559,590 um of wire. Each spare
flop hangs on its unit's gate and arrived within the span of that unit's
registers at SS and FF (``make spare-unit-arrivals``).

The layout picture ``runs/tpmi_spare_layout.png`` (runs 022 and 023, drawn
by ``make spare-layout-picture``) colours the standard cells by unit and
frames each of the 62 spare clusters in black on a grid. It shows the four
channel-buffer SRAMs on the north edge, the two score register files at
the north-east corner and the signal pins on the west, east and south
edges. Cells that synthesis left unnamed take the colour of the unit of
most of their neighbours.

The release closed these items:

* the plan's release 2.2 section and the review findings G1 to G4
* the spare-cell stage and its hooks in ``build/spare``, with
  ``flow/spare.mk``
* the floorplan check of the spares (count, contents, places, reach, ties,
  clocks, and none moved, resized or removed by the final layout), with
  its test
* the views in ``views/release_2_2``, with the LEF equal to release 2.0's,
  and the spare list
* the whole sign-off run, SIGNOFF PASS, with every own check on its layout
  (run 022)
* the release run of the five releases from a fresh clone, SIGNOFF PASS
  for each and for the release bars of 2.2 (run 023)
* CI through its placement, early sign-off, floorplan check with the
  spares and equivalence proof

Release 2.1
-----------

Release 2.1 is the 1.2 GHz speed grade of release 2.0: ``core_clk`` at
833.3 ps and ``axi_clk`` at 1,666.6 ps, still divided by 2 from the same
source, with scan shift at 200 MHz as before. It drops into the row of
release 2.0 unchanged: its LEF abstract is release 2.0's byte for byte,
with the same outline, pins, row pitch, macro places and power grid, and
only the Liberty views are new. The function, register map, report word
and throughput in cycles are those of release 1.1 (215, 3,280 and 3,524
cycles), which is 179.2 ns a group at the new clock. The layout is new,
made from the same sources by the release 2.0 flow with the grade's clock,
synthesis at that clock and its own macro setup guard (plan, section
Release 2.1). No RTL change was needed. Releases 1.0, 1.1 and 2.0 stay as
they are, and ``make signoff`` rebuilds all three byte for byte before it
signs off the four. The release run, run 021 (``runs/021_release_2_1.rst``),
signed release 2.1 off at commit 4e550be.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Abstract (release 2.0's)
     - ``views/release_2_1/tpmi.lef``, equal to ``views/release_2_0/tpmi.lef``
   * - Timing models, functional mode at 833.3 ps
     - ``views/release_2_1/tpmi_ss.lib``, ``tpmi_tt.lib``, ``tpmi_ff.lib``
   * - Layout, netlist, parasitics and constraints
     - ``make fast-views`` writes them to ``build/fast/views``

Known limitations of release 2.1, beside those of release 2.0:

* **Less setup margin.** Setup at SS is +26.9 ps at 833.3 ps, against
  +34.8 ps at 1 GHz in release 2.0, and 10.4% of the cells are SLVT
  (6.2%).
* **Wider clock skew.** ``core_clk`` skew over every sink is 57.3 ps at SS
  (37.9 ps in release 2.0), set by one early reset tap flop, inside the
  80 ps limit. The registers at ports stay within 21.6 ps of the mean,
  inside the grade's 41.7 ps window.
* **More power.** 61.70 mW at TT and a static drop of 2.14%, against
  53.94 mW and 1.86%.
* **Thin hold, typical-only macro views and sampled DRC.** As in release
  2.0 (+1.0 ps at FF after the 10 ps hold uncertainty).

Targets
~~~~~~~

Measured figures come from the whole sign-off run and the own checks of
run 020, on the layout built from commit be44450. The release run, run
021, rebuilt that layout byte for byte from commit 4e550be (DEF sha256
``9db7505a3235``) and gave the same figures. Run 021 started from a fresh
clone with an empty build folder. One uninterrupted ``make signoff``
rebuilt releases 1.0, 1.1 and 2.0 byte for byte, held release 2.1's
abstract equal to release 2.0's, and signed off all four releases. Each
whole sign-off run printed SIGNOFF PASS in both modes at SS, TT and FF
beside every own check on its layout. ``signoff run
signoff/tpmi_fast.toml --release`` then printed SIGNOFF PASS, and the
layout's hash joined ``flow/release_layouts.sha256``. The constraints and
the floorplan script that release 2.1 changed were run again for releases
1.0, 1.1 and 2.0, and all three layouts came out byte for byte (runs 020
and 021).

Release 2.1 is held to every target of the statement's list at 833.3 ps,
in release 2.0's outline with its LEF abstract, and to the throughput of
release 1.1. Run 019 records the trial at the grade's clock and the
attempt that closed it.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Limit
     - Measured
     - Measured by
   * - ``core_clk`` / ``axi_clk`` period
     - 0.8333 / 1.6667 ns
     - 833.3 / 1,666.6 ps
     - sign-off
   * - Group of 62 candidates, every limit 0
     - 215 cycles (release 1.1)
     - 215 cycles
     - sign-off, bench
   * - User of 16 groups, every limit 0
     - 3,280 cycles (release 1.1)
     - 3,280 cycles
     - sign-off, bench
   * - Report latency, 16 groups
     - 5,120 cycles (plan)
     - 3,524 cycles
     - sign-off, bench
   * - Die area, outline, LEF abstract
     - 35,000 um2, release 2.0's LEF
     - 34,699.4 um2, LEF byte-identical
     - sign-off, ``make signoff``, ``fast-check-floorplan``
   * - Utilization at the floorplan / placed
     - 65% +- 2 (plan, Release 2.0)
     - 65.5% / 66.2%
     - ``fast-check-floorplan``
   * - Setup at SS / TT / FF, both modes
     - 0 ps
     - +26.9 / +188.9 / +216.1 ps
     - sign-off
   * - Hold at SS / TT / FF, both modes
     - 0 ps
     - +6.9 / +4.1 / +1.0 ps
     - sign-off
   * - Hold at the macro inputs, SS / FF
     - 5 ps (plan)
     - +50.4 / +6.2 ps
     - ``check-macro-hold``
   * - ``core_clk`` insertion, SS / TT / FF
     - 350 ps
     - 268.5 / 197.8 / 160.8 ps
     - ``check-clocks``
   * - ``core_clk`` skew, SS / TT / FF
     - 80 ps
     - 60.9 / 42.9 / 33.8 ps
     - ``check-clocks``
   * - Scan chains
     - flush through every chain
     - 8 of 8 chains, 1,641 to 3,256 flops
     - ``check-scan``
   * - Four-state reset, RTL and final netlist
     - no unknown control output
     - 0 unknown samples in 391 cycles after 3 resets
     - ``check-xreset``
   * - SLVT share of cells
     - 32%
     - 10.4%
     - ``check-slvt``
   * - Idle standard-cell power, at 833.3 ps
     - 15% of full load
     - 4.0% (0.994 of 25.15 mW)
     - ``check-idle-power``
   * - Static IR drop, VDD / VSS
     - 3%
     - 2.14% / 2.03%
     - sign-off
   * - Liberty against the routed macro
     - 3%
     - 1,527 of 1,527 arcs within
     - ``check-liberty``
   * - DRC
     - no marker
     - 0 markers in the judged rules over 76 of the die's 378 windows;
       47,586 markers in 16 rules that stock blocks also break, not judged
     - sign-off

The layout has 97,118 placed cells, 2,248 of them hold buffers (3,277 in
release 2.0), 61.70 mW at TT and 541,451 um of wire. No RTL change was
needed, because the first attempt of the plan, synthesis at the grade's
clock, closed the trial's paths. The utilization at the floorplan in the
table (65.5%) is the floorplan script's own estimate, which counts
estimated taps. Measured on the scan-swapped netlist as for release 2.0,
the floorplan starts at 65.2% (run 021). The layout picture is
``runs/tpmi_fast_layout.png`` (runs 020 and 021, drawn by ``make
fast-layout-picture``).

The release closed these items:

* the plan's release 2.1 section and the review findings F1 to F5
* the trial at the grade's clock and the attempt that closed it (run 019)
* the layout at 833.3 ps in release 2.0's outline, with its floorplan
  check against release 2.0's abstract and macro places
* the views in ``views/release_2_1``, with the LEF equal to release 2.0's
* the whole sign-off run, SIGNOFF PASS, with every own check on its layout
  at the grade's clock (run 020)
* the release run of the four releases from a fresh clone, SIGNOFF PASS
  for each and for the release bars of 2.1 (run 021)
* CI through its placement, early sign-off, floorplan check and
  equivalence proof

The records that the release run lacked, the five worst paths, a
before-and-after table against release 2.0 and the reason for the early
reset tap, were added to run 021 later.

Release 2.0
-----------

Release 2.0 is the function of release 1.1, rank limit included, in a
smaller outline: 262.28 x 132.30 um (34,699 um2), 17% less die area than
releases 1.0 and 1.1, so that the SoC's row of eight copies is 202 um
shorter. It is a new layout from the same sources, laid out by the release
1.0 flow with settings of its own (plan, section Release 2.0): the SRAM
columns of release 1.0 in a core at 65% utilization, the scan flops of
each clock-gate branch kept together in their chain, and the release 1.0
power grid. The RTL, register map, report word and throughput are those of
release 1.1 (215, 3,280 and 3,524 cycles). Releases 1.0 and 1.1 stay as
they are, and ``make signoff`` rebuilds both byte for byte before it signs
off all three. The release run, run 018 (``runs/018_release_2_0.rst``),
signed release 2.0 off at commit 116f259.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Abstract
     - ``views/release_2_0/tpmi.lef``
   * - Timing models, functional mode
     - ``views/release_2_0/tpmi_ss.lib``, ``tpmi_tt.lib``, ``tpmi_ff.lib``
   * - Layout, netlist, parasitics and constraints
     - ``make dense-views`` writes them to ``build/dense/views``

The abstract is new: the outline, every pin offset and the row pitch
change, and the pins keep their names, order, layers and sides. The
integration notes, section Release 2.0, give what changes for the SoC.

Known limitations of release 2.0, beside those of releases 1.0 and 1.1:

* **Thin hold, as before.** Hold between standard cells at FF is +1.1 ps
  after the 10 ps hold uncertainty, on a scan hop between two clock-gate
  branches. The macro inputs keep their 5 ps margin (+5.4 ps at FF).
* **Tighter routing.** Global routing uses 21.9% of the derated capacity
  and its tightest region 87% of what detailed routing can fill, against
  18.8% and 79% in release 1.0. The trials that led to the outline are in
  run 016.
* **Typical-only macro views and sampled DRC.** As in release 1.0.

Targets
~~~~~~~

Measured figures come from the release run of 2.0, run 018, on commit
116f259. Its layout (DEF sha256 ``7b4cef319cde``) is the one of run 017.
Run 018 started from a fresh clone with an empty build folder. One
uninterrupted ``make signoff`` rebuilt releases 1.0 and 1.1 byte for byte
(DEF sha256 ``b39d48bc0a27`` and ``3b2c1e199d8b``) and signed off all three
releases. Each whole sign-off run printed SIGNOFF PASS in both modes at
SS, TT and FF beside every own check on its layout. ``signoff run
signoff/tpmi_dense.toml --release`` then printed SIGNOFF PASS, and the
layout's hash joined ``flow/release_layouts.sha256``.

Release 2.0 is held to every target of the statement's list with the
limits of release 1.0, to a die area of at most 35,000 um2, and to the
throughput of release 1.1. Run 016 records the floorplan trials, and run
017 the first sign-off of the layout.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Limit
     - Measured
     - Measured by
   * - Group of 62 candidates, every limit 0
     - 215 cycles (release 1.1)
     - 215 cycles
     - sign-off, bench
   * - User of 16 groups, every limit 0
     - 3,280 cycles (release 1.1)
     - 3,280 cycles
     - sign-off, bench
   * - Report latency, 16 groups
     - 5,120 cycles (plan)
     - 3,524 cycles
     - sign-off, bench
   * - Die area, outline
     - 35,000 um2, about 2:1
     - 34,699.4 um2, 262.28 x 132.30 um (1.98:1)
     - sign-off, ``dense-check-floorplan``
   * - Utilization at the floorplan / placed
     - 65% +- 2 (plan, Release 2.0)
     - 64.7% / 65.7%
     - ``dense-check-floorplan``
   * - Setup at SS / TT / FF, both modes
     - 0 ps
     - +34.8 / +304.1 / +374.6 ps
     - sign-off
   * - Hold at SS / TT / FF, both modes
     - 0 ps
     - +4.4 / +3.1 / +1.1 ps
     - sign-off
   * - Hold at the macro inputs, SS / FF
     - 5 ps (plan)
     - +65.5 / +5.4 ps
     - ``check-macro-hold``
   * - ``core_clk`` insertion, SS / TT / FF
     - 350 ps
     - 277.8 / 203.3 / 163.8 ps
     - ``check-clocks``
   * - ``core_clk`` skew, SS / TT / FF
     - 80 ps
     - 37.9 / 28.4 / 26.7 ps
     - ``check-clocks``
   * - Scan chains
     - flush through every chain
     - 8 of 8 chains, 1,641 to 3,259 flops
     - ``check-scan``
   * - Four-state reset, RTL and final netlist
     - no unknown control output
     - 0 unknown samples in 391 cycles after 3 resets
     - ``check-xreset``
   * - SLVT share of cells
     - 32%
     - 6.2%
     - ``check-slvt``
   * - Idle standard-cell power
     - 15% of full load
     - 3.8% (0.784 of 20.83 mW)
     - ``check-idle-power``
   * - Static IR drop, VDD / VSS
     - 3%
     - 1.86% / 1.77%
     - sign-off
   * - Liberty against the routed macro
     - 3%
     - 1,527 of 1,527 arcs within
     - ``check-liberty``
   * - DRC
     - no marker
     - 0 markers in the judged rules over 76 of the die's 378 windows;
       48,217 markers in 16 rules that stock blocks also break, not judged
     - sign-off

The layout has 97,272 placed cells (99,680 in release 1.1), 53.94 mW at
TT and 543,382 um of wire. The layout picture is
``runs/tpmi_dense_layout.png`` (runs 017 and 018, drawn by ``make
dense-layout-picture``).

The release closed these items:

* the plan's release 2.0 section and the review findings D1 to D5
* the floorplan trials of two macro arrangements (run 016)
* the layout in 34,699 um2 with its floorplan check, the views in
  ``views/release_2_0`` and the whole sign-off run, SIGNOFF PASS, with
  every own check on its layout (run 017)
* the release run of the three releases from a fresh clone, SIGNOFF PASS
  for each and for the release bars of 2.0 (run 018)
* CI through its placement, early sign-off, floorplan check and
  equivalence proof

Release 1.1
-----------

Release 1.1 adds a rank limit for each user, so that the report never
gives a rank above the maximum rank that the gNB has configured for it
(maxRank of PUSCH-Config, 3GPP TS 38.331; TS 38.214, clause 6.1.1.1).
``MODE(u)`` bits [5:4] hold the limit: 0 allows every rank, as release 1.0
does, and 1 to 3 allow ranks up to that value. Every candidate of the
coherence subset is still scored, so ``group_cycles``, ``user_cycles`` and
the report latency are those of release 1.0 (215, 3,280 and 3,524 cycles).

The release is made as a functional patch of the signed-off release 1.0
layout (plan, section Release 1.1). It adds 72 flops and 356 other cells,
removes 44 and moves none, and its LEF abstract equals that of release 1.0
byte for byte, so the row and every connection stay as they are. The
release 1.0 sources, scripts and views are unchanged, and the patches in
``eco/`` hold the RTL, model and testbench changes. The release run, run 015
(``runs/015_release_1_1.rst``), signed release 1.1 off at commit 4174a59.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Abstract (unchanged)
     - ``views/tpmi.lef``
   * - Timing models, functional mode
     - ``views/release_1_1/tpmi_ss.lib``, ``tpmi_tt.lib``, ``tpmi_ff.lib``
   * - Layout, netlist, parasitics and constraints
     - ``make max-rank`` writes them to ``build/max_rank/views``

Known limitations of release 1.1, beside those of release 1.0 below:

* **Patch by random patterns.** The netlist difference matches logic by
  random simulation, and the patched layout is checked the same way. The
  proof that it equals the new netlist and the RTL is sign-off's equiv and
  rtl checks; the equivalence checker's own proof of the patched layout was
  inconclusive.
* **Surviving mutants.** Seven of 43 mutants of the changed RTL change no
  output and survive (verification page); the reason is argued, not proved.
* **Typical-only macro views, sampled DRC, thin hold.** As in release 1.0.
  Hold between standard cells at FF is +1.0 ps after the 10 ps hold
  uncertainty, as in release 1.0.

To rebuild both releases from a clean checkout, run ``make signoff``; to
build release 1.1 from an existing release 1.0 layout, run
``make max-rank``.

Targets
~~~~~~~

Measured figures come from the release run of 1.1, run 015, on commit
4174a59, whose patched layout (DEF sha256 ``3b2c1e199d8b``) the working
checkout also built byte for byte. Run 014 records how the patch came to
be. Later commits leave the RTL, flow results and views of releases 1.0
and 1.1 as they are, and ``make signoff`` holds both layouts to their
recorded DEF hashes (``flow/release_layouts.sha256``) before it signs them
off. Release 1.1 is held to every target of release 1.0 with the same
limits, and to goals of its own on the size of the patch.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Limit
     - Measured
     - Measured by
   * - Group of 62 candidates, every limit 0
     - 215 cycles (release 1.0)
     - 215 cycles
     - sign-off, bench
   * - User of 16 groups, every limit 0
     - 3,280 cycles (release 1.0)
     - 3,280 cycles
     - sign-off, bench
   * - Report latency, 16 groups
     - 5,120 cycles (plan)
     - 3,524 cycles
     - sign-off, bench
   * - Setup at SS / TT / FF, both modes
     - 0 ps
     - +38.0 / +303.8 / +368.2 ps
     - sign-off
   * - Hold at SS / TT / FF, both modes
     - 0 ps
     - +3.8 / +2.6 / +1.0 ps
     - sign-off
   * - Hold at the macro inputs, SS / FF
     - 5 ps (plan)
     - +57.1 / +5.6 ps
     - ``check-macro-hold``
   * - ``core_clk`` insertion, SS / TT / FF
     - 350 ps
     - 296.1 / 220.8 / 180.8 ps
     - ``check-clocks``
   * - ``core_clk`` skew, SS / TT / FF
     - 80 ps
     - 42.4 / 39.4 / 39.5 ps
     - ``check-clocks``
   * - SLVT share of cells
     - 32%
     - 5.5%
     - ``check-slvt``
   * - Idle standard-cell power
     - 15% of full load
     - 3.7% (0.775 of 21.09 mW)
     - ``check-idle-power``
   * - Static IR drop, VDD / VSS
     - 3%
     - 1.86% / 1.77%
     - sign-off
   * - Liberty against the routed macro
     - 3%
     - 1,527 of 1,527 arcs within
     - ``check-liberty``
   * - Die area and LEF abstract
     - 41,770 um2, release 1.0's LEF
     - 41,769.5 um2, LEF byte-identical
     - sign-off
   * - Pins, pin order, outline, placement of release 1.0
     - unchanged
     - 0 changes (44 removed cells listed)
     - sign-off (frozen)
   * - Cells added / removed by the patch
     - 500 / 60 (plan)
     - 428 / 44
     - sign-off (frozen)
   * - Cells moved / resized, nets routed again
     - 0 / 0, 1,100 (plan)
     - 0 / 0, 1,048
     - sign-off (frozen)
   * - DRC
     - no marker
     - 0 markers in the judged rules over 87 of the die's 435 windows;
       53,127 markers in 15 rules that stock blocks also break, not judged
       (run 015)
     - sign-off

The patched layout has 99,680 placed cells, 384 more than release 1.0, and
the release 1.1 whole run reads 36.7 ps of ``core_clk`` skew and 54.20 mW
at TT. ``runs/tpmi_max_rank_layout.png`` (run 015) shows the cells that
the patch added.

The release closed these items:

* the rank limit in the interface page and the plan, marked as release 1.1
* the RTL, model and testbench patches in ``eco/``, with 26 more model
  tests and the bench runs ``rank_choice`` and ``rank_traffic``
* the functional patch of the release 1.0 layout (``make max-rank``), with
  its check that the patched netlist matches the new synthesis
* the release 1.1 views
* the whole sign-off run of release 1.1 and its release run, both SIGNOFF
  PASS, and every own check on its layout (run 015)

Release 1.0
-----------

Release 1.0 hands Faience-TPMI to chip integration as a signed-off ASAP7
hard macro. It selects the uplink rank and TPMI for the 16 users of one
100 MHz carrier at 1.0 GHz, and a SoC abuts eight copies in a row. The
release layout was built from commit 68f45be and signed off in the release
run, run 013 (``runs/013_release_1_0.rst``).
How to place and connect the row is described in the integration notes.

Delivered views
~~~~~~~~~~~~~~~

``make views`` writes the views to ``build/flow/views``. The LEF abstract
and the Liberty files are also committed under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``tpmi.gds``
   * - Abstract
     - ``tpmi.lef``
   * - Timing models, functional mode
     - ``tpmi_ss.lib``, ``tpmi_tt.lib``, ``tpmi_ff.lib``
   * - Netlist
     - ``tpmi.v``
   * - Parasitics
     - ``tpmi_ss.spef``, ``tpmi_tt.spef``, ``tpmi_ff.spef``
   * - Constraints
     - ``tpmi_func.sdc``, ``tpmi_shift.sdc``

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The corners are those of the ASAP7 standard-cell libraries. The SRAM and
register-file views of the kit exist at TT alone.

Known limitations
~~~~~~~~~~~~~~~~~

* **Typical-only macro views.** The four SRAMs and two register files have
  timing views at TT only. Sign-off and the Liberty models derate them by
  10% each way, and every path through them is an estimate. The GDS holds
  these macros as empty cells, because the kit gives them no layout.
* **Sampled DRC.** Each draw of the DRC deck judges 87 of the die's 435
  windows. The release layout passed the default draw in runs 012 and
  013, which judge the same windows, and earlier layouts passed three
  draws each in runs 010 and 011. Most of the die has not been judged on
  the release layout. Sign-off does not judge markers of 15 rules that
  stock layouts break as well (52,710 markers on the release layout).
* **Elimination factor precision.** The engines keep the elimination factor
  M_ik / d_k with 9 fraction bits (plan, section Inverse engines). This
  costs up to about 0.3 bit of score on badly conditioned rank-3 and rank-4
  candidates at high SINR, which can change the winner between close
  candidates.
* **Small noise term.** Where n_s = s max(sigma^2, 1) is below 64 the
  normalization can't scale up, and the pivots of weak rank-2 to rank-4
  candidates are rounded by whole LSBs. Their scores can then be off by up
  to about 0.8 bit at low SINR (model, section Accuracy), which can change
  the winner for weak users.
* **Size.** The block is about 1.8 times the planned 50,000 cells (88,675
  cells at the first synthesis, run 001), because each engine keeps about
  14 candidates in flight. Sign-off holds the synthesized netlist to 1.5
  times the corrected plan of 100,000 cells, and the layout adds about
  10,600 cells of clock tree, hold and setup repair to it.
* **Thin hold between standard cells.** The repairs aim at sign-off's own
  hold bound on paths between standard cells, so hold at FF is about
  +1.0 ps after the 10 ps hold uncertainty. Paths into the macros keep a
  5 ps margin.
* **Setup out of the macros.** The flow guards setup into the macros
  against hold padding, but nothing holds the paths from the macro outputs
  to a figure. They have over 650 ps of slack at SS.
* **STATUS bit 16 one cycle late.** ``STATUS`` bit 16 is taken from the
  scheduler's two score banks, not from the users in bits [15:0]. In the
  cycle after an occasion completes, before the user is given a bank, a
  read whose address handshake falls at that ``core_clk`` edge returns the
  user's bit without bit 16 (for example ``0x00000400`` for user 10), so
  software that polls bit 16 alone can read idle while a user is queued.
  Test bits [15:0] instead. Releases 1.0 to 2.2 carry this fault, and
  release 2.3 mends it.
* **Verification.** The verification page lists the known weaknesses.
  Reports carry only the winning candidate, so an error in a losing score
  is seen only where a test channel moves the winner. The testbench misses
  a loss of pace smaller than about 120 cycles a user. The saturation
  scenario of the ``arith`` run depends on the candidate issue order and on
  two engines. The RTL assertions act only in RTL runs, because the
  gate-level netlists carry none. The channel estimates are compared with a
  floating-point channel only in the model's end-to-end test.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

You need the tools that the Tools page lists under Versions, and the ASAP7
platform in ``$FLOW_HOME``. From a clean checkout, run:

.. code-block:: sh

   make signoff

It builds the layout from synthesis to the GDS, writes the views, runs the
whole sign-off and then the project's own checks. To write only the views
from an existing layout, run ``make views``.

The layout stages run with ``NUM_CORES`` threads, set to 8 in
``flow/settings.mk``. Keep that value, so that the layout is rebuilt under
the same conditions as the release run.

Targets
~~~~~~~

Measured figures come from the release run, run 013, on commit 68f45be,
tagged ``v1.0``. Its layout (DEF sha256 ``b39d48bc0a27``) is
byte-identical to that of run 012, which added the hold margin at the
macro inputs. Figures that involve the SRAM or register-file timing views
are estimates, because those views are typical-only.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Limit
     - Measured
     - Measured by
   * - Group of 62 candidates
     - 320 cycles
     - 215 cycles
     - sign-off, bench
   * - User of 16 groups
     - 5,120 cycles
     - 3,280 cycles
     - sign-off, bench
   * - Report latency, 16 groups
     - 5,120 cycles (plan)
     - 3,524 cycles
     - sign-off, bench
   * - Setup at SS / TT / FF, both modes
     - 0 ps
     - +38.0 / +303.8 / +366.7 ps
     - sign-off
   * - Hold at SS / TT / FF, both modes
     - 0 ps
     - +3.9 / +2.7 / +1.0 ps
     - sign-off
   * - Hold at the macro inputs, SS / FF
     - 5 ps (plan)
     - +57.1 / +5.6 ps
     - ``check-macro-hold``
   * - ``core_clk`` insertion, SS / TT / FF
     - 350 ps
     - 296.0 / 220.8 / 180.8 ps
     - ``check-clocks``
   * - ``core_clk`` skew, SS / TT / FF
     - 80 ps
     - 43.7 / 40.3 / 40.1 ps
     - ``check-clocks``
   * - SLVT share of cells
     - 32%
     - 5.5%
     - ``check-slvt``
   * - Idle standard-cell power
     - 15% of full load
     - 3.7% (0.773 of 21.07 mW)
     - ``check-idle-power``
   * - Static IR drop, VDD / VSS
     - 3%
     - 1.86% / 1.77%
     - sign-off
   * - Liberty against the routed macro
     - 3%
     - 1,527 of 1,527 arcs within
     - ``check-liberty``
   * - Die area (outline frozen at RTL freeze)
     - 41,770 um2
     - 41,769.5 um2
     - sign-off
   * - Synthesized cells
     - 150,000 (1.5 x 100,000 planned)
     - 88,669
     - sign-off
   * - DRC
     - no marker
     - 0 markers in the judged rules over 87 of the die's 435 windows;
       52,710 markers in 15 rules that stock blocks also break, not judged
       (run 015's rebuild of the same layout)
     - sign-off

The layout has 99,296 placed cells. The own checks are described on the
Own checks page. The layout picture is ``runs/tpmi_layout.png`` (runs 012 and 013,
drawn by ``make layout-picture``).

The release closed these items:

* the specification, the interface page and the review table
* the bit-exact model
* the RTL at full size with ``N_ENG`` = 2, and unit tests of every unit
* the top-level testbench, which passes all ten runs bit-exact against the
  model, and from three random start states per run with the RTL
  assertions on
* coverage (99.2% of lines, 98.6% of branches) and mutants (27 of 30, 20
  of 20, the three survivors proved equivalent by ``make mutant-proofs``)
* synthesis, floorplan, scan, placement with a buffer beside every signal
  port, clock trees, routing, the hold ECO with a 5 ps margin at the macro
  inputs, GDS and the hand-off views, with the LEF abstract and the
  Liberty views committed under ``views/``
* the power grid (run 008)
* the whole sign-off run, SIGNOFF PASS in both modes at every corner, and
  every own check

RTL freeze
~~~~~~~~~~

The RTL and the outline were frozen at commit 98725f9. One RTL change
followed, at commit ed2aba7. Every RTL assertion now checks only once its
unit's reset has acted, because the assertions fired on legal power-up
states when the flops started at random values. The change is in
simulation-only code, synthesis gives a byte-identical netlist, and the
equivalence checker proves the new RTL equal to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, width x height
     - 287.55 x 145.26 um
   * - Core, width x height
     - 285.39 x 143.10 um
   * - Die area
     - 41,769.5 um2
   * - Utilization at the floorplan
     - 54.5% (cells with taps and macros over the core)
   * - Placed cells at freeze (taps aside)
     - 92,100
