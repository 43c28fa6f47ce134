Release 2.1 (signoff-08 and release-2.1)
========================================

Release 2.1 is release 2.0 with spare cells in a new layout of the same
outline, pins and pin order, and with timing models that carry their supply
pins, the clock pins' 0.25 ns transition limit and the band of ``axi_clk``
against ``clk`` as checks. The RTL, the function and the constraints are
release 2.0's. The layout is implemented at 6.25 ns and signed off at
137.5 MHz (signoff/kpiv.toml) and at 160 MHz (signoff/kpiv_160.toml).

signoff-08
----------

Both configurations ran with ``--record`` on the layout of run r21-03, side
by side on six threads each, and wrote runs/signoff.csv. Both passed::

    SIGNOFF PASS kpiv_160: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kpiv: 30 passed; not applicable: frozen, levels, faults, record

The [frozen] check of kpiv_160 kept ports, pins, pin order and outline
against release 2.0's layout, built from 5bd0f28 by ``make frozen-start``
(4 of 4). Its other figures count what changed from release 2.0's layout,
which the table does not keep: 3,584 cells added, 2,599 removed, 3,716
resized and 27,533 moved. Sign-off's notes that bear on this release::

    PASS  bench        13 of 13 items passed, 2136 s
            note: the runs took 123 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 2391 s
            note: not a full proof: 77 of 24625 compare points rest on 20000 random cycles (u_resampler.u_channel_a.assembly_q[48], ...)

The own scripts passed on the same layout (build folder of signoff-08,
sign-off's parasitics of kpiv_160): at both grades the stall and broadcast
path report and the capture report at both corners, the hand-off check
(every figure within 0.5 ps) and the model trial (port groups within
2.6 ps, and the clock band below); once the floorplan and scan target check
on the placed and routed DEF, the feed points, the clock skew (spread 0.472
ns at slow, 0.226 ns at fast, SRAM pins included, against 0.6 ns), the scan
shift through all eight chains (1,069 flip-flops on each ``clk`` chain, 73
on ``axi_clk``, spares included), the four-state reset check on the RTL, the
synthesized and the placed netlist, and equivalence of the placed netlist
with the RTL.

The model trial's clock band gave the same lines at both grades, in both
modes and at both corners, for example at 160 MHz, func, slow::

    band 160 func slow offset -0.31 setup +0.9100 hold -0.0100 early, hold fails  ok
    band 160 func slow offset -0.30 setup +0.9000 hold +0.0000 in band, both met  ok
    band 160 func slow offset +0.00 setup +0.6000 hold +0.3000 in band, both met  ok
    band 160 func slow offset +0.45 setup +0.1500 hold +0.7500 in band, both met  ok
    band 160 func slow offset +0.60 setup +0.0000 hold +0.9000 in band, both met  ok
    band 160 func slow offset +0.61 setup -0.0100 hold +0.9100 late, setup fails  ok
    band 160 func slow: PASS

release-2.1
-----------

``make release`` ran in a fresh clone of commit 7e7bdb1 with an empty build
folder, on four threads for each sign-off run, beside make drc-full and,
for its last half, a CI rehearsal. It rebuilt the layout, whose final DEF is
equal byte for byte to that of r21-03 and signoff-08, built release 2.0's
layout from 5bd0f28 for the [frozen] table (its DEF equal to the one
signoff-08 used), wrote the views of both grades, and ran both sign-off
configurations with the release bars side by side, then the own scripts.
Both compared their figures with runs/signoff.csv (record 15 of 15)::

    PASS  lock 3/3, rebuilt 9/9, design 14/14, size 2/2, structure 7/7, equiv 6/6, crossings 4/4,
          lvs 11/11, frozen 4/4, bench 13/13, drc 3/3, rtl 7/7, routing 6/6, antenna 1/1, grid 7/7,
          placement 3/3, electrical 19/19, parasitics 3/3, slack 30/30, corners 12/12, coverage 3/3,
          exceptions 3/3, constrained 19/19, clocks 16/16, sdc 23/23, power 4/4, macros 11/11,
          ir 2/2, gatesim 18/18, mutants 2/2, goals 2/2, record 15/15; N/A levels, faults
    figures: bench_cycles_per_vector=794 synth_cells=41364 die_area_um2=3.6431e+06 core_area_um2=3.5618e+06 cell_area_um2=9.4077e+05 wire_length_um=2.9908e+06 power_mw=105 period_ns=6.25 setup_slack_ns=0.274 hold_slack_ns=0.11603 timed_endpoints=39006 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS kpiv_160: 32 passed; not applicable: levels, faults

    (kpiv: the same checks and counts, frozen not applicable)
    SIGNOFF PASS kpiv: 31 passed; not applicable: frozen, levels, faults

The run took 105 minutes and exited 0. Every own script passed: at both
grades the stall and broadcast path report and the capture report at both
corners, the hand-off check and the model trial, whose clock band sessions
gave the lines of signoff-08 above in both modes and at both corners; once
the floorplan and scan target check on the placed and routed DEF, the feed
points, the clock skew (spread 0.472 ns at slow and 0.226 ns at fast), the
scan shift through all eight chains, the four-state reset check on the RTL,
the synthesized and the placed netlist, and the abstract trial (233 of 233
nets routed at the stand-in top, overflow 0). The bench's runs took 121 s
in kpiv_160's bench check.

The CI rehearsal (ci-15) ran ``.ci/run`` on a clean clone of 7e7bdb1 with an
empty HOME, beside the release run: 12 of 12 steps passed in 25.7 minutes,
over the 20 minutes that CI aims at. Sign-off's function checks took 945 s
of it, with the release run's two sign-off runs on the same cores. make drc-full on the same layout found no
marker in 862 rules (drc-full-05).

Before and after
----------------

Release 2.0's figures are from signoff-07 and the own scripts on the layout
of g160-06 (commit 5bd0f28), release 2.1's from signoff-08 and the own
scripts on the layout of r21-03. Port groups are the hand-off check's
reference session on the routed block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 137.5 MHz
     - Release 2.1, 137.5 MHz
     - Release 2.0, 160 MHz
     - Release 2.1, 160 MHz
   * - Setup func, slow / typ / fast (ns)
     - +1.357 / +2.219 / +2.651
     - +1.264 / +2.280 / +2.672
     - +0.367 / +1.229 / +1.661
     - +0.274 / +1.290 / +1.682
   * - Hold func, slow / typ / fast (ns)
     - +0.378 / +0.213 / +0.113
     - +0.383 / +0.212 / +0.116
     - +0.378 / +0.213 / +0.113
     - +0.383 / +0.212 / +0.116
   * - Setup shift, slow / typ / fast (ns)
     - +12.764 / +16.618 / +18.815
     - +11.184 / +15.680 / +18.220
     - the same as 137.5 MHz
     - the same as 137.5 MHz
   * - Hold shift, slow / typ / fast (ns)
     - +0.378 / +0.213 / +0.113
     - +0.383 / +0.212 / +0.116
     - the same as 137.5 MHz
     - the same as 137.5 MHz
   * - Stall to lane gates, setup slow / hold fast (ns)
     - +3.985 / +0.453
     - +4.670 / +0.437
     - +2.995 / +0.453
     - +3.680 / +0.437
   * - Broadcast edge 1, setup slow / hold fast (ns)
     - +1.472 / +1.609
     - +1.391 / +1.633
     - +0.482 / +1.609
     - +0.401 / +1.633
   * - Broadcast edges 2 and 3, setup slow / hold fast (ns)
     - +4.752 / +0.215
     - +4.711 / +0.213
     - +3.762 / +0.215
     - +3.721 / +0.213
   * - Broadcast edge 4, setup slow / hold fast (ns)
     - +1.585 / +0.219
     - +1.821 / +0.214
     - +0.595 / +0.219
     - +0.831 / +0.214
   * - AXI inputs, setup slow / hold fast (ns)
     - +5.629 / +0.118
     - +5.566 / +0.113
     - +3.649 / +0.118
     - +3.586 / +0.113
   * - AXI outputs, setup slow / hold fast (ns)
     - +5.975 / +0.158
     - +5.964 / +0.158
     - +3.995 / +0.158
     - +3.984 / +0.158
   * - DMA inputs, setup slow / hold fast (ns)
     - +1.622 / +0.140
     - +1.696 / +0.176
     - +0.632 / +0.140
     - +0.706 / +0.176
   * - Stream outputs, setup slow / hold fast (ns)
     - +2.165 / +0.163
     - +2.209 / +0.194
     - +1.175 / +0.163
     - +1.219 / +0.194
   * - ``vec_ready``, setup slow / hold fast (ns)
     - +1.433 / +0.228
     - +1.558 / +0.188
     - +0.443 / +0.228
     - +0.568 / +0.188
   * - Clock skew, sign-off / own spread at slow and fast with SRAMs (ns)
     - 0.225 / 0.493 and 0.242
     - 0.239 / 0.472 and 0.226
     - the same layout
     - the same layout
   * - Cells, synthesized / placed
     - 41,364 / 53,857
     - 41,364 / 54,842
     - the same
     - the same
   * - Spare clusters, cells with ties, area
     - none
     - 20, 380, 5,516 um2
     - none
     - the same
   * - Utilization of the L at the floorplan / placement
     - 52.9% / 55.6%
     - 52.9% (53.1% with the spares) / 55.8%
     - the same
     - the same
   * - Power at the workload (mW)
     - 89.9
     - 90.3
     - 104.6
     - 105.0
   * - Static IR drop, worst rail
     - 0.12% (1.43 mV)
     - 0.17% (2.08 mV)
     - 0.14% (1.66 mV)
     - 0.20% (2.42 mV)
   * - Wire length (m)
     - 2.972
     - 2.991
     - the same
     - the same

The worst setup at 160 MHz fell by 93 ps. The binding class is still the
SRAM reads, now from tile banks 2 and 3 into resampler channel B's capture
registers (+0.274 ns, against +0.367 ns in release 2.0). At the tree stage
those two clock pins came 26 ps after the target, 0.22 ns before the mean
instead of 0.25 ns, most likely because the second feed gave the pin's
buffer a new wire and so a delay other than the one measured. Edge 1 lost 81 ps and edge 4 gained 236 ps, both from
placement and repair. The shift mode's setup fell by 1.6 ns, which its
40 ns period does not need.

Not checked
-----------

- The rebuilt views are held equal by sign-off's rebuilt check; no chip-level
  tool other than OpenSTA and the stand-in top read the models.
- The bench's nine runs took 123 s together in signoff-08, with a second
  sign-off beside it, over the 40 s that sign-off asks for.
