RC corners and the repair after routing (final-03)
==================================================

What failed
-----------

With each corner's capacitance spread in the flow (see signoff-01), the block
of final-02 missed setup by 0.017 ns at the slow corner on extracted wires,
and with the scan enable free, shift paths into the next flip-flop's scan
input missed hold by up to 0.051 ns at the fast corner. Both had met on the
global routes, by +0.059 and +0.100 ns.

Diagnosis
---------

The global routes foretell the extracted wires only to about 0.1 to 0.15 ns
on these paths, in either direction. Holding more margin everywhere on the
global routes costs thousands of hold buffers (final-01). A repair on the
extracted wires costs few.

Fix
---

After detailed routing, the routed block is extracted in a session of its
own, and the ECO script repairs setup and hold on those parasitics, routes the
touched nets again and places fill anew (stages ``extract`` and ``repair``).
The final stage then extracts and times the repaired block. The setup margin
on the global routes rose to 0.15 ns.

.. list-table:: Extracted wires, each corner with its capacitance spread
   :header-rows: 1

   * - Step
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Hold buffers
     - Router violations
   * - routed, scan enable free
     - +0.185
     - +0.297
     - -0.051
     -
     - 0
   * - repaired, scan enable free
     - +0.053
     - +0.406
     - +0.124
     - 392
     - 0
   * - final, functional mode
     - +0.203
     - +0.406
     - +0.126
     -
     - 0
