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
balance hold (in release 3.0 seven ``clk`` chains of 1,074 or 1,075
flip-flops and one ``axi_clk`` chain of 76, run ci-21). The floorplan and scan target check holds the mix, the count,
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

Power recovery
--------------

Release 3.0 lowers the power at the workload with the function, the cycle
counts, the outline, the pins and both grades unchanged. The figure is
sign-off's power at the typical corner in ``func`` mode, with the activity
of the locked testbench's workload run, and the goals are at most 81.2 mW at
137.5 MHz and 94.5 mW at 160 MHz, 10% below release 2.2's 90.27 and
105.0 mW.

Where the power went
~~~~~~~~~~~~~~~~~~~~

The baseline is the RTL with the outlier interrupt rolled in, on a new
layout with release 2.2's flow (run signoff-12). It took 92.7 mW at
137.5 MHz and 107.8 mW at 160 MHz, about 2.5% more than release 2.2's
layout, because the layout was built again. ``make power-table`` splits
sign-off's instance report by cell class and by unit.

.. list-table:: Baseline power by class (signoff-12, mW)
   :header-rows: 1

   * - Class
     - Cells
     - 137.5 MHz
     - 160 MHz
   * - clock tree (buffers on clock nets)
     - 1,745
     - 27.79
     - 32.33
   * - clock gates
     - 38
     - 0.25
     - 0.29
   * - flip-flops
     - 7,565
     - 43.34
     - 50.41
   * - hold delay cells
     - 1,256
     - 0.19
     - 0.22
   * - SRAMs
     - 8
     - 13.93
     - 16.20
   * - other logic
     - 43,167
     - 7.15
     - 8.32
   * - leakage, all cells
     -
     - 0.01
     - 0.01

Most of the flip-flops' share is the internal power of their clock pins,
about 5.7 uW each at 137.5 MHz, whether or not they load a new value. By
unit the array took 19.4 mW, the resampler 15.0, the validator 6.7, frame
B's tile banks 4.3 each, the window feed 4.3, window buffer B 3.1 and the
peak unit 2.1 at 137.5 MHz.

``make activity-table`` counts, in the workload run, how often each
register loads a new value and how often each SRAM is read and written. The
mean share of cycles in which a flip-flop loads is 0.002 in the validator,
0.018 in the peak unit, 0.22 in the resampler and 0.62 in the array, where
the drain chain (648 flip-flops) loads in 5.7% of the cycles and the 600
flip-flops of the field cache in 0.2%. Frame B's tile banks were read 630
times a vector and frame A's 281, against about 88 and 45 words that are
new. This order gave the measures: the clock tree and the lanes first, then
the resampler and the validator, then the rest.

Measures
~~~~~~~~

.. list-table:: Measures and their estimates (``make power-estimate`` on the final block, 137.5 MHz, typical)
   :header-rows: 1

   * - Measure
     - Estimate after it
     - Cost
   * - none (baseline layout)
     - 78.5 mW
     -
   * - leaf clusters driven by ``sg13g2_buf_4`` (run clock-01)
     - 70.5 mW, clock group 29.0 to 21.2 mW
     - setup at 160 MHz +0.312 to +0.278 ns in the flow
   * - and the lanes' gates by group (run lanes-03)
     - 65.1 mW
     - 27 flip-flops and 56 gates, 0.1 point at the floorplan
   * - and the gates of the resampler, the validator, the peak unit and the
       control units, with tile bank reads only for new words (run power-01)
     - 38.0 mW, SRAMs 10.3 to 1.8 mW
     - 6,700 fewer synthesized cells, as the gates replace hold multiplexers

The estimate plays the workload's port activity through the netlist with
the router's simulator, on placement parasitics, and reads about 15% lower
than sign-off. It orders the measures and is no sign-off figure. Sizing
recovery after routing was not tried, because the gating met the goal with
margin. The early SRAM clocks still take up to eight delay buffers after
their feed point, fewer than ten cells in all, so the tap was left as it
is.

Every new gate takes ``scan_en`` on its test enable, and every enable is the
group's load or its domain's synchronized reset, so that no synchronous
reset is lost behind a closed gate. No gate sits on a path between ``clk``
and ``axi_clk``. ``stall_q`` still reaches every array-side gate through one
AND gate and no register.

Gating of the lanes
~~~~~~~~~~~~~~~~~~~

Every lane has three clock gates, one for its compute registers, one for its
shadow stage and one for its drain stage. The enable of each group is a
register in the window feed, with one copy per broadcast leg, so that it
reaches the three lanes of its leg in one cycle. The gate's enable is that
register and the inverted ``stall_q`` in one AND per leg, so a stall still
closes every gate in the cycle after it is decided. Two more gates take the
place of hold multiplexers: the feed's row registers and the array's write
count. Edges are counted in cycles that no stall holds back. Pixel x of a
row reaches ``product_q`` (broadcast edge 4) at the end of phase 5 + x of the
row's 16-cycle period.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 12 18 6 18 22 12 22

   * - Module
     - Registers
     - Bits
     - Enable
     - Open
     - Reset
     - Held while closed
   * - ``kpiv_corr_lane``
     - ``chain_q``, ``product_q``, ``sum_q`` (compute)
     - 48
     - ``compute_enable_q`` of the leg
     - from the chain copy of a sweep's first row (one edge before edge 4 of
       pixel 0) to the sum of pixel 255 (one edge after its edge 4), 258
       edges for a sweep on its own and 256 n + 2 for n sweeps back to back
     - enable register resets to 1
     - The chain is reloaded by the copy at the first edge, and the sum is
       restarted by ``sum_first`` at the third. The held sum is read only
       by the drain load, which comes one edge after the window.
   * - ``kpiv_corr_lane``
     - ``shadow_q``
     - 8
     - ``shadow_enable_q`` of the leg
     - the nine edges before the chain copy of every real row (phases 11 to
       3), that is edges -10 to -2 against edge 4 of the row's pixel 0
     - enable register resets to 1
     - The shadow stage is read only by the chain copy, and every copy of a
       real row follows a full fill. A copy after the last row of a pass
       meets a pixel that is forced to zero and a sum that is no longer
       clocked.
   * - ``kpiv_corr_lane``
     - ``drain_q``
     - 24
     - ``drain_enable_q`` of the leg
     - the drain load, one edge after the compute window of a sweep, and the
       27 shifts behind it, 28 edges, whether or not a sweep follows
     - enable register resets to 1
     - After 27 shifts the chain holds the zeros shifted in at its end.
       The plane buffer takes ``drain_q`` of lane 0 only while the array
       writes.
   * - ``kpiv_corr_array``
     - ``write_left_q``, ``write_addr_q``, ``write_last_q``
     - 14
     - ``drain_enable_q`` of leg 0
     - as the drain stages, 28 edges per drain
     - enable register resets to 1
     - The count and address are read only while ``write_q`` is asserted,
       and every write falls in the window.
   * - ``kpiv_window_feed``
     - row and next-row coordinates, ``need_window``, ``need_rows_a``,
       ``need_rows_b``, ``done_sweep_q``
     - 49
     - ``reset | row_end``
     - one edge per row period, at its end (phase 15), also while the array
       is idle
     - open while ``reset`` is asserted
     - These registers were loaded only at the row boundary before, so
       closing the gate in between keeps the values that the hold
       multiplexers kept.

The compute window is 258 edges because a pixel passes three registers in
three consecutive edges, the chain stage, ``product_q`` and ``sum_q``. The
window opens with the chain copy of the first row and closes with the sum
of pixel 255, two edges more than the 256 pixels. A window of 256 edges
would lose pixel 0 or pixel 255 of a sweep that has no sweep on the other
side, which is the case at the barrier of every pass.

The drain enable is the OR of the drain load of the coming cycle, the drain
load of the current cycle and the array's write count, which is still
running while more than one of the 27 writes is left. The drain stages are clocked on
the load and on every write, so each drain takes 28 edges and ends on its
own at a pass barrier, where the validator waits for the last plane.

Gating of the resampler
~~~~~~~~~~~~~~~~~~~~~~~

The resampler has 69 clock gates (``kpiv_clock_gate``, test enable on
``scan_en``) in front of 2,238 of its 2,349 flip-flops after synthesis. A
gate takes the place of the hold multiplexer of a group that already had a
load enable. A pipeline stage that used to load every cycle now loads only
with a valid sample, and for each such stage the table gives the reason why
its held value is never read. Every enable is ``reset`` or the load, so a
gate is open during the core's synchronized reset. The one group with a
reset, the window buffer address of a channel, is cleared through its data
input by ``reset`` and by ``pass_start``, and its gate opens on both. In
channel A the queue has four entries and in channel B two, and each channel
has the other groups once.

.. list-table:: Gated groups
   :header-rows: 1
   :widths: 12 20 7 18 15 10 18

   * - Module
     - Registers
     - Bits
     - Enable
     - Open
     - Reset
     - Held while closed
   * - ``kpiv_field_cache``
     - ``g_row[r].g_column[c].node_q``, 25 nodes
     - 24 each
     - ``node_load``: a row shift for rows 0 to 3, or the returning field
       read of this node when no shift is due
     - the node's read (at most once per fill) and, for rows 0 to 3, every
       row shift (one to three per window)
     - none, as before
     - had a load enable
   * - ``kpiv_field_cache``
     - ``addr_q``, ``node_x_q``, ``node_y_q``
     - 14
     - ``walk_load``: ``fill_start`` or a granted read
     - 1 edge per fill plus one per node read (up to 25)
     - none
     - had a load enable
   * - ``kpiv_field_cache``
     - ``low_x_q``, ``high_x_q``, ``high_y_q``, ``row_step_q``,
       ``centre_i_q``, ``low_y_q``
     - 18
     - ``range_load``: ``fill_start``
     - 1 edge per window
     - none
     - had a load enable
   * - ``kpiv_resampler_field``
     - ``scan_x_q``, ``scan_y_q``
     - 10
     - ``scan_load``: ``scan_start``, or ``advance`` while scanning
     - 577 edges per window
     - none
     - had a load enable
   * - ``kpiv_resampler_field``
     - stage 1 (``s1_last_q`` to ``s1_fy_q``)
     - 35
     - ``s1_load``: ``advance`` and ``scan_q``
     - 576 edges per window
     - valid bit resets, data none
     - The picks reach only stage 2's data and the shift and free strobes,
       all of which need ``s1_valid_q``.
   * - ``kpiv_resampler_field``
     - stage 2 (``s2_inner_q`` to ``s2_v_twist_q``)
     - 127
     - ``s2_load``: ``advance`` and ``s1_valid_q``
     - 576 edges per window
     - valid bit resets
     - read only by stage 3's load, which needs ``s2_valid_q``
   * - ``kpiv_resampler_field``
     - stage 3 (``s3_inner_q`` to ``s3_slope_v_q``)
     - 86
     - ``s3_load``: ``advance`` and ``s2_valid_q``
     - 576 edges per window
     - valid bit resets
     - read only by stage 4's load, which needs ``s3_valid_q``
   * - ``kpiv_resampler_field``
     - stage 4 (``s4_inner_q``, ``s4_tx_q``, ``s4_ty_q``, ``s4_sum_u_q``,
       ``s4_sum_v_q``)
     - 53
     - ``s4_load``: ``advance`` and ``s3_valid_q``
     - 576 edges per window
     - valid bit resets
     - read only by stage 5's load, which needs ``s4_valid_q``
   * - ``kpiv_resampler_field``
     - stage 5 (``s5_inner_q``, ``s5_tx_q``, ``s5_ty_q``, ``s5_u_q``,
       ``s5_v_q``)
     - 41
     - ``s5_load``: ``advance`` and ``s4_valid_q``
     - 576 edges per window
     - valid bit resets
     - The channels take a sample only with ``out_valid`` (``sample_take``),
       and a queue entry loads only on a push.
   * - ``kpiv_resampler_channel``
     - ``g_entry[e].entry_q`` (queue entry)
     - 35 each
     - ``entry_load``: a push at this entry
     - one edge per sample pushed into it (64 per window in A, 288 in B)
     - none
     - had a load enable
   * - ``kpiv_resampler_channel``
     - ``g_bank[b].address_q`` (bank address)
     - 8 each
     - ``address_load``: a read of this bank (section Tile bank reads)
     - about 45 edges per window in A and 88 in B in the workload
     - none
     - The register is the bank's address and the word that the bank's
       output holds. It used to load on every issue.
   * - ``kpiv_resampler_channel``
     - ``g_tag[s].tag_q`` (read tag, stages 0 to 2)
     - 21 each
     - ``tag_load``: ``issue``, ``read_valid_q[0]``, ``read_valid_q[1]``
     - one edge per read slot (samples and straddles)
     - valid bits reset
     - Stage s is read by stage s+1's load and, for stage 2, by the tap
       loads, all of which need ``read_valid_q[s]``. The weights that stage
       2 hands on load with the second taps.
   * - ``kpiv_resampler_channel``
     - ``g_capture[b].word_q`` (capture of the bank output)
     - 64 each
     - ``capture_load``: ``fetched_q[b]``, the cycle after a read of the bank
     - one edge per read of the bank
     - none
     - Held values equal the ungated ones, since a bank output changes only
       in the cycle after a read.
   * - ``kpiv_resampler_channel``
     - ``tap_00_q``, ``tap_10_q``
     - 16
     - ``first_load``: ``read_valid_q[2]`` and ``take_0``
     - one edge per sample
     - none
     - had a load enable
   * - ``kpiv_resampler_channel``
     - ``tap_01_q``, ``tap_11_q``, ``tap_fraction_x_q``, ``tap_fraction_y_q``
     - 26
     - ``second_load``: ``read_valid_q[2]`` and ``take_1``
     - one edge per sample
     - none
     - The weights used to load every cycle. They are read only by the line
       stage's load, which needs ``tap_valid_q``, and ``tap_valid_q`` is set
       on the same edge and condition as this load.
   * - ``kpiv_resampler_channel``
     - ``line_0_q``, ``line_1_q``, ``line_fraction_y_q``
     - 31
     - ``line_load``: ``tap_valid_q``
     - one edge per sample
     - valid bit resets
     - read only by the next stage's load, which needs ``line_valid_q``
   * - ``kpiv_resampler_channel``
     - ``rise_q``, ``base_q``, ``base_fraction_y_q``
     - 37
     - ``base_load``: ``line_valid_q``
     - one edge per sample
     - valid bit resets
     - The pixel is read only by the assembly load and by ``word_in``, both
       of which need ``base_valid_q``.
   * - ``kpiv_resampler_channel``
     - ``assembly_q``
     - 56
     - ``assembly_load``: ``base_valid_q``
     - one edge per sample
     - none
     - had a load enable
   * - ``kpiv_resampler_channel``
     - ``head_data_q``
     - 64
     - ``head_load``: head free and a word in the tail or arriving
     - one edge per word (32 per window in A, 72 in B)
     - valid bit resets
     - It used to load whenever the head was free. When nothing enters,
       ``head_valid_q`` (``w_req``) goes low, and the window feed takes
       ``w_data`` only with ``w_req`` and its grant.
   * - ``kpiv_resampler_channel``
     - ``tail_data_q``
     - 64
     - ``tail_load``: a word arriving while the head stays taken
     - only with write refusals, 0 to 32 edges per pass in the unit test
     - valid bit resets
     - had a load enable
   * - ``kpiv_resampler_channel``
     - ``addr_q``, ``column_q``, ``row_q``, ``window_q``, ``odd_window_q``
     - 22
     - ``progress_load``: ``reset``, ``pass_start`` or a granted word
     - one edge per word and one at the pass start
     - ``reset`` and ``pass_start`` through the data input, gate open on both
     - had a load enable
   * - 69 gates
     - 2,240 bits of RTL, 2,238 flip-flops after synthesis (two unused bits of stage 3 are removed)
     -
     -
     -
     -
     -

Groups of fewer than eight bits keep their multiplexer or load every cycle:
the window sequence, the progress outputs (``res_window`` and the row counts,
which the stall unit and the window feed read every cycle), queue pointers,
credits, valid bits, the field read slots (``pending_x_q``, ``pending_y_q``,
six bits a stage) and the new flags below.

Tile bank reads
^^^^^^^^^^^^^^^

A channel reads both tile banks of its frame for every read slot in release
2.2, that is once per sample and once more for a straddled column pair. Most
of those reads fetch the word that the bank has just returned, because the
scan steps one pixel at a time and a word holds eight. A bank's output holds
its last read word until the next read (the datasheet's no-operation cycle),
so each channel now keeps, per bank, the address of the last read
(``g_bank[b].address_q``) and a flag that this word is held (``held_q``,
cleared on ``reset`` and ``pass_start``, since new tile data may follow a
pass). A bank is read only if the slot needs it and its word differs from
the held one. A slot needs only row 0's bank when row 1 has zero weight
(``fraction_y`` 0) or is clamped onto row 0, and row 1's taps are then taken
from row 0's bank. This gives the same pixel, because row 1's difference is
multiplied by a zero weight or is zero. The capture register of a bank loads
in the cycle after the bank's read (``fetched_q``). Issue, credits and the
read slots keep their timing, so every cycle count stays as it was.

``A_MEN`` of a tile bank is its read or its write enable (``kpiv_dma_port``)
and that of a window buffer is its read or its write enable
(``kpiv_window_feed``), in release 2.2 already, so a macro is enabled only in
cycles that read or write. The resampler writes a window buffer once per
word, so its writes do not change.

.. list-table:: SRAM accesses per vector and pass, workload run (3 pairs of 3 passes, 350,003 cycles)
   :header-rows: 1

   * - Macro
     - Reads, release 2.2
     - Reads, now
     - Writes, both
   * - ``g_bank[0]`` (A even rows)
     - 280.8
     - 44.5
     - 1.7
   * - ``g_bank[1]`` (A odd rows)
     - 280.8
     - 45.0
     - 1.7
   * - ``g_bank[2]`` (B even rows)
     - 630.2
     - 88.3
     - 1.7
   * - ``g_bank[3]`` (B odd rows)
     - 630.2
     - 87.6
     - 1.7
   * - ``u_window_a``
     - 96.0
     - 96.0
     - 32.0
   * - ``u_window_b``
     - 432.0
     - 432.0
     - 72.0

The writes are the DMA beats, 256 per bank and pair, over the pair's three
passes. Frame B's banks are read 2.24 times as often as frame A's, because a
B region has 576 samples against the A window's 256, with 54 straddles per
region against 25. Sign-off's figures of 4.3 and 0.9 mW per bank differ by
five, the square of that ratio. They match the macro's read energy (49.6 pJ
at the typical corner) times the clock rate times the product of the
probabilities of ``A_MEN`` and ``A_REN``, taken each on its own (0.794 and
0.354 of the run's cycles): 6.82 mW x 0.794 x 0.794 = 4.3 mW and
6.82 mW x 0.354 x 0.354 = 0.86 mW. With the new read rates (0.111 and 0.056
of the cycles) the same arithmetic gives about 0.09 and 0.02 mW per bank,
which sign-off's power check has not yet measured.

Tests of the resampler gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The resampler unit bench counts the edges of every gated clock over each of
its nine passes and compares them with the samples, words, straddles and
bank reads of the case. The case generator models the read rule above and
writes the straddles and each bank's reads, and the bench also compares the
reads at the bank ports with them. For the output queue's tail the bench
keeps its own count of the words in the queue, and for the nodes it expects
one load per field read plus 20 per row shift. No gate may pass an edge in
the 200 cycles after ``pass_done`` (barrier) or while the slow array holds the
resampler, that is from the 16th cycle in which every window that the array
allows is written and no field read is out (stall, 1,866 and 2,066 cycles in
the two slow-array cases that reach it).

Each enable is one ``assign`` line. tests/unit/plant_faults.py ties each of
the 21 lines to 1'b1 and to 1'b0 in a copy of the RTL and runs the bench.
It also plants a read in every slot, a read of both banks in every slot and
a channel A queue that takes a fifth sample. All 45 of these runs fail.

Gating of the back end and control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The validator, the peak unit, the vector stream, the field arbiter, the DMA
port and the register block load most of their registers in a small share
of the cycles. Each group of at least eight bits that shares one load
enable is clocked through its own clock gate (kpiv_clock_gate, with its test
enable on scan_en), and the gate takes the place of the group's feedback
multiplexer. Smaller groups keep their multiplexer.

Every gate also opens while its domain's synchronized reset (reset, or
axi_reset on the AXI side) is asserted. Registers with a reset value
therefore take it as before, and registers without one load a value that
is not read before the unit's next start.

The bits are the flip-flops that synthesis keeps behind each gate, 1,873
in all. In the table, "Exact" means that the gate opens in every cycle in
which the register took a new value before, so the register holds the same
value in every cycle. Where the gate opens less often, the last column says why the
value held instead is never read.

.. list-table::
   :header-rows: 1
   :widths: 10 26 6 22 36

   * - Module
     - Registers
     - Bits
     - Enable (each ORed with reset)
     - Held value never read because
   * - Validator
     - fm_addr, order_q, ranked_key_q, ranked_class_q, low_q, high_q,
       half_q, net_select_q, residual_select_v_q
     - 178
     - running_q
     - These registers load every cycle. Between runs nothing reads them.
       fm_addr is only read with fm_req, which is set only while running.
       In a run, the first result written uses keys taken at period 3 or
       later, and every stage on its way is loaded in the run. Results of
       earlier keys are kept out of result_q by active_q, which is cleared
       at start.
   * - Validator
     - incoming_below_q, key_u_q, own_u_q, own_nopeak_q, class_u_q,
       residual_u_q, class_residual_u_q, distance_u_q, median_u_q,
       kept_u_q, kept_nopeak_q, scaled_distance_u_q, scaled_distance_v_q,
       replace_u_q, replace_v_q, keep_u_q, keep_v_q, keep_nopeak_q
     - 365
     - running_q and phase 0
     - Before, every register of this group except the incoming row loaded
       in phase 0 whether running or not, and the phase stays at 0 between
       runs. Those loads fed only keys outside a run, which active_q keeps
       out of result_q, as above.
   * - Validator
     - window_q, nopeak_q, key_v_q, own_v_q, class_v_q, residual_v_q,
       class_residual_v_q, distance_v_q, median_v_q, kept_v_q
     - 478
     - running_q and phase 1
     - As for phase 0. The window registers were already loaded only while
       running.
   * - Validator
     - incoming_above_q, fails_u_q
     - 25
     - running_q and phase 2
     - As for phase 0.
   * - Validator
     - incoming_centre_q, incoming_nopeak_q, fails_v_q
     - 26
     - running_q and phase 3
     - As for phase 0.
   * - Validator
     - result_q
     - 26
     - phase 0 and active_q[2]
     - Exact.
   * - Peak unit
     - plane_q
     - 24
     - return_first_q
     - plane_q is read only with return_second_q, that is in the cycle
       after a plane word arrives at the macro output.
   * - Peak unit
     - best_q, best_n_q, best_column_q, best_row_q, landed_q,
       landed_column_q, landed_row_q
     - 54
     - last cycle of WAIT_PLANE, or a scan landing
     - These were cleared in every WAIT_PLANE cycle and are now cleared in
       the last one only. Nothing reads them in WAIT_PLANE.
   * - Peak unit
     - plane_rd_addr, issued_q
     - 15
     - last cycle of WAIT_PLANE, SCAN_DRAIN or a plane read grant
     - As for the scan registers. The first read is requested at the edge
       that ends WAIT_PLANE, which also loads the address.
   * - Peak unit
     - log_tag_q, log_value_q, log_exponent_q, log_zero_q
     - 32
     - log_start
     - Read only with log_valid_q, which is log_start a cycle later.
   * - Peak unit
     - log_q and zero_q, one gate per entry (5 entries)
     - 5 x 14
     - log_valid_q and the entry's tag
     - Exact.
   * - Peak unit
     - numerator_q, denominator_q, usable_q
     - 31
     - FIT_TERMS
     - Exact.
   * - Peak unit
     - remainder_q, divisor_q, negative_q, divide_q, step_q, quotient_q
     - 44
     - DIVIDE_SETUP or DIVIDE
     - Exact.
   * - Peak unit
     - predictor_q, predictor_ready_q
     - 25
     - last cycle of WAIT_PLANE, or fm_rvalid
     - As for the scan registers. The predictor read is issued at the end of
       WAIT_PLANE and returns in SCAN.
   * - Peak unit
     - fm_addr
     - 8
     - predictor read or raw write request
     - Exact outside reset.
   * - Peak unit
     - fm_wdata
     - 32
     - raw write request
     - Exact outside reset.
   * - Peak unit
     - window_q, base_q
     - 14
     - pass_start, or the raw write granted for any window but the last
     - Exact outside reset. In reset they load a count that is not read
       before the pass start clears them.
   * - Vector stream
     - queue_q, queue_nopeak_q, vec_data
     - 110
     - fm_rvalid, or a word in the queue
     - An empty queue only shifted entries that are not valid. vec_data
       keeps its multiplexer on the free output register, so it is exact.
       The enable leaves out vec_ready, which arrives late in the cycle.
   * - Vector stream
     - read_index_q, fm_addr, region_q
     - 15
     - start or a read grant
     - Exact. Between grants the registers reloaded their own values.
   * - Field arbiter
     - rdata
     - 26
     - a read granted in the previous cycle
     - Every client takes rdata only with its own rvalid.
   * - DMA port
     - write_addr_q, write_data_q
     - 72
     - beat taken
     - The registers are read only in the cycle after a beat, through
       bank_wen. The bank address and data pins now hold still between
       beats, while the bank is not enabled.
   * - DMA port
     - beat_count_q
     - 11
     - beat taken, unless the count is full and the beat is not the last
     - Exact.
   * - Register block (clk)
     - streamed_count_q, dropped_count_q, outlier_count_q,
       stall_resampler_count_q, stall_plane_count_q, stall_output_count_q,
       one gate each
     - 16, 16, 32, 32, 32, 32
     - the counter's event
     - Exact.
   * - Register block (axi_clk)
     - read_data_q
     - 32
     - read_ready_q (reset: axi_reset)
     - Exact.

The counters are read by the AXI side through its read multiplexer into
read_data_q. Those paths start at a clk register and end at an axi_clk
register as before, now from a gated branch of clk and into a gated branch
of axi_clk. No gate sits between the two domains, and each gate's enable
comes from its own domain.

The sequencer has no group of eight bits with one enable and is not gated.
The validator's and the peak unit's control registers, the configuration
and command registers and the AXI payload registers stay on the ungated
clocks.

Field memory and plane buffer accesses
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The field memory's enable is the OR of the four requests, and the plane
buffer's is the OR of the array's write and the peak unit's read request,
so both macros are enabled only in cycles with a read or a write. The
counts below come from the testbench's workload run (make activity-table).

The workload run computes 441 vectors (three pairs of three passes) and
streams 147. The counts are the same before and after the clock gating,
because no gate changes an access. Per computed vector:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro and client
     - Reads
     - Writes
     - Workload total (reads, writes)
   * - Field memory, validator
     - 2.71
     - 1.00
     - 1,197, 441
   * - Field memory, peak unit
     - 0.89
     - 1.00
     - 392, 441
   * - Field memory, resampler
     - 15.26
     - 0
     - 6,728, 0
   * - Field memory, vector stream
     - 0.33
     - 0
     - 147, 0
   * - Field memory, all clients
     - 19.19
     - 2.00
     - 8,464, 882
   * - Plane buffer
     - 85.0
     - 81.0
     - 37,485, 35,721

The field memory was enabled in 9,346 cycles and the plane buffer in 73,206,
which are exactly their read and write cycles. The peak unit skips the
predictor read in a pass that starts from a zero field, the validator reads
no row or column outside the field, and the stream reads each word once.

One kind of read is not used. When the peak lies on the plane's edge, the
two neighbour reads of that axis (four at a corner) go into logarithms that
the fit ignores, since that axis gets no offset. In the workload 49 of the
441 peaks lie on an edge, so these are at most 196 reads, 0.5% of the plane
buffer's reads. They are still issued, because dropping them
would shorten the peak unit's read sequence and move the cycle at which it
frees each plane.

Tests of the back-end gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The back-end unit testbench counts the edges of every gated clock in the
peak unit, the validator, the vector stream and the field arbiter outside
reset. It checks them for each vector against the counts of its events
(85 plane reads, 82 scan loads, 89 read-address loads, five log inputs, one
load of each log entry, two fit terms, ten divider steps, and one or two
predictor and address loads), for each validation (245 running cycles,
61, 61, 61 and 62 loads in phases 0 to 3 and 49 results), for each stream
(50 address loads, and the queue loads of a model of its occupancy) and
for every read grant at the arbiter. No gate of the peak unit may open
while it waits for a plane, and none of the validator between
validations.

A second testbench (gates_control_tb) does the same for the DMA port and
the register block over a full pair with gaps, a stalled port, a pair that
is too long, counter events and AXI reads, and an idle period. It reads the
counters and the beat count in the first cycle after a core reset made in
mid-traffic, and the read data in the first cycle after an AXI reset.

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
