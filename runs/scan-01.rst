Global routing and the scan chain order (scan-01)
=================================================

What failed
-----------

Global routing overflowed over a fifth of the die (cts-03, place-03). In
place-03, 1,888 nets had to cross the line of window buffer B, the only way
into the west leg north of it being the strip west of the SRAM column, where
the router counted 487 tracks.

.. list-table:: Nets between the west leg north of window buffer B and the rest, place-02
   :header-rows: 1

   * - North side
     - South side
     - Nets
   * - validator
     - buffers of the flow
     - 194
   * - validator
     - resampler
     - 162
   * - lane row 0
     - window feed
     - 154
   * - buffers of the flow
     - window feed
     - 115
   * - all
     - all
     - 1,677

Diagnosis
---------

The validator has no port into the resampler. The nets were scan links, for
example ``u_validator.window_q[108]`` driving the scan input of
``u_feed.b_capture_q[27]`` at the window buffer B pins, 390 um below. The
stitching script sorted the flip-flops by row band and then, in a second and
stable sort, by position along the band, so the second key won: the chains
ran up and down the whole die once per column of flip-flops.

Fix
---

The sorts now run in the other order, so a chain follows its row band to the
end and turns into the next band.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets across the line
     - Global route wire (um)
     - Overflow (tracks)
   * - place-02
     - 1,677
     - 8,757,482
     - over 20,000 gcell edges short
   * - scan-01
     - 362
     - 4,889,287
     - 6,396
