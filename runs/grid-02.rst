Metal5 straps over the standard cells (grid-02)
===============================================

The specification asks for Metal1 rails, Metal5 straps across the rows and
TopMetal1 straps over the whole core. The grid that stood before carried
Metal5 only over the SRAMs, since the grid builder stopped whenever Metal5
straps crossed the cells.

What failed
-----------

With Metal5 straps 2.2 um wide at an offset of six rows less 1.1 um, the grid
builder left 55 bands of rails without any connection above and stopped. Each
band was 15.56 um tall, exactly one rail bloated by the rail pitch of 7.56 um,
and each sat under a Metal5 strap of the same net. The excerpt is in
``tools/excerpts/grid-01.txt``.

Diagnosis
---------

A strap's offset counts to its centre line, so an offset of a whole number of
rows puts the strap on a rail. The rails meet TopMetal1 through stacked vias,
and the grid builder drops every stacked via whose footprint meets a grid
shape on a layer in between (Metal5 here), whatever its net. The rail under a
strap thus lost all its vias, and no Metal1 to Metal5 connection can replace
them, since rails and Metal5 straps run in parallel and never cross.

We checked this by moving the straps. Centred 1.29 um from a rail of their own
net, straps up to 1.4 um wide pass and 1.5 um fail. Midway between two rails
(1.89 um from each), straps up to 2.4 um pass. A 0.8 um strap centred on a
rail fails like the wide ones.

Fix
---

The Metal5 straps now sit midway between two rails, at an offset of 6.5 rows
and a pitch of 26 rows, 1.8 um wide like the SRAM straps. They clear the via
stacks of both neighbouring rails by 0.44 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal5 straps
     - Rails without a via above
     - Result
   * - grid-01
     - 2.2 um, on a rail
     - 55 bands
     - grid builder stops
   * - grid-02
     - 1.8 um, midway between rails
     - 0
     - VDD and VSS each one connected grid
