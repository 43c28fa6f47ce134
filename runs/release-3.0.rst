Release 3.0 candidate (signoff-14)
==================================

Release 3.0 rolls release 2.2's outlier interrupt into the RTL and recovers
power at the workload (specification, section Power recovery). This record
holds the sign-off of the candidate layout power-02, which commit 72fb938
builds, beside release 2.2's figures from signoff-10. Commit cc098bc changed the
repair stage after it, so make now builds power-03.
The candidate was signed off with ``--record`` at both grades, side by side
on seven threads each, in about 65 minutes.

::

    SIGNOFF FAIL kpiv (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record
    SIGNOFF FAIL kpiv_160 (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record
    lines (both): lock 3/3, rebuilt 9/9, design 14/14, size 2/2, structure 7/7, frozen 4/4, placement 3/3,
    antenna 1/1, equiv 6/6, drc 3/3, grid 7/7, routing 6/6, crossings 4/4, parasitics 3/3, electrical 17/19,
    corners 12/12, slack 30/30, exceptions 3/3, constrained 19/19, clocks 16/16, sdc 23/23, lvs 11/11, rtl 7/7,
    bench 14/14, coverage 3/3, macros 11/11, gatesim 20/20, power 4/4, ir 2/2, mutants 2/2, goals 3/3
    figures 137.5 MHz: power_mw=43.692 setup_slack_ns=1.3467 hold_slack_ns=0.11505 synth_cells=34933
    figures 160 MHz:   power_mw=50.82  setup_slack_ns=0.35666 hold_slack_ns=0.11505

The one check that failed at both grades is a transition limit on a tile
bank's tied BIST pins::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst g_bank[2].u_sram.u_macro/A_BIST_BM[33] 0.5276 ns (at most 0.5), g_bank[2].u_sram.u_macro/A_BIST_BM[32] 0.5276 ns (at most 0.5)

A ``buf_1`` of the SRAM wrapper drives the tied pins and two repair buffers,
0.06 pF in all. Its input is a tie net, which the router's timer gives no
slew, so no repair sized it. The repair stage now sizes every buffer and
inverter on a tie net to drive 4 (31 cells, run power-03), and on the
candidate's own slow parasitics OpenSTA then reads 0.157 ns at that pin
with no other pin over the limit. Goals pass: power 43.7 mW at 137.5 MHz
(at most 81.2) and 50.8 mW at 160 MHz (at most 94.5), 52% under release
2.2's 90.27 and 105.0 mW. Mutants: 28 of 30 drawn and 19 of 20 in control
logic caught (93.3% and 95%); coverage 99.2% of lines, 97.9% of branches.

Power
-----

.. list-table:: Power by class, mW
   :header-rows: 1

   * - Class
     - 2.2, 137.5 MHz
     - 3.0, 137.5 MHz
     - 2.2, 160 MHz
     - 3.0, 160 MHz
   * - clock tree
     - 25.85
     - 12.32
     - 30.07
     - 14.33
   * - clock gates
     - 0.25
     - 0.81
     - 0.29
     - 0.95
   * - flip-flops
     - 43.33
     - 20.59
     - 50.40
     - 23.95
   * - hold delay cells
     - 0.17
     - 0.17
     - 0.19
     - 0.20
   * - SRAMs
     - 13.93
     - 3.44
     - 16.20
     - 4.00
   * - other logic
     - 6.73
     - 6.34
     - 7.83
     - 7.38
   * - fill, tap, antenna, tie
     - -0.00
     - 0.00
     - -0.00
     - 0.00
   * - leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.01

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - Unit
     - 2.2, 137.5 MHz
     - 3.0, 137.5 MHz
     - 2.2, 160 MHz
     - 3.0, 160 MHz
   * - clock tree
     - 25.85
     - 12.32
     - 30.07
     - 14.34
   * - u_array
     - 18.97
     - 15.14
     - 22.07
     - 17.61
   * - u_resampler
     - 15.00
     - 6.77
     - 17.45
     - 7.88
   * - u_validator
     - 6.66
     - 0.20
     - 7.75
     - 0.23
   * - g_bank[3]
     - 4.35
     - 0.12
     - 5.06
     - 0.14
   * - g_bank[2]
     - 4.34
     - 0.11
     - 5.05
     - 0.13
   * - u_feed
     - 4.24
     - 4.29
     - 4.94
     - 4.99
   * - u_window_b
     - 3.15
     - 2.89
     - 3.66
     - 3.36
   * - u_peak
     - 2.11
     - 0.38
     - 2.46
     - 0.44
   * - u_regs
     - 1.21
     - 0.19
     - 1.41
     - 0.22
   * - g_bank[1]
     - 0.88
     - 0.04
     - 1.03
     - 0.04
   * - g_bank[0]
     - 0.88
     - 0.04
     - 1.03
     - 0.04
   * - u_vector_out
     - 0.77
     - 0.11
     - 0.89
     - 0.12
   * - u_dma
     - 0.52
     - 0.06
     - 0.61
     - 0.07
   * - u_window_a
     - 0.45
     - 0.29
     - 0.52
     - 0.33
   * - u_plane_sram
     - 0.25
     - 0.25
     - 0.29
     - 0.29
   * - spares
     - 0.23
     - 0.24
     - 0.27
     - 0.27
   * - u_field_arbiter
     - 0.18
     - 0.07
     - 0.21
     - 0.08
   * - u_sequencer
     - 0.13
     - 0.13
     - 0.15
     - 0.15
   * - u_stall
     - 0.02
     - 0.02
     - 0.03
     - 0.03
   * - u_core_reset
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - u_field_sram
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - ports
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - u_axi_reset
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - fill, tap, antenna
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - top level
     - 
     - 0.00
     - 
     - 0.00

The clock tree's cells rose from 1,602 to 2,658, because each of the
196 clock gates has its own leaf clusters, but the leaves are ``buf_4`` and
most branches idle most of the time. The flip-flops' share fell with the
gating, and the SRAMs' with the tile bank reads, from 630 and 281 reads a
vector on frames B and A to 88 and 45.

.. list-table:: SRAM accesses per vector and pass (make activity-table, workload run)
   :header-rows: 1

   * - Macro
     - Reads, 2.2
     - Reads, 3.0
     - Writes, both
   * - ``g_bank[0]``, ``g_bank[1]``
     - 280.8, 280.8
     - 44.5, 45.0
     - 1.7
   * - ``g_bank[2]``, ``g_bank[3]``
     - 630.2, 630.2
     - 88.3, 87.6
     - 1.7
   * - ``u_window_a``, ``u_window_b``
     - 96, 432
     - 96, 432
     - 32, 72
   * - ``u_plane_sram``, ``u_field_sram``
     - 85.0, 19.2
     - 85.0, 19.2
     - 81.0, 2.0

Timing and layout
-----------------

.. list-table:: Timing, layout and size (sign-off)
   :header-rows: 1

   * - Figure
     - 2.2, 137.5 MHz
     - 3.0, 137.5 MHz
     - 2.2, 160 MHz
     - 3.0, 160 MHz
   * - setup at slow / typical / fast, func
     - +1.264 / +2.280 / +2.672 ns
     - +1.347 / +2.246 / +2.645 ns
     - +0.274 / +1.290 / +1.682 ns
     - +0.357 / +1.256 / +1.655 ns
   * - hold at slow / fast, func (both grades)
     - +0.385 / +0.110 ns
     - +0.352 / +0.115 ns
     - +0.385 / +0.110 ns
     - +0.352 / +0.115 ns
   * - shift setup (slow) / hold (fast)
     - +11.160 / +0.110 ns
     - +12.675 / +0.115 ns
     - the same
     - the same
   * - clock skew, sign-off
     - 0.239 ns
     - 0.348 ns
     - the same
     - the same
   * - clock tree cells, clock power (sign-off's class)
     - 1,602, 25.9 mW
     - 2,658, 13.1 mW
     - 1,602
     - 2,658, 15.3 mW
   * - clock gates
     - 38
     - 196
     - 38
     - 196
   * - cells synthesized / placed
     - 41,597 / 54,842
     - 34,933 / 50,249
     - the same
     - the same
   * - utilization of the L core, floorplan / placement
     - 53.1% / 55.8%
     - 51.2% / 53.9%
     - the same
     - the same
   * - wire length
     - 2.996 m
     - 2.955 m
     - the same
     - the same
   * - IR drop
     - 0.17%
     - 0.12%
     - 0.20%
     - 0.14%

The stall and broadcast paths and the ports are in the own reports of
``make path-report`` and ``make handoff-check`` at both grades
(build/kpiv/reports and build/kpiv/handoff), which passed on this layout.

Own scripts
-----------

Before sign-off, on power-02: scan shift through the 8 chains, the
four-state check (RTL, synthesis, placed netlist), the abstract trial,
equivalence of the placed netlist with the RTL, the six unit benches and
120 of 120 planted faults passed. The reports at both grades (stall and
broadcast paths, capture, hand-off check, clock skew) passed, and the model
trial failed at its early end in the shift mode at the fast corner, 2.87 ps
narrower than the band that sign-off covers at the pins against the trial's
0.5 ps (pessimistic, not optimistic). These reports ran after the repair
stage had been changed, so make had rebuilt the final block as power-03
under them while they read signoff-14's parasitics of power-02; they are to
be run again on one layout.

What stays open
---------------

The electrical miss above is mended in the flow since (power-03), but no
full sign-off of power-03 has been run. ``make release`` in a clean clone,
``make drc-full`` and a whole CI rehearsal were not run in this session.
The floorplan's utilization is 51.2% against 53% within half a point, and
the model trial's early end at the shift mode's fast corner is 2.87 ps
narrower than the band that sign-off covers at the pins, against the trial's
0.5 ps.
