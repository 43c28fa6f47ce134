Release 1.2 ECO (eco-01 to eco-03, signoff-06)
==============================================

Release 1.2 changes one function, the flat correlation plane (specification,
"Release 1.2: flat correlation planes"), as an ECO on the routed database of
release 1.1. ``make eco-layout`` takes the released final database, the
patched netlist and the list of changed registers, and writes the ECO's
final database, GDS and views in build/eco/kpiv. The released RTL, model,
testbench, constraints, synthesis script and flow scripts are untouched;
``signoff lock`` passes on them.

Changed registers and their cones
---------------------------------

The equivalence checker paired the released and the patched netlist
register by register (build/eco/changed_registers.txt). Cones are counted
in the patched netlist, back to register outputs, SRAM outputs, input ports
and tie cells (build/eco/cones.txt):

.. list-table::
   :header-rows: 1

   * - Register or pin
     - Change
     - Cone
     - Copied
     - Released cone
   * - ``u_peak.best_n_q[6:0]``, ``best_column_q[3:0]``, ``best_row_q[3:0]``
     - next state
     - 134 to 139 each
     - 53 to 56 each
     - 82 to 91 each
   * - ``u_peak.fm_wdata[25]``
     - next state
     - 16
     - 8
     - 15
   * - ``u_vector_out.vec_data[31]``
     - next state
     - 14
     - 3
     - 9
   * - field memory ``A_DIN[25]``
     - next value
     - 6
     - 2
     - 5
   * - ``u_peak.flat_q``
     - new
     - 71
     - 42
     -
   * - ``u_validator.nopeak_q[3:1]``, ``own_``, ``kept_``, ``keep_nopeak_q``, ``result_q[25]``
     - new
     - 10 to 18 each
     - 2 to 3 each
     -
   * - ``u_vector_out.queue_nopeak_q[2:0]``
     - new
     - 15 to 18 each
     - 2 to 3 each
     -
   * - ``u_field_arbiter.rdata[25]``
     - new (synthesis removed it in 1.1, unread)
     - 0
     - 0
     -

The cones hold 319 cells and 290 nets. 156 of their nets were proved equal
to nets of the layout (182 candidates from simulation, 26 refused by the
solver), so 136 cells were copied. The targets were set from these sizes
(specification, "ECO"): 438 cells added, 70 removed and 978 nets rerouted
at most, and no start cell moved or resized.

Runs
----

eco-01 copied the whole cones, 319 cells. The comparator of the maximum
search, which the patched netlist rebuilt, runs from the plane buffer's
output registers at the south edge (y = 143 um) to the peak registers in the
north (y = 1,417 um), and each copied gate landed between its inputs, so the
chain zigzagged between y = 590 and 1,120 um on nets of 0.10 to 0.15 pF.
Before repair the router's timer read -34.9 ns at the slow corner, and after
repair -5.6 ns. The fix was to copy only logic that the layout lacks: the
comparator is still there, and now feeds the new logic.

eco-02 matched the patched cones against the released synthesis and read
matched nets from the layout by name, 150 cells copied. Timing met (sign-off
setup +0.353 ns slow, hold +0.121 ns fast), but sign-off's equiv check
failed on 16 registers (``u_peak.best_*`` and ``flat_q``): the flow's repair
had restructured some of that logic, so a net of the released synthesis
did not always hold the same function under the same name in the layout.
eco-03 matches against the layout's own netlist (build/kpiv/final.v), and
equiv then passed. eco-02 also left the clk chains at 1,055 to 1,060
flip-flops, which the floorplan and scan target check failed (two at most
apart); the new flip-flops now go into the nearest chain that keeps the
spread, and the chains hold 1,056 to 1,058.

signoff-06 is the ECO's sign-off with ``--record`` on the layout of eco-03,
in two parts (the layout, logic and timing checks, then the function, power
and goals), which wrote the kpiv_eco rows of runs/signoff.csv. A rebuild of
the ECO by ``make eco-layout`` from its stamps gave the same final DEF and
views byte for byte.

Edits
-----

From the ECO's records (build/eco/kpiv/eco_record.txt and
repair_record.txt):

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Cells removed
     - Cells resized
     - Nets routed again
   * - edit: cones, flip-flops, sweep
     - 148 (136 copied, 12 scan flip-flops, no tie cell)
     - 45
     - 0
     - 343
   * - repair on the extracted wires
     - 216 buffers (107 for slew, 36 for hold)
     - 0
     - 10 of the ECO's own cells
     - 394

The 45 removed cells are the released logic of the changed registers' old
next states and the buffers on it. Sign-off's [frozen] check counts
cells_added 364, cells_removed 45, cells_resized 0, cells_moved 0 and
nets_rerouted 890 (the router also rips up neighbours of the rerouted
nets), all within the targets. The new flip-flops joined ungated clk leaves
with room under the fanout limit of 8, and took their chain places after a
nearby flip-flop (chains 0 to 6 now 1,056, 1,058, 1,057, 1,057, 1,057, 1,057
and 1,057 long; the axi_clk chain is unchanged at 51).

Before and after
----------------

Release 1.1 is the run release-1.1; the ECO is signoff-06 on the same
stages and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Setup, func slow / typ / fast (ns)
     - +0.992 / +1.987 / +2.498
     - +0.299 / +1.983 / +2.497
   * - Hold, func slow / typ / fast (ns)
     - +0.408 / +0.226 / +0.121
     - +0.410 / +0.227 / +0.121
   * - Setup, shift slow / fast (ns)
     - +17.748 / +20.820
     - +17.747 / +20.820
   * - Stall to lane gates, setup slow / hold fast (ns)
     - +4.694 / +0.484
     - +4.640 / +0.491
   * - Broadcast edge 4, setup slow / hold fast (ns)
     - +1.070 / +0.284
     - +1.060 / +0.283
   * - Worst stall or broadcast path, setup slow / hold fast (ns)
     - +1.070 (edge 4) / +0.231 (edge 3)
     - +1.060 (edge 4) / +0.231 (edge 3)
   * - Clock skew (ns)
     - 0.181
     - 0.181
   * - Synthesized / placed cells
     - 42,526 / 54,871
     - 42,850 / 55,190
   * - Registers
     - 7,438
     - 7,450
   * - Cell area (um2)
     - 932,743
     - 936,648
   * - Wire length (m) / vias
     - 2.760 / 388,995
     - 2.841 / 393,446
   * - Power at the workload (mW)
     - 90.6
     - 90.7
   * - Capture, setup slow / hold fast (ns)
     - +17.748 / +0.121
     - +17.747 / +0.121

The ECO's new logic holds the block's worst setup path now: from the plane
buffer's output registers through the equality test of the flat flag and
the load of the centre into ``u_peak.best_n_q``, +0.299 ns at the slow
corner, where release 1.1's worst was +0.992 ns elsewhere. The path crosses
the die from south to north, as the released comparator beside it does.
Wire length grew by 81 mm (2.9%), mostly on the equality test's inputs, which
come from registers 1,300 um apart.

Time
----

In release-1.2, on a clean clone with four threads beside the release 1.1
sign-off, the ECO's stages took 65 s from the patched netlist to GDS
(synthesis of the patched RTL 10 s, edit 9 s, extraction 4 s, repair 20 s,
final 10 s, GDS 12 s), and about 20 s more for the register list and the
cones. The flow from RTL to GDS of release 1.1 took 157 s in the same run
(synthesis 9 s, placement 20 s, clock tree 34 s, routing 45 s, repair 18 s,
final 11 s, GDS 14 s), so the ECO takes about half as long on this block.
Sign-off takes an hour either way.

Not checked, or open
--------------------

- The ECO's setup margin at the slow corner is +0.3 ns, a third of release
  1.1's.
- The register list rests on the equivalence checker's paired compare, and
  the reuse of layout logic on the SMT proofs; sign-off's equiv and rtl
  checks then compare the ECO's netlist with the patched netlist and RTL.
- The flat-plane testbench runs were written from the specification; the
  patched RTL's mutants and coverage are in signoff-06.
