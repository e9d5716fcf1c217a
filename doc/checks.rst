Own checks
==========

The sign-off command judges timing, power, the grid, the decks and the
bench, but several targets of the block are outside its reach. Seven short
scripts in ``scripts/`` measure them on the layout and the RTL. Each one
prints its progress and ends with one verdict line of the form
``check-NAME: PASS figure`` or ``check-NAME: FAIL figure``, and exits 1 on a
failure. A check that cannot run, because an input is missing, a tool
crashes or a report cannot be read, fails with the reason in place of the
figure.

.. list-table::
   :header-rows: 1
   :widths: 20 24 40 16

   * - Target
     - Script
     - Measures
     - Limit
   * - ``check-scan``
     - ``scan_flush.py``
     - Shift through every scan chain of the layout netlist
     - Each chain exactly its length
   * - ``check-xreset``
     - ``x_check.py``
     - Unknown control outputs after each reset, in four states
     - No unknown sample
   * - ``check-slvt``
     - ``slvt_share.py``
     - SLVT cells among the standard cells
     - 32%
   * - ``check-clocks``
     - ``clock_tree.tcl``
     - Insertion delay and skew of ``core_clk`` at SS, TT and FF
     - 350 ps, 80 ps
   * - ``check-idle-power``
     - ``idle_power.py``
     - Standard-cell power of the idle window against the load window
     - 15%
   * - ``check-liberty``
     - ``liberty_compare.py``
     - Boundary arcs of the SS, TT and FF views against flat timing
     - 3%, or 1 ps
   * - ``check-macro-hold``
     - ``macro_hold.tcl``
     - Hold slack at the SRAM and register-file inputs, at SS and FF in
       both modes
     - 5 ps

Release 2.2 adds an eighth, ``check-spares`` (below), to its own
checks. Release 2.3, a metal-only change, adds two that compare its layout
with the release 2.2 layout that it starts from (section Metal-only
changes):

.. list-table::
   :header-rows: 1
   :widths: 20 24 40 16

   * - Target
     - Script
     - Measures
     - Limit
   * - ``check-supply``
     - ``supply_compare.py``
     - The supply nets' special wiring, pins and vias, shape for shape on
       every layer
     - No difference
   * - ``check-held-layers``
     - ``gds_xor.py``
     - XOR of the two GDS files on every front-end and
       local-interconnect layer and on V7 to M9
     - No difference

Running the checks
------------------

Run all seven with ``make own-checks``, which runs ``OWN_CHECK_JOBS`` of
them at a time (2) and prints every verdict again at the end, or run one
target at a time. ``make max-rank-own-checks`` runs all seven on the
release 1.1 layout in ``build/max_rank``, with its chain list, views, RTL
copy and testbench, so that the scan flush counts the flops that the patch
added. The checks read the final layout by
default, and ``check-liberty`` reads the views with the netlist and SPEF
written beside them in ``build/flow/views``. Point the others at another
stage, or at sign-off's parasitics, with the variables below.

.. code-block:: sh

   make own-checks
   make check-slvt CHECK_STAGE=4_place
   make check-clocks SPEF_SS=build/signoff/tpmi/parasitics/SS.spef

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Variable
     - Default
     - Meaning
   * - ``CHECK_STAGE``
     - ``8_final``
     - Layout stage whose DEF the checks read from ``build/flow``
   * - ``CHECK_SPEF``
     - ``build/flow/$(CHECK_STAGE).spef``
     - Parasitics for every corner, unless ``SPEF_SS``, ``SPEF_TT`` or
       ``SPEF_FF`` names one corner's own
   * - ``CHECK_DIR``
     - ``build/checks``
     - Netlists, simulations and logs of the checks
   * - ``CHECK_THREADS``
     - 4
     - Compile jobs and parallel runs
   * - ``CHECK_CHAINS``, ``CHECK_VIEWS``, ``CHECK_BENCH``
     - ``build/flow/scan_chains.txt``, ``build/flow/views``,
       ``tb/tpmi_tb.sv``
     - Chain list, views and testbench of the layout under check
   * - ``SIM_CMD``
     - set in ``tools/tools.mk``
     - Command line of the four-state simulator

The gate-level simulations write the netlist of the DEF with OpenROAD
(``scripts/def_netlist.tcl``) and build a model of each standard cell from
its Liberty function with Yosys. Liberty gives the clock gate no function,
so every clock gate master takes ``tb/cells/icg_model.sv``, and the macros
take ``tb/cells/fakeram_256x128.sv`` and ``views/fakeregfile_64x64.v``.
Verilator builds of the whole netlist take 8 to 25 minutes.

Scan flush
----------

``check-scan`` shifts a random pattern through all eight chains at once,
with ``scan_en`` high and both clocks in phase at the 5 ns shift period. The
chain list ``build/flow/scan_chains.txt`` gives each chain's length. Every
SDFH flop has only an inverted output, so a chain of odd length gives the
pattern back inverted. For each chain the script searches every shift
count up to the longest chain plus 64 and reports the counts at which
``scan_out`` repeats the pattern over a window of 512 bits. A chain passes
only when the one count found equals its length, with the polarity that
its length implies.

The flush proves the order and polarity of the chains, not that capture
works. It runs in Verilator, two-state, so a flop that starts unknown is
not seen as such.

Control outputs after reset
---------------------------

``check-xreset`` runs the bench ``scripts/x_reset_tb.sv`` in the four-state
simulator, once on the RTL and once on the layout netlist. Every register
starts unknown. The bench drives every data input unknown whenever its
valid is low, and drives the control inputs unknown while a reset is held,
in the cycles that the interface page leaves free. It applies three resets
in turn: both resets from power-up, ``core_rst_n`` alone and ``axi_rst_n``
alone, with an AXI write and read after the first and the last. On every
falling edge of ``core_clk`` after the first reset has acted, it counts
the unknown values on the control outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Control outputs
     - Watched from
   * - ``srs_out_valid``, ``rpt_out_valid``, ``rpt_in_ready``
     - 8 cycles after both resets are released, through the end
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - The same
   * - ``scan_out[7:0]``
     - The same, with ``scan_en`` low

The check passes with no unknown sample. It does not drive a valid input
with unknown data, because the interface gives such a word a meaning, and
it does not look at data outputs.

SLVT share
----------

``check-slvt`` counts the standard cells of a DEF or a Verilog netlist by
threshold flavour, from the suffix of each master (``_SL`` for SLVT). Taps,
fillers and decaps are left out, and so are the SRAMs and register files.

Clock insertion and skew
------------------------

``check-clocks`` runs ``clock_tree.tcl`` under ``tclsh``, which starts one
OpenROAD session for each corner, so that no corner's libraries reach
another's arrivals. Each session reads the DEF, the corner's Liberty, the
functional constraints and the SPEF, and propagates the clocks. It stops
when a driver of a loaded net has no parasitics. The sinks are the clock
pins of every register on ``core_clk`` and the clock pins of the four SRAMs
and both register files (``clk``, ``rclk`` and ``wclk``). Clock gates are
part of the tree and not sinks.

The script takes the rising arrival at each sink at nominal delay, since
the derates of the constraints model variation along a path and are not
skew of the built tree. Insertion is the latest arrival, and skew is the
latest less the earliest, over all sinks at one corner. The verdict gives
the worst of the three corners. ``axi_clk`` is not judged here.

Idle power
----------

``check-idle-power`` runs the bench's ``workload`` run on the layout
netlist in Verilator and prices its activity with OpenSTA at TT, with the
final SPEF. The run prints the bounds of two windows, full load
(``load_start_ns`` to ``load_end_ns``) and idle (``idle_start_ns`` to
``idle_end_ns``), in which the clocks run with no SRS and no scoring. The
script first runs the whole workload on the netlist, which must pass the
bench's own checks, and reads the window bounds. It then runs it once for
each bound, dumping SAIF from time 0 up to that bound, and takes each
window's activity as the difference of the two dumps at its ends. Power is
``report_power`` less the macros and pads. The check passes when the idle
window draws at most 15% of the load window.

A wrapper around the bench drives ``core_clk`` for the run, at the period
of ``--period-ns`` (``make`` passes the release's ``CORE_CLK_PERIOD``),
because the trace misses the falling edges of the bench's own clock
process. The script stops when ``core_clk`` does not toggle twice a period
in a window, counting the period as the simulator makes it (each half
rounded to 1 ps, so 833.3 ps runs as 834 ps), or when fewer than 95% of
the pins take their activity from the SAIF.
Macro power is left out, and so is every part of the run outside the two
windows.

Liberty against flat timing
---------------------------

``check-liberty`` times the netlist and SPEF handed off with the views
(``build/flow/views/tpmi.v`` and ``tpmi_CORNER.spef``) flat, and a top that
holds only the view's cell, in OpenSTA sessions of their own for each
corner. Both take the derates of ``tpmi_views.sdc``, as a top reads the
view under its own derates, with ``scan_en`` at 0, no clock uncertainty,
inputs switching in 0 ps and 4 fF on each output. For one clock at a time,
every port takes a delay of 0 against that clock, and the script measures
for each input bit its setup and hold to the clock, and for each output bit
its clock-to-output delay, from the worst path of each kind.

The comparison covers every arc that either design has. An arc passes
when the view lies within 3% of flat timing, or within 1 ps where 3% is
less, since many setup and hold arcs lie within a few picoseconds of zero.
An arc that only one of the two designs has fails. The views' clock-tree,
pulse-width and period arcs are not compared, and neither are other input
slews or output loads.

Hold margin at the macros
-------------------------

The timing views of the SRAMs and register files (``fakeram_256x128`` and
``fakeregfile_64x64``) are typical-only, so the block keeps a hold margin
on every path that ends at a macro input. ``check-macro-hold`` runs
``macro_hold.tcl`` under ``tclsh``, which starts one OpenROAD session for
each mode and corner: ``func`` and ``shift``, at SS and at FF. The
sessions run side by side, as many as ``CHECK_THREADS`` allows, and take
about 5 minutes together on the final layout with four threads. Each one
reads the DEF, the corner's Liberty, the SPEF and then the mode's
constraints, propagates the clocks after the constraints as sign-off does,
and keeps the derates of the constraints. The parasitics come first
because the port budgets follow the mean arrival of the clock tree on the
extracted wires. It stops when a driver of a loaded net has no
parasitics.

The macro inputs are the data, address, mask and enable pins of the four
SRAMs and both register files. Their clock pins start paths and are not
judged. An input that no path reaches, such as a tied address bit, has no
slack and is not counted. Each session prints one line of slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Paths
   * - ``hold macro``
     - Hold of the paths that end at a macro input
   * - ``hold other``
     - Hold of the paths that end anywhere else
   * - ``setup into``
     - Setup of the paths that end at a macro input
   * - ``setup from``
     - Setup of the paths that start at a macro output, from the macro's
       clock
   * - ``setup other``
     - Setup of the paths that neither start nor end at a macro
   * - ``under``
     - Macro inputs with hold slack under the margin, of those timed

The check passes when every macro input in every session has a hold slack
of at least ``MACRO_HOLD_MARGIN_PS`` (5 ps, in ``flow/settings.mk``). Only
the hold at the macro inputs is judged. The other columns are there for
comparison with sign-off's figures.

Note that OpenROAD disables the rising ``CLK`` to ``GCLK`` arc of an
integrated clock gate whose ``SE`` pin is held at 1, so in shift mode no
register or macro behind a gate would see the rising edge, and no path
would end at a macro input. The sessions therefore set every such ``SE``
pin to logic don't-care after reading the constraints, and read the
constraints again, so that the port budgets take the mean arrival over the
registers behind those gates too. The gate is
transparent in shift mode, and the arc is timed as it is in silicon. The
setup and hold checks of ``SE`` itself are then timed in shift mode too,
and can show in the ``other`` columns. Before commit 3658200 the sessions
read the constraints first and once, so their port budgets came out early
and, on the release 2.0 layout, ``hold other`` read -7.8 ps at FF in shift
where sign-off read +1.1 ps (run 017).

Worst paths
~~~~~~~~~~~

``make worst-paths`` prints the five worst setup paths at SS and the five
worst hold paths at FF, over both modes, for run records. It reads the
reports that the sessions of ``check-macro-hold`` write to
``CHECK_DIR/macro_hold`` and runs a session again only when one of its
inputs, or the script, is newer than its result. It has no verdict, but it
exits 1 when a session did not finish or a report can't be read.

Each row gives the mode, the startpoint, the endpoint pin, the slack and
what limits the path:

* For setup, the number of cells between the launching register and the
  endpoint, and the largest stage with its cell and delay (a stage is a
  cell with the wire that drives its input, and the launching register's
  clock-to-output counts as one). Where the clock skew, launch latency less
  capture latency, is larger than that stage, the skew is given instead.
* For hold, the endpoint's library hold time, the clock skew (capture
  latency less launch latency) and the data path delay from the launching
  clock pin. The slack is the data path delay less the skew, the hold time
  and the hold uncertainty, plus the clock reconvergence credit.

Spare cells
-----------

The floorplan check (``scripts/check_floorplan.py``, ``make
check-floorplan``) holds the outline, macros, keep-outs, pins, chains,
port buffers and layers of the placed design. For a release with spare
clusters (``SPARE_CLUSTERS`` in its settings, release 2.2) it adds six
checks of the spares:

* contents: every ``spare_*`` cell belongs to a cluster ``spare_cNN``, and
  each cluster holds exactly its 32 cells of the right kinds and drives,
  LVT or SLVT; the cluster count is ``SPARE_CLUSTERS``;
* VTs: the gates of each cluster whose flops hang on the gate of a unit
  in ``SPARE_SLVT_UNITS`` (the engines and the Gram unit) are SLVT, and
  those of every other cluster LVT; flops, tie cells and hold buffers are
  LVT everywhere, as the flow swaps only the gates;
* places: every spare FIRM or FIXED in the core, outside every macro's
  keep-out, on no other cell, each cluster within 8 um, and the farthest
  point of a row (sampled every 0.5 um outside the keep-outs) within
  ``SPARE_REACH`` of a cluster centre;
* ties: every input of a spare gate or hold buffer on one of its own
  cluster's tie nets, each flop's data input on the tie-low net, no spare
  output loaded, and no tie net reaching another cell;
* clocks: each spare flop's clock traced up through buffers and inverters
  to a unit's own gate (``u_UNIT.u_gate.u_icg``), never to a synthesis
  clock gate or the port, of a unit that holds at least 4 of the 16 scan
  flops nearest the cluster;
* final: with ``--spare-final``, every spare of the placed design in the
  final layout with the same master, place and orientation, and none
  added.

The existing chain check holds the spare flops on a chain of their
clock's domain with ``scan_en`` reaching them. ``check-spares`` runs the
whole floorplan check on the placed design with ``--spare-final`` on the
final layout, and prints ``check-spares: PASS`` or ``FAIL``; CI runs the
floorplan check, the first four spare checks included, on the placed
design. The test ``tests/unit/floorplan/run.sh`` passes a small floorplan
with six clusters against its final layout and the final layout alone,
and fails a spare moved in the final layout, a spare gate with an open
input, a spare flop on the ungated trunk, a floorplan with nine faults of
the other spare checks, and a floorplan without spares.

The VT check fails an LVT gate in a cluster over an engine and an SLVT
gate elsewhere in the test. The check takes FIRM and FIXED alike, as
OpenROAD writes both as FIXED in DEF (the flow sets the spares FIRM, and
all 1,984 read FIXED in release 2.2's DEF), and does not check the site grid or
row orientation of the spares, which the flow's ``check_placement`` and
sign-off's placement check judge.

Metal-only changes
------------------

A metal-only change keeps every cell, the fill and the supply grid of the
layout it starts from; sign-off's ``[frozen]`` table holds the cells, pins
and outline, and the layers V7 to M9. Two checks cover what it does not:

* ``check-supply`` (``scripts/supply_compare.py``) reads the
  ``SPECIALNETS`` section of both DEF files and compares, for VDD and VSS,
  every special wire (layer, width, shape type, points) and every via on
  them, as unordered sets, together with the nets' connections and use,
  the supply pins and the definitions of the vias used. An unreadable
  line, a missing section, net or via definition fails. The followpin
  rails on M1 and the via stacks on V1 to V6 lie on layers that the change
  may use, so this is what holds them. Its test
  (``tests/unit/supply/run.sh``) passes a DEF against itself, reordered,
  and with a signal net rerouted, and fails a VDD rail notched by 80 nm, a
  VSS rail narrowed, a moved supply pin and five unreadable inputs.
* ``check-held-layers`` (``scripts/gds_xor.py``) XORs the flattened top
  cells of the two GDS files in 30 um tiles on every layer that the cell
  library draws below M1 (well, fin, gate, gate cut, active, selects, LIG,
  LISD, V0, SDT, the VT layers and the cell boundary), the die area, and
  V7, M8, V8 and M9. A held layer that is empty in both files fails,
  except those of the kit's layer map that the library draws nowhere,
  which are listed. Its test (``tests/unit/gds_xor/run.sh``) passes a GDS
  against itself and against a copy with a signal rerouted, and fails a
  cell moved by one site, grid layers missing and bad arguments.

On release 2.3 against release 2.2, ``check-supply`` compared 89,034
shapes of VDD and VSS in 3.4 s and ``check-held-layers`` 21 drawn layers in
66 s; both pass.

Last results
------------

The figures below come from the final layout of run 012, built by
``make signoff`` from an empty build at commit 3728df1 (DEF sha256
``b39d48bc0a27``), with the flow's SPEF of that layout
(``runs/012_macro_hold_margin.rst``). ``check-liberty`` read the views that
``make views`` wrote from it. ``check-xreset`` ran with the simulator named
in ``tools/README.rst``. The release run, run 013, rebuilt the same layout from
commit 68f45be, and every check gave the same figures
(``runs/013_release_1_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Check
     - Figure
     - Verdict
   * - ``check-scan``
     - 8 of 8 chains flush in exactly their length (7 of 3,251 or 3,252
       flops on ``core_clk``, 1,609 on ``axi_clk``)
     - PASS
   * - ``check-xreset``, RTL
     - 0 unknown control samples in 391 cycles after 3 resets
     - PASS
   * - ``check-xreset``, netlist
     - 0 unknown control samples in 391 cycles after 3 resets
     - PASS
   * - ``check-slvt``
     - 5.5% of 99,296 cells
     - PASS
   * - ``check-clocks``
     - Insertion and skew 296.0 and 43.7 ps at SS, 220.8 and 40.3 ps at
       TT, 180.8 and 40.1 ps at FF, over 22,769 sinks with 8 macro pins
     - PASS
   * - ``check-idle-power``
     - Idle 0.773 mW is 3.7% of the load window's 21.070 mW
     - PASS
   * - ``check-liberty``
     - 1,527 of 1,527 arcs within the limit at SS, TT and FF
     - PASS
   * - ``check-macro-hold``
     - Worst hold at a macro input +5.6 ps at FF in both modes
       (``u_chbuf.g_sram[0].u_sram.u_macro/wd_in[16]``), none of the 618
       timed inputs under 5 ps. At SS the worst is +57.1 ps.
     - PASS

On the layout of run 011, which kept no margin at the macros,
``check-macro-hold`` failed: +1.0 ps at FF at
``u_chbuf.g_sram[0].u_sram.u_macro/wd_in[24]``, with 26 of the 618 inputs
under 5 ps. Its other columns agreed with sign-off's timer on that layout
within 0.05 ps.

On the layout of run 010 the Liberty check found 134 setup arcs more
pessimistic in the views than flat, by up to 10.2 ps. The views now time
two inputs of a gate on one net one at a time, as flat timing does, and no
output net loads logic inside the block (``runs/011_port_buffers.rst``).

On an earlier layout the netlist gave 2,737 unknown samples, all on
``scan_out[6:0]``, which then showed the last flop of each ``core_clk``
chain, a data register without reset. The stitch now gates each
``scan_out`` with ``scan_en``, so the ports are low in functional mode.

On the release 1.1 layout of run 015 (``runs/015_release_1_1.rst``),
``make max-rank-own-checks`` passed every check: 8 of 8 chains flush in
exactly their length (1,641 to 3,289 flops, the 72 new flops counted), 0
unknown control samples on the patched RTL and netlist, SLVT 5.5% of 99,680
cells, ``core_clk`` insertion 296.1 / 220.8 / 180.8 ps and skew 42.4 /
39.4 / 39.5 ps at SS / TT / FF, idle power 3.7% (0.775 of 21.089 mW), 1,527
of 1,527 Liberty arcs within 3%, and hold at the macro inputs +5.6 ps at
FF.

On the release 2.1 layout of run 020 (``runs/020_fast_signoff.rst``),
``make fast-own-checks`` at 833.3 ps passed every check: 8 of 8 chains
flush (1,641 to 3,256 flops), 0 unknown control samples, SLVT 10.4% of
97,118 cells, ``core_clk`` insertion 268.5 / 197.8 / 160.8 ps and skew 60.9
/ 42.9 / 33.8 ps at SS / TT / FF, idle power 4.0% (0.994 of 25.148 mW), 1,527 of 1,527 Liberty
arcs within 3%, and hold at the macro inputs +6.2 ps at FF. The idle check
first failed there on the clock count (37,285 toggles against 37,317 at the
nominal period), which led to counting at the simulated period.

On the release 2.2 layout of run 022 (``runs/022_spare_signoff.rst``),
``make spare-own-checks`` at 833.3 ps passed every check: 8 of 8 chains
flush (1,645 to 3,273 flops, the 124 spare flops in), 0 unknown control
samples, SLVT 9.6% of 98,746 cells, ``core_clk`` insertion 276.3 / 202.5 /
164.0 ps and skew 38.6 / 32.3 / 32.6 ps at SS / TT / FF over 22,915 sinks
with the spares, idle power 3.5% (0.888 of 25.545 mW), 1,527 of 1,527
Liberty arcs within 3%, hold at the macro inputs +7.6 ps at FF, and
``check-spares`` with its five spare checks. The first sign-off of that
release had failed hold at the spare flops' scan hops, which the floorplan
check does not judge; sign-off's timing does.

Tests of the scripts
--------------------

Each script has a test under ``tests/scripts`` that feeds it a bad input
and expects the failure, and a good one that passes where a small design
serves. Run them all with ``tests/scripts/run.sh``, which ends with a line
of passed and failed cases. The four-state test takes the simulator from
``SIM_CMD``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Cases
   * - ``slvt``
     - DEF at 20% SLVT, DEF at 40%, a component list cut short, no file
   * - ``scan``
     - Eight small chains, a chain with one inverter too many, a chain
       listed one flop longer than it is, no chain list
   * - ``xreset``
     - A small top whose control outputs reset, one whose report valid
       keeps its value through reset, no design
   * - ``clocks``
     - A balanced small tree with a clock gate and an SRAM, 40 fF on the
       gated branch, parasitics without one branch, no parasitics
   * - ``power``
     - A gated bank that stops when idle, the same at 0.8333 ns over
       2,000 ns windows, one that keeps counting, a bench without its idle
       window, parasitics without one net
   * - ``liberty``
     - A view written from the small block, an output arc 10% slow, an
       input without its arcs, no view, derates that the view lacks
   * - ``macro_hold``
     - A small block with an SRAM behind a clock gate whose inputs keep
       8.7 ps of hold at FF, a 20 ps margin, 3 fF on the SRAM's clock net
       (4.1 ps), parasitics without the write-data net, no parasitics, and
       the worst-path tables of the first run and of a run without one
       session
