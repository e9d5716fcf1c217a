Ports and registers
===================

This page tells you what Faience-TPMI shows at its ports and registers, and
what happens where two requests meet on one address or resource. The data
path and its arithmetic are in the plan (plan.rst).

This page describes release 2.3. What release 1.1 added to release 1.0 is
marked *(release 1.1)*: the ``max_rank`` field of ``MODE(u)`` and the rank
limit that it sets. In release 1.0 those bits read 0 and every rank of the
user's subset may be reported. What release 2.3 added is marked
*(release 2.3)*: the ``single_layer`` bit of ``CTRL``, which limits every
occasion to rank 1. In releases 1.1 to 2.2 that bit reads 0 and writes to it
are ignored. Releases 2.0, 2.1 and 2.2 have release 1.1's ports and
registers, and everything else is the same in all releases. All times are counted in
edges of the named clock, and edge E of a reset is the edge that first samples
the reset pin low, edge R the edge that first samples it high again.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 8 50

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     -
     - south
     - Data path clock, 1.0 GHz
   * - ``axi_clk``
     - in
     -
     - south
     - AXI4-Lite clock, 500 MHz, rising edges on every second ``core_clk``
       rising edge
   * - ``core_rst_n``
     - in
     - core
     - south
     - Synchronous reset of the ``core_clk`` domain, active low
   * - ``axi_rst_n``
     - in
     - axi
     - south
     - Synchronous reset of the ``axi_clk`` domain, active low
   * - ``srs_in_valid``, ``srs_in_sop``, ``srs_in_eop``
     - in
     - core
     - west
     - One received RE per cycle while valid, first and last RE of a run
   * - ``srs_in_carrier[2:0]``, ``srs_in_user[3:0]``, ``srs_in_rxport[1:0]``
     - in
     - core
     - west
     - Tags of the RE
   * - ``srs_in_re[31:0]``
     - in
     - core
     - west
     - I in [15:0], Q in [31:16], two's complement
   * - ``srs_out_*``
     - out
     - core
     - east
     - The SRS stream, 3 cycles later, each pin at its ``srs_in_*`` partner's
       offset
   * - ``rpt_in_valid``, ``rpt_in_data[63:0]``, ``rpt_in_ready``
     - in, in, out
     - core
     - west
     - Report chain from the western neighbour
   * - ``rpt_out_valid``, ``rpt_out_data[63:0]``, ``rpt_out_ready``
     - out, out, in
     - core
     - east
     - Report chain to the eastern neighbour, each pin at its partner's offset
   * - ``s_axi_*``
     - both
     - axi
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - both
     - south
     - Scan shift enable and chains; ``scan_out`` is tied low in the RTL and
       driven by the chains after stitching

Every output is driven by a register. Every input is registered in the first
stage behind its pin.

SRS stream
----------

The SRS stream carries received sounding REs of up to eight carriers. It has
no back-pressure: each copy samples the stream every cycle and forwards it
unchanged to its east neighbour. A word sampled at edge k leaves on
``srs_out_*`` after edge k+2, so the neighbour samples it at edge k+3.
Every ``srs_out_*`` pin other than ``srs_out_valid``, ``srs_out_sop`` and
``srs_out_eop`` among them, holds its last value while ``srs_out_valid`` is
0.

A run is the REs of one (user, receive port) pair in one SRS symbol, in
ascending comb order. ``srs_in_sop`` marks its first RE and ``srs_in_eop`` its
last; a run of one RE has both. Within one carrier, the REs of a run arrive
without REs of other runs of that carrier between them. REs of other
carriers may come in between.

The block uses only the REs whose carrier equals the present value of
``CTRL.carrier``: a word sampled at edge k is filtered with ``CTRL.carrier``
as held just before edge k+1. The carrier captured at an occasion's port-0 sop goes only
into its report. Only the sop word's user and receive-port tags are looked
at, and the later words of a run belong to it whatever their tags. A run is
used when the user is enabled at its port-0 sop and its RE count equals
``groups`` times ``res_per_group`` of that user. A run is dropped, and
``RUN_DROPS`` counts it once, in each of these cases:

* its eop comes before the expected count (short);
* an RE past the expected count arrives, even one that carries the eop
  (long);
* a sop of the same carrier arrives while it is open (no eop); the new sop
  then starts a run of its own;
* an eop arrives while no run is open (no sop); REs without sop while no
  run is open are ignored;
* it does not continue its user's open occasion, as described below.

After a run is dropped or ignored, its words up to its eop or the next sop
are ignored and counted nowhere, so its eop is not a second drop. An eop
with no run open also discards the open occasion of the user in its tags.

Occasions
---------

An occasion is the four runs of one user, in receive-port order 0, 1, 2, 3.

* A port-0 sop discards the user's open occasion, if there is one,
  whether the user is enabled or not. If the user is enabled, the sop then
  opens a new occasion: the user's parameters and ``CTRL.carrier`` (and
  *(release 2.3)* ``CTRL.single_layer``) are captured at that sop, and the occasion keeps them until its report,
  whatever is written to the registers meanwhile.
* A sop for receive port k (1 to 3) continues the user's occasion only if it
  is open and its run for port k-1 has ended correctly. Any other sop for
  port k is dropped, and it discards an open occasion of that user.
* A dropped run discards its user's open occasion.
* The occasion is complete when its port-3 run ends correctly. The user is
  then queued for scoring, and counts as queued from that eop on, although
  ``STATUS`` shows it some 20 to 40 cycles later.
* A port-0 sop of an enabled user that is queued or being scored drops
  that run and the occasion that it would open. A disabled user's port-0
  sop is ignored and not counted, as elsewhere.
* A user is queued or being scored until its report enters the two-entry
  report queue. ``REPORTS`` counts the report and ``STATUS`` clears the
  user's bit two edges later. With ``rpt_out_ready`` at 1 and no upstream
  word waiting, a port-0 sop of that user sampled two edges before the edge
  at which its report is transferred on ``rpt_out``, or later, opens an
  occasion, and one sampled three edges before is dropped. With ``rpt_out``
  stalled and the queue full, the user stays queued.

``OCC_DROPS`` counts each discarded occasion once. A port-0 run that is
dropped, for any reason, counts once in ``RUN_DROPS`` and once in
``OCC_DROPS``, because its sop opened the occasion. The user enable is looked at only at sops of a user with no
open occasion: there the runs of a disabled user are ignored and not
counted, while a port-1 to port-3 sop of an enabled user is dropped and
counted. An open occasion goes on after its user is disabled.

Because only a port-0 sop opens an occasion, enabling a user or releasing a
reset between the runs of one SRS occasion cannot mix two occasions in one
H: the runs for ports 1 to 3 that follow are dropped, and the next port-0 sop
starts a clean occasion.

The channel buffer words of a user that is queued or being scored are never
written, so H stays that of the scored occasion.

Report chain
------------

Reports leave on a valid/ready chain that passes through every copy. A word
is transferred at an edge where valid and ready are both 1. ``rpt_in_ready``
and ``rpt_out_valid`` are registers. The chain holds two-entry skid buffers
at the west pin, the centre and the east pin. An upstream word accepted at
edge k leaves on ``rpt_out_*`` after edge k+2, so it is available for
transfer at edge k+3, when no stage is stalled by ``rpt_out_ready``.
Once ``rpt_out_valid`` is 1, it and ``rpt_out_data`` hold until the word is
transferred.

Upstream words have strict priority at the east stage. A local report
enters the east stage only in a cycle in which no upstream word is offered
to it, so a local report never delays an upstream word. Words keep their
order within each source; the order between an upstream word and a local
report that wait together is upstream first. Each stage passes one word a
cycle while it is not stalled. Under a stall, the local reports that have
entered the east stage (at most two) leave before the upstream words
behind them.

Report word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [2:0]
     - carrier
     - Carrier captured at the occasion's port-0 sop
   * - [6:3]
     - user
     - User index
   * - [8:7]
     - rank_m1
     - Selected rank minus 1; *(release 1.1)* at most the occasion's
       ``max_rank`` minus 1 when ``max_rank`` is not 0; *(release 2.3)* 0
       when the occasion captured ``single_layer`` at 1
   * - [13:9]
     - tpmi
     - Selected TPMI within its rank
   * - [19:14]
     - index
     - Candidate index 0 to 61
   * - [38:20]
     - score
     - Sum of the candidate's scores over layers and groups, unsigned, in
       units of 1/256 bit per second per hertz
   * - [42:39]
     - groups_m1
     - Number of groups of the occasion minus 1
   * - [44:43]
     - coherence
     - ``MODE(u).coherence`` as captured at the port-0 sop (3 stays 3)
   * - [63:45]
     - zero
     - Always 0

Register map
------------

Every register is 32 bits wide and sits at a word address, and address
bits [1:0] are ignored. Writes with
``s_axi_wstrb`` other than 4'b1111 write only the strobed bytes. Reads of
addresses that hold no register return 0, and writes to them are ignored.
Every response is OKAY. Registers keep only their named fields, and other
bits read 0. ``CLEAR`` acts when byte 0 is strobed and bit 0 is 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x54504D49
   * - 0x004
     - ``CTRL``
     - RW
     - [2:0] carrier, reset 0; [4] single_layer *(release 2.3)*, reset 0
   * - 0x008
     - ``USER_EN``
     - RW
     - [15:0] enable of each user, reset 0
   * - 0x00C
     - ``CLEAR``
     - W
     - Writing 1 to bit 0 clears ``RUN_DROPS``, ``OCC_DROPS`` and
       ``REPORTS``; reads 0
   * - 0x010
     - ``RUN_DROPS``
     - R
     - [15:0] dropped runs, wraps
   * - 0x014
     - ``OCC_DROPS``
     - R
     - [15:0] discarded occasions, wraps
   * - 0x018
     - ``REPORTS``
     - R
     - [15:0] reports queued, wraps
   * - 0x01C
     - ``STATUS``
     - R
     - [15:0] users queued or being scored, [16] any of them set
   * - 0x100 + 0x20 u
     - ``ZC(u)``
     - RW
     - [10:0] root q, [26:16] length N_ZC
   * - 0x104 + 0x20 u
     - ``ZC_RECIP(u)``
     - RW
     - [23:0] round(2^24 / N_ZC)
   * - 0x108 + 0x20 u
     - ``SHAPE(u)``
     - RW
     - [3:0] base cyclic shift n_cs, [8] comb (0: comb 2, 1: comb 4),
       [19:16] groups minus 1, [31:24] REs per group
   * - 0x10C + 0x20 u
     - ``NOISE(u)``
     - RW
     - [23:0] noise variance, in LSBs of the Gram entries
   * - 0x110 + 0x20 u
     - ``MODE(u)``
     - RW
     - [1:0] coherence: 0 non-coherent (12 candidates), 1 partial (32),
       2 and 3 full (62); [5:4] max_rank *(release 1.1)*: 0 every rank,
       1, 2 or 3 ranks up to that value; reset 0

*(Release 1.1)* ``max_rank`` limits the rank that the user's report may
give, as maxRank of PUSCH-Config does (3GPP TS 38.331; the TPMI comes from
the subset that both the codebook subset and the maximum rank allow, TS
38.214, clause 6.1.1.1). It is captured with the user's other parameters at
the occasion's port-0 sop and kept until that occasion's report. Every
candidate of the coherence subset is still scored, so the pace and the
report latency do not depend on the limit. The report gives the candidate of
largest sum among those of the coherence subset whose rank is at most the
limit, that is candidate indices below 28, 50 and 57 for limits 1, 2 and 3
(all 62 for limit 0), the lowest index on ties. The report word keeps its
fields; its score is the chosen candidate's sum. Bits [3:2] and [31:6] of
``MODE(u)`` read 0.

*(Release 2.3)* ``CTRL.single_layer`` limits every user to rank 1 at once,
for a carrier whose receiver has dropped to one layer per user. Like
``carrier``, it is written only when ``s_axi_wstrb[0]`` is 1, and a write
with ``s_axi_wstrb[0]`` at 0 leaves it. ``CTRL`` reads
``{27'd0, single_layer, 1'b0, carrier}``. An occasion captures a rank limit
at its port-0 sop: 1 if ``single_layer`` is 1 at that capture, and the
user's ``MODE(u).max_rank`` otherwise. The captured limit then acts exactly
as a ``max_rank`` of the same value: every candidate is still scored, and
the report gives the largest sum among candidates of rank 1 (indices below
28), the lowest index on ties. With ``single_layer`` at 0 every report is
that of release 1.1. The occasion keeps its limit until its report, so a
write applies from the next port-0 sop, and an occasion in flight keeps the
limit that it captured.

A write lands in its register at the ``axi_clk`` edge at which
``s_axi_bvalid`` rises, one ``axi_clk`` edge after the later of its address
and data handshakes. A port-0 sop sampled at ``core_clk`` edge S is captured
two edges later, at edge S+2, with the register values held just before that
edge. A write of ``CTRL.single_layer`` that lands at ``core_clk`` edge S+1 or
earlier therefore applies to the occasion that the sop opens, and one that
lands at edge S+2 or later does not. The same holds for a write of
``MODE(u)``. The enable is looked at at edge S+3, with ``USER_EN`` as held
just before that edge, so a ``USER_EN`` write that lands at edge S+2 or
earlier applies to the sop. ``CTRL.carrier`` filters the sop word itself,
at the edge that samples it, as given under SRS stream.

The user registers of user u (0 to 15) reset to 0. Software keeps each
user's fields in their legal ranges: q from 1 to N_ZC - 1, N_ZC from 11 to
2047, n_cs below 4 on comb 2 and below 6 on comb 4, REs per group from 8 to
255. Other values give defined but meaningless results. The n_cs limit is
half of n_cs_max, because from there on 3GPP TS 38.211, clause 6.4.1.4.3,
moves UE ports 1 and 3 of a four-port SRS to the other comb offset, where
the 4-point transform can't separate them.

The core counters and status are kept on ``core_clk`` and read by the AXI
side as levels. ``RUN_DROPS`` and ``OCC_DROPS`` count a drop at ``core_clk``
edge S+5, where edge S samples the word that shows it, for every kind of
drop. ``REPORTS`` counts a report at the edge at which its user leaves
``STATUS``. A write of ``CLEAR`` is seen by the core as one event, since its
strobe lasts two ``core_clk`` cycles and the core takes its rising edge. A
``CLEAR`` that lands at ``core_clk`` edge L acts at edge L+2, where the three
counters load 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI write and AXI read of one register
     - A read takes a register's value as it stands just before the
       ``axi_clk`` edge at which ``s_axi_rvalid`` rises, one edge after its
       address handshake, so a write that lands at that edge is not seen.
       It takes the counters and ``STATUS`` at its address handshake.
   * - AXI write of a user's parameters during one of its occasions
     - The occasion keeps the values captured at its port-0 sop; the new
       values apply from the next port-0 sop.
   * - *(Release 1.1)* AXI write of ``MODE(u)`` that changes ``max_rank``
       between the runs of an occasion, or while the user is queued or
       being scored
     - The occasion keeps the limit captured at its port-0 sop, and its
       report is within that limit. The register reads the new value at
       once; the new limit applies from the user's next port-0 sop.
   * - *(Release 1.1)* AXI write of ``MODE(u)`` at the edge of the user's
       port-0 sop
     - As for any parameter: the sop captures the value from before the
       write. The capture is at ``core_clk`` edge S+2 for a sop sampled at
       edge S, as given under ``CTRL.single_layer``.
   * - *(Release 2.3)* AXI write of ``CTRL.single_layer`` during an
       occasion
     - The occasion keeps the limit captured at its port-0 sop, and its
       report is within that limit. ``CTRL`` reads the new value at once;
       the new value applies from the next port-0 sop of each user.
   * - *(Release 2.3)* ``CTRL`` write and a port-0 sop at the same
       ``core_clk`` edge
     - The write lands at an ``axi_clk`` edge, which is also a ``core_clk``
       edge. If it lands at the edge S that samples the sop, or at edge S+1,
       the occasion captures the new ``single_layer`` at edge S+2. If it
       lands at edge S+2, the edge of the capture itself, the occasion
       captures the value from before the write, and the new value applies
       from the next port-0 sop.
   * - AXI write of ``USER_EN`` during an occasion
     - No effect on the open occasion; the enable is looked at only at
       port-0 sops.
   * - ``CLEAR`` at the edge where a counter counts an event
     - The counter reads 0 after that edge; the event is lost.
   * - Counter events at ``core_clk`` edges between two ``axi_clk`` edges
     - Each event counts once; the AXI side reads the counter as a level.
   * - Channel-buffer write and the scheduler's combined read
     - The write goes first. The read waits while any of the four memories
       is written; the words read never belong to a user being written.
   * - Two engine results in one cycle
     - The scorer takes the engine of lower index first; the other waits.
   * - Scorer read-modify-write of one candidate
     - A result for a candidate whose earlier sum is still being written
       waits until that write is done, so every group adds once.
   * - A complete occasion for a user that is being scored
     - Cannot arise: its port-0 sop was dropped and counted.
   * - Local report and upstream word
     - The upstream word goes first, with no added cycle.
   * - Two users complete at the same time
     - Users are scored lowest index first among those queued.
   * - *(Release 1.1)* The two score banks hold users of different limits,
       one being scanned while the other's groups are summed
     - Each bank keeps the limit of the user that it holds until its scan
       is done, so each report is within its own occasion's limit. A third
       user waits for a free bank, as in release 1.0.

Resets
------

``core_rst_n`` and ``axi_rst_n`` each pass a register at the pin and a
second register, and each unit takes them through a tap register of its own,
so the registers of a domain reset at edge E+3 and leave reset at edge R+3
of their clock. Hold a reset low for at least 4 edges of its clock. An
output that is defined after edge E+3 is first sampled with that value at
edge E+4, and after power-up it can hold any value before then.

``core_rst_n`` alone:

* ``srs_out_valid``, ``rpt_out_valid`` and ``rpt_in_ready`` are 0 after edge
  E+3 and up to edge R+3, and may be 1 after it.
* An SRS word sampled at edge E or earlier is forwarded. Words sampled from
  edge E+1 up to edge R+2 are neither used nor forwarded. Words sampled from
  edge R+3 on are handled normally, so a sop sampled at R+3 starts a run.
* A report word accepted from edge E+1 on that has not left by edge E+3 is
  lost. The first report word can be accepted at edge R+4.
* Every core register returns to its reset value: occasions, queue, scoring,
  counters and status. *(Release 2.3)* ``CTRL.single_layer`` is an AXI
  register and keeps its value, so occasions opened after the reset capture
  it as before. The channel buffer and score memories are not
  cleared; status bits decide whether their contents are used.
* The AXI port stays in service. Core counters and ``STATUS`` read 0 while
  the core is in reset.

``axi_rst_n`` alone:

* Every ``s_axi_*ready`` and ``s_axi_*valid`` output is 0 after ``axi_clk``
  edge E+3 and up to edge R+3. The first address or data handshake can
  happen at edge R+4. A transfer that was accepted before edge E+3 and not
  answered is lost.
* Every register returns to its reset value, so every user is disabled,
  *(release 1.1)* every ``max_rank`` is 0 and *(release 2.3)*
  ``CTRL.single_layer`` is 0.
* Work already started in the core finishes with the parameters and carrier
  captured at its occasion's port-0 sop, *(release 1.1)* the rank limit
  among them; *(release 2.3)* an occasion that captured a limit of 1 from
  ``single_layer`` keeps it. No new occasion opens while every
  user is disabled. The carrier filter uses the present ``CTRL.carrier``,
  which is now 0, so an open occasion of another carrier gets no more runs
  and is discarded at its user's next port-0 sop.

Because both chains pass through every copy, drive ``core_rst_n`` of the
eight copies in a row from one source, so that they enter and leave reset
together.
