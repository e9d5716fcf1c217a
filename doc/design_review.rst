Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. Each finding below came with a failing case, and the plan was changed as
stated. A second reading of the plan added S1 to S3. The last column names
the test or run that covers the finding. A review of the release 1.1 plan
added E1 to E3, and a review of the release 2.0 plan D1 to D5, a review of the release 2.1 plan F1 to F5, a review of the release 2.2 plan G1 to G4, and a review of the release 2.3 plan H1 to H4. Bench runs are the ``+test=`` runs
of ``tb/tpmi_tb.sv``, model tests are under ``model/tests``, and unit tests
under ``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - blocker
     - With a base cyclic shift of 1 on comb 4, a reference built from root
       and length alone leaves a ramp of 1/12 turn per RE, so every 4-RE
       block turns by 120 degrees and each group sums to zero.
     - The reference includes the base cyclic shift as a phase per comb RE,
       in the RTL and in the model.
     - Bench run ``subsets`` (several n_cs on comb 2 and comb 4, estimates
       bit-exact); model test of the n_cs = 1 case
   * - R2
     - blocker
     - An idle estimator whose gate sits at the clock root loses the first
       RE of a run, because the RE leaves the west register before the gate
       passes an edge.
     - The estimator takes the stream through two ungated stages, and its
       gate opens from the west stage's valid.
     - Bench runs start every run from an idle block; the first RE's
       estimate is checked bit-exact
   * - R3
     - blocker
     - With ``axi_rst_n`` held low and the AXI side idle, the register write
       gate never opens, so the registers never reset. An engine gate that
       closes before a deeper reset tap acts leaves valid bits set.
     - Every gate is forced open while its unit's reset tap is asserted and
       one cycle after. Valid and control bits are clocked by the unit gate.
     - Bench runs ``reset_core`` and ``reset_axi``, idle and in mid-traffic;
       the four-state check of control outputs after reset
   * - R4
     - blocker
     - At 200 x 100 um with the keep-outs, the SRAM pairs take 99 of 200 um,
       which leaves 67% density and 21 um of width for the engines.
     - Utilization is counted as sign-off counts it, about 220 x 110 um, and
       the engines may reach into the south band.
     - Floorplan check in CI (utilization, keep-outs); placement density at
       the first placement
   * - R5
     - major
     - With round-robin merging, a local report and an upstream word in the
       same cycle delay the upstream word to 4 cycles, and to 5 after two
       copies.
     - Upstream words have strict priority, and local reports take only
       empty slots.
     - Bench run ``chain`` with colliding reports, latency asserted at 3
   * - R6
     - major
     - At 320 cycles a group, 16 groups fill 5,120 cycles, and the scan,
       queue and east stage add about 66 more.
     - Each unit is budgeted at 300 cycles a group, and the figures are
       report intervals, with the latency as a figure of its own.
     - Bench run ``workload``, its FIGURE lines and the sign-off goals
   * - R7
     - major
     - A one-cycle drop event between two ``axi_clk`` edges is missed by a
       counter on ``axi_clk``.
     - Counters and sticky status live on ``core_clk`` and are read as
       levels. The CLEAR write is edge-detected in the core.
     - Bench run ``malformed`` with drops on both ``axi_clk`` phases;
       ``axi`` with CLEAR
   * - R8
     - major
     - A reset of one copy during another carrier's run leaves a hole in the
       downstream run, and upstream reports in the skid buffers are lost.
     - ``core_rst_n`` is common to the row. Port behaviour is stated in
       edges from the sampling edge. Runs are length-checked.
     - Bench run ``reset_core`` edge by edge; ``malformed`` (short, long, no
       sop, no eop)
   * - R9
     - major
     - Ports 0 and 1 of a user dropped while it is scored and ports 2 and 3
       kept, or a new root written between two runs, mix two occasions or
       two parameter sets in one H.
     - Parameters and carrier are captured per occasion, a drop drops the
       whole occasion, and a busy user's port-0 sop is dropped.
     - Bench run ``malformed`` (occasion during scoring, parameter write
       between runs)
   * - R10
     - major
     - Noise variance 0 with a rank-1 channel and a rank-4 candidate gives
       a pivot of zero or less, with no defined reciprocal or SINR.
     - Pivots are clamped to the noise term and to 1 LSB, a noise of 0
       counts as 1 LSB, and the SINR saturates before the table.
     - Model tests; bench run ``limits``; engine unit test edge cases
   * - R11
     - major
     - A 16 x 16 multiply in one stage needs about 1,000 ps at SS against
       970 ps.
     - Every multiply of 16 bits or more takes two stages (``tpmi_mult``).
     - Placed timing at SS in the first placement; SLVT share counted
   * - R12
     - major
     - Insertion at the far corners through a root gate, trunk repeaters,
       a bank gate and leaves reaches 328 to 375 ps at SS.
     - Unit gates stand at their units on a balanced trunk.
     - The clock script on the routed design, every corner
   * - R13
     - major
     - Rails between M9 straps 50 um apart drop about 1.5%, and a single-cut
       stack adds 0.7%.
     - Straps at a pitch of 30 um or less with multi-cut stacks (built at
       12.96 um, in VSS and VDD pairs, with four-cut arrays).
     - Sign-off ir, with its figure in runs/
   * - R14
     - major
     - Counting 49,500 logic cells as the size leaves out about 5,500 hold,
       tree and repair cells.
     - The placed count after scan, tree and repair sets ``N_ENG``.
     - Cell counts at synthesis and placement in runs/
   * - S1
     - major
     - A user enabled, or the core released from reset, between the runs of
       one SRS occasion: ports 2 and 3 of occasion A opened an occasion that
       ports 0 and 1 of occasion B completed, so H mixed two occasions.
     - Runs are taken in port order 0 to 3, only a port-0 sop opens an
       occasion, and any other sop closes it until the next port-0 sop.
     - Bench run ``malformed`` (enable between runs); ``reset_core``
       (release between runs); model tests
   * - S2
     - major
     - A full-band SRS in 16 groups has 51 REs a group at comb 4 and 102 at
       comb 2, so 4-RE blocks cross group boundaries, and the plan left
       open whether blocks restart, drop REs or continue.
     - Blocks run continuously from the sop, a block belongs to the group of
       its first RE, and the average divides by the blocks accumulated.
     - Bench run ``subsets`` with 51 and 102 REs a group; model tests;
       estimator unit test
   * - S3
     - major
     - The codebook scales W^H G W by 1/4, 1/8, 1/12 or 1/16. With
       G = 4 sigma^2 I and only the 0, +-1, +-j entries applied, rank 4 TPMI
       3 wins over TPMI 0, where both should score 4 and TPMI 0 win the tie.
     - The projection works with unscaled entries and passes the scale s
       with each candidate, and the engine uses s sigma^2 as its noise term.
     - Model test of the G = 4 sigma^2 I case; engine unit test over every
       scale; bench run ``limits``
   * - E1
     - major
     - The release 1.1 sign-off configuration included the release 1.0
       limits file: a configuration must include the locked limits file of
       its own name, so the lock check failed on every run, and including
       both files set each limit twice.
     - ``signoff/tpmi_max_rank.toml`` includes the locked
       ``signoff/tpmi_max_rank.limits.toml`` alone, whose limits equal
       release 1.0's.
     - The lock check of the release 1.1 configuration, which passes in
       the whole runs of run 015
   * - E2
     - major
     - The limit carried in the engines' context like the coherence: the
       context grows from 39 to 41 bits, so the engines' metadata flops,
       named by flat index, are rewired by name in both engines, on the
       release's tightest setup and hold paths, and about 134 flops are
       added.
     - The context, Gram, projection and engines are not changed. The
       scheduler holds a limit per score bank and passes it to the scan as
       a registered level, valid until the scan frees the bank. The patch
       adds 72 flops (plan, Release 1.1).
     - The frozen check and its figures in the release run, run 015 (428
       cells added, 72 of them flops, 44 removed, none resized or moved,
       1,048 nets routed again);
       bench run ``rank_traffic`` with both banks holding users of
       different limits; model tests
   * - E3
     - minor
     - ``MODE(3)`` = 0x11 (partial, limit 1) with the best candidate at
       index 30: the interface page said ``MODE`` reads back 0x1 and the
       scan picks 30, while the release 1.1 macro reads 0x11 and reports
       the best of indices 0 to 27, so a testbench written from the
       documents fails.
     - The interface page and the plan are edited in place and mark what
       is from release 1.1; the patches in ``eco/`` hold the RTL, model
       and testbench changes.
     - Bench runs ``rank_choice`` and ``rank_traffic`` and the ``MODE``
       reads of run ``axi``, written from the edited interface page
   * - D1
     - major
     - The second arrangement to compare, the four SRAMs turned in a north
       band: turned, each SRAM is 84 um wide, so four need 348 um with
       keep-outs in a 260 um core, and even three take the whole width.
     - The plan compares arrangements that fit: the release 1.0 columns,
       and the SRAMs turned at most two side by side, here a 2 x 2 block
       flush north with the pins of both rows facing a channel. The
       floorplan check holds the chosen orientations (N FN N FN, back to
       back, flush north).
     - The placed and globally routed trials of both arrangements in run
       016; ``make dense-check-floorplan`` on the placed design, in CI
   * - D2
     - major
     - Routing demand scaled by the die ratio (1.09): the macros and
       keep-outs (about 9,490 um2) do not shrink, so the area for standard
       cells falls from 31,353 to 24,314 um2, demand rises 1.13 times, and
       across an SRAM pair of the release 1.0 arrangement 1.16 times.
     - The plan reads release 1.0's global-route usage by layer and its
       tightest region, scales them by the area left to standard cells and
       at the SRAM-pair cuts, and sets a pass line for the trials: no
       overflow against the derated capacity.
     - Global-route usage by layer, overflow and tightest region of
       release 1.0 and of every trial in run 016 (plan, Release 2.0)
   * - D3
     - major
     - The statement's outline starts at 54% utilization and the floorplan
       check holds 54% within 2 points, while 35,000 um2 forces a start
       of about 66%, so a plan that claims every release 1.0 item at the
       new outline contradicts itself.
     - The 54% start stays the outline specification of release 1.0.
       Release 2.0 states its own start, 65%, and its floorplan check
       holds that figure and the 35,000 um2 bound; every target of the
       statement's list still holds.
     - ``make dense-check-floorplan`` (65.7% at placement, 34,699.4 um2),
       in CI; its test fails the 54% floorplan against the dense start and
       a die bound below it; ``make check-floorplan`` of release 1.0
       unchanged
   * - D4
     - minor
     - Height below the SRAM columns: release 1.0's 57 um is 143.10 - 84 -
       2 um of keep-out, the same count in a 130 um core gives 44 um, not
       46, and the south band loses about 30% of its area while its logic
       stays.
     - The plan quotes 44 um and budgets the south band's logic against
       its area.
     - South-band density of each trial in run 016 (44.1 um and 68.0% at
       the chosen outline, against 53.1 um and 54.7% in release 1.0)
   * - D5
     - minor
     - The plan quoted 99,680 placed cells for release 1.0, which is
       release 1.1's count (run 015); release 1.0 has 99,296 (run 013).
     - Both counts are quoted with their release.
     - None needed
   * - F1
     - major
     - The repair guard at the macro clock pins, 655 ps, is a 1 GHz
       figure: at 833.3 ps a macro input with about 496 ps of real slack
       reads -159 ps, worse than the engines, so hold repair pads no macro
       input and the SRAMs' FF hold misses.
     - Release 2.1 sets its own guard, 488 ps, the same 315 ps of setup
       path, in ``flow/fast.mk``; release 1.0's settings stay.
     - The trial's failing endpoints by unit, none at a macro input (run
       019); ``check-macro-hold`` at 5 ps on the grade's layout, in
       ``make signoff``
   * - F2
     - major
     - ``core_clk`` at 833.3 ps with ``axi_clk`` at 1,666.7 ps is not
       exactly 2:1, so the timer finds no common period and times every
       path from ``core_clk`` to ``axi_clk`` with 0.1 ps.
     - The constraints give ``axi_clk`` exactly twice ``core_clk``
       (833.3 and 1,666.6 ps); the plan's table says 1,666.6 ps.
     - Sign-off timing of the paths between the clocks, with one shown in
       the run record (run 020)
   * - F3
     - major
     - The outline has about one point of routing room (release 2.0's 66%
       trial overflowed by 4 tracks), while synthesis at 833 ps, upsizing
       and hold buffers grow cell area by 8 to 24% when timing is missed.
     - An area budget of about 400 um2 of standard cells over release 2.0
       at global route, measured with the overflow in every trial; VT
       swap and placement before upsizing, and the RTL change when the
       budget is spent.
     - Cell area and global-route overflow of the trial and the first
       attempt in run 019
   * - F4
     - minor
     - The plan put the gap in the multipliers' second stage, while the
       worst paths end at the first stage, so moving part of the final add
       into stage 1 would lengthen the failing stage. Clock offsets have
       only about 40 ps of room at SS, and the Gram multipliers miss by
       about as much as the engines.
     - The RTL lever is to register the half products in carry-save form
       and move their final adds into stage 2, latency unchanged; offsets
       are capped near 40 ps; the Gram is in the trial. The trial showed
       that with the 1 GHz netlist the gap is in the second stage (a
       ripple-carry final add), and with synthesis at the grade's clock
       at the first, as the finding says.
     - The failing endpoints by unit and the worst paths of the trial
       and of the first attempt (run 019); no RTL change was needed
   * - F5
     - minor
     - Full-load power scaled as a whole to 65 mW, while 15 mW of it is
       the statement's fixed macro power, so about 61.7 mW at TT.
     - Only the standard-cell part scales; the integration notes give
       sign-off's figure at 833.3 ps.
     - Sign-off power of the grade (run 020)
   * - G1
     - major
     - Spare flops clocked from the ungated trunk arrive like release
       2.1's reset tap, 207.7 ps against a latest sink at 268.5 ps at SS
       (34 ps of spread at FF). A used spare that drives a gated engine
       register through one NAND2 gives 34 to 42 ps of data against about
       49 ps of requirement at FF, so hold misses by 7 to 15 ps, and a
       metal change can add no hold buffer.
     - Each spare flop hangs on the gate of the nearest unit before the
       tree is built, so that it arrives within that unit's spread; the
       spare list names its gate. Every cluster holds two hold buffers.
     - ``check-clocks`` over every sink, spares included; the floorplan
       check's spare clocks (each spare flop under a unit gate that holds
       the flops around it), in CI and in ``check-spares``; the spare list
       in the integration notes
   * - G2
     - major
     - Spare scan flops with scan input and enable tied low: the floorplan
       check counts every scan flop and would report about 120 flops on no
       chain and ``scan_en`` missing at them; the stitch would take them
       into chains with their enable tied, so the flush fails; and a spare
       used later is a working flop on no chain, against full scan.
     - Spare flops are stitched into their domain's chains with scan
       enable on ``scan_en`` and only the data input tied low; the
       ``core_clk`` chains grow by 17 flops and chain 7 by 4.
     - ``check-scan`` flush over the longer chains; the floorplan check's
       chains and ``scan_en`` reach, in CI
   * - G3
     - minor
     - A fix of 20 gates and 4 flops in an engine takes about 33 x1 LVT
       cells from two clusters up to 20 um apart: each inserted inverter
       then drives about 7 fF and adds about 30 ps at SS, on paths that
       signed off with +26.9 ps and can no longer be upsized or swapped.
     - Clusters over the engines and the Gram take SLVT twins of their
       gates; 6 INV and 4 AO22 a cluster; the plan states the slack a
       change needs (about 45 ps a gate, 38 ps from an SLVT cluster) and
       the integration notes give each unit's room and which spares to
       use where it is short.
     - The reach and slack figures of the plan; ``make spare-unit-slack``
       on the release 2.2 layout; the spare list in the integration notes
   * - G4
     - minor
     - Idle power at 0.5 uW per spare flop: the library gives about 1 uW
       per running scan flop at 1.2 GHz and TT, and the leaf wire to about
       60 grid points adds about 0.1 mW, so about 4.8% on the ungated
       trunk, not 4.3%.
     - With the spares on the units' gated trees most stop in idle; the
       plan derives the figure from where they hang.
     - ``check-idle-power`` on the release 2.2 layout
   * - H1
     - major
     - The used spare flop's data input was tied in release 2.2, so no hold
       repair padded any path into it. Taken from the reset tap's own
       output, which runs on the ungated ``axi_clk`` trunk about 60 ps
       early at SS, the reset path is clock-to-output, one gate and a
       short wire, and fails hold at FF in both modes; a metal change can
       add at most the cluster's two hold buffers.
     - The four paths into the data input are new paths. The reset and
       write-select terms come from the inputs of ``carrier[1]``'s data
       logic, downstream of its hold repair, and the data bit from the net
       that feeds ``MODE(0).max_rank[0]``. All four were timed at SS and FF
       on the release 2.2 database before the cluster was chosen; the
       weakest had +64.3 ps of hold at FF, so no hold buffer is used.
     - ``make single-layer-new-paths`` on both layouts (the plan, section
       Release 2.3, New timing paths); hold at SS and FF in both modes in
       the release 2.3 sign-off, with the paths named in its run record
   * - H2
     - major
     - The limit is held per user until its report: gating each of 16
       entries that load from their own ``MODE(u).max_rank`` would take
       about 64 cells and a 32-load net, most of the estimator's spares,
       found only when equivalence fails after routing.
     - The release 1.1 RTL captures one 2-bit limit in the shape stage,
       selected by the sop's user, before the table holds it per user; the
       gate goes on that selection. The netlist was read first: the shape
       registers load under their unit's clock gate, so the selection's two
       nets feed their data inputs directly, and one NAND2 and one AO22
       gate them. The scheduler's bank load is not used.
     - The connection points in the plan and the run record; equivalence
       of the changed layout with the resynthesized release 2.3 RTL in its
       sign-off; bench runs of the new field on RTL and netlists
   * - H3
     - minor
     - The base section of the plan said parameters are captured at the
       first accepted sop, releases 1.1 and 2.3 say the port-0 sop: with
       runs in port order 1, 0, 2, 3 and a ``CTRL`` write between the first
       two sops the two readings differ.
     - The specification already settles it: only a port-0 sop opens an
       occasion. The same-edge outcome of a ``CTRL`` write and a port-0 sop
       is derived from the capture's load enable: a sop sampled at
       ``core_clk`` edge S is captured at S+2, so a write that lands at S
       or S+1 applies to it and one that lands at S+2 does not.
     - The specification, section Where requests meet; the bench run
       ``single_layer``, which places writes to land at S-1 to S+3 and
       checks the edge at which each one landed
   * - H4
     - major
     - The ``[frozen]`` table froze only the cell layers, M8 and M9, and
       the GDS XOR only the layers below the first routing layer: a reroute
       that notches a followpin rail or drops a via landing of the grid
       would pass, and a new V1 via on a spare's open output would fail an
       XOR that counted V1 as held.
     - The plan names the layers a change may use (M1 to M7, V1 to V6).
       The supply nets' special wiring is compared shape for shape on
       every layer, and the XOR covers the front-end and
       local-interconnect layers and V7 to M9.
     - ``make single-layer-check-supply`` (its test fails on a notched
       rail), ``make single-layer-check-held-layers`` (its test fails on a
       cell moved by one site), and ``[frozen]`` in the release 2.3
       sign-off
