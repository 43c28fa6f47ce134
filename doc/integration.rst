Integration notes
=================

These notes are for the chip's top-level team. They give what the chip's
floorplan, power grid, clocks, timing and test need to take the block as it
is delivered, and what the block assumes of the chip. Coordinates are in um,
in the block's own frame with its origin at the southwest corner of the
bounding box. Every measured figure names the run that made it, and the
record of that run holds the reports behind it. The layout's figures are
those of power-03, the layout whose views are committed (views/ and
views/160). power-03 was made from the routed database of power-02 by the
repair stage alone, and where power-03 has no measured figure yet, the
figure given is power-02's and says so.

From release 2.0 one layout is delivered in two speed grades, 137.5 MHz and
160 MHz. The grades share the outline, pins, abstract and supply, and
differ in their clocks, timing views and constraints.

Outline and notch
-----------------

The block is an L. Its bounding box is 1,908.48 by 1,908.90 um (SIZE in the
LEF abstract) and the notch is the bounding box's northeast quarter.

.. list-table:: Outline
   :header-rows: 1

   * - Corner
     - x
     - y
   * - southwest
     - 0.00
     - 0.00
   * - southeast
     - 1,908.48
     - 0.00
   * - east end of the notch's south edge
     - 1,908.48
     - 1,001.70
   * - inner corner
     - 1,001.76
     - 1,001.70
   * - north end of the notch's west edge
     - 1,001.76
     - 1,908.90
   * - northwest
     - 0.00
     - 1,908.90

The notch is 906.72 by 907.20 um and holds the image-sensor receiver. The
specification's 5 um keep-out lies on the notch's side of its two inner
edges, so the receiver must stay east of x = 1,006.76 and north of
y = 1,006.70, and may fill the notch from there to the bounding box's north
and east edges. The block draws nothing in the notch on any layer, and it
keeps its own wires and cells a further 5 um back on its side of those edges
(an obstruction on every routing layer in the floorplan), so at least 10 um
lies between the block's metal and the receiver.

The LEF abstract describes the L as the block's OVERLAP geometry, so a placer
that reads it sees the notch as free. Its obstructions cover the L only, on
Metal1 to TopMetal1, with an opening round each signal pin. TopMetal2 carries
no obstruction and belongs to the chip everywhere, over the block too.

Pins
----

Signal pins lie on the west and south edges, on the layer and in the ranges
below. No pin sits on the notch edges, the east edge or the north edge. Each
pin is 0.20 um wide and reaches 0.72 um into the block from the edge.

.. list-table:: Signal pins by edge (positions are pin centres)
   :header-rows: 1

   * - Edge and layer
     - Pins
     - Range
   * - west, Metal3 (y)
     - ``dma_valid``, ``dma_addr[9:0]``, ``dma_data[63:0]``, ``dma_last``, ``dma_ready``
     - 21.42 to 430.92
   * - west, Metal3 (y)
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 436.38 to 452.34
   * - west, Metal3 (y)
     - AXI4-Lite, ``s_axi_awaddr[7:0]`` to ``s_axi_rready``
     - 457.80 to 980.28
   * - south, Metal2 (x)
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 13.92 to 67.20
   * - south, Metal2 (x)
     - ``vec_valid``, ``vec_data[31:0]``, ``vec_last``, ``vec_ready``, ``irq``
     - 1,408.32 to 1,648.32

The interface specification gives each port's function. Every output is
driven from a flip-flop, and no path runs from an input to an output in one
cycle.

Antenna data
~~~~~~~~~~~~

The abstract gives the antenna data that the layout tool computes from the
routed block: the gate area and the block's own worst ratios for 115 inputs,
and the diffusion area for all 85 outputs. The other 33 signal pins are inputs
that drive nothing inside the block (``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:6]`` and ``s_axi_wstrb[3:1]``), so
they have no gate area and no metal inside, and the abstract gives none. The
chip's router must count the gate area behind each input when it checks its
own wire to that pin.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the
slow corner, 1.32 V at the fast). Its pins are its TopMetal1 straps, which
run north to south over both legs.

.. list-table:: Supply pins on TopMetal1
   :header-rows: 1

   * - Net
     - Width
     - Straps
     - Centre of the first strap (x)
     - Pitch
     - Extent (y)
   * - VDD
     - 2.2 um
     - 25
     - 61.48
     - 75.6 um
     - 11.12 to 1,898.19 west of the notch, 11.12 to 995.06 under it
   * - VSS
     - 2.2 um
     - 25
     - 23.68
     - 75.6 um
     - 10.71 to 1,897.78 west of the notch, 10.71 to 995.06 under it

The chip must join every strap from TopMetal2. The block's IR-drop figure
assumes TopMetal2 straps running east to west at a 150 um pitch per net (VDD
at y = 37.5 + 150k, VSS at y = 112.5 + 150k), each crossing feeding the
TopMetal1 strap of its own net through a via stack. That gives 253 VDD and
228 VSS feed points (listed in the sign-off configuration's power file).
power-03 has not been signed off yet, so the power and drop are power-02's
(signoff-14). At the workload the block draws 43.7 mW at the typical corner
at 137.5 MHz, about 36 mA per rail, and the static drop from those points to
the cells is 0.12% of the supply per rail against the specification's 3%. At
160 MHz it draws 50.8 mW, and the drop is 0.14% against the grade's 3%. The
chip's grid adds its own drop to that, so the chip's share must be budgeted
separately. The SRAMs take their supplies from the block's own Metal5 grid.

Clocks
------

.. list-table:: Clock requirements by grade
   :header-rows: 1

   * - Requirement
     - 137.5 MHz grade
     - 160 MHz grade
   * - ``clk`` period
     - 7.27 ns
     - 6.25 ns
   * - ``axi_clk`` period
     - 14.55 ns
     - 12.5 ns
   * - ``axi_clk`` against ``clk`` at the clock sources, ahead of the ports' drivers
     - -0.3 to +0.6 ns
     - -0.3 to +0.6 ns
   * - ``axi_clk`` against ``clk`` at the block's pins, slow corner
     - -0.3481 to +0.5545 ns
     - -0.3481 to +0.5545 ns
   * - ``axi_clk`` against ``clk`` at the block's pins, fast corner
     - -0.3181 to +0.5813 ns
     - -0.3181 to +0.5813 ns
   * - scan test clock on both ports
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
   * - timing views and hand-off SDCs
     - views/
     - views/160
   * - the block's own constraints
     - constraints/kpiv_func.sdc, constraints/kpiv_shift.sdc
     - constraints/kpiv_160_func.sdc, constraints/kpiv_160_shift.sdc

At both grades ``axi_clk`` must be ``clk`` divided by two, in phase with it
and rising with every other rising edge of ``clk``. The block's constraints
allow ``axi_clk`` from 0.3 ns before to 0.6 ns after ``clk`` at the clock
sources, at either corner. They take each clock port as driven by
``sg13g2_buf_4``, whose delay into the larger load of the ``clk`` pin puts
``clk`` 42.9 to 48.1 ps behind ``axi_clk`` at the pins at the slow corner
and about 16 to 18 ps at the fast:

.. list-table:: Clock arrivals after the ports' drivers, early / late (hand-off SDCs)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``axi_clk``
   * - slow
     - 46.43 / 51.32 ps
     - 3.22 / 3.56 ps
   * - fast
     - 17.62 / 19.47 ps
     - 1.33 / 1.47 ps

At the pins, sign-off therefore covers a band narrower at the late end and
wider at the early end, as in the table above. The chip must keep
``axi_clk`` at its pin inside the band at the pins of each corner. The
timing models carry that band as checks between the two clock pins (section
Timing views and constraints). No other relation between the clocks is
assumed, and the block has no asynchronous crossing.

The 160 MHz grade registers the AXI4-Lite address, write data and strobe at
the ports, and the AXI latency in ``axi_clk`` cycles is the same as before
(interface specification, section AXI4-Lite registers). The interconnect
must keep each payload stable while its valid is asserted, as AXI requires.

.. list-table:: Mean clock arrival at the registers, from the hand-off SDCs, with the constraints' 5% derates
   :header-rows: 1

   * - Clock
     - Slow corner, late / early
     - Fast corner, late / early
   * - ``clk``
     - 2.142 / 1.938 ns
     - 0.870 / 0.787 ns
   * - ``axi_clk``
     - 2.195 / 1.986 ns
     - 0.919 / 0.832 ns

The arrivals count from the clock's ideal edge ahead of the port's driver, and
do not depend on the grade. The earliest ``clk`` sinks are the SRAM clock
pins, which the layout takes early to give the SRAM reads time at 6.25 ns. The
clock skew report (``make clock-skew``) of power-02 passed but its figures
were not recorded, and power-03 has had none, so no spread by sink is given
here; sign-off's skew across the core domain was 0.348 ns on power-02
(signoff-14), against 0.6 ns.

The timing views carry the insertion delays in their arcs, so a top level
timed with them needs no separate latency for the block's clock ports.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low. Each is synchronized inside the
block, so it may change at any time relative to its clock, and each domain
may be reset alone. A reset must stay low for at least three cycles of its
domain's clock, with the clock running, and the clock must run for three
cycles after release. A shorter pulse still resets the domain, but a port
can then take one transfer in the cycle before its logic is cleared, which
the reset then discards. The interface specification gives the behaviour
of each reset. In test mode the synchronizers are bypassed and the reset
ports act directly, so the tester owns both resets.

Scan
----

Every flip-flop is a scan flip-flop. There are eight chains, each from
``scan_in[n]`` to ``scan_out[n]``, and no chain crosses a clock.

.. list-table:: Scan chains, spare flip-flops included
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 1,074 flip-flops each, 1,075 in chains 3 and 6
   * - 7
     - ``axi_clk``
     - 76 flip-flops

The lengths are those of the stitching record that the placement stage
writes. power-03 keeps the placement of power-02, and CI run ci-21 built
that stage again from the same inputs at the same thread count to read them.

The test clock is 25 MHz (40 ns) on both clock ports, at both grades. The tester must drive
the two ports from one source, in phase, and the shift mode's constraints
allow them the same band as in functional use (``axi_clk`` from 0.3 ns
early to 0.6 ns late against ``clk`` at the clock sources, and the same band
at the pins as in section Clocks), since capture times the paths between
the two domains.
``test_mode`` is held high for the whole test. ``scan_en`` is high while the
chains shift and low for each capture cycle, on the same 40 ns clock. In
functional use both are held low. The shift mode's constraints leave
``scan_en`` free, so they time shift and capture together, including
``scan_en`` itself as it falls before capture and rises after it. The release
record gives the worst capture setup and hold at both corners.

Timing views and constraints
----------------------------

The block is timed at each grade in two modes, each at the slow and the fast
corner. For each of the four of a grade, the hand-off has a Liberty timing
model and an SDC that stands alone. Both are written from the routed block with that corner's
extracted parasitics, each in a session of its own. The models were written
from the block's SDC without its input driver lines, so the top level's own
drivers count once.

.. list-table:: Views and constraints by mode and corner
   :header-rows: 1

   * - Mode
     - Slow corner (1.08 V, 125 C)
     - Fast corner (1.32 V, -40 C)
   * - functional (``test_mode`` = 0, ``scan_en`` = 0)
     - kpiv_func_slow.lib, kpiv_func_slow.sdc
     - kpiv_func_fast.lib, kpiv_func_fast.sdc
   * - scan test (``test_mode`` = 1, ``scan_en`` free)
     - kpiv_shift_slow.lib, kpiv_shift_slow.sdc
     - kpiv_shift_fast.lib, kpiv_shift_fast.sdc

The file names are the same at both grades. The 137.5 MHz grade's files are
in views/ and the 160 MHz grade's in views/160, whose models name their
libraries ``kpiv_160_func_slow`` and so on. The cell is ``kpiv`` in both. A
top level reads the files of the grade it runs at, and never both.

The hand-off SDCs hold the block's clocks, uncertainties (the ``axi_clk``
band included), derates, case analysis, transition limits, drivers, loads
and port budgets. They name only ports and kit cells, and they need no
script beyond the timing tool's own commands. The block's own constraints in
constraints/ count each budget from the mean clock arrival at the block's
registers, which they find at run time. The hand-off SDCs write that arrival
into each port delay instead: an input's delay is its budget plus the
arrival (late for ``-max``, early for ``-min``), and an output's is its
budget less the arrival. Each file gives the arrivals it used in a comment
(the table in section Clocks).
So each SDC belongs to its corner's parasitics, and read with the netlist it
gives the same slacks as the block's own constraints. ``make
handoff-check`` shows this for every mode and corner of each grade, and ``make
model-trial`` shows that each model, placed in a stand-in top level under
the same SDC, gives the netlist's slack on every port group (tolerances and
results in the release record).

The port budgets below are those of the block's constraints, in ns and the
same at both grades, so at 160 MHz the block keeps less of each period.
Every input is assumed driven by ``sg13g2_buf_4``. Both modes limit transitions to 0.5 ns on
data nets and 0.25 ns on clock nets, ports included.

.. list-table:: Port budgets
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

Supply pins, clock pins and clock checks in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model has the pg_pin groups ``VDD`` (primary power) and ``VSS``
(primary ground), with a voltage map at the corner's supply, and every signal
pin and bus names them as its ``related_power_pin`` and
``related_ground_pin``. These are the supply pins of the LEF abstract. The
clock pins ``clk`` and ``axi_clk`` carry the constraints' 0.25 ns clock
transition limit as their ``max_transition``, and the other inputs the 0.5 ns
limit of the input cell behind them.

The band of ``axi_clk`` against ``clk`` is carried in the models as two
checks on pin ``axi_clk`` with ``clk`` as related pin, a ``setup_rising``
and a ``hold_rising`` check with a rise constraint alone. The chip's timer
then times ``axi_clk`` as data at the block's pin and flags it when it
reaches the pin outside the band at the pins (section Clocks). Since the
checks measure at the pins, the chip's own clock drivers and wires count in
its timing. The timer pairs a rising edge of ``axi_clk`` with the next rising
edge of ``clk`` for setup and with the coincident one for hold, and it takes
the inter-clock uncertainty from ``axi_clk`` to ``clk`` off both checks. The
values are therefore written against the hand-off SDC of the same grade,
mode and corner, which holds the band at the clock sources in that
uncertainty, so the band counts once:

- setup value = ``clk`` period - setup uncertainty from ``axi_clk`` to ``clk`` - late end of the band at the pins
- hold value = early end of the band at the pins - hold uncertainty from ``axi_clk`` to ``clk``

The band at the pins is the band at the clock sources moved by the two
clocks' arrivals after their ports' drivers. ``make views`` reads these
arrivals on the routed block at each corner, from the setup and hold checks
from the ``axi_clk`` registers to the ``clk`` registers, and writes them into
the header of each hand-off SDC. The late end moves by the late arrival of
``axi_clk`` less the early arrival of ``clk``, and the early end by the early
arrival of ``axi_clk`` less the late arrival of ``clk``, as the timer pairs
them at each end. Timers differ on whether the delay of the short wire from a
clock port to the first cell behind it belongs to the port, so each end is
taken at the port or at that cell, whichever gives the narrower band, and is
then rounded inward to 0.1 ps. Each model states its band and these figures
in a comment beside the checks.

.. list-table:: Band at the pins and clock band checks on pin ``axi_clk`` (``make views``)
   :header-rows: 1

   * - Corner
     - Band at the pins
     - Mode
     - 137.5 MHz grade, setup / hold (ns)
     - 160 MHz grade, setup / hold (ns)
   * - slow
     - -0.3481 to +0.5545 ns (-0.3 + 0.00322 - 0.05132, and 0.6 + 0.00358 - 0.04903)
     - functional
     - 5.8955 / -0.6981 (7.27 - 0.82 - 0.5545, and -0.3481 - 0.35)
     - 4.9055 / -0.6981 (6.25 - 0.79 - 0.5545, and -0.3481 - 0.35)
   * - slow
     - the same
     - scan test
     - 37.6455 / -0.6981 (40 - 1.8 - 0.5545, and -0.3481 - 0.35)
     - 37.6455 / -0.6981
   * - fast
     - -0.3181 to +0.5813 ns (-0.3 + 0.00133 - 0.01947, and 0.6 + 0.00149 - 0.02019)
     - functional
     - 5.8687 / -0.6681 (7.27 - 0.82 - 0.5813, and -0.3181 - 0.35)
     - 4.8787 / -0.6681 (6.25 - 0.79 - 0.5813, and -0.3181 - 0.35)
   * - fast
     - the same
     - scan test
     - 37.6187 / -0.6681 (40 - 1.8 - 0.5813, and -0.3181 - 0.35)
     - 37.6187 / -0.6681

In the scan test mode both clocks run at the tester's 40 ns, ``axi_clk`` as
a copy of ``clk``, and the timer pairs the edges as in functional use, so
the checks hold the same band at the tester's period. The checks are right
only beside the hand-off SDC of their own grade, mode and corner (views/ and
views/160), or a chip SDC with the same clocks and the same uncertainty
between ``clk`` and ``axi_clk``. A chip SDC with other uncertainties between
the two clocks moves both ends of the band by the difference. The band at
the pins belongs to the layout, and a new layout gets its own from ``make
views``. The values are written by scripts/liberty_complete.py, which ``make
views`` runs on each model as the router writes it, and which stops the
build on anything it cannot read in the model, the SDC or the abstract,
including a hand-off SDC without the clocks' arrivals.

``make model-trial`` checks the band of each model of the grade in two
sessions. The first reads the clocks' arrivals after the ports' drivers in
the hand-off netlist with its parasitics, under the hand-off SDC, and from
them the band at the pins that the band at the clock sources covers. The
model's band must lie within 0.05 ps of it at the wide side and 0.5 ps at
the narrow side, which leaves room for the model's rounding and for the two
timers' placing of the port wire's delay. The second moves ``axi_clk``
against ``clk`` at the model's pins at a stand-in top level. Both checks
must be met at each end of the model's band, in phase and at +0.45 ns, and
the hold and the setup check must fail 10 ps before the early end and 10 ps
after the late end. A slack is read at 0.1 ps, so a check exactly at an end
of the band is met.

The last trial, on power-03's views beside power-02's sign-off parasitics,
found the early end of the scan test mode's models at the fast corner
2.87 ps narrower than the band at the pins, against the 0.5 ps allowed, and
passed the rest. Those models are pessimistic there by that much; the item
is open (tb/pending).

Spare cells
-----------

From release 2.1 the block holds 20 clusters of spare cells for a later
metal-only change: in each, two scan flip-flops with reset, 12 gates and five
tie cells of their own (specification, section Spare cells). They change
nothing that the chip sees: the spare gates' inputs are tied and their
outputs free, and the spare flip-flops sit in the scan chains of their own
clock, so the chain lengths in section Scan include them. Release 3.0 uses
none of them; it carries the ``OUTLIER`` interrupt bit, which release 2.2
added with spare cells, in its RTL (interface specification, section
AXI4-Lite registers). A metal-only change of the block changes its netlist,
parasitics and timing views, comes with new views, and keeps the outline,
pins, pin order and base layers, so the chip's floorplan takes it as before.
The outline, pins and pin order of release 3.0 are those of releases 2.0 to
2.2.

Hand-off
--------

The block is delivered as GDS, the LEF abstract, the four Liberty models and
the four SDCs of each grade, the netlist, and the parasitics of each corner
(kpiv_slow.spef, kpiv_fast.spef), all from ``make views`` on the release
layout. The abstract and the 137.5 MHz grade's models and SDCs are committed
under views/, and the 160 MHz grade's models and SDCs under views/160. The
figures measured at sign-off are in the repository's overview, Kakariki-PIV
(section Targets and results), with the run that made each. An abstract trial
at a stand-in top level (``make abstract-trial``) placed the block with a
stand-in receiver in the notch, joined a TopMetal2 grid to the supply pins and
routed a net to every signal pin, and the record of run abstract-trial gives
the details. The chip's own top level has not yet taken the abstract or the
models.
