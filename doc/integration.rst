Integration notes
=================

These notes are for the chip's top-level team. They list what the block
assumes of the chip and what the chip receives.

Clocks
------

``axi_clk`` must be ``clk`` divided by two, rising with every other rising
edge of ``clk``. The block's constraints allow ``axi_clk`` to arrive at its
port between 0.3 ns before and 0.6 ns after ``clk`` arrives at its own port,
at either corner. The chip's clock generator must keep the two ports inside
that band. No other relation between the clocks is assumed, and the block has
no asynchronous crossing.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low. Each is synchronized inside the
block, so it may change at any time relative to its clock, and each domain
may be reset alone. A reset must stay low for at least three cycles of its
domain's clock, with the clock running, and the clock must run for three
cycles after release. A shorter pulse still resets the domain, but a port
can then take one transfer in the cycle before its logic is cleared, which
the reset then discards. The interface specification gives the behaviour
of each reset.

Ports
-----

The DMA write port, the AXI4-Lite port, the clocks and the resets are on the
west edge. The vector stream and ``irq`` are on the south edge, and the test
ports on the west half of the south edge. No pin sits on the notch edges.
Signal pins are on Metal2 to Metal4.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the period, input and output
     - Load assumed
   * - DMA port (``clk``)
     - 3.3 ns
     - 10 fF
   * - vector stream and ``irq`` (``clk``)
     - 3.6 ns
     - 20 fF
   * - AXI4-Lite (``axi_clk``)
     - 7.3 ns
     - 10 fF
   * - test ports, scan shift at 25 MHz
     - 16 ns
     - 20 fF

Budgets count from the mean clock arrival at the block's registers. Every
input is assumed driven by ``sg13g2_buf_4``. Every output comes straight from
a register.

Outline and keep-out
--------------------

The block is an L. The notch at its northeast corner, a quarter of the
bounding box, holds the image-sensor receiver, and the block keeps 5 um clear
of it on every layer. The outline is fixed at RTL freeze and given in the
specification.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south.
TopMetal2 is the chip's. The block's IR-drop figure assumes feed points where
the chip's TopMetal2 straps, at a 150 um pitch, cross the block's TopMetal1
straps. The block holds its own static drop from those points to 3% of the
supply per rail. The chip's grid adds its own drop on top of that, so the
chip's share must be budgeted separately.

Hand-off views
--------------

The block is delivered as GDS, a LEF abstract (with the L outline and the
notch blocked on every layer), Liberty models at the slow and fast corners,
the netlist, SPEF and the constraints of both modes. The figures measured at
sign-off are in the README, with the run that made each.
