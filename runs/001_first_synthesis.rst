First synthesis
===============

The whole RTL was synthesized at SS with LVT cells and SLVT where timing
needs it, ``N_ENG`` = 2, registers kept under their RTL names, and clock
gates inferred for banks of 16 bits or more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 88,675
   * - Registers
     - 24,370
   * - Area, with 6,086 um2 of macros
     - 19,851 um2
   * - Worst slack, ideal clocks, before repair
     - -137 ps
   * - Synthesis layout estimate at 1.0 ns
     - met, 1 ps to spare

The count is about 1.8 times the planned 50,000. Synthesis of each unit
alone gave the split below, so the engines and their in-flight registers
account for half of the block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - Engine, each
     - 23,480
     - 11,000
   * - Estimator
     - 14,157
     - 6,000
   * - Scheduler, channel buffer, Gram
     - 13,212
     - 7,500
   * - Projection
     - 7,851
     - 4,000
   * - Register block
     - 6,286
     - 4,000
   * - Scorer
     - 1,760
     - 3,500

Each engine keeps about 14 candidates in flight through three dependent
reciprocals, and its delay lines alone hold 5,700 cells. The estimator's
per-user parameter table and its six multipliers take 7,000.

``N_ENG`` stays at 2. One engine at one candidate every 6 cycles needs 372
cycles for a 62-candidate group, above the limit of 320, and three engines
would take the count further from the plan. As the plan asks, the planned
size is corrected instead of the logic: the block is a 90,000-cell design.
The locked ceiling of 100,000 cells and the size check's 150,000 for the
synthesized netlist still hold.
