009 Placement after the RTL timing fixes
========================================

Commit 8981cf0: the RTL changes of run 008 (latency 17, register-to-register
commit landing, two filter clock gates, the first interpolation trial in s2)
and ABC's speed script. Same floorplan, ideal clocks, no timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - 008b, before
     - 009, after
   * - clk_servo setup WNS / TNS (ns)
     - -5.705 / -3,734
     - -4.573 / -2,311
   * - clk_servo failing endpoints
     - 2,817
     - 2,505
   * - clk_fabric setup WNS (ns)
     - +0.048
     - +0.310
   * - Hold at the fast corner, clk_servo (ns)
     - -0.284
     - -0.267
   * - Worst stage, s1 to s9 (ns)
     - -4.473 (s9)
     - -4.573 (s9)
   * - Best stage, s1 to s9 (ns)
     - -1.311 (s5)
     - -0.507 (s7)
   * - Placed cells / cell area (um2)
     - 82,667 / 1,365,955
     - 80,614 / 1,348,039
   * - Utilization of the L core
     - 53.9%
     - 53.4%

The lane-storage path is gone from the worst list, and ``clk_fabric`` now has
0.31 ns to spare. The worst path is now the divider's iteration, from the
``next_step`` select through the radix-4 digit selection into ``s9_state``::

     3    0.08    0.41    0.60    0.60 v u_channel3.u_ratio.next_step$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8    0.07    0.38    0.49    1.09 v fanout8055/X (sg13g2_buf_1)
     ...
     2    0.05    0.73    0.68   10.54 ^ _169933_/Y (sg13g2_nor2_1)
                                 -4.57   slack (VIOLATED)

Of its 11.1 ns, about 3 ns are chains of ``sg13g2_buf_1`` that repair_design
left on the select and digit nets, and weak drivers such as a ``nor2_1`` with
eight loads (1.8 ns in the filter's worst path). Timing repair sizes those, so
the flow now repairs setup once after detailed placement (run 010). The logic
itself is still about 7 ns in the divider step and the filter's product and
add, against about 5.5 ns available, which the unit timing with ideal wires did
not show.

The floorplan check and the fanout check pass on this database (utilization
53.4%, 8 chains of 1,254 to 1,255 flops, 4 lockup latches, worst register
fanout 20).
