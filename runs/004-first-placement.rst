004 First placement
===================

The netlist of run 003 (commit 431d297, ``TAPS`` = 12) was placed on the
2,860 x 1,905 um L with 8 threads: floorplan, scan replacement, grid, global
placement, register cloning and scan stitching, repair of slew, capacitance and
fanout, and detailed placement. Timing is read in the functional mode at the
slow corner, before any timing repair and with ideal clocks.

Pins moved by the flow
----------------------

In the first attempt the floorplan script placed the pins with
``-placed_status``, which leaves them PLACED. The placement stage no longer
sees FOOTPRINT_TCL, so the flow's pin placer ran and moved every pin: the
fabric link and its clock ended up on the notch's inner edges, next to the
servo pins, and ``clk_servo`` 1,040 um east of the corner. The pins are now
placed FIRM, which the pin placer leaves alone::

    [INFO PPL-0002] Number of I/O             0

``flow/place_check.tcl`` fails on any pin that is not FIRM.

Supply pins on no net
---------------------

The same run left 25,520 supply pins on no net: the clones, lockup latches,
port buffers and repair buffers arrive after the grid and its
``global_connect``. ``flow/post_detail_place.tcl`` connects them again after
detailed placement. The check found them::

    CHECK FAIL 25520 supply pins are on no supply net

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins moved
     - Pins fixed
   * - clk_servo setup WNS / TNS (ns)
     - -6.458 / -6,980
     - -7.410 / -9,252
   * - clk_servo failing endpoints
     - 3,125
     - 4,038
   * - clk_fabric setup WNS / TNS (ns)
     - -1.621 / -49.6
     - -1.507 / -38.9
   * - Hold WNS at the fast corner, clk_servo (ns)
     - -0.281
     - -0.273
   * - Worst crossing or raw reset against its 7 ns bound (ns)
     - 
     - +2.485
   * - Placed cells
     - 116,134
     - 116,230
   * - Utilization of the L core
     - 51.9%
     - 52.0%
   * - Density, lower and upper arm
     - 48.5%, 41.7%
     - 47.3%, 44.2%

The arms differ by 3.1 points, so the split stays where it is. With the pins
in place the fabric side moved to the west edge (inbound FIFO centroid at
144, 721 um, arbiter at 216, 883 um). Channels 0 and 1 sit in the lower arm by
their history pair. Channel 2 sits mostly in the upper arm (centroid 905,
1,102 um, a quarter of it in the lower arm), next to the notch's west edge
where its samples enter and below its history SRAM. Placement was not
constrained by regions.

The worst clk_servo paths are inside the channels, and every channel has them.
Each family below has the same start and end registers in all four channels:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Paths
     - Start
     - End
   * - -7.410
     - 145
     - ``u_peak.u_interp.quotient``
     - ``u_framer.frame_difference``
   * - -7.173
     - 67
     - ``u_ratio.s8_divisor``
     - ``u_ratio.s12_state``
   * - -6.646
     - 151
     - ``u_peak.u_interp.quotient``
     - ``u_framer.frame_ac``
   * - -6.272
     - 4
     - ``u_framer.frame_ac``
     - ``u_ratio.s8_zero``
   * - -6.184
     - 252
     - ``u_peak.u_interp.quotient``
     - ``u_framer.metric_a``, ``metric_b``
   * - -5.469
     - 98
     - ``u_ratio.s8_triple``
     - ``u_ratio.s10_state``
   * - -5.319
     - 288
     - ``s0_valid``
     - ``u_filter.g_tap[*].coeff``
   * - -4.079
     - 16
     - ``s0_valid``
     - ``u_commit.settle_count``
   * - -3.288
     - 32
     - ``u_crossing_ctrl.u_sync_fabric_reset``
     - ``u_registers.shadow_threshold``

On clk_fabric the worst path starts at ``fab_out_ready`` and ends on the read
pointer of channel 0's report lane (``u_lane.read_binary``, -1.507 ns), across
the die from the west edge. The next is ``u_response_lane.read_gray`` to
``u_arbiter.out_data`` (-0.958 ns).

In the worst path, 19 cells, the flop's clock to output included, carry 5.3
ns, and 17 ``sg13g2_buf_1`` fanout buffers from repair_design carry 8.7 ns. The quotient fans out to the 32-bit
stamp arithmetic of the framer in the same cycle, and the ratio divider's
divisor and triple registers feed every iteration stage. Timing repair will
size those buffers up, but the framer and ratio steps are longer than a 7.14 ns
stage on their own, so the RTL must cut them.

Global routing
--------------

Global routing is a later stage, but we ran it once on this placed database,
outside the flow, with the flow's layer adjustment of 0.3 and the clock nets
not yet built::

    Metal2          664060        305597           46.02%             0 /  4 / 3767
    Metal3          781095        436059           55.83%             6 /  0 / 2722
    Metal4          665561         70137           10.54%             0 /  3 / 2465
    Metal5          746642        118600           15.88%             5 /  0 / 406
    Total          2857358        930393           32.56%            11 /  7 / 9360

The overflow sits on Metal2 and Metal3 while Metal4 and Metal5 are barely
used, so the routing stage should raise the adjustment on the lower layers
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) before it spreads the cells.

Not checked
-----------

* No timing repair ran at placement, and the clocks are ideal.
