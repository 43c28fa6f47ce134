Outlier interrupt on release 2.1's layout (outlier-irq-01 to -03)
=================================================================

Release 2.2 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 ``OUTLIER`` in
metal alone on release 2.1's final block (specification, section "Outlier
interrupt"). The stage flow/outlier_irq.tcl reads build/kpiv/final.odb,
joins spare cells to live nets, routes the touched nets again and writes the
changed database, DEF, netlist and parasitics to build/kpiv/outlier_irq.
Three arrangements of the spares were tried, each judged at global route on
the router's timer before the detailed route. The whole stage takes about
25 s on four threads, the detailed route 2 to 4 s of it.

First arrangement (outlier-irq-01)
----------------------------------

Spare flip-flops and drive-1 gates drove every net, and the port
``s_axi_wdata[3]`` went straight to the data input of its copy. Every new
crossing met hold at the fast corner at global route (toggle to seen copy
+0.096 ns, the least), but the port's own hold path missed and three nets
broke the transition limit at the slow corner:

::

    Startpoint: s_axi_wdata[3] (input port clocked by axi_clk)
    Endpoint: spare_regs_2_sdfrbpq_1_0
                                 -0.018   slack (VIOLATED)
    spare_regs_1_nand2_1_1/Y                0.50    0.70   -0.20 (VIOLATED)
    spare_regs_1_sdfrbpq_1_1/Q              0.50    0.55   -0.05 (VIOLATED)
    spare_regs_2_sdfrbpq_1_0/Q              0.50    0.51   -0.01 (VIOLATED)

The three nets run 330 to 360 um between the AXI register block's two
clusters, which sit 335 um apart on the west edge, at about 0.23 pF/mm
extracted. A drive-1 output reaches 0.5 ns at about 0.07 pF. This
arrangement was not committed.

Second arrangement (outlier-irq-02)
-----------------------------------

Every net over about 200 um got a drive-2 inverter or buffer, gates with
inputs joined stood in where a cluster had no inverter or NAND left, and the
port went through two NORs for hold. The faster inverters took the toggle's
path to its seen copy down to +0.015 ns at global route, so two NORs of
``resampler_4`` went at its end: +0.079 ns at global route and +0.163 ns
extracted (commit 51e7a34). The route was clean, and sign-off with a
partial configuration passed equivalence, structure, crossings, frozen,
slack and antenna, but its electrical check failed:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[3]

Release 2.1 left the unread port without a buffer, and sign-off wants one at
every port that switches.

Third arrangement (outlier-irq-03)
----------------------------------

The spare buffer of ``resampler_4``, 210 um from the port, now buffers it,
and the two NORs of ``regs_2`` follow for hold. ``OUTLIER``'s 700 um net to
the other two clusters is driven by the two inverters of ``resampler_4``,
and the clear event's inverter is that cluster's NAND with its inputs
joined (commit 0774f38). 58 nets were
routed again, with 0 router violations and 0 antenna violations, and no cell
was added, moved, resized or removed.

.. list-table:: New crossings, hold at the fast corner (ns, router's timer, both modes alike)
   :header-rows: 1

   * - Crossing
     - 01, global route
     - 02, global route
     - 03, global route
     - 03, extracted
   * - ``OUTLIER`` to ``read_data_q[3]`` (0.65 ns uncertainty)
     - +0.508
     - +0.515
     - +0.516
     - +0.374
   * - ``IRQ_ENABLE[3]`` to ``irq_q``
     - +0.368
     - +0.272
     - +0.272
     - +0.373
   * - toggle to its seen copy
     - +0.096
     - +0.079
     - +0.075
     - +0.165
   * - toggle through the edge detect to ``OUTLIER``
     - +0.268
     - +0.249
     - +0.241
     - +0.328
   * - AXI reset to the seen copy
     - +0.440
     - +0.417
     - +0.413
     - +0.517
   * - AXI reset to ``OUTLIER``
     - +0.148
     - +0.152
     - +0.148
     - +0.210

The block's own figures on the router's timer, extracted, are those of
release 2.1: setup +0.313 ns at slow, hold +0.385 ns at slow and +0.113 ns
at fast. A partial sign-off at 160 MHz (equivalence, structure,
crossings, frozen, slack, electrical, antenna, then DRC, LVS, routing,
placement, grid, macros, parasitics, clocks, SDC, constraints,
exceptions, corners and rtl) passed every item. Its power check failed only
because that configuration gave the 160 MHz limits the 137.5 MHz bench
period, which the change's own 160 MHz configuration does not.

Not run here: the bench, gatesim, mutants and coverage, which the change's
sign-off runs (release-2.2).
