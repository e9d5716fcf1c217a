Release notes
=============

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
