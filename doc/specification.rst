Kakariki-PIV specification
==========================

Kakariki-PIV is the correlation engine of the flow camera SoC. For every pair
of 64x64 tiles it measures the particle displacement at 49 grid points by
multipass window-deformation PIV: it deforms 16x16 windows by the previous
field, correlates them over a residual search of plus or minus 4 pixels, fits
a Gaussian peak, validates the field with a normalized median test, and sends
the final vectors out on a stream. It is hardened on IHP SG13G2 as one flat
block, level ``kpiv`` with top module ``kpiv``, at 137.5 MHz, with about
31,000 standard cells and eight SRAM macros. Release 2.0 adds a 160 MHz grade
of the same block (section Speed grade at 160 MHz).

The ports, registers and reset behaviour are in the interface specification
(Kakariki-PIV interface). The arithmetic of a pass, which the reference model
in model/ implements bit for bit, is in Arithmetic of a pass. The chip-level
requirements on clocks, supply and the abstract are in the Integration notes.

Data flow
---------

::

  DMA port -> tile banks (4 x 256x64) -> resampler A/B -> window buffers (2 x 256x64)
                                             ^                  | A broadcast, B row feeds
                                             |                  v
  AXI4-Lite -> registers    field memory (256x32) <- validator <- peak <- plane buffer (256x32) <- 27 lanes
                                             |
                                             +-> vector stream

The DMA writes the two frames of a pair, 1,024 words of eight pixels, into
four tile banks. Even and odd rows of each frame sit in separate banks, so
that both rows of a bilinear sample come out in one cycle. The sequencer then
runs the configured number of passes (1 to 4, default 3).

In every pass the three main stages overlap by one window. While the
correlation array works on window k, the resampler deforms window k+1 into
the other half of the window buffers and the peak unit fits the plane of
window k-1. After the 49th raw vector of a pass the validator rewrites the
whole field, and only then does the next pass start. At such a barrier the
array has nothing to read, so it goes idle rather than stalling, and its
pipeline drains into the plane buffer. After the last pass the output stage
streams the 49 validated vectors.

The tile banks are released as soon as the last pass has resampled its last
window, so the DMA loads the next pair while the current one finishes its
correlation, validation and stream.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - DMA port
     - ``kpiv_dma_port``
     - input registers, beat count, bank select by row parity, ``dma_ready``,
       bank ownership (loading, full, in use)
   * - Tile banks
     - ``kpiv_sram_256x64`` x4
     - frame A even and odd rows, frame B even and odd rows
   * - Resampler
     - ``kpiv_resampler``
     - A and B channels, 5x5 field cache, field and pixel interpolation,
       clamping, window writes with per-row progress
   * - Window buffers
     - ``kpiv_sram_256x64`` x2
     - A windows (2 slots of 32 words), B regions (2 slots of 72 words)
   * - Window feed
     - ``kpiv_window_feed``
     - four-stage A broadcast, B row feeds and shadow chains, sweep and
       window sequencing, look-ahead for the stall
   * - Correlation array
     - ``kpiv_corr_array``, ``kpiv_corr_lane`` x27
     - 8x8 products, 24-bit output-stationary sums, B shift chains, drain
       into the plane buffer
   * - Stall
     - ``kpiv_stall``
     - the single stall register ``stall_q``
   * - Plane buffer
     - ``kpiv_sram_256x32``
     - three planes of 81 sums
   * - Peak unit
     - ``kpiv_peak``
     - maximum search with the flat-plane flag, logarithm table, Gaussian fit,
       divider, new vector
   * - Validator
     - ``kpiv_validator``
     - normalized median test over the neighbours, replacement, the own
       vector's NOPEAK
   * - Field memory
     - ``kpiv_sram_256x32``, ``kpiv_field_arbiter``
     - two validated field regions and the raw field of the running pass
   * - Output stage
     - ``kpiv_vector_out``
     - reads the final field, 32-bit stream with ``vec_last``
   * - Sequencer
     - ``kpiv_sequencer``
     - pairs, passes, predictor choice, barriers, clear
   * - Registers
     - ``kpiv_axi_regs``
     - AXI4-Lite slave, configuration, status, interrupt, counters
   * - Wrappers
     - ``kpiv_clock_gate``, ``kpiv_reset_sync``
     - kit scan clock gate, reset synchronizer with an early stage

Memory map of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Words used
     - Layout
   * - Tile bank b (b = 0 A even, 1 A odd, 2 B even, 3 B odd)
     - 256
     - word {row[5:1], w}, pixel 8w+i in byte i
   * - Window buffer A
     - 64
     - slot k mod 2 at 32 (k mod 2), word 2y + x/8
   * - Window buffer B
     - 144
     - slot k mod 2 at 72 (k mod 2), word 3y + x/8
   * - Plane buffer
     - 243
     - plane k mod 3 at 81 (k mod 3), word 9 (dy+4) + (dx+4), sum in bits 23:0
   * - Field memory
     - 147
     - field 0 at 0x00, field 1 at 0x40, raw field at 0x80, word k holds
       {NOPEAK, REPLACED, V, U} in bits 25 to 0

Correlation array
-----------------

The array has ``LANES`` lanes, nine for each displacement row. With 27 lanes
(three lane rows) a vector takes three sweeps. In sweep s, lane (r, c)
computes the correlation point dx = c - 4, dy = 3s + r - 4. A sweep takes 256
cycles, one A pixel of the window a cycle in raster order. The same A pixel
is broadcast to every lane, and every lane multiplies it by its own B pixel
and adds the product to its own 24-bit sum. The sums stay in the lanes for the
whole sweep. This is the output-stationary dataflow of "Systolic Array
Design: PE Architecture, Dataflow & Matrix Multiply" (section Dataflow
Comparison), in which the partial sums stay in the processing elements and
the operands move, as against the weight-stationary element of "Hardware
Accelerators for Neural Networks" (section The basic PE). Here the A operand
is broadcast rather than passed from lane to lane. A sum of 256
products of two 8-bit pixels is at most 255 x 255 x 256, which fits 24 bits.

The nine lanes of a lane row need nine neighbouring B pixels of one row,
which a nine-stage shift chain moves one lane a cycle. At a window row
change the whole row of nine changes, so each lane row also has a shadow
chain that is loaded during the current row and copied into the active chain
at the row boundary. A sweep whose first row could not be prefetched (the
first window of a pass, or any sweep after the array was idle) starts with a
16-cycle shadow fill.

At the end of a sweep the sums move into the drain chain and are written into
the plane buffer, one a cycle, during the next sweep.

Broadcast
~~~~~~~~~

The A pixel passes four registers from the read port of window buffer A to
the product register, with no timing exception and no further stage. A word
is read once and its eight pixels leave the word register on eight
consecutive cycles, so one read serves eight cycles. Reading every pixel
separately would need 768 reads and 32 writes per vector on one port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed at
   * - 0
     - window buffer A samples the read address
     - west leg, beside the inner corner
   * - 1
     - ``bcast_word_q``, 64 bits, no logic in front
     - at the buffer's pin edge
   * - 2
     - ``bcast_pixel_q``, byte selected
     - inner corner
   * - 3
     - ``bcast_leg_q``, one copy per three lanes (nine, three to a lane row)
     - centre of its three lanes
   * - 4
     - ``product_q`` in every lane
     - lane

The register at edge 1 takes no logic, not even a hold multiplexer, because
the SRAM's clock-to-output is 5.23 ns at the slow corner (5.49 ns with the 5%
derate), which leaves about 1.2 ns of the period. The copies at edge 3 are
kept apart in synthesis. Each leg bit drives the multiplier inputs of three
lanes (24 inputs).

Stall
~~~~~

``kpiv_stall`` holds one register, ``stall_q``. In cycle n it samples three
conditions: the resampler is behind (a window-buffer read is due within the
look-ahead of the read issue and the shadow fill, about 20 cycles, and the
row it needs is not yet written), the plane buffer has no free plane for the
next drain, or a vector waits on the stream (``vec_valid`` high and
``vec_ready`` low). Readiness is tracked per row, because the resampler
writes rows in raster order.

During cycle n+1 ``stall_q`` disables the clock gates of every register on the
array side, so none of them changes at the end of that cycle. That covers the
lanes, the B shift and shadow chains, the broadcast registers, the drain chain,
the plane-buffer write port and every counter and strobe that sequences them.
The same register gates the read enables of both window buffers, so no read
is issued during a stall. The macro keeps its output until the next read, and
the resampler writes with the read enable low, so a word read just before
the stall is still on the output when ``bcast_word_q`` is clocked again. No
holding register is needed. A unit that raises a stall condition keeps one
entry of headroom, since one more update happens after the condition appears.

Signals between the array side and the rest of the design are levels or
counts, never one-cycle pulses, because a frozen register would repeat a
pulse for as long as the stall lasts.

Neither the broadcast nor the stall path is pipelined further, and neither
carries a timing exception.

Flat correlation planes
-----------------------

A correlation plane whose 81 values are all equal (zero included), as a blank
or uniform tile gives, has no peak to find. The peak unit takes its centre as
the integer peak (n = 40, px = py = 0) with no sub-pixel offset, so the raw
vector equals its predictor, and flags the vector NOPEAK in bit 25 of the
field word. A plane with any value unlike the others goes through the usual
maximum search and fit. The validator tests every vector without regard to
the flag, and its validated word keeps the flag of the point's own raw
vector, whether the vector is kept or replaced. Bit 31 of the vector word
carries NOPEAK of the last pass. The rule is given in the arithmetic of a
pass (section Integer peak) and the bits in the interface specification
(section Vector stream).

The peak unit keeps a flag, ``flat_q``, beside its maximum search. It is set
at the start of each plane and cleared by the first value unlike the first
one. At the last value of a plane that is still flat the unit loads the
centre as the peak, so the four neighbour reads that follow return the
centre's own value and both axis fits give no offset. The flag goes into bit
25 of the raw word. The validator keeps the flag for the centre row of its
window alone, which holds the points' own vectors, and carries it through its
pipeline into bit 25 of its result. The output stage queues the bit beside
each word it has read and drives it onto ``vec_data[31]``.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles per vector per pass
   * - three sweeps of 256
     - 768
   * - sweep changes and drain handover
     - at most 8
   * - first window of a pass (about 683), drain and peak of the last window
       (about 150), validation (about 250), over 49 vectors
     - about 22
   * - DMA load of the first pair, over all vectors of the workload
     - about 3
   * - total
     - about 801, against the specification's 870

The workload run measures 794 cycles per vector per pass, about 789 within a
pass. The validator takes about 5 cycles per vector, where the plan assumed
about 20, since it ranks both components of all neighbours in one comparator
network. That costs about 3,400 cells more than a sequential design and buys
about 15 cycles per vector, which the target does not need, so the faster
validator is a choice we can undo if area becomes short.

The resampler produces one B pixel a cycle when the two source rows come from
the even and odd banks in the same cycle. A column pair that straddles a
64-bit word costs one more read (about 72 per region), and the 5x5 field cache
takes about 35 cycles to fill, so a B region takes about 683 cycles against
the 768 of a vector.

The testbench measures the figure from the ports alone. It prints
``FIGURE cycles_per_vector N``, where N is the cycles from the first DMA beat
of the workload to the last vector accepted, less the cycles with
``vec_valid`` high and ``vec_ready`` low, divided by 49 times the passes
times the pairs. The workload has three pairs of three passes, random gaps on
the DMA port and random backpressure on the stream.

Lane count
~~~~~~~~~~

``LANES`` is 27 or 18. A vector takes ceil(81 / LANES) sweeps of 256 cycles,
so 18 lanes need five sweeps (1,280 cycles) and only 27 lanes meet the
specification's 870 cycles. Both settings build, and the 18-lane build
passes the bench runs passes, stalls, resets, edges and dma through ``make
sim-lanes18``, at 1,313 cycles per vector per pass. Its workload run misses
the 870 cycles, and its regs run fails the check that the straddle case makes
the resampler fall behind, which the slower array never lets happen.

The first synthesis at full size counted the cells below (slow corner,
7.27 ns, registers kept by name, before scan flip-flops, the clock tree and
hold cells).

.. list-table::
   :header-rows: 1

   * - Unit
     - 27 lanes
     - 18 lanes
     - Plan's estimate
   * - correlation array (lanes and drain)
     - 15,735
     - 10,022
     - 15,000
   * - resampler
     - 12,926
     - 12,667
     - 7,500
   * - validator
     - 6,442
     - 6,404
     - 3,000
   * - peak unit
     - 2,495
     - 2,436
     - 2,500
   * - window feed
     - 1,976
     - 1,529
     - 1,500
   * - registers
     - 1,367
     - 1,267
     - 1,500
   * - output stage, DMA port, sequencer, stall, arbiter and the rest
     - 1,585
     - 1,554
     - 2,000
   * - total
     - 42,526
     - 35,879
     - about 34,000

The 18-lane build comes nearer the planned 31,000 cells, but it misses the
throughput target by half, so we ship 27 lanes. Both counts lie under the
specification's ceiling of 62,000. The resampler is larger than planned
because its two channels share one scan with a five-stage field pipeline and a
5x5 cache of 12-bit pairs, and the validator because it ranks both components
in one comparator network at five cycles per vector, which keeps the pass
barrier short.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Period
     - Notes
   * - ``clk``
     - core clock port
     - 7.27 ns
     - every unit but the AXI slave
   * - ``axi_clk``
     - AXI clock port
     - 14.55 ns
     - ``clk`` divided by two outside the block; a generated clock of
       ``clk`` at its port in the constraints
   * - ``rst_n``
     - core reset, active low
     -
     - taken on ``clk`` edges through ``kpiv_reset_sync``
   * - ``axi_rst_n``
     - AXI reset, active low
     -
     - taken on ``axi_clk`` edges through ``kpiv_reset_sync``

The periods are those of the 137.5 MHz grade. The 160 MHz grade's are given
in section Speed grade at 160 MHz.

Every register uses a synchronous reset. The synchronizer gives two resets:
``reset_early`` clears the ready and valid outputs and ``stall_q`` one cycle
before ``reset`` clears the logic behind them, and stays on until the logic is
free. So a port never takes a transfer while the logic behind it is in reset.
Each domain sees the other's reset state through a two-flop synchronizer.

The outside divider makes ``axi_clk`` lag ``clk`` at the ports by up to a
flip-flop's delay. The constraints give ``axi_clk`` a source latency band of
-0.3 to +0.6 ns against ``clk``, and both trees are balanced at both corners.

The modes are ``func`` and ``shift`` (scan test at 25 MHz, 40 ns). In
``shift`` the tester drives both clock ports from one source, in phase, so
``axi_clk`` is a copy of ``clk`` in the constraints, with the functional
mode's band between them. The tester holds ``test_mode`` high, so the reset synchronizers are
bypassed and the tester owns both resets. ``scan_en`` is high while the
chains shift, and the clock gates then pass the clock through their scan
enable. It is low for each capture cycle, when the flip-flops take their
functional inputs and the clock gates their functional enables. The
constraints of ``shift`` leave ``scan_en`` free, so the mode times shift and
capture together, and also ``scan_en`` itself as it falls before capture and
rises after it. Every flip-flop is a scan
flip-flop in one of eight chains. Seven chains hold the core domain and one
holds the AXI domain, so no chain crosses a clock.

Floorplan
---------

The outline is an L. Its notch, a quarter of the bounding box at the
northeast corner, holds the image-sensor receiver with a 5 um keep-out, and no
pin sits on the notch edges.

::

  +------------------------+
  | peak unit, validator   |
  | lanes 0-8 (dy row 0)   |      notch: sensor receiver
  | window buffer B        |      (no cells, no wires, 5 um keep-out)
  | channel: feed          |
  | window buffer A        |
  | tile bank B odd        +--------------------------------+
  |  (resampler B)         | inner corner: broadcast legs,  |
  | tile bank B even       | stall, sequencer               |
  | tile bank A odd        | lanes 9-26 (dy rows 1, 2)      |
  |  (resampler A)         | field memory                   |
  | tile bank A even       | plane buffer  output, registers|
  +---------------------------------------------------------+
    west: DMA, AXI, clocks      south: stream, irq, test

The west leg is one column of macros from the south edge. The tile banks come
first, in two facing pairs around the channels that hold their resampler
channels' bank read registers. The resampler's 0.21 mm2 of cells does not
fit in those channels, so the placer spreads the rest of it along the strips
beside the column, with no guide. The window buffers come next, facing each other across a 100 um
channel that holds ``bcast_word_q`` and the B feed registers, with its east
end near the inner corner, the point nearest to both legs. Lane row 0 lies north
of window buffer B. Lane rows 1 and 2 fill the south leg at the inner corner,
and the plane buffer and field memory face each other in a short column
beside the tile banks, near the south edge where the stream leaves. SRAM pins
are all on one long edge, and each faces its logic, with its capture
registers placed in two rows in front of the pins. Halos between stacked
SRAMs are 40 um, since 20 um failed global routing on this kit.

No signal layer crosses an SRAM, so the SRAM column stands 100 um back from
the west leg's inner edge. That passage carries the wires from the inner
corner north to lane row 0, which otherwise ran round the west end of the
column and overflowed the window channel. The peak unit and the validator,
which reach the rest of the block only through the plane buffer and field
memory ports, sit in the west leg beside lane row 0, and a soft blockage
keeps other logic out of the leg's north end. About 130 of their wires run
1.2 to 1.6 mm to the two memories through the passage, which costs wire but
no timing. With the plan's placement near the south edge, global routing
overflowed by 425 tracks and setup slack fell from +0.103 to +0.018 ns. The
records of runs route-03 and place-03 give the figures behind both choices.

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, and
TopMetal2 belongs to the chip.

Derived sizes
~~~~~~~~~~~~~

The six 256x64 macros are 784.48 x 118.78 um and the two 256x32 macros
416.64 x 118.78 um, 0.658 mm2 together. The plan's 0.64 mm2 of cells gave a
box of about 1,800 um. The first synthesis gave 0.685 mm2 of cells, or
0.792 mm2 once the flip-flops are counted as the scan flip-flops that replace
them, so 53% utilization of the L needs a core of 2.74 mm2. The floorplan
script derives the outline from that figure: a bounding box of 1,908.48 by
1,908.90 um with its inner corner at (1,001.76, 1,001.70), so both legs are
about 1,002 um wide and the notch is 906.72 by 907.20 um, 22.6% of the box.
A 256x64 macro lies along the west leg's width with a 100 um passage on its
inner side and about 97 um of strip on its outer side, and the notch keeps
its 5 um keep-out inside the notch's own area.

The outline is fixed at RTL freeze from the measured area.

Power and clock tree
--------------------

Standard-cell rails are on Metal1, straps on Metal5 (horizontal) and
TopMetal1 (vertical). The Metal5 straps lie midway between two rails, since a
strap over a rail blocks the via stacks from that rail to TopMetal1. An
SRAM's Metal4 supply pins cover only part of its height (``VDDARRAY!`` the
upper band, most of ``VDD!`` the lower), so each SRAM has a grid of its own
with Metal5 straps across both bands, whatever its height against the core
grid. The block's supply pins are its TopMetal1 straps. For IR drop the
feed points are where the chip's TopMetal2 straps, assumed at a 150 um pitch,
cross them, and the block's own static drop from those points is held to the
specification's 3% per rail at the workload's power.

``clk`` has one tree, balanced with the SRAM clock pins and every clock gate,
with skew under 0.6 ns across the core domain. The SRAM clock pins are then
taken about 0.3 ns early (section Speed grade at 160 MHz), within that limit.
Leaf clusters have at most eight sinks, since the Liberty fanout limit of 8
binds clock nets too. ``axi_clk`` has its own small tree, balanced to ``clk``
at both corners over the latency band.

Timing budget at the slow corner
--------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read to capture register
     - 7.27 - 0.22 uncertainty - 5.49 clock-to-output - 0.34 setup, about
       1.2 ns of wire and no logic
   * - register to SRAM input, setup
     - 7.27 - 0.22 - 0.95 setup, about 6.1 ns
   * - register to SRAM input, hold
     - 1.05 ns on data, 0.9 ns on address, 0.5 ns on the enables at slow
       (0.41, 0.35 and 0.19 at fast), against a clock-to-output of 0.30 ns,
       so every SRAM input needs delay cells, binding at the slow corner
   * - broadcast edge 2 to 3
     - up to 2.5 mm of buffered wire, about 0.8 ns
   * - broadcast edge 3 to ``product_q``
     - leg fan-out about 1 ns, then the 8x8 multiply, 3 to 4.5 ns
   * - ``stall_q`` to the lane clock gates
     - up to about 1.3 mm of buffered wire in the floorplan as built (the plan
       allowed 1.9 to 2.5 mm) and a fan-out tree, about 2 ns, with the gate's
       clock arriving 0.3 to 0.6 ns early
   * - ``stall_q`` to the window buffers' enables
     - short, so it needs hold delay cells at both corners
   * - ``vec_ready`` to ``stall_q``
     - 7.27 - 3.6 - 0.22, about 3.4 ns
   * - ``clk`` to ``axi_clk`` paths
     - setup and hold over the latency band, hold repaired at the fast corner

All figures are at 1.08 V and 125 C with 5% OCV, at 137.5 MHz. Hold is checked
and repaired at the slow and the fast corner.

Transition limits
~~~~~~~~~~~~~~~~~

Both modes' constraints limit the transition to 0.5 ns on data nets and
0.25 ns on clock nets at every corner. The slow corner binds.

The data limit keeps every endpoint and every cell inside the part of its
tables that the kit measured closely. The SRAM views bar their own inputs at
0.595 ns. The scan flip-flop's setup time at the slow corner (D of
``sg13g2_sdfrbpq_1``, rising) is 0.32 ns after a sharp edge, 0.49 ns after a
0.52 ns edge and 0.61 ns after a 1.26 ns edge, so a 0.5 ns edge costs an
endpoint at most about 0.17 ns, under 2.5% of the 7.27 ns period. Release 1.0
had no limit of its own, only the cell library's default of 2.5 ns, and its
worst data net reached 2.14 ns. Its broadcast pixel registers drove the leg
registers through a ``sg13g2_buf_1`` at 0.84 and then 0.92 ns, and the leg
registers' setup time was 0.55 ns there.

For clock nets, sign-off bars 0.15 ns at the registers' clock pins at the
typical corner. Edges at the slow corner are about 1.7 times as slow as at
the typical one (2.14 against 1.25 ns on the same net of release 1.0), so
the bar is about 0.25 ns at the slow corner. The limit holds on every clock
net, from the port to the leaf, and the tree as built in release 1.0 reached
0.22 ns at most, at the ``axi_clk`` port.

Design repair in the flow meets both limits by sizing drivers and buffering,
and runs again after each round of setup repair, whose rebuffering can leave
a driver over the limit.

Speed grade at 160 MHz
----------------------

Release 2.0 is a 160 MHz grade of the same block. It keeps release 1.2's
outline (1,908.48 by 1,908.90 um) and the same pins in the same order, so
the chip's floorplan takes it unchanged. One layout is implemented at
6.25 ns and signed off twice, at 137.5 MHz under the specification's limits
and at 160 MHz under the grade's. Function and cycle counts do not change,
and the 870-cycle limit still holds, so only the period gets shorter.

Clocks
~~~~~~

.. list-table:: Clocks of the two grades
   :header-rows: 1

   * - Figure
     - 137.5 MHz
     - 160 MHz
   * - ``clk`` period
     - 7.27 ns
     - 6.25 ns
   * - ``axi_clk`` period
     - 14.55 ns
     - 12.5 ns
   * - setup uncertainty of ``clk`` and ``axi_clk``
     - 0.22 and 0.44 ns
     - 0.19 and 0.38 ns
   * - one vector's pass at the 870-cycle limit
     - 6.33 us
     - 5.44 us

At both grades ``axi_clk`` is ``clk`` divided by two outside the block, in
phase with it and within the latency band of -0.3 to +0.6 ns. Setup
uncertainty is 3% of each period, and hold uncertainty stays at 0.05 ns.
Scan shift stays at 25 MHz (40 ns). The port budgets keep their values in ns
(DMA 3.3, vector stream and ``irq`` 3.6, AXI 7.3, the other ports 3.6, shift
16), because the interconnect and the output packer do not get faster with
the block. Every port therefore leaves the block less of the period than at
137.5 MHz.

The functional constraints set the grade in four lines at their top, the
two periods and the two setup uncertainties. scripts/grade.py writes the
160 MHz grade's constraints (constraints/kpiv_160_func.sdc and
constraints/kpiv_160_shift.sdc) and design description (design_160.json)
from the 137.5 MHz ones, and changes those four lines and nothing else. The
shift constraints are the same at both grades. ``make check-grade`` compares
the committed copies with a fresh generation. The flow reads the 160 MHz
constraints.

Budget
~~~~~~

The budget below is at the slow corner with 5% OCV, at 6.25 ns for ``clk``
and 12.5 ns for ``axi_clk``. Against 137.5 MHz a ``clk`` path loses 1.02 ns
of period and gains 0.03 ns of uncertainty, about 1 ns in all. An
``axi_clk`` path loses 2.05 - 0.06 = 1.99 ns, and a path between the two
clocks about 1 ns. Hold does not depend on the period, so the hold rows of
the timing budget above still apply.

.. list-table:: Budget at 160 MHz by path class, and the worst setup slack of each class at the slow corner in signoff-07 (``make endpoint-classes``)
   :header-rows: 1

   * - Path
     - Budget at 6.25 and 12.5 ns
     - Worst setup in signoff-07 (ns)
   * - SRAM read to a capture register or ``bcast_word_q`` (edge 1)
     - 6.25 - 0.19 uncertainty - 5.44 clock-to-output - 0.32 setup leaves
       about 0.3 ns of wire and skew, plus the time that the SRAM clock is
       taken early
     - +0.367 (tile bank to resampler capture), +0.482 (window buffer A to ``bcast_word_q``)
   * - broadcast edges 2 and 3
     - ample (+4.5 ns at 7.27 ns)
     - +2.186 (``phase_q`` to ``bcast_pixel_q``)
   * - broadcast edge 4, leg register to ``product_q``
     - +1.07 ns at 7.27 ns in release 1.1, so about +0.08 ns at 6.25 ns with
       no change, before the nine legs below cut the fan-out
     - +0.595
   * - ``stall_q`` to the lane clock gates
     - about +3.7 ns
     - +2.995 (``make path-report``)
   * - ``vec_ready`` to ``stall_q``
     - 6.25 - 3.6 - 0.19, about 2.5 ns
     - +0.430
   * - DMA inputs to their registers
     - 6.25 - 3.3 - 0.19, about 2.8 ns
     - +0.650
   * - AXI inputs to the payload registers
     - 12.5 - 7.3 - 0.38 = 4.82 ns inside the block
     - +3.624
   * - AXI outputs
     - about +3.6 ns
     - +3.990
   * - ``axi_clk`` register paths and paths between ``clk`` and ``axi_clk``
     - 1.99 ns less than at 137.5 MHz on ``axi_clk`` and about 1 ns less
       between the clocks
     - +1.552 (``u_regs.pair_done_q`` to ``read_data_q``)
   * - register to SRAM input, setup
     - 6.25 - 0.19 - 0.97 SRAM setup, about 5.1 ns, less the time that the
       SRAM clock is taken early
     - +1.850
   * - plane buffer read data to the peak unit (``plane_q``)
     - an SRAM read, as at edge 1
     - +0.481, and +1.227 from ``plane_q`` on
   * - every other path
     - a path of release 1.1 under +1 ns at 7.27 ns is read and fixed at its
       cause
     - +0.462 (``u_resampler.u_field``)

Design for 6.25 ns
~~~~~~~~~~~~~~~~~~

The timing report of a first placement at 6.25 ns sets the five measures
below. They hold at both grades, since both are signed off on one layout.

*Early SRAM clocks.* Once the clock tree is built, each SRAM clock pin gets
a buffer of its own at the pin, so that it arrives 0.25 to 0.35 ns before
the mean latency of ``clk`` (``sram_clock_advance`` and
``clock_early_margin`` in flow/settings.tcl). The buffer is fed from the
nearest tree net within 300 um whose arrival with the buffer lands in that
window, and fed once more after its delay with the wire has been measured.
Where no net lands there, it is fed from higher up the pin's own branch, and
buffers in front of it take up what is left. Release 2.0 fed every pin from
its own branch, whose level came 0.9 ns before the target at the plane buffer
and field memory, so each took four buffers in series and the eight pins 13
in all. In release 2.1 (run r21-03) no pin has more than one, four in all,
and the pins arrive 0.22 to 0.32 ns before the mean. Every SRAM read gains that
time: edge 1, the tile banks' reads, the field memory and the plane buffer's
read into the peak unit. The SRAM inputs gain the same hold margin. The paths
from registers into the SRAMs lose the same setup, which they can spare with
about 5 ns. The spread of ``clk`` arrivals over the core domain, SRAMs
included, stays under the 0.6 ns skew limit.

*AXI payload registers.* ``kpiv_axi_regs`` registers ``s_axi_araddr[7:2]``,
``s_axi_awaddr[7:2]``, ``s_axi_wstrb[0]``, ``s_axi_wdata[5:4]`` and
``s_axi_wdata[2:0]`` at the ports on every ``axi_clk`` edge. The register
block uses these copies at the handshake, which comes a cycle after it sees
the valid. AXI requires a payload to stay stable while its valid is asserted,
so the copy equals the port's value at the handshake, and the AXI latency is
unchanged. The AXI input paths end at these registers, with 4.82 ns for a few
cells, and the decode and the read multiplexer get a whole ``axi_clk`` cycle.
That matters because the read multiplexer's last cells carry hold delay for
the status paths from ``clk`` to ``axi_clk`` (0.65 ns of hold band), and the
address paths pass through the same cells. This is the fix for the AXI
inputs finding of the Design review.

*Broadcast legs.* Edge 3 holds one leg register per three lanes, nine legs
with three to a lane row, so each leg bit drives 24 multiplier inputs
instead of 72. The four stages from the window buffer's read to
``product_q`` stay, with no timing exception.

*Plane inputs of the peak unit.* The peak unit keeps its one input register,
``plane_q``, and gets no second one. In the first placement at 6.25 ns the
plane buffer's read data reached ``plane_q`` with +0.32 ns, and ``plane_q``
reached the flat test and the maximum search with more than +0.5 ns. The
binding segment is therefore the SRAM read, which the early SRAM clock
serves. A second register would cost a cycle a vector and about 32
flip-flops for a segment that already meets timing, so the plan's added
register is not used.

*Hold in the shift mode.* After global routing the flow also repairs hold
under the shift mode's constraints. The tester's clocks in phase and the
reset bypass of test mode give hold paths that the functional constraints
leave out, for example from ``axi_rst_n`` to the command edge detect on
``clk``. The setup of ``scan_en`` itself is left to the shift mode.

Area
~~~~

The outline is frozen, and cells and macros at the floorplan must still fill
53% of the L core within half a point. Release 1.1 was at 53.0%, so the
synthesized cell area may grow by about 13,700 um2, 0.5 points of the
2,739,211 um2 core. After placement the floorplan check holds cells and
macros, fill left out, between 52.5% and 56.0% of the L core (53% less 0.5
or plus 3.0 points). Release 1.1 reached 55.4% there, so repair, the clock
tree and the added registers have about 0.6 points (16,000 um2).

The measures above add 66 flip-flops. Each is a scan flip-flop
(``sg13g2_sdfrbpq_1``) of 63.504 um2.

.. list-table:: Added flip-flops
   :header-rows: 1

   * - Addition
     - Flip-flops
     - Area
   * - AXI payload registers (6 + 6 + 1 + 5)
     - 18
     - 1,143 um2
   * - broadcast legs, six more of 8 bits
     - 48
     - 3,048 um2
   * - total
     - 66
     - 4,191 um2, 0.15 points of the core

That leaves about 9,500 um2 of the half point at the floorplan. The buffers
that feed the early SRAM clocks come with the clock tree and count against
the 0.6 points after placement.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power at the workload rises with the clock, from 90.6 mW at 137.5 MHz in
release 1.1 to an estimated 105 mW, and the static IR drop to about 0.16%
per rail. Both are well within the limits, the IR drop against 3%.

Sign-off at both grades
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs both sign-off configurations on the one layout. Each
has its own constraints, its own hand-off views, which sign-off holds equal
to a rebuild, and its own rows in runs/signoff.csv.

.. list-table:: Sign-off configurations
   :header-rows: 1

   * - Item
     - 137.5 MHz
     - 160 MHz
   * - configuration
     - ``kpiv`` (signoff/kpiv.toml)
     - ``kpiv_160`` (signoff/kpiv_160.toml)
   * - limits
     - the specification's (signoff/kpiv.limits.toml)
     - the grade's (signoff/kpiv_160.limits.toml)
   * - constraints
     - constraints/kpiv_func.sdc, constraints/kpiv_shift.sdc
     - constraints/kpiv_160_func.sdc, constraints/kpiv_160_shift.sdc
   * - design description
     - design.json
     - design_160.json
   * - timing views and hand-off SDCs
     - views/
     - views/160
   * - LEF abstract
     - views/kpiv.lef
     - views/kpiv.lef

The ``kpiv_160`` configuration also holds a ``[frozen]`` table, which keeps
the ports, pins, pin order and outline against release 2.0's layout. ``make
frozen-start`` builds that layout from release 2.0's commit (5bd0f28) with
that release's own make. The logic is not kept: the spare flip-flops join
the scan chains (section Spare cells), so the chains are stitched anew and
the scan connections of other registers change. The lock holds release
2.0's RTL, and sign-off's equivalence and RTL checks prove the netlist
against it.

The project's own scripts run at both grades where the period matters: the
stall and broadcast path report at both corners, the capture report, the
hand-off check and the model trial. The others run once, on the layout: the
floorplan and scan target check, the feed points, the clock skew, the scan
shift through all chains, the four-state reset check and the abstract trial.

Spare cells
-----------

A metal-only change can use only cells that are already in the base
layers, so from release 2.1 the layout carries clusters of spare cells.
Each cluster holds 14 cells and five tie cells of its own:

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cells
     - Count
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop with reset)
     - 2
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``, ``sg13g2_buf_2``
     - 1 each
   * - ``sg13g2_tielo`` (25 gate inputs and the two data inputs)
     - 4
   * - ``sg13g2_tiehi`` (the two resets)
     - 1

The placement stage places the clusters after global placement and before
the scan stitching and the clock tree (flow/spares.tcl). It finds each
unit's cells by their instance path and puts one cluster where they lie
densest: the AXI register block, the stall unit and, apart from it, the
stall register itself, the vector output stage, the peak unit, the
validator, the resampler, the window feed, lane row 0 in the west leg and
lane rows 1 and 2 in the south leg. Further clusters then cover the rest of
the logic at about one cluster per 300 um square, each named after the unit
with most cells within 150 um of it. The cover takes only grid squares that
cells fill to a tenth or more. Clusters in the empty band north of the
guides and in the die's far corners had stretched the ``clk`` tree over
them, from 1.59 to 1.72 ns of latency to 1.66 to 1.93 ns, and the spread of
arrivals over the core domain to 0.576 ns (runs r21-01 and r21-03). The
SRAM columns and their channels get no cluster, since eight clusters there
took the tree to a spread of 0.64 ns (run spare-01).

.. list-table:: Spare clusters by unit (run r21-03)
   :header-rows: 1

   * - Unit
     - Clusters
   * - AXI register block (``axi_clk``)
     - 2
   * - stall unit, and the stall register
     - 1 and 1
   * - vector output stage
     - 1
   * - peak unit
     - 1
   * - validator
     - 3
   * - resampler
     - 4
   * - window feed
     - 1
   * - lane row 0 (west leg)
     - 3
   * - lane rows 1 and 2 (south leg)
     - 2 and 1
   * - total
     - 20 clusters, 380 cells with their tie cells, 5,516 um2

The gates' inputs are tied low, the flip-flops' data inputs low and their
resets high. The tie cells of a cluster serve only that cluster, at most
eight loads each, and their nets are held like the flow's other tie nets,
so the placement stage's tie grouping, which splits tie nets of more than
eight loads, leaves them alone. After the tie grouping and the stitching
the gates and tie cells are marked dont_touch, so that repair neither sizes
nor removes them. The flip-flops are not: the stitching connects their scan
input and output, and the tree builder moves every clock sink onto a leaf
buffer, and both refuse a dont_touch instance. Every spare cell is placed
firm, because setup repair had moved a free spare flip-flop 320 um from its
cluster.

The spare flip-flops of the AXI register block's clusters are clocked by
``axi_clk`` and the others by ``clk``, straight from the clock port before
the tree is built, so each sits on a leaf of its own domain's tree and never
behind a clock gate. Their scan enable is ``scan_en``, and the stitching
takes them into the chains of their own clock, so full scan and the chain
balance hold (seven ``clk`` chains of 1,069 flip-flops and one ``axi_clk``
chain of 73). The floorplan and scan target check holds the mix, the count,
the units, the tie cells and the chains of the spares, and the scan shift
and the four-state reset check run on the placed netlist with them.

A later change on the routed database takes a spare gate by cutting its
inputs from the tie net and joining them to the nets it needs, and its
output to the loads. A spare flip-flop keeps its clock, scan input, scan
output and scan enable. The change moves its data input from the tie net
to the new logic and takes its output to the new loads, which leaves the
chain as it is. The new register's reset, which is synchronous as every
reset of the design, goes into the data input through the new logic, and
the reset input stays on its tie cell.

The placement stage holds the spare gates and their tie nets with
dont_touch, and the database refuses to disconnect a held instance or net.
A change therefore lifts the hold on the spares that it uses and on their
tie nets, and sets it again after the route. The floorplan and scan target
check takes a spare input that is off its tie cell as a fault, unless the
spare is on the list of spares in use that the change writes. A listed
gate must have every input driven by logic and its output loaded. A listed
flip-flop must have its data input driven by logic or a port and its output
loaded beyond its scan path, with its reset input on its cluster's tie-high
cell or on a reset net, because the RTL's resets are synchronous and reach
the register through its data input.

A trial on release 2.1's final block (run spare-trial-01) put the spare
buffer of cluster ``regs_1`` and both spare inverters of cluster
``stall_1`` in series on two live nets, which keeps the function. Seven nets
were routed again without a router violation, and no cell was added, moved,
resized or removed. On the result, sign-off's frozen check with the base
layers kept, and its equivalence, routing, DRC, LVS, antenna, slack and
electrical checks, passed at the 160 MHz grade. Release 2.2 made the first real change with the spares
(section Outlier interrupt), and the trial's make target and configuration
were retired with it.

The spares take 5,516 um2, 0.20 points of the 2,739,211 um2 core. The
floorplan holds the synthesized cells and macros at 52.9% of the L core,
53.1% with the spares counted, within half a point of 53%. After placement
the block fills 55.8% of the L core, under the 56.0% bound of the
floorplan check (release 2.0: 55.6%). The plan's 28 clusters (0.28
points) are not reached, because the SRAM channels and the empty band take
no cluster.

Outlier interrupt
-----------------

Bit 3 ``OUTLIER`` of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (interface
specification, section AXI4-Lite registers) lets software take an interrupt
when the validator replaces a vector. The bit is built like bits 0 to 2. On
``axi_clk`` a copy of ``s_axi_wdata[3]`` is taken at the port every cycle,
``IRQ_ENABLE[3]`` is written from it, and a clear toggle flips on a write of 1
to ``IRQ_STATUS[3]``. On ``clk`` a seen copy of the toggle, reset by the AXI
reset, gives the clear event, and ``OUTLIER`` is set by the validator's
``outlier`` pulse, the one that ``OUTLIER_COUNT`` counts. The read data and
``irq`` take the new terms in their existing cones, so the new paths between
the clocks are of the kinds that bits 0 to 2 already have.

Release 2.2 made this change in metal alone on release 2.1's routed
database, with five spare flip-flops and 29 spare gates and no cell added,
and its RTL and bench changes were patches applied to copies. Its spares,
nets, crossings and arrangements are recorded in runs/outlier-irq.rst. From
release 3.0 the function is part of rtl/kpiv_axi_regs.sv and the bench, and
the block is synthesized, placed and routed with it like any other logic.

RTL freeze
----------

The RTL was frozen at commit 01ab95f, which the release run release-01
(made from commit 67b3ffa) signed off, together with the outline that this
run measured. Every RTL change since then names the report, review finding
or failing test that needs it. The flat-plane handling is the one function
added after the freeze (section Releases).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - die bounding box, width by height
     - 1,908.48 by 1,908.90 um
   * - ``die_area_um2`` as sign-off reports it (the bounding box)
     - 3,643,097
   * - inner corner of the L
     - (1,001.76, 1,001.70) um
   * - notch, northeast
     - 906.72 by 907.20 um, with a 5 um keep-out inside it
   * - core area of the L, the notch and the die margins left out
     - 2,739,211 um2
   * - cells (flip-flops as scan flip-flops) and SRAMs at the floorplan, over the L core
     - 53.0%
   * - cells and SRAMs at placement, over the L core
     - 54.4% (55.4% in release 1.1, with its tie cells and the repairs for
       the transition limits)

The locked limits hold this outline as a goal, ``die_area_um2`` at most
3,643,100, which every sign-off run since signoff-03 has checked. The
floorplan takes the outline as it is, so the utilization follows the cells.

Sign-off's own ``core_area_um2`` (3,561,787) and ``utilisation_pct`` (43.9%)
count the notch as core, so the specification's 53% is measured by the
project's floorplan check over the L.

Releases
--------

Releases 1.0 and 1.1 had no flat-plane handling, and a flat plane's peak was
at (-4, -4), so a run of blank tiles moved the vector by (-4, -4) pixels a
pass. Release 1.2 added the handling as a change on release 1.1's routed
layout, and the registers, cones and targets of that change are recorded at
the release's commit (38c4b34).

Release 2.0 rolls the flat-plane handling into the sources and adds the
160 MHz grade, on a new layout in release 1.2's outline that is signed off
at both grades (section Speed grade at 160 MHz).

Release 2.1 keeps release 2.0's RTL, function, outline, pins and pin order.
Its layout carries spare cells (section Spare cells), and its timing models
name their supply pins, hold the clock pins to the 0.25 ns clock transition
limit and check the band of ``axi_clk`` against ``clk`` at the pins
(Integration notes, section Timing views and constraints). The layout is
signed off again at both grades.

Release 2.2 adds the ``OUTLIER`` interrupt bit as a metal-only change on
release 2.1's routed database (section Outlier interrupt). Its RTL is
release 2.1's with the patch in eco/, and release 2.1's sources, constraints
and flow are unchanged.

Release 3.0 rolls the ``OUTLIER`` bit into the RTL and recovers power at the
workload with the function, cycle counts, outline, pins and both grades
unchanged (section Power recovery).

Names used by sign-off
----------------------

The design has one level, ``kpiv``, so there is no hierarchy to time flat.
The clocks are ``clk`` and ``axi_clk``, the modes ``func`` (first) and
``shift``, and the port prefixes ``dma_``, ``s_axi_``, ``vec_``, ``irq``,
``scan_`` and ``test_mode``. The locked limits use these names.
