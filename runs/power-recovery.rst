Power recovery of release 3.0 (base-01 to power-01)
===================================================

Release 3.0 must take at least 10% off release 2.2's power at the workload
(specification, section Power recovery). We first rolled the outlier
interrupt into the RTL and built a baseline with release 2.2's flow, then
measured where the power goes, and tried the measures in the order the
measurement gave, judging each one with ``make power-estimate`` before the
whole block went to sign-off.

Baseline (base-01, signoff-12)
------------------------------

``make final`` on the rolled-in RTL first stopped in placement, because the
stall unit's densest cells now lie in the channel of frame B's tile banks,
where no spare cluster may stand::

    Error: place.tcl, 29 spares: no free place within 100.0 um of stall's cells, densest at (781.2, 576.0) um

Such a unit now gets the nearest free rows at twice the distance. The flow
then routed with no router violation, setup +0.312 ns at the slow corner at
160 MHz and hold +0.382 (slow) and +0.108 ns (fast). Sign-off at both grades
(signoff-12, with ``--record``) failed two checks on this layout:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew16628/A 0.7609 ns (at most 0.5), _1327_/A1 0.7574 ns (at most 0.5)
    FAIL  goals        2 of 3 items passed
            fail power_mw: 92.675 (at most 81.2)
    SIGNOFF FAIL kpiv (not signed off): 29 passed; failed: electrical, goals
            fail power_mw: 107.8 (at most 94.5)
    SIGNOFF FAIL kpiv_160 (not signed off): 29 passed; failed: electrical, goals

The slew miss is the net behind ``test_mode``'s inverter, an ``inv_1`` that
drove 660 um into the resampler and window channels. The router's timer
propagates no slew behind a case analysis and read 0 ns there, so no repair
ever saw it. The repairs now free ``test_mode`` while they fix slews.

The power tables (``make power-table``) of signoff-12 are in the
specification. Clock tree 27.8 mW, flip-flops 43.3 mW, SRAMs 13.9 mW and
other logic 7.2 mW make up the 92.7 mW at 137.5 MHz.

Clock tree (clock-00 to clock-02)
---------------------------------

Every clock buffer was a ``buf_8`` or ``buf_16``, and the leaves with their
inputs took most of the tree's power. These trials all ran from the
baseline's placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells
     - Buffers
     - Arrivals spread
     - Result
   * - clock-00
     - ``buf_4`` added to the whole list
     - 1,694, 10 levels
     - 0.762 ns
     - stopped at the tree, over the 0.6 ns limit
   * - clock-01
     - leaves ``buf_4``, ``buf_8`` and ``buf_16`` above
     - 1,725
     - 0.484 ns
     - routed: setup +0.278 ns at 160 MHz, hold +0.115 ns fast; clock
       group of the estimate 29.0 to 21.2 mW, total 78.5 to 70.5 mW
   * - clock-02
     - leaves ``buf_2``
     - 1,840
     - 0.753 ns
     - stopped at the tree

Clock-pin slew at the typical corner rose from 33 to 54 ps on clock-01,
against sign-off's 150 ps.

Lanes (lanes-01 to lanes-03)
----------------------------

The lanes' gates alone on release 2.2's tree (lanes-01) stopped twice. The
cover of spare clusters ended at 19 of the 20 wanted, and the cover now goes
on below its least share while fewer than 20 clusters stand. The tree then
spread the arrivals over 0.643 ns, with the resampler's capture registers at
1.987 ns and the SRAM clock pins down to 1.344 ns. With the ``buf_4`` leaves
(lanes-02) the spread was 0.461 ns, setup +0.400 ns at 160 MHz and the
estimate 65.1 mW. With the slew repair above as well (lanes-03), OpenSTA
found no slew over the limit on the flow's parasitics.

All measures (power-01)
-----------------------

With the gates of the resampler, the validator, the peak unit and the
control units added, placement first stopped in the scan stitching
(``scan: no second stage after u_core_reset.sync_first_q``), because the
placer had put a buffer between the two stages of the core reset
synchronizer. The stitching now follows buffers. The block then routed with
no router violation:

.. list-table:: Flow figures, 160 MHz constraints
   :header-rows: 1

   * - Figure
     - base-01
     - power-01
   * - synthesized cells, area
     - 41,597, 683,679 um2
     - 34,933, 633,273 um2
   * - utilization of the L core at the floorplan
     - 53.0%
     - 51.2%
   * - after placement, spares included
     - 55.0%
     - 53.2% (the floorplan check: 53.9%)
   * - clock buffers built on clk, arrivals spread
     - (not kept), 0.464 ns
     - 2,620, 0.494 ns
   * - setup at slow, hold at slow and fast
     - +0.312, +0.382, +0.108 ns
     - +0.122, +0.354, +0.113 ns
   * - power estimate, 137.5 MHz
     - 78.5 mW
     - 38.0 mW (SRAMs 10.3 to 1.8 mW)

The utilization at the floorplan is now 1.8 points under the 53% start that
the specification asks for within half a point. The outline is frozen and
the gates took out more hold multiplexers than they added, so the only ways
back would be a new outline or logic added to reach a size, and neither is
allowed. It stands open in tb/pending.

Sign-off of this layout (signoff-13) was stopped after its equivalence
check failed:

::

    FAIL  equiv        5 of 6 items passed, 443 s
            fail macros: 4 of 2000 macro inputs differ from the synthesised netlist: u_window_b.u_macro/A_CLK, u_window_a.u_macro/A_CLK, g_bank[3].u_sram.u_macro/A_CLK, g_bank[2].u_sram.u_macro/A_CLK

The flow feeds each SRAM clock pin from the tree net nearest to it whose
arrival lands in the early window. With 196 clock gates in place of 38, the
nearest such nets of four SRAMs were branches behind gates, which would have
stopped those SRAMs' clocks whenever the gates closed. Feed points behind a
gate are now left out (power-02).

Sizing recovery after routing was not tried. Sign-off of power-02 is
signoff-14 (release record runs/release-3.0.rst).
