011 First pass through the clock tree and global routing
========================================================

The first attempt at the full pass, on run 010's floorplan (2600 um die,
pairs against the die edges, 100 um channels). It was built in steps from three
commits, each named below, and stopped in global routing.

Synthesis and placement
-----------------------

Commit 9b6f8fb. The ratio divider's step had placed as a chain of some thirty
NAND gates. Yosys's own ABC pass, which ``synth`` runs ahead of the flow's,
flattens the Kogge-Stone carry trees. On the divider alone, synthesized as the
flow does and timed at the slow corner without wires, the step took 4.73 ns
with that pass and 4.12 ns without it (``SYNTH_ARGS = -noabc``), for 14% more
area. The whole design then placed as follows (``3_place_tbs.rpt``)::

    FIGURE clk_servo_setup_wns_ns -2.392
    FIGURE clk_servo_setup_tns_ns -942.44
    FIGURE clk_fabric_setup_wns_ns 1.347
    FIGURE placed_cells 82371
    FIGURE utilization_l_core_pct 54.2

.. list-table::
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
   * - Run 010 (ns)
     - -1.632
     - -1.475
     - -1.597
     - -1.174
     - -1.785
     - -1.719
     - +0.489
     - -2.387
     - -2.841
   * - Run 011 (ns)
     - -1.418
     - -1.848
     - -1.371
     - -1.305
     - -1.073
     - -2.392
     - +1.378
     - -1.319
     - -1.948

The placed paths showed where the rest goes: minimum-size gates driving long
nets, and the fanout trees of ``sg13g2_buf_1`` that repair_design builds. The
one setup repair after placement (ten passes on the worst path) resized 555
cells. A trial on the same database with repair over every failing endpoint
took the worst slack to -1.23 ns after about 770 moves and to -1.20 ns after
1,210, so both the placement and the clock-tree repair now stop at 800 moves
(commits c3cf24f and cd09263).

Clock tree
----------

Commit c3cf24f: clusters of 8, buffers 100 um apart, the functional SDC sourced
again on the built tree, then setup repair (800 moves) and hold repair with a
margin of 50 ps. Hold repair started from -1.084 ns at an SRAM data input
(``u_channel3.u_history.u_ram.u_sram/A_DIN[0]``), the SRAM input hold that the
plan warns of, and inserted 793 buffers. The clock-tree report
(``4_cts_tbs.rpt``, functional constraints, test pins held)::

    FIGURE clk_servo_setup_wns_ns -1.981
    FIGURE clk_servo_setup_tns_ns -971.75
    FIGURE clk_servo_hold_wns_fast_ns 0.000
    FIGURE clk_fabric_setup_wns_ns 1.242
    FIGURE clk_servo_mean_arrival_ns 2.351
    FIGURE sram_clock_lead_ns_u_channel0_u_history_u_ram_u_sram 0.091
    FIGURE sram_clock_lead_ns_u_shape_lib_u_shape_lo_u_sram 0.261
    FIGURE cell_area_um2 1522987
    FIGURE utilization_l_core_pct 58.7

The stock tree takes the SRAM clock pins only 0.08 to 0.27 ns ahead of the mean
register arrival, so the hold buffers at the SRAM inputs stay.

Global routing
--------------

Commit a2a37b5's reserves (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left the
global route with overflow after 30 iterations, and it stopped::

    Metal2          263452        156446           59.38%             1 /  5 / 3275
    Metal3          460764        292417           63.46%             6 /  1 / 2992
    Metal4          650907        177401           27.25%             1 /  3 / 3139
    Metal5          752532        211896           28.16%             6 /  0 / 549
    [ERROR GRT-0116] Global routing finished with congestion.

91% of the overflow lay in gcells of no capacity: over the SRAMs (vertical
runs, which no layer above an SRAM can carry) and in the notch. Each pair stood
against the die edge or the notch, so its channel opened at one end only, and
the 29 nets that crossed the notch all belonged to the north pair, whose
channel ended at the notch. With less reserve on Metal2 and Metal3 (0.5, 0.3)
and congestion allowed (commit e5b63ca) the overflow fell to 4,753, but the
incremental global route after repair_design had not finished after 35 minutes on
one thread, and the run was stopped there.

The floorplan now stands each pair 60 um from the edge at the closed end of its
channel and widens the channels to 120 um (commit 35decfb), and the outline is
sized from this run's area (commit 8c2bc6e): 1,522,987 um2 of cells after the
tree, 1% more for the repair after global routing, and the SRAMs, over 54% of
the L core, give a die 2720 um wide.
