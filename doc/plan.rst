Faience-TPMI plan
=================

Faience-TPMI chooses the uplink rank and transmitted precoding matrix
indicator (TPMI) for each of the 16 users of one 100 MHz carrier. It
estimates each user's 4 x 4 channel from its sounding reference signal (SRS)
on four receive ports, tries every codebook precoder that the user's
coherence capability allows, and reports the one with the largest sum of
log2(1 + SINR) after an MMSE receiver. It is an ASAP7 hard macro clocked at
1.0 GHz, and the SoC abuts eight copies in a row, one for each carrier.

This page is the specification. Ports, registers, the report word and the
behaviour around resets are in the interface page (interface.rst). The
reference model in ``model/`` follows this page bit for bit.

The page describes release 1.1, which adds a rank limit per user to release
1.0. Text marked *(release 1.1)* holds only for release 1.1, and the section
Release 1.1 says how that release is made from the release 1.0 layout.

Data flow
---------

.. code-block:: text

   srs_in -> west stage -> centre stage -> east stage -> srs_out
                  |
                  +-> est -> chbuf (4 x 256x128) -> gram -> proj -> eng x N_ENG -> score -> report queue
                                   ^                                                             |
                                 sched                               rpt_in -> skid -> skid -> merge -> rpt_out

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Unit
     - Function
   * - chain
     - SRS pass-through and report chain, three register stages each
   * - ``est``
     - Carrier filter, run and occasion checks, reference, conjugate multiply,
       port separation, group averaging, channel-buffer writes
   * - ``chbuf``
     - Four ``fakeram_256x128``, one per receive port, address {user, group}
   * - ``sched``
     - Queue of complete users, group reads, bank assignment
   * - ``gram``
     - G = H^H H of one user-group
   * - ``proj``
     - A = W^H G W for every candidate of the user's subset
   * - ``eng``
     - Pivots of A + s sigma^2 I and the candidate's score, ``N_ENG`` copies
   * - ``score``
     - Sums over groups in two ``fakeregfile_64x64``, argmax, report
   * - ``regs``
     - AXI4-Lite slave and register file on ``axi_clk``; counters on
       ``core_clk``

Number formats
--------------

All values are two's complement integers unless called unsigned. Every
rounding in the data path is half up:

.. math::

   \mathrm{rnd}(x, k) = \lfloor (x + 2^{k-1}) / 2^k \rfloor \quad (k > 0),
   \qquad \mathrm{rnd}(x, 0) = x

``sat_b(x)`` clamps x to the range of a b-bit signed integer and
``usat_b(x)`` to [0, 2^b - 1]. A complex value is rounded and clamped part by
part. ``bitlen(x)`` of x > 0 is the position of its leading one plus 1, and
``bitlen(0) = 0``.

SRS estimator
-------------

The estimator takes the stream from the west stage through two ungated
register stages, so that its clock gate, enabled by the west stage's valid
and carrier match, is open when the first RE of a run arrives. Runs and
occasions are checked as the interface page says. For each run of an open
occasion, n counts its REs from 0 at the sop. The occasion's parameters are
q, N = N_ZC, R = ZC_RECIP, n_cs, the comb, G groups and RE-per-group count
K.

Reference
~~~~~~~~~

The Zadoff-Chu phase uses m = n mod N and the integers

.. math::

   P(m) = q\,m(m+1)/2 \bmod N, \qquad D(m) = q\,(m+1) \bmod N

by the recurrence P(0) = 0, D(0) = q, P(m+1) = (P(m) + D(m)) mod N and
D(m+1) = (D(m) + q) mod N, restarting at P = 0, D = q when m wraps to 0.
The base cyclic shift uses c(n) = n_cs n mod M, with M = 8 on comb 2 and
M = 12 on comb 4, by c(n+1) = (c(n) + n_cs) mod M. The phase of the
conjugate reference, in units of 1/1024 turn, is

.. math::

   \psi(n) = \left(\mathrm{rnd}(P \cdot R, 14) - \mathrm{CS}(c)\right) \bmod 1024,
   \qquad \mathrm{CS}(c) = \mathrm{round}(1024\,c / M)

Every ``round`` in this page, in table constants and in the value software
writes to ``ZC_RECIP``, is half up; none of the tables meets an exact half.

A quarter-wave table of 256 entries,
S(o) = round(32767 sin(2 pi (o + 0.5) / 1024)), gives
SIN(i) = S(o), S(255 - o), -S(o), -S(255 - o) for quadrant i[9:8] = 0 to 3
and o = i[7:0], and COS(i) = SIN((i + 256) mod 1024). The half-step offset
rotates every RE of every run by the same pi/1024, which drops out of
H^H H.

With ``c_r = COS(psi)`` and ``c_i = SIN(psi)``, and the RE y = y_r + j y_i, the
conjugate multiply gives two 18-bit values:

.. math::

   z_r = \mathrm{rnd}(y_r c_r - y_i c_i, 15), \qquad
   z_i = \mathrm{rnd}(y_r c_i + y_i c_r, 15)

Port separation and averaging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

REs form blocks of four from the sop on, block b holding n = 4b to 4b + 3. A
last block of fewer than four REs is not used. Each block gives the four
UE-port terms

.. math::

   U_p(b) = \sum_{k=0}^{3} z(4b + k)\,(-j)^{pk}, \qquad p = 0, 1, 2, 3

The 4-point transform separates the UE ports, whose cyclic shifts differ by
M/4, because each port's reference turns by p/4 of a turn from one comb RE
to the next. A block belongs to the group of its first RE, g(b) =
floor(4b / K), so the number of blocks nb(g) of a group may differ from K/4
when K is not a multiple of four. The sums S_p(g) of U_p(b) over the blocks
of group g are exact (27 bits). The estimate is

.. math::

   h_p(g) = \mathrm{sat}_{16}\!\left(\mathrm{rnd}(S_p(g) \cdot \mathrm{RB}(nb), 18)\right),
   \qquad \mathrm{RB}(nb) = \mathrm{round}(2^{16} / nb), \; 1 \le nb \le 64

which divides by the 4 nb terms. Group g of receive port r is written to
``chbuf`` memory r at address {user, g} as one 128-bit word, UE port p in
bits [32p+31:32p] with I in the low half. The estimator handles one RE per
cycle and never stalls. With K of at least 8, each group's averaging is
done before the next group ends.

Gram
----

One combined read of the four memories at {user, g} gives H, 4 receive
ports by 4 UE ports, 16-bit parts. The Gram unit forms the 4 real diagonal
and 6 complex entries

.. math::

   G_{ij} = \mathrm{rnd}\!\left(\sum_{r=0}^{3} \overline{H_{ri}} H_{rj}, 8\right)
   \qquad (i \le j)

exactly before the rounding, giving 27-bit parts. The lower entries follow
as G_ji = conj(G_ij).

Candidates and projection
-------------------------

Candidate index c runs over rank 1 TPMI 0 to 27 (c = 0 to 27), rank 2 TPMI 0
to 21 (28 to 49), rank 3 TPMI 0 to 6 (50 to 56) and rank 4 TPMI 0 to 4 (57 to
61), with the precoders of 3GPP TS 38.211, clause 6.3.1.5, for four antenna
ports with transform precoding disabled. The coherence capability keeps:

.. list-table::
   :header-rows: 1

   * - Capability
     - Rank 1
     - Rank 2
     - Rank 3
     - Rank 4
     - Candidates
   * - non-coherent
     - 0-3
     - 0-5
     - 0
     - 0
     - 12
   * - partial and non-coherent
     - 0-11
     - 0-13
     - 0-2
     - 0-2
     - 32
   * - full, partial and non-coherent
     - 0-27
     - 0-21
     - 0-6
     - 0-4
     - 62

Each precoder is W = V / sqrt(s), where V has entries 0, +-1 and +-j, and s
is 4, 8, 12 or 16:

.. list-table::
   :header-rows: 1

   * - s
     - Candidates
   * - 4
     - rank 1 all; rank 2 TPMI 0-13; rank 3 TPMI 0-2; rank 4 TPMI 0
   * - 8
     - rank 2 TPMI 14-21; rank 4 TPMI 1-2
   * - 12
     - rank 3 TPMI 3-6
   * - 16
     - rank 4 TPMI 3-4

The projection unit forms A = V^H G V (rank L, L x L Hermitian) exactly with
adders and subtractors, giving 31-bit parts, and passes s with it. It
issues a group's candidates in a fixed order that mixes the ranks, so that
the engines stay busy while rank-3 and rank-4 entries are formed. The first
12 positions of that order are the non-coherent subset and the first 32
the partial one. Sums are kept by candidate index, so the order changes no
result. The
engine applies s to the noise, because A / s + sigma^2 I = (A + s sigma^2 I)
/ s and the factor 1/s drops out of every SINR. Candidates outside the
user's subset are not projected.

Inverse engines
---------------

An engine takes one candidate (L, A, s) and the occasion's noise register
sigma^2 (24 bits).

1. Noise term: n_s = s max(sigma^2, 1). A noise variance of 0 counts as 1.
2. Normalization: m_kk = A_kk + n_s, mx = max over k of max(m_kk, 0), and
   sh = max(0, bitlen(mx) - 18). Then M_kk = sat_20(rnd(m_kk, sh)),
   M_ik = sat_20(rnd(A_ik, sh)) for i > k, and n' = max(1, sat_20(rnd(n_s,
   sh))).
3. For k = 1 to L, the pivot is d_k = max(M_kk, n'), which is at least the
   noise term and at least 1 LSB. For k < L:

   a. Reciprocal of d_k, as e = bitlen(d_k) - 1 and x = d_k 2^(18-e)
      (19 bits, leading one at bit 18). With f = x[17:11],
      rho_0 = T(f) = round(2^24 / (128 + f + 0.5)), y = rnd(x rho_0, 18),
      z = 2^18 - y and rho = min(2^17, max(1, rnd(rho_0 z, 17))). Then
      1/d_k is about rho 2^-(17+e).
   b. For each i > k: v_i = sat_20(rnd(M_ik rho, 8 + e)), the factor
      M_ik / d_k with 9 fraction bits.
   c. For each i > k and k < j < i:
      M_ij = sat_20(M_ij - rnd(v_i conj(M_jk), 9)), and for j = i:
      M_ii = sat_20(M_ii - rnd(Re(v_i conj(M_ik)), 9)). Each rounding acts
      on the exact sum of the two products of its part.

4. Log table: L2(x) = 256 e + LT(f) with e and f as in 3a and
   LT(f) = round(256 log2(1 + (f + 0.5)/128)).
5. Layer score: q_k = min(4096, max(0, L2(d_k) - L2(n'))). This is
   log2(1 + SINR_k) in units of 1/256, where 1 + SINR_k = d_k / n' is the
   post-MMSE SINR of layer k with the layers before it detected, and the
   SINR saturates at 2^16 - 1 before the table.
6. Candidate score: Q = q_1 + ... + q_L (15 bits).

A rank-1 candidate needs no reciprocal. Because the pivots are the layer
SINRs, Q equals log2 det(I + A / (s sigma^2)) up to rounding.

Each engine accepts a new candidate of any rank at most every 6 cycles and
gives its result a fixed number of cycles later, whatever the rank, so
results of one engine leave in the order the candidates entered. Several
candidates are in flight in each engine, because each reciprocal feeds the
next dependent multiply. The projection offers each candidate to every
engine, and the ready engine of lowest index takes it.

Scorer
------

The scorer keeps one 19-bit sum per candidate in one of two
``fakeregfile_64x64`` memories (address = candidate index, bits [18:0]); the
two banks alternate by user. A group-0 result is written; a later group's
result is added to the stored sum. Once every candidate of the user's last
group is written, a scan of the bank over the user's subset picks the
largest sum, the lowest index on ties, and queues the report word. The
scan runs while the next user's groups go into the other bank.

*(Release 1.1)* The scan still reads every candidate of the subset, but it
keeps a sum only if the candidate's rank is within the bank's rank limit:
candidate indices below 28, 50 and 57 for limits 1, 2 and 3, every index for
limit 0. Candidate 0 has rank 1 and always counts, so every scan has a
result. The pace and the report latency do not change.

Scheduler and throughput
------------------------

The scheduler scores queued users lowest index first. For each group it
issues one combined read of the four memories, which waits while any of
them is written. The Gram, projection, engines and scorer form a pipeline
with valid and ready between units, so the next group's read and Gram run
while the current group's candidates are in the engines. The next user is
picked, lowest index first among those queued at that edge, once the last
group read of the user before it has been issued and the next bank in turn
is free. For 16-group users that is well before the previous user's report,
not at its scan. A third user waits for a free bank.

*(Release 1.1)* The scheduler also holds one rank limit for each score bank.
It loads the limit from the user's captured parameters in the lookup that
follows giving the user a bank, and drives the two limits to the scorer as
registered levels. The scorer takes the limit of the bank it scans when the
scan starts. A bank is given to a new user only after its scan is done, so
the limit stays valid for the whole scan. The limit does not travel with
the candidates: the context, the Gram, the projection and the engines are
those of release 1.0.

Each unit is budgeted at 300 cycles per group. With two engines at 6 cycles
each, 62 candidates take 186 engine cycles, and the projection needs 186
entry cycles (28 of rank 1, 66 of rank 2, 42 of rank 3, 50 of rank 4), so a
group takes about 200 cycles. The statement's limits are 320 cycles a group
and 5,120 a user, and the workload run measures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``group_cycles``
     - Largest interval between consecutive reports of single-group users
       scored back to back, all 62 candidates
     - 320
   * - ``user_cycles``
     - The same for 16-group users
     - 5,120
   * - ``report_latency_cycles``
     - From the last RE of a 16-group user, scored with the block idle, to
       its report on ``rpt_out_valid``
     - 5,120

The cycle budget holds with margin: 16 groups of about 200 cycles are
3,200 cycles, and the scan of 62 entries, the report queue and the east
stage add about 70. The design is built to that estimate, so the workload
run also holds ``user_cycles`` to at most 3,400 with two engines, which shows
a loss of pace in the pipeline long before the statement's limit would.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty
   * - ``core_clk``
     - 1.000 ns
     - 5.000 ns
     - 30 ps setup, 10 ps hold
   * - ``axi_clk``
     - 2.000 ns, edges on every second ``core_clk`` edge
     - 5.000 ns
     - 30 ps setup, 10 ps hold

The two clocks come from one source with a fixed phase, so paths between
them are timed as ordinary paths. Counters and status that the AXI side
reads live on ``core_clk``. Setup is closed at SS (0.63 V, 100 C) and hold
at SS and FF; TT is timed as well. ``scan_en`` is 0 in ``func`` and 1 in
``shift``.

Every register resets synchronously, because the ASAP7 scan flop has no
reset pin. Each reset port is registered at the pin and once more, and each
unit takes it through a tap register of its own (interface page, Resets).
The reset pipeline runs on the ungated clock.

Clock gating
------------

Every clock gate is ``tpmi_clkgate``, a wrapper around the ASAP7 ICG, with
its test enable on ``scan_en``. A unit gate stands at each of ``est``,
``chbuf``, ``gram`` with ``proj``, each engine, ``score`` and the register
write path. It is enabled one cycle ahead of the unit's first valid and
while the unit has work, and it is forced open while the unit's reset tap is
asserted and for one cycle after, so that a synchronous reset reaches every
register behind it. Valid and control bits are clocked by the unit gate.
Inside the units, data registers load only with their stage's valid, and
synthesis gates those banks. Only the trunk, the chain control, the reset
pipeline and the gate enables run while idle.

Scan
----

Every flop is a scan flop, swapped in after the floorplan. Chains invert,
because the ASAP7 scan flop has only an inverted output. There are 8 chains:
chain 7 holds the ``axi_clk`` domain alone and chains 0 to 6 the
``core_clk`` domain, balanced in length within 5%. The scan ports stand in
the RTL with ``scan_out`` tied low, and the chains are stitched by location
after global placement.

Floorplan
---------

.. code-block:: text

   north
   +------------------------------------------------------------------------+
   | est      |<S0|S1>| gram, proj, sched |<S2|S3>| eng0           | score   |
   | chain in |   |   | chain centre      |   |   | eng1           | rf0 rf1 |
   |          +---+---+                   +---+---+                | out     |
   |  regs, AXI slave, reset pipeline, unit clock gates (south band)         |
   +------------------------------------------------------------------------+
   west                     south: AXI, clocks, resets, scan             east

The outline is sized from the first synthesis. Utilization counts standard
cells with taps and macros over the core area, as sign-off counts it. The
first synthesis gave about 16,200 um2 of cells with scan flops and taps, and
the macros take 6,086 um2 (4 x 16.72 x 84.00 + 2 x 8.36 x 28.00), so 54%
needs about 40,800 um2 of core. At 2:1 that is a core of 285.39 x 143.10 um
in a die of 287.55 x 145.26 um, with four rows of margin on every side. The
four channel-buffer SRAMs stand as two back-to-back pairs flush with the
north edge, pins facing outward: S0 faces the estimator, S1 and S2 the Gram
channel, S3 the engines. The columns between them are shared out by the
register count of the units that sit there. The two register files sit at
the north-east corner with their pins toward the scorer. Keep-outs are 6 um
on pin sides, for hold buffers, and 2 um elsewhere. The SRAMs leave 57 um
of height below them for the south band, where the engines reach in.

West and east pins are on M4 and M6, each east pin at its west partner's y
offset, and south pins on M5 and M7. Signals route on M1 to M7. The chains
cross the SRAM columns on M6, above their M1 to M4 obstruction.

Every signal port meets one BUFx2 within 10 um of its pin, and nothing
else. An input then presents under 1 fF to the neighbour's output, inside
the 4 fF that those outputs are timed with, and no output net carries a
load inside the block, so the load outside never slows an internal path.

Clock and power budgets
-----------------------

``core_clk`` enters at the south edge centre. Its tree runs on M5 to M7
with double width and spacing, about 150 ps above the unit gates and 150 ps
below them, inside the 350 ps insertion limit, with at most 80 ps skew over
every sink, the SRAM clock pins included. The SRAM clock pins hang on the
register tree. ``axi_clk`` is balanced to the insertion delay of
``core_clk``.

The supply uses the M1 and M2 rails, VDD and VSS straps on M9 at a pitch of
12.96 um for each net over the whole core, M8 straps over the SRAMs, and
multi-cut stacked vias between them. The M9 straps run in pairs, VSS and VDD
with a gap of 1 um, and one pair is centred on the register files, whose
thin M4 pins would otherwise carry the macro's current several um to a
stack. Each via array has at most four cuts, so that its landings on M5 and
M7 keep to the width rules of those layers. M8 runs parallel to the rails,
so over the cell rows an M8 strap would cut the other net's rails off from
M9; there the rails are reached from M9 by stacked vias. At a 50 um pitch
the rails drop about 1.5% and a single-cut stack adds 0.7%, so the 12.96 um
pitch and the multi-cut stacks keep the block's own drop well inside 3%. The
block's supply pins are its M9 straps, and the SoC grid's drop adds to the
block's own.

Timing margins
--------------

Paths between standard cells are repaired to sign-off's own bounds: 30 ps
of setup and 10 ps of hold uncertainty and 5% on-chip variation, with 1 ps
of hold kept in the ECO for the nets that it routes again. Repair runs with
``scan_en`` free, so the shift paths get their hold repair in the same
passes.

The SRAM and register-file timing views are typical-only. Sign-off derates
their clock-to-output by 10% each way, but holds their inputs to the views'
50 ps setup and hold times as given. A slow or fast macro can need those
times 10% longer, so every path that ends at a macro input keeps a hold
margin of 5 ps (10% of 50 ps) beyond sign-off's bound, at SS and FF in both
modes. The flow gives the macro clock pins a hold uncertainty of 15 ps in
place of 10 during the repairs after the clock tree and in the ECO, and
``make check-macro-hold`` holds the final layout to the margin.

Hold buffers on a macro input take setup slack from the same input. The
macro clock pins therefore carry a setup uncertainty of 685 ps during
repair, so that hold repair pads no macro input below 655 ps of setup slack
at SS. Before the margin, the worst macro input had 652.7 ps (run 011).
Paths from the macro outputs are not padded by this repair.

Sizing
------

``N_ENG`` (package ``tpmi_pkg``, 1 to 3) is 2 for the first synthesis. The
figure compared with the planned 50,000 cells is the placed count after
scan, clock tree and repair, and the value of ``N_ENG`` nearest to it that
still meets the cycle limits is kept. The first synthesis gave 88,675 cells
and the first placement 92,100. One engine needs 372 cycles for a
62-candidate group, above the limit of 320, so ``N_ENG`` stays at 2, and the
planned size is corrected to about 92,000 placed cells instead of the
logic. Each engine keeps about 14 candidates in flight and takes about
23,500 cells, twice the first estimate.

Release 1.1
-----------

Release 1.1 adds the rank limit of ``MODE(u)`` [5:4] (interface page). It
is made as a functional change of the routed and signed-off release 1.0
layout, so that the abstract, the pins and the row do not change for the
SoC. The release 1.0 RTL, scripts and views stay as they are, and ``make``
still rebuilds release 1.0 exactly. The change is a set of patches in
``eco/`` to the RTL, the model and the testbench, which ``make max-rank``
applies to a copy of the release sources in ``build/max_rank/src``.

The copy is synthesized with the release's script and settings. The new
netlist is compared with the release layout's own netlist, function by
function (``flow/functional_diff.py``): registers and macros are paired by name,
clock gates by the registers they clock, and every other net by its value
over two independent sets of 8,192 random patterns of the registers,
ports and macro outputs, in blocks biased towards 0 and 1. A
register, clock gate or macro input whose function changed gets the new
logic, copied from the new netlist down to the first nets that the release
netlist already has. Release logic that nothing needs any longer is
removed. The patch is then applied to the release database
(``flow/functional_patch.tcl``): the fill is taken out, every standing cell
is locked, each new flop is put beside the nearest leaf buffer of its
unit's clock gate that clocks flops and has taken fewer than two new ones,
and hung on that leaf net, the other new cells go into
free sites beside their logic, and each new flop is stitched into the chain
of its clock domain ahead of the nearest standing flop. The touched nets
are routed again incrementally. Timing is then repaired on extracted wires
(``flow/functional_repair.tcl``) with every standing cell and net kept,
except the data inputs of the flops whose clock leaves the patch loaded.
The macros keep their 5 ps hold margin. Fill goes back in last. After
the patch and again after the fill, the patched layout's netlist is
compared with the new netlist in the same way and must match it at every
register, clock gate, macro and output.

.. list-table:: Expected size of the change
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Count
     - Why
   * - ``MODE(u)`` max_rank flops
     - 32
     - Two bits for each of 16 users, on the register write gate
   * - Captured limit at the port-0 sop
     - 2
     - Beside the captured coherence in the estimator
   * - Captured limit per user
     - 32
     - Up to 16 users are queued at once, each with its own limit
   * - Limit per score bank
     - 4
     - Two banks of two bits in the scheduler
   * - Limit of the running scan
     - 2
     - In the scorer
   * - Flops added
     - 72
     - The five rows above
   * - Logic cells added
     - about 350
     - Two 16-to-1 selections of the limit (capture and lookup), the
       hold multiplexers of the 66 flops that load without a gated bank
       with the decoded user and offset of each, the read-back of ``MODE``
       bits [5:4], the scan's bound compare, and about 90 inverters, since
       the scan flop has only an inverted output. A decode that the release
       netlist holds only inside a larger gate is built again.
   * - Cells removed
     - 44
     - The release's read-back logic of ``s_axi_rdata[5:4]`` and the enable
       logic of the two best-candidate clock gates
   * - Pins rewired
     - 4
     - ``s_axi_rdata[5:4]`` and the enables of the two best-candidate gates
   * - Repair buffers
     - at most 80
     - One hold buffer for each new flop at most (scan hops into a
       standing flop, and flops on the clock leaves that the new flops
       load), and buffers for the standing drivers that take many new loads
   * - Cells added in all
     - at most 500
     - The logic cells, the flops and the repair buffers
   * - Nets routed again
     - about 1,000
     - Every net of a new cell (about 750), the nets of the repair buffers,
       and the standing nets whose loads moved onto them
   * - Standing cells moved or resized
     - 0
     - Every new cell found a free site within 3 um of its place

The plan's review expected about 40 flops. The register and the captured
copy each need 16 entries, because every user keeps its own limit from its
port-0 sop to its report while up to 16 users are queued, so the count is
72. No standing cell needs to move or go beyond the logic the patch
removes, so the sign-off configuration ``signoff/tpmi_max_rank.toml`` keeps
the release's pins, pin order, outline and placement, with the removed
cells listed, and bounds the cells added, removed, resized and moved and
the nets routed again from this table.

Release 2.0
-----------

Release 2.0 is the release 1.1 function, maximum rank included, laid out
anew in a smaller outline so that the SoC's row of eight macros shrinks.
It is built from the release 1.1 copy of the sources (``build/max_rank/src``)
with the release's synthesis script and settings, and runs the release 1.0
flow in ``build/dense`` with the settings of ``flow/dense.mk``
(``make dense-TARGET`` reaches any flow or check target there). Releases
1.0 and 1.1 stay as they are: the shared scripts take the new settings only
when they are given, and ``make signoff`` holds both releases to their
recorded DEF hashes before it signs them off.

Outline
~~~~~~~

The die area must stay at or below 35,000 um2 in a rectangle of about 2:1.
Utilization counts as for release 1.0. The release 1.1 netlist has 15,699
um2 of cells with scan flops, the macros take 6,086 um2 and the taps about
120 um2, so 65% needs 33,852 um2 of core: 260.12 x 130.14 um, in a die of
262.28 x 132.30 um (34,699 um2, 1.98:1, 17% below release 1.0). The 54%
start stays the outline specification of release 1.0. Release 2.0 starts at
65%, and its floorplan check holds that figure within 2 points and the die
to 35,000 um2. Placement brings it to about 66%, and the tree and the hold
repair to about 68%. For comparison, release 1.0 has 99,296 placed cells
(run 013) and release 1.1 99,680 (run 015).

The macros and their keep-outs (about 9,500 um2) do not shrink, so the area
left to standard cells falls from 31,353 to 24,314 um2 (1.29 times
denser). The placer's target density goes from 0.60 to 0.74 with it. The
SRAM columns are 84 um tall: in a core 130.14 um tall they leave 44 um
below their 2 um keep-out (57 um in release 1.0), so the south band loses
about 30% of its area while its logic (AXI slave, register file of MODE,
reset pipeline, unit clock gates and the engines' lower halves) stays. At
placement the band is about 68% standard cells, against 55% in release 1.0.

Routing
~~~~~~~

Release 1.0's first global route (M2 to M7, capacity derated by 25%) used
14.7%, 20.3%, 28.5%, 11.4%, 27.2% and 10.3% of M2 to M7 (18.8% in all),
with no overflow. Its tightest region, 79% of what detailed routing can
fill, lay in the band below the SRAM pairs. Wire length falls about as the
square root of the area left to standard cells (0.88), while capacity on M2
to M4, which the macros block, falls with that area (0.78) and capacity on
M5 to M7 with the core (0.83). Usage should therefore rise about 1.13 times
on M2 to M4 and 1.06 times on M5 to M7, to about 21% in all, and by about
1.16 at the cuts between an SRAM pair and the south edge, where the crossing
nets stay (S3's read data, the broadcast to the engines, the estimator's
writes and both chains): about 92% in the tightest region. The block
of turned SRAMs leaves the same area to standard cells, so the same
factors hold for the die as a whole, but its channel takes the 1,068 pins
of all four SRAMs over 172 um, and the read data of the bottom pair must
cross the bottom SRAMs on M5 and up to reach the Gram unit, so it should
load M5 and the channel's mouths more than the columns do.

The pass line for the trials is no global-route overflow against the
derated capacity, with the tightest region under 100%, after the tree,
hold repair and setup repair on global routes at the release's clock and
constraints.

Macro arrangement
~~~~~~~~~~~~~~~~~

Two arrangements fit. Four turned SRAMs (84 um wide) need 348 um with keep-outs, more than the core, so
turned SRAMs stand at most two side by side.

* Columns: the release 1.0 arrangement, two back-to-back pairs flush with
  the north edge, pins facing outward (S0 to the estimator, S1 and S2 to
  the Gram channel, S3 to the engines).
* Block: the SRAMs turned, in a 2 x 2 block flush north and centred west of
  the register files, the top pair's pins facing south and the bottom
  pair's north, into a 16 um channel between them.

Both were placed, given their trees and globally routed with the release's
flow (run 016):

.. list-table:: Floorplan trials (run 016)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Release 1.0
     - Columns 66%
     - Block 66%
     - Columns 65%
     - Expected
   * - Die (um)
     - 287.55 x 145.26
     - 260.28 x 131.22
     - 260.28 x 131.22
     - 262.28 x 132.30
     -
   * - Usage M2 / M3 / M4 (%)
     - 14.7 / 20.3 / 28.5
     - 17.3 / 24.0 / 32.6
     - 20.8 / 25.4 / 37.1
     - 16.5 / 23.7 / 32.0
     - 16.6 / 22.9 / 32.2
   * - Usage M5 / M6 / M7 (%)
     - 11.4 / 27.2 / 10.3
     - 13.9 / 33.3 / 13.8
     - 15.3 / 32.6 / 13.4
     - 13.8 / 32.0 / 13.0
     - 12.1 / 28.8 / 10.9
   * - Usage in all (%)
     - 18.8
     - 22.5
     - 24.1
     - 21.9
     - about 21
   * - Overflow (tracks)
     - 0
     - 4
     - 4
     - 0
     - 0
   * - Tightest region (%)
     - 79
     - 81
     - 87
     - 87
     - about 92
   * - South band, standard cells (%)
     - 55
     - 69
     - 69
     - 68
     -
   * - Setup at SS after the tree (ps)
     - +8.9
     - +3.2
     - +13.6
     - +1.9
     -
   * - Setup at SS, global routes (ps)
     - +28.0
     - +39.2
     - +29.5
     - +12.1
     -
   * - Hold at FF, global routes (ps)
     - -29.3
     - -22.9
     - -27.9
     - -0.4
     -

The hold figures on global routes come before the ECO, which repairs hold
on extracted wires. The block arrangement routes no better: it uses more
of every layer up to M5, its tightest region lies in the south band below
the block, and its bottom pair's read data must climb over the bottom
SRAMs to reach the Gram unit. The columns keep the release 1.0 data flow.
The estimator writes S0 from the west, the Gram unit gathers its 512 bits
from the faces of S1 and S2 and from S0 and S3 through the band below,
and S3 faces the engines it feeds. Their pins need no new power
connection, since the SRAMs' M4 supply pins still cross the M9 straps.
Release 2.0 uses the columns. At 66% both arrangements overflowed by 4
tracks in single gcells, so the outline takes the 65% start, which
clears the overflow and keeps the die at 34,699 um2.

Pins and chains
~~~~~~~~~~~~~~~

West and east pins keep the order and layers of release 1.0 (M4 and M6),
each east pin at its west partner's y offset. The band of 110 pins, 63 um
long, stays centred on each edge, across from the chain logic: the
placement puts the SRS chain's input stages (135 cells) against the
west band, and the report chain (396 cells) along the east edge, from the
east band up to the scorer. South pins stay on M5 and M7, ``core_clk`` at the centre. Scan
keeps 8 chains (chain 7 for ``axi_clk``), stitched by location after
placement, and within each chain the flops of a clock-gate branch are kept
together, in the order of the branch's first flop. Scan hops between
branches, whose trees differ by up to the skew, were release 1.0's worst
hold paths at FF (+1.0 ps). Each chain of release 2.0 has about 220 of
them, 1,554 in all.

Power
~~~~~

The grid keeps the release 1.0 scheme: M1 and M2 rails, M9 strap pairs,
M8 straps over the SRAMs and stacked vias of at most four cuts. The same
power in 0.78 times the area for standard cells raises the drop from 1.86%
to about 2.4% at the 12.96 um pitch of release 1.0, inside the 3% limit.
A finer pitch would add stacks through M2 to M7, where the layout is now
tighter, so the pitch stays at 12.96 um.

Hold margins
~~~~~~~~~~~~

The macro inputs keep their 5 ps hold margin at SS and FF. Between
standard cells, release 1.0's ECO kept 1 ps, and the flow's FF hold after
it (+1.05 ps) and sign-off's (+1.01 ps) differed by 0.04 ps, so the spread
between the flow's timing and sign-off's at FF is well inside 1 ps and
release 2.0 keeps the 1 ps margin.

Release 2.1
-----------

Release 2.1 is the 1.2 GHz grade of release 2.0. It has the release 1.1
function, release 2.0's outline, pins, macro places and power grid, and
so release 2.0's LEF abstract byte for byte, with Liberty views at the new
clock. It is laid out anew from the release 1.1 copy of the sources by the
release 2.0 flow with the settings of ``flow/fast.mk``, in
``build/fast`` (``make fast-TARGET``). Releases 1.0, 1.1 and 2.0 stay as
they are: the constraints take the period from ``CORE_CLK_PERIOD``, whose
default of 1,000 ps gives the earlier releases their own constraints, and
``make signoff`` still holds their layouts to the recorded DEF hashes.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``core_clk`` runs at 833.3 ps. ``axi_clk`` is still divided by 2 outside
from the same source and is given exactly twice that period, 1,666.6 ps,
because at 1,666.7 ps the timer finds no common period and would time
every path from ``core_clk`` to ``axi_clk`` with 0.1 ps. Shift stays at
5 ns. Uncertainty stays 30 ps for setup and 10 ps for hold, and the port
delays keep the statement's absolute figures, so the time left inside
shrinks by the whole 166.7 ps:

.. list-table:: Budgets at 1 GHz and at the grade's clock (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - Outside
     - 1 GHz
     - 1.2 GHz
   * - Chain inputs and outputs
     - 350
     - 620
     - 453.3
   * - AXI4-Lite inputs and outputs, on ``axi_clk``
     - 1,100
     - 870
     - 536.6
   * - ``core_rst_n``
     - 500
     - 470
     - 303.3
   * - Registers between ``axi_clk`` and ``core_clk``
     - 
     - 970
     - 803.3
   * - Setup path into a macro input that hold repair keeps
     - 
     - 315
     - 315
   * - Window of registers at ports around the mean arrival
     - 
     - 50
     - 41.7

The paths between the two clocks get one ``core_clk`` period less the
uncertainty. The window for registers at ports is 5% of the period, and
release 2.0's core_clk skew over every sink was 37.9 ps at SS. The clock
gates sit about 130 ps up the tree from the leaf registers (127 ps at a
gate's output against about 260 ps at the leaves in the trial below), so
an enable launched from a leaf register has about 590 ps at 833.3 ps,
against 760 ps at 1 GHz. The enables are a few gates of valid and state
decode, and none failed in the trial.

The macro clock pins carry a setup uncertainty of ``MACRO_SETUP_KEEP_PS``
plus 30 ps during hold repair, so that repair pads no macro input below
315 ps of setup path. At 1 GHz that is 655 ps. At 833.3 ps the same path
budget needs 488 ps, which ``flow/fast.mk`` sets, since 655 ps would read
a real slack of about 496 ps as -159 ps and leave the macro inputs
unpadded. Paths through the SRAMs and register files rest on their
typical-only views, derated by 10% each way, and are estimates.

Outline and area
~~~~~~~~~~~~~~~~

``CORE_SIZE`` holds the core at release 2.0's 260.118 x 130.140 um
(die 262.278 x 132.300 um), and ``MACRO_PLACES`` puts the six macros at
release 2.0's places, since the floorplan would otherwise size the core
and share the columns by the grade's own netlist. The pins are placed by
the same script in the same die, so they come out where release 2.0 has
them. The floorplan check compares the placed design's die and signal
pins with ``views/release_2_0/tpmi.lef`` and its macros with
``MACRO_PLACES``, and holds the start within 2 points of 65%. Only LVT and
SLVT cells are used, because an RVT cell would add its implant layers to
the abstract's obstructions. An SLVT cell has its LVT twin's footprint, so
a VT swap costs no area, while upsizing and buffers do.

Release 2.0 has about one point of routing room (its 66% trial overflowed
by 4 tracks), so the grade may add about 400 um2 of standard cells over
release 2.0's 16,602 um2 at global route. Every trial records its cell
area and its overflow against that budget. Upsizing comes last, and when
the budget is spent the next step is the RTL change below, not a larger
outline.

Trial
~~~~~

The trial ran release 2.0's netlist, synthesized at 1 GHz, through
placement, the tree and global route at 833.3 ps with the grade's macro
guard (run 019). Before timing repair, the placed design missed by 72.0 ps
(TNS -1,468 ps) at 90 endpoints: 70 in the engines, 10 in the Gram unit,
9 in the estimator and 1 in the projection, and none at a macro input, a
port or a clock-gate enable. The worst paths run from the half products
of ``tpmi_mult`` to its product register, 27 to 31 cells deep, of which 11
to 15 are MAJ cells in a ripple carry, and every cell on them is already
SLVT. At 1 GHz synthesis had built the second stage's final add as a
ripple, which met with 2 ps to spare. The repair after the tree closed
the paths in the flow's estimate, but took 18.3% of the cells to SLVT and
overflowed the global route by 4 tracks, for 36.8 um2 of area.

Attempts
~~~~~~~~

The trial's paths are already SLVT and lie inside one multiplier each, so
a VT swap and placement of the engines and the Gram can't shorten them.
The attempts therefore start with synthesis, in this order:

#. Synthesis of the release 1.1 sources at 833.3 ps with the release's
   script, in release 2.0's core and macro places. It should map the final
   adds as faster adders for about 1% more cell area, and leave the
   worst paths at the first stage with LVT cells on them, which the
   repair's VT swap then reaches, so that the SLVT share falls well below
   the trial's 18.3% and far under the 32% limit. It came out at 10.4%
   (about 10,100 cells, run 020).
#. Clock offsets at the multiplier stages that still fail: the leaf of a
   failing half-product register is delayed by a buffer after the tree,
   up to about 40 ps at SS, which is the room between release 2.0's
   37.9 ps of skew and the 80 ps limit, and only where the stage after it
   has that much slack.
#. Sizing and upsizing by repair on the paths left, within the area
   budget.
#. The RTL change, for paths that a placed report shows the first three
   can't close: each half product of ``tpmi_mult`` is registered in
   carry-save form and its final add moves into the second stage. The
   multiplier keeps its two-cycle latency, so no cycle count moves, both
   chains keep exactly 3 cycles, and ``group_cycles`` and ``user_cycles``
   stay 215 and 3,280.

Hold at FF gets shorter as cells move to SLVT, so the hold ECO pads more,
with the 1 ps margin of release 2.0 between standard cells and 5 ps at the
macro inputs. The pass line of each attempt is no global-route overflow,
setup within the repair's reach after the tree, and cell area within the
budget. The first attempt met it (run 019), so the others were not run.

Power
~~~~~

The standard-cell part of the full-load power scales with the clock and
the statement's 15 mW of macro power does not, so release 2.0's 53.9 mW at
TT becomes about (53.9 - 15) x 1.2 + 15 = 61.7 mW, plus a few tenths of
a milliwatt of SLVT leakage. The idle share stays near release 2.0's 3.8%,
because idle power is mostly clock power, which scales the same way. The
power workload and the idle window run the locked testbench at 833.3 ps
(its ``period_ns`` plusarg), so that activity per nanosecond is that of
1.2 GHz. Release 2.0's static drop was 1.86%, worst at the register files'
M4 pins, whose current the statement fixes. With the standard cells'
current 1.2 times larger, the drop lies between 1.86% and 2.23% (all of it
scaled), about 2.1%, inside the 3% limit.

Throughput
~~~~~~~~~~

Without an RTL change the cycle counts stay those of release 1.1: 215
cycles a group and 3,280 a 16-group user, which is 179.2 ns and 2.73 us at
the grade's clock.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells designed into its base layers,
so that the next functional fix after the SoC's base masks can be made in
metal alone. Release 2.1 has no cell that a metal change could use, and
releases 1.1, 2.0 and 2.1 each changed the base. Release 2.2 is a new
layout from the same sources: release 1.1's function and testbench,
release 2.1's clocks (833.3 and 1,666.6 ps) and synthesis, and release
2.0's outline, pins, macro places and power grid, so that its LEF abstract
is release 2.0's byte for byte. It is laid out by the release 2.1 flow
with a spare-cell stage, with the settings of ``flow/spare.mk``, in
``build/spare`` (``make spare-TARGET``). Releases 1.0 to 2.1 stay as they
are, and ``make signoff`` still holds their layouts to the recorded DEF
hashes.

Changes the spares serve
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are sized for two classes of late change, each within one
unit:

* A logic fix of up to about 20 gates and 4 flops: a wrong condition, a
  missing term or a changed constant. A used spare flop needs about three
  more cells (its load multiplexer, an inverter for the inverted output
  and a reset term), so such a fix takes about 33 cells from two clusters.
* One global control bit in an existing ``axi_clk`` register that has a
  write enable, with its write, its read-back and a gate at its use in a
  ``core_clk`` unit. The bit comes from a spare flop over the register
  block, clocked by the register write path's gate, so that it loads only
  on a write, like the register around it; its read-back takes an AO22 of
  the read multiplexer, and its use a NAND2 or AO22 in the unit. The bit
  reaches the ``core_clk`` unit as the register fields do today, as a
  level timed between the clocks.

Per-user fields, new memories, wide datapath changes and anything that
needs a new clock gate, a new port or a new reset stay functional ECOs,
with a new base, as release 1.1 was.

A metal change can add no cell: it can't add a hold buffer, upsize a
driver or swap a VT afterwards. The spares are therefore cells of the
design's own set, timed like its own registers and gates, and each
cluster holds its own delay and drive cells.

Clusters
~~~~~~~~

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 40 12 48

   * - Cells
     - Count
     - Use
   * - ``SDFHx1``, the design's scan flop
     - 2
     - Registers; on their domain's chain
   * - ``NAND2x1``, ``NOR2x1``
     - 4 + 4
     - Conditions and terms
   * - ``INVx1``
     - 6
     - Inversions, the flop's inverted output
   * - ``AOI22x1``, ``OAI22x1``
     - 2 + 2
     - Two-level terms
   * - ``XOR2x1``
     - 2
     - Compares and parity
   * - ``AO22x1``
     - 4
     - A multiplexer with one inverter, and the load multiplexer of a flop
       on a free clock
   * - ``BUFx4``
     - 2
     - Drive over a long detour
   * - ``HB1xp67``, ``HB4xp67``
     - 1 + 1
     - Hold delay, the least and the most of the hold repair's cells
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 + 1
     - The cluster's tie nets

That is 32 cells and 3.60 um2 a cluster, at the drives that
``DONT_USE_CELLS`` leaves, so that a change synthesized for this cell set
maps onto the spares one for one. The clusters are 4 rows high and at most
3.46 um wide. Every spare gate input is tied to one of the cluster's two
tie nets: the flops' data inputs, NAND2, NOR2, INV, BUFx4 and hold-buffer
inputs to the tie-low net, and the AOI22, OAI22, XOR2 and AO22 inputs to
the tie-high net, so that neither tie cell drives more than 36 inputs
(the tie cells' limit is 46 fF). Spare gate outputs stay open. The
cells are named ``spare_cNN_KIND`` (``spare_c07_nand2``), the tie nets
``spare_cNN_lo`` and ``spare_cNN_hi``.

Grid and reach
~~~~~~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs after the scan swap, before
global placement. It divides the core into a grid of 13 x 6 cells of
20.0 x 21.7 um, and puts one cluster at the free footprint nearest the
centre of each grid cell that has at least a quarter of its area in free
rows. Free means in a row, off the taps, and outside every macro grown by
6 um left and right and 2 um above and below and outside the pin-side
bands. The 16 grid cells over the SRAM columns fail that, which leaves 62
clusters: 1,984 cells and 223.3 um2. No point of a standard-cell row is
more than 15.4 um from a cluster centre (the floorplan check measures it),
the farthest being beside the south ends of the SRAM columns. The
clusters are placed FIRM, so that global placement, the tree and the
repairs see them and keep out of their sites.

Reach costs drive delay as much as wire. At SS an ``INVx1`` turns in
about 12 ps unloaded and in 45 ps into 7 fF, about 20 um of detour; its
SLVT twin in 10 and 38 ps, and a ``BUFx4`` in 27 and 37 ps. Each gate
that a change puts on a path from a cluster 20 um away therefore costs
about 45 ps at SS with LVT cells and 38 ps with SLVT twins, against about
15 ps for a gate placed in the path by synthesis. A change of k gates in
series needs about k x 45 ps of setup slack on the path it joins, or
k x 38 ps from an SLVT cluster; a ``BUFx4`` at the start of a detour
longer than 20 um holds the rest of the chain near its unloaded delay.
The clusters over the two engines and the Gram unit, whose paths are the
release's tightest, take the SLVT twins of their gates (33 clusters, 858
cells); their flops, hold buffers and ties stay LVT. The room each unit
has for a change is in the integration notes (section Release 2.2),
measured on the release 2.2 layout.

Clocks of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop on the ungated trunk would be clocked like the reset taps,
about 60 ps before the latest sinks at SS in release 2.1, and a used spare
driving a gated register through one gate would then miss hold at FF by 7
to 15 ps, which no metal change could mend. So every spare flop hangs on
the gated clock of the nearest unit: after global placement, a hook of
the placement stage (``flow/spare_clocks.tcl``) finds the 16 placed scan
flops nearest each cluster whose clocks run through a unit's own gate
(``u_UNIT.u_gate.u_icg``), and connects the cluster's flops to the output
of the gate that most of them share. Over the register block that gate is
``u_regs.u_gate.u_icg``, the register write path's gate on ``axi_clk``.
The flops are on their gate's net before the tree is built, so the tree
builder balances them with that unit's registers and a metal change needs
no clock edit. A used spare loads only while its gate is open, which the
spare list in the integration notes names for each cluster.

Scan
~~~~

The spare flops have their scan enable on ``scan_en`` and only their data
input tied low, and the stitch takes them into the chains of their clock's
domain like every other scan flop. The flush covers them, the hold repair
pads their scan hops, and a used spare is already on a chain: a metal
change rewires its data input alone. The ``core_clk`` chains grow by 17
flops each to 3,272 or 3,273, chain 7 by 4 to 1,645.

Kept as placed
~~~~~~~~~~~~~~

A hook after the stitch (``flow/spare_touch.tcl``) marks every spare cell
and the clusters' tie nets don't-touch, so that repair, resizing and the
hold ECO leave them as placed; the spare flops are freed for the tree
builder, which stops on a don't-touch sink, and kept again after it. The
scan nets out of the spare flops stay free, so that hold repair can pad
them. Fill goes around the spares. The floorplan check compares every
spare of the placed design with the final layout (``check-spares``).

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Budget
     - Plan
     - Limit
   * - Spare area
     - 223.3 um2, 1.3% of the standard-cell area
     - Within release 2.1's 400 um2 over release 2.0 at global route,
       with release 2.1's 93 um2
   * - Utilization at the floorplan
     - About 0.7 points over release 2.1's 65.2%
     - 65% +- 2
   * - Clock sinks
     - 124 spare flops, 0.5% more sinks, on the units' gated trees
     - Insertion at most 350 ps and skew at most 80 ps over every sink
   * - SLVT share
     - 858 cells, about 0.9 points over release 2.1's 10.4%
     - 32%
   * - Idle power
     - See below
     - 15% of full load

A running scan flop's clock pin costs about 1 uW at 1.2 GHz and TT, so the
124 spare flops and the leaf wire to the clusters would add about 0.2 mW,
0.8 points of the idle share, on a running clock. They hang under the
units' own gates and stop whenever those close, like the units' own
registers, so the idle share should stay near release 2.1's 4.0%, and
rise by at most those 0.8 points if every unit gate ran in idle;
``check-idle-power`` measures it on the release 2.2 layout.

Timing: clusters in the engines' and the Gram's dense regions take sites
from the multipliers, so their worst paths may move by several
picoseconds against release 2.1's +26.9 ps at SS.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change on release 2.2 may use the signal layers M2 to M7 and
the vias V1 to V6, and rewires spare inputs and outputs from their tie
nets and open pins. It may not change a cell, a place, the fill, M1 (the
cells' pins and rails), the supply straps on M8 and M9, the ports or the
outline. *(Release 2.3 corrects this: the router reaches pins on M1, so a
change may use M1 for signal wiring, and the rails on M1 are held by the
supply-wiring comparison instead; see Release 2.3, Layers.)* It is judged by sign-off's ``[frozen]`` table against the release
2.2 layout (``build/spare/8_final.def``) with ``keep = ["base_layers",
"ports", "pins", "outline"]`` and ``layers = ["M1", "M8", "M9"]``, together with
every check of a release: timing at the three corners, with no new hold
buffer possible, is the measure of whether the change fits.

Targets: every item of the statement's target list at 1.2 GHz in release
2.0's outline, as release 2.1; the LEF abstract identical to release
2.0's; throughput that of release 1.1; the spares above, untouched by
repair.

Release 2.3
-----------

Release 2.3 adds ``CTRL[4]`` ``single_layer`` (the specification, section
Register map), which limits every occasion to rank 1 with one register
write, for a carrier whose receiver has dropped to one layer per user, and
takes ``STATUS`` bit 16 from the same register as bits [15:0]. Releases 1.0
to 2.2 take bit 16 from the scheduler's two score banks alone, so for one
cycle after a user is queued, before it is given a bank, a read can show
the user's bit without bit 16. Release 2.3 is made as a metal-only change on the release 2.2 layout: the same cells
in the same places, fill, power grid, pins and LEF; only signal wiring
changes, and every cell that the change uses is a spare of release 2.2.
The RTL, model and testbench changes are patches in ``eco/`` applied after
release 1.1's (``make single-layer-src``). The layout change starts from
release 2.2's final database as make rebuilds it and is made by
``flow/single_layer_eco.tcl`` in ``build/single_layer``
(``make single-layer-TARGET``, settings in ``flow/single_layer.mk``).
Releases 1.0 to 2.2 stay as they are.

The change in RTL
~~~~~~~~~~~~~~~~~

* ``tpmi_regs``: a register ``single_layer``, reset by the register
  block's reset tap and loaded with ``write_data[4]`` on a committed
  ``CTRL`` write with ``write_strb[0]``, exactly as ``carrier`` is; bit 4
  of the ``CTRL`` read value; an output ``cfg_single_layer``.
* ``tpmi_est_shape``: the limit captured at a port-0 sop becomes
  ``cfg_single_layer ? 1 : cfg_max_rank[user]``. The capture is the one
  2-bit selection by the sop's user in the shape stage, before the table
  holds it per user, so the bit is sampled at the port-0 sop like
  ``MODE(u)`` and nowhere else (review finding H2).
* ``tpmi_sched``: ``status_busy`` is the OR of the ``busy_users``
  register, no longer a register of its own loaded from the banks, so the
  counters' ``STATUS`` register takes bit 16 and bits [15:0] from one
  source at every edge (``eco/status_busy_rtl.patch``).

Connection points
~~~~~~~~~~~~~~~~~

Read from the release 2.2 netlist (``build/spare/8_final.v``). The ECO
script checks each net against the pin named here and stops if the start
layout is not release 2.2's.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Point
     - Net
     - What it is, and the pin that shows it
   * - reset (active low)
     - ``net1723``
     - The register block's reset tap, inverted and buffered, as it enters
       the data logic of ``carrier[1]`` (``_123026_/A1``), downstream of
       the buffers that the repair put on it
   * - write select
     - ``_054055_``
     - Committed ``CTRL`` write with strobe 0, at ``_123026_/B2`` of the
       same data logic
   * - write select, inverted
     - ``_054056_``
     - The same select inverted, at ``_123026_/A2``
   * - write data bit 4
     - ``_032708_``
     - ``write_data[4]`` as it reaches ``MODE(0).max_rank[0]``
       (``_135896_/B3``)
   * - ``CTRL`` read decode
     - ``_055031_``, ``_031834_``
     - The two terms that block ``carrier[1]``'s read-back
       (``_135103_/B2`` and ``B3``); the decode is their NOR. Synthesis
       merged the decode into the read multiplexer, so one spare NOR2
       rebuilds it.
   * - read value bit 4
     - ``_089506_``
     - The data input of ``s_axi_rdata[4]``, whose load enable is its
       clock gate, so the read value enters it directly
   * - limit bit 0, inverted
     - ``_089367_``
     - The selection of ``max_rank[user][0]`` before the inverter
       ``_154284_`` that drove ``u_shape.max_rank[0]``
   * - limit bit 1
     - ``net6497``
     - The selection of ``max_rank[user][1]`` after its two hold buffers,
       at the data input of ``u_shape.max_rank[1]``
   * - busy users, inverted
     - ``_001535_`` to ``_001550_``
     - QN of ``u_sched.busy_users[0]`` to ``[15]``, each read by the data
       gates of ``STATUS`` bit u and of the estimator's copy
   * - bank busy, inverted
     - ``_006950_``
     - QN of ``u_sched.status_busy`` at input A of ``_122666_``, the NOR
       with the counters' reset that loads ``STATUS`` bit 16

The shape registers load under their unit's clock gate, so the capture's
load multiplexer is the gate's enable and the two data inputs carry the
selection itself: the gate at use goes on those two nets.

Spares used
~~~~~~~~~~~

23 cells from three clusters, of 1,984. The register bit takes a flop of
``spare_c02`` (over the register block, clocked by its write gate, 21.7 um
from the shape registers); the gate at use takes ``spare_c03`` (over the
estimator, about 10 um from the shape registers), as the plan's section on
spare clusters gives. The OR of the busy users takes 15 gates of
``spare_c27``, whose corner lies within 4 um of the 16 ``busy_users``
registers and 3 um of ``_122666_``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Spare
     - Cell
     - Function
   * - ``spare_c02_dff0``
     - SDFHx1
     - ``single_layer``; QN gives its complement, which also stays the
       next flop's scan input. Clock, scan input and scan enable unchanged.
   * - ``spare_c02_inv0``
     - INVx1
     - ``single_layer`` from QN
   * - ``spare_c02_ao0``
     - AO22x1
     - Load multiplexer: ``select & data_4 | select_n & single_layer``
   * - ``spare_c02_ao1``
     - AO22x1
     - Reset term, as a 2-input AND (both pairs on the same inputs):
       ``reset_n & next``, into the flop's D
   * - ``spare_c02_nor0``
     - NOR2x1
     - ``CTRL`` read decode
   * - ``spare_c02_ao2``
     - AO22x1
     - ``ctrl & single_layer | read_4``, B2 left on the tie-high net, into
       ``s_axi_rdata[4]``
   * - ``spare_c03_nand0``
     - NAND2x1
     - ``limit[0] | single_layer`` as NAND of the inverted selection and QN
   * - ``spare_c03_ao0``
     - AO22x1
     - ``limit[1] & ~single_layer`` as AND of the selection and QN
   * - ``spare_c27_nand0`` to ``nand3``, ``aoi0``, ``aoi1``, ``oai0``,
       ``oai1``
     - NAND2x1, AOI22x1, OAI22x1
     - First level, eight NAND2s of two busy users' QN each, so each
       output is the OR of two users. An AOI22 is a NAND2 with B1 on the
       low tie, an OAI22 one with A2 and B2 on it.
   * - ``spare_c27_nor0`` to ``nor3``
     - NOR2x1
     - Second level: none of four users busy
   * - ``spare_c27_ao0`` to ``ao2``
     - AO22x1
     - AND2s with B1 on the low tie: none of eight, then none of the 16,
       into ``_122666_/A``

Every other input of the used cells stays on its tie net. The inverter
``_154284_`` keeps its place and drives nothing, and ``u_sched.status_busy``
keeps its place and its data logic and drives only its scan successor.
1,961 spares stay unused: the spare list of release 2.3
(``views/release_2_3/spares.txt``) names the 23 in use.

New timing paths
~~~~~~~~~~~~~~~~

Release 2.2 tied the used flop's data input, so no hold repair ever padded
a path into it, and a metal change can add no hold buffer (review finding
H1). The reset and write-select terms are therefore taken where they
enter ``carrier[1]``'s data logic, downstream of its hold repair, and not
from the reset tap's own output, which runs on the ungated trunk about
60 ps early at SS. Read on the release 2.2 database (``make
single-layer-new-paths PATHS_STAGE=start``, parasitics of sign-off's extraction) before
the cluster was chosen, at ``carrier[1]`` and ``MODE(0).max_rank[0]``,
whose clocks arrive with those of the candidate flops:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Path (func mode)
     - hold SS
     - hold FF
     - setup SS
     - setup FF
   * - reset tap through ``net1723`` to ``carrier[1]``
     - +184.1
     - +90.9
     - +1371.6
     - +1494.7
   * - select through ``_054055_`` to ``carrier[1]``
     - +170.9
     - +79.7
     - +1277.6
     - +1453.4
   * - select through ``_054056_`` to ``carrier[1]``
     - +199.8
     - +92.4
     - +1277.6
     - +1453.4
   * - ``write_data[4]`` through ``_032708_`` to ``max_rank[0][0]``
     - +124.9
     - +64.3
     - +1432.2
     - +1522.0
   * - limit bit 0 through ``_089367_`` to ``u_shape.max_rank[0]``
     - +79.9
     - +35.5
     - +388.6
     - +587.5
   * - limit bit 1 through ``net6497`` to ``u_shape.max_rank[1]``
     - +120.8
     - +56.2
     - +358.7
     - +569.8

Slacks in ps, at the grade's 833.3 ps; the register block's paths end on
``axi_clk`` (1,666.6 ps). The clock of ``spare_c02_dff0`` arrives within 0.7 ps of
``carrier[1]``'s at SS (237.5 to 250.3 ps) and at FF (141.5 to 147.9 ps),
and the used paths add two gates and their wire, so the hold slack into
the used flop is at least that of ``carrier[1]``'s own: the cluster's hold
buffers have nothing to cover, and none is used. The new path from the
flop's QN to the shape registers is launched by the ``axi_clk`` write gate
and captured on ``core_clk``, one 833.3 ps period later; its capture clock
arrives 6 to 16 ps after the launch, which the clock-to-output and the
gate cover. In shift mode ``scan_en`` selects every scan input, so the new
data paths are not timed there; the flop's scan hop keeps its release 2.2
path with two more loads on QN. The open timer passes no clock through a
clock gate whose test enable is held at 1, so ``make new-paths`` reads no
clock arrival in shift mode, and sign-off alone times that mode.

For ``STATUS`` bit 16 the new paths run from the 16 ``busy_users``
registers through four gate levels to ``STATUS`` bit 16, both on
``core_clk``, and the 16 QN nets each gain one load. Read on the release
2.2 database in the same way (slacks in ps, func mode):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Path
     - hold SS
     - hold FF
     - setup SS
     - setup FF
   * - from ``busy_users``, every end
     - +50.8
     - +18.2
     - +634.2
     - +719.1
   * - into ``STATUS`` bit 16
     - +71.4
     - +32.3
     - +585.3
     - +683.0

The least hold from the busy-user registers is that of their own scan hop
at SS and of the estimator's copy at FF, which a further load on QN only
delays. The clock of ``STATUS`` bit 16 arrives within 2.3 ps of the
busy-user registers' at SS (234.4 to 250.3 ps) and FF (136.6 to 144.7 ps),
so the new paths, four gates longer than the release 2.2 path from
``u_sched.status_busy``, hold at least as well, and the 500 ps of setup
slack covers the four gates and their wire. No hold buffer is
needed. In shift mode ``scan_en`` selects every scan input.

The slacks of the new paths on the release 2.3 layout are in the run
record of release 2.3 (section Targets of the README names it).

Layers
~~~~~~

A metal-only change on release 2.2 may use M1 to M7 and the vias V1 to V6:
the router reaches the cells' pins on M1, as every signal net of release
2.2 does (326,466 M1 segments in its nets), so M1 is not held. It may not
change a cell, a place, the fill, the ports, the pins or the outline, or
any shape on V7, M8, V8 or M9, and it may not change the supply nets'
special wiring on any layer, since the followpin rails lie on M1 and the
via stacks to the straps on V1 to V6. Sign-off's ``[frozen]`` table keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` and the
layers V7, M8, V8 and M9 against the release 2.2 layout (review finding
H4). Two own checks cover the rest: ``make single-layer-check-supply``
compares the supply wiring shape for shape on every layer, and ``make
single-layer-check-held-layers`` XORs the two GDS files on every
front-end and local-interconnect layer and on V7 to M9.

Routing the change
~~~~~~~~~~~~~~~~~~

The detailed router moves the wires of other nets to make way and touched
3,224 nets when it was simply run again after the edit. The ECO script
therefore holds every other net as a special net while it routes, which
the router leaves as it stands, and lets them go afterwards; a check of
the whole layout then finds no marker and no open. Only the 56 nets whose
pins the change rewires are routed again, which bounds sign-off's
``nets_rerouted`` figure at 56: 22 for ``single_layer`` and 34 for
``STATUS`` bit 16 (the 16 busy-user nets, 15 new nets, ``_006950_`` and
the two tie nets of ``spare_c27``).

Unit interfaces
---------------

These are the interfaces between units inside ``tpmi``. Each channel is
valid/ready unless called a pulse or a level.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - From, to
     - Content
   * - chain to ``est``
     - The west stage's registered SRS word (valid, sop, eop, carrier,
       user, rxport, RE), no ready
   * - ``est`` to ``chbuf``
     - Write: valid, rxport, address {user, group}, 128-bit word; no ready,
       writes always go first
   * - ``est`` to ``sched``
     - Pulse with the user of a complete occasion; level of each user's
       captured parameters (groups, coherence, noise, carrier, and
       *(release 1.1)* the rank limit)
   * - ``sched`` to ``score``
     - *(Release 1.1)* Level: the rank limit of each bank
   * - ``sched`` to ``est``
     - Level: users queued or being scored
   * - ``est`` to ``regs``
     - Pulses: run dropped, occasion discarded
   * - ``sched`` to ``chbuf`` to ``gram``
     - Read request {user, group} with its context; 512-bit word with its
       context
   * - ``gram`` to ``proj``
     - G (4 diagonal, 6 complex entries) with the context
   * - ``proj`` to ``eng``
     - Candidate index, rank, s, A, noise, context; offered to every engine
   * - ``eng`` to ``score``
     - Candidate index, score Q, context
   * - ``score`` to ``sched``
     - Pulse: bank free; pulse: report queued
   * - ``score`` to chain
     - Local report word, valid/ready at the east stage

The context of a group holds the user, group index, last-group flag, bank,
coherence, noise and carrier.
