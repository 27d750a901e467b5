016 SRAM clock pins early, clock buffers beside their sinks, shift-view ECO
===========================================================================

Run 016 takes the design of run 015c (third pipeline cut, 2760 um outline,
timing-driven placement) through the whole flow again with the fixes that
015c's sign-off called for, and with the SRAM clock pins taken early on the
tree as the plan asks. Run 016a has the flow of commit 4e9fc15 with the ECO
margin of 5d37241; 016b starts from 016a's placement and adds the clock
buffer move after the tree (flow/clock_sides.tcl). Both ran the ECO a second
time (016a2, 016b2) once the sign-off of the first had shown the load misses.
Each ran with 8 threads (016a, cores 0 to 7) or 7 (016b, cores 8 to 14).

Changes from run 015c
---------------------

========================================= ================================== ===========================================
015c                                      Cause                              Change (commit)
========================================= ================================== ===========================================
SRAM clock pins (final database) 0.01 ns  the tree builder balances its      each pin moved up its branch to the net
before to 0.24 ns after the register      macro tree to the registers with   that brings it 0.8 ns early through one
mean; read path the worst after the       chains of delay buffers            buffer at the pin; unloaded buffers
tree (-0.191 ns), 771 hold buffers                                           removed (flow/sram_early.tcl, 4e9fc15)
mostly at SRAM inputs
shift hold -0.161 ns, scan_out output     shift view repaired on the placed  a shift-view hold round on the routed
hold -0.128 ns                            database only                      database after the functional one
                                                                             (4e9fc15)
14 capture outputs at 355 fF              repair_design met 300 fF on        CAP_MARGIN and SLEW_MARGIN 20% (4e9fc15);
                                          estimates                          see also the ECO's load step below
stage spread 0.838 ns (s1 +0.173)         filter stage the lightest          setup margin 0.2 ns after the tree
                                                                             (4e9fc15) and in the ECO (5d37241)
clock pin at 163 ps (typical)             trunk buffer on the far side of    clock buffers whose net crosses an SRAM
                                          an SRAM from its sinks             moved to their sinks' centroid (016b)
========================================= ================================== ===========================================

The SRAM step was tried first on run 015c's clock-tree database in a session
of its own: the pins went from 0.76 to 0.95 ns behind the target (0.8 ns
before the register mean) to 0.79 to 0.85 ns before the mean. Its first form
used insert_buffer, which stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` after the pin had been moved by odb; the buffer is now made
and connected by odb as well.
The shift-view ECO round was tried on run 015c's routed database: shift hold
-0.158 ns before, +0.037 ns after, extracted, in 22 minutes.

Placement, clock tree and global route
--------------------------------------

The repair margins changed the placement slightly (1,433,104 um2 against
015c's 1,433,510). On 016a's tree the SRAM step moved the six pins (two of
them twice) and removed 20 buffers::

    TBS: SRAM clock u_channel0.u_history.u_ram.u_sram 0.748 ns before the register mean
    TBS: SRAM clock u_channel1.u_history.u_ram.u_sram 0.756 ns before the register mean
    TBS: SRAM clock u_channel2.u_history.u_ram.u_sram 0.818 ns before the register mean
    TBS: SRAM clock u_channel3.u_history.u_ram.u_sram 0.810 ns before the register mean
    TBS: SRAM clock u_shape_lib.u_shape_hi.u_sram 0.762 ns before the register mean
    TBS: SRAM clock u_shape_lib.u_shape_lo.u_sram 0.858 ns before the register mean
    TBS: 8 SRAM clock pins moved up the tree, 20 buffers left without a load removed

The tree's hold repair then inserted 330 buffers (015c: 771), the worst
hold before it was -0.178 ns at a shape SRAM input (015c: -0.833 ns), and the
setup repair ended at -0.071 ns (015c: -0.191 ns at a read capture). On
016b's tree the clock buffer step moved 58 buffers and kept 14 whose sinks'
centroid lies on an SRAM; the SRAM pins came 0.83 to 0.90 ns early.

================ ========= ======= ========= ========== ========= ======= ==============
Stage (run)      clk_servo TNS     hold      clk_fabric cell area L core  stage spread
================ ========= ======= ========= ========== ========= ======= ==============
placement (a)    +0.044    0.00    -0.293    +1.933     1,433,104 49.6%   1.201
clock tree (a)   -0.073    -0.50   +0.051    +1.863     1,582,737 53.6%   1.111
clock tree (b)   -0.074    -0.51   +0.050    +1.863     1,582,589 53.6%   1.112
global route (a) -0.244    -2.01   +0.050    +1.470     1,586,691 53.7%   0.762
global route (b) -0.251    -2.11   +0.049    +1.414     1,586,236 53.7%   0.762
================ ========= ======= ========= ========== ========= ======= ==============

Times in ns, areas in um2, from the stage reports (``make place cts grt``);
hold is the fast corner's, ideal clocks at placement. Global routing ended
with no overflow (Metal2 43.6%, Metal3 41.5%) and no antenna violation.
015c at global route: -0.306 ns, TNS -3.72.

Detailed route, ECO and final database
--------------------------------------

016a's detailed route took 40 minutes with one antenna round (015c: 74
minutes with four). The ECO, functional round then shift round::

    ECO func before: setup -0.081 ns, hold -0.002 ns
    ECO func after, extracted: setup 0.069 ns, hold 0.003 ns
    ECO shift before: setup 16.674 ns, hold -0.170 ns
    ECO shift after, extracted: setup 16.676 ns, hold 0.051 ns

and 016b's::

    ECO func before: setup -0.259 ns, hold -0.022 ns
    ECO func after, extracted: setup -0.037 ns, hold 0.043 ns
    ECO shift before: setup 16.378 ns, hold -0.172 ns
    ECO shift after, extracted: setup 16.380 ns, hold 0.033 ns

016b's functional repair sized 5 cells and swapped pins on 4, which its
estimate put at +0.221 ns; the routed and extracted result was -0.037 ns.

Final databases on the flow's nominal extraction: 016a +0.361 ns setup,
+0.047 ns fast hold, 82,158 cells, 1,588,391 um2, 53.8% of the L core, stage
spread 0.672 ns; 016b +0.268 ns, +0.027 ns, 82,124 cells, 1,587,894 um2,
53.8%, stage spread within the target.

Sign-off of 016a and 016b
-------------------------

``signoff run signoff/tbs.toml --record`` on 016a's final database, all
groups, took 21 minutes::

    OPEN  electrical   17 of 19 items passed, 290 s
    FAIL  slack        42 of 43 items passed, 303 s
    OPEN  clocks       14 of 16 items passed, 509 s
    PASS  lvs          10 of 10 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1235 s
    SIGNOFF FAIL tbs (not signed off): 27 passed; failed: slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, record

slack failed only on its pending row, under which nothing failed: setup
+0.046 ns and hold +0.046 ns at every corner in both modes. The misses:

- electrical: 9 drivers over 300 fF at the slow corner (up to 321.2 fF,
  ``u_channel3.u_history.sram_address[4]``), SRAM address and history capture
  registers by their SRAMs and one shape payload register;
- clocks: 2 register clock pins over 150 ps at the typical corner (212.84 ps,
  ``u_channel0.u_history.read_capture[23]``). Their net,
  ``clknet_8_168_0_clk_servo_regs``, is driven from (2419.7, 381.8), just above
  channel 1's SRAM, and its seven sinks lie in the channel below it
  (y 136 to 204 um): the geometry of 015c's miss.

``signoff run --only clocks,slack,electrical`` on 016b's final database:
clocks passed (every clock pin within 150 ps; only the stale pending row
failed), setup missed by 0.060 ns at 4 endpoints (channel 0's ratio divider,
``s9_state[67]`` into ``s18_result[10]``), and 8 drivers were over 300 fF (up
to 352.7 fF).

Own checks on 016a (``make final-checks``): floorplan, notch, keep-outs,
SRAM orientation, pins, layers, utilization 53.8%, scan (8 chains of 1,496 to
1,497 flops, 5 lockup latches), fanout 20, scan shift through every chain and
stage balance (spread 0.672 ns, s18 +0.361 to s7 +1.033) passed.

The ECO's load step
-------------------

The load misses are drive-1 registers whose routed nets, at maximum RC, came
out above what the estimates showed. The functional ECO round now lists, on
the extracted parasitics, every driver with the 300 fF limit (drive 1, and
``sg13g2_nor2_2``) that carries more than 90% of it, and gives it the next
size of its kind before the timing repair. On 016a's routed database it found
20 registers (0.27 to 0.32 pF) and gave each ``sg13g2_sdfrbpq_2`` (600 fF);
no driver was left over its limit.

The functional round's first form replaced the cells after the resizer had
read the parasitics, and its repair stopped at once in both runs::

    [ERROR EST-0104] inconsistent parasitics state

The resizer's parasitics are now made again after the replacement (commit
e9238ab). A standalone session on 016a's routed database then replaced the
20 registers and repaired setup without the error.

Second ECO (016a2, 016b2)
-------------------------

Both runs took the ECO again from their filled databases, with the load step;
016b2 also with the ECO's setup margin at 0.4 ns (commit e9991b5), since
016b's estimate had been 0.26 ns better than its routed result::

    016a2  ECO: 20 drivers over 90% of a 300 fF load limit
           ECO func before: setup -0.081 ns, hold -0.002 ns
           (5 cells sized, 3 pin swaps, 36 hold buffers)
           ECO func after, extracted: setup 0.069 ns, hold 0.035 ns
           ECO shift before: setup 16.676 ns, hold -0.170 ns
           (32 hold buffers)
           ECO shift after, extracted: setup 16.678 ns, hold 0.051 ns

    016b2  ECO: 17 drivers over 90% of a 300 fF load limit
           ECO func before: setup -0.259 ns, hold -0.022 ns
           (34 cells sized, 38 pin swaps, 7 hold buffers)
           ECO func after, extracted: setup 0.243 ns, hold 0.043 ns
           ECO shift before: setup 16.378 ns, hold -0.173 ns
           (54 hold buffers)
           ECO shift after, extracted: setup 16.380 ns, hold 0.033 ns

016b2's repair read +0.332 ns on its estimate, with 19 endpoints left under
the 0.4 ns margin. Each round took one antenna repair, after the shift round
(4 nets). Final databases on the flow's nominal extraction:

========== ========= ========= ========== ======= ========= ======= ========
Run        clk_servo fast hold clk_fabric cells   cell area L core  stages
========== ========= ========= ========== ======= ========= ======= ========
016a2      +0.361    +0.046    +1.657     82,156  1,588,416 53.8%   0.672
016b2      +0.399    +0.028    +1.779     82,124  1,588,015 53.8%   0.586
========== ========= ========= ========== ======= ========= ======= ========

Stages is the spread of the internal stages' worst setup slack (s1 to s18);
016b2's runs from s1 +0.399 ns to s7 +0.985 ns. The SRAM clock pins of 016b2
lead the register mean by 0.81 to 1.01 ns in the final database.

016b2 is the pass of record: its flow is that of commit e9991b5.

``signoff run --only slack,clocks,electrical`` on 016b2 first: every item
passed, and only the pending rows under which nothing failed any more
(``tbs:slack``, ``tbs:electrical``, ``tbs:clocks``) failed. Setup +0.223 ns,
hold +0.030 ns. The rows were removed, and ``stage_balance`` with them, so
that signoff/pending is empty.

Sign-off of 016b2
-----------------

``signoff run signoff/tbs.toml --record`` on 016b2's final database, all
groups in one run (the drc group with the kit's main deck only), took 23
minutes::

    PASS  electrical   19 of 19 items passed, 340 s
    PASS  slack        42 of 42 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 576 s
    PASS  routing      6 of 6 items passed, 737 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  lvs          10 of 10 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1364 s
    SIGNOFF PASS tbs: 30 passed; not applicable: frozen, rebuilt, levels, record

Every group passed: lock, design, bench, coverage (100% lines, 99.4%
branches), size (63,971 logic cells), structure, crossings, placement,
mutants (28 of 30, 20 of 20), antenna, gatesim, grid, parasitics,
electrical, slack, macros, corners, power (161.0 mW on the workload),
exceptions, clocks, constrained, sdc, equiv, routing, ir (0.11% VDD, 0.13%
VSS), rtl, lvs, drc (590 rules, no marker), goals and faults. Figures:

================================ ==================
Figure                           016b2
================================ ==================
setup, slow, maximum RC          +0.223 ns (func)
setup, shift mode                +16.38 ns
hold, fast, func / shift         +0.030 / +0.030 ns
hold, slow and typical           +0.099 / +0.055 ns
clock pin slew, typical          140.9 ps at most
clock latency, clk_servo, slow   2.43 ns
clock skew (sign-off figure)     0.41 ns
port skew                        0.23 ns
placed cells                     82,124
wire length                      4.46 m
================================ ==================

Own checks on 016b2 (``make final-checks``): floorplan (outline, notch,
keep-outs, SRAM orientation, pins, layers), utilization 53.8%, scan (8
chains of 1,496 to 1,497 flops, 5 lockup latches, 44 synchronizer stages
kept off the chain ends), fanout (at most 20), the scan shift simulation
through every chain and stage balance (spread 0.586 ns) passed.

The hand-off views (``make handoff``) were built from 016b2's final
database: GDS, LEF with the L outline, Liberty at the slow and fast corners
(each in its own session), netlist, scan chains, SPEF, and the SDC of both
modes.

The make that built the hand-off views was started at the same moment as the
one for the own checks, in the same work area. Both rewrote the stage stamps
as they read the rules, and one rewrote the routing stamp (unchanged
content) after the other had compared it, which made the global route look
out of date: the hand-off make started global routing again and was stopped
within five minutes, before it wrote a database. Only the log of 016b's
global route (``5_1_grt.log``) was overwritten; its stage report stands. The
stamp was given back its earlier time, and each make now writes a temporary
file of its own (flow/rules.mk).
