010 Placement with setup repair, through CI
===========================================

Commit 67e3604, run from a fresh clone as CI runs it (``bash .ci/run``, which
calls ``make test``), with the flow pinned to eight cores. It is the first run
with one setup repair after detailed placement (``flow/post_detail_place.tcl``:
functional constraints, test pins held, ten passes). The whole of ``make test``
passed in 36 minutes: model tests, the formal and four-state checks, sign-off's
lock, design, bench, coverage and mutants, the flow to placement with
``place-check``, the floorplan, scan and fanout checks, and the early sign-off
check on the placed database.

Repair, as the flow printed it::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.434 |    -1240.0 |    -3174.1 |   2828
      10* |       0 |       5 |        3 |      0 |     3 |    +0.0% |   -3.638 |    -1124.4 |    -3035.5 |   2828

The placed timing report after it (``3_tbs_place.rpt``)::

    FIGURE clk_servo_setup_wns_ns -2.841
    FIGURE clk_servo_setup_tns_ns -759.64
    FIGURE clk_servo_setup_failing_endpoints 1371
    FIGURE clk_servo_hold_wns_fast_ns -0.266
    FIGURE clk_fabric_setup_wns_ns 0.959
    FIGURE max_delay_wns_ns 2.982
    FIGURE placed_cells 81133
    FIGURE utilization_l_core_pct 53.6

.. list-table::
   :header-rows: 1

   * - Figure
     - 009, no repair
     - 010, repair after placement
   * - clk_servo setup WNS / TNS (ns)
     - -4.573 / -2,311
     - -2.841 / -760
   * - clk_servo failing endpoints
     - 2,505
     - 1,371
   * - clk_fabric setup WNS (ns)
     - +0.310
     - +0.959
   * - Stages s1 to s9, worst / best (ns)
     - -4.573 / -0.507
     - -2.841 / +0.489
   * - Placed cells / utilization of the L core
     - 80,614 / 53.4%
     - 81,133 / 53.6%
   * - Scan chains
     - 8 of 1,254 to 1,255
     - 8 of 1,256 to 1,257, 4 lockup latches
   * - Worst register fanout
     - 20
     - 20

Stage worst slacks (ns)::

    s0 +0.954  s1 -1.632  s2 -1.475  s3 -1.597  s4 -1.174
    s5 -1.785  s6 -1.719  s7 +0.489  s8 -2.387  s9 -2.841

What is left
------------

``clk_fabric`` meets its period with 0.96 ns to spare. ``clk_servo`` is 2.8 ns
short against the -0.36 ns that this stage asks, and the stages spread over
3.3 ns against the 0.8 ns of the stage-balance target. The worst stages are the
divider's iteration (s9) and its operand stage (s8), then the interpolation
stages and the filter. Their logic, at the speed script's mapping, is about 7 ns
where some 5.5 ns are available, which the unit timing with ideal wires did not
show. The next RTL round must cut these stages at placed timing, not at unit
timing: a carry-save remainder in the divider step, the operand stage's two
33-bit adders split across s7 and s8, and the filter's product tree as a
carry-save sum with one carry-propagate add.

Hold at the fast corner is -0.27 ns before the clock tree; hold repair comes
after the tree. The scan shift simulation (``scripts/checks/scan_shift.sh``)
passed on this database and on run 009's: every chain shifts its stream with a
latency of its length, 0 wrong bits. Channel 2 still sits mostly in the upper
arm.
