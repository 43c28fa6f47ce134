Whole sign-off on the repaired block (signoff-02)
=================================================

The whole sign-off ran on final-03, built by ``make`` from the committed RTL,
in 47 minutes with four cores, and passed: 29 checks passed and frozen,
rebuilt, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.263 / +1.250 / +1.809 ns
   * - hold slack, func, slow / typical / fast
     - +0.374 / +0.204 / +0.102 ns
   * - shift mode, setup and hold, worst corner
     - +15.120 ns, +0.102 ns
   * - clock skew, latency, slew at the registers
     - 0.220 ns, 1.76 ns, 38 ps
   * - port skew
     - 0.094 ns
   * - router violations, DRC markers, LVS, antennas
     - 0, 0, clean, clean
   * - power at the workload run
     - 90.0 mW (clock 26.3 mW, SRAMs 13.9 mW)
   * - static IR drop from the TopMetal2 feed points
     - 0.13 % (1.5 mV), limit 3 %
   * - placed cells, cell area, utilisation
     - 53,843, 907,211 um2, 44.0 %
   * - signal wire
     - 3,098,548 um

Against signoff-01, the RC corners in the flow and the repair after routing
took setup at the slow corner from -0.208 to +0.263 ns and the worst hold from
+0.070 to +0.102 ns, with 68,000 um2 less cell area.
