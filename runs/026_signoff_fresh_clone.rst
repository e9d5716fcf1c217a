make signoff from a fresh clone with release 2.3's netlist
===========================================================

``make signoff``'s layout stage builds, besides the six layouts, the
netlist of release 2.3's RTL (``build/single_layer/1_synth/tpmi.v``),
which release 2.3's sign-off reads as its synthesized netlist in the size,
equivalence and gate-level simulation checks. Release 2.3's layout is a
metal-only change on release 2.2's and has no synthesis stage of its own,
so the layout stage runs that synthesis on its own.

This run started ``make signoff`` from a fresh clone of commit b9c1dd1
with an empty build folder, on a machine that had none of the earlier
builds (pytest installed first, as CI does). It ended with exit status 0
after 3 h 40 min (16:07 to 19:47 UTC). The layout stage took about 15 min
for all six layouts and the netlist, two at a time; the six sign-offs then
took 25 to 33 min each, one at a time, each beside its own checks.

.. code-block:: text

   build/flow/8_final.def: OK
   build/max_rank/8_final.def: OK
   build/dense/8_final.def: OK
   build/fast/8_final.def: OK
   build/spare/8_final.def: OK
   signoff: views/release_2_1/tpmi.lef is release 2.0's
   signoff: views/release_2_2/tpmi.lef is release 2.0's
   signoff: views/release_2_3/tpmi.lef is release 2.0's
   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_max_rank: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tpmi_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_spare: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_single_layer: 31 passed; not applicable: antenna, levels, faults

Release 2.3's sign-off read the netlist that the layout stage made (90,492
synthesized cells, as in run 025):

.. code-block:: text

   PASS  size         2 of 2 items passed, 77 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  equiv        6 of 6 items passed, 1190 s
   PASS  record       21 of 21 items passed, 0 s

Its figures were those that run 025 recorded in ``runs/signoff.csv``
(setup +17.9 ps, hold +1.1 ps, 62.10 mW, 16,833 um2 of cells), and its
record check held them there. The release 2.3 DEF's sha256 was
``a1206f65ece5...84fc``.

Every own check of every release passed. Release 2.3's, beside its
sign-off:

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1645 to 3273 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 9.6% of 98746 cells (limit 32%)
   check-clocks: PASS insertion 276.3 ps, skew 38.6 ps over 22915 sinks of core_clk (limits 350 and 80 ps), by corner ss 276/39, tt 202/32, ff 164/33
   check-idle-power: PASS idle 0.888 mW is 3.5% of full load 25.545 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 7.6 ps at func FF (u_score.g_bank[0].u_rf.u_macro/wdata_in[18]), margin 5 ps, 0 of 618 inputs under it there
   check-spares: PASS
   check-supply: PASS
   check-held-layers: PASS

Not run
-------

``signoff run signoff/tpmi_single_layer.toml --release`` was not run on
this clone, and release 2.3's DEF hash was not added to
``flow/release_layouts.sha256``, so release 2.3 still has no release run.
The equivalence checker's own proof of the release 2.3 layout was not run
again.
