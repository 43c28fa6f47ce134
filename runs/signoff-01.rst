First whole sign-off (signoff-01)
=================================

The whole sign-off ran on final-01 (0.25 ns hold margin everywhere on the
global routes) in 49 minutes: 26 checks passed, and mutants, structure, slack
and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow
     - -0.208 ns (5 of 15,381 endpoints)
   * - hold slack, worst of both modes and all corners
     - +0.070 ns (fast)
   * - clock skew, latency, slew
     - 0.195 ns, 1.75 ns, 38 ps
   * - router violations, DRC markers
     - 0, 0
   * - power, IR drop
     - 90.6 mW, 0.17 % (2.0 mV)
   * - cell area, utilisation
     - 975,449 um2, 45.9 %

What failed
-----------

``slack``: the worst path ran from ``u_feed.phase_q[2]`` to
``u_feed.b_main_q[17]`` through single-drive inverters on 0.15 to 0.2 pF,
with edges up to 1.24 ns. The flow had timed the same path at +0.336 ns. Its
loads in sign-off's parasitics were 11 to 12 % higher, and the slow edges
turned that into 0.6 ns of arrival.

``structure``: the AXI4-Lite responses are constant and 34 inputs are never
read (address bits 1 and 0, byte strobes 1 to 3, data bits outside the
register fields). Both follow the interface and are now listed under
[[allow]] with their reason.

``mutants``: with no mutant on, the bench's ``test=stalls`` run does not finish
on the RTL as the mutation tool reads it (watchdog at cycle 580,493). That is
the bench's and the RTL's, not the layout's.

``record``: no row in ``runs/signoff.csv`` yet; ``make signoff`` now runs the
sign-off with ``--record``.

Diagnosis and fix
-----------------

Sign-off times the slow corner with the kit's maximum RC, 12 % more wire
capacitance than the extraction rules give, and the fast corner with 12 %
less. The flow timed both at nominal. It now takes each corner's capacitance
spread in its estimates and reads the extracted parasitics once for each
corner with the spread applied (final-03).
