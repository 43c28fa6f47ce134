Release run from a clean checkout (release-01)
==============================================

``make signoff`` ran in a fresh clone of commit 67b3ffa with an empty build
folder, on four cores. The flow took about four minutes from synthesis to
GDS and views, and the whole sign-off 49 minutes. The verdict was SIGNOFF
PASS, and the project's own scripts passed on the same layout.

The run carried the two fixes that followed signoff-01: the byte selects of
the B feed in registers of each lane row, and the test-mode bypass of the
reset synchronizer as an AND term. Setup slack at the slow corner went from
+0.263 ns (signoff-02, built before those fixes) to +0.815 ns, and the
setup-critical path moved from the feed's phase counter to the lanes'
multipliers.

Sign-off's lines
----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  crossings    2 of 2 items passed, 369 s
    PASS  placement    3 of 3 items passed, 383 s
    PASS  antenna      1 of 1 items passed, 555 s
    PASS  grid         7 of 7 items passed, 756 s
    PASS  parasitics   3 of 3 items passed, 991 s
    PASS  electrical   19 of 19 items passed, 991 s
    PASS  corners      12 of 12 items passed, 992 s
    PASS  slack        30 of 30 items passed, 992 s
    PASS  rtl          7 of 7 items passed, 1266 s
    PASS  lvs          11 of 11 items passed, 1428 s
    PASS  exceptions   3 of 3 items passed, 1504 s
    PASS  constrained  19 of 19 items passed, 1504 s
    PASS  clocks       16 of 16 items passed, 1504 s
    PASS  sdc          21 of 21 items passed, 1505 s
    PASS  bench        11 of 11 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 2135 s
    PASS  routing      6 of 6 items passed, 2151 s
    PASS  coverage     3 of 3 items passed, 2152 s
    PASS  power        4 of 4 items passed, 2203 s
    PASS  macros       11 of 11 items passed, 2384 s
    PASS  ir           2 of 2 items passed, 2560 s
    PASS  gatesim      14 of 14 items passed, 2632 s
    PASS  mutants      2 of 2 items passed, 2913 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kpiv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - signoff-02
     - release-01
   * - setup slack, func, slow / typical / fast (ns)
     - +0.263 / +1.250 / +1.809
     - +0.815 / +1.855 / +2.402
   * - hold slack, func, slow / typical / fast (ns)
     - +0.374 / +0.204 / +0.102
     - +0.412 / +0.224 / +0.127
   * - clock skew, latency, slew at the registers
     - 0.220 ns, 1.76 ns, 38 ps
     - 0.171 ns, 1.73 ns, 34 ps
   * - power at the workload run, static IR drop
     - 90.0 mW, 0.13%
     - 90.3 mW, 0.16% (1.96 mV)
   * - synthesized cells, placed cells, cell area
     - 42,526, 53,843, 907,211 um2
     - 42,324, 52,116, 904,564 um2
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Own scripts on the same layout
------------------------------

The stall and broadcast path report (``make path-report``, sign-off's
parasitics, one corner a session)::

    group                          corner             setup ns    hold ns  endpoints
    stall to lane gates            slow_1p08V_125C       2.631      1.477      27/27
    stall to feed and drain gates  slow_1p08V_125C       3.518      1.590      11/11
    stall to window enables        slow_1p08V_125C       3.674      0.945        4/4
    broadcast edge 1               slow_1p08V_125C       1.252      4.630      64/64
    broadcast edge 2               slow_1p08V_125C       4.753      0.716        8/8
    broadcast edge 3               slow_1p08V_125C       4.468      0.877      24/24
    broadcast edge 4               slow_1p08V_125C       0.815      0.958    432/432
    stall to lane gates            fast_1p32V_m40C       5.446      0.545      27/27
    stall to feed and drain gates  fast_1p32V_m40C       5.774      0.554      11/11
    stall to window enables        fast_1p32V_m40C       5.756      0.288        4/4
    broadcast edge 1               fast_1p32V_m40C       4.880      1.698      64/64
    broadcast edge 2               fast_1p32V_m40C       6.251      0.256        8/8
    broadcast edge 3               fast_1p32V_m40C       6.149      0.284      24/24
    broadcast edge 4               fast_1p32V_m40C       4.602      0.332    432/432

The worst edge-1 path holds one ``sg13g2_buf_1`` and no logic cell, and no
timing exception touches these paths.

The clock skew check gave a spread of clk arrivals of 0.274 ns at slow and
0.107 ns at fast over 7,395 sinks with the eight SRAM clock pins, against
0.6 ns. The floorplan check gave 54.4% utilization of the L core at
placement (target 53%, -0.5/+3.0 points) and passed on the routed DEF too.
The scan shift moved a pattern through all eight chains (seven of 1,055 or
1,056 flip-flops on clk, one of 51 on axi_clk), and the four-state check
found no unknown control output after reset on the RTL or the synthesized
netlist.

Not checked
-----------

DRC ran the kit's main rules without its extra rules (``[decks] extra_rules
= false``), which sign-off allows over 10,000 cells and applies at a release
as well. Sign-off's rtl check rests on 20,000 random cycles for 288 of 24,391 compare
points (lane product bits), as its note says. The SRAMs are black boxes in
LVS. Power comes from a run without cell delays, so glitch power is left
out. Four mutants survive, for the reasons in runs/mutants.rst.
