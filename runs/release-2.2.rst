Release 2.2 (signoff-10 and release-2.2)
========================================

Release 2.2 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 ``OUTLIER`` as a
metal-only change on release 2.1's routed database (specification, section
Outlier interrupt; the change's arrangements are in the record
outlier-irq). Release 2.2 is commit 750b286.

Runs
----

signoff-10 signed off both of the change's configurations with
``--record`` on commit 67ec1fb, on the changed layout that make rebuilt
there (its DEF equal to that of run outlier-irq-03), in two checkouts of the
commit side by side on six threads each, beside the own checks and a mutant
run (about 94 minutes):

::

    SIGNOFF PASS kpiv_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kpiv_eco_160: 31 passed; not applicable: levels, faults, record

The own scripts passed on the same layout: the floorplan and scan target
check with the 34 spares in use, the feed points, and at both grades the
stall and broadcast path report, the capture report, the hand-off check
(0.4 ps at most), the model trial (2.6 ps at most, and the band lines
below), the clock skew (spread 0.472 ns slow, 0.226 ns fast) and the new
crossing report; once the scan shift through all eight chains (7 x 1,069 on
``clk``, 73 on ``axi_clk``), the four-state reset check on the patched RTL,
its synthesis and the changed netlist, and the abstract trial (233 of 233
nets, overflow 0).

release-2.2 is ``make release`` in a clean clone of 750b286 with an empty
build folder (the build made at 67ec1fb's clone and fast-forwarded to 750b286,
which differs only in runs/signoff.csv and runs/runs.csv, so make rebuilt nothing):

::

    SIGNOFF PASS kpiv_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS kpiv_eco_160: 32 passed; not applicable: levels, faults

the release run's own checks had begun when this was written and were cut by the session's end, so the own scripts' results are those of signoff-10 on the same layout (make rebuilt the DEF byte for byte).

Before and after
----------------

.. list-table:: Releases 2.1 (signoff-08) and 2.2 (signoff-10), sign-off figures (ns unless stated)
   :header-rows: 1

   * - Figure
     - 2.1, 137.5 MHz
     - 2.2, 137.5 MHz
     - 2.1, 160 MHz
     - 2.2, 160 MHz
   * - setup, func slow / typ / fast
     - +1.264 / +2.280 / +2.672
     - +1.264 / +2.280 / +2.672
     - +0.274 / +1.290 / +1.682
     - +0.274 / +1.290 / +1.682
   * - hold, func slow / typ / fast
     - +0.383 / +0.212 / +0.116
     - +0.385 / +0.212 / +0.110
     - the same
     - the same
   * - setup, shift slow / typ / fast
     - +11.184 / +15.680 / +18.220
     - +11.160 / +15.667 / +18.212
     - the same
     - the same
   * - new crossings, worst setup slow / hold fast
     - none
     - +2.539 / +0.110
     - none
     - +1.549 / +0.110
   * - stall to lane gates, setup slow / hold fast
     - +4.670 / +0.437
     - +4.670 / +0.437
     - +3.680 / +0.437
     - +3.680 / +0.437
   * - broadcast edge 1, 2-3, 4, setup slow
     - +1.391, +4.711, +1.821
     - +1.391, +4.711, +1.821
     - +0.401, +3.721, +0.831
     - +0.401, +3.721, +0.831
   * - broadcast, worst hold fast
     - +0.213 (edge 3)
     - +0.213 (edge 3)
     - the same
     - the same
   * - AXI inputs and outputs, setup slow / hold fast
     - +5.566 / +0.113, +5.964 / +0.158
     - +5.566 / +0.113, +5.964 / +0.159
     - +3.586, +3.984
     - +3.586, +3.984
   * - DMA inputs, stream outputs, ``vec_ready``, setup slow
     - +1.696, +2.209, +1.558
     - +1.696, +2.209, +1.558
     - +0.706, +1.219, +0.568
     - +0.706, +1.219, +0.568
   * - cells, synthesized / placed
     - 41,364 / 54,842
     - 41,597 (patched RTL) / 54,842
     - the same
     - the same
   * - spares in use / left (cells with ties)
     - 0 / 380
     - 34 / 346
     - the same
     - the same
   * - wire length (m)
     - 2.991
     - 2.996
     - the same
     - the same
   * - power at the workload (mW)
     - 90.3
     - 90.3
     - 105.0
     - 105.0
   * - static IR drop
     - 0.17%
     - 0.17%
     - 0.20%
     - 0.20%
   * - clock skew (sign-off)
     - 0.239
     - 0.239
     - the same
     - the same

.. list-table:: Spares used and left by cluster
   :header-rows: 1

   * - Cluster
     - Used
     - Left
   * - ``regs_1`` (``axi_clk``)
     - 2 flip-flops, 12 gates
     - none
   * - ``regs_2`` (``axi_clk``)
     - 1 flip-flop, 8 gates
     - 1 flip-flop, mux2, xor2, o21ai, nand3
   * - ``resampler_4`` (``clk``)
     - 2 flip-flops, 9 gates
     - nand2, mux2, nand3
   * - the other 17 clusters
     - none
     - all 14 cells each

Clock band of the models at the band's ends (``make model-trial``, the same
lines at both grades and in both modes)::

    band 160 func slow offset -0.3291 setup +0.9128 hold -0.0100 early, hold fails  ok
    band 160 func slow offset -0.3191 setup +0.9028 hold +0.0000 in band, both met  ok
    band 160 func slow offset +0.5837 setup +0.0000 hold +0.9028 in band, both met  ok
    band 160 func slow offset +0.5937 setup -0.0100 hold +0.9128 late, setup fails  ok
    band 160 func fast offset -0.3193 setup +0.9111 hold -0.0100 early, hold fails  ok
    band 160 func fast offset -0.3093 setup +0.9011 hold +0.0000 in band, both met  ok
    band 160 func fast offset +0.5918 setup +0.0000 hold +0.9011 in band, both met  ok
    band 160 func fast offset +0.6018 setup -0.0100 hold +0.9111 late, setup fails  ok

Not run or not met
------------------

The release's bench patch (that of ab2c5ae) lets two mutants of the new
logic survive (eco-mutants-01): the clear toggle and its seen copy kept
through an AXI reset. The better test came after the release. The
sign-off's bench runs took 191 s and 183 s against the 40 s it asks for.
`make drc-full` with the kit's extra rules passed on the changed layout
with no marker (drc-full-06).
