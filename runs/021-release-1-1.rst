021 Release 1.1: words kept and dropped at a servo reset, reject order, the lane write stage
============================================================================================

Release 1.0 lost inbound words accepted around a servo reset, let a word from
before a servo reset leave after the one in ``fab_out``, set a reject flag
after the next packet had cleared it, and its stage-balance check left out
the registers without a stage prefix. Release 1.1 mends these in the seven
modules of ``release/1.1/rtl``, with release 1.0's files left as they are.
Run 020 rebuilt release 1.0 through placement from commit 92b46a0 (the last
of release 1.0), and run 021 is release 1.1's layout.

Faults and fixes
----------------

Each fault has a directed check at the end of a bench run
(``release/1.1/tb/tbs_tb.sv``), which failed on the release 1.0 RTL and
passes on 1.1:

* An ID read accepted at the first fabric edge inside a 2.4 ns servo reset
  pulse, or offered just after its release. Release 1.0 failed with ``ID read
  taken inside a servo pulse: no word in 2000 fabric cycles``, and the same for
  the read offered just after the release. The inbound FIFO is now cleared
  only by a restart that a fabric reset starts (``fabric_discard`` crosses
  beside ``fabric_halt``), so the kept words are handled when the servo side
  runs again.
* A history read held in ``fab_out`` and the skid register over a 20-cycle
  servo reset. Release 1.0 failed with ``words held over a servo reset:
  unexpected word 10040004597c0d7f`` (slot 1, from the skid register). The
  outbound arbiter now drops its skid word while the fabric side is halted.
* A rejected apply shape, then a STATUS write of 0x4 in the next cycle.
  Release 1.0 failed with ``rejected apply-shape cleared by the next packet,
  STATUS: got ...05, expected ...01``, and the same for a rejected commit. The
  reject is now raised in the cycle in which its packet is handled, like a
  register write.

A ready register cannot fall before the fabric side has seen the servo reset
through two synchronizer stages, so the first fault is mended by keeping what
was accepted rather than by refusing it.

The stage report now places the registers without a prefix by a stage table
of each release (``flow/stages.txt``, ``release/1.1/stages.txt``), and the
check fails on a stage of the table without a figure or without registers
(``tests/checks/fail_once.sh``, cases ``stage_missing`` and ``stage_empty``).
On run 020's placement of release 1.0 the new grouping gave the lane write,
stage 19, +0.593 ns, from the time counter's increment across the die, and
s18 +0.302 ns. In release 1.1 the divider's corrected word goes straight into
the lane at edge 18: both corrected words are formed beside the last
residual's carry, whose sign picks one in the report writer's last
multiplexer. The latency falls from 19 to 18 cycles, and the speed word from
28 to 27.

Release 1.0 rebuilt
-------------------

Run 020 ran synthesis and placement of a clean clone of 92b46a0 at 8 threads
on cores 0 to 7. Both databases have run 019's checksums (``1_synth``
488eaaf4, ``3_place`` 2cb68057).

Run 021
-------

``make place``, ``make grt`` and ``make signoff`` of release 1.1 in turn, in
an empty build folder at 8 threads (placement on cores 8 to 14, the rest on
cores 0 to 7; synthesis and placement from commit fd61b1f, the clock tree and
global route from efcf581, the rest from c1b03a1; the later commits change no
flow input, and the stage stamps, which hash the inputs, did not rerun any
step). Synthesis gave 136,099 cells with buffers, placement 77,643 cells at
49.5%, against run 020's 77,586 for release 1.0. Global routing ended with no
overflow (Metal2 44%, Metal3 42%), and detailed routing with no violation.

Stage figures, worst setup slack at the slow corner (ns), all from the flow's
stage report with release 1.1's table:

============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Database     s1       s2       s3       s4       s5       s6       s7       s8       s9       s18      spread
============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
placement    -0.188   +0.304   +0.960   +0.554   +0.515   +0.853   +0.936   +0.127   +0.809   +0.222   1.148
global route -0.277   +0.009   +0.400   -0.069   +0.031   +0.396   +0.060   -0.059   +0.031   +0.005   0.677
final        +0.547   +0.823   +1.147   +0.815   +0.895   +1.340   +0.755   +0.718   +0.825   +0.689   0.793
============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

s18 is the lane write, which the prefix rule alone left without a figure.
Its worst path at every step is the divider's correction into the lane
storage. The spread of the final database, 0.793 ns, passes the 0.8 ns target
with little to spare. s6 is the light stage, as in release 1.0's runs.

The routed-database ECO, estimated against extracted at maximum RC::

    ECO func before: setup 0.375 ns, hold -0.013 ns
    ECO func after, estimated: setup 0.445 ns, hold 0.078 ns
    ECO func after, extracted: setup 0.426 ns, hold 0.066 ns
    ECO shift before: setup 19.016 ns, hold 0.057 ns
    ECO shift after, extracted: setup 19.015 ns, hold 0.070 ns

Sign-off
--------

The sign-off of ``make signoff`` failed two groups::

    FAIL  crossings    7 of 8 items passed
            fail synchroniser/u_inbound.write_gray: ... logic between stage 1 (u_inbound.u_sync_read_ptr.stage1[0])
            and u_inbound.u_sync_read_ptr.data_out[0] takes u_crossing_ctrl.fabric_discard (a clear or an enable
            goes under gated_by) ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 152.07 ps (at most 150), u_channel2.u_history.read_capture[24]$_DFF_PN0_/CLK;
            1 of 11880 pins over

The first is the configuration's. The inbound FIFO's synchronizers are
cleared by the restart only under the discard flag (``fabric_clear`` and
``fabric_discard`` on the fabric side, ``servo_clear`` and the synchronized
flag on the servo side), and the configuration named only the two clears.
With the flag and its synchronizer's last stage under ``gated_by`` (commit
becf37e), ``signoff run --only crossings`` passed 8 of 8 on the same database.

The second is a layout miss. The flop sits 165 um from the ``buf_16`` that
drives its tree net (``clknet_8_116_0_clk_servo_regs``), which also drives
five leaf buffers of ``buf_16``, so its pin is the last on a long and heavy
net. The fix is an ECO on the routed database that moves the flop to the
nearest leaf net (``clkbuf_leaf_632`` lies 55 um away), with an incremental
route. It is not done yet, and the miss stands in ``signoff/pending``.

``signoff run --record`` on the same database with the corrected crossings
entry (commit becf37e, in ``build/signoff/record``) ended::

    SIGNOFF FAIL tbs-1.1 (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record

and wrote release 1.1's rows of ``runs/signoff.csv``. Its figures:

========================================== ===========================
Sign-off figure (run 021)                  Value
========================================== ===========================
setup, slow corner at maximum RC           +0.416 ns
setup, shift mode                          +19.014 ns
hold, fast corner (both modes)             +0.073 ns
hold, slow / typical                       +0.197 / +0.125 ns
clock pin slew, typical                    152.07 ps (one pin over 150)
clock latency (servo, slow), skew          2.447 ns, 0.621 ns
port skew                                  0.405 ns
power (workload), IR drop                  159.1 mW, 0.15% (1.80 mV)
cells, area                                83,027, 1,592,121 um2
logic cells (size check)                   63,819
utilization of the L core                  53.9%
stage spread (own check)                   0.793 ns (s1 +0.547, s6 +1.340)
SRAM clock lead (final database)           0.74 to 1.03 ns
========================================== ===========================

The own checks after the sign-off passed: stage balance, floorplan (outline,
utilization 53.9%, notch, keep-outs, SRAM orientation, pins, 8 chains of 1,478
to 1,479 flops with 4 lockup latches and 45 synchronizer stages kept out,
layers), fanout 20 and the scan shift simulation through every chain. ``make
handoff`` built the views and the read-in trial passed on them (worst port
hold in the shift mode at the fast corner +0.187 ns, at ``scan_in[1]``).

A plain ``signoff run`` of commit af809e4 (with that record and the pending
row of the clock-pin slew) on the same database ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN tbs-1.1 (not signed off): 30 passed; open: clocks; not applicable: frozen, rebuilt, levels

Not done: the ECO for the clock-pin slew, a sign-off run that ends in SIGNOFF
PASS, release 1.1's ``--release`` run, and the integration notes' figures
from run 021.
