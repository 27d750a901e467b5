014 The third pipeline cut
==========================

Run 012d placed the second cut with a stage spread of 3.51 ns, against the
0.8 ns that the routed database must meet. The interpolation rows (s5 to s9),
the chunks of the frame sums (s11, s12) and the byte shift of AC (s13) were 1.1
to 3.5 ns lighter than the filter stage. This run re-cuts the position
pipeline and places each step.

Every run below was built with ``make place FLOW_CPUS=8-11`` in a build folder
of its own (eight threads on four pinned cores), on the flow and floorplan of
commit 4ef93c7, not from a clean clone or through CI. Each RTL change reran
synthesis, floorplan and placement.

The cut
-------

* Fraction bits 5 to 0 take two a stage from 4R - s, 4R - 2s and 4R - 3s,
  formed side by side, instead of one a stage. 3s is formed once at s3.
* The framer compares the whole fraction with the last peak's at s6, beside
  the gap compare, a stage ahead of the burst test.
* The frame sums advance in two steps, bits 12:0 with the burst test (s7) and
  bits 30:13 a stage later (s8), where the leading zeros of AC are also
  counted. The divider shifts and loads its residual at edge 9.
* Stage ports carry their stage prefix. Synthesis names a register after the
  port that it drives, so the stage report missed, among others, the
  leading-zero count at s8 and the low sums at s7.

The position latency falls from 24 to 19 cycles (speed 28, LPOS 29,
burst-count frame error 8). The bench passes all twelve runs at 19/19 after
each commit, with the formal, four-state and interpolation checks.

Placements
----------

014a placed the cut as first written (commit 8cc34be). The rows were a
carry-save level too deep, and s3 and s7 were light::

    FIGURE stage_s3_setup_wns_ns 0.754 (354 registers)
    FIGURE stage_s4_setup_wns_ns -0.273 (405 registers)
    FIGURE stage_s7_setup_wns_ns 0.830 (936 registers)

014b (commit c93f507) forms 3s at s3, registers the burst decision at s6 and
moves the sums' split from 9/11/11 to 13/9/9 bits. The last fraction pair,
which needs no remainder, was then 0.9 ns light as far as the stage report
could see::

    FIGURE stage_s6_setup_wns_ns 0.935 (363 registers)
    0.935  u_channel2.u_peak.u_interp.s5_remainder[10]$_DFF_PN0_/Q -> u_channel2.u_peak.u_interp.s6_quotient[0]$_DFF_PN0__clone1/D

014c (commit 3912817) picks the remainder of bits 3 and 2 at the start of s6.
s6 came to +0.460 ns, but the setup repair after placement, bounded at 1600
moves, stopped with the filter stage at -0.29 ns::

    final |      19 |     196 |       67 |      0 |    45 |    +0.1% |   -0.292 |      -38.0 |       -6.7 |     64 | u_channel0.u_filter.g_tap\[4\].s1_partial\[15\]$_DFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Before that repair (database ``3_4_place_resized``), s4 was a 2:1 pick deeper
than s5, and the worst s7 path started at a flop of the started decode that
synthesis had shared between all four channels. 014d (commit be3b8c2) picks
every fraction remainder in the next stage and resets the decodes to their
value in the reset state, so their constant fields need no flop. Its worst
paths showed what 014b and 014c had hidden: synthesis had named the s6 flag
of the burst decision ``new_burst``, after the wire that read it, so the stage
report left it out of s6::

    FIGURE stage_s6_setup_wns_ns 0.922 (339 registers)
    -0.213  u_channel0.u_peak.u_interp.s5_quotient[1]$_DFF_PN0__clone1/Q -> u_channel0.u_framer.new_burst$_DFF_PN0__clone7/D

The s6 figures of 014b to 014d therefore leave out that path, and the true s6
figure of 014d is -0.213 ns. 014e (commit 3418296) registers the
gap and fraction compares at s6 again and applies the burst test at s7, where
the new-burst pick comes early enough not to lengthen the low sums.

014e passes the stage-balance check at placement, with every stage but s2
within 0.24 ns of the worst. The repair after placement finished within its
bound this time::

    final |      89 |     158 |       60 |      0 |    46 |    +0.0% |   -0.035 |      -35.6 |       -0.0 |      1 | u_channel0.u_history.read_capture

    FIGURE clk_servo_setup_wns_ns -0.043
    FIGURE stage_s1_setup_wns_ns -0.002 (697 registers)
    FIGURE stage_s2_setup_wns_ns 0.758 (680 registers)
    FIGURE stage_s5_setup_wns_ns -0.014 (583 registers)
    FIGURE stage_s18_setup_wns_ns 0.220 (76 registers)
    FIGURE stage_spread_ns 0.772
    PASS stage_balance

The last two lines are from ``scripts/checks/stage_balance.py`` on the stage
report. s2 is the light stage. Its worst path is the falling trial of the
first fraction rows (0.758 ns), and it has placed anywhere from +0.05 to
+0.76 ns over these five runs, so we left it as it is.

.. list-table:: Worst setup slack by stage at placement, slow corner (ns)
   :header-rows: 1

   * - Run
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
     - s9
     - s18
     - Spread
   * - 014a
     - -0.037
     - +0.512
     - +0.754
     - -0.273
     - -0.141
     - +0.397
     - +0.830
     - +0.055
     - +0.077
     - -0.032
     - 1.103
   * - 014b
     - -0.045
     - +0.697
     - +0.455
     - -0.011
     - +0.046
     - +0.935
     - +0.112
     - +0.050
     - -0.025
     - +0.222
     - 0.980
   * - 014c
     - -0.282
     - +0.050
     - +0.323
     - -0.088
     - +0.051
     - +0.460
     - +0.151
     - -0.198
     - +0.044
     - +0.588
     - 0.870
   * - 014d
     - -0.236
     - +0.523
     - +0.545
     - -0.003
     - -0.026
     - +0.922
     - +0.496
     - +0.226
     - +0.051
     - +0.813
     - 1.158
   * - 014e
     - -0.002
     - +0.758
     - +0.190
     - +0.078
     - -0.014
     - +0.052
     - +0.133
     - +0.021
     - +0.172
     - +0.220
     - 0.772

The s6 figures of 014b to 014d leave out the burst decision's flag (above).

Stage numbers name different logic in 012d, whose stages were s1 to s14 and
s23 (s1 -0.026, s2 +0.398, s3 +0.234, s4 +0.679, s5 +1.526, s6 +1.428,
s7 +1.737, s8 +2.644, s9 +3.487, s10 +0.613, s11 +2.350, s12 +2.213,
s13 +1.099, s14 +0.132, s23 +0.399). Its stage groups also lacked the
registers that drive a unit's port.

.. list-table:: Whole design at placement
   :header-rows: 1

   * - Run
     - clk_servo WNS / TNS (ns)
     - Failing endpoints
     - clk_fabric WNS (ns)
     - Cells / area (um2)
     - Utilization
   * - 012d
     - -0.191 / -1.62
     - 37
     - +0.251
     - 77,678 / 1,481,646
     - 52.5%
   * - 014a
     - -0.273 / -3.17
     - 54
     - +0.349
     - 79,917 / 1,435,490
     - 51.2%
   * - 014b
     - -0.049 / -0.25
     - 14
     - +1.705
     - 77,793 / 1,424,010
     - 50.9%
   * - 014c
     - -0.282 / -7.71
     - 72
     - +1.493
     - 78,237 / 1,430,542
     - 51.1%
   * - 014d
     - -0.236 / -2.97
     - 31
     - +0.324
     - 78,114 / 1,436,217
     - 51.2%
   * - 014e
     - -0.043 / -0.08
     - 10
     - +0.709
     - 77,577 / 1,429,803
     - 51.1%

Placement noise is as large as the balance we are after. The filter stage,
whose RTL did not change, placed at -0.037, -0.045, -0.282, -0.236 and
-0.002 ns, and the correction stage s18 at -0.032, +0.222, +0.588, +0.813 and
+0.220 ns. The repair after
placement covers every failing endpoint but stops at 1600 moves, and a
balanced pipeline gives it more endpoints near the limit, so where its moves
end up decides much of the spread.

On 014e's placed database the fanout check (no register above 20 loads) and
the floorplan check pass, the latter with 8 scan chains of 1,496 to 1,497
flops and 5 lockup latches (11,974 flops, against about 12,970 in 012d).

Clock tree and global route of 014e
-----------------------------------

014e's placement was taken on with ``make grt FLOW_CPUS=8-11`` through the
clock tree and global routing, and ``make cts`` then wrote the clock-tree
stage report. Global routing ended with no overflow::

    Metal2          417807        194972           46.67%             0 /  0 /  0
    Metal3          697423        311324           44.64%             0 /  0 /  0

.. list-table:: Worst setup slack by stage of 014e, slow corner (ns)
   :header-rows: 1

   * - Stage of the flow
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
     - s9
     - s18
     - Spread
   * - Placement
     - -0.002
     - +0.758
     - +0.190
     - +0.078
     - -0.014
     - +0.052
     - +0.133
     - +0.021
     - +0.172
     - +0.220
     - 0.772
   * - Clock tree
     - -0.488
     - +0.547
     - +0.017
     - -0.115
     - -0.149
     - -0.125
     - -0.055
     - -0.135
     - -0.029
     - +0.035
     - 1.035
   * - Global route
     - -0.619
     - -0.023
     - -0.359
     - -0.505
     - -0.540
     - -0.737
     - -0.312
     - -0.255
     - -0.157
     - -0.424
     - 0.714

At global route clk_servo reads -0.737 ns (TNS -69.3 ns, 381 endpoints),
hold at the fast corner -0.017 ns, clk_fabric +0.345 ns, and the cells take
55.7% of the L core. The worst path is now in s6::

    -0.737  u_channel0.u_peak.u_interp.s5_quotient[1]$_DFF_PN0__clone2/Q -> u_channel0.u_framer.s6_fraction_below$_DFF_PN0_/D

The spread passes ``stage_balance.py`` at placement and at global route but
not at the clock tree, where the filter stage falls 0.5 ns and s2 stays
light. s2 is the stage that the routed check is most likely to find light,
and s6 (the last fraction pair into the fraction compare) is now deeper than
the filter.

Not done
--------

No detailed route or final database was built for the third cut, so the
stage balance has not been measured where the target applies, and the
detailed route will move every stage again. Hold at the fast corner is
-0.29 ns before the tree in every run, as in 012d, and the clock-tree stage
repairs it (+0.016 ns after the tree, -0.017 ns at global route). The sign-off
bench, coverage and mutant checks were not run in this record. They passed
later on the same RTL after main was merged (Verification, sections Mutants and
Coverage). The outline was not sized again (the cut places about 3.5% smaller than 012d and comes to 55.7%
of the L core at global route, against the 54% +- 1 asked of the final
database).

014f: the merged third cut through CI
-------------------------------------

Commit 879c16e (the third cut merged with the flow of run 013c: the 2800 um
outline, test_mode held in the flow view, SRAM captures at their pins), run
from a clean clone with ``HOME= bash .ci/run`` on seven pinned cores. ``make
test`` passed in about 25 minutes, with the sign-off CI part (lock, design,
bench, coverage, mutants), the placed checks and the early sign-off. Its
placement::

    FIGURE clk_servo_setup_wns_ns -0.047
    FIGURE clk_servo_setup_tns_ns -0.46
    FIGURE clk_fabric_setup_wns_ns -0.015
    FIGURE stage_s1_setup_wns_ns -0.040 (697 registers)
    FIGURE stage_s2_setup_wns_ns 0.362 (680 registers)
    FIGURE stage_s4_setup_wns_ns -0.024 (528 registers)
    FIGURE stage_s18_setup_wns_ns -0.034 (76 registers)
    FIGURE placed_cells 77509
    FIGURE cell_area_um2 1428831
    FIGURE utilization_l_core_pct 48.1

Every stage lies within 0.402 ns of the worst at placement (s1 -0.040 to s2
+0.362). On the 2800 um outline the cut places at 48.1%; with the 12% that
run 013c added from placement to the final database it would end near 52.6%,
so its own full pass measures the outline again.

The same check from a clean clone of commit 12b5c29 (run 013c's records,
pending list and hand-off LEF change on top of 879c16e) passed again in about
27 minutes, with the same placement.
