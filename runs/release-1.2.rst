Release 1.2 (release-1.2)
=========================

Release 1.2 changes one function: a flat correlation plane keeps the
predictor as its vector and is flagged NOPEAK (specification, "Release 1.2:
flat correlation planes"). It is an ECO on the routed database of release
1.1, whose frozen RTL, testbench, model, constraints, synthesis script and
flow scripts rebuild that database exactly; runs/eco-1.2.rst records the
ECO.

``make release`` ran in a fresh clone of commit 38c4b34 with an empty build
folder, on four cores for each sign-off run. It rebuilt release 1.1's layout
(its final DEF equal byte for byte to release-1.1's), ran sign-off on it
with the release bars, built the ECO on it (its final DEF equal byte for
byte to signoff-06's) and ran the ECO's sign-off with the release bars beside
the first, then the own scripts and trials on both layouts. Both
configurations compared their figures with runs/signoff.csv (record passed).
The whole target took 96 minutes, and the flow 157 s to the GDS of release
1.1 and the ECO 65 s more to its own.

Sign-off's lines
----------------

The ECO (kpiv_eco, signoff/kpiv_eco.toml)::

    signoff 1.6d: kpiv_eco (block, ihp-sg13g2); logs in /var/cache/kpiv-release12/signoff/kpiv_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  frozen       7 of 7 items passed, 451 s
            note: placement: frozen.except allows 45 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  antenna      1 of 1 items passed, 516 s
    PASS  placement    3 of 3 items passed, 548 s
    PASS  grid         7 of 7 items passed, 571 s
    PASS  crossings    4 of 4 items passed, 612 s
    PASS  rtl          7 of 7 items passed, 983 s
    PASS  lvs          11 of 11 items passed, 1216 s
    PASS  bench        13 of 13 items passed, 1638 s
    PASS  coverage     3 of 3 items passed, 1916 s
    PASS  parasitics   3 of 3 items passed, 2078 s
    PASS  electrical   19 of 19 items passed, 2078 s
    PASS  slack        30 of 30 items passed, 2080 s
    PASS  corners      12 of 12 items passed, 2080 s
    PASS  routing      6 of 6 items passed, 2275 s
    PASS  drc          3 of 3 items passed, 2381 s
    PASS  macros       11 of 11 items passed, 2694 s
    PASS  power        4 of 4 items passed, 2943 s
    PASS  exceptions   3 of 3 items passed, 3052 s
    PASS  constrained  19 of 19 items passed, 3053 s
    PASS  clocks       16 of 16 items passed, 3053 s
    PASS  sdc          23 of 23 items passed, 3054 s
    PASS  ir           2 of 2 items passed, 3320 s
    PASS  gatesim      18 of 18 items passed, 3553 s
    PASS  mutants      2 of 2 items passed, 3801 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_vector=794 synth_cells=42850 die_area_um2=3.6431e+06 core_area_um2=3.5618e+06 cell_area_um2=9.3665e+05 wire_length_um=2.8405e+06 power_mw=90.746 period_ns=7.27 setup_slack_ns=0.29884 hold_slack_ns=0.12087 timed_endpoints=38556 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS kpiv_eco: 32 passed; not applicable: levels, faults

Release 1.1's layout (kpiv) in the same run gave ``SIGNOFF PASS kpiv: 31
passed; not applicable: frozen, levels, faults``, with the figures of
release-1.1 (setup +0.992 ns, hold +0.121 ns, 90.6 mW).

[frozen] figures of the ECO: cells_added 364, cells_removed 45,
cells_resized 0, cells_moved 0, nets_rerouted 890, against the targets of
at most 438, 70 and 978 and none moved or resized (goals, 7 of 7).

Figures by mode and corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup func, slow / typ / fast (ns)
     - +0.992 / +1.987 / +2.498
     - +0.299 / +1.983 / +2.497
   * - Hold func, slow / typ / fast (ns)
     - +0.408 / +0.226 / +0.121
     - +0.410 / +0.227 / +0.121
   * - Setup shift, slow / fast (ns)
     - +17.748 / +20.820
     - +17.747 / +20.820
   * - Hold shift, slow / fast (ns)
     - +0.408 / +0.121
     - +0.410 / +0.121
   * - Clock skew (ns)
     - 0.181
     - 0.181
   * - IR drop
     - 0.14% (1.69 mV)
     - 0.14% (1.71 mV)
   * - Power at the workload (mW)
     - 90.6
     - 90.7
   * - Cells, synthesized / placed
     - 42,526 / 54,871
     - 42,850 / 55,190
   * - Wire length (m)
     - 2.760
     - 2.841
   * - Coverage, lines / branches
     - 99.0% / 97.9%
     - 99.0% / 98.0%
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Own scripts and trials
----------------------

Every own script and trial passed on both layouts. On the ECO's layout:
the floorplan and scan target check on the routed DEF (chains 1,056 to 1,058
on clk, 51 on axi_clk), the feed points, the stall and broadcast path report
(worst setup +1.060 ns, broadcast edge 4 at slow; worst hold +0.231 ns,
broadcast edge 3 at fast; no exception), clock skew (0.181 ns spread at
slow, 0.094 ns at fast), the capture report (setup +17.747 ns slow, hold
+0.121 ns fast), the scan shift through all eight chains, the four-state
reset check on the patched RTL and its netlist, the abstract trial, the
hand-off check (every figure within 2 ps) and the model trial (within
10 ps). On release 1.1's layout the same scripts gave the figures of
release-1.1.

Not checked, or open
--------------------

- The ECO's new logic holds the worst setup path, +0.299 ns at the slow
  corner (runs/eco-1.2.rst).
- The same four mutants survive as in release 1.1, none in the changed
  logic (runs/mutants.rst). Four of the 50 mutants that sign-off drew lie in
  the new logic (the peak unit's ``same_as_first`` of the flat flag, the
  validator's ``nopeak_q`` and two in the output stage's NOPEAK queue), and
  the bench caught all four.
- The patched testbench's runs took 51 s in signoff-06, beside a layout run,
  over the 40 s that sign-off asks for.
- The sign-off run leaves the kit's extra DRC rules out; ``make drc-full``
  was not run on the ECO's layout.
- The chip's top level has taken neither release's abstract nor models.
