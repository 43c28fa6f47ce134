Release 1.1 (release-1.1)
=========================

Release 1.1 makes the hand-off usable by the chip's team as it is. Its
constraints stand alone, the test mode times capture as well as shift, both
modes limit transitions, and the timing models have been compared with the
block. The RTL and the top-level testbench are those of release 1.0 (the
locked copy holds them), and the layout changed.

``make release`` ran in a fresh clone of commit 85cce56 with an empty build
folder, on four cores. The target runs ``make signoff`` with sign-off's
release bars, under which nothing may be open, and compares the figures with
runs/signoff.csv, which signoff-05 wrote on the same layout. The verdict was
SIGNOFF PASS (31 passed; frozen, levels and faults not applicable, record
passed), and every own script, the abstract trial, the hand-off check and
the model trial passed on the same layout. The flow took about 5 minutes to
the views, and the whole target 78 minutes.

A first attempt on commit ddd6686 (release-1.1-try) stopped in the route
stage: the router writes no congestion report where no gcell edge is over
its capacity, and the stage had read a stale report in the main build folder
until then. Commit 85cce56 counts a missing report as no edge over, and this
run followed. In it the first global route had no edge over the adjusted
capacity and the one after the repair on the global routes 13, with a clean
detailed route.

What changed from 1.0
---------------------

- Constraints. The shift mode leaves ``scan_en`` free with ``test_mode`` held
  high, so its setup and hold cover capture, and ``axi_clk`` is a copy of
  ``clk`` there with the functional band between them (the tester drives
  both ports from one source). Both modes limit transitions to 0.5 ns on
  data and 0.25 ns on clock nets, as the specification derives.
- Hand-off. ``make views`` writes an SDC for each mode and corner with every
  port budget written out against that corner's mean clock arrival, and the
  parasitics of each corner. views/ holds the SDCs beside the abstract and
  the models, and sign-off holds all of them equal to a rebuild.
- Flow. Each tie cell serves at most eight loads within 40 um and its net is
  held, design repair keeps 10% of the transition limits in hand and runs
  again after each round of setup repair, ``axi_clk``'s root delay is built
  from three sizes of cell, and the floorplan keeps the outline frozen at
  RTL freeze.
- Own scripts. ``make capture-report``, ``make handoff-check`` and ``make
  model-trial`` run with the others in ``make signoff``.

Sign-off's lines
----------------

::

    signoff 1.6d: kpiv (block, ihp-sg13g2); logs in /var/cache/kpiv-release11/signoff/kpiv
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  crossings    4 of 4 items passed, 218 s
    PASS  placement    3 of 3 items passed, 528 s
    PASS  grid         7 of 7 items passed, 900 s
    PASS  coverage     3 of 3 items passed, 1319 s
    PASS  power        4 of 4 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1670 s
    PASS  lvs          11 of 11 items passed, 1697 s
    PASS  antenna      1 of 1 items passed, 1801 s
    PASS  bench        11 of 11 items passed, 1986 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  routing      6 of 6 items passed, 2151 s
    PASS  macros       11 of 11 items passed, 2299 s
    PASS  electrical   19 of 19 items passed, 2391 s
    PASS  parasitics   3 of 3 items passed, 2394 s
    PASS  corners      12 of 12 items passed, 2396 s
    PASS  slack        30 of 30 items passed, 2396 s
    PASS  ir           2 of 2 items passed, 2763 s
    PASS  exceptions   3 of 3 items passed, 2789 s
    PASS  constrained  19 of 19 items passed, 2790 s
    PASS  clocks       16 of 16 items passed, 2790 s
    PASS  sdc          23 of 23 items passed, 2791 s
    PASS  gatesim      14 of 14 items passed, 3268 s
    PASS  mutants      2 of 2 items passed, 3560 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_vector=794 synth_cells=42526 die_area_um2=3.6431e+06 core_area_um2=3.5618e+06 cell_area_um2=9.3274e+05 wire_length_um=2.7596e+06 power_mw=90.581 period_ns=7.27 setup_slack_ns=0.99221 hold_slack_ns=0.12077 timed_endpoints=38496 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS kpiv: 31 passed; not applicable: frozen, levels, faults

Capture in the shift mode
-------------------------

``make capture-report`` on sign-off's parasitics. With ``scan_en`` free the
figures are sign-off's own. The report also holds ``scan_en`` at 0 and at 1.
The kit's scan flip-flops carry their data and scan-data checks with no
condition, so the timer checks both inputs of every flip-flop whatever
``scan_en`` holds, and the two held states differ only at the clock gates
and on ``scan_en``'s own paths.

::

    state                            corner             setup ns    hold ns
    scan_en free                     slow_1p08V_125C      17.748      0.408
    scan_en free, from scan_en       slow_1p08V_125C      19.624      0.711
    capture (scan_en 0)              slow_1p08V_125C      17.748      0.408
    capture, from the resets         slow_1p08V_125C      17.748      0.419
    shift (scan_en 1)                slow_1p08V_125C      17.748      0.408

    scan_en free                     fast_1p32V_m40C      20.820      0.121
    scan_en free, from scan_en       fast_1p32V_m40C      21.352      0.154
    capture (scan_en 0)              fast_1p32V_m40C      20.820      0.121
    capture, from the resets         fast_1p32V_m40C      20.900      0.142
    shift (scan_en 1)                fast_1p32V_m40C      20.820      0.121

The worst setup in the test mode is +17.748 ns at the slow corner and
+20.820 ns at the fast one (a path from an AXI address input), and the worst
hold +0.408 ns and +0.121 ns. At the fast corner the worst hold path ends at
a scan-data input in the vector output unit, and the worst capture path of
functional logic (from ``s_axi_wdata[4]`` to ``u_regs.passes_q[0]``) has
+0.132 ns. On the release 1.0 layout the same constraints gave +17.137 /
+20.648 ns of setup and +0.412 / +0.127 ns of hold, so capture needed no fix
in the flow. The flow's repair already sees the functional paths, since it
leaves ``scan_en`` free, and the test-mode paths from the resets have
0.14 ns or more of hold.

Transitions
-----------

Worst transition on sign-off's parasitics, data and clock pins apart
(OpenSTA over every pin, functional mode):

.. list-table::
   :header-rows: 1

   * - Layout
     - Data, slow
     - Data, fast
     - Clock, slow
     - Clock, fast
     - Pins over 0.5 ns (slow / typical / fast, sign-off)
   * - release 1.0
     - 2.138 ns (``remap15558/A``)
     - 0.711 ns
     - 0.221 ns
     - 0.120 ns
     - 6,640 / 1,601 / 49
   * - release 1.1
     - 0.469 ns (an SRAM's BIST address pin)
     - 0.185 ns
     - 0.181 ns
     - 0.093 ns
     - 0 / 0 / 0

The 1.0 figures are from the run timing-01 (the new constraints on the 1.0
layout), the 1.1 figures from the layout of signoff-05. On the way, three
layouts still failed sign-off's electrical check (runs.csv, slew-01 to
slew-03): design repair alone could not mend the tie cell nets, which the
placer and setup repair had rebuffered into strings of up to 14 small
buffers and inverters that the router's timer never times.

Stall and broadcast paths
-------------------------

``make path-report`` on sign-off's parasitics (signoff-05), against release
1.0:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slow, 1.0 / 1.1
     - Hold slow, 1.0 / 1.1
     - Setup fast, 1.0 / 1.1
     - Hold fast, 1.0 / 1.1
   * - stall to lane gates
     - 2.631 / 4.694
     - 1.477 / 1.273
     - 5.446 / 6.133
     - 0.545 / 0.484
   * - stall to feed and drain gates
     - 3.518 / 4.064
     - 1.590 / 1.485
     - 5.774 / 5.941
     - 0.554 / 0.561
   * - stall to window enables
     - 3.674 / 4.432
     - 0.945 / 0.891
     - 5.756 / 6.042
     - 0.288 / 0.248
   * - broadcast edge 1
     - 1.252 / 1.143
     - 4.630 / 4.773
     - 4.880 / 4.821
     - 1.698 / 1.766
   * - broadcast edge 2
     - 4.753 / 4.896
     - 0.716 / 0.762
     - 6.251 / 6.253
     - 0.256 / 0.277
   * - broadcast edge 3
     - 4.468 / 5.184
     - 0.877 / 0.643
     - 6.149 / 6.339
     - 0.284 / 0.231
   * - broadcast edge 4
     - 0.815 / 1.070
     - 0.958 / 0.873
     - 4.602 / 4.666
     - 0.332 / 0.284

Every endpoint of each group is reached at both corners, and the constraints
hold no path exception. The stall register now reaches the lane clock gates
through inverters of drive 2 to 8 at 0.16 to 0.18 ns, where 1.0 had three
``sg13g2_buf_1`` in series at up to 0.95 ns, and the broadcast pixel
registers drive the leg registers through ``sg13g2_buf_2`` at 0.25 ns at
most, where the leg registers' setup time is 0.37 ns (0.55 ns in 1.0).

Hand-off check and model trial
------------------------------

runs/handoff-views.rst gives both in full. On the release layout the
hand-off SDCs give the block's own figures within 0.3 ps (80 figures) and
the timing models the netlist's within 2.8 ps (72 figures).

Not checked, or open
--------------------

- The chip's top level has taken neither the abstract nor the models. The
  models hold no path between ``clk`` and ``axi_clk`` inside the block, and
  a probe of the hand-off found gaps that no tool here can show the effect
  of (runs/handoff-views.rst).
- The sign-off run leaves the kit's extra DRC rules out. drc-full-03 ran them
  on this layout with no marker.
- Four mutants survive, as in 1.0 (runs/mutants.rst).
