Release 2.1
===========

The release run of 2.1 rebuilt the four releases from a fresh clone of
commit 4e550be with an empty build folder, at 8 threads for the layout
stages, in one uninterrupted ``make signoff``, and then ran ``signoff run
signoff/tpmi_fast.toml --release``. Synthesis, the release 1.1 patch and
the layouts of releases 2.0 and 2.1 were all made anew.

``make signoff`` first held the three earlier layouts to their recorded
hashes and the release 2.1 abstract to release 2.0's:

.. code-block:: text

   signoff: earlier releases against their recorded layouts
   build/flow/8_final.def: OK
   build/max_rank/8_final.def: OK
   build/dense/8_final.def: OK
   signoff: release 2.1 abstract against release 2.0's
   signoff: views/release_2_1/tpmi.lef is release 2.0's

The four whole sign-off runs and the own checks beside each ended:

.. code-block:: text

   SIGNOFF PASS tpmi: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_max_rank: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tpmi_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpmi_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   release run: make signoff exit 0 at 2026-12-22T03:19:07Z

Beside each whole run, all eight own-check verdicts of that release's
layout were PASS (64 verdict lines, none FAIL). Those of release 2.1, at
833.3 ps, were:

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1641 to 3256 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 10.4% of 97118 cells (limit 32%)
   check-clocks: PASS insertion 268.5 ps, skew 60.9 ps over 22795 sinks of core_clk (limits 350 and 80 ps), by corner ss 268/61, tt 198/43, ff 161/34
   check-idle-power: PASS idle 0.994 mW is 4.0% of full load 25.148 mW (limit 15%)
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 6.2 ps at func FF (u_score.g_bank[0].u_rf.u_macro/waddr_in[3]), margin 5 ps, 0 of 618 inputs under it there

The other three releases gave the figures of runs 013, 015 and 018. The
release 2.1 whole run compared its figures with the rows of run 020 and
passed (``record 21 of 21 items``), and its rebuilt views equalled the
committed ones (``rebuilt 4 of 4``). The release run of release 2.1 then
printed:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   release run: release exit 0 at 2026-12-22T03:34:12Z

Release 2.1's layout is byte for byte that of run 020 (DEF sha256
``9db7505a3235``), so its figures are those of run 020, and after this run
its hash joined ``flow/release_layouts.sha256``. The whole of
``make signoff`` took 116 minutes, and the release run 15.

Not run: DRC beyond the deck's default draw on each layout, and the
mutant proofs, which the sources of release 2.1 share with release 1.1.
