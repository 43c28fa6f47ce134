Release 2.0 (release-2.0)
=========================

Release 2.0 is the 160 MHz grade of the block, in release 1.2's outline with
its pins, and with release 1.2's flat-plane function in the sources. One
layout is implemented at 6.25 ns and signed off at 137.5 MHz
(signoff/kpiv.toml) and at 160 MHz (signoff/kpiv_160.toml).

``make release`` ran in a fresh clone of commit 5bd0f28 with an empty build
folder, on four cores for each sign-off run, from 06:49 to 08:20 (91
minutes). It rebuilt the layout (final DEF equal byte for byte to that of
g160-06 and signoff-07; the GDS differs from g160-06's only in the
BGNLIB and 266 BGNSTR records, which hold the dates of writing), built release 1.2's layout from 38c4b34 for the [frozen] table,
wrote the views of both grades, ran both sign-off configurations with the
release bars side by side, then the own scripts. Both compared their figures
with runs/signoff.csv (record 15 of 15). The flow's stages took 198 s in all.

Sign-off's lines
----------------

The 160 MHz grade (kpiv_160, signoff/kpiv_160.toml), notes left out::

    signoff 1.6d: kpiv_160 (block, ihp-sg13g2); logs in /var/cache/kpiv-release20/signoff/kpiv_160
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  frozen       4 of 4 items passed, 268 s
    PASS  antenna      1 of 1 items passed, 498 s
    PASS  parasitics   3 of 3 items passed, 529 s
    PASS  electrical   19 of 19 items passed, 530 s
    PASS  slack        30 of 30 items passed, 531 s
    PASS  corners      12 of 12 items passed, 531 s
    PASS  grid         7 of 7 items passed, 760 s
    PASS  lvs          11 of 11 items passed, 1012 s
    PASS  crossings    4 of 4 items passed, 1141 s
    PASS  placement    3 of 3 items passed, 1147 s
    PASS  exceptions   3 of 3 items passed, 1484 s
    PASS  constrained  19 of 19 items passed, 1484 s
    PASS  clocks       16 of 16 items passed, 1485 s
    PASS  sdc          23 of 23 items passed, 1485 s
    PASS  rtl          7 of 7 items passed, 1487 s
    PASS  drc          3 of 3 items passed, 1563 s
    PASS  routing      6 of 6 items passed, 1574 s
    PASS  coverage     3 of 3 items passed, 1908 s
    PASS  bench        13 of 13 items passed, 1933 s
    PASS  macros       11 of 11 items passed, 1954 s
    PASS  power        4 of 4 items passed, 2521 s
    PASS  ir           2 of 2 items passed, 2970 s
    PASS  gatesim      18 of 18 items passed, 3280 s
    PASS  mutants      2 of 2 items passed, 3546 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_vector=794 synth_cells=41364 die_area_um2=3.6431e+06 core_area_um2=3.5618e+06 cell_area_um2=9.3029e+05 wire_length_um=2.9719e+06 power_mw=104.62 period_ns=6.25 setup_slack_ns=0.36741 hold_slack_ns=0.11336 timed_endpoints=38886 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS kpiv_160: 32 passed; not applicable: levels, faults

137.5 MHz (kpiv, signoff/kpiv.toml), notes left out::

    signoff 1.6d: kpiv (block, ihp-sg13g2); logs in /var/cache/kpiv-release20/signoff/kpiv
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    3 of 3 items passed, 414 s
    PASS  antenna      1 of 1 items passed, 468 s
    PASS  equiv        6 of 6 items passed, 821 s
    PASS  grid         7 of 7 items passed, 1111 s
    PASS  bench        13 of 13 items passed, 1145 s
    PASS  routing      6 of 6 items passed, 1354 s
    PASS  power        4 of 4 items passed, 1413 s
    PASS  rtl          7 of 7 items passed, 1495 s
    PASS  lvs          11 of 11 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  parasitics   3 of 3 items passed, 1975 s
    PASS  electrical   19 of 19 items passed, 1975 s
    PASS  corners      12 of 12 items passed, 1976 s
    PASS  slack        30 of 30 items passed, 1976 s
    PASS  coverage     3 of 3 items passed, 2008 s
    PASS  crossings    4 of 4 items passed, 2037 s
    PASS  macros       11 of 11 items passed, 2048 s
    PASS  exceptions   3 of 3 items passed, 2170 s
    PASS  constrained  19 of 19 items passed, 2170 s
    PASS  clocks       16 of 16 items passed, 2170 s
    PASS  sdc          23 of 23 items passed, 2170 s
    PASS  ir           2 of 2 items passed, 2304 s
    PASS  gatesim      18 of 18 items passed, 3082 s
    PASS  mutants      2 of 2 items passed, 3353 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_vector=794 synth_cells=41364 die_area_um2=3.6431e+06 core_area_um2=3.5618e+06 cell_area_um2=9.3029e+05 wire_length_um=2.9719e+06 power_mw=89.939 period_ns=7.27 setup_slack_ns=1.3574 hold_slack_ns=0.11336 timed_endpoints=38886 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS kpiv: 31 passed; not applicable: frozen, levels, faults

The [frozen] check kept ports, pins, pin order and outline against release
1.2's layout (4 of 4). Its other figures count the cells that changed from
release 1.2's layout, which the table does not keep: 14,002 added, 15,338
removed, 26,383 resized and 39,418 moved.

Own scripts
-----------

Every own script passed: at both grades the stall and broadcast path report
and the capture report at both corners, the hand-off check (every figure
within 0.3 ps) and the model trial (within 3.3 ps) in both modes at both
corners; once the floorplan and scan target check on the placed and routed
DEF, the feed points, the clock skew (0.493 ns spread at slow, 0.242 ns at
fast, SRAM pins included, against 0.6 ns), the scan shift through all eight
chains (1,063 and 1,064 flip-flops on ``clk``, 69 on ``axi_clk``), the
four-state reset check on the RTL and the netlist, and the abstract trial.
make drc-full ran on the same layout in drc-full-04.

Before and after
----------------

Release 1.2's figures are from release-1.2 (commit 38c4b34, the ECO on
release 1.1's layout at 137.5 MHz); release 2.0's from signoff-07 and the
own scripts on the layout of g160-06, which commit 5bd0f28 rebuilds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 137.5 MHz
     - Release 2.0, 137.5 MHz
     - Release 2.0, 160 MHz
   * - Setup func, slow / typ / fast (ns)
     - +0.299 / +1.983 / +2.497
     - +1.357 / +2.219 / +2.651
     - +0.367 / +1.229 / +1.661
   * - Hold func, slow / typ / fast (ns)
     - +0.410 / +0.227 / +0.121
     - +0.378 / +0.213 / +0.113
     - +0.378 / +0.213 / +0.113
   * - Setup shift, slow / typ / fast (ns)
     - +17.747 / - / +20.820
     - +12.764 / +16.618 / +18.815
     - +12.764 / +16.618 / +18.815
   * - Hold shift, slow / typ / fast (ns)
     - +0.410 / - / +0.121
     - +0.378 / +0.213 / +0.113
     - +0.378 / +0.213 / +0.113
   * - Stall to lane gates, setup slow / hold fast (ns)
     -
     - +3.985 / +0.453
     - +2.995 / +0.453
   * - Broadcast edge 1, setup slow / hold fast (ns)
     -
     - +1.472 / +1.609
     - +0.482 / +1.609
   * - Broadcast edges 2 and 3, setup slow / hold fast (ns)
     -
     - +4.752 / +0.215
     - +3.762 / +0.215
   * - Broadcast edge 4, setup slow / hold fast (ns)
     - +1.060 (worst of the report) / -
     - +1.585 / +0.219
     - +0.595 / +0.219
   * - AXI inputs, setup slow / hold fast (ns)
     - +1.953 at 14.55 ns (release 1.1)
     - +5.629 / +0.118
     - +3.649 / +0.118
   * - AXI outputs, setup slow / hold fast (ns)
     -
     - +5.975 / +0.158
     - +3.995 / +0.158
   * - DMA inputs, setup slow / hold fast (ns)
     -
     - +1.622 / +0.140
     - +0.632 / +0.140
   * - Stream outputs, setup slow / hold fast (ns)
     -
     - +2.165 / +0.163
     - +1.175 / +0.163
   * - ``vec_ready``, setup slow / hold fast (ns)
     -
     - +1.433 / +0.228
     - +0.443 / +0.228
   * - Clock skew, sign-off / own spread at slow with SRAMs (ns)
     - 0.181 / 0.181
     - 0.225 / 0.493
     - the same layout
   * - Cells, synthesized / placed
     - 42,850 / 55,190
     - 41,364 / 53,857
     - the same
   * - Utilization of the L at the floorplan / placement
     - 53.0% / 55.4% (release 1.1's placement)
     - 52.9% / 55.6%
     - the same
   * - Power at the workload (mW)
     - 90.7
     - 89.9
     - 104.6
   * - IR drop
     - 0.14% (1.71 mV)
     - 0.12% (1.43 mV)
     - 0.14% (1.66 mV)
   * - Wire length (m)
     - 2.841
     - 2.972
     - the same
   * - Cycles per vector per pass
     - 794
     - 794
     - 794
   * - Coverage, lines / branches
     - 99.0% / 98.0%
     - 99.0% / 97.95%
     - the same RTL
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The port groups come from the block's reference session of ``make
handoff-check`` at each grade, the stall and broadcast rows from ``make
path-report``. Release 1.2's run recorded only the worst of its path report
and no port groups, so those cells are empty.

Violation classes
-----------------

runs/g160-01.rst gives the first layout's classes and causes, and
runs/g160-02.rst the runs that closed them. At the slow corner, 160 MHz:

.. list-table::
   :header-rows: 1

   * - Class
     - g160-01
     - Fix
     - signoff-07
   * - SRAM reads (edge 1, tile banks, field memory, plane buffer)
     - +0.015 ns, 369 endpoints under +0.3 ns
     - SRAM clocks 0.25 ns before clk's mean, within 0.10 ns (flow)
     - +0.367 ns
   * - AXI inputs
     - +0.073 ns
     - payload registered at the ports, no added latency (RTL)
     - +3.624 ns
   * - broadcast edge 4
     - +0.239 ns
     - nine legs, and kpiv_product (RTL)
     - +0.595 ns
   * - shift-mode hold
     - -0.069 ns (fast)
     - hold repair under the shift mode's constraints (flow)
     - +0.113 ns (fast)
   * - slew (g160-04)
     - 0.528 ns on one pin
     - repair keeps 20% of the limit in hand (flow)
     - met
   * - plane buffer to the peak unit
     - +0.323 ns into ``plane_q``
     - none beyond the early SRAM clock (specification)
     - +0.481 ns

Not checked, or open
--------------------

The README's Status section lists what stays open. In this run the bench's
nine runs took longer than sign-off's 40 s with a second sign-off beside
them, and the four mutant survivors remain in sign-off's count.
