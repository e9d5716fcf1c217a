Release 2.1 sign-off
====================

The first whole layout of release 2.1 came from ``make fast-gds
fast-views`` with the flow of commit be44450: synthesis of the release 1.1
copy at 833.3 ps, release 2.0's core and macro places, and the release 2.0
flow at 8 threads. Synthesis to the views took 3 min 43 s. The whole
sign-off run, ``signoff run signoff/tpmi_fast.toml --record``, took 21 min
and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 490 s
   PASS  ir           2 of 2 items passed, 1105 s
   PASS  clocks       16 of 16 items passed, 1173 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpmi_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 2.1 against release 2.0 (run 017)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 at 1 GHz
     - Release 2.1 at 1.2 GHz
   * - Setup at SS / TT / FF (ps)
     - +34.8 / +304.1 / +374.6
     - +26.9 / +188.9 / +216.1
   * - Hold at SS / TT / FF (ps)
     - +4.4 / +3.1 / +1.1
     - +6.9 / +4.1 / +1.0
   * - Placed cells, hold buffers
     - 97,272, 3,277
     - 97,118, 2,248
   * - Cell area (um2)
     - 16,487.8
     - 16,599.4
   * - SLVT share
     - 6.2%
     - 10.4%
   * - ``core_clk`` skew over every sink, SS (ps)
     - 37.9
     - 57.3 (sign-off), 60.9 (own check)
   * - Registers at ports from the mean arrival, SS (ps)
     - 
     - 21.6, window 41.7
   * - Power at TT (mW)
     - 53.94
     - 61.70
   * - Static drop VDD / VSS
     - 1.86% / 1.77%
     - 2.14% / 2.03%
   * - Wire length (um)
     - 543,382
     - 541,451

The die (262.28 x 132.30 um, 34,699.4 um2) and the LEF abstract are
release 2.0's, byte for byte. The power matches the plan's 61.7 mW, in
which only the standard-cell part scales with the clock, and the drop
its 2.1%, still worst at the register file's M4 pins
(``u_score.g_bank[0]``, 241.0 / 117.1 um). The bench ran at
``+period_ns=0.8333`` from the grade's design description; the simulator
makes each half period 417 ps, so the activity is that of an 834 ps
clock, 0.08% slower than the grade's. Coverage (99.18% of lines, 98.60%
of branches) and the mutants (27 of 30, 20 of 20 in control logic) are
those of release 1.1's sources, with the same three survivors, which
``make mutant-proofs`` proves equivalent.

F2 of the design review asked for a path between the clocks. With
``axi_clk`` at exactly twice ``core_clk``, the timer gives such paths one
``core_clk`` period, on the routed layout at SS:

.. code-block:: text

   Startpoint: u_regs.carrier[1]$_SDFFE_PP0P_      (axi_clk)
   Endpoint: u_est.u_gate.u_icg                    (core_clk)
      0.0    0.0   clock axi_clk (rise edge)
           604.2   data arrival time
    833.3  833.3   clock core_clk (rise edge)
           817.2   data required time
           212.9   slack (MET)
   Startpoint: u_counters.run_drop_count[15]$_SDFFE_PP0P_   (core_clk)
   Endpoint: u_regs.run_drop_view[15]$_DFFE_PP_             (axi_clk)
    833.3  833.3   clock core_clk (rise edge)
    1666.6 1666.6  clock axi_clk (rise edge)
           610.1   slack (MET)

The own checks on the layout (``make fast-own-checks``):

.. code-block:: text

   check-scan: PASS 8 of 8 chains flush in exactly their length (1641 to 3256 flops)
   check-xreset: PASS RTL: 0 unknown control samples in 391 cycles after 3 resets
   check-xreset: PASS 8_final netlist: 0 unknown control samples in 391 cycles after 3 resets
   check-slvt: PASS SLVT 10.4% of 97118 cells (limit 32%)
   check-clocks: PASS insertion 268.5 ps, skew 60.9 ps over 22795 sinks of core_clk (limits 350 and 80 ps), by corner ss 268/61, tt 198/43, ff 161/34
   check-liberty: PASS 1527 of 1527 arcs of 3 views within 3% (or 1 ps) of flat timing, largest 0.00%
   check-macro-hold: PASS worst hold at a macro input 6.2 ps at func FF (u_score.g_bank[0].u_rf.u_macro/waddr_in[3]), margin 5 ps, 0 of 618 inputs under it there

The idle-power check first failed:

.. code-block:: text

   check-idle-power: FAIL core_clk toggles 37285 times in build/checks/fast/power/load.saif, not 37317

The check counted the toggles that the nominal 833.3 ps period gives over
the 15,548 ns load window, while the simulator rounds each half period to
its 1 ps precision and runs an 834 ps clock. The check now expects the
toggles of the period as simulated (commit 7c3ffe9), and its test runs
2,000 ns windows at 0.8333 ns, where the old count was 3 toggles off. On
this layout it then gave:

.. code-block:: text

   check-idle-power: PASS idle 0.994 mW is 4.0% of full load 25.148 mW (limit 15%)

The equivalence checker proved the placed netlist equal to the release
1.1 RTL in 24 s and the routed netlist in 3 min 4 s, both at 8 threads
(``make fast-equiv``, and with ``EQUIV_STAGE=8_final``).

The shared scripts that the grade changed, the constraints and the
floorplan, were run again for releases 1.0, 1.1 and 2.0 in the working
checkout, and their layouts came out byte for byte:

.. code-block:: text

   build/flow/8_final.def: OK
   build/max_rank/8_final.def: OK
   build/dense/8_final.def: OK

Not run in this record: DRC beyond the deck's default draw of 76 of the
die's 378 windows, and a release run from a fresh clone, which run 021
makes.
