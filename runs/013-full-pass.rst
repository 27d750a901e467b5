013 Full pass of the second cut on a re-sized outline
=====================================================

The second cut (latency 24) placed 6% larger than the RTL of run 011, so the
2720 um outline of run 012 could not hold it at 54% once the clock tree and
repair were in. Run 012a had added 11% of cell area between placement and the
clock tree (1,379,071 to 1,534,984 um2). On the present RTL's placed area of
1,481,646 um2 (run 012d) that predicts about 1.62 to 1.65 mm2 after the tree,
or 56 to 57% of the old L core. Two widths that bracket 54% for that range,
2760 and 2800 um, were started side by side from one synthesis, each on seven
pinned cores with eight threads.

013a: width 2760, stopped by the power grid
-------------------------------------------

The floorplan stage stopped in pdngen::

    [WARNING PDN-0178] Remaining channel (1314.2400, 1466.4200) - (1372.3200, 1595.3800) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (1314.2400, 1708.3400) - (1372.3200, 1833.5200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The strip between the channel 2 and 3 history pair and the notch was 58 um
wide, and at this width no VDD strap of TopMetal1 (75.6 um pitch) fell inside
it, so its rails had no way up. At 2720 and 2800 um both supplies land in the
strip by chance. ``flow/floorplan.py`` now reads the TopMetal1 strap pattern
from ``flow/pdn.tcl`` and widens a pair's gap, a site at a time, until the
strip to the closing edge holds a strap of each supply (commit a2e4bd4). At
2760 um that moves the pair 9.1 um west; the other pairs and widths are
unchanged. The 2760 um run was not started again, because 013b's clock tree
measured the area first.

013b: width 2800
----------------

Commit fb40b9f with the width set to 2800 um (013a was the same commit at 2760 um). The clock tree brought the cells
to 1,652,323 um2, which with the six SRAMs is 54.0% of the L core
(3,850,589 um2). The outline is therefore 2800 um wide from here on.

Placement met the period within 0.17 ns, but the tree stage ended at
-0.525 ns with 260 failing endpoints, far more than the tree's skew explains.
The repair after the tree reads the flow's view of the SDC, with both test
pins free. Its endpoints after the tree, sorted by kind::

    RESET_B from the reset synchronizer or port   5,702   worst -0.621
    RESET_B from test_mode                          152   worst -0.605
    SCE from scan_enable                            139   worst -0.279
    D                                               260   worst -0.525

In the functional mode the same recovery paths have +3.04 ns. With test_mode
free, the reset bypass times the reset port through the whole reset tree on
the 7.14 ns period, a path that only the 40 ns shift mode has, and the
bounded repair spent its moves on it. The flow view now holds test_mode at 0
and leaves only scan_enable free for the shift paths' hold repair
(commit a2e4bd4).

Of the 260 functional endpoints, 111 were history read captures::

    u_channel1.u_history.u_ram.u_sram/A_CLK         2.758
    u_channel1.u_history.u_ram.u_sram/A_DOUT[46]    5.685   8.442
    wire10161/X (sg13g2_buf_4)                      0.290   8.733
    wire10160/X (sg13g2_buf_4)                      0.256   8.989
    wire10159/X (sg13g2_buf_4)                      0.322   9.310
    u_channel1.u_history.read_capture[46]/D                 9.390
    slack (VIOLATED)                                        -0.465

Global placement, which is not timing driven here, had left the capture
registers three wire buffers from the macro, where the floorplan wants them
in the pair's channel next to the pins. ``flow/place_captures.tcl`` now moves
every register that takes an SRAM output directly to its pin, after global
placement and before the chains are stitched (commit 33eb4de, 246 registers).

013b went on through global routing on its own flow as the fallback branch,
with no overflow (Metal2 44.9%, Metal3 42.5%).

013c: test_mode held and captures at the pins
---------------------------------------------

Commit 33eb4de, built with ``make`` from synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - clk_servo WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold, fast (ns)
     - Cells / area (um2)
     - Utilization
   * - 013b
     - Placement
     - -0.173
     - -1.70
     - 40
     - -0.282
     - 77,870 / 1,483,889
     - 49.6%
   * - 013b
     - Clock tree
     - -0.525
     - -48.48
     - 260
     - +0.034
     - 82,836 / 1,652,323
     - 54.0%
   * - 013b
     - Global route
     - -0.760
     - -66.79
     - 323
     - -0.010
     - 83,609 / 1,663,669
     - 54.2%
   * - 013c
     - Placement
     - -0.017
     - -0.05
     - 5
     - -0.270
     - 77,523 / 1,479,928
     - 49.5%
   * - 013c
     - Clock tree
     - -0.372
     - -10.67
     - 111
     - +0.041
     - 82,474 / 1,646,806
     - 53.8%
   * - 013c
     - Global route
     - -0.713
     - -15.58
     - 81
     - -0.005
     - 83,301 / 1,657,035
     - 54.1%

Slacks are those of ``stage_report.tcl`` in the functional mode (test pins
held), at the slow corner with placement or global-route parasitics. Global
routing of 013c ended with no overflow::

    Metal2          444369        198168           44.60%             0 /  0 /  0
    Metal3          745000        318748           42.78%             0 /  0 /  0
    Metal4          767811         92883           12.10%             0 /  0 /  0
    Metal5          887966         88415            9.96%             0 /  0 /  0

What is left at global route is the filter stage (s1, -0.713 ns, the sample
broadcast from the input register after the tree's skew) and the quotient
correction (s23, -0.354 ns).

Detailed routing
----------------

Both branches routed to no violation on eight threads in about 35 minutes
(013c: 0 after its sixth iteration). The antenna rounds after routing differ:
013b needed five rounds (13, 8, 5, 4 and 2 violations, 98 diodes) and ended
with 2 violations on 2 nets, while 013c ended clean after two rounds (7
violations and 10 diodes, then 1 and 2).

Routed-database ECO
-------------------

The ECO stage (``flow/eco.tcl``) reads the routed database, times it on
extracted parasitics, repairs setup and hold, and routes the changed nets
again. Its first two versions failed on 013c:

* ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_139151_/Y' and net '_064313_' ...: found route to 1 pins, expected 2``.
  Buffering moves build their trees from the global routes that the routed
  database keeps, and those miss pins on some nets. Setup is now repaired by
  sizing and pin swaps only, and nets that change are estimated from
  placement.
* ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 806.4)
  end=(0.96, 806.82), layer Metal3 on net fab_out_data[4]``, on wires at port
  and SRAM pins. Extraction in the same session had rewritten the router's
  patches. Extraction now runs in a session of its own
  (``flow/eco_extract.tcl``) and the ECO reads its SPEF.

On 013c the sizing repair took the extracted worst slack from -0.735 to
-0.453 ns (47 to 19 endpoints under the 0.05 ns margin) with 55 resized cells
and 23 pin swaps, and 6 hold buffers cleared the 21 hold endpoints (-0.055
ns). What sizing cannot reach is the history read of channel 2::

    final |  0 |  55 |  0 |  0 |  23 | +0.0% | -0.453 | -46.3 | -2.2 | 19 | u_channel2.u_history.read_capture[21]/D

Five antenna rounds followed the ECO's route (28, 14, 9, 10 and 6
violations, 117 diodes), and 9 nets were left.

Final database and own checks
-----------------------------

``make final`` then filled the design, wrote the final database and streamed
the GDS with the SRAM layout merged. The stage report on the final database
(extracted with the flow's rules)::

    FIGURE clk_servo_setup_wns_ns -0.483
    FIGURE clk_servo_setup_tns_ns -2.99
    FIGURE clk_servo_hold_wns_fast_ns 0.039
    FIGURE clk_fabric_setup_wns_ns 0.474
    FIGURE placed_cells 83527
    FIGURE cell_area_um2 1659033
    FIGURE utilization_l_core_pct 54.1

``make final-checks`` on that database::

    FAIL stage_balance: spread 4.043 ns against 0.8 ns (worst -0.431 ns)
    PASS utilization: 54.1% of the L core area (1659033 um2 of cells without fill, decap or taps, 425099 um2 of SRAM)
    PASS notch: no cell, pin, wire or grid shape in the notch
    PASS scan: 8 chains of 1621 to 1622 flops, 4 lockup latches, 44 synchronizer stages kept out
    PASS fanout: no register drives more than 20 loads
    PASS scan_shift: every chain shifts its stream with a latency of its length

The outline of the second cut is therefore right: a die bounding box of
2799.84 x 1867.32 um (5,228,197 um2), an L die area of 3,921,372 um2 and an L
core area of 3,850,589 um2. It is not frozen, because the third cut places
3.5% smaller.

``make handoff`` built every view from this database. Its first attempt
failed the LEF's own check, because ``write_abstract_lef
-bloat_occupied_layers`` covers each layer with the die's bounding box::

    shape in the notch: RECT  0 0 2799.84 1867.32 ;
    FAIL handoff_lef: 11 shapes reach into the notch

``flow/handoff_lef.py`` now replaces each such rectangle by the two arms of
the L (commit d549135), and the second attempt wrote the GDS, the LEF with
the L as an OVERLAP polygon, Liberty at the slow and fast corners (one corner
a session), the netlist, the chain file, the SPEF and both SDC files.

Sign-off
--------

``signoff run signoff/tbs.toml`` in two parts from a checkout of commit
921f509 with the pending list of that moment: every check but drc with
``--record``, and drc on its own. The first part ended::

    OPEN  antenna      0 of 1 items passed, 319 s
    PASS  gatesim      24 of 24 items passed, 432 s
    OPEN  electrical   9 of 19 items passed, 449 s
    OPEN  slack        32 of 42 items passed, 482 s
    PASS  power        4 of 4 items passed, 615 s
    PASS  equiv        6 of 6 items passed, 665 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  ir           2 of 2 items passed, 836 s
    PASS  rtl          6 of 6 items passed, 1329 s
    PASS  lvs          10 of 10 items passed, 1348 s
    SIGNOFF PARTIAL tbs (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, record; not run: drc

Every other group passed as well (lock, design, bench, size, structure,
coverage, crossings, placement, mutants with 27 of 30 and 20 of 20, grid,
parasitics, corners, macros, exceptions, constrained, clocks, sdc, goals,
faults). Static drop is 0.14% on VDD and 0.44% on VSS at 174 mW. The open
items:

* Setup, functional mode, slow corner: -0.761 ns over 127 endpoints (TNS
  -21.2 ns), worst from ``u_channel3.s0_sample[5]`` (a clone) into the filter
  tap ``g_tap[5].s1_partial[14]``, and -0.113 ns on clk_fabric from the
  response lane's read pointer into the output register. The flow's nominal
  extraction read -0.483 ns; sign-off's slow corner takes the capacitance 12%
  higher.
* Recovery, functional mode: -0.303 ns at 48 endpoints of the servo reset
  from ``u_reset_servo.stage2``, which had +3.0 ns after run 013b's tree.
* Shift mode: hold -0.933 ns (slow) at 69 endpoints, from fabric-tree flops
  and the scan inputs into servo-tree flops. In shift mode both clocks are one
  scan clock, and the servo tree is about 1.4 ns longer than the fabric tree;
  the flow repairs hold only in its functional view. Output hold of
  ``scan_out[4]`` -0.125 ns and removal at ``rst_servo_n`` -0.025 ns.
* Electrical: 48 SRAM input pins over the macro's 0.595 ns slew (worst
  ``A_DIN[34]`` of channel 2's history, 1.111 ns) behind hold delay cells, and
  61 SRAM outputs over 64 fF (197 fF). No repair_design runs after the hold
  repair.
* Antennas: 9 nets left by the ECO's five rounds (worst ratio 354.6).

The drc part (the kit's decks on the 121 MB GDS) ran the extra rule decks
first. Three of them passed (``LU.a`` and the others, 0 markers each, 20 to 50
minutes apiece), two were still running after an hour, and the part was
stopped without a result.

DRC with the main deck
----------------------

Sign-off's ``decks.extra_rules = false`` leaves the extra decks out, as a
release of over 10,000 cells does (commit fc5c283). On 013c's GDS the main
deck then finished in 30 minutes::

    OPEN  drc          3 of 5 items passed, 1790 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1862.88, 671.11) in tbs_top
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1331.32, 1620.45) in tbs_top, (736.92, 1620.45) in tbs_top

* ``NW.b1``: the SRAM's n-well runs along its whole pin edge and 0.225 um past
  it, and a cell's n-well reaches 0.39 um past its row. Channel 2's SRAM is
  mirrored, so its pin edge is on top, and the first row above it was a
  flipped (MX) row, with its n-well at the bottom: 1.565 um of p-well against
  1.8. Only the two ends of that row held cells, because the channel above the
  SRAM was empty (below). Rows now stop 3 um from every SRAM edge
  (``row_halo`` in ``flow/floorplan.toml``, commit e202ddd), which leaves at
  least 2.39 um.
* ``M2.b``: two Metal2 corners 0.205 um apart diagonally beside a ``nor2_1``
  in the lower arm, which the detailed router did not count. It is a single
  marker of the router's, and the next pass shows whether it recurs.

Empty SRAM channels
-------------------

The 61 SRAM outputs over their load limit and the -0.59 ns of the history read
captures had one cause. The floorplan puts a partial blockage (30%) over each
pair's channel, so that global placement leaves room there for the capture
registers, hold buffers and ties. Global placement and legalization treated it
as a full blockage: the channels of 013c held no cell at all, and when the
capture registers were moved to their pins after global placement, the
legalizer took them out of the pair, up to 287 um away::

    u_channel0.u_history.read_capture[24]   pin at (2462.7, 126.2)   placed at (2454.2, 378.0)

The channel blockages are now removed right after global placement (commit
fc5c283). In the next pass every read port's register sits within 33 um of its
pin, with no buffer between them.

What comes next
---------------

* The third cut's full pass on an outline measured for it.
* A repair_design after the hold repair, so that hold delay cells do not
  drive SRAM pins beyond their slew, and the SRAM clock pins taken early on
  the tree for the read paths.
* Shift-mode hold: scan ports constrained against the clock of the flop that
  each reaches, and a hold repair in the shift view.
* Antenna repair with margin at global routing, so that the ECO's rounds
  start from fewer violations.
