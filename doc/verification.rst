Verification
============

Faience-TPMI is verified against its bit-exact reference model in
``model/``, which was written from the plan and the interface page. The RTL
is checked at three levels: unit tests of each unit, the top-level
testbench, and sign-off's coverage and mutant checks on that testbench.

Tests
-----

``make test`` runs all of them and ends with a count of passed and failed
suites.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Suite
     - Content
   * - ``model/tests``
     - Known answers for the reciprocal, log table, engine, codebook, Gram
       and projection, estimator and block rules, and an end-to-end SRS
       case against a floating-point channel (40 tests)
   * - ``tests/unit/eng``
     - Engine results bit-exact at the 6-cycle rate and with gaps, fixed
       latency, order, noise 0, rank-deficient and full-scale inputs, and
       resets with candidates in flight
   * - ``tests/unit/est``
     - Channel-buffer words, occasion pulses and drop counts on both combs,
       several cyclic shifts, 51 and 102 REs per group, interleaved runs and
       malformed runs
   * - ``tests/unit/sched``
     - Read order, bank alternation, reads waiting behind writes,
       back-pressure and every Gram matrix bit-exact
   * - ``tests/unit/proj``
     - Every candidate of every subset projected bit-exact, engine
       selection, group sums, the read-modify-write interlock, ties and
       report words
   * - ``tests/unit/top``
     - Chain latencies, report priority and back-pressure, registers,
       counters, and each reset alone counted in edges
   * - ``tests/unit/floorplan``
     - The floorplan check on a good and a broken placed design, against
       the dense start and die bound, and against a grade's abstract and
       macro places
   * - ``tests/run_bench.sh``
     - The ten runs of the top-level testbench (``tb/README.rst``)
   * - ``make bench-random-start``
     - The same ten runs in the simulator, from 3 random two-state starts
       each, with the RTL assertions on

Every RTL assertion is armed only after its unit's reset has been seen and
released. The testbench takes its first handshake at edge E+4 of the first
reset, because outputs sampled at edge E+3 still hold their start values.

Coverage and mutants
--------------------

Sign-off's coverage check passes at 99.16% of lines and 98.57% of branches
over all runs of the testbench. Its mutant check catches 27 of the 30
mutants drawn over all modules and 20 of the 20 drawn in control logic. The
three survivors change no output, for the reasons below. ``make
mutant-proofs`` proves each reason (``formal/README.rst``), on a scratch
copy of the unit with the mutant, and runs a seeded bad mutant or a cover
beside each proof to show that it is not vacuous.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Why no output changes
   * - ``tpmi_eng_schur`` line 43, bit 30 of a product's complement stuck
       at 1, in engine 1
     - Engine 1 never takes a rank-4 candidate, because a rank-4 candidate
       needs 10 entry cycles and both engines are ready by then, so the
       lower index takes it. For ranks 1 to 3 the product on that lane is 0
       and bit 30 of its complement is already 1. Proved in four steps:
       engine 1 is never offered a rank-4 candidate, entry (4,1) of every
       other candidate is zero, lane 1 then never takes the complement of
       a product with bit 30 set, and a lane that never does equals the
       mutated one.
   * - ``tpmi_est_average`` line 227, lane-7 compare inverted
     - The write address it loads early is read only with a write valid,
       and every lane-7 round follows a round on another lane with the same
       group information, so the value read is the same.
   * - ``tpmi_rf_64x64`` line 69, ``read_pending`` stuck at 0 in bank 1
     - Whenever bank 1 has a read pending, another term already holds the
       scorer's clock gate open, so no clock edge changes.

Release 1.1
-----------

Release 1.1 is verified in its copy of the sources (``build/max_rank/src``),
which ``make max-rank-src`` makes from the patches in ``eco/``.
``make max-rank-test`` runs the copy's suites:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Suite
     - Content
   * - ``model/tests``
     - The 40 tests of release 1.0 and 26 for the rank limit: every limit
       with each coherence capability, the best candidate above the limit,
       ties at and inside the boundary, ``MODE`` writes between runs and
       while queued, the read-back and strobes, the limit kept through an
       AXI reset, and limit 0 equal to release 1.0 (66 tests)
   * - ``tests/unit/est``, ``sched``, ``top``
     - The unit tests of the units whose ports changed, with the limit
       captured and looked up in ``est`` and read back in ``top``
   * - ``tests/run_bench.sh``
     - The ten runs of release 1.0 and ``rank_choice`` and ``rank_traffic``
       (``tb/README.rst`` of the copy)
   * - ``tests/run_random_start.sh``
     - The same twelve runs from 3 random two-state starts each

``rank_choice`` gives every limit with each coherence capability, on
channels where each limit changes the choice, candidates 28, 50 and 57 as
the best overall under limits 1, 2 and 3, candidates 27, 49 and 56 as the
best within them, and exact ties across the boundary and inside a binding
limit. ``rank_traffic`` gives back-to-back users whose neighbours in the
scoring order have different limits, so that the two score banks hold
different limits while a third user waits; ``MODE`` writes between the runs
of an occasion, while the user is scored or queued, and at offsets of -2 to
+2 edges from its port-0 sop; and each reset alone in mid-traffic with
limits set, with the accesses in the first cycle after each reset ends. It
also holds ``group_cycles``, ``user_cycles`` and the report latency of
limited traffic equal to those of the same traffic without limits, and the
workload run with every limit 0 gives the figures of release 1.0 (215,
3,280 and 3,524 cycles), which the release 1.1 sign-off configuration holds
as goals.

Sign-off's checks on ``signoff/tpmi_max_rank.toml`` in run 015 gave 99.18%
of lines and 98.60% of branches over the twelve runs, and caught 27 of the
30 mutants drawn over all modules and 20 of 20 in control logic; every
bench run also passed on the synthesized and the patched netlists from
three random starts and from all ones.

``make max-rank-mutants`` (``scripts/max_rank_mutants.py``) makes 43
mutants of the RTL lines that the release 1.1 patch adds, with nine
operators (relational, constant, ``?:`` arms, slice, ``&&`` and ``||``,
inverted condition, right side to 0, reset removed, unary ``|`` and ``&``
exchanged; the last finds nothing in this patch), and runs ``workload``,
``axi``, ``rank_choice`` and ``rank_traffic`` on each. The bench kills 36.
The seven survivors change no output:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Why no output changes
   * - ``tpmi_sched`` lines 185 and 188, ``lookup_count == 2'd1`` changed
       to ``!= 2'd1``, ``== 2'd0`` or ``== 2'd2`` (six mutants)
     - The value loaded, the captured limit of ``param_user``, is valid
       from the first edge after the user is given its bank and stays so
       until its report, because a user that is queued or being scored has
       its next port-0 sop dropped. ``bank`` changes only when a user is
       given a bank, and a bank is given only after its scan is done, so
       writing at other edges writes the same value into the same bank.
   * - ``tpmi_score`` line 356, reset of ``scan_limit`` removed
     - ``scan_limit`` is read only while a scan result is valid, which
       needs a scan start after the reset, and the start loads it.

``make mutant-proofs`` proves the ``scan_limit`` survivor outright. It
proves the six scheduler survivors equal to the scheduler under two
assumptions: that the estimator writes a user's captured limit only while
the user is not busy, which it proves on the estimator, and that the
scorer loads a bank's limit and gives its done only between the read of
the last group of the bank's user and that done (W). W is argued from the
path through the channel buffer, Gram unit, projection and engines, and
is not proved, so these six survivors stay open as proved only under W.
An inductive proof of W over the scheduler, channel buffer, Gram unit,
projection, engines and scorer together was started and not finished, and
a bounded run cannot stand in, because a bank's window spans 3,280 cycles.

The proof that engine 1 is never offered a rank-4 candidate takes the
wiring of the projection and the engines from ``tpmi.sv`` for each run and
checks engine 1's own inputs, so a change of that wiring cannot pass
unseen. Its seeded drift, engine 1 wired to engine 0's offer, fails.
No testbench can reach them, since the bench sees only the ports.

A tie between candidates 27 and 28 cannot be built from a channel, since
their sums are unrelated. A candidate inside the limit always has a lower
index than one outside it, so such a tie resolves the same with or without
the limit, and an off-by-one at the bound shows instead in the reports
where candidate 28, 50 or 57 is the best overall.

Release 2.0
-----------

Release 2.0 is built from the release 1.1 copy of the sources, which it
does not change, so the model, unit and bench results of release 1.1 stand
for it, and the testbench files are those of release 1.1. Sign-off's
checks on ``signoff/tpmi_dense.toml`` in run 017 gave 99.18% of lines and
98.60% of branches over the twelve runs, caught 27 of the 30 mutants drawn
over all modules and 20 of 20 in control logic, with the three survivors
of release 1.0, and passed every bench run on the synthesized and the
routed netlists from three random starts and from all ones. The
equivalence checker proves the placed netlist of release 2.0 equal to the
release 1.1 RTL (``make dense-equiv``, in CI).

Release 2.1
-----------

Release 2.1 is built from the same copy of the sources as release 2.0, at
833.3 ps, so the model, unit and bench results of release 1.1 stand for it.
Sign-off reads a design description at the grade's clocks, so every bench
run on the RTL and the netlists runs at ``+period_ns=0.8333``; the
simulator rounds each half period to 1 ps, which makes an 834 ps clock.
Sign-off's checks on ``signoff/tpmi_fast.toml`` in run 020 gave 99.18% of
lines and 98.60% of branches, caught 27 of the 30 mutants over all
modules and 20 of 20 in control logic, with the three survivors of
release 1.0, and passed every bench run on the synthesized and the routed
netlists at the grade's period, with the same cycle counts as release 1.1.
The equivalence checker proves the placed netlist of release 2.1 equal to
the release 1.1 RTL (``make fast-equiv``, in CI) and the routed netlist
too (run 020). No RTL changed, so no new mutants were needed.

Release 2.2
-----------

Release 2.2 is built from the same copy of the sources at the same clock
as release 2.1, with spare cells added in layout, so the model, unit and
bench results of release 1.1 stand for it and no new mutants were needed.
Sign-off's checks on ``signoff/tpmi_spare.toml`` in run 022 gave 99.18% of
lines and 98.60% of branches, caught 27 of the 30 mutants over all modules
and 20 of 20 in control logic, and passed every bench run on the
synthesized and the routed netlists at the grade's period from three
random starts and from all ones. Sign-off's equiv proved the routed
netlist, spares in, equal to the synthesized one register by register
(24,500 registers; the 124 spare flops drive no compared point with
``scan_en`` held at 0). The equivalence checker proves the placed netlist
of release 2.2 equal to the release 1.1 RTL (``make spare-equiv``, in CI)
and the routed netlist too (run 022). The scan flush shifts through the
spare flops on their chains, and the four-state reset check passes with
them, since they feed only the chains.

Release 2.3
-----------

Release 2.3's RTL, model and testbench changes are patches on release
1.1's copy (``make single-layer-src``); the bench patch was written from
the specification by another author than the RTL patch. ``make
single-layer-test`` runs the copy's model tests (83, among them
``test_single_layer.py``), the unit tests of ``est``, ``sched`` and
``top`` (the estimator's capture with the bit set, the register's reset
and the edge at which a write lands) and the twelve bench runs, then the
bench from three random starts: 6 of 6 suites pass. The new bench run
``single_layer`` checks, against the model: ``CTRL`` reset value,
read-back, field masks and strobes, a write with ``s_axi_wstrb[0]`` low;
every coherence value with every ``max_rank``, bit clear, set and clear
again, and edge cases of rank-1 choice; writes between runs, while the
user is queued and while scored; writes placed to land at ``core_clk``
edges S-1 to S+3 of a port-0 sop, each checked for the edge it landed at;
``axi_rst_n`` in mid-traffic with the bit set and ``core_rst_n`` alone,
with accesses at the first allowed edge after each; and the pace and
latency figures with the bit set and clear. Sign-off allows twelve bench
runs, so release 1.1's ``rank_choice`` and ``rank_traffic`` are one run,
``rank``, in this copy. The new runs fail on the release 1.1 RTL and on a
scratch RTL that captures the bit one edge late.

Release 2.3 also takes ``STATUS`` bit 16 from the ``busy_users``
register (``eco/status_busy_rtl.patch``). The bench patch
``eco/status_busy_tb.patch`` was written from the specification by another
author than the RTL patch. Every bench run of the release 2.3 copy checks
bit 16 against bits [15:0] in each ``STATUS`` read that returns data, on
RTL and on sign-off's netlists alike. The run ``single_layer`` ends with 24
one-group occasions, one user each, every user and every coherence and
``max_rank``, with ``STATUS`` read back to back from each port-3 eop until
90 reads after the report (2,160 reads). The eop falls on and between
``axi_clk`` edges, and the poll starts 0, 2 or 4 edges after it, so the
address handshakes take every ``core_clk`` edge after the eop modulo 6.
Without the RTL patch 4 of the 24 occasions read the user's bit without
bit 16, each at the handshake 30 edges after the eop, and the scheduler's
unit test, which compares ``status_busy`` with the OR of ``busy_users`` in
every cycle, fails in 10 cycles; with it both pass.

``make single-layer-mutants`` makes 6 mutants of the RTL patch's lines
and the runs ``single_layer``, ``axi`` and ``workload`` kill all 6. It
makes one mutant of the ``STATUS`` patch, ``|busy_users`` to
``&busy_users`` (the reduction operator of the mutant script), which
``single_layer`` and ``axi`` kill. On
``signoff/tpmi_single_layer.toml`` (run 025) coverage was 99.18% of lines
and 98.60% of branches, 27 of 30 mutants over all modules and 20 of 20 in
control logic were caught (the three survivors of earlier releases,
proved by ``make mutant-proofs``), every bench run passed on the
synthesized and the routed netlists, and equiv proved the changed layout
equal to the resynthesized release 2.3 RTL register by register.

``make mutant-proofs`` was run again in full after the dispatch harness
took its wiring from the top level: 27 runs, every survivor proof PROVED,
every seeded bad mutant and the wiring drift FAILED as they must, and the
cover reached, in 483 s with 4 jobs. Assumption W stays unproved.

Known weaknesses
----------------

* Reports carry only the winning candidate, so an error in a losing
  candidate's score shows only where a test channel is built to move the
  winner. The engine unit test checks every score.
* The testbench has no cycle reference beyond the throughput limits of the
  workload run, so a loss of pace smaller than about 120 cycles a user is
  not seen.
* The saturation scenario of the ``arith`` run depends on the candidate
  issue order and on two engines.
* The RTL assertions act only in RTL runs, because sign-off's gate-level
  runs use netlists without them.
* The channel estimates are checked bit-exact, and against a
  floating-point channel only in the model's end-to-end test. The
  9-fraction-bit elimination factor costs up to about 0.3 bit on badly
  conditioned rank-3 and rank-4 candidates at high SINR, and with a noise
  term n_s below 64 a weak rank-2 to rank-4 candidate can be off by up to
  about 0.8 bit at low SINR (model, section Accuracy).
