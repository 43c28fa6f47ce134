Hand-off SDCs and timing models against the block
=================================================

Release 1.0 handed over copies of constraints/kpiv_func.sdc and
kpiv_shift.sdc. Both source the sign-off installation's helper by an
absolute path of this machine and find the reference of the port budgets (the
mean clock arrival at the registers) at run time, so no other timing tool
could read them. ``make views`` now writes one SDC per mode and corner
(flow/handoff_sdc.tcl) in which every budget has that corner's arrival
written in, and the hand-off carries the parasitics of each corner.

Two checks compare the hand-off with the block. The figures below are from
the layout of commit 8499456 (the release layout), with the parasitics of
the hand-off (the flow's extraction, scaled to each corner), so their slacks
differ a little from sign-off's, which extracts afresh. The two runs on bad
inputs were made on the layout of commit 7e08886, one step earlier.

Hand-off check
--------------

``make handoff-check`` runs two sessions for each mode and corner. One reads
only the kit's cell and SRAM Liberty, the hand-off netlist, the corner's
parasitics and the hand-off SDC, in OpenSTA, and refuses any other file that
the SDC sources. The other reads the routed block (LEF and DEF) with the
same parasitics under constraints/. Each prints the worst setup and hold
slack of the whole block and of nine port groups. They must agree within
2 ps. The hand-off SDC writes its delays to 0.1 ps, and the router's timer,
which writes them, finds the reference arrival within 0.2 ps of the open
timer's, so anything beyond a few tenths of a picosecond means that a
constraint differs.

All 80 figures agree, the largest difference being 0.3 ps.

.. list-table:: Whole block, block constraints against hand-off SDC (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func slow
     - +0.9943 / +0.9943
     - +0.4015 / +0.4015
   * - func fast
     - +2.4939 / +2.4938
     - +0.1321 / +0.1322
   * - shift slow
     - +17.7258 / +17.7260
     - +0.4015 / +0.4015
   * - shift fast
     - +20.8477 / +20.8477
     - +0.1012 / +0.1012

The check was run once on release 1.0's hand-off SDCs (commit ca78663,
copied in place of each mode's four files). It failed at every mode and
corner::

    handoff func slow: ... the session did not finish (Error: kpiv_func_slow.sdc, 48 the SDC sources /opt/signoff/sdc.tcl)
    handoff shift slow: ... the session did not finish (Error: kpiv_shift_slow.sdc, 29 the SDC sources /opt/signoff/sdc.tcl)
    make: *** [scripts/handoff.mk:52: handoff-check] Error 1

Model trial
-----------

``make model-trial`` places each timing model as the only cell of a stand-in
top level whose ports are the block's, times it under the hand-off SDC of
its mode and corner, and compares the worst setup and hold slack of each
port group with the hand-off netlist under the same SDC. The whole block's
figure is left out, since a model holds only port arcs. The tolerance is
10 ps. A model looks up tables at the driver's slew and the port's load,
between the index points at which it was written, so it is expected to
differ by a few picoseconds. 10 ps is over twice the largest difference
seen on any layout of this release's work (4.2 ps), and is small against
what a wrong view does (a fast model given for the slow corner moves the
figures by 60 to 2,600 ps, below).

All 72 figures lie within 2.8 ps. Figures are in ns, netlist / model, with
the difference in ps.

.. list-table:: Port groups, netlist against model
   :header-rows: 1

   * - Group
     - Check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - DMA inputs
     - setup
     - 1.4027 / 1.4035 (+0.8)
     - 2.8835 / 2.8839 (+0.4)
     - 20.4527 / 20.4535 (+0.8)
     - 21.9335 / 21.9339 (+0.4)
   * -
     - hold
     - 0.5459 / 0.5444 (-1.5)
     - 0.1531 / 0.1527 (-0.4)
     - 0.5459 / 0.5444 (-1.5)
     - 0.1531 / 0.1527 (-0.4)
   * - ``dma_ready``
     - setup
     - 2.8073 / 2.8045 (-2.8)
     - 3.3840 / 3.3832 (-0.8)
     - 21.8089 / 21.8072 (-1.7)
     - 22.4138 / 22.4130 (-0.8)
   * -
     - hold
     - 0.7959 / 0.7973 (+1.4)
     - 0.2769 / 0.2774 (+0.5)
     - 0.8351 / 0.8365 (+1.4)
     - 0.2930 / 0.2935 (+0.5)
   * - stream outputs
     - setup
     - 2.0234 / 2.0217 (-1.7)
     - 2.9245 / 2.9237 (-0.8)
     - 21.3734 / 21.3716 (-1.8)
     - 22.2745 / 22.2737 (-0.8)
   * -
     - hold
     - 0.5686 / 0.5697 (+1.1)
     - 0.2014 / 0.2019 (+0.5)
     - 0.5686 / 0.5697 (+1.1)
     - 0.2014 / 0.2019 (+0.5)
   * - ``vec_ready``
     - setup
     - 1.0777 / 1.0782 (+0.5)
     - 2.4938 / 2.4942 (+0.4)
     - 20.4277 / 20.4282 (+0.5)
     - 21.8438 / 21.8442 (+0.4)
   * -
     - hold
     - 0.7227 / 0.7220 (-0.7)
     - 0.2563 / 0.2558 (-0.5)
     - 0.7227 / 0.7220 (-0.7)
     - 0.2563 / 0.2558 (-0.5)
   * - AXI inputs
     - setup
     - 1.9525 / 1.9513 (-1.2)
     - 4.8476 / 4.8467 (-0.9)
     - 17.9525 / 17.9513 (-1.2)
     - 20.8477 / 20.8467 (-1.0)
   * -
     - hold
     - 0.4394 / 0.4395 (+0.1)
     - 0.1322 / 0.1322 (+0.0)
     - 0.4394 / 0.4395 (+0.1)
     - 0.1322 / 0.1322 (+0.0)
   * - AXI outputs
     - setup
     - 5.6022 / 5.6007 (-1.5)
     - 6.3586 / 6.3583 (-0.3)
     - 21.5535 / 21.5531 (-0.4)
     - 22.3384 / 22.3380 (-0.4)
   * -
     - hold
     - 0.4953 / 0.4954 (+0.1)
     - 0.1690 / 0.1691 (+0.1)
     - 0.5343 / 0.5345 (+0.2)
     - 0.1851 / 0.1852 (+0.1)
   * - resets
     - setup
     - 2.3643 / 2.3656 (+1.3)
     - 3.0500 / 3.0504 (+0.4)
     - 17.7260 / 17.7271 (+1.1)
     - 20.9014 / 20.9015 (+0.1)
   * -
     - hold
     - 0.4260 / 0.4258 (-0.2)
     - 0.1438 / 0.1438 (+0.0)
     - 0.4260 / 0.4258 (-0.2)
     - 0.1438 / 0.1438 (+0.0)
   * - scan inputs
     - setup
     - 1.6457 / 1.6465 (+0.8)
     - 2.7921 / 2.7923 (+0.2)
     - 19.6204 / 19.6192 (-1.2)
     - 21.4131 / 21.4122 (-0.9)
   * -
     - hold
     - 0.4808 / 0.4807 (-0.1)
     - 0.1520 / 0.1520 (+0.0)
     - 0.4808 / 0.4807 (-0.1)
     - 0.1012 / 0.1020 (+0.8)
   * - scan outputs
     - setup
     - 1.5740 / 1.5727 (-1.3)
     - 2.7798 / 2.7792 (-0.6)
     - 20.9240 / 20.9227 (-1.3)
     - 22.1298 / 22.1291 (-0.7)
   * -
     - hold
     - 0.7715 / 0.7716 (+0.1)
     - 0.2643 / 0.2643 (+0.0)
     - 0.7715 / 0.7716 (+0.1)
     - 0.2643 / 0.2643 (+0.0)

The trial was run once with the fast models given as the slow ones. It
failed at both slow corners, 18 figures of 18 in each, for example::

    model func slow: dma_ready        hold       0.8401    -0.6440  -1484.1 DIFFERS
    model func slow: scan_outputs     setup      1.3806     3.7302  +2349.6 DIFFERS
    model func slow: FAIL, 18 figures beyond 10.0 ps or missing

An earlier trial, on a layout of this session before the shift mode's
models had been written again, found the old shift models 0.7 to 1.6 ns
optimistic on the scan inputs, since they had no arcs from ``scan_en``,
which the new constraints leave free.

Release 2.1: supply pins, clock pin limit and clock band checks
----------------------------------------------------------------

From release 2.1, ``make views`` completes each model as the router writes
it (scripts/liberty_complete.py): every signal pin and bus names VDD and VSS
as its related power and ground pins, the clock pins take the constraints'
0.25 ns transition limit, and pin ``axi_clk`` carries a setup and a hold
check against ``clk`` whose values are derived from the hand-off SDC beside
the model (Integration notes, section Timing views and constraints). ``make
model-trial`` then also moves ``axi_clk`` against ``clk`` at the stand-in
top level. On release 2.0's layout every mode and corner of both grades gave
the same lines, in ns::

    offset -0.31 setup +0.9100 hold -0.0100 early, hold fails
    offset -0.30 setup +0.9000 hold +0.0000 in band, both met
    offset +0.00 setup +0.6000 hold +0.3000 in band, both met
    offset +0.45 setup +0.1500 hold +0.7500 in band, both met
    offset +0.60 setup +0.0000 hold +0.9000 in band, both met
    offset +0.61 setup -0.0100 hold +0.9100 late, setup fails

The trial failed as it should on two bad inputs. Release 2.0's models,
which have no checks, stopped every session with ``no max check at
u_block/axi_clk``. Models whose values were the band itself (5.65 and
-0.3 ns at 160 MHz, the band counted twice) failed every offset inside the
band, the in-phase one by 0.19 ns of setup and 0.05 ns of hold, as the
Design review's finding on the clock band foresaw. The release record gives
the trial's lines on release 2.1's layout.

Left out
--------

- Both checks compare the worst slack of each port group, not every port or
  every arc. The models hold no register-to-register path, so the paths
  between ``clk`` and ``axi_clk`` inside the block are seen only in the
  block's own timing. The models' clock band checks flag a chip whose clocks
  leave the band, measured at the block's pins.
- Sign-off took the band before the hand-off SDC's input drivers, and the
  larger load of the ``clk`` pin puts ``clk`` 16 to 24 ps behind ``axi_clk``
  at the pins at the slow corner (signoff-08's layout and release 2.0's). The checks at the pins are therefore 16 to 21 ps looser at the late end
  than what sign-off covered, and 19 to 24 ps tighter at the early end.
- The checks are right beside the hand-off SDCs, or a chip SDC with the same
  uncertainty between the two clocks. Only OpenSTA was tried, and the
  trial's split early and late source latency on ``axi_clk`` may be read
  differently by another timer. Falling edges of ``axi_clk`` are not
  checked, and the checks cannot tell which edge of ``clk`` the divider
  follows.
- A probe of the hand-off, as a chip team would read it, found these too.
  The models' area is the cells' area, not the outline's. Each output's
  early clock-to-output arc is a second arc of its own. The corner
  parasitics are the nominal extraction with the capacitance unit scaled
  (1.12 and 0.88), and say so nowhere in the file. The functional SDC makes
  ``axi_clk`` a generated clock of ``clk`` on its own port, and timers warn
  that no path joins the two ports, so a chip team may define it at its
  divider instead. None of these was tried in another vendor's tool, since
  none is installed here.
