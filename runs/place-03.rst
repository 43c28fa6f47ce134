Clock tree skew and the placement guides (place-03)
===================================================

The target is a spread of clock arrivals under 0.6 ns over the core domain,
with the eight SRAM clock pins and all 38 clock gates in the tree.

What failed
-----------

The first trees spread clk's arrivals over 0.80 ns (cts-01), and 0.72 ns when
built from the two strongest buffers alone (cts-02). The late registers were
all behind lane clock gates, up to 2.58 ns against a mean of 2.11 ns. Moving
late gates up the tree by script brought the spread to 0.47 ns, but after the
peak unit and validator were guided into the west leg it rose to 0.83 ns again
(place-02). The tree builder reported its own skew within its limit, since
that limit bounds only the skew between registers joined by a path.

.. list-table:: Clock path to ``u_array.g_row[0].g_lane[4].u_lane.chain_q[0]`` in place-02, slow corner
   :header-rows: 1

   * - Point
     - Arrival (ns)
     - Place (um)
   * - lane gate clock input
     - 1.09
     - 550, 1164
   * - gate output, 0.11 pF and a 0.71 ns edge
     - 1.74
     -
   * - root buffer of the gate's tree
     - 2.11
     - 488, 975
   * - leaf buffers
     - 2.56 to 2.79
     - 369 to 575, 975 and 1591
   * - register clock pin
     - 2.59
     - in lane row 0, y 1164 to 1304

Diagnosis
---------

Lane row 0's clock buffers stood below window buffer B, in the window channel,
and in the soft blockage at the top of the leg, 200 to 400 um from the
registers they drive. The detailed placer keeps every cell that is outside a
region's group out of that region, and the tree's buffers join no group, so
none of them could stand among the guided lanes.

Fix
---

The placement guides steer global placement and are removed right after it.
The scan stitch, repair and clock tree then place their cells next to the
lanes. The script that moved late gates up the tree was removed with it,
since no gate was late any more. SRAM clock pins earlier than 0.15 ns under
the mean get a buffer (three pins), and axi_clk's tree gets delay cells at its
root until its mean latency is within 0.1 ns of clk's.

.. list-table::
   :header-rows: 1

   * - Run
     - clk arrivals (ns)
     - Spread (ns)
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
   * - cts-01
     - 1.78 to 2.58
     - 0.80
     -
     -
   * - place-02
     - 1.75 to 2.59
     - 0.83
     -
     -
   * - place-03
     - 1.61 to 1.83
     - 0.22
     - +0.108
     - +0.177 / +0.100
