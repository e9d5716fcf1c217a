Sign-off pass and the own checks on the final layout
====================================================

The layout of run 009 went through the whole sign-off run again once the
three stale rows were gone from ``signoff/pending``. No input changed: the
final DEF (sha256 ``9b8519188325``), GDS (``0022a4dd5580``) and synthesized
netlist (``518b3d126336``) are the ones that run 009 read, built from the
flow of commit 82a24b4. The run took 48 minutes and is signed off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 1581 s
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2420 s
   PASS  routing      6 of 6 items passed, 2851 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpmi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures of run 009 were compared and all 21 agree, so
``runs/signoff.csv`` is unchanged. The figures are those of run 009: setup
+42.7, +305.1 and +364.5 ps at SS, TT and FF, hold +2.1, +2.2 and +0.6 ps
in both modes (after the specification's 10 ps hold uncertainty), drop
1.86%, clock skew 34.9 ps and 97,594 placed cells.

Two further draws of the DRC deck on the same GDS, ``--only drc`` with
``--seed 1`` and ``--seed 2``, each judged another 87 windows and passed
with no judged marker (38 and 40 minutes on 4 cores). The three draws may
overlap, so the deck has still not judged every window.

Not applicable: ``frozen`` (no ECO freeze is configured), ``antenna`` (the
kit has no antenna rules), ``rebuilt`` (no committed view is compared),
``levels`` (no hardened block inside) and ``faults`` (no fault run is
listed).

Own checks
----------

The own checks then ran on the same layout, with the flow's SPEF of the
final layout and with views written from it (``make views``, one corner a
session).

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Check
     - Figure
     - Verdict
   * - ``check-scan``
     - 8 of 8 chains flush in exactly their length (1,609 to 3,252 flops)
     - PASS
   * - ``check-xreset``
     - 0 unknown control samples in 391 cycles after 3 resets, on the RTL
       and on the final netlist, whose ``scan_out`` ports are now gated
       with ``scan_en``
     - PASS
   * - ``check-slvt``
     - 5.4% of 97,594 cells
     - PASS
   * - ``check-clocks``
     - Insertion 282.9, 210.3 and 173.7 ps, skew 35.4, 30.5 and 30.6 ps
       at SS, TT and FF, over 22,769 sinks
     - PASS
   * - ``check-idle-power``
     - Idle 0.735 mW is 3.5% of the load window's 21.104 mW
     - PASS
   * - ``check-liberty``
     - 1,393 of 1,527 arcs within 3% (or 1 ps). Every miss is a setup arc
       of ``rpt_in_data``, ``s_axi_awvalid`` or ``s_axi_arvalid`` on which
       the view is more pessimistic than flat timing, by up to
       10.2 ps (SS ``rpt_in_data[14]``: view 63.7 ps, flat 53.6 ps). Misses
       by corner: 55 at SS, 52 at TT, 27 at FF
     - FAIL

The reset check's netlist miss on the layout before run 008 is gone:
each ``scan_out`` is now an AND of the chain's last flop with ``scan_en``.
The Liberty miss is on the safe side for a top, since every arc beyond the
limit is more pessimistic in the view than in flat timing, but it stays
open in ``signoff/pending``.
