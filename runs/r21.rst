clock-01, spare-01 and r21-01 to r21-03: spare cells and the SRAM clock feed
==============================================================================

Each run rebuilt the block from synthesis to the repaired, routed layout on
four threads (about three minutes a run). Figures are the flow's own, from
the router's extraction, at 6.25 ns.

clock-01: SRAM clocks fed from the nearest tree net
---------------------------------------------------

Release 2.0 fed each early SRAM clock pin from higher up its own branch. At
the plane buffer and field memory the only level early enough came at
0.556 ns against a target of 1.432 ns, so four buffers in series pulled each
pin back, 13 over the eight pins. The flow now looks for the nearest tree
net within 300 um whose arrival with the pin's own buffer lands in the
0.10 ns window before the target, measures the buffer's delay once placed
and feeds it once more from the net that suits that delay. The buffer's
delay came out at 0.14 to 0.30 ns, against the 0.27 ns that the flow took for
every pin.

On release 2.0's netlist and floorplan the spread of ``clk`` arrivals at the
tree went from 0.490 to 0.417 ns, with at most two buffers in front of a pin.
The routed layout's slow setup fell from +0.363 to +0.162 ns, on a
resampler path (``base_fraction_y_q[1]`` to ``head_data_q[63]``, the same
clock branches and a longer data path after repair), so clock-01 alone says
little about setup. The change went on with the spares.

spare-01: the first spare clusters
----------------------------------

The spare stage as first written put eight of 28 clusters into the SRAM
channels. The tree stage then stopped::

    clock: clk arrivals spread over 0.64 ns ... see cts_unbalanced.odb

The channels hold the capture registers of the SRAM reads, and the window
channel's leaves came 0.64 ns after the SRAM clock pins. With the SRAM
columns and channels closed to spares, 24 clusters remained (456 cells, 6,619
um2). Setup repair then moved a free spare flip-flop 320 um from its
cluster, so every spare cell is placed firm. Against a rebuild of release
2.0 on the same flow, the spares took placement from 55.6% to 55.8% of the
L core and setup after the tree from +0.318 to +0.177 ns, and the tree's
spread from 0.490 to 0.576 ns.

r21-01: spares and the new SRAM clock feed
------------------------------------------

Both changes together. The tree builder reported::

    [INFO CTS-0901]  Latency 1659.5 - 1931.5 ps, skew 272.0 ps

against 1517.7 to 1674.9 ps without spares. The spread was 0.576 ns, 24 ps
under the stop, and two tile-bank clock pins came 0.146 ns after the target.
Three pins shared one feed net there, most likely made later by the loads
that the later pins added to it. Routed, slow setup was
+0.173 ns and fast hold +0.126 ns.

Six of the 24 clusters were cover clusters where no logic lies: four in the
empty band at the north end of the west leg, north of the peak unit and
validator, and two at the die's east edge. Their flip-flops sit on ``clk``,
and the tree builder stretched the whole tree to balance them.

r21-02 and r21-03: cover clusters only among the logic
------------------------------------------------------

A grid square takes part in the cover only where cells fill a share of it
(``spare_least_logic``). At a fifth, 19 clusters were left and the stage
stopped on its lower bound of 20 (r21-02). With the bound lowered for that
run alone, the tree came back to 1,587 to 1,751 ps, which showed the cause.
At a tenth (r21-03), 20 clusters:

.. list-table:: Runs at the tree and after routing
   :header-rows: 1

   * - Figure
     - Release 2.0 rebuilt
     - r21-01
     - r21-03
   * - spare clusters, cells with ties, area
     - none
     - 24, 456, 6,619 um2
     - 20, 380, 5,516 um2
   * - utilization of the L core after placement
     - 55.6%
     - 55.8%
     - 55.8%
   * - ``clk`` latency at the tree builder
     - 1.518 to 1.675 ns
     - 1.660 to 1.932 ns
     - 1.589 to 1.721 ns
   * - spread of ``clk`` arrivals with the SRAM pins
     - 0.490 ns
     - 0.576 ns
     - 0.464 ns
   * - buffers in front of the SRAM clock pins, most in series
     - 13, 4
     - 10, not counted
     - 4, 1
   * - setup slow after the tree
     - +0.318 ns
     - +0.239 ns
     - +0.267 ns
   * - global route overflow, before and after repair (gcell edges)
     - 8 and 23
     - 0 and 0
     - 9 and 11
   * - setup slow at global route, after repair
     - +0.148 ns
     - +0.081 ns
     - +0.149 ns
   * - routed and repaired, setup slow and hold fast
     - +0.363 and +0.119 ns
     - +0.173 and +0.126 ns
     - +0.313 and +0.113 ns
   * - router violations
     - 0
     - 0
     - 0

r21-03's floorplan and scan target check passed on the placed DEF, spares
included::

    pass  utilization: 55.8% of the L core (1527943 of 2739211 um2), target 53% -0.5/+3.0
    pass  scan: 8 chains (clk 1069/1069/1069/1069/1069/1069/1069, axi_clk 73), 0 flip-flops in none
    pass  spares: 20 clusters of the mix, 380 cells with their tie cells, 5516 um2, within 17 um of their middles (feed 1, lanes_row0 3, lanes_row1 2, lanes_row2 1, peak 1, regs 2, resampler 4, stall 1, stall_register 1, validator 3, vector_out 1)
    pass  spares: each of 11 units with a cluster of its own within 150 um of its cells, and every cluster near its unit's cells (at least 25 of them, or a tenth)
    pass  spares: 40 flip-flops in chains of their own clock, clocked from its port through buffers and inverter pairs alone, scan enable likewise
    pass  spares: 580 inputs on tie cells of their own cluster with at most 8 loads, gate outputs free

The picture shows the clusters in green on the placed block
(``make record-spares-picture``):

.. image:: spares.png

The plan's 28 clusters are not reached. The SRAM channels and the empty
areas take none, for the reasons above, and the resampler's cells in the
bank channels have no spare within 150 um. The nearest clusters are in the
strips beside the SRAM column. Global routing ends with 11 gcell edges over
the adjusted capacity, none short of real tracks, and the detailed route is
clean. The r21-03 layout is the one that signoff-08 signed off.
