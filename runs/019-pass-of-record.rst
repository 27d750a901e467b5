019 The pass of record, and the hand-off views without driving cells
====================================================================

Run 019
-------

``make signoff`` from a clean clone of commit 5181b43 in an empty build
folder, 8 threads on cores 0 to 7. Commit 5181b43 carries the flow of run 018
(commit 4430f4c) and the sign-off record written from run 018 (commit
278b664). The run took 12,267 s (204 minutes) and ended with exit status 0::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tbs: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed after it (stage balance, floorplan, utilization 54.1%,
notch, keep-outs, SRAM orientation, pins, scan chains, layers, fanout 20,
scan shift through every chain), and so did ``make handoff`` and the read-in
trial.

Run 019 repeated run 018 exactly. The flow's checksum of every database from
synthesis to the filled one (``1_synth`` 488eaaf4, ``3_place`` 2cb68057,
``4_1_cts`` 443b3291, ``5_1_grt`` 55691ce6, ``5_2_route`` 60d79f6c,
``6_1_fill`` 05a8b64c) equals run 018's, the ECO logs of both modes and the
final stage report are the same line for line, and of the 94 figures of the
sign-off report only the RTL simulation time differs. Run 018 had 8 threads
on cores 8 to 14 (7 cores), so the core set does not change the result at a
fixed thread count.

============================= =========== ============
Stage                         Run 019     Run 018
============================= =========== ============
synthesis                     3.7 min     3 min
floorplan                     1.9 min     1 min
placement                     24 min      20 min
clock tree and shift hold     11 min      7 min
global route                  13 min      14 min
detailed route                52 min      56 min
ECO, functional               28 min      33 min
ECO, shift                    26 min      30 min
final database and report     9.5 min     7 min
sign-off                      22 min      not noted
============================= =========== ============

Run 019 is the pass of record. Its figures are run 018's:

========================================== ===========================
Sign-off figure (run 019)                  Value
========================================== ===========================
setup, slow corner at maximum RC           +0.388 ns (interpolation
                                           divider, s4 to s5)
setup, shift mode                          +16.527 ns
hold, fast corner (both modes)             +0.059 ns
hold, slow / typical                       +0.237 / +0.132 ns
clock pin slew, typical                    130.9 ps
power (workload), IR drop                  162.1 mW, 0.16% (1.92 mV)
cells, area                                82,930, 1,601,047 um2
utilization of the L core                  54.1%
stage spread (own check)                   0.457 ns (s5 +0.503,
                                           s6 +0.960)
SRAM clock lead (final database)           0.75 to 1.00 ns
========================================== ===========================

The routed database before the ECO read +0.183 ns setup and +0.002 ns hold
extracted, and the ECO estimated and extracted figures were those of run 018
(functional +0.407/+0.396 ns setup, +0.074/+0.063 ns hold; shift hold
+0.074/+0.062 ns).

Timing views without driving cells
----------------------------------

The hand-off timing models are meant to have ideal drivers at the inputs,
because ``write_timing_model`` counts an input's driving cell into every arc,
the clock pins' too, and the chip adds its own drivers at its level. The
model sessions sourced the block's SDC, which sets ``sg13g2_buf_4`` as the
driving cell of every input, and then ``set_drive 0 [all_inputs]``. In
OpenSTA that does not take the driving cell off. On one buffer driven from a
port::

    0.0316    0.0027    0.0027 ^ a (in)          driving cell only
    0.0316    0.0027    0.0027 ^ a (in)          after set_drive 0
    0.0316    0.0027    0.0027 ^ a (in)          after set_input_transition 0

So every model built before commit 881b8c6, those of release 1.0's first
build from run 018 among them, carried the driver on every input. Commit 881b8c6
writes each model in a session in which the SDC's ``set_driving_cell`` does
nothing, and fails the session (FLW-0912) if any input keeps a transition.
That check failed as intended on an SDC that adds
``set_input_transition 0.1`` on ``fab_in_data``::

    [ERROR FLW-0912] 64 inputs have a transition in the func fast view: {fab_in_data[0]} ...

The standalone SDC of each mode, which keeps the driving cells, is now
written in a session of its own and is unchanged but for its date.

The views of run 019 were built again by ``make handoff`` and ``make
readin`` of commit c97f2b1 on run 019's final database. The register
arrivals and the read-in's slacks moved as follows:

==================================== ================= =================
Figure                               With the driver   Ideal inputs
==================================== ================= =================
clk_servo mean arrival, slow / fast  2.460 / 1.078 ns  2.341 / 1.037 ns
clk_fabric mean arrival, slow / fast 1.327 / 0.565 ns  1.098 / 0.494 ns
read-in, worst setup (func, slow)    +1.198 ns         +1.324 ns
read-in, worst hold (func, fast)     +0.193 ns         +0.169 ns
read-in, worst hold (shift, fast)    +0.161 ns         +0.132 ns
==================================== ================= =================

The spreads and SRAM leads moved by 1 ps at most. The driver hid about
0.03 ns of hold at the block's pins, and the read-in still passes every
budget. ``make readin-bad`` on the rebuilt views passed, because the trial
failed on both broken LEFs (GRT-0116 and ``fab_in_data[0]`` off its side
for the moved pin, one shape in the notch for the other).

Record and release
------------------

``signoff run signoff/tbs.toml --record`` on run 019's database (7 cores,
8 to 14, 2,034 s) ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tbs: 30 passed; not applicable: frozen, rebuilt, levels, record

The file it wrote is the same, byte for byte, as the record of run 018
committed in 278b664, so no new record commit was needed.

``signoff run signoff/tbs.toml --release`` on run 019's database, with that
record (15 cores, 1,207 s), ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tbs: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.0 is therefore cut from run 019, the pass of record. Its first
cut, from run 018, passed the same release sign-off, and its figures are the
same; only the hand-off timing models differ, as above.

What stays open
---------------

* The weaknesses of run 018 stay, since the flow is the same: the global-route
  estimate overstates short nets (the stage report at global route read
  -0.264 ns on run 018's flow where the routed database read +0.183 ns), both
  ECO hold rounds stop at +0.074 ns estimated on the servo reset
  synchronizer (RSZ-0064), and the repair after global routing runs without
  buffering.
* The hand-off views are built by the commit after the run's, since the
  driving-cell fault was found after run 019 had started. The database they
  are built from is run 019's.
