Metal-only change with the spare cells (spare-trial-01)
=======================================================

Release 2.1's final block (run r21-03) carries 20 spare clusters for later
metal-only changes (specification, section "Spare cells"). This run shows
that such a change can use them on the routed database: a spare gate is cut
from its tie net, put into live logic and routed by the router, with no
placed cell added, moved, resized or removed, fill included.

``make spare-trial`` runs ``flow/spare_trial.tcl`` on
build/kpiv/final.odb through the flow's place-and-route variable, and writes
the trial's database, DEF, netlist, parasitics and GDS to
build/kpiv/spare_trial, with the GDS merged as the flow merges final.gds.
The script keeps a record of the change there (changes.txt).

The change
----------

The spare buffer of the AXI register block's first cluster (``regs_1``, on
``axi_clk``) and both spare inverters of the stall unit's cluster
(``stall_1``, on ``clk``) were used, so that one change lies in each clock
domain and in two of the units that the specification expects to change
first. Each goes in series on a net chosen by a rule in the script. Of the
signal nets with one standard-cell driver and one to four logic loads, no
port, SRAM, clock, scan, tie or antenna pin and no dont_touch, and with
more than 1 ns of setup slack at the slow corner, the one whose farthest
pin lies nearest the spare gate is taken. The nets were chosen before
either edit, on the final block's own parasitics.

.. list-table:: Spares used and nets taken (router's timer, slow corner)
   :header-rows: 1

   * - Cluster
     - Spares
     - Net
     - Driver and load
     - Farthest pin
     - Slack before (ns)
     - Slack after (ns)
   * - ``regs_1``
     - ``buf_2_0``
     - ``u_regs._0976_``
     - ``u_regs._2021_/Y`` (nor2_1) to ``u_regs._2022_/B`` (nor4_1)
     - 10.5 um
     - 1.817
     - 1.693
   * - ``stall_1``
     - ``inv_2_0``, ``inv_2_1``
     - ``u_stall._061_``
     - ``u_stall._132_/Y`` (a221oi_1) to ``u_stall._137_/A`` (and4_1)
     - 7.7 um
     - 3.363
     - 3.207

The slacks are the worst setup slack through the driver pin, from the
router's timer on its own extraction, before and after the change. The
whole block's figures on that timer did not move (setup +0.313 ns at slow,
hold +0.392 ns at slow and +0.113 ns at fast).

Route
-----

The inputs of the three spares came off their tie nets, the spares were put
between driver and load, and three new nets joined them. Incremental global
routing then took the seven touched nets (the two live nets, the three new
ones and the tie nets ``spare_regs_1_tielo_3_net`` and
``spare_stall_1_tielo_0_net``), their wires were destroyed, and detailed
routing ran on four threads with antennas cured by metal bridges alone,
since the router's other cures add cells::

    spare trial: 7 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    spare trial: 0 router violations, detailed route took 2 s

The stage took 12 s and the GDS 12 s. A second build from the same final
database gave the same DEF byte for byte. Its GDS differed in 1,068 bytes,
every one of them in the date fields of the library and structure headers
(compared by a scratch script).

.. list-table:: Wire of the touched nets, from the databases (um)
   :header-rows: 1

   * - Net
     - Final block
     - Trial
   * - ``u_regs._0976_``
     - 5.5
     - 12.4
   * - ``spare_regs_1_buf_2_0_X``
     - (none)
     - 9.8
   * - ``spare_regs_1_tielo_3_net``
     - 13.3
     - 12.8
   * - ``u_stall._061_``
     - 6.2
     - 2.5
   * - ``spare_stall_1_inv_2_0_Y``
     - (none)
     - 37.4
   * - ``spare_stall_1_inv_2_1_Y``
     - (none)
     - 45.4
   * - ``spare_stall_1_tielo_0_net``
     - 43.1
     - 37.6

Sign-off
--------

``signoff/kpiv_spare_trial.toml`` holds the 160 MHz grade's limits, modes
and design description, with the trial's DEF and GDS and the synthesized
netlist. Its [frozen] table starts from build/kpiv/final.def and keeps the
base layers, the logic, the ports, pins, pin order and outline. The run
took 1,442 s on four threads::

    signoff run signoff/kpiv_spare_trial.toml --only frozen,equiv,routing,drc,lvs,antenna,slack,electrical -j 4 --out build/signoff-spare-trial

    PASS  antenna      1 of 1 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  slack        30 of 30 items passed, 284 s
    PASS  frozen       6 of 6 items passed, 382 s
    PASS  lvs          11 of 11 items passed, 1027 s
    PASS  routing      6 of 6 items passed, 1192 s
    PASS  drc          3 of 3 items passed, 1432 s
    figures: wire_length_um=2.9909e+06 period_ns=6.25 setup_slack_ns=0.274 hold_slack_ns=0.11603
    SIGNOFF PARTIAL kpiv_spare_trial (not signed off): 8 passed; not run: lock, design, bench, ...

.. list-table:: [frozen] against the final block
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 7
   * - base layers, logic, ports, pins, pin order, outline
     - 0 changes each

A scratch comparison of the two DEFs found the same seven nets changed and
no other, so no neighbouring net's wire moved. equiv proved all 7,516 registers, 77 outputs and 2,000 SRAM inputs
against the synthesized netlist, with ``scan_en`` at 0. Sign-off's setup
and hold slack (+0.274 ns at slow, +0.116 ns at fast) are those of
signoff-08, and it found no router or DRC violation.

Failures
--------

The edit was refused at first. A probe session on the final database,
ahead of the stage, tried to disconnect a spare's input and got
``ODB-0370`` for the held spare gate and ``ODB-0372`` for its held tie net.
The placement stage holds both (dont_touch) so that repair leaves them
alone. The stage therefore lifts the hold on the spares it uses and on
their tie nets for the edit and sets it again after the route. No other
attempt failed.

The project's floorplan and scan target check, run once by hand on the
trial's DEF, fails the spares' tie rule (6 faults, such as
``spare_regs_1_buf_2_0/A is not on a tie cell of its cluster``), since it
takes every spare input off a tie net as a fault. Its other lines pass.
The check now takes a list of the spares in use (``--used-spares``), which
the stage writes (used_spares.txt), and holds each listed spare to inputs
driven by logic and a loaded output instead. ``make check-spare-trial``
passes on the trial's DEF::

    pass  spares: 577 inputs on tie cells of their own cluster with at most 8 loads, gate outputs free, 3 spares in use
    check_floorplan: PASS

Without the list it fails as above. With a list that also names an unused
spare NAND gate and a cell that is no spare, it fails with four faults,
such as ``spare_regs_1_nand2_1_0/Y is in use but drives nothing``. On the
placed block, with no list, the line reads 580 inputs and 0 spares in use,
as before.

Not checked
-----------

Of sign-off's checks only the eight above ran, and of the project's own
scripts only the floorplan and scan target check. The other sign-off
checks, the 137.5 MHz configuration and the other own scripts (scan shift,
four-state check, clock skew, path reports, hand-off views) were not run on
the trial. The
DRC left out the kit's extra rules and density, and the SRAMs were checked
at their outline only. The two nets are short, one load each, so the trial
shows the mechanism but not a change that spans a long distance. The
slacks on the touched nets come from the router's timer, not from
sign-off's.

.. image:: spare-trial-regs_1.png
   :alt: Spare buffer of cluster regs_1 in series on u_regs._0976_

.. image:: spare-trial-stall_1.png
   :alt: Spare inverters of cluster stall_1 in series on u_stall._061_

The pictures (``make record-spare-trial-pictures``) show the spares in
green and the nets they drive or load in yellow.
