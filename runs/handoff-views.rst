Hand-off SDCs and timing models against the block
=================================================

Release 1.0 handed over copies of constraints/kpiv_func.sdc and
kpiv_shift.sdc. Both source the sign-off installation's helper by an
absolute path of this machine and find the reference of the port budgets (the
mean clock arrival at the registers) at run time, so no other timing tool
could read them. ``make views`` now writes one SDC per mode and corner
(flow/handoff_sdc.tcl) in which every budget has that corner's arrival
written in, and the hand-off carries the parasitics of each corner.

Two checks compare the hand-off with the block. Both ran on the layout of
commit 7e08886, with the parasitics of the hand-off (the flow's extraction,
scaled to each corner), so their slacks differ a little from sign-off's,
which extracts afresh.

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

On the release layout all 80 figures agree, the largest difference being
0.3 ps.

.. list-table:: Whole block, block constraints against hand-off SDC (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func slow
     - +1.0087 / +1.0087
     - +0.3918 / +0.3919
   * - func fast
     - +2.5655 / +2.5655
     - +0.1206 / +0.1207
   * - shift slow
     - +16.9107 / +16.9109
     - +0.3918 / +0.3919
   * - shift fast
     - +20.5478 / +20.5477
     - +0.1206 / +0.1207

The check was run once on release 1.0's hand-off SDCs (commit ca78663,
copied in place of each mode's four files) with the same layout. It failed
at every mode and corner::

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
differ by a few picoseconds. 10 ps is about twice the largest difference
seen, and is small against what a wrong view does (a fast model given for
the slow corner moves the figures by 60 to 2,350 ps, below).

All 72 figures lie within 4.2 ps. Figures are in ns, netlist / model, with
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
     - 1.5483 / 1.5503 (+2.0)
     - 2.8787 / 2.8798 (+1.1)
     - 20.5983 / 20.6003 (+2.0)
     - 21.9287 / 21.9298 (+1.1)
   * -
     - hold
     - 0.4904 / 0.4878 (-2.6)
     - 0.1634 / 0.1622 (-1.2)
     - 0.4904 / 0.4878 (-2.6)
     - 0.1634 / 0.1622 (-1.2)
   * - ``dma_ready``
     - setup
     - 2.7472 / 2.7430 (-4.2)
     - 3.3758 / 3.3742 (-1.6)
     - 21.7488 / 21.7457 (-3.1)
     - 22.4056 / 22.4040 (-1.6)
   * -
     - hold
     - 0.8401 / 0.8427 (+2.6)
     - 0.2820 / 0.2832 (+1.2)
     - 0.8792 / 0.8818 (+2.6)
     - 0.2980 / 0.2992 (+1.2)
   * - stream outputs
     - setup
     - 1.8315 / 1.8281 (-3.4)
     - 2.8619 / 2.8600 (-1.9)
     - 21.1814 / 21.1780 (-3.4)
     - 22.2119 / 22.2100 (-1.9)
   * -
     - hold
     - 0.4913 / 0.4935 (+2.2)
     - 0.1758 / 0.1771 (+1.3)
     - 0.4913 / 0.4935 (+2.2)
     - 0.1758 / 0.1771 (+1.3)
   * - ``vec_ready``
     - setup
     - 1.2208 / 1.2228 (+2.0)
     - 2.5655 / 2.5667 (+1.2)
     - 20.5708 / 20.5728 (+2.0)
     - 21.9155 / 21.9167 (+1.2)
   * -
     - hold
     - 0.6507 / 0.6484 (-2.3)
     - 0.2294 / 0.2281 (-1.3)
     - 0.6507 / 0.6484 (-2.3)
     - 0.2294 / 0.2281 (-1.3)
   * - AXI inputs
     - setup
     - 1.8300 / 1.8299 (-0.1)
     - 4.8618 / 4.8618 (+0.0)
     - 17.8300 / 17.8300 (+0.0)
     - 20.8618 / 20.8618 (+0.0)
   * -
     - hold
     - 0.4356 / 0.4354 (-0.2)
     - 0.1299 / 0.1298 (-0.1)
     - 0.4356 / 0.4354 (-0.2)
     - 0.1299 / 0.1298 (-0.1)
   * - AXI outputs
     - setup
     - 5.6721 / 5.6705 (-1.6)
     - 6.3754 / 6.3746 (-0.8)
     - 21.6238 / 21.6232 (-0.6)
     - 22.3553 / 22.3550 (-0.3)
   * -
     - hold
     - 0.4906 / 0.4907 (+0.1)
     - 0.1674 / 0.1675 (+0.1)
     - 0.5296 / 0.5298 (+0.2)
     - 0.1834 / 0.1835 (+0.1)
   * - resets
     - setup
     - 2.2543 / 2.2565 (+2.2)
     - 3.0112 / 3.0125 (+1.3)
     - 16.9109 / 16.9130 (+2.1)
     - 20.5477 / 20.5489 (+1.2)
   * -
     - hold
     - 0.5059 / 0.5057 (-0.2)
     - 0.1621 / 0.1620 (-0.1)
     - 0.5059 / 0.5057 (-0.2)
     - 0.1621 / 0.1620 (-0.1)
   * - scan inputs
     - setup
     - 1.7379 / 1.7397 (+1.8)
     - 2.8362 / 2.8374 (+1.2)
     - 19.4738 / 19.4738 (+0.0)
     - 21.3824 / 21.3825 (+0.1)
   * -
     - hold
     - 0.3919 / 0.3917 (-0.2)
     - 0.1207 / 0.1206 (-0.1)
     - 0.3919 / 0.3917 (-0.2)
     - 0.1207 / 0.1206 (-0.1)
   * - scan outputs
     - setup
     - 1.3806 / 1.3776 (-3.0)
     - 2.7071 / 2.7055 (-1.6)
     - 20.7306 / 20.7276 (-3.0)
     - 22.0570 / 22.0554 (-1.6)
   * -
     - hold
     - 1.0133 / 1.0155 (+2.2)
     - 0.3577 / 0.3588 (+1.1)
     - 1.0133 / 1.0155 (+2.2)
     - 0.3577 / 0.3588 (+1.1)

The trial was run once with the fast models given as the slow ones. It
failed at both slow corners, 18 figures of 18 in each, for example::

    model func slow: dma_ready        hold       0.8401    -0.6440  -1484.1 DIFFERS
    model func slow: scan_outputs     setup      1.3806     3.7302  +2349.6 DIFFERS
    model func slow: FAIL, 18 figures beyond 10.0 ps or missing

An earlier trial, on a layout of this session before the shift mode's
models had been written again, found the old shift models 0.7 to 1.6 ns
optimistic on the scan inputs, since they had no arcs from ``scan_en``,
which the new constraints leave free.

Left out
--------

- Both checks compare the worst slack of each port group, not every port or
  every arc. The models hold no register-to-register path, so the 54 paths
  between ``clk`` and ``axi_clk`` inside the block (worst hold 0.25 ns at the
  fast corner on a layout of this session) are seen only in the block's own
  timing, and the chip must keep the two clocks inside the band that the
  constraints allow.
- A probe of the hand-off, as a chip team would read it, found these too.
  The models give the clock pins a max transition of about 0.5 ns, not the
  constraints' 0.25 ns. Their signal pins name no related power pin, and
  their area is the cells' area, not the outline's. Each output's early
  clock-to-output arc is a second arc of its own. The corner parasitics are
  the nominal extraction with the capacitance unit scaled (1.12 and 0.88),
  and say so nowhere in the file. The functional SDC makes ``axi_clk`` a
  generated clock of ``clk`` on its own port, and timers warn that no path
  joins the two ports, so a chip team may define it at its divider
  instead. None of these was tried in another vendor's tool, since none is
  installed here.
