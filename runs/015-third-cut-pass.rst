015 Full pass of the third cut on a 2760 um outline
===================================================

Run 015a takes the third pipeline cut (latency 19) through the whole flow on
an outline measured for it, with the fixes that run 013c's sign-off and DRC
called for. Runs 015b and 015c are variants started from its databases on the
spare cores and judged at global routing. 015c, with timing-driven global
placement, was far ahead there and was then taken through the whole flow and
sign-off as well. It is the pass of record (commit 3dd5ce4 holds its
settings).

Outline
-------

The third cut placed at 1,428,831 um2 on the 2800 um outline (run 014f).
Run 013c added 12.1% between placement and its final database, which predicts
about 1.60 mm2 of cells, and with the six SRAMs (0.425 mm2) 52.6% of the
2800 um L core, outside the target. The width for 54% is 2764 um. At 2760 um
the L core is 3,743,414 um2, which predicts 54.1%. The die is 2760 x 1840.86 um
with the inner corner at (1380, 922.32).

Changes from run 013c
---------------------

Each change answers a line of run 013c's sign-off or DRC:

========================================= ================================== ===========================================
013c                                      Cause                              Change (commit)
========================================= ================================== ===========================================
61 SRAM outputs over 64 fF, history       channels empty, captures up to     channel blockages removed after global
captures -0.59 ns                         287 um from their pins             placement (fc5c283)
48 SRAM inputs over slew                  hold delay cells far from the      the same, and repair_design after the
                                          pins, no repair after them         hold repair (fc5c283)
recovery -0.303 ns                        reset trees of buf_1 with slews    inner reset buffers given buf_4, the
                                          up to 1.6 ns                       bypass mux mux2_2 (fc5c283)
shift hold -0.933 ns, 69 endpoints        hold repaired in the functional    hold repaired once more in the shift view
                                          view only                          after the tree (fc5c283)
9 antenna nets after the ECO              repair to the exact ratio          diodes to a 20% margin after global
                                                                             routing (fc5c283)
ECO met 0.3 ns less than sign-off         nominal extraction                 SPEFs scaled to the corners' RC, x1.11
                                                                             slow and x0.89 fast (fc5c283)
filter stage -0.761 ns                    gated registers 0.27 ns early      clock gate balance (94e7534)
NW.b1 at channel 2's SRAM                 flipped row 2.18 um from the       rows stop 3 um from every SRAM (e202ddd)
                                          macro's n-well
========================================= ================================== ===========================================

The flow is that of commit e202ddd up to the fill, and 4c5fd27 for the ECO
(below). Each stage ran with 8 threads on cores 0 to 7.

Placement, clock tree and global route
--------------------------------------

Every read port's capture register now sits within 33 um of its SRAM pin with
no buffer between them (run 013c: up to 287 um, through wire buffers), and the
legalizer moved no cell further than 64 um (287 um). The reset trees held
1,836 cells, of which 749 inner buffers were given buf_4.

The clock gate balance found the gated registers up to 0.24 ns early
(channel 3's filter gate) and put 14 buffers ahead of the 12 gates, which left
every gated group within 53 ps of the register tree's mean. The SRAM clock
pins reach 2.75 to 2.87 ns against a register mean of 2.49 ns, so they are not
early: the tree builder balances its macro tree to the registers with delay
buffers at its root. The shift-view hold repair took the shift mode's worst
hold from -0.753 ns to +0.050 ns with the placement's parasitics::

    Shift hold before: -0.753 ns
    Shift hold after: 0.050 ns

================ ========= ========= ========= ========== ========= ========== ==============
Stage            clk_servo TNS       hold      clk_fabric cell area L core     stage spread
================ ========= ========= ========= ========== ========= ========== ==============
placement        -0.064    -0.40     -0.292    +0.244     1,433,510 49.7%      0.560
clock tree       -0.428    -16.51    +0.050    +0.177     1,597,831 54.0%      0.570
global route     -0.402    -11.73    +0.030    +0.009     1,603,369 54.2%      0.487
================ ========= ========= ========= ========== ========= ========== ==============

Times in ns, areas in um2; hold is the fast corner's, before the tree in ideal
clocks. Global routing ended with no overflow (Metal2 44.7%, Metal3 42.4% of
their resources). The antenna repair at global routing found 261 violations
and cleared them in five rounds. The extra pass at a 20% margin found none
left.

The worst path after the tree ran from a sample register clone of channel 3
into its filter's tap 0, whose partial-sum registers were placed in the upper
arm beside the peak detector while the tap's adder sat in the lower arm, 650
um away. Its last XNOR drove 192 fF (1.87 ns), and 16 single-load rebuffer
cells in a row ahead of it added 1.7 ns. Global routing's repair buffered the
long net.

Detailed route
--------------

The router finished with no violation in 22 minutes. Four antenna rounds
followed (59, 5, 1 and 1 diodes, each a new routing of about 13 minutes), and
the last check found none. The stage took 74 minutes.

ECO
---

The ECO's first attempt on 4c5fd27's predecessor stopped in repair_design,
which had been added after the hold repair::

    ECO before: setup -0.972 ns, hold -0.092 ns
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout2659/X' and net 'net2658' at grid (795600, 1141200): found route to 1 pins, expected 8

repair_design builds its trees from the stored global routes, as buffering
did on run 013c. It was taken out again (commit 4c5fd27), and the ECO was
started once more from the filled database. The -0.972 ns is read on the SPEF
scaled to the slow corner's maximum RC; run 013c's ECO read -0.735 ns on the
nominal values.

The second attempt sized 90 cells up and swapped pins on 36 (400 moves), and
inserted 93 hold buffers, most at the history SRAMs' data inputs. On its own
estimate the repair reached -0.162 ns. The repaired nets were routed again,
one antenna round added 10 diodes, and the repaired database, extracted in the
same session once written, read::

    ECO after, extracted: setup -0.796 ns, hold 0.043 ns

The worst path after the ECO runs through channel 2's ratio divider into
``s18_result``. An ``a221oi_1`` drives 70 fF (1.24 ns, 1.42 ns slew) and an
``xnor2_1`` 128 fF (1.31 ns, 1.64 ns slew) of routed wire. Neither has a
larger size in the library, and the ECO may not buffer (RSZ-0074), so the
sizing-only repair cannot reach these nets. The estimate of -0.162 ns took the
changed nets from placement, and their routes came out longer.

Final database
--------------

83,112 cells, 1,605,710 um2 without fill, which with the six SRAMs is 54.3% of
the L core (own check ``floorplan.py --final``). The lower arm holds 49.1% and
the upper arm 46.9% standard-cell density. On the flow's nominal extraction
clk_servo ends at -0.409 ns (17 endpoints), clk_fabric at +0.625 ns and fast
hold at +0.044 ns.

Sign-off
--------

``signoff run signoff/tbs.toml --record`` on the final database, all groups in
one run (the drc group with the kit's main deck only), took 25 minutes::

    FAIL  antenna      1 of 2 items passed, 367 s
    OPEN  electrical   9 of 19 items passed, 395 s
    OPEN  slack        36 of 42 items passed, 413 s
    FAIL  clocks       14 of 16 items passed, 793 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  lvs          10 of 10 items passed, 1407 s
    PASS  rtl          6 of 6 items passed, 1478 s
    FAIL  drc          3 of 4 items passed, 1525 s
    SIGNOFF FAIL tbs (not signed off): 25 passed; failed: antenna, drc, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

antenna and drc failed only on their pending rows, under which nothing failed
any more: no net breaks an antenna rule, and the kit's main deck (590 rules)
found no marker, so NW.b1 and M2.b of run 013c are gone. The rows were removed
and a row for the clock slew added. The other groups passed: lock, design,
bench, coverage (100% lines, 99.4% branches), size, structure, crossings,
placement, parasitics, corners, equiv, grid, gatesim, power (164.7 mW on the
workload), macros, exceptions, constrained, sdc, routing, ir (0.15% VDD, 0.19%
VSS), mutants (28 of 30, 20 of 20), lvs, rtl, goals and faults. The misses:

================================== ================ ================= ==========================================
Item                               013c             015a              Cause in 015a
================================== ================ ================= ==========================================
setup, func, slow                  -0.761 ns, 127   -0.826 ns, 71     weak cells on long routed nets in the
                                                                      ratio divider (above, 17 endpoints);
                                                                      channel 1's LPOS valid into its lane's
                                                                      storage (50)
recovery, func                     -0.303 ns, 48    met               reset trees
hold, shift (worst corner)         -0.933 ns, 69    -0.138 ns, 12     shift view repaired at the tree only
output hold scan_out, shift        -0.125 ns        -0.112 ns         the same
SRAM input slew                    48 pins          15 pins           the ECO's hold delay cells at A_DIN
SRAM output load                   61 pins          met               captures at the pins
capture register output load       met              30 pins, 380 fF   captures at the pins, loads far off
clock pin slew, typical            met              2 pins, 179 ps    a trunk net crossing channel 2's
                                                                      SRAM (below)
antennas                           9 nets           met               margin and rounds
DRC (main deck)                    3 markers        0                 rows 3 um from the SRAMs
================================== ================ ================= ==========================================

The two clock pins over 150 ps hang on a trunk net of the register tree
(``clknet_8_117_0_clk_servo_regs``), whose buffer the tree builder put just
below channel 2's SRAM at (954, 1455) while its five leaf buffers and one
register lie above the SRAM, 190 to 250 um away.

Own checks
----------

``make final-checks`` on the final database: floorplan (outline, notch,
keep-outs, SRAM orientation, pins, layers), utilization 54.3%, scan (8 chains
of 1,496 to 1,497 flops, 5 lockup latches, 44 synchronizer stages kept off the
chain ends), fanout (at most 20) and the scan shift simulation through every
chain passed. Stage balance failed::

    FIGURE stage_s18_setup_wns_ns -0.409
    FIGURE stage_spread_ns 0.922
    FAIL stage_balance: spread 0.922 ns against 0.8 ns (worst -0.409 ns); more than 0.8 ns above the worst: s2 +0.513, s3 +0.500, s5 +0.444, s6 +0.440, s7 +0.496, s8 +0.501, s9 +0.402

Every stage but s18 lies within 0.31 ns of the others. s18 is the ratio
divider's result, held back by the same long nets as the worst setup path.

Hand-off views
--------------

``make handoff`` wrote the GDS, the LEF (the L as an OVERLAP polygon, and no
shape in the notch by the script's check), Liberty at the slow and fast corners, each in a
session of its own, the netlist, the chain file, the SPEF and both SDC files
from this final database.

Variants
--------

015b started from 015a's placement. After the tree's setup repair it removed
every rebuffer cell with one load whose driver or load was another rebuffer
cell (26 cells), with remove_buffers, and repaired setup again with the same
settings. These lines were added to ``flow/post_cts.tcl`` in a checkout of
their own and are not committed. At global routing it read -0.473 ns
(TNS -10.13 ns) against 015a's -0.402 ns (-11.73 ns), so it went no further.

015c started from 015a's floorplan with timing-driven global placement
(``GPL_TIMING_DRIVEN = 1``, one line of ``flow/config.mk``). At global
routing it read -0.306 ns with TNS -3.72 ns, clk_fabric +1.573 ns and
1,589,322 um2 of cells (53.8%), the best of the three. Its stage spread at
global routing was 0.864 ns, because the stages other than the filter gained
more than the filter did.

015c: the pass of record
------------------------

015c was then taken through detailed routing, the ECO, the final database,
the GDS, the hand-off views, the own checks and the sign-off, on cores 8 to 14
with the same 8 threads. Compared at each stage with 015a:

=============================== ================== ==================
Stage                           015a               015c
=============================== ================== ==================
global route, clk_servo         -0.402 (-11.73)    -0.306 (-3.72)
routed, maximum RC, before ECO  -0.972 (-70.53)    -0.175
ECO after, extracted            -0.796             -0.019
final, flow's extraction        -0.409 (-3.75)     +0.078 (0)
sign-off setup, func, slow      -0.826, 71 ends    -0.037, 1 end
cells, final                    1,605,710 um2      1,591,385 um2
L core utilization              54.3%              53.9%
stage spread, routed            0.922              0.838
=============================== ================== ==================

Times in ns, TNS in parentheses. The clock gate balance put 20 buffers ahead
of the 12 gates, the reset trees held 1,865 cells (838 given buf_4), and the
shift-view repair took shift hold from -0.736 to +0.051 ns on the placed
parasitics. Detailed routing ended clean, and four antenna rounds added 56,
2, 1 and 4 diodes (77 minutes in all). The ECO sized 9 cells up, swapped pins
on 4 and inserted 5 hold buffers, and its antenna round added 5 diodes::

    ECO before: setup -0.175 ns, hold -0.118 ns
    ECO after, extracted: setup -0.019 ns, hold 0.031 ns

Its sign-off, ``signoff run signoff/tbs.toml --record`` on the final
database in one run of 25 minutes, ended::

    OPEN  electrical   11 of 19 items passed, 349 s
    OPEN  slack        35 of 42 items passed, 369 s
    OPEN  clocks       14 of 16 items passed, 591 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  lvs          10 of 10 items passed, 1278 s
    SIGNOFF OPEN tbs (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Every other group passed, among them antenna, routing, ir (0.14% on each
rail), power (160.5 mW), mutants (28 of 30, 20 of 20), equiv, gatesim and
crossings. The open items:

* Setup, functional mode, slow corner: -0.037 ns at one endpoint, channel 3's
  ``g_tap[0].two[0]`` into ``g_tap[0].s1_partial[15]``.
* Shift mode: hold -0.161 ns at the fast corner over 5 endpoints, from
  ``scan_in[2]``, ``scan_in[0]`` and one inbound FIFO word into servo-tree
  registers, and output hold of ``scan_out[4]`` -0.128 ns. The shift view is
  repaired on the placed database only.
* Electrical: 5 SRAM data inputs over the macro's 0.595 ns slew (1.022 ns)
  behind hold delay cells, and 14 history capture registers over their
  300 fF output limit (355 fF), since they now sit at the SRAM pins, away from
  their loads.
* Clocks: one pin of channel 0's framer at 163 ps of slew at the typical
  corner, on a trunk net whose buffer the tree builder put on the far side of
  channel 1's SRAM.

The own checks on the final database passed (floorplan, utilization 53.9%,
scan, fanout 20, scan shift) except stage balance::

    FIGURE stage_spread_ns 0.838
    FAIL stage_balance: spread 0.838 ns against 0.8 ns (worst +0.173 ns); more than 0.8 ns above the worst: s7 +1.011

The hand-off views were built from this final database as for 015a.

The paths that held 015a back, the ratio divider's long nets and channel 1's
LPOS valid into its lane, are not among 015c's misses. Its one setup miss is
in channel 3's filter, from a coefficient register into the last tap's
partial sum.


Outline
-------

015a's final database comes to 54.3% of the L core and 015c's to 53.9%,
both within the point that the target allows, so this is the outline to
freeze: a die bounding box of
2760 x 1840.86 um (5,080,774 um2, sign-off's ``die_area_um2`` 5.0808e6), the
notch from (1380, 922.32), an L die area of 3,813,188 um2 and an L core area
of 3,743,414 um2.

What comes next
---------------

* The last setup endpoint of 015c, and its stage spread (s7 is 0.84 ns
  lighter than the filter stage).
* An ECO that can buffer: the stored global routes stop the resizer's
  buffering (RSZ-0074), so its buffering has to work from placement trees,
  with the global route rebuilt for the changed nets.
* The shift view's hold repaired on the routed database as well, and the
  ECO's hold repair kept from driving SRAM inputs through delay cells.
* Buffers behind the history capture registers, whose outputs now cross
  the channel to their loads.
* The SRAM clock pins early on the tree, which the tree builder's macro tree
  does not give (2.75 to 2.87 ns against a register mean of 2.49 ns), and
  trunk buffers kept on the side of an SRAM where their loads are.
