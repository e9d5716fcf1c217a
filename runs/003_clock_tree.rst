Clock tree and macro clocks
===========================

The tree builder took the placed design with the six macro clock pins
taken off their gates, and built both trees through the 9 unit gates and
1,255 bank gates with a skew limit of 40 ps and a leaf slew aim of 60 ps at
SS. It placed 1,796 buffers on ``core_clk`` and 136 on ``axi_clk``:

.. code-block:: text

   [INFO CTS-0901]  Latency 272.8 - 300.5 ps, skew 27.7 ps, largest slew at a register 60.0 ps, wire 45155 um
   [INFO CTS-0901]  Latency 288.3 - 291.8 ps, skew 3.5 ps, largest slew at a register 34.1 ps, wire 2454 um

The first way of hanging the macros back on the register tree put a buffer
of the nearest leaf buffer's size beside each pin and fed it from that
leaf's parent net. Both register files then hung on one BUFx2 parent 48 um
away, so their clock pins saw a 64 ps edge and arrived far behind the
registers:

.. code-block:: text

   clkbuf_4_19__f__025014_/Y (BUFx2_ASAP7_75t_L)   slew 61.2   303.1
   clkbuf_macro_5/Y (BUFx4_ASAP7_75t_L)            slew 85.6   381.2
   u_score.g_bank[0].u_rf.u_macro/rclk             slew 64.4   384.0

Each macro now gets one BUFx6f beside its clock pins, and the script tries
the 16 tree nets under the macro's gate whose drivers lie nearest the pin
as its input. It keeps the one that clocks the macro nearest the registers'
mean arrival at SS (280.7 ps on placement wires). All six land within 4 ps
of it:

.. code-block:: text

   cts: u_chbuf.g_sram\[0\].u_sram.u_macro hung on clknet_leaf_2__025019_ at 278.3 ps
   cts: u_chbuf.g_sram\[3\].u_sram.u_macro hung on clknet_leaf_3__025019_ at 280.8 ps
   cts: u_score.g_bank\[0\].u_rf.u_macro hung on clknet_0__025014_ at 277.9 ps
   cts: u_score.g_bank\[1\].u_rf.u_macro hung on clknet_0__025014_ at 277.3 ps

.. list-table:: ``core_clk`` at SS on placement wires, every register and macro clock pin
   :header-rows: 1

   * - Macro clocks
     - Latest macro pin
     - Insertion
     - Skew
   * - Nearest leaf, leaf-size buffer
     - 399 ps
     - 412.6 ps
     - 133.7 ps
   * - Tried by timing, BUFx6f
     - 281 ps
     - 324.9 ps
     - 36.0 ps

The trunk rule was first drawn at double width and spacing on M5 to M7.
The router wrote all of it back to minimum width and dropped the spacing
too, because the width tables of these layers allow only 0.024 um and then
0.12 um on M5 (0.032 and 0.16 um on M6 and M7):

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M5 M6 M7 keep the least width and are written as taper, without the rule's spacing ...
   [INFO DRT-9922] 8278 um of the wire of nets with a non-default rule are written as TAPER.

With double spacing at minimum width, only 327 um near pins is tapered, so
the rule keeps the spacing alone. A wire of 5x width on 1,560 trunk nets
was not tried. Insertion at SS met the 350 ps target on extracted wires
without it.

Global routes price the tree about 25 ps later and 18 ps wider than
placement does (351.0 ps and 54.1 ps). On sign-off's extraction of the
final layout the tree has 304.2 ps of insertion and 36.4 ps of skew at SS
(``006_signoff_full``).
