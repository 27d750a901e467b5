022 Release 1.1: a clock round on the routed database, and the pass of record
==============================================================================

Run 021 left one clock pin of release 1.1 over the 150 ps slew limit at the
typical corner (152.07 ps at ``u_channel2.u_history.read_capture[24]``). The
flop hung at the far end of the tree net ``clknet_8_116_0_clk_servo_regs``,
172.5 um from its ``buf_16`` driver, on a net that also drives five leaf
buffers. Run 022 rebuilds run 021's database from committed files, adds a
metal-only round that moves the flop onto a leaf net, and signs release 1.1
off.

Rebuild
-------

``make route`` of release 1.1 in an empty build folder, at 8 threads on cores
0 to 7, with the flow inputs of commit 8ab39ee (the same as run 021's, commit
fd61b1f). Every figure on the way equals run 021's: the global-route stage
report (clk_servo -0.277 ns, TNS -2.47 ns, s1 -0.277 to s18 +0.005) and the
routed-database ECO::

    ECO func before: setup 0.375 ns, hold -0.013 ns
    ECO func after, extracted: setup 0.426 ns, hold 0.066 ns
    ECO shift after, extracted: setup 19.015 ns, hold 0.070 ns

Clock round
-----------

``release/1.1/clock_eco.tcl`` (commit 3e476ea) reads ``5_route.odb`` and moves
the named flop's clock pin onto the nearest leaf net of the same clock that
has fewer than 8 sinks, the Liberty fanout limit. It routes the two nets
again with the incremental global router and the detailed router, and writes
``6_1_fill.odb``, which the final report reads. Release 1.0's final stage is
unchanged. The round's log::

    clock ECO: u_channel2.u_history.read_capture\[24\]$_DFF_PN0_/CLK from clknet_8_116_0_clk_servo_regs
      (6 sinks, driver 172.5 um away) to clknet_leaf_635_clk_servo_regs (7 sinks, driver 50.8 um away)
    [INFO DRT-0199]   Number of violations = 0.
    clock ECO: setup 0.425 ns, hold 0.071 ns

The new leaf buffer, ``clkbuf_leaf_635``, hangs on the same tree net, so the
flop now sits one level lower, like its neighbours. At the slow corner its
clock pin sees 0.05 ns of slew and its read path from the SRAM keeps 1.67 ns
of setup slack. The tree net now drives five leaf buffers only.

Sign-off
--------

The first ``make signoff`` (commit 3e476ea) ended ``SIGNOFF FAIL tbs-1.1: 30
passed; failed: clocks``. The only failing item was the pending row, with
nothing left under it::

    FAIL  clocks       16 of 17 items passed, 375 s
            fail pending/slew/*: nothing fails under the pending row tbs-1.1:clocks:slew/*: remove the row

With the row removed (commit d3f449d), one more ``make signoff`` on the same
database ended::

    SIGNOFF PASS tbs-1.1: 31 passed; not applicable: frozen, rebuilt, levels

and the own checks, the hand-off views and the read-in that it runs passed.

========================================== =========================== ===========================
Sign-off figure                            Run 022                     Run 021
========================================== =========================== ===========================
setup, slow corner at maximum RC           +0.415 ns                   +0.416 ns
setup, shift mode                          +19.014 ns                  +19.014 ns
hold, fast corner (both modes)             +0.074 ns                   +0.073 ns
hold, slow / typical                       +0.197 / +0.125 ns          +0.197 / +0.125 ns
clock pin slew, typical                    132.81 ps                   152.07 ps (one pin over)
clock latency (servo, slow), skew          2.452 ns, 0.623 ns          2.447 ns, 0.621 ns
port skew                                  0.405 ns                    0.405 ns
power (workload), IR drop                  159.1 mW, 0.15% (1.80 mV)   159.1 mW, 0.15% (1.80 mV)
cells, area                                83,027, 1,592,121 um2       83,027, 1,592,121 um2
logic cells (size check)                   63,819                      63,819
utilization of the L core                  53.9%                       53.9%
stage spread (own check)                   0.794 ns (s1 +0.546)        0.793 ns (s1 +0.547)
routing and DRC                            0 violations, no marker     0 violations, no marker
========================================== =========================== ===========================

The stage spread is from the flow's stage report on the final database
(s6 +1.340 ns is the light stage, as before). The own checks passed: stage
balance, floorplan (utilization 53.9%, 8 chains of 1,478 to 1,479 flops, 4
lockup latches, 45 synchronizer stages kept out), fanout 20 and the scan
shift simulation through every chain. The read-in trial passed on the new
views, with the worst port hold +0.180 ns (``fab_in_data[16]``, functional
mode, fast corner).

``make readin-bad`` on the same views passed: the trial failed on both
broken LEFs.

Record and release
------------------

``signoff run signoff/tbs-1.1.toml --record`` on run 022's database (cores 0
to 11, 978 s) ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tbs-1.1: 30 passed; not applicable: frozen, rebuilt, levels, record

Four figures moved from run 021's record (setup, hold, power and wire length,
each well inside the tolerance), and the new record is commit 319c2c8.
``signoff run signoff/tbs-1.1.toml --release`` of that commit on the same
database (15 cores, 884 s) ended::

    PASS  faults       2 of 2 items passed, 30 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tbs-1.1: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.1 is cut from run 022.

What was not checked
--------------------

The clock round names its flop. It does not search for clock pins near the
slew limit, and a build whose tree differs needs its list taken again from
sign-off. The stage spread, 0.794 ns, is 6 ps inside its target.
