Kakariki-PIV interface
======================

The engine takes a pair of 64x64 tiles on the DMA write port, runs one to
four passes of window-deformation correlation over them and sends the 49
validated vectors of the last pass out on the vector stream. Software sets it
up and watches it through the AXI4-Lite registers. Everything below is what a
testbench can see at the ports, and it is meant to be complete enough to check
the block against the reference model without looking inside.

Clocks and resets
-----------------

``clk`` runs at 137.5 MHz (7.27 ns), or at 160 MHz (6.25 ns) in the faster
grade of release 2.0. ``axi_clk`` is ``clk`` divided by two outside the
block, so its rising edges coincide with every other rising edge of ``clk``
and the two clocks are timed together. Every port except the AXI4-Lite
port and ``axi_rst_n`` belongs to ``clk``.

Both resets are active low and are taken on edges of their own clock. The
reset input is synchronized inside the block and applied in two steps: the
ready and valid outputs of the domain are cleared one cycle before the logic
behind them, and they return one cycle after it. A port therefore never takes
a transfer while the logic behind it is in reset. In test mode
(``test_mode`` high) the synchronizers are bypassed and the reset ports act
directly.

.. list-table:: Reset timing, counted in edges of the domain's own clock
   :header-rows: 1

   * - Event
     - Edge
   * - reset input first sampled low
     - n
   * - ready and valid outputs low
     - after edge n+2
   * - logic cleared
     - at edge n+3
   * - reset input first sampled high
     - m
   * - logic running
     - from edge m+3
   * - ready outputs high again (where the logic allows)
     - after edge m+3

A beat accepted before the ready output falls is discarded by the reset that
follows, like every other beat of a partly loaded tile. A reset must stay low
for at least three cycles of its clock (m at least n + 3). The ready outputs
then fall before the reset ends, so a master that leaves reset together with
the block has no transfer taken until the block's logic is running.

Core reset alone (``rst_n``)
  ``dma_ready`` and ``vec_valid`` go low. A partly written tile is discarded.
  A pair in progress is abandoned; a field that was being streamed stops
  without ``vec_last`` and is not sent again. A complete tile that was waiting
  to start is discarded too, and ``dma_ready`` rises after the reset for a new
  pair. The predictor field becomes invalid and a pending clear is dropped, so
  the next pair starts from a zero field. The sequencer, the
  core-side status bits (``PAIR_DONE``, ``DMA_ERROR``) and the counters are
  cleared (and ``OUTLIER`` from release 2.2). The AXI registers ``CTRL`` and
  ``IRQ_ENABLE`` keep their values.
  While the core is in reset, ``STATUS.CORE_RESET`` reads 1 and a write to
  ``COMMAND`` is dropped and sets ``IRQ_STATUS.COMMAND_LOST``.

AXI reset alone (``axi_rst_n``)
  All AXI ready and valid outputs go low, an access in progress is abandoned
  without a response, and ``CTRL``, ``IRQ_ENABLE`` and
  ``IRQ_STATUS.COMMAND_LOST`` return to their reset values. A pending clear
  and every core-side bit and count are kept, ``OUTLIER`` among them. The core does not
  start a new pair while the AXI side is in reset. A pair already running
  finishes all its passes with the configuration it latched at its start, and
  its vectors are streamed. Since ``CTRL.ENABLE`` resets to 0, software must
  enable the engine again before the next pair starts.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 7.27 ns (6.25 ns at 160 MHz)
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, active low
   * - ``axi_clk``
     - 1
     - in
     -
     - AXI clock, ``clk`` divided by two, 14.55 ns (12.5 ns at 160 MHz)
   * - ``axi_rst_n``
     - 1
     - in
     - ``axi_clk``
     - AXI reset, active low
   * - ``dma_valid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``dma_addr``
     - 10
     - in
     - ``clk``
     - word address of the beat
   * - ``dma_data``
     - 64
     - in
     - ``clk``
     - eight pixels
   * - ``dma_last``
     - 1
     - in
     - ``clk``
     - last beat of a tile pair
   * - ``dma_ready``
     - 1
     - out
     - ``clk``
     - beat accepted when high with ``dma_valid``
   * - ``s_axi_*``
     -
     -
     - ``axi_clk``
     - AXI4-Lite slave, 8-bit address, 32-bit data
   * - ``vec_valid``
     - 1
     - out
     - ``clk``
     - vector valid
   * - ``vec_data``
     - 32
     - out
     - ``clk``
     - vector word
   * - ``vec_last``
     - 1
     - out
     - ``clk``
     - marks vector 48 of a pair
   * - ``vec_ready``
     - 1
     - in
     - ``clk``
     - vector accepted when high with ``vec_valid``
   * - ``irq``
     - 1
     - out
     - ``clk``
     - interrupt, active high level
   * - ``test_mode``
     - 1
     - in
     -
     - scan test mode, 0 in functional use
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - 8
     - in
     -
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     -
     - scan chain outputs

Every output is driven straight from a flip-flop. No path runs from an input
port to an output port inside one cycle.

DMA write port
--------------

A tile pair is 1,024 beats of 64 bits, frame A first in the address map, with
each address written exactly once and in any order. A beat is taken at a
rising edge of ``clk`` where ``dma_valid`` and ``dma_ready`` are both high.
``dma_last`` marks the final beat of the pair.

.. list-table:: Beat address
   :header-rows: 1

   * - ``dma_addr`` bits
     - Meaning
   * - 9
     - frame: 0 for A, 1 for B
   * - 8 to 3
     - pixel row y, 0 to 63
   * - 2 to 0
     - word w in the row

Pixel (x, y) of a frame, with x = 8w + i, is byte i of the word, in bits
8i+7 down to 8i. Pixels are unsigned 8-bit values.

The port counts the beats of a pair. If the count is not exactly 1,024 at the
beat with ``dma_last``, the pair is dropped: ``IRQ_STATUS.DMA_ERROR`` is set,
the dropped count in ``PAIR_COUNT`` goes up by one, and ``dma_ready`` stays
high, so the banks are free for the next pair at once. A pair is taken only
when its beat with ``dma_last`` is its 1,024th, so a longer pair of any length
is dropped. The port does not check that each address came exactly once: a
pair with 1,024 beats in which one address is repeated and another missing is
processed with whatever the missing word held before (a dropped pair's beat
included).

``dma_ready`` is high while the tile banks are free. It falls in the cycle
after the beat with ``dma_last`` and stays low while the pair waits and while
it is processed. It rises again as soon as the last pass has resampled its last
window, so the next pair can be loaded while the current one finishes its
correlation, validation and stream. A beat offered while ``dma_ready`` is low
simply waits.

Vector stream
-------------

After the last pass of a pair, the engine sends the pair's 49 vectors in index
order, k = 0 to 48, with ``vec_last`` high on k = 48. The stream follows the
usual valid and ready rules: once ``vec_valid`` is high, ``vec_data`` and
``vec_last`` hold until the beat is taken.

.. list-table:: Vector word on ``vec_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11 to 0
     - U
     - x displacement, signed, four fraction bits (1/16 pixel)
   * - 23 to 12
     - V
     - y displacement, signed, four fraction bits
   * - 24
     - REPLACED
     - the last pass's validator replaced this vector by its neighbours' median
   * - 30 to 25
     - INDEX
     - k, the grid point, 0 to 48
   * - 31
     - NOPEAK
     - the last pass found a flat correlation plane at this point

Grid point k sits at pixel (8 + 8 (k mod 7), 8 + 8 (k div 7)) of the tile.
A displacement (U, V) says that the pattern at that point in frame A is found
at (x + U/16, y + V/16) in frame B.

A vector with NOPEAK set carries no measurement. All 81 values of its last
correlation plane were equal, as a blank or uniform tile gives, and the raw
vector is the predictor of that pass. Where REPLACED is set too, the vector
on the stream is the neighbours' median. Software can use the flag to tell
such vectors from measured ones. Since a blank tile keeps its predictor, a
run of frames without particles does not drive the field into saturation,
and software need not clear the field after them.

While a vector waits on the stream (``vec_valid`` high and ``vec_ready``
low), the correlation array is stalled, so a stream held off for a long time
holds off the next pair's correlation too. The register and DMA ports keep
working.

AXI4-Lite registers
-------------------

The slave takes a write when both the address and the data have arrived; it
raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle and then
holds ``s_axi_bvalid`` until ``s_axi_bready``. A read is taken with
``s_axi_arready`` and answered with ``s_axi_rvalid`` until ``s_axi_rready``.
One write and one read can be in progress at once. Every response is OKAY.
Byte strobes are honoured for ``CTRL`` and ``IRQ_ENABLE``; ``COMMAND`` and
``IRQ_STATUS`` act on the bits of the bytes that are enabled. Addresses are
word aligned; bits 1 and 0 of the address are ignored. Unlisted addresses read
0 and ignore writes.

The slave registers the address bits it decodes (7 to 2 of ``s_axi_awaddr``
and ``s_axi_araddr``), the write data bits it uses and ``s_axi_wstrb[0]`` at
the ports on every ``axi_clk`` edge, and acts on those copies at the
transfer. Both channels go as below, counted in ``axi_clk`` edges.

.. list-table:: AXI4-Lite handshake
   :header-rows: 1

   * - Edge
     - Write
     - Read
   * - n
     - ``s_axi_awvalid`` and ``s_axi_wvalid`` sampled high together with no
       write in progress, and the address, data and strobe registered
     - ``s_axi_arvalid`` sampled high with no read in progress, and the
       address registered
   * - after n
     - ``s_axi_awready`` and ``s_axi_wready`` high
     - ``s_axi_arready`` high
   * - n+1
     - transfer, and the register is written from the copies of edge n
     - transfer, and the read data is taken from the register that the
       copy of edge n selects
   * - after n+1
     - ``s_axi_bvalid`` high until ``s_axi_bready``
     - ``s_axi_rvalid`` high with ``s_axi_rdata`` until ``s_axi_rready``

The copies are those of edge n, so the master must hold the address, data
and strobe stable while their valid is asserted, as AXI requires. The
handshake takes the same cycles as in earlier releases, so registering the
payload adds no latency.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4B504956
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00000020
     - bit 0 ``ENABLE``; bits 5:4 ``PASSES``, the pass count minus one
   * - 0x08
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``CLEAR``; reads 0
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``BUSY``; bit 1 ``FIELD_VALID``; bit 2 ``CLEAR_PENDING``;
       bit 3 ``CORE_RESET``; bits 5:4 ``PASS``, the running pass minus one
   * - 0x10
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``PAIR_DONE``; bit 1 ``DMA_ERROR``; bit 2 ``COMMAND_LOST``;
       bit 3 ``OUTLIER`` (from release 2.2)
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits as ``IRQ_STATUS``, bit 3 from release 2.2
   * - 0x18
     - ``PAIR_COUNT``
     - RO
     - 0
     - bits 15:0 pairs streamed in full; bits 31:16 pairs dropped by the DMA
       port; each wraps
   * - 0x1C
     - ``OUTLIER_COUNT``
     - RO
     - 0
     - vectors replaced by the validator in any pass, wrapping 32-bit count
   * - 0x20
     - ``STALL_RESAMPLER``
     - RO
     - 0
     - cycles stalled because a window row was not yet written
   * - 0x24
     - ``STALL_PLANE``
     - RO
     - 0
     - cycles stalled because no correlation plane was free
   * - 0x28
     - ``STALL_OUTPUT``
     - RO
     - 0
     - cycles stalled because the vector stream was not ready

Bits that the table does not list read 0 and ignore writes.

The three stall counters count cycles of the single stall register by the
cause that raised it; a cycle with two causes counts in both. A cycle counts
whenever its condition held, also while the array had no window to work on,
so ``STALL_OUTPUT`` counts every cycle after one in which a vector waited on
the stream. ``STALL_RESAMPLER`` does not count the wait for the first window
of a pass. The counters wrap at 2^32.

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in
``IRQ_ENABLE`` is set. It is a core register and follows the status and enable
bits one ``clk`` cycle later. ``PAIR_DONE`` is set at the ``clk`` edge after
the one that takes vector 48, and ``DMA_ERROR`` at the edge after the one that
takes a dropped pair's beat with ``dma_last``. ``COMMAND_LOST``
is set when ``COMMAND`` is written while ``STATUS.CORE_RESET`` is 1.
``OUTLIER`` is set by every vector that the validator replaces, in any pass:
by each event that ``OUTLIER_COUNT`` counts.

Release 2.2 added bit 3 ``OUTLIER`` to ``IRQ_STATUS`` and ``IRQ_ENABLE``, so
that software can take an interrupt when the validator replaces a vector
instead of reading ``OUTLIER_COUNT`` after every pair. In releases up to 2.1
bit 3 of both registers reads 0 and ignores writes. Every other bit, register,
port and cycle is the same in both releases. ``OUTLIER`` is a core-side bit
like ``PAIR_DONE`` and ``DMA_ERROR``: it is cleared by a core reset and kept
through an AXI reset, a write of 1 to it with ``s_axi_wstrb[0]`` high clears
it (a write with byte 0 disabled leaves it as it is), and the clear reaches
the core one ``clk`` cycle after the write's transfer, as for the other
core-side bits. ``IRQ_ENABLE`` bit 3 is an AXI-side bit like
bits 0 to 2: it keeps its value through a core reset and returns to 0 at an
AXI reset.

A clear and a replace event can meet on one ``clk`` edge. A write whose
transfer completes at an ``axi_clk`` edge (``s_axi_wvalid`` and
``s_axi_wready`` both high) is taken by the core at the next ``clk`` edge, so a
clear is taken only at a ``clk`` edge that follows an ``axi_clk`` edge by one
cycle. A replace event sets ``OUTLIER`` at one ``clk`` edge, and ``irq`` rises
at the next edge when ``IRQ_ENABLE`` bit 3 is set. The order between the two
is then as follows:

.. list-table::
   :header-rows: 1

   * - Clear taken by the core
     - ``OUTLIER`` after that edge
     - ``irq`` (bit 3 enabled, no other bit set)
   * - at the edge of the event
     - 1
     - stays high
   * - one or more edges after the event
     - 0
     - falls one edge after the clear is taken
   * - one or more edges before the event
     - 1
     - rises one edge after the event

Because ``axi_clk`` is ``clk`` divided by two, only events at the ``clk``
edges of one parity can meet a clear at the same edge. The validator runs a
fixed schedule, so the events of one validation keep fixed distances in
``clk`` cycles from one another, and a test can aim a clear at a later event
once it has seen the first one on ``irq``.

``BUSY`` is 1 from the start of a pair's first pass, and it falls four ``clk``
edges before ``vec_valid`` rises with the pair's vector 0, so ``BUSY`` at 0
means that a new pair can start. The stream of that pair may still be running
when ``BUSY`` falls. ``FIELD_VALID`` is 1 once a pair has finished its last
pass, and 0 after a core reset. ``PASS`` reads 0 while ``BUSY`` is 0.

``COMMAND_LOST`` is set only by a write that carries ``CLEAR`` at 1. The
core's reset state reaches the AXI side through a two-flop synchronizer, so
``CORE_RESET`` rises up to two AXI cycles after the core's logic is reset and
falls up to two AXI cycles after it is free again. A ``CLEAR`` written in the
first of those cycles is taken and then wiped by the reset. One written while
``CORE_RESET`` reads 1 is reported lost, even in the last two cycles after the
core is free. ``irq`` belongs to the core, so it is low while the core is in
reset.

Processing
----------

A pair starts when its tile is complete, ``CTRL.ENABLE`` is 1, the AXI side is
not in reset, and the previous pair has written its last validated field. The
pair latches ``CTRL.PASSES`` at its start. When the other conditions already
hold, a pair starts at the ``clk`` edge after the one that takes its beat with
``dma_last``. It takes ``PASSES`` from a ``CTRL`` write whose transfer is at
that beat's edge or earlier, and a ``CLEAR`` whose transfer is at least one
``clk`` edge earlier. Pass 1 takes its predictor from the previous pair's
final field, or a zero field when ``FIELD_VALID`` is 0 or a clear is pending.
Each later pass takes the field that the pass before it validated, and starts
only when that field is written in full. The arithmetic of a pass is defined
in the reference model and in the arithmetic section of the specification; the
vectors on the stream are bit-exact to it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write of one register taken at the same edge
     - the read returns the value from before the write
   * - write and read address arriving at the same edge on the AXI side
     - both are taken; the write response and read data follow independently
   * - ``CLEAR`` while a pair is running, in any pass
     - the running pair is not affected and still sets ``FIELD_VALID`` at its
       end; the clear stays pending (``CLEAR_PENDING``) and the next pair's
       first pass uses a zero field for both resampling and vector addition
   * - ``CLEAR`` while idle
     - pending until the next pair starts, with the same effect
   * - ``CLEAR`` near the start of a pair whose other conditions already
       hold, against the ``clk`` edge that takes its beat with ``dma_last``
     - a transfer at least one ``clk`` edge before that edge gives the pair a
       zero field in its first pass; a transfer at that edge or later stays
       pending for the next pair, since the core takes a ``CLEAR`` at the
       second ``clk`` edge after its transfer
   * - a second ``CLEAR`` while one is pending
     - no further effect
   * - ``CTRL`` written while a pair is running
     - ``PASSES`` takes effect at the next pair; clearing ``ENABLE`` lets the
       running pair finish and its vectors stream, and no new pair starts
   * - a DMA beat while a pair is waiting or being processed
     - waits, since ``dma_ready`` is low until the banks are released
   * - a core event and an AXI clear of the same ``IRQ_STATUS`` bit at the
       same edge
     - the bit stays set, so no event is lost
   * - ``COMMAND`` written while the core is in reset
     - dropped, and ``COMMAND_LOST`` set
   * - vector stream not ready while the next pair is processed
     - the correlation array stalls; the resampler, validator and DMA port go on
       where their own work allows
