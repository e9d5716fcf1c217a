Integration notes
=================

Faience-TPMI is placed eight times in a row from west to east, one copy for
each 100 MHz carrier. The copies abut, and each east pin meets the west pin
of the same signal in the next copy, so the SRS stream and the report chain
pass from copy to copy without routing. This page tells you how to place and
connect the row and what the SoC must provide around it. The hand-off views
listed at the end are the exact source of every shape and arc.

Measured figures on this page come from the release run of 1.0, run 013,
whose layout was built from commit 68f45be. Sizes, pin offsets and strap positions are fixed by the
floorplan and are taken from the LEF abstract ``tpmi.lef``. Release 1.1 is
placed and connected the same way; the section Release 1.1 at the end says
what changes for the SoC. Release 2.0 has a smaller outline and its own
abstract; the section Release 2.0 gives its size, pitch, offsets and clock
figures.

Placing the row
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Macro width x height (LEF ``SIZE``)
     - 287.55 x 145.26 um
   * - Row pitch, copies abutted
     - 287.55 um
   * - Origin
     - Lower-left corner of the outline
   * - Orientation
     - R0 for every copy
   * - Outline in placement sites
     - 5,325 sites of 0.054 um by 538 rows of 0.27 um

Place copy k (0 to 7, west to east) with its origin at (x0 + 287.55 k, y0).
Every copy keeps R0. A copy mirrored about the y axis would put its west
pins on the east edge, and one mirrored about the x axis would move its
pins off its neighbours' offsets. The LEF declares no symmetry, so the
abstract allows R0 alone. The width is a whole number of placement sites,
so when the first copy sits on the site grid, all of them do.

Copies abut with no gap. The abstract obstructs M1 to M9 over the whole
outline, and the obstructions stop at the outline. On the release
layout, the only shapes within 0.1 um of the west and south edges are the
signal pins themselves, 0.2 um deep. On the east edge, some of the wires
that reach the east pins come to the edge on the pin's own net, over the
pin on M4 and M6 and up to 0.054 um from the edge on M5, so abutted copies
touch only where an east pin meets its partner on the same layer and net.
One M3 to M5 wire near x = 54.5 um comes within 0.07 um of the north edge,
more than the minimum spacing of those layers (0.018 to 0.024 um). The
north edge holds no pin.

Pins
----

``tpmi.lef`` holds 347 signal pins and the two supply pins. Offsets below
are pin centres in um from the origin, along y on the west and east edges
and along x on the south edge. Bus bits run in index order from the first
offset to the last, and consecutive pins alternate between two layers. On
the west and east edges they lie 0.556 and 0.596 um apart in turn, and on
the south edge 0.564 and 0.588 um, so pins on one layer repeat every
1.152 um. Pins on M4 and M5 are 0.024 um wide, pins on M6 and M7 0.032 um.
Take exact shapes from the LEF.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Pins
     - Dir
     - Layer
     - Offset (um)
   * - ``srs_in_carrier[2:0]``
     - in
     - M4 even, M6 odd
     - 40.956 to 42.108
   * - ``srs_in_eop``
     - in
     - M6
     - 42.704
   * - ``srs_in_re[31:0]``
     - in
     - M4 even, M6 odd
     - 43.260 to 61.136
   * - ``srs_in_rxport[1:0]``
     - in
     - M4 even, M6 odd
     - 61.692 to 62.288
   * - ``srs_in_sop``
     - in
     - M4
     - 62.844
   * - ``srs_in_user[3:0]``
     - in
     - M6 even, M4 odd
     - 63.440 to 65.148
   * - ``srs_in_valid``
     - in
     - M6
     - 65.744
   * - ``rpt_in_data[63:0]``
     - in
     - M4 even, M6 odd
     - 66.300 to 102.608
   * - ``rpt_in_ready``
     - out
     - M4
     - 103.164
   * - ``rpt_in_valid``
     - in
     - M6
     - 103.760

East edge
~~~~~~~~~

Each east pin lies at its west partner's offset, on the same layer and with
the same width. ``rpt_out_ready`` pairs with ``rpt_in_ready``. The
floorplan check (``make check-floorplan``) fails when an east pin is not
level with its partner or lies on another layer, and all 110 pairs in
``tpmi.lef`` were compared as well and found level.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Pins
     - Dir
     - Layer
     - Offset (um)
   * - ``srs_out_carrier[2:0]``
     - out
     - M4 even, M6 odd
     - 40.956 to 42.108
   * - ``srs_out_eop``
     - out
     - M6
     - 42.704
   * - ``srs_out_re[31:0]``
     - out
     - M4 even, M6 odd
     - 43.260 to 61.136
   * - ``srs_out_rxport[1:0]``
     - out
     - M4 even, M6 odd
     - 61.692 to 62.288
   * - ``srs_out_sop``
     - out
     - M4
     - 62.844
   * - ``srs_out_user[3:0]``
     - out
     - M6 even, M4 odd
     - 63.440 to 65.148
   * - ``srs_out_valid``
     - out
     - M6
     - 65.744
   * - ``rpt_out_data[63:0]``
     - out
     - M4 even, M6 odd
     - 66.300 to 102.608
   * - ``rpt_out_ready``
     - in
     - M4
     - 103.164
   * - ``rpt_out_valid``
     - out
     - M6
     - 103.760

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Pins
     - Dir
     - Layer
     - Offset (um)
   * - ``s_axi_araddr[11:0]``
     - in
     - M5 even, M7 odd
     - 80.412 to 86.736
   * - ``s_axi_arready``
     - out
     - M5
     - 87.324
   * - ``s_axi_arvalid``
     - in
     - M7
     - 87.888
   * - ``s_axi_awaddr[11:0]``
     - in
     - M5 even, M7 odd
     - 88.476 to 94.800
   * - ``s_axi_awready``
     - out
     - M5
     - 95.388
   * - ``s_axi_awvalid``
     - in
     - M7
     - 95.952
   * - ``s_axi_bready``
     - in
     - M5
     - 96.540
   * - ``s_axi_bresp[1:0]``
     - out
     - M7 even, M5 odd
     - 97.104 to 97.692
   * - ``s_axi_bvalid``
     - out
     - M7
     - 98.256
   * - ``s_axi_rdata[31:0]``
     - out
     - M5 even, M7 odd
     - 98.844 to 116.688
   * - ``s_axi_rready``
     - in
     - M5
     - 117.276
   * - ``s_axi_rresp[1:0]``
     - out
     - M7 even, M5 odd
     - 117.840 to 118.428
   * - ``s_axi_rvalid``
     - out
     - M7
     - 118.992
   * - ``s_axi_wdata[31:0]``
     - in
     - M5 even, M7 odd
     - 119.580 to 137.424
   * - ``s_axi_wready``
     - out
     - M5
     - 138.012
   * - ``s_axi_wstrb[3:0]``
     - in
     - M7 even, M5 odd
     - 138.576 to 140.316
   * - ``s_axi_wvalid``
     - in
     - M7
     - 140.880
   * - ``axi_rst_n``
     - in
     - M5
     - 141.468
   * - ``axi_clk``
     - in
     - M7
     - 142.608
   * - ``core_clk``
     - in
     - M7
     - 143.760
   * - ``core_rst_n``
     - in
     - M5
     - 146.076
   * - ``scan_en``
     - in
     - M7
     - 146.640
   * - ``scan_in[7:0]``
     - in
     - M5 even, M7 odd
     - 147.228 to 151.248
   * - ``scan_out[7:0]``
     - out
     - M5 even, M7 odd
     - 151.836 to 155.856

No pin lies on the north edge.

Connecting the row
------------------

* Drive ``srs_in_*`` and ``rpt_in_*`` of the westmost copy from the SRS
  distribution and the report source, and take ``srs_out_*`` and
  ``rpt_out_*`` of the eastmost copy to the consumer. Tie ``rpt_in_valid``
  of the westmost copy low if no reports enter there, and tie
  ``rpt_out_ready`` of the eastmost copy high if the consumer never stalls.
* Each chain passes a copy in 3 cycles when not stalled, so the SRS stream
  reaches the eighth copy 21 cycles after the first, and a report that
  leaves the first copy crosses the seven copies east of it in 21 cycles.
* Give each copy its own carrier number in ``CTRL`` before enabling its
  users. Copies are identical otherwise.
* Connect the AXI4-Lite slave, clocks, resets and scan ports of each copy
  on the south edge.

Clocks
------

``core_clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) come from one source.
Each rising edge of ``axi_clk`` must coincide with a rising edge of
``core_clk`` at the pins, because paths between the two clocks are timed
as ordinary paths, with no synchronizer.

Balance the chip trunk so that ``core_clk`` reaches the pin of every copy
at the same time, and budget for the insertion delay below behind each pin.
The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin. In run 013,
``make check-clocks`` took rising arrivals at nominal delay over all 22,769
``core_clk`` sinks, the 8 macro clock pins included.

.. list-table::
   :header-rows: 1

   * - ``core_clk``, run 013
     - SS
     - TT
     - FF
     - Limit
   * - Insertion, latest sink
     - 296.0 ps
     - 220.8 ps
     - 180.8 ps
     - 350 ps
   * - Earliest sink
     - 252.3 ps
     - 180.5 ps
     - 140.7 ps
     -
   * - Skew
     - 43.7 ps
     - 40.3 ps
     - 40.1 ps
     - 80 ps

Sign-off measured a ``core_clk`` skew of 38.0 ps in run 013.

Inside the block, ``axi_clk`` is balanced to ``core_clk``. Sign-off's mean
arrivals in run 013 were:

.. list-table::
   :header-rows: 1

   * - Mean arrival, run 013
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 266.4 ps
     - 198.1 ps
     - 161.3 ps
   * - ``axi_clk``
     - 274.7 ps
     - 201.6 ps
     - 160.0 ps

Drive both clock pins of a copy with the same delay from the common source.
The paths between the two clocks are timed only inside the block, with both
clocks at their pins at the same instant: in every committed Liberty view
the pins ``core_clk`` and ``axi_clk`` carry only pulse-width, period and
clock-tree-path arcs, each related to its own clock, and no arc relates the
two. SoC timing with the views therefore can't see skew between the two
pins of a copy, and the SoC must hold it within the bounds below.

Paths launched by ``axi_clk`` end at 1,727 registers and pins on
``core_clk`` (1,693 in release 1.0), and paths launched by ``core_clk`` at
65 on ``axi_clk``. ``make cross-clock-slack`` read their worst slack in
func mode in each release's sign-off timing sessions, after the 30 ps setup
and 10 ps hold uncertainty of the constraints. A ``core_clk`` pin that
lags the ``axi_clk`` pin takes its lag from the hold slack into
``core_clk`` and from the setup slack into ``axi_clk``, and an ``axi_clk``
pin that lags takes it from the other two:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Release
     - Setup into ``core_clk``, SS / FF
     - Hold into ``core_clk``, SS / FF
     - Setup into ``axi_clk``, SS / FF
     - Hold into ``axi_clk``, SS / FF
     - ``core_clk`` may lag by
     - ``axi_clk`` may lag by
   * - 1.0
     - 275.2 / 589.2
     - 21.6 / 1.2
     - 784.0 / 867.9
     - 17.7 / 9.8
     - 1.2
     - 9.8
   * - 1.1
     - 258.7 / 580.3
     - 23.7 / 2.6
     - 784.3 / 868.0
     - 17.8 / 9.8
     - 2.6
     - 9.8
   * - 2.0
     - 270.5 / 589.1
     - 66.1 / 26.4
     - 773.7 / 871.4
     - 33.1 / 7.7
     - 26.4
     - 7.7
   * - 2.1
     - 212.9 / 477.1
     - 36.7 / 4.3
     - 610.1 / 695.8
     - 27.4 / 10.0
     - 4.3
     - 10.0
   * - 2.2
     - 172.4 / 451.2
     - 38.7 / 14.2
     - 597.2 / 699.1
     - 32.4 / 5.9
     - 14.2
     - 5.9
   * - 2.3
     - 171.1 / 450.6
     - 38.9 / 14.4
     - 597.7 / 699.3
     - 32.1 / 5.6
     - 14.4
     - 5.6

Slacks and bounds in ps. Every bound is set by hold at FF: into
``core_clk`` from the ``axi_clk`` registers (``noise``, ``max_rank`` and
``CLEAR``), and into ``axi_clk`` from the counters and ``STATUS`` into
their AXI-side views. The setup bounds lie far above them. Release 1.0
and 1.1 copies therefore need both pins within 1.2 and 2.6 ps of each
other with ``core_clk`` the later, and every release within 5.6 to 10.0 ps
with ``axi_clk`` the later.

Resets
------

* Drive ``core_rst_n`` of the eight copies from one source, so that they
  enter and leave reset in the same cycle. A copy held in reset alone cuts
  both chains. Its neighbours then see broken runs, which they drop and
  count, and reports in its skid buffers are lost.
* Hold each reset low for at least 4 edges of its clock. The interface
  page, section Resets, gives the edges at which each domain enters and
  leaves reset.

Power
-----

The block's supply pins are its M9 straps, which run north to south over
the whole core. Each VSS strap has a VDD strap 1 um east of it, and the
pairs repeat every 12.96 um, with one pair centred on the register files.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - West edges (um)
     - Extent in y (um)
   * - VSS
     - M9
     - 22
     - 1.0 um
     - 5.596 + 12.96 k, k = 0 to 21
     - 1.040 to 144.220
   * - VDD
     - M9
     - 22
     - 1.0 um
     - 7.596 + 12.96 k, k = 0 to 21
     - 1.071 to 144.189

Six VSS straps end at y = 144.189 um. The LEF gives every strap exactly.

The abstract obstructs M1 to M9 over the whole outline, so the SoC can
route neither signals nor its grid over the block below M9. Reach the
straps from the layer above M9 (Pad in the ASAP7 technology LEF) with V9
vias, and connect every one of the 44 straps. Signals inside the block use
M1 to M7, and M8 is used only over the SRAMs.

The static drop budget of each rail is 3% of the 0.7 V supply, and the
SoC grid's drop adds to the block's own. Sign-off measured the block's
drop with every M9 strap held at the supply along its whole length, at TT
with the workload's power of 54.2 mW per copy (run 013). The worst point
lies at the register file ``u_score.g_bank[0]``. The SoC grid must hold
each strap within the remainder, along the strap as well as at the point
where it is fed.

.. list-table::
   :header-rows: 1

   * - Rail
     - Budget
     - Block, run 013
     - Left for the SoC grid, run 013
   * - VDD
     - 3% (21 mV)
     - 1.86% (13.0 mV)
     - 1.14% (8.0 mV)
   * - VSS
     - 3% (21 mV)
     - 1.77% (12.4 mV)
     - 1.23% (8.6 mV)

Timing budgets
--------------

The constraints give the SoC the part of each path outside the block.
Budgets count from the clock's arrival at a register near the block's mean
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - West and east chains
     - 350 ps on ``core_clk``, input and output
   * - AXI4-Lite and ``axi_rst_n``
     - 1.1 ns on ``axi_clk``, input and output
   * - ``core_rst_n``
     - 500 ps on ``core_clk``
   * - Scan, in functional mode
     - 350 ps, chain 7 on ``axi_clk`` and chains 0 to 6 on ``core_clk``
   * - Every port, in shift mode
     - 2.0 ns of the 5 ns shift clock

The budgets assume that a ``BUFx4`` (RVT) drives each input, that each
chain output carries 4 fF and that each AXI and scan output carries 10 fF.
A chain input presents at most 0.83 fF to its neighbour's output in the SS
view, and 0.91 fF in the FF view (``rpt_in_valid``, run 013).

Test
----

Every flop of the block sits on one of 8 scan chains, and each chain has
its own ``scan_in`` and ``scan_out`` bit. ``scan_en`` selects shift for all
chains. Chain 7 holds the ``axi_clk`` domain and chains 0 to 6 the
``core_clk`` domain, so shift both clocks together.

Every scan flop passes its bit on inverted, so a chain of odd length
returns its pattern inverted at ``scan_out`` and a chain of even length
returns it true.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - At ``scan_out``
   * - 0, 2, 4
     - ``core_clk``
     - 3,251 each
     - Inverted
   * - 1, 3, 5, 6
     - ``core_clk``
     - 3,252 each
     - True
   * - 7
     - ``axi_clk``
     - 1,609
     - Inverted

The two modes have their own constraints, and ``scan_en`` is held constant
in each by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - ``scan_en``
     - ``core_clk``
     - ``axi_clk``
   * - Functional
     - ``tpmi_func.sdc``
     - 0
     - 1.000 ns
     - 2.000 ns
   * - Shift
     - ``tpmi_shift.sdc``
     - 1
     - 5.000 ns
     - 5.000 ns, in phase

``scan_out[7:0]`` is held low while ``scan_en`` is 0. Both modes take
30 ps of setup and 10 ps of hold uncertainty.

Views
-----

``make views`` writes the hand-off views to ``build/flow/views``. The LEF
abstract and the three Liberty files are also committed under ``views/``,
and ``make update-views`` copies them there from a new build.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tpmi.gds``
     - Layout, merged with the standard cells' own layouts
   * - ``tpmi.lef``
     - Abstract with outline, pins, supply straps and obstructions
   * - ``tpmi_ss.lib``, ``tpmi_tt.lib``, ``tpmi_ff.lib``
     - Timing models at SS, TT and FF
   * - ``tpmi.v``
     - Netlist, without taps and fillers
   * - ``tpmi_ss.spef``, ``tpmi_tt.spef``, ``tpmi_ff.spef``
     - Parasitics of the routed layout for each corner
   * - ``tpmi_func.sdc``, ``tpmi_shift.sdc``
     - Constraints of the functional and shift modes, which read no other
       file

The Liberty corners are those of the ASAP7 standard-cell libraries.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Voltage
     - Temperature
   * - ``tpmi_ss.lib``
     - SS
     - 0.63 V
     - 100 C
   * - ``tpmi_tt.lib``
     - TT
     - 0.70 V
     - 25 C
   * - ``tpmi_ff.lib``
     - FF
     - 0.77 V
     - 0 C

ASAP7 has one set of extraction rules, so the three SPEF files hold the
same parasitics. The GDS holds the four SRAMs and two register files as
empty cells, because the kit gives them no layout.

The Liberty models time the functional mode. Time the shift mode from
``tpmi_shift.sdc`` with the netlist and SPEF. Paths through the SRAMs and
register files rest on the macros' typical-only timing views, derated by
10% each way, and are estimates. On the layout of
run 013, ``make check-liberty`` found all 1,527 boundary arcs of the three
views within 3% of flat timing (or within 1 ps where 3% is less).

Release 1.1
-----------

Release 1.1 is the release 1.0 layout with a functional patch, so its LEF
abstract is byte for byte that of release 1.0: the outline, the pins, their
layers and offsets, the supply straps and the obstructions are unchanged,
and so are the row pitch, the orientation and every connection above. What
changes for the SoC:

* Software sets each user's rank limit in ``MODE(u)`` bits [5:4] (interface
  page, Register map). The reset value 0 keeps the release 1.0 behaviour,
  and a limit written during an occasion applies from the user's next
  port-0 sop.
* The timing views are ``views/release_1_1/tpmi_ss.lib``, ``tpmi_tt.lib``
  and ``tpmi_ff.lib``, written from the patched layout. The constraints,
  netlist, SPEF and GDS of release 1.1 are written by ``make max-rank`` to
  ``build/max_rank/views``.
* ``core_clk`` of the patched layout, from ``make max-rank-own-checks`` in
  run 015:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, run 015
     - SS
     - TT
     - FF
     - Limit
   * - Insertion, latest sink
     - 296.1 ps
     - 220.8 ps
     - 180.8 ps
     - 350 ps
   * - Skew
     - 42.4 ps
     - 39.4 ps
     - 39.5 ps
     - 80 ps

The patch adds 72 flops (plan, Release 1.1), which the scan chains hold:
chain 0 now has 3,289 flops, chain 6 3,254 and chain 7 1,641, and the scan
ports and their order are unchanged. ``make max-rank-own-checks`` found
all 1,527 of the boundary arcs of the three release 1.1 views within 3% of
flat timing of the patched layout. Static drop and power are those of run
015: 1.86% and 1.77% of drop on VDD and VSS, and 54.20 mW at TT.

Release 2.0
-----------

Release 2.0 has the function and the register map of release 1.1 in a
smaller outline, laid out anew. Its abstract ``views/release_2_0/tpmi.lef``
replaces ``tpmi.lef``: the pins keep their names, order, layers, sides and
east-to-west pairing, and the supply straps and obstructions follow the
same scheme, but the outline, every offset and the row pitch change. What
stays is everything above that the tables of this section do not replace:
orientation R0 for every copy, abutment with no gap, the clocks, resets,
power scheme, timing budgets and test. The register map and the report
chain are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
   * - Macro width x height (LEF ``SIZE``)
     - 262.278 x 132.300 um
   * - Row pitch, copies abutted
     - 262.278 um (eight copies: 2,098.2 um, 202.2 um less than release 1.1)
   * - Outline in placement sites
     - 4,857 sites of 0.054 um by 490 rows of 0.27 um

Place copy k (0 to 7, west to east) with its origin at (x0 + 262.278 k,
y0). Each east pin is at its west partner's y offset, as before.

.. list-table:: West pins of release 2.0, east partners at the same offsets
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Offset (um)
   * - ``srs_in_carrier[2:0]``
     - 34.476 to 35.628
   * - ``srs_in_eop``
     - 36.176
   * - ``srs_in_re[31:0]``
     - 36.780 to 54.608
   * - ``srs_in_rxport[1:0]``
     - 55.212 to 55.760
   * - ``srs_in_sop``
     - 56.364
   * - ``srs_in_user[3:0]``
     - 56.912 to 58.668
   * - ``srs_in_valid``
     - 59.216
   * - ``rpt_in_data[63:0]``
     - 59.820 to 96.080
   * - ``rpt_in_ready``
     - 96.684
   * - ``rpt_in_valid``
     - 97.232

.. list-table:: South pins of release 2.0
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Offset (um)
   * - ``s_axi_araddr[11:0]``
     - 67.788 to 74.128
   * - ``s_axi_arready``
     - 74.700
   * - ``s_axi_arvalid``
     - 75.280
   * - ``s_axi_awaddr[11:0]``
     - 75.852 to 82.192
   * - ``s_axi_awready``
     - 82.764
   * - ``s_axi_awvalid``
     - 83.344
   * - ``s_axi_bready``
     - 83.916
   * - ``s_axi_bresp[1:0]``
     - 84.496 to 85.068
   * - ``s_axi_bvalid``
     - 85.648
   * - ``s_axi_rdata[31:0]``
     - 86.220 to 104.080
   * - ``s_axi_rready``
     - 104.652
   * - ``s_axi_rresp[1:0]``
     - 105.232 to 105.804
   * - ``s_axi_rvalid``
     - 106.384
   * - ``s_axi_wdata[31:0]``
     - 106.956 to 124.816
   * - ``s_axi_wready``
     - 125.388
   * - ``s_axi_wstrb[3:0]``
     - 125.968 to 127.692
   * - ``s_axi_wvalid``
     - 128.272
   * - ``axi_rst_n``
     - 128.844
   * - ``axi_clk``
     - 130.000
   * - ``core_clk``
     - 131.152
   * - ``core_rst_n``
     - 133.452
   * - ``scan_en``
     - 134.032
   * - ``scan_in[7:0]``
     - 134.604 to 138.640
   * - ``scan_out[7:0]``
     - 139.212 to 143.248

The layers, the alternation between them and the pin pitches are those of
release 1.0, and ``core_clk`` stays at the centre of the south edge.

``core_clk`` of the release 2.0 layout, from ``make dense-own-checks`` in
run 017, over all 22,815 sinks, the 8 macro clock pins included:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, run 017
     - SS
     - TT
     - FF
     - Limit
   * - Insertion, latest sink
     - 277.8 ps
     - 203.3 ps
     - 163.8 ps
     - 350 ps
   * - Earliest sink
     - 239.9 ps
     - 174.9 ps
     - 137.0 ps
     -
   * - Skew
     - 37.9 ps
     - 28.4 ps
     - 26.7 ps
     - 80 ps

Sign-off's mean arrivals in run 017 were 251.1, 184.6 and 148.9 ps for
``core_clk`` and 280.3, 204.6 and 162.0 ps for ``axi_clk`` at SS, TT and
FF. ``axi_clk`` now arrives up to 29 ps after ``core_clk`` (8 ps in
release 1.0) inside the block, where sign-off times the paths between the
clocks with it; section Clocks gives the skew that the SoC may leave
between the two pins.

The timing views are ``views/release_2_0/tpmi_ss.lib``, ``tpmi_tt.lib`` and
``tpmi_ff.lib``. ``make dense-own-checks`` found all 1,527 boundary arcs of
the three views within 3% of flat timing of the release 2.0 layout. The
netlist, SPEF, GDS and the constraints of both modes are written by ``make
dense-views`` to ``build/dense/views``. The scan chains hold 3,258 or 3,259
flops on chains 0 to 6 and 1,641 on chain 7, with the scan ports and their
order unchanged. Static drop is 1.86% on VDD and 1.77% on VSS, and power
53.94 mW at TT, in run 017.

Release 2.1
-----------

Release 2.1 is the 1.2 GHz grade of release 2.0. Its abstract
``views/release_2_1/tpmi.lef`` is release 2.0's byte for byte, so a row
laid out for release 2.0 takes it unchanged: the outline, row pitch, pin
offsets, layers and supply straps above all stay. What changes is the
clocks and the timing views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``core_clk``
     - 833.3 ps (1.2 GHz)
     - 5.0 ns
   * - ``axi_clk``
     - 1,666.6 ps (600 MHz), divided by 2 from the source of ``core_clk``
     - 5.0 ns

Each rising edge of ``axi_clk`` must still coincide with a rising edge of
``core_clk`` at the pins. The constraints give ``axi_clk`` exactly twice
the period of ``core_clk``, so read the views' ``axi_clk`` as 1,666.6 ps,
not 1,666.7 ps, or the timer finds no common period for the paths between
the clocks. The port budgets outside the block keep their absolute values
(350 ps on the chains, 1.1 ns on AXI4-Lite, 500 ps on ``core_rst_n``,
2.0 ns in shift), so the SoC's side of each path keeps the time it had at
1 GHz and the block's side shrinks.

``core_clk`` of the release 2.1 layout, from ``make fast-own-checks`` in
run 020, over all 22,795 sinks, the 8 macro clock pins included:

.. list-table::
   :header-rows: 1

   * - ``core_clk``, run 020
     - SS
     - TT
     - FF
     - Limit
   * - Insertion, latest sink
     - 268.5 ps
     - 197.8 ps
     - 160.8 ps
     - 350 ps
   * - Earliest sink
     - 207.7 ps
     - 154.9 ps
     - 127.0 ps
     -
   * - Skew
     - 60.9 ps
     - 42.9 ps
     - 33.8 ps
     - 80 ps

The earliest sink at every corner is one reset tap flop
(``u_eng[0].u_eng.rst_tap``, 207.7 ps at SS). Sign-off's mean arrivals in
run 020 were 228.4, 170.9 and 140.7 ps for ``core_clk`` and 211.5, 159.1
and 130.5 ps for ``axi_clk`` at SS, TT and FF, so ``axi_clk`` now arrives
up to 17 ps before ``core_clk`` inside the block, where sign-off times the
paths between the clocks with it; section Clocks gives the skew that the
SoC may leave between the two pins.

The timing views are ``views/release_2_1/tpmi_ss.lib``, ``tpmi_tt.lib``
and ``tpmi_ff.lib``, written at 833.3 ps. ``make fast-own-checks`` found
all 1,527 boundary arcs of the three views within 3% of flat timing of the
release 2.1 layout. The netlist, SPEF, GDS and the constraints of both
modes are written by ``make fast-views`` to ``build/fast/views``, and its
``tpmi_func.sdc`` holds the 833.3 ps and 1,666.6 ps clocks. The scan
chains hold 3,255 or 3,256 flops on chains 0 to 6 and 1,641 on chain 7,
with the scan ports and their order unchanged. Power is 61.70 mW at TT,
of which 15 mW is the statement's macro power, and the static drop 2.14%
on VDD and 2.03% on VSS, in run 020. Budget the supply for the higher
current: the standard cells draw about 1.2 times release 2.0's.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells in its base layers, for a
functional fix after the SoC's base masks are made. For the SoC it is
release 2.1: the LEF abstract ``views/release_2_2/tpmi.lef`` is release
2.0's byte for byte (the outline, pins, row pitch, layers and supply
straps), and the clocks (833.3 and 1,666.6 ps, 5.0 ns in shift), register
map, report word and report chain are those of release 2.1. The timing
views ``views/release_2_2/tpmi_ss.lib``, ``tpmi_tt.lib`` and
``tpmi_ff.lib`` are new, and the scan chains are longer: 3,272 or 3,273
flops on chains 0 to 6 and 1,645 on chain 7 (3,255, 3,256 and 1,641 in
release 2.1), with the scan ports and their order unchanged, so the
SoC's test patterns must be generated again.

Spares
~~~~~~

62 clusters of 32 cells (1,984 cells, 223.3 um2), each in 4 rows and at
most 3.5 um wide: 2 ``SDFHx1``, 4 ``NAND2x1``, 4 ``NOR2x1``, 6 ``INVx1``,
2 ``AOI22x1``, 2 ``OAI22x1``, 2 ``XOR2x1``, 4 ``AO22x1``, 2 ``BUFx4``,
one ``HB1xp67``, one ``HB4xp67``, one ``TIELOx1`` and one ``TIEHIx1``.
They stand on a grid of 13 x 6 cells of 20.0 x 21.7 um over the
standard-cell area, none under an SRAM, a register file or their
keep-outs, and no point of a row is more than 15.4 um from a cluster
centre. Cells are named ``spare_cNN_KIND`` (``spare_c07_nand2``,
``spare_c07_dff0``). Every gate input is on the cluster's tie-low net
(``spare_cNN_lo``: flop data, NAND2, NOR2, INV, BUFx4, hold buffers) or
tie-high net (``spare_cNN_hi``: AOI22, OAI22, XOR2, AO22), and every gate
output is open. ``views/release_2_2/spares.txt``, written by the flow,
gives each cluster's centre, the unit and gate that clock its flops,
their domain and the VT of its gates.

Each spare flop is on the gated clock of the unit around it, on the output
of that unit's own clock gate, and on a scan chain of its domain with its
scan enable on ``scan_en``; only its data input is tied. A used spare flop
therefore loads only while that gate is open, like the unit's own
registers, and in shift like every scan flop.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 42

   * - Gate of the spare flops
     - Domain
     - Gates
     - Flops
     - Clusters
   * - ``u_eng[0].u_eng.u_gate.u_icg``
     - ``core_clk``
     - SLVT
     - 26
     - 09 10 11 12 22 23 24 25 31 32 33 34 43
   * - ``u_eng[1].u_eng.u_gate.u_icg``
     - ``core_clk``
     - SLVT
     - 30
     - 29 30 38 39 40 47 48 49 50 56 57 58 59 60 61
   * - ``u_gram.u_gate.u_icg``
     - ``core_clk``
     - SLVT
     - 10
     - 04 05 17 18 19
   * - ``u_est.u_gate.u_icg``
     - ``core_clk``
     - LVT
     - 22
     - 00 03 13 14 15 16 26 27 35 44 53
   * - ``u_chbuf.u_gate.u_icg``
     - ``core_clk``
     - LVT
     - 14
     - 28 36 37 45 46 54 55
   * - ``u_proj.u_gate.u_icg``
     - ``core_clk``
     - LVT
     - 10
     - 06 07 08 20 21
   * - ``u_score.u_gate.u_icg``
     - ``core_clk``
     - LVT
     - 8
     - 41 42 51 52
   * - ``u_regs.u_gate.u_icg``, the register write path
     - ``axi_clk``
     - LVT
     - 4
     - 01 02

The scheduler is too small for a cluster of its own; its fixes take the
clusters of the estimator and the channel buffer around it. In run 022
the spare flops of each unit arrived within the span of that unit's
registers at SS and FF (``make spare-unit-arrivals``).

Setup room by unit
~~~~~~~~~~~~~~~~~~

A gate that a metal change puts on a path costs about 45 ps at SS from a
cluster 20 um away with LVT cells, and about 38 ps from an SLVT cluster
(plan, section Release 2.2). The table gives the setup endpoints of each
unit under 30, 60 and 90 ps at SS on the release 2.2 layout
(``make spare-unit-slack``, run 022). This reading is the flow's own
timer with the constraints' derates, and reads 18.8 ps below sign-off's
worst setup slack of +17.9 ps on the same layout, so it errs on the safe
side.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Unit
     - Worst
     - Under 30 ps
     - Under 60 ps
     - Under 90 ps
     - Gates a change may add on its worst path
   * - Engines
     - -0.9 ps
     - 44
     - 344
     - 620
     - none on the multiplier stages
   * - Gram unit
     - +18.9 ps
     - 3
     - 42
     - 93
     - none on its multipliers
   * - Estimator
     - +25.3 ps
     - 1
     - 73
     - 172
     - none on its sine rotation
   * - Projection
     - +33.9 ps
     - 0
     - 9
     - 18
     - none
   * - Scorer
     - +86.6 ps
     - 0
     - 0
     - 2
     - 1 to 2
   * - Control, chains, channel buffer, scheduler, registers
     - +106.1 ps or more
     - 0
     - 0
     - 0
     - 2 or more

Endpoints not counted have more than 120 ps. Of the engines' 344
endpoints under 60 ps, 321 are registers of their multipliers (half
products and products), and so are all 42 of the Gram's and 68 of the
estimator's 73; the other engine endpoints under 60 ps are datapath sums
(``sum_q``, ``high_part_q``). Control and state registers, where a
functional fix is most likely, are not among them. Where slack is short,
take the SLVT clusters over the engines and the Gram, put a ``BUFx4`` at
the start of any detour longer than 20 um, and keep the change to the
cluster nearest the path.

A metal-only change on release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Write the fix in the RTL and synthesize the changed logic for the
   spare cell set alone (the cluster's kinds and drives), and compare it
   with the release netlist to find the cells to add and the pins to
   rewire, as release 1.1's patch did.
#. Choose spares from the clusters nearest the changed logic, from
   ``views/release_2_2/spares.txt``; a flop only from a cluster whose gate
   clocks the unit that the fix belongs to. A new register bit of the
   register block uses a spare flop of cluster 01 or 02, which loads on
   register writes; its read-back takes an AO22 of the read multiplexer's
   cluster.
#. On the release 2.2 database (``build/spare/8_final.odb``), take each
   used input off its tie net and connect it, connect the used outputs,
   and for a used flop its data input alone: its clock, scan input and
   scan enable stay. Then route the changed nets incrementally (remove
   their wires, global route, detailed route) and add no cell, move none
   and keep the fill.
#. Judge it with sign-off's ``[frozen]`` table against the release 2.2
   layout, ``keep = ["base_layers", "ports", "pins", "outline"]`` and
   ``layers = ["M1", "M8", "M9"]``, beside every check of a release:
   setup and hold at SS, TT and FF in both modes, equivalence with the
   new RTL, the scan flush and the own checks. A metal change can add no
   hold buffer: where hold is short, wire one of the cluster's two hold
   buffers into the path.
#. Write new Liberty views; the LEF abstract stays release 2.0's.

The layout's figures are in the release notes and run 023: setup +17.9 ps at SS,
hold +1.1 ps at FF, 62.10 mW at TT and a static drop of 2.14% on VDD and
2.03% on VSS; the idle share of standard-cell power is 3.5%.

Release 2.3
-----------

Release 2.3 is release 2.2 with ``CTRL[4]`` ``single_layer`` (the
specification, section Register map) and ``STATUS`` bit 16 taken from the
users in bits [15:0], made in metal alone on the release 2.2 layout. For the SoC it is release 2.2: the LEF abstract
``views/release_2_3/tpmi.lef`` is release 2.0's byte for byte, and the
pins, clocks (833.3 and 1,666.6 ps, 5.0 ns in shift), scan chains and
their order, report word and report chain are those of release 2.2. The
base masks are release 2.2's; only the signal wiring of 56 nets on M1 to
M7 and V1 to V6 changes. The timing views ``views/release_2_3/tpmi_ss.lib``,
``tpmi_tt.lib`` and ``tpmi_ff.lib`` are new, since the read data and the
paths into the estimator's shape stage changed. The used spare flop stays
on its chain in its place, but what it captures now comes from the new
logic, so the SoC's scan patterns must be generated again.

The new field
~~~~~~~~~~~~~

Software writes ``CTRL`` with ``single_layer`` at 1 (and ``carrier``
unchanged in the same byte) when the carrier's receiver drops to one layer
per user; every occasion whose port-0 sop is captured from then on reports
rank 1, and occasions already open keep their limits. A write of 0 gives
each user its own ``MODE(u).max_rank`` again from its next port-0 sop.
``axi_rst_n`` clears the bit; ``core_rst_n`` leaves it. Pace, report
latency and the report word are those of release 2.2.

``STATUS`` bit 16 is 1 in every read that shows a user in bits [15:0], so
software can poll it alone. In releases 1.0 to 2.2 a read in the cycle
after an occasion completes can show the user without bit 16 (release
notes, known limitations of release 1.0); software for those releases
tests bits [15:0].

Spares used and left
~~~~~~~~~~~~~~~~~~~~

23 spares are in use; ``views/release_2_3/spares.txt`` lists them at
its end, each with the net it drives:

* ``spare_c02``: the flop ``dff0`` (the register bit), ``inv0``, ``ao0``,
  ``ao1``, ``ao2`` and ``nor0``;
* ``spare_c03``: ``nand0`` and ``ao0``;
* ``spare_c27``: ``nand0`` to ``nand3``, ``aoi0``, ``aoi1``, ``oai0``,
  ``oai1``, ``nor0`` to ``nor3`` and ``ao0`` to ``ao2`` (``STATUS`` bit
  16).

1,961 spares are left. Cluster 27, beside the scheduler, keeps its two
flops, six inverters, two XOR2, ``ao3``, its BUFx4s and its hold buffers. Cluster 02 has one spare flop (``dff1``) left on
the register block's write gate, and cluster 01 two; a next register bit
of the block takes those. Clusters 02 and 03 keep their hold buffers and
BUFx4s. A next change follows the steps of release 2.2 above, on the
release 2.3 database (``build/single_layer/8_final.odb``), with release
2.3's own checks: the supply-wiring comparison and the GDS XOR against the
layout it starts from, and its ``[frozen]`` table, which also holds V7,
M8, V8 and M9. The router moves other nets' wires unless they are held:
``flow/single_layer_eco.tcl`` holds every other net as a special net
while it routes the changed ones.
