g160-02 to g160-06: closing 6.25 ns
===================================

Each run rebuilt the block from synthesis to the repaired, routed layout
(about two minutes a run on four threads), and sign-off's timing group ran on
it under kpiv_160, with ``make endpoint-classes`` and ``make clock-skew`` on
sign-off's parasitics. Run g160-01 gave the classes and causes.

g160-02: the first fixes together
---------------------------------

The AXI payload registered at the ports (commit 50bc04c), one broadcast leg
per three lanes (a4fa860), SRAM clocks taken early, hold repaired under the
shift mode's constraints after global routing, and ``scan_en``'s own setup
left to the shift mode in the flow (c972d4b, with the SRAM advance at 0.30 ns
and the margin at 0.15 ns).

Sign-off timing passed at both grades: at 160 MHz setup +0.240 ns and hold
+0.096 ns, at 137.5 MHz setup +1.230 ns. The SRAM reads went from +0.015 to
+0.413 ns, the AXI inputs and edge 4 left the list under +0.5 ns, and the
shift-mode hold miss was gone. The worst path was now ``vec_ready`` to
``u_stall.stall_q`` (+0.240 ns, the port budget's 2.46 ns inside the block).
But the SRAM pins came 0.35 to 0.45 ns early, and the own clock skew report
read 0.596 ns at slow against the 0.6 ns limit::

    clk at slow_1p08V_125C, 7455 sinks (8 SRAM clock pins)
      earliest   1.077 ns  g_bank[1].u_sram.u_macro/A_CLK
      latest     1.673 ns  u_array.g_row[2].g_lane[8].u_lane.sum_q[13]$_DFF_P_/CLK
      spread     0.596 ns  limit 0.600 ns

g160-03: SRAM advance within the skew limit
-------------------------------------------

Advance 0.25 ns and margin 0.10 ns, with the feeding buffer's delay taken as
0.27 ns as measured in g160-02. Setup +0.285 ns and hold +0.103 ns at 160 MHz;
spread 0.467 ns (slow) and 0.228 ns (fast). The SRAM reads bound, 12
endpoints under +0.3 ns, worst +0.285 ns.

g160-04: the faster product
---------------------------

kpiv_product in each lane (commit 114d1da). Setup +0.290 ns, hold +0.103 ns,
41,364 synthesized cells (42,526 in g160-01), and only SRAM reads under
+0.5 ns. The electrical check failed in both modes::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst hold16311/A 0.528 ns
    (at most 0.5), input10728/X 0.5263 ns (at most 0.5)

A one-drive input buffer for ``dma_addr[8]`` drove a hold buffer 420 um away.
The flow's repair kept 10% of the transition limit in hand, but sign-off's
slow corner takes the extraction's capacitance times 1.12, against the
router's nominal extraction. The margin went to 20%.

g160-05: stopped at the tree
----------------------------

With the 20% margin the tree came out with the field and plane buffers' SRAM
clocks at 1.254 ns against a target of 1.432 ns, since the flow put at most
three delay buffers before an early SRAM pin, and the spread over the core
domain reached 0.567 ns in the flow's own reading. The run was not signed
off. The limit went to eight buffers.

g160-06
-------

SRAM clock pins from 1.335 to 1.446 ns against a mean of 1.745 ns and a
spread of 0.488 ns in the flow's reading. Figures in the table of the
runs and in the release record.
