Mutants that survive the bench (mutants-01)
===========================================

Sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in
control logic and runs the seven bench runs on each. Before this work it
caught 27 of the 30 and 19 of the 20 and left four survivors. We looked for a
sequence at the ports that shows each of them and found none. Three change
nothing that an output depends on once reset has acted, and the fourth
changes only the cycle in which a resampler channel takes a sample, never the
sample. The search gave one new test, the straddle case, in which the
resampler falls behind the array for the first time in the bench.

.. list-table:: Survivors of the default draw
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Why no port sequence shows it
   * - ``u_regs.stall_plane_count_q[7]`` stuck at 0 (kpiv_axi_regs.sv:220)
     - 7
     - 6
     - the plane buffer never fills, so ``STALL_PLANE`` stays at 0
   * - ``u_array.planes_held[0]`` stuck at 1 (kpiv_corr_array.sv:152)
     - 11
     - 10
     - ``planes_held`` is 0 or 1 at every check, and the mutant reads both
       as 1, below 3
   * - bit 0 of ``DEPTH`` inverted in ``in_ready`` of ``u_channel_a``
       (kpiv_resampler_channel.sv:108)
     - 24
     - 24
     - a full queue always pops in the same cycle, so only timing changes
   * - ``u_peak.pred_zero_q`` inverted in the reset branch (kpiv_peak.sv:393)
     - 91
     - 91
     - the register is loaded at every pass start before it is read

The numbers moved because kpiv_window_feed.sv and kpiv_reset_sync.sv changed
between the two runs, so the draw took ``u_feed.next_brow_q[4]`` inverted and
``u_axi_reset.reset_early`` inverted in place of ``u_feed.b_main_q[4]`` stuck
at 1 and ``u_axi_reset.sync_second_q`` stuck at 0. The bench catches all
four.

The plane buffer
----------------

``plane_full`` rises only while a window waits for its first drain write and
the array holds three planes that the peak unit has not freed
(``planes_held``). The peak unit needs about 120 cycles for a plane, for 81
reads, four neighbour reads, five logarithms, two divisions of four steps and
one access each way to the field memory. Its plane reads give way only to the
27 drain writes after each sweep. Its field memory accesses give way only to
the validator, which the sequencer starts after the peak unit's last window of
a pass and which ends before the next pass starts. A plane is complete at most
27 cycles into the first sweep of the next window, and the check comes at the
end of that sweep, at least 229 cycles later, so the peak unit has freed it by
then. A stall of the array only adds time between the checks.

So ``planes_held`` is 0 or 1 at every check, ``plane_full`` never rises and
``STALL_PLANE`` never leaves 0. Bit 7 of its counter cannot be seen, and bit 0
of ``planes_held`` stuck at 1 turns 0 into 1, which is as far from 3 as
before. At a pass barrier ``planes_freed`` clears at ``pass_start`` while a
stalled array keeps ``planes_done_q`` for a while, but no window is then
waiting for a first drain write. A monitor bound to the design in a separate
simulation of the seven runs read ``planes_held`` at all 4,544 checks and
found 0 every time. The line that counts plane stalls is the one line of
kpiv_axi_regs.sv that coverage still misses.

The plane-full stall is therefore tested by the array unit bench
(tests/unit/array_tb.sv, run by ``make unit``) and not by the chip bench. Its
stand-in peak unit holds a quarter of the planes for up to 3,000 cycles, far
longer than the peak unit takes, so the array fills the plane buffer and
waits. In run unit-faults it counted 15 plane-full stalls of 10,342 cycles,
and all 7,938 sums matched the reference. The bench fails if it counts no
such stall. The mutant check runs only the chip bench, so the two survivors
above stay.

Channel A's sample queue
------------------------

The mutant lets the four-entry queue of channel A take a sample while it holds
four. The count reaches four only in a cycle in which a sample arrives and
none leaves. While credits remain, that is the first of the two reads of a
straddled head, so in the next cycle, the only one with four entries, the
second read pops that head. The extra sample lands in the entry being freed,
and the channel sees the same samples in the same order one cycle earlier.

Credits never run out. Window buffer A refuses a write in at most one cycle of
eight, so the channel's output queue never holds a second word (coverage never
sees it used), and only one word, the assembly register and the pipeline hold
pixels in flight. The lowest credit count in all seven runs was 8 of 23. The
queue held four entries in two cycles of the workload run, both with a pop. A
mutant run differs from the design only in when a scan ends, for example in
the cycle in which ``dma_ready`` rises after the last pass. The interface
specification fixes no such cycle, so a bench that follows it cannot tell the
two apart.

The peak unit's predictor choice
--------------------------------

``pred_zero_q`` has no reset, and the mutant inverts it in every cycle of
reset. The peak unit reads it only in ``WAIT_PLANE``, for the predictor read
and ``predictor_ready_q``. It reaches ``WAIT_PLANE`` only at ``pass_start``,
which loads ``pred_zero_q`` at the same edge, and reset sends it to ``IDLE``
and overrides a ``pass_start`` in the same cycle. The value that the mutant
changes is therefore never read after the first reset, and no output is
judged before that. Sign-off's proof of this was still undecided when its time
ran out.

The straddle case
-----------------

Pure noise frames were the first idea, since their random field compresses
parts of each window. The compressed spots straddle about as often as the
rest, though. A count of the channel queues over the model's fields of 24
noise pairs of four passes found no window that would take the resampler more
than about 680 cycles, and in the RTL a noise pair left ``STALL_RESAMPLER`` at
0. So did a blank area whose field fell 16 pixels over one grid cell. The
array needs a window's A rows during its first sweep, and the resampler writes
the next window during the current one, so it falls behind only when most B
samples of several neighbouring windows straddle. That takes a field that
falls by 16 pixels per grid cell over two cells.

The case builds that field in six pairs of one pass. Planes that are flat or
rise along x peak at the search edge, so a frame A constant left of a mask
edge and blank right of it, over a frame B rising along x, moves the field by
4 pixels a pass, up left of the edge and down right of it.

.. list-table:: Pairs of the straddle case
   :header-rows: 1

   * - Pairs
     - Frames
     - U after them at x = 32, 40 and 48, in sixteenths of a pixel
   * - 0
     - particles moving -1 pixel in x
     - -16, -16, -16
   * - 1 and 2
     - mask edge at x = 30
     - 112, -144, -144
   * - 3 and 4
     - mask edge at x = 42
     - 240, -16, -272
   * - 5
     - particles moving -1 pixel in x
     - (the pass that stalls)

The last pair samples B at about pixel 39.5 for every column from 32 to 48,
and every such sample straddles two words. Windows 3, 4 and 5 of each grid
row have 312, 408 and 336 of their 576 B samples straddling, against 72 to
168 in the other windows. The generator keeps the case only if some window
has at least 300.

In the ``regs`` run the case's first pair is the pair that waits for
``ENABLE``, in place of the ``zero_peak`` pair. Its last pair stalls the
array for 2,018 cycles on rows not yet written, all 294 vectors match the
model, and the run fails if ``STALL_RESAMPLER`` did not rise. The core reset
at the end of the run now clears a counter that is not zero. Built from the
same six pairs without the masks, the case fails the generator's condition
and the run fails with ``STALL_RESAMPLER`` at 0. The 18-lane build does not
make the ``regs`` run, which is as well, since with five sweeps a window its
array never waits for the resampler.

The case adds five passes to the ``regs`` run, which grows from 278,816 to
474,446 cycles, and the seven runs together from 1,636,766 to 1,832,396
cycles. Under sign-off the ``regs`` run took 7.2 s against 5.0 s before, and
the seven runs 27.8 s in all. The count of resampler stalls in
kpiv_axi_regs.sv was among the branches that coverage missed before, and it
is covered now.

Sign-off
--------

The runs after the change are on the RTL of commit 01ab95f with the straddle
case in the bench, and the runs before on commit 0e487ec.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - before
     - mutants
     - PASS, 27 of 30 caught (90 %), 19 of 20 in control (95 %), 372 s
   * - after
     - mutants
     - PASS, 27 of 30 caught (90 %), 19 of 20 in control (95 %), 378 s
   * - after
     - lock, design
     - PASS, 2 of 2 and 14 of 14 items
   * - after
     - bench
     - PASS, 11 of 11 items, ``bench_cycles_per_vector`` 794, 27.8 s of
       simulation
   * - after
     - coverage
     - PASS, lines 98.98 % (1,363 of 1,377), branches 97.92 % (659 of 673)

The gate-level runs were not made again, and they will take longer by the
five passes of the ``regs`` run.

Release 2.0's RTL (signoff-07)
------------------------------

The rolled-in flat-plane logic, the AXI payload registers, the nine
broadcast legs and kpiv_product changed the RTL, so the draw moved. In
signoff-07 both configurations caught 27 of 30 (90%) and 19 of 20 in
control logic (95%), with coverage at 99.0% of lines and 97.95% of branches.
The survivors are the same four, renumbered 7, 11, 25 and 91.

.. list-table:: Survivors on release 2.0's RTL
   :header-rows: 1

   * - Mutant
     - Where the project now catches it
   * - ``u_regs.stall_plane_count_q[7]`` stuck at 0 (kpiv_axi_regs.sv:238)
     - control_tb: every counter word read back at totals of 0, 1, 129, 300,
       32,900 and 65,600 (on a copy with the mutant: ``STALL_PLANE at count
       129: read 0x00000005, expected 0x00000085``)
   * - ``u_array.planes_held[0]`` stuck at 1 (kpiv_corr_array.sv:152)
     - array_tb: a plane-full stall with fewer than three planes held fails
       (on a copy with the mutant: ``plane-full in 19583 cycles with fewer
       than three planes held``)
   * - bit 0 of ``DEPTH`` inverted in ``in_ready`` of ``u_channel_a``
       (kpiv_resampler_channel.sv:108)
     - resampler_tb as it was: cases 4 and 7 refuse window buffer A writes
       20% and 60% of the time, and a copy with the mutant fails 2 of 9
   * - ``u_peak.pred_zero_q`` inverted in its reset (kpiv_peak.sv:418)
     - nowhere: the register is read only in WAIT_PLANE, which is reached
       after reset only through ``pass_start``, which loads it at the same
       edge, so no input sequence shows the mutant

Sign-off's mutant check runs the top-level testbench alone, which stays as
it is, so the four still count as survivors there. The unit benches run in
``make unit`` and in CI.
