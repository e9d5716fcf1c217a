First sign-off of slack, electrical rules and clocks
====================================================

The first routed layout went through sign-off's ``slack``, ``electrical``
and ``clocks`` groups. Clocks passed all 16 items. Setup met by 33.5 ps at
SS, and two groups failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1095 s
           fail port_buffers: 19 ports meet logic with no buffer or pad between: rpt_out_ready, s_axi_awaddr[10], ...
   FAIL  slack        34 of 36 items passed, 1098 s
           fail hold/func/FF: -0.001088 ns (at least 0), u_gram.u_mult_im_re.p[14]$_DFF_P_/QN to u_srs_chain.east_word[39]$_DFFE_PP_/SI; 11 of 50581 endpoints miss, by 0.003232 ns in all
           fail hold/shift/FF: -0.001088 ns (at least 0), ... 11 of 50581 endpoints miss, by 0.003232 ns in all
   PASS  clocks       16 of 16 items passed, 2256 s

The ECO had repaired hold to +1.78 ps on the router's own extraction. On
sign-off's extraction the same scan path lost 3.3 ps, mostly in the
capture clock:

.. list-table:: ``p[14]/QN`` to ``east_word[39]/SI`` at FF
   :header-rows: 1

   * - Parasitics
     - Launch clock
     - Capture clock
     - Slack
   * - Router's extraction
     - 137.6 ps
     - 165.5 ps
     - +2.21 ps
   * - Sign-off's SPEF, read by the router's timer
     - 139.6 ps
     - 169.7 ps
     - -1.11 ps
   * - OpenROAD extraction with the platform's via resistances
     - 139.6 ps
     - 169.7 ps
     - -1.11 ps

The timers agree, and the two extractions differ by a few ps on clock nets.
The ECO now reads parasitics that OpenROAD extracts from the routed DEF
with the platform's via resistances (``flow/extract.tcl``), which match
sign-off's, and keeps 1 ps of margin for the nets it routes again. Every
port whose net reaches anything but a buffer or inverter (114 ports, the
AXI inputs and ready outputs among them) now gets a BUFx2 after the tree,
before timing repair.

A sharp edge at the clock ports was checked too, with the constraints
without the ports' driving cell, as the timing views are written. The
driving cell slows ``core_clk`` at its port about 15 ps more than
``axi_clk``, because ``core_clk`` drives a BUFx24. Without it, 53 paths
from ``core_clk`` counters to ``axi_clk`` registers missed hold by up to
12.8 ps at SS. A BUFx4 root on both trees, which would have kept the
port's driver out of it, gave 435 ps of insertion and 109 ps of skew at SS
on placement wires, so it was dropped. The ECO now repairs hold under both
sets of constraints instead.

.. list-table:: Final layout, OpenROAD extraction, one corner per session
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold SS
     - Hold FF
     - Hold FF, sharp clock edge
     - Cells
   * - First routed layout
     - +33.5 ps
     - +3.6 ps
     - -1.09 ps
     - not checked
     - 98,913
   * - Ports buffered, ECO on matched extraction
     - +34.65 ps
     - +2.57 ps
     - +1.00 ps
     - +1.00 ps
     - 98,455

The ECO added 620 hold buffers in this round, against 1,266 before,
because the ports' buffers after the tree serve as hold delay at the
inputs too.
