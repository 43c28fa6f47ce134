Hold into the SRAMs after extraction (final-02)
===============================================

What failed
-----------

The first routed block (route-03 with the wider memory gap) met hold on the
global routes with +0.164 ns at the slow corner, but on extracted wires it
kept only +0.008 ns at the slow and +0.011 ns at the fast corner, against the
0.1 ns that hold into the SRAMs needs at sign-off.

.. list-table:: Least hold slack on extracted wires, first routed block
   :header-rows: 1

   * - Launch
     - Capture
     - Slow (ns)
     - Fast (ns)
   * - ``u_resampler.u_channel_a.head_data_q[23]``
     - ``u_window_a.u_macro`` A_DIN
     - +0.01
     - +0.01
   * - ``u_resampler.u_channel_a.head_data_q[20]``
     - ``u_window_a.u_macro`` A_DIN
     - +0.06
     - +0.02
   * - ``u_array.g_row[0].g_lane[0].u_lane.drain_q[4]``
     - ``u_plane_sram.u_macro`` A_DIN
     - +0.09
     - +0.02

Diagnosis
---------

The SRAMs ask for about 1 ns of hold at their data inputs at the slow
corner, and their input paths lost about 0.16 ns of slack from the global
routes to the extracted wires. Every other endpoint kept its 0.1 ns.

Our first cure held 0.25 ns of hold margin on every endpoint during the
repair on the global routes (final-01). It met hold, but with 7,319 hold
buffers (+88,000 um2), and setup fell to +0.024 ns on the reset port paths.

Fix
---

The repair on the global routes keeps 0.1 ns everywhere and sets 0.20 ns of
hold uncertainty at the eight SRAM clock pins alone (the clock's own 0.05 ns
and 0.15 ns for the wires). This constraint lives in the flow, not in the
SDC.

.. list-table:: Extracted wires, both corners
   :header-rows: 1

   * - Run
     - Hold repair on the global routes
     - Cell and macro area (um2)
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - first routed block
     - 0.1 ns everywhere
     - 1,544,961
     - +0.209
     - +0.008
     - +0.011
   * - final-01
     - 7,319, 0.25 ns everywhere
     - 1,633,509
     - +0.024
     - +0.231
     - +0.087
   * - final-02
     - 310, 0.1 ns and 0.20 ns at the SRAM clock pins
     - 1,547,686
     - +0.219
     - +0.300
     - +0.092

The ECO stage (``make eco``) on final-02, with the scan enable left free so
that shift paths count too, added 577 hold buffers and took hold to +0.397
and +0.127 ns, with setup at +0.218 ns and no router violation, in 16 s.
