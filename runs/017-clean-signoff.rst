017 One clean make signoff, and the margins taken to their causes
=================================================================

Run 016b2 passed sign-off, but it was put together from pieces: 016a's
placement, the clock buffer move applied to it afterwards, a detailed route
at 7 threads and a second ECO taken from the filled database. Run 017 is one
``make signoff`` from a clean clone of commit fb7ea74 (the flow of e9991b5
with the locked limits of the RTL freeze) in an empty build folder, at the
flow's pinned 8 threads on cores 0 to 7. Run 018 is the same from a clean
clone of commit 4430f4c, which carries the fixes below, at 8 threads on
cores 8 to 14 while 017 was still running.

Run 017
-------

``make signoff`` ran for 153 minutes (cores 0 to 7, 8 threads): synthesis 3,
floorplan 2, placement 13, clock tree 8, global route 14, detailed route 36,
the two ECO rounds 37 (with their extractions and routes), final database 8,
the sign-off command 26 and the own checks 8. The sign-off ended::

    SIGNOFF PASS tbs: 31 passed; not applicable: frozen, rebuilt, levels

and every own check passed (stage balance, floorplan and outline, utilization
53.8%, notch, keep-outs, pins, scan chains, layers, fanout 20, scan shift
through the 8 chains with no error).

Every step reproduced run 016b2: 3,839 buffers in placement's repair, the same
tree moves, 170 endpoints at -0.822 ns before the repair after global routing
and 25 at -0.251 ns after it, the ECO's -0.259 to +0.243 ns (functional) and
hold -0.173 to +0.033 ns (shift), and at sign-off the same 82,124 cells,
+0.222572 ns of setup and +0.030345 ns of hold. 016b2 is therefore a rebuild of
the committed flow at 8 threads, and 017 is the pass of record of commit
fb7ea74 (flow of e9991b5). Its ECO, estimated against extracted:

=========== ========================== ==========================
ECO round   estimated after repair     extracted after routing
=========== ========================== ==========================
functional  not printed by this flow   setup +0.243, hold +0.043
shift       not printed by this flow   hold +0.033
=========== ========================== ==========================

016b's round at a 0.2 ns margin, the only one whose estimate was read, gave
+0.221 ns estimated against -0.037 ns extracted.

========================================== ================
Sign-off figure (run 017)                  Value
========================================== ================
setup, slow corner at maximum RC           +0.223 ns
setup, shift mode                          +16.379 ns
hold, fast corner (both modes)             +0.030 ns
hold, slow / typical                       +0.099 / +0.055 ns
clock pin slew, typical                    140.9 ps
clock latency (servo, slow), skew          2.428 ns, 0.407 ns
port skew                                  0.227 ns
power (workload)                           161.0 mW
IR drop                                    0.13% (1.61 mV)
cells, area                                82,124, 1,588,015 um2
logic cells (size check)                   63,971
stage spread (own check)                   0.586 ns (s1 +0.399, s7 +0.985)
========================================== ================

Why setup closed late
---------------------

We read run 016b's databases (build copies, 8 threads or fewer) and timed
the same paths with the three parasitic models that the flow meets: the
placement estimate, the global-route estimate, and the extraction of the
routed database scaled to sign-off's maximum RC.

================================================== =========== ============ =======================
Endpoint (016b)                                    placement   global route extracted, max RC
================================================== =========== ============ =======================
``u_channel0.u_filter.g_tap[2].s1_partial[15]``    +0.265      -0.251       not among the worst 15
``u_registers.channel_pick[8]``                    +0.455      +0.121       -0.259
``u_channel0.u_ratio.s18_result[10]``              +0.413      +0.056       -0.103
================================================== =========== ============ =======================

* The global-route estimate is pessimistic on short nets. Over a sample of
  78,344 signal nets its wire capacitance was 1.96 times the placement
  estimate on nets under 5 fF and 0.97 times on nets over 50 fF, while the
  routed extraction at nominal RC was 0.92 to 1.02 times the placement
  estimate in every size class. On the filter path above every gate was 5 to 10% slower on the
  global-route estimate, 0.57 ns over the path. Global routing therefore
  showed the filter stage failing and the repair after it chased those
  paths.
* The real misses were long nets driven by small cells, which placement
  underestimates and sign-off's maximum RC (1.11 times nominal) makes worse.
  The register-read path into ``channel_pick[8]`` ran through a ``nor2_1``
  driving 0.138 pF at 1.76 ns of slew and a ``nor2b_1`` at 1.03 ns. The
  routed database had 1,697 pins over 1.0 ns of slew at maximum RC, under the
  flow's limit of 2.0 ns (the Liberty's 2.51 ns less the 20% margin).
* The repair after the tree never reached its margin. The flow's view leaves
  ``scan_enable`` free for the hold of the shift paths, and its setup to
  7,129 scan-enable pins started the repair at -3.296 ns. The 800 moves ran
  out with 110 endpoints still short of the 0.2 ns margin (worst -0.071 ns)::

      0*   |  ... |   -3.296 |  ... |   7129 | u_inbound.storage\[0\]\[9\]$_DFFE_PP_/SCE
      final|  ... |   -0.071 |  ... |    110 | u_channel2.u_filter.g_tap\[0\].s1_partial\[14\]$_DFF_PN0_/D
      [WARNING RSZ-0062] Unable to repair all setup violations.

* The repair after global routing worked the worst endpoint only
  (``TNS_END_PERCENT = 0``). Run 017 repeated 016b here exactly: 170 endpoints
  failing at -0.822 ns on the global-route estimate, 25 left at -0.251 ns.
* All three estimates ran at nominal RC, while sign-off times the slow corner
  at maximum and the fast corner at minimum RC.

Why hold ended under the flow's margin
--------------------------------------

Every hold round met 0.05 ns on its own parasitics, and the next step took
part of it away. Detailed routing took global route's +0.049 ns to -0.022 ns
(016b, extracted at minimum RC). Each ECO round then repaired to 0.05 ns with
its new buffers' wires estimated from placement, and read +0.043 ns
(functional) and +0.033 ns (shift) once they were routed and extracted;
sign-off read +0.030 ns, at an SRAM data input (``u_channel3.u_history``,
``A_DIN[4]``). The flow's fast corner before routing was also at nominal RC.

Fixes (commit 5baf1cb, in run 018)
----------------------------------

========================================= ===============================================
Cause                                     Change
========================================= ===============================================
estimates at nominal RC                   flow/corner_rc.tcl issues the platform's wire
                                          and via RC again for each corner, slow at 1.11
                                          and fast at 0.89 times; the repair after the
                                          tree, the repair after global routing and the
                                          stage reports use it
weak drivers on long nets                 SLEW_MARGIN 60 (1.0 ns target at the slow
                                          corner) in every repair_design
repair after the tree out of moves        no setup on ``scan_enable`` in the flow's view
                                          (sign-off holds it in both modes), and 1,500
                                          moves
repair after global routing, worst path   every failing endpoint (TNS_END_PERCENT 100),
only                                      without buffering (below)
hold lost after each round                ECO hold margin 0.1 ns (TBS_ECO_HOLD_MARGIN)
14 clock buffers kept on an SRAM          placed beside the SRAM, on the side from which
                                          the fewest sink connections cross a macro
========================================= ===============================================

The fixes were judged at global route on a copy of 016b's build (synthesis
and floorplan unchanged, placement onwards rerun, 8 threads on cores 8 to
12). The slew margin made placement's repair insert 4,054 buffers and resize
294 cells (016b: 3,839 and 11). After the tree the setup repair started
from 117 failing endpoints at -0.854 ns and ended with one, a clock gate's
enable at +0.001 ns. The clock move put 15 buffers beside an SRAM and kept
none. The first try of the full repair after global routing, with buffering,
strung 37 single-fanout ``rebuffer`` cells into channel 2's interpolation
divider, and the stage ended at -0.582 ns on the path through them. Without
buffering the repair went from 332 endpoints at -1.277 ns (global-route
estimate at maximum RC) to 12 at -0.251 ns in 107 s, and the stage ended at:

================================== ================= ==========================
Global route                       016b / 017        018 fixes (judged on 016b)
================================== ================= ==========================
RC of the estimate                 nominal           maximum (slow), minimum (fast)
setup WNS, failing endpoints       -0.251 ns, 25     -0.264 ns, 17
worst path                         filter s1         filter s1 (then interp s5 -0.129)
fast hold                          +0.049 ns         +0.049 ns
cells, area                        82,008, 1,586,236 82,514, 1,594,774 um2
utilization of the L core          53.7%             54.0%
================================== ================= ==========================

The remaining misses at global route are filter-stage paths, which the
global-route estimate overstates by about 0.5 ns, and two interpolation
divider endpoints.

Run 018
-------

``make signoff`` from a clean clone of commit 4430f4c, 8 threads on cores
8 to 14 (7 cores). Synthesis, floorplan, placement and the tree repeated the
judging run exactly (4,054 buffers in placement's repair, 117 endpoints at
-0.854 ns before the tree's setup repair, one left at +0.001 ns, 15 clock
buffers beside an SRAM, none kept), and so did global route (332 endpoints
at -1.277 ns before its repair, 12 at -0.251 ns after it). Stage times:
synthesis 3 minutes, floorplan 1, placement 20, clock tree 7, global route
14, detailed route 56, functional ECO 33, shift ECO 30, final database 7.

Detailed routing started from a database that met setup at sign-off's
corner: extracted and scaled to maximum RC, before any ECO, it read +0.183 ns
(016b and 017: -0.259 ns), and hold +0.002 ns at minimum RC (017: -0.022 ns).
The ECO is now a small correction:

============================ ============================ ============================
ECO round (018)              estimated after repair       extracted after routing
============================ ============================ ============================
functional, before repair    -                            setup +0.183, hold +0.002
functional                   setup +0.407, hold +0.074    setup +0.396, hold +0.063
shift, before repair         -                            hold -0.169
shift                        hold +0.074                  hold +0.062
============================ ============================ ============================

The functional round resized 3 cells and swapped pins on 2 to lift 38
endpoints past its 0.4 ns setup margin (017: 34 resized, 38 swapped, 17
drivers at their load limit; 018: none), and inserted 3 hold buffers. Its
estimate was 0.011 ns above the extracted result for setup and hold alike
(016b at a 0.2 ns margin: 0.258 ns). Buffering in the routed ECO therefore
stays off: with the setup repair done before detailed routing, the ECO needed
sizing only, and RSZ-0074 was not met.

Both hold rounds stopped at +0.074 ns estimated, short of their 0.1 ns margin
(``[WARNING RSZ-0064] Unable to repair all hold checks within margin``). The
endpoint that held them is ``u_reset_servo.stage1`` (the second stage of the
servo reset synchronizer, fed straight from the first), where the repair
inserted and removed buffers without gain.

The sign-off command passed every check but the record::

    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 524, recorded as 522 (within 0.02)
            fail setup_slack_ns: 0.38825, recorded as 0.22257 (within 0.143)
    SIGNOFF FAIL tbs (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The record check compares a run's figures with ``runs/signoff.csv``, which
held run 017's, and run 018's setup was 0.166 ns better than recorded, beyond
the tolerance of 0.143 ns.
``signoff run --record`` on run 018's database (cores 0 to 6, beside the
plain run) ended SIGNOFF PASS and wrote the new record, committed as
278b664. Every own check passed on run 018 (stage balance, floorplan,
utilization 54.1%, notch, keep-outs, pins, scan chains, layers, fanout 20,
scan shift), and so did the hand-off and the read-in trial that
``make signoff`` now runs after them.

========================================== ================ ================
Sign-off figure                            Run 017          Run 018
========================================== ================ ================
setup, slow corner at maximum RC           +0.223 ns        +0.388 ns
worst setup path                           ratio divider    interpolation
                                           s9 to s18        divider s4 to s5
setup, shift mode                          +16.379 ns       +16.527 ns
hold, fast corner (both modes)             +0.030 ns        +0.059 ns
hold, slow / typical                       +0.099 / +0.055  +0.237 / +0.132
clock pin slew, typical                    140.9 ps         130.9 ps
clock latency (servo, slow)                2.428 ns         2.452 ns
port skew                                  0.227 ns         0.272 ns
power (workload)                           161.0 mW         162.1 mW
IR drop                                    0.13% (1.61 mV)  0.16% (1.92 mV)
cells, area                                82,124           82,930
                                           1,588,015 um2    1,601,047 um2
utilization of the L core                  53.8%            54.1%
stage spread (own check)                   0.586 ns         0.457 ns
SRAM clock lead (final database)           0.81 to 1.01 ns  0.75 to 1.00 ns
========================================== ================ ================

What stays open
---------------

* Run 018 is not a clean pass, since its record check failed against run
  017's record. A ``make signoff`` of a commit that holds run 018's record
  (278b664 or later) is the run that closes this, and it has not been made.
  Run 017 remains the last clean pass.
* The global-route estimate still overstates the filter stage, so the
  stage report at global route reads -0.264 ns where the routed database
  read +0.183 ns. The flow's decision to route rests on the extracted result,
  not on that estimate.
* Both hold rounds of the ECO stop at +0.074 ns estimated on the servo reset
  synchronizer (RSZ-0064). Sign-off's worst hold is elsewhere, at +0.059 ns.
* The repair after global routing runs without buffering. Removing the
  37-buffer chain after the repair was not tried.
* 018 ran on 7 cores at 8 threads. Its placement database matched the
  judging run's step for step, and 017 repeated 016b2 on other cores, so the
  core set is taken not to change the result; a rerun on cores 0 to 7 is the
  check of that and has not been made.

Release 1.0
-----------

``signoff run signoff/tbs.toml --release`` on run 018's database, with the
record of commit 278b664 (cores 0 to 6, beside run 019), ended::

    SIGNOFF PASS tbs: 31 passed; not applicable: frozen, rebuilt, levels

Run 019, a clean ``make signoff`` of commit 278b664 on cores 8 to 14, was
started to make run 018's flow the pass of record. It had not ended when
these records were written, and it did not complete. A later run 019,
of commit 5181b43 on cores 0 to 7, ended SIGNOFF PASS (run record 019).
