012 Open SRAM channels, sized outline and the second pipeline cut
=================================================================

Run 011's global route showed the floorplan's fault, and its placed paths the
RTL's. This run has two branches on one flow: 012a takes the RTL of run 011
through the new floorplan to routing, and 012b places the reworked RTL.

Both use the flow of commit 8c2bc6e: SRAM pairs 60 um from the edge that closed
their channels, channels 120 um wide, a die 2720 um wide (sized from run 011's
area for 54% of the L core), and setup repair over every failing endpoint after
placement and after the clock tree, bounded at 800 moves. Each was built with
``make`` from a clean build folder, eight threads on pinned cores.

012a: the RTL of run 011 on the new floorplan
---------------------------------------------

Commit 8c2bc6e, then 85d293f (sign-off settings only) for the final steps.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_servo WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cells / area (um2)
     - Utilization
   * - Placement
     - -1.419
     - -178.97
     - -0.283
     - 82,982 / 1,379,071
     - 49.7%
   * - Clock tree
     - -1.551
     - -306.10
     - +0.017
     - 87,704 / 1,534,984
     - 54.0%
   * - Global route
     - -1.508
     - -829.06
     - -0.060
     - 88,429 / 1,545,272
     - 54.2%

The bounded repair after placement took the worst slack from -4.80 to
-1.05 ns in 3,454 moves (the stage report, with the test pins held, reads
-1.42 ns after legalization). Global routing ended with no overflow at all::

    Metal2          417807        191682           45.88%             0 /  0 /  0
    Metal3          697423        313206           44.91%             0 /  0 /  0
    Metal4          722683        105685           14.62%             0 /  0 /  0
    Metal5          831765        107925           12.98%             0 /  0 /  0

against 9,955 on run 011's floorplan. The stock tree still takes the SRAM clock
pins only 0 to 0.2 ns ahead of the mean register arrival (2.35 ns).

The RTL of run 011 cannot meet the period on this floorplan: at global route
every stage from s1 to s9 but s7 is still 0.9 to 1.5 ns short.

Detailed routing from this global route converged to no violation in seven
iterations and 1 h 14 min on eight threads. The router's own lines::

    [INFO DRT-0199]   Number of violations = 27424.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 8409.
    [INFO DRT-0199]   Number of violations = 7748.
    Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing     3888      0     33     29     19
    Short             3094      1    340    128    215
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 45 antenna violations.

The antenna repair that follows put in 75 diodes and routed again to no
violation (from 1,299), then found 9 antenna violations more and put in 21
diodes. That round was still running when the session ended, so no final database, GDS, hand-off
view or sign-off run came from this branch. Nine tenths of the violations of
the middle iterations lay on Metal2, where this run kept half of the
global-route reserve (0.5, against 0.65 in run 011); with the channels open at
both ends the next pass can go back to 0.65 on Metal2 and judge it at global
route.

012b: the second pipeline cut
-----------------------------

The unit timing of the channel (Yosys and ABC as the flow runs them, slow
corner, no wires) showed why the stages placed long. ABC maps every path
shorter than the design's worst for area, which turns each adder off that path
into a ripple chain, and placement stretches those chains. Passing ABC a delay
target changes nothing, because the flow's script has no place for it. The RTL
was therefore cut so that no stage after the filter forms a sum wider than 12
bits:

* the peak detector takes the first fraction bit by comparison, and the
  interpolation divider one bit a stage with split trial sums;
* the framer's gap test runs on the early stamp, and its sums advance in three
  chunks;
* the ratio divider normalizes AC and divides by radix-2 SRT with a carry-save
  residual, two digits a cycle, and corrects the quotient by the sign of the
  last residual;
* the LPOS detector adds and compares on separate edges;
* the servo pins feed only the input register, and the sample counter and the
  commit timer work from the registered valid bit;
* the filter keeps Booth-recoded coefficients and sums three selected sample
  multiples with the partial sum in one carry-save tree;
* register reads take two edges, each channel's word picked beside its
  counters first.

The position latency went from 17 to 24 cycles, the target itself (speed 33,
LPOS 34, burst-count frame error 11). The bench passes every run at 24/24,
mutants 27 of 30 and 20 of 20, coverage 100% of lines and 99.6% of branches.

A placement of the position-pipeline part alone had put the worst paths at
the servo valid pins into the sample counter (-2.02 ns) and in the register
read (-1.38 ns), which the front rework and the two-edge register read
(commit 3512e00) answer. The merged design placed as follows
(``3_place_tbs.rpt``, commit d17a5e2)::

    FIGURE clk_servo_setup_wns_ns -0.459
    FIGURE clk_servo_setup_tns_ns -3.52
    FIGURE clk_servo_setup_failing_endpoints 42
    FIGURE clk_fabric_setup_wns_ns 0.330
    FIGURE placed_cells 77775
    FIGURE cell_area_um2 1480505
    FIGURE utilization_l_core_pct 52.5

    -0.459  u_decoder.shape_payload[41]$_DFFE_PN0P__clone1/Q -> u_shape_lib.sram_address[3]$_DFFE_PN0P_/D
    -0.292  u_channel0.u_ratio.s14_state[35]$_DFF_PN0_/Q -> u_channel0.u_ratio.s23_result[16]$_DFFE_PN0P_/D
    -0.183  u_channel1.u_history.u_ram.u_sram/A_DOUT[38] -> u_channel1.u_history.read_capture[38]$_DFF_PN0_/D

The worst path ran from the decoder's word through the far channels' pending
bits into the shape SRAM's address. Commit c195d1a takes the pending bits out
of the address path.

.. list-table:: Worst setup slack by stage at placement (ns)
   :header-rows: 1

   * - Stage
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
     - s9
     - s10
     - s11
     - s12
     - s13
     - s14
     - s23
   * - 012a
     - -0.890
     - -0.738
     - -0.350
     - -0.459
     - -0.595
     - -0.762
     - +1.082
     - -1.135
     - -1.174
     -
     -
     -
     -
     -
     -
   * - 012b
     - -0.115
     - +0.861
     - +0.353
     - +0.720
     - +1.660
     - +0.982
     - +1.439
     - +1.951
     - +3.242
     - +0.498
     - +2.185
     - +2.243
     - +1.536
     - -0.101
     - -0.292

Stage numbers name different logic in the two branches. The second cut meets
the per-stage depth but not the stage-balance target: s9 (the last fraction
bit, which needs only a sign) and s11 to s13 are light by 2 to 3 ns.

012c: the merged design through CI
----------------------------------

Commit 1bff0e6 (the shape SRAM address off the channels' pending bits, c195d1a),
run from a clean clone with ``HOME= bash .ci/run``: ``make test`` passed in 42
minutes. Its placement::

    FIGURE clk_servo_setup_wns_ns -0.544
    FIGURE clk_servo_setup_tns_ns -4.81
    FIGURE clk_servo_setup_failing_endpoints 54
    FIGURE clk_fabric_setup_wns_ns 0.251
    FIGURE placed_cells 77689
    FIGURE utilization_l_core_pct 52.5

    -0.544  u_channel3.s0_sample[0]$_DFF_PN0__clone4/Q -> u_channel3.u_filter.g_tap[0].s1_partial[15]$_DFF_PN0_/D
    -0.322  u_channel3.s0_sample[0]$_DFF_PN0__clone4/Q -> u_channel3.u_filter.g_tap[0].s1_partial[16]$_DFF_PN0_/D
    -0.214  u_channel1.u_history.u_ram.u_sram/A_DOUT[33] -> u_channel1.u_history.read_capture[33]$_DFF_PN0_/D

The shape address path is gone from the list, but the filter stage of one
channel came out 0.43 ns worse than in 012b, so the worst slack is 0.18 ns short
of the -0.36 ns asked at placement, on two endpoints. Placement noise of this
size (the same RTL stage at -0.115 and -0.544 ns in two placements) is what
the filter stage has to absorb. Stage slacks (ns)::

    s1 -0.544  s2 +0.398  s3 +0.234  s4 +0.679  s5 +1.526  s6 +1.428  s7 +1.737
    s8 +2.644  s9 +3.487  s10 +0.613 s11 +2.350 s12 +2.213 s13 +1.099 s14 +0.132
    s23 +0.399

012d: repair bounded at 1600 moves, through CI
----------------------------------------------

On 012c's placed database, 800 more repair moves took the worst slack from
-0.544 to -0.02 ns in 103 s, so commit 4ef93c7 bounds the repair after
placement at 1600 moves. Run from a clean clone with ``HOME= bash .ci/run``,
``make test`` passed in 39 minutes, and its placement reads::

    FIGURE clk_servo_setup_wns_ns -0.191
    FIGURE clk_servo_setup_tns_ns -1.62
    FIGURE clk_servo_setup_failing_endpoints 37
    FIGURE clk_fabric_setup_wns_ns 0.251
    FIGURE placed_cells 77678
    FIGURE utilization_l_core_pct 52.5

    -0.191  u_decoder.reg_read_address[1]$_DFFE_PN0P_/Q -> u_registers.channel_pick[98]$_DFFE_PN0P_/D
    -0.123  u_channel0.u_history.u_ram.u_sram/A_DOUT[34] -> u_channel0.u_history.read_capture[34]$_DFF_PN0_/D

Both clocks are now within 5% of their periods at placement (-0.36 ns on
clk_servo, -0.5 ns on clk_fabric). The stages of the position pipeline::

    s1 -0.026  s2 +0.398  s3 +0.234  s4 +0.679  s5 +1.526  s6 +1.428  s7 +1.737
    s8 +2.644  s9 +3.487  s10 +0.613 s11 +2.350 s12 +2.213 s13 +1.099 s14 +0.132
    s23 +0.399

The spread is 3.51 ns against the 0.8 ns that the routed database must meet:
s8, s9, s11 and s12 are 2 to 3.5 ns light. Hold at the fast corner is -0.27 ns
before the tree, which the clock-tree stage repairs. The floorplan, scan,
fanout and early sign-off checks of CI passed on this database.
