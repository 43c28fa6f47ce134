A passage at the inner corner (route-03)
========================================

What failed
-----------

With the chains in order, global routing still overflowed by 6,396 tracks
(scan-01), nearly all in the window channel west of x = 400 um and along
window buffer B's east end. Widening the window channel from 60 to 100 um and
holding back less of Metal1 to Metal3 left 1,219 tracks (route-01), still in
the channel.

Diagnosis
---------

No signal layer crosses an SRAM upright, and the SRAM column stood flush with
the west leg's inner edge. Everything between the inner corner and lane row 0
therefore ran west along the window channel, north through the strip west of
the column and back east. The channel carried that traffic beside the pins of
both window buffers and the feed registers.

Fix
---

The SRAM column stands 100 um back from the inner edge, which opens a passage
from the inner corner straight up to lane row 0. The strip on the west side
keeps 98 um. A 60 um passage (route-02) was too narrow and took all the
traffic: 1,281 tracks over in it alone. We kept the peak unit and validator in
the west leg beside lane row 0. The plan's own guides, with that leg left to
lane row 0 and to what the placer brings, gave 425 tracks over and +0.018 ns
of setup slack (route-04) against 8 tracks and +0.103 ns.

The remaining edges over the adjusted capacity sat where the resampler
channels' wires turn past the plane buffer and field memory, so the gap between
the SRAM column and those two SRAMs grew from 40 to 60 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Window channel (um)
     - Passage (um)
     - Adjustments Metal1 to Metal5
     - Overflow (tracks)
     - Global route wire (um)
   * - scan-01
     - 60
     - 0
     - 0.50 0.65 0.50 0.15 0.15
     - 6,396
     - 4,889,287
   * - route-01
     - 100
     - 0
     - 0.50 0.45 0.30 0.15 0.15
     - 1,219
     - 4,503,097
   * - route-02
     - 100
     - 60
     - 0.50 0.45 0.30 0.15 0.15
     - 1,657
     - 4,342,640
   * - route-03
     - 100
     - 100
     - 0.50 0.45 0.30 0.15 0.15
     - 8
     - 4,019,107
