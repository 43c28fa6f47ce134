Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan and the
requirements added two cases (rows 17 and 18). The changes that the
implementation made to the plan (floorplan, clock band, resets, unit sizes and
the grid) went through the same kind of review, made apart from the work on
them and from the requirements and the design's documents only (rows 19 to
24). The plan's speed grade at 160 MHz added four findings (rows 25 to 28). Its spare cells and hand-off models for release 2.1 added four more (rows 29 to 32), the metal-only outlier interrupt of release 2.2 four more (rows 33 to 36), and the power recovery of release 3.0 six more (rows 37 to 42). Each row gives the failing
case, its severity, the fix now in the design and the test or run that covers
it. Bench runs are named by their plusargs (``test=stalls``), assertions by
the module that holds them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. With two or more passes the array froze at the pass barrier while it
       still held window 48, so the validator never got its plane and the
       first pair hung.
     - serious
     - A barrier makes the array idle, not stalled, and its pipeline drains.
     - ``test=passes`` (one pair with two passes under a watchdog) and
       ``test=workload``
   * - 2. Checking "next window not finished" over the whole last sweep
       stalled about 170 cycles of every vector; checking it only at the sweep
       change let a late window through.
     - serious
     - Readiness per row, with a look-ahead of about 20 cycles before the
       read that needs it.
     - ``test=workload`` (cycles per vector, stall cycles by cause) and the
       read-before-write assertion in ``kpiv_window_feed``
   * - 3. The first window of a pass had no prefetched shadow row, so 45 of
       144 products per lane row used stale pixels.
     - serious
     - A 16-cycle shadow fill before any sweep whose first row was not
       prefetched.
     - ``test=passes`` (bit-exact with 1, 2 and 4 passes) and the lane
       alignment assertion in ``kpiv_corr_array``
   * - 4. The stall froze lanes and chains only; the shadow copy strobe was
       lost and the plane write port kept moving, so a sum was written twice.
     - serious
     - ``stall_q`` gates every array-side register, counters, strobes and the
       plane write port included.
     - ``test=stalls`` (stalls at every sweep offset, ``vec_ready`` low for
       over 700 cycles), the no-write, no-read assertion in
       ``kpiv_corr_array`` and ``kpiv_window_feed``, and for the plane-full
       stall, which the chip bench never causes, the array unit bench
       (tests/unit/array_tb.sv, run by ``make unit``, 15 stalls of 10,342
       cycles in run unit-faults, all 7,938 sums correct), which fails if
       the stall never occurs
   * - 5. Replaying a read in flight needed a multiplexer in front of
       ``bcast_word_q``, which has only about 1.2 ns after the SRAM output.
     - serious
     - ``stall_q`` gates the window buffers' read enables, the macro holds its
       output, the resampler writes with the read enable low, and no holding
       register is used.
     - ``test=stalls`` (stalls starting in each of the eight phases of an A
       word) and the broadcast path report (no logic cell between the SRAM
       output and ``bcast_word_q``)
   * - 6. An asynchronous AXI reset cleared the configuration while the core
       latched it, and a core reset near an AXI edge split a command from its
       status.
     - serious
     - Both resets are taken on their own clock's edges, each domain sees the
       other's reset through a synchronizer, and no pair starts while the AXI
       side is in reset.
     - ``test=resets`` (``axi_rst_n`` in the ``dma_last`` cycle, each reset
       alone in mid traffic with an access in the first cycle after it)
   * - 7. A beat lost to a core reset left a tile with a missing word that was
       processed as good, and a reset during the stream cut a field without
       ``vec_last``.
     - serious
     - The DMA port counts beats and drops a pair whose count is not 1,024,
       with a sticky error bit; the interface specification states what the
       stream receiver sees.
     - ``test=resets`` (core reset one cycle after beat 500, reset during
       the stream) and ``test=dma``
   * - 8. Every register-to-SRAM input fails hold at both corners, worst at
       slow, and the plan budgeted hold at fast only.
     - serious
     - Hold is repaired at both corners with delay cells on every SRAM input,
       including ``stall_q`` to the read enables.
     - hold reports on every SRAM input pin at slow and fast after the clock
       tree, and sign-off's hold items (run release-1.1: sign-off slack passed
       at every corner, worst hold of any endpoint +0.408 ns slow and
       +0.121 ns fast)
   * - 9. Four tile banks with their channels and 40 um halos did not fit the
       southwest quadrant, which pushed the window buffers away from the
       inner corner.
     - serious
     - The west leg is one macro column from the south edge.
     - the floorplan check after macro placement and global-route overflow
       in the bank channels
   * - 10. Taking ``clk`` and ``axi_clk`` as aligned failed same-edge hold
       between the domains at the fast corner.
     - serious
     - A source latency band of -0.3 to +0.6 ns on ``axi_clk``, both trees
       balanced at both corners, hold repaired at fast, the band stated in the
       integration notes.
     - timing at slow and fast with the band, paths between the two clocks
       (run release-1.1: sign-off slack in both modes at every corner, worst
       hold of any endpoint +0.121 ns fast, and the constrained and crossings
       checks, all passed)
   * - 11. One read per pixel needs 768 reads and 32 writes per vector on one
       port.
     - minor
     - One read per word, four stages from the read port to ``product_q``.
     - ``test=workload`` (throughput) and the broadcast path report
   * - 12. An input-to-output path cannot meet the two budgets in one period.
     - minor
     - Every output is driven from a register.
     - sign-off's timing of port paths (no path from an input port to an
       output port)
   * - 13. The far lanes are 1.9 to 2.5 mm from ``stall_q``, not 1.5 mm.
     - minor
     - Figure corrected, about 5.9 ns remain.
     - the stall and broadcast path report of exit criterion 2
   * - 14. A B region takes about 683 cycles, not 620, and the barrier about
       28 cycles per vector, not 25.
     - minor
     - Figures corrected in the cycle budget.
     - ``test=workload`` per-pass cycle breakdown
   * - 15. A lane is about 550 cells, and clock gates and hold cells were not
       counted.
     - minor
     - Estimate raised to about 34,000 cells.
     - cell count by module at the first synthesis and after hold repair
   * - 16. The block takes the whole 3% IR-drop budget.
     - minor
     - No change. The block is flat, 3% is the specification's figure for its
       own drop from the TopMetal2 feed points, and the integration notes say
       that the chip's grid adds its drop.
     - sign-off's ir check with sources at the assumed TopMetal2 crossings
       (run release-1.1: sign-off ir passed, 2 of 2 items)
   * - 17. A clear written while a pair runs either zeroes a vector in flight
       (window already deformed by the old field) or is lost when the pair
       ends and sets the field valid again.
     - serious
     - The clear is held pending until the next pair starts, whose first
       pass then uses a zero field for both resampling and vector addition.
       The interface specification states this.
     - ``test=regs`` with the ``clear`` case
   * - 18. With plain synchronous resets a ready output is still high in the
       first reset cycle, so a DMA beat or an AXI read is accepted while the
       logic behind it is cleared.
     - serious
     - A reset synchronizer with an early stage clears the ready and valid
       outputs and ``stall_q`` one cycle before the logic and releases them a
       cycle after it.
     - ``test=resets`` (a transfer offered at each edge around reset
       assertion)
   * - 19. The resampler's cells do not fit in the channels between the tile
       banks: at 53% they would need about 510 um of channel height, and the
       column leaves about 280 um.
     - minor
     - No change to the layout, which routes and meets timing with the
       resampler spread along the strips beside the column; the
       specification no longer says that the channels hold the resampler.
     - the release run's placement, routing and slack checks
   * - 20. The specification gave legs of about 980 um, which does not add up
       with a quarter notch, a 100 um passage and a 100 um strip.
     - minor
     - The specification now gives the bounding box, the inner corner, the
       notch and the strip from the layout.
     - the floorplan check (outline and notch) on the placed and routed DEF
   * - 21. The peak unit and validator sit 1.2 to 1.6 mm from the plane buffer
       and field memory, their only partners, and take about 130 tracks of
       the passage.
     - minor
     - No change. Their single-cycle paths meet timing there, and the plan's
       placement near the south edge overflowed global routing by 425 tracks
       with less slack. The specification says so.
     - run route-03 (route-03 against route-04)
   * - 22. A reset pulse of one sampled cycle lets a port take a transfer at
       the edge before its logic is cleared, which a master that leaves reset
       with the block loses.
     - minor
     - A minimum reset of three cycles of the domain's clock is stated in the
       interface specification and the integration notes; longer pulses
       close the ports before the reset ends.
     - ``test=resets``: a reset of exactly three cycles in each domain, with
       a DMA beat and an AXI read offered from the first cycle after it, both
       taken exactly at the fourth edge after release
   * - 23. An SRAM whose height falls between two core straps gets no Metal5
       strap across the band of ``VDDARRAY!``, which leaves its array
       unpowered.
     - serious
     - Each SRAM has its own grid of Metal5 straps across both supply bands;
       the specification says so.
     - sign-off's macros and grid checks (every supply pin reaches the grid)
   * - 24. The cycle budget still counted 1,000 cycles of validation, where
       the validator takes about 250, and its extra cells are not justified.
     - minor
     - Budget corrected to about 801 cycles, with the validator's cost and
       gain stated; the faster validator stays.
     - ``test=workload`` (794 cycles per vector per pass)
   * - 25. AXI inputs at 12.5 ns. Paths on ``axi_clk`` lose 1.99 ns against
       137.5 MHz, not the 1 ns of ``clk``, and the AXI inputs had +1.953 ns
       at 14.55 ns, so they would miss by about 0.04 ns unchanged.
     - serious
     - The budget gives ``axi_clk`` paths their own loss. The AXI payload is
       registered at the ports and used at the handshake, with no added
       cycle of AXI latency; the interface specification states the
       handshake.
     - sign-off slack of the AXI input group at 12.5 ns, slow corner, in
       kpiv_160; ``test=regs`` and every other bench run after the change
   * - 26. Early SRAM clocks. The plan said that an SRAM clock taken early
       costs hold on the SRAM inputs; it gives them hold margin and costs
       setup on the paths into the SRAM.
     - minor
     - The specification's budget and text say so. The flow takes every
       SRAM clock 0.15 to 0.35 ns early for the SRAM reads.
     - sign-off setup on register-to-SRAM paths and hold on SRAM inputs at
       both corners, in both configurations
   * - 27. A carry-save product costs about 16 flip-flops a lane, about 1
       point of utilization, more than the 0.6 points left after placement
       in the frozen outline.
     - minor
     - An area budget for the grade in the specification. Edge 4 takes a
       shallower leg fan-out (nine legs) and no carry-save product.
     - the floorplan check's utilization at the floorplan and after
       placement
   * - 28. The peak unit beside the plane buffer overflowed global routing
       before release 1.0, so the plan adds an input register in the peak
       unit.
     - minor
     - No added register: the first layout at 6.25 ns gave +0.32 ns from the
       plane buffer into ``plane_q`` and over +0.5 ns after it, so the SRAM
       read binds, which the early SRAM clock serves.
     - sign-off slack of the plane-buffer-to-peak paths at 6.25 ns and
       ``test=workload``'s cycles per vector
   * - 29. The scan stitching and the tree builder edit the connections of
       every scan flip-flop, and the tie grouping those of every gate on a
       tie net of more than eight loads. A dont_touch spare refuses the
       edit, so the flow stops.
     - serious
     - The spare flip-flops stay free. The spare gates get tie cells of
       their own cluster at eight loads at most, and are marked dont_touch
       after the tie grouping and the stitching.
     - the flow to GDS with the spares (runs r21-03 and release-2.1), and
       the frozen and placement checks of both sign-off configurations
       (signoff-08)
   * - 30. The hand-off SDC already holds the band of ``axi_clk`` in the
       uncertainty between the two clocks (0.79 ns setup, 0.35 ns hold at
       160 MHz), so model checks set to the band itself fail every
       arrangement, the in-phase one by 0.19 ns of setup and 0.05 ns of
       hold.
     - serious
     - The check values are derived against the uncertainty of the hand-off
       SDC of their grade, mode and corner (Integration notes, section
       Timing views and constraints).
     - ``make model-trial`` at both grades: met at -0.3, 0, +0.45 and
       +0.6 ns and failed at -0.31 and +0.61 ns, at both corners and in both
       modes; with the values set to the band itself every in-band offset
       failed
   * - 31. The chains are stitched anew with the spare flip-flops in them,
       so the first flip-flops and the ``scan_out`` drivers change. These are
       scan connections of registers that are not spares, which a
       ``[frozen]`` table that keeps the logic does not allow.
     - serious
     - ``[frozen]`` keeps ports, pins, pin order and outline only, and the
       lock holds release 2.0's RTL, against which equivalence and the RTL
       check prove the netlist.
     - the frozen, lock, equiv and rtl checks of signoff-08 and of the
       release run
   * - 32. The tie cells of the spares (about five a cluster) were left out of
       the area budget.
     - minor
     - The specification counts them: 20 clusters of 19 cells with their
       ties, 5,516 um2, 0.20 points of the core.
     - the floorplan check's utilization at the floorplan (52.9%, 53.1% with
       the spares) and after placement (55.8%, bound 56.0%) in run r21-03
   * - 33. The plan named only the toggle's crossing, but ``OUTLIER`` to
       ``read_data_q[3]`` runs from ``clk`` to ``axi_clk`` with 0.65 ns of
       hold uncertainty, and a spare flip-flop and one or two spare gates
       arrive 0.3 to 0.4 ns short of it at the fast corner. A metal-only
       change cannot add delay cells.
     - serious
     - Every new crossing is listed with its direction in both modes. The
       read and ``irq`` terms join their cones ahead of release 2.1's delay
       cells, the seen copy takes the delayed AXI reset of
       ``toggle_seen_q[2:0]``, and the toggle's path is built from spare
       stages. Hold of zero or better at the fast corner on the router's
       timer is the stage's condition for the detailed route
       (specification, section Outlier interrupt).
     - the stage's crossing list before and after the route (run
       outlier-irq-03), and sign-off's hold at the fast corner on each
       crossing in both modes at both grades (release-2.2)
   * - 34. The floorplan check's rule for a spare in use wanted ``RESET_B``
       driven by logic, while every new register keeps it on its tie cell,
       as the RTL's resets are synchronous: five faults.
     - serious
     - A used flip-flop needs ``D`` driven by logic or a port and ``Q``
       loaded beyond its scan path, with ``RESET_B`` on its cluster's
       tie-high cell or on a reset net.
     - the floorplan and scan target check on the change with its list of
       spares in use (pass), and with an unused spare flip-flop added to
       the list, whose ``D`` is still tied (fail)
   * - 35. The plan put the validator in the south leg. It sits at the north
       end of the west leg, and its registered ``outlier`` pulse already
       reaches the register block, so a new branch from the validator would
       run 1 to 2.5 mm against the 0.5 ns transition limit.
     - minor
     - ``OUTLIER``'s set input comes from the existing net where it ends,
       in ``resampler_4``, the ``clk`` cluster beside that net, and every
       new net is listed with driver, loads and length.
     - sign-off's electrical check and setup at 160 MHz on the change
       (release-2.2), and the specification's table of new nets
   * - 36. ``s_axi_wdata[3]`` stayed on the allowed list of unread inputs,
       with a reason that no field lies outside bits 0 to 2, 4 and 5.
     - minor
     - The change's configurations carry their own list without bit 3 and
       with the reason corrected.
     - sign-off's structure check on both of the change's configurations
       (release-2.2)
   * - 37. The registers reset through their data input, so a gate opened
       only by its load would keep a written configuration byte through an
       AXI reset (pass count 1 instead of the default 3) and a partial DMA
       beat count through a core reset (the next pair reaches
       ``dma_last`` at 1,324 beats and is dropped).
     - serious
     - Every new gate opens on its domain's synchronized reset as well as
       on its load, and the specification lists each gated group with its
       enable and reset behaviour.
     - ``test=resets`` and ``test=outlier_irq`` of the locked bench, the
       unit bench gates_control_tb (counters and beat count read in the
       first cycle after a core reset, read data after an AXI reset), the
       array bench's check that every lane gate is open in reset, and the
       planted faults that clear each lane enable's reset value (all
       caught)
   * - 38. A pixel takes three consecutive edges, so a compute gate open for
       the 256 cycles of a sweep drops pixel 0 or 255 at every barrier, and
       a drain tied to the next sweep never writes the last plane of a
       pass, on which the validator waits.
     - serious
     - The compute gate is open 258 edges for a sweep on its own, and the
       drain gate runs from its own count, 28 edges from each drain load.
     - the bit-exact workload (three passes, a barrier after each), and the
       array unit bench, which checks every gated edge against the windows,
       258 compute edges at each barrier and 28 drain edges per drain
   * - 39. Lane gates, their ANDs and about 100 enable flip-flops would
       exceed the 0.2 points left under the 56% placement bound, and the
       lane gates replace no multiplexer.
     - serious
     - The enables are registered once per broadcast leg (27 flip-flops)
       and ANDed with ``stall_q`` once per leg, and the gates outside the
       lanes replace hold multiplexers. The balance is taken from synthesis
       and placement, with no credit for downsizing.
     - synthesis 41,597 cells and 683,679 um2 before, 34,933 and 633,273
       um2 after; the floorplan check after placement 53.9% of the L core
       (bound 56%); at the floorplan 51.2%, outside 53% within half a
       point, which stands open (run power-01)
   * - 40. The SRAM inputs' hold binds at the slow corner, so downsizing
       within a floor at the fast corner alone could strip their delay
       cells.
     - minor
     - The floor of +0.10 ns of hold holds at both corners, and no
       downsizing after routing was done.
     - sign-off hold at both corners, both modes, both grades (signoff-14)
   * - 41. After its 27 valid shifts the drain chain shifts a constant, so
       gating it saves clock power alone, not data toggling.
     - minor
     - Each measure's saving is taken from measured power, not from the
       plan's claim.
     - the power tables by class and unit before and after (signoff-12 and
       signoff-14) and the estimates of each measure
   * - 42. Whether +0.10 ns of setup exists at 160 MHz on broadcast edge 4.
     - minor
     - No change. Release 2.2 met +0.274 ns worst, edge 4 +0.831 ns.
     - ``make path-report`` and sign-off slack at 160 MHz (signoff-14)
