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
