g160-01: the rolled-in RTL at 6.25 ns on release 1.1's floorplan
================================================================

The first layout of the 160 MHz grade: release 1.2's RTL as rolled into the
sources (commit ebf88bc), synthesized and laid out by the flow of release 1.1
with the constraints at 6.25 and 12.5 ns (constraints/kpiv_160_func.sdc), on
the unchanged floorplan, to the routed and repaired block. Sign-off's timing
group ran on it under both configurations (``--only timing``), and
``make endpoint-classes`` grouped every setup endpoint under +0.5 ns at the
slow corner by path class, on sign-off's extracted parasitics.

The flow's own timer read -0.336 ns after the tree (slow), and +0.060 ns at
the end. Sign-off read it as follows.

.. list-table:: Sign-off timing of g160-01
   :header-rows: 1

   * - Configuration
     - Setup, worst (ns)
     - Hold, worst (ns)
     - Verdict of the timing group
   * - kpiv_160 (6.25 ns)
     - +0.015
     - -0.069 (shift, fast)
     - FAIL: slack, 29 of 30 items
   * - kpiv (7.27 ns)
     - +1.005
     - -0.069 (shift, fast)
     - FAIL: slack, 29 of 30 items

.. list-table:: Setup endpoints by class at 6.25 ns, slow corner
   :header-rows: 1

   * - Class
     - Under +0.3 ns
     - Worst (ns)
     - Worst path
   * - SRAM read (edge 1, tile banks, field memory, plane buffer)
     - 369
     - +0.015
     - ``g_bank[2]`` A_DOUT[63] to ``u_channel_b.capture_even_q[63]``
   * - AXI inputs
     - 10
     - +0.073
     - ``s_axi_araddr[7]`` to ``u_regs.read_data_q[1]``
   * - the rest
     - 2
     - +0.225
     - ``u_channel_a.base_fraction_y_q[0]`` to ``head_data_q[63]``
   * - broadcast edge 4
     - 2
     - +0.239
     - ``bcast_leg_q[17]`` to lane (2, 8) ``product_q[15]``
   * - ``vec_ready``
     - 0
     - +0.415
     - ``vec_ready`` to ``u_vector_out.queue_q[28]``
   * - plane buffer into the peak unit
     - 0
     - +0.323
     - ``u_plane_sram`` A_DOUT[23] to ``u_peak.plane_q[23]`` (counted with the SRAM reads)

No endpoint of the other classes (register to SRAM, broadcast edges 2 and 3,
the stall, DMA inputs, stream outputs, AXI outputs, ``axi_clk`` paths,
crossings, the peak unit after ``plane_q``) came within +0.5 ns.

Causes, from the paths:

- SRAM reads. The SRAM's clock-to-output is 5.44 ns at slow, and the flow had
  put delay buffers before SRAM clock pins that came earlier than the mean
  latency less 0.15 ns, so ``g_bank[2]``'s clock arrived at 1.649 ns against
  1.426 ns at its capture register.
- AXI inputs. ``s_axi_araddr[7]`` went through the address decode and the read
  multiplexer, whose last cells carried three hold delay cells (2.0 ns) for
  the status paths from ``clk`` into ``read_data_q``, which have a hold band
  of 0.65 ns.
- Edge 4. The leg register's Q came at 2.03 ns and reached the lane through
  ten buffers at 3.29 ns (1.26 ns of fan-out to 72 multiplier inputs a bit),
  before a product of 3.8 ns through 21 cells.
- Shift-mode hold. ``axi_rst_n`` through the test-mode reset bypass to
  ``u_regs.toggle_seen_q[0:2]`` on ``clk``, three endpoints, -0.069 ns worst:
  the flow repairs hold only under the functional constraints, where
  ``test_mode`` is held low.
- The peak unit's plane inputs met with +0.32 ns into ``plane_q``, so the
  plan's second input register would serve a segment that already meets; the
  binding part is the SRAM read.

Fixes, all in run g160-02: SRAM clocks taken early (flow), the AXI payload
registered at the ports (RTL), one broadcast leg per three lanes (RTL), hold
repaired under the shift mode's constraints after global routing (flow), and
``scan_en``'s own setup left to the shift mode in the flow.
