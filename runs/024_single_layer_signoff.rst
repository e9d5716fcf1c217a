Release 2.3 sign-off
====================

Release 2.3 adds ``CTRL[4]`` ``single_layer`` to release 2.2 as a
metal-only change. Its layout came from ``make single-layer-finish
single-layer-gds single-layer-views`` at commits ec569e0 to 938047d, on
the release 2.2 layout that ``make spare-gds`` had rebuilt in the same
checkout from an empty build (DEF sha256 ``70af2aac89e2``, the recorded
one, in 18 min). The whole sign-off with ``--record`` ran on the layout of
those commits with the bench of commit 341df2e. This is the layout's first
sign-off, not a release run: the release run from a fresh clone is still
to come.

Finding the connection points
-----------------------------

The release 2.2 netlist was read around ``carrier[1]``'s data logic (an
AO33 with the reset tap, the write select and its complement, the data
bit and the feedback), ``MODE(0).max_rank[0]``'s, the read data bit 4 and
the shape stage's ``max_rank`` registers. The shape registers and
``s_axi_rdata`` load under clock gates, so their data inputs carry the
selection and the read value directly, and the ``CTRL`` read decode is
merged into an OA332 of the read multiplexer, whose two blocking terms a
spare NOR2 rebuilds. The plan, section Release 2.3, lists the points and
the eight spares.

The tapped paths were timed on the release 2.2 layout (``make
single-layer-new-paths PATHS_STAGE=start``) before ``spare_c02`` was
chosen; the weakest hold was +64.3 ps at FF (``write_data[4]`` into
``MODE(0).max_rank[0]``) and +35.5 ps on the limit selection, and the
candidate flop's clock arrives within 0.7 ps of ``carrier[1]``'s. No hold
buffer was needed, and none was used.

Routing only the changed nets
-----------------------------

Three ways of routing the 22 changed nets were tried, each a full run of
``flow/single_layer_eco.tcl`` on the same edit (about 3 minutes):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Route after the edit
     - Nets whose wiring changed
     - Router markers
   * - ``detailed_route`` alone
     - 3,224
     - 0
   * - every other net don't-touch, then ``detailed_route``
     - 3,208
     - 0
   * - every other net don't-touch, then ``finish_route``
     - 26 in the DEF
     - 19 (opens on the changed nets)
   * - every other net held as a special net, then ``detailed_route``
     - 22
     - 0

The detailed router reworks patches and moves wires of nets around the
ones it routes, and don't-touch does not stop it. Held as special nets,
the other nets are obstacles it leaves as they stand, and only the 22
nets whose pins changed get new wiring; 8.7 s of detailed routing. The
script lets the held nets go afterwards and checks the whole layout with
the router's own check: no marker, no open. Against release 2.2 the DEF
differs in those 22 nets only; every component and every supply shape is
the same.

Sign-off
--------

The first whole run failed the design check: the bench listed 15 runs,
where sign-off allows twelve. The three new runs became one,
``single_layer``, and release 1.1's ``rank_choice`` and ``rank_traffic``
one, ``rank``, in the release 2.3 copy. The second run, with ``--record``,
took 40 min and ended:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 806 s
   PASS  slack        36 of 36 items passed, 1016 s
   PASS  equiv        6 of 6 items passed, 1100 s
   PASS  rtl          7 of 7 items passed, 2351 s
   SIGNOFF PASS tpmi_single_layer: 30 passed; not applicable: antenna, levels, faults, record

A third run, ``signoff run signoff/tpmi_single_layer.toml --release``,
on the same layout at commit aa984d9, took 43 min and ended ``SIGNOFF
PASS tpmi_single_layer: 31 passed; not applicable: antenna, levels,
faults`` with the record check passing against the recorded figures.

``[frozen]`` against ``build/spare/8_final.def``: base layers, ports,
pins, pin order, outline and V7, M8, V8 and M9 with 0 changes;
cells_added, cells_removed, cells_resized and cells_moved 0, and
nets_rerouted 22 (bound 22). Equivalence proved the changed layout equal
to the resynthesized release 2.3 RTL; the rtl check rests 1,245 of 74,368
compare points (multiplier half products) on 20,000 random cycles, as for
every release. Coverage 99.18% of lines and 98.60% of branches; mutants 27
of 30 caught, 20 of 20 in control logic, with the three survivors of
earlier releases, which ``make mutant-proofs`` proves.

The own checks (``make single-layer-own-checks``, beside the first run)
all passed:

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1645 to 3273 flops)
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 9.6% of 98746 cells (limit 32%)
   check-clocks: PASS insertion 276.3 ps, skew 38.6 ps over 22915 sinks of core_clk (limits 350 and 80 ps), by corner ss 276/39, tt 202/32, ff 164/33
   check-idle-power: PASS idle 0.888 mW is 3.5% of full load 25.545 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 7.6 ps at func FF (u_score.g_bank[0].u_rf.u_macro/wdata_in[18]), margin 5 ps, 0 of 618 inputs under it there
   check-spares: PASS
   check-supply: PASS
   check-held-layers: PASS

``check-supply`` compared 89,034 shapes of VDD and VSS (M1 1,351 to M9
40) in 3.4 s; ``check-held-layers`` XORed 21 drawn layers in 66 s;
``check-spares`` found the 1,984 spares where release 2.2 placed them and
33 SLVT and 29 LVT clusters as the plan gives.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (run 023)
     - Release 2.3 (this run)
   * - Setup WNS / TNS at SS
     - +17.9 ps / 0
     - +17.9 ps / 0
   * - Setup at TT / FF
     - +178.2 / +201.7 ps
     - +178.1 / +201.9 ps
   * - Hold at SS / FF
     - +6.5 / +1.1 ps
     - +6.5 / +1.1 ps
   * - Hold at the macro inputs, SS / FF
     - +68.8 / +7.6 ps
     - +68.8 / +7.6 ps
   * - Insertion SS / TT / FF
     - 276.3 / 202.5 / 164.0 ps
     - 276.3 / 202 / 164 ps
   * - Skew SS / TT / FF
     - 38.6 / 32.3 / 32.6 ps
     - 38.6 / 32 / 33 ps
   * - SLVT share
     - 9.6% of 98,746 cells
     - 9.6% of 98,746 cells
   * - Power at TT (sign-off)
     - 62.10 mW
     - 62.10 mW
   * - Idle share of standard-cell power
     - 3.5% (0.888 of 25.545 mW)
     - 3.5% (0.888 of 25.545 mW)
   * - Static IR drop VDD / VSS
     - 2.14% / 2.03%
     - 2.14% / 2.03%
   * - Cells added / removed / resized / moved
     - (base)
     - 0 / 0 / 0 / 0
   * - Nets rerouted
     - (base)
     - 22
   * - Spares in use
     - 0 of 1,984
     - 8 of 1,984

The ``check-clocks`` line gives TT and FF to the picosecond. The power and
idle figures are equal to four digits: the bit is 0 in the workload, so
the new cells do not switch there.

Worst paths
-----------

``make single-layer-worst-paths`` gives the same ten paths as release 2.2:
setup at SS from ``u_eng[1].u_eng.schur_b[32]`` to
``g_schur[1].u_mult.high_product[26]`` at +17.9 ps (then 18.4, 18.8, 19.1
in ``u_gram.u_mult_re_im`` and 19.6 ps), and hold at FF from
``u_est.u_average.wr_data[80]`` to ``u_chbuf.write_data[80]``, from
``u_proj.cand_off_re[104]`` to ``u_eng[0].u_eng.re_q[104]`` and a scan hop
in ``u_eng[1]``, each +1.1 ps. No new path and no spare is among them.

New paths
---------

``make single-layer-new-paths`` on the release 2.3 layout, func mode,
slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - hold SS
     - hold FF
     - setup SS
     - setup FF
   * - reset term into ``spare_c02_dff0``
     - +178.8
     - +86.4
     - +1382.6
     - +1504.2
   * - write select into the flop
     - +197.9
     - +93.8
     - +1201.8
     - +1413.0
   * - write select, inverted, into the flop
     - +270.1
     - +129.8
     - +1201.8
     - +1413.0
   * - write data bit 4 into the flop
     - +139.6
     - +68.2
     - +1411.6
     - +1517.7
   * - the flop's own feedback
     - +154.0
     - +69.5
     - +1424.2
     - +1526.6
   * - flop to ``u_shape.max_rank[0]`` (``axi_clk`` to ``core_clk``)
     - +81.0
     - +33.6
     - +629.2
     - +715.9
   * - flop to ``u_shape.max_rank[1]``
     - +96.1
     - +42.3
     - +614.0
     - +707.6
   * - flop to ``s_axi_rdata[4]``
     - +171.8
     - +85.0
     - +1378.6
     - +1504.8
   * - limit bit 0 selection to ``u_shape.max_rank[0]``
     - +104.6
     - +47.9
     - +353.2
     - +570.2
   * - limit bit 1 selection to ``u_shape.max_rank[1]``
     - +158.3
     - +76.3
     - +312.2
     - +545.8
   * - ``CTRL`` read decode to ``s_axi_rdata[4]``
     - +233.5
     - +114.1
     - +1058.7
     - +1331.9

The limit selections lost 35 to 47 ps of setup at SS to the gate and its
wire, and gained hold. In shift mode ``scan_en`` selects every scan input,
so none of these data paths is timed; the open timer also passes no clock
through a clock gate whose test enable is 1, so the shift figures come
from sign-off alone, which passed hold in shift at +1.1 ps at FF.

Failed or unchecked
-------------------

* The first whole run failed the design check (15 bench runs); fixed as
  above.
* The first reading of the tapped paths on release 2.2 ran with the
  constraints' default 1,000 ps period, because the grade's period was not
  in the session's environment; the setup figures were read again at
  833.3 ps by make, and the plan gives those. Hold figures did not change.
* The own checks ran beside the first sign-off run, on the same layout;
  the bench change between the two runs does not reach the layout, its
  netlist or its views, and leaves the workload run, which the idle check
  uses, as it was.
* The equivalence checker's own proof of the changed layout against the
  release 2.3 RTL (``make single-layer-equiv EQUIV_STAGE=8_final``) ended
  INCONCLUSIVE (exit 2) after 1,255 s, finding no relation between the
  registers with the hints of the release 2.3 resynthesis. The same job
  with release 2.2's synthesis hints, from which the layout's netlist
  comes, also ended INCONCLUSIVE after 1,170 s (17,216 registers of the
  reference left unpaired). Sign-off's equiv and rtl checks passed on the
  layout. The patched release 1.1 layout gave the same verdict.
* DRC was judged over sign-off's default draw of windows only.
* Not a release run: ``make signoff`` from a fresh clone has not yet built
  and signed off all six releases, and the release 2.3 layout's hash is
  not yet in ``flow/release_layouts.sha256``.
