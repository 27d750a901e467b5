Verification
============

Shantou-TBS is verified at its top level by one self-checking testbench,
``tb/tbs_tb.sv`` (module ``tbs_tb``), written from the interface specification
(``doc/interface.rst``) alone. The bench knows nothing of the design inside the
ports. It replays a case that the reference model (``model/``) has written into
``tests/cases/NAME/``, drives samples, resets and inbound words from it, takes
every outbound word and compares it with the model's expectation. On top of the
data it checks the port rules of the specification on every clock edge.

The same bench serves every run. A run is selected with ``+test=NAME``, and the
sign-off tool adds ``+period_ns`` (the ``clk_servo`` period) last.

Release 1.1
-----------

Release 1.1 has a bench of its own, ``release/1.1/tb/tbs_tb.sv``, which
replays the cases of ``tests/cases-1.1/`` (``make cases``, model run with
``--release 1.1``). Those cases differ from release 1.0's only in the report
latencies (position 18, speed 27). Everything below holds for both benches, and
release 1.1's adds directed checks at the end of two runs. Once a run's replayed
words are all matched, the replay drivers stop and the run's own sequence drives
the ports, with the port rules and the watchdog still active:

================ =========================================================================
Run              Directed check, and what release 1.0 gave
================ =========================================================================
``reset_servo``  ``fab_out_ready`` held low over a 256-record history read, so that
                 ``fab_out`` holds slot 0 and the lanes fill, then ``rst_servo_n`` low for
                 20 servo cycles and ``fab_out_ready`` high after the release edge. Only the
                 word that was in ``fab_out`` may leave, then an ID read and a 4-record
                 history read must return exactly (1.0 also gave the skid register's
                 record of slot 1).
``reset_servo``  a 2.4 ns pulse on ``rst_servo_n`` that puts the servo domain in reset
                 from +11.9 to +19.0 ns, with an ID read accepted at the fabric edge of
                 +16.8 ns, and again with the read offered in the first fabric cycle after
                 the release edge (accepted at +36.8 ns). Each read must be answered
                 (1.0 gave no word in 2,000 fabric cycles).
``registers``    channel 0 with a commit 4,000 samples ahead pending, then a rejected apply
                 shape (and then a rejected commit) queued behind a 64-record history read,
                 so that it reaches the decoder in the cycle before a STATUS write of 0x4.
                 STATUS must then read 0x01 (1.0 gave 0x05).
================ =========================================================================

All twelve runs pass on release 1.1 with latency 18 in every run and 4.0
samples per cycle in ``workload`` (``make bench``, about 5.5 s in all). The CI
part of sign-off (``signoff run signoff/tbs-1.1.toml --only
lock,design,bench,coverage,mutants``) on commit ce6a1db passed:

================ ================================================================
Check            Result
================ ================================================================
bench            16 of 16 items
coverage         lines 100%, branches 99.6%
mutants          28 of 30 over all modules, 20 of 20 in control logic; survivors
                 4 and 6, the same two as on release 1.0 (see Survivors)
================ ================================================================

Bench structure
---------------

The design stands once, as ``dut``, with its ports wired straight to the bench.
``test_mode``, ``scan_enable`` and ``scan_in`` are held low.

================ =========================================================================
Clock            Generation
================ =========================================================================
``clk_servo``    period from ``+period_ns`` (7.14 ns when absent), first rising edge at
                 half a period
``clk_fabric``   10 ns, started 2.713 ns after time zero
================ =========================================================================

The fabric clock starts at an odd number of picoseconds, so no fabric edge ever
meets a servo edge at 7.14 ns and the two clocks are unrelated in phase. The
bench drives every input at the falling edge of its clock and samples every
output at the rising edge, so a gated clock inside the design never races the
bench.

The bench reads the case files at time zero and checks them before anything
else: every line must hold the stated number of hex digits and nothing else,
and every line count must equal its ``meta.hex`` entry. A missing file, a bad
line, an unknown op or flag, or a count larger than the bench arrays ends the
run with ``BENCH FAIL``.

Initial reset
~~~~~~~~~~~~~

Both reset pins start low with every ``servo_valid`` bit low. After nine fabric
cycles (more than twelve servo cycles) the bench raises ``rst_servo_n`` at a falling edge
of ``clk_servo`` and then ``rst_fabric_n`` at the next falling edge of
``clk_fabric``. The third rising ``clk_servo`` edge after ``rst_servo_n`` rises
is the release edge of the servo domain and global edge 0.

Case files
----------

Every file is plain hex text for ``$readmemh``, one value per line, without
comments or address markers. Global edge numbers count rising ``clk_servo``
edges from edge 0, and the count goes on across later resets. Time tags and
trigger edges in the expected words follow the design's own numbering, which
restarts at every servo release edge.

``meta.hex`` holds 16 values of up to 32 bits:

===== ======================================================================================
Entry Meaning
===== ======================================================================================
0     lines in ``servo.hex``
1     lines in ``fabric.hex``
2-5   lines in ``reports0.hex`` to ``reports3.hex``
6     lines in ``responses.hex``
7     ``fab_out_ready`` mode (0, 1 or 2, below)
8, 9  parameters of the mode
10    1 for the sustained workload run, else 0
11    servo cycles in which samples were driven on all four channels
12    clk_fabric cycles to wait after the last stimulus (0 stands for 4000)
13-15 zero
===== ======================================================================================

``servo.hex`` has one 40-bit line per servo cycle, laid out as
{control[3:0], valid[3:0], sample3, sample2, sample1, sample0}. Line k is driven
between global edges k and k + 1, so the design loads it at edge k + 1. Control
bit 0 holds ``rst_servo_n`` low and bit 1 holds ``rst_fabric_n`` low for that
cycle, and a run of lines with a bit set is one reset pulse. The pins change at
the falling ``clk_servo`` edge, like the samples. After the last line both pins
are high and every valid bit is low.

``fabric.hex`` has one 104-bit line per op, {op[7:0], at[31:0], word[63:0]},
taken in order by the fabric driver:

== ===========================================================================================
Op Action
== ===========================================================================================
01 wait until the global edge count reaches ``at``, then offer ``word`` with ``fab_in_valid``
   high until it is accepted
02 wait until the global edge count reaches ``at``
03 drain point: wait until every response that the accepted requests will produce has
   arrived
== ===========================================================================================

After an accepted word, ``fab_in_valid`` is low for one cycle unless the next op
is a send whose ``at`` has passed, in which case that word follows at once.
While ``rst_fabric_n`` is low the bench holds ``fab_in_valid`` low, and after the
pin rises it offers the same word again, as a controller does after its own
reset. A word accepted before the pin fell counts as sent.

``reportsC.hex`` lists the report words of channel C in order, 100 bits each:
{flag[3:0], trigger[31:0], word[63:0]}. Flag 0 marks a word that must arrive and
flag 1 one that may be missing (lost to a reset or dropped for a full lane).
``trigger`` is the edge that loads the report's trigger sample, in the design's
numbering.

``responses.hex`` lists the response words in order, 132 bits each:
{flag[3:0], value[63:0], aux[63:0]}.

==== ============== ===================================================================
Flag Kind           Received word accepted when
==== ============== ===================================================================
0    exact          word equals value
1    live register  bits 63:32 equal those of value and value[31:0] <= word[31:0] <=
                    aux[31:0], unsigned
2    either         word equals value or aux (a history slot written at about the
                    same time)
3    optional       the word may be missing, and if present it equals value
4    masked         (word & aux) equals (value & aux)
==== ============== ===================================================================

Ready modes
~~~~~~~~~~~

``fab_out_ready`` is set at every falling ``clk_fabric`` edge from the first one
after ``rst_servo_n`` rises:

==== =====================================================================================
Mode ``fab_out_ready``
==== =====================================================================================
0    always high
1    pseudo-random: a 32-bit Galois register, seeded with entry 8, shifts right once
     per cycle and is XORed with 0x80200003 when the bit shifted out is one. Ready is
     then high when its low byte is below entry 9.
2    low while the global edge count is at least entry 8 and below entry 9, else high
==== =====================================================================================

Checking
--------

Outbound words
~~~~~~~~~~~~~~

Every word taken on the fabric link (``fab_out_valid`` and ``fab_out_ready``
high at a rising edge) is sorted by bit 63. A report goes to the list of its
channel (bits 62:61) and a response to the response list, and each list is
matched in order. A received word must match the next line, skipping only
lines that may be missing (report flag 1, response flag 3). Any other
mismatch, or a word after the end of its list, fails the run at once. That
also catches a duplicated or corrupted word after a reset.

At the end of a run every remaining report line must have flag 1 and every
remaining response line flag 3.

Port rules
~~~~~~~~~~

The rules below come from the specification, sections Ports and Resets, and
are checked at every rising ``clk_fabric`` edge on the values just before it.
The bench takes a domain to enter reset at the third rising edge of its clock
after the pin falls (the latest that the specification allows) and to leave
it at the third rising edge after the pin rises (its release edge).

=========================================== =================================================
Rule                                        Checked
=========================================== =================================================
Outbound word held                          ``fab_out_valid`` high and ``fab_out_ready`` low
                                            at one edge, then ``fab_out_valid`` high with the
                                            same ``fab_out_data`` at the next. Waived around a
                                            fabric reset, which clears the ``fab_out``
                                            register.
Last word kept                              ``fab_out_valid`` low at an edge, then
                                            ``fab_out_data`` equal to the last word presented
                                            with ``fab_out_valid`` high, or zero if a fabric
                                            reset came since. Not checked inside the same
                                            window around a fabric reset, where the bench
                                            only notes the word it sees.
No unknown outputs                          ``fab_in_ready``, ``fab_out_valid``, ``scan_out``
                                            and ``fab_out_data`` (while valid) carry no X or Z
                                            after both initial release edges.
Fabric reset                                ``fab_in_ready`` and ``fab_out_valid`` low from
                                            the third ``clk_fabric`` edge after
                                            ``rst_fabric_n`` falls until the fabric release
                                            edge.
Servo reset                                 ``fab_in_ready`` low from the third
                                            ``clk_fabric`` edge after the servo domain enters
                                            reset until two ``clk_fabric`` edges after the
                                            servo release edge (the shortest restart through
                                            a two-flop synchronizer).
Ready after reset                           ``fab_in_ready`` high within 16 ``clk_fabric``
                                            cycles after the later of the two release edges,
                                            after the initial reset and after every pulse in
                                            the case. The inbound FIFO is empty then, so it
                                            has room.
=========================================== =================================================

Because the bench offers no word while ``rst_fabric_n`` is low and
``fab_in_ready`` must be low while either domain is in reset, no transfer can be
accepted while the logic behind the port is in reset without a rule failing.

Drain points
~~~~~~~~~~~~

For op 03 the bench counts the responses owed by the requests that the design
has accepted: one for each read header (opcode 0x02) and ``count`` for each
history read header (opcode 0x04) with a count from 1 to 256. Other packets
produce no response. Each received response pays one back. A reset loses
whatever was still owed, so the count returns to zero when either reset pin
rises.

End of run and watchdogs
~~~~~~~~~~~~~~~~~~~~~~~~

The last stimulus is the later of the last ``servo.hex`` line and the last
fabric op. The bench then waits meta entry 12 fabric cycles for outstanding
words, makes the final checks, prints its figures and ends with ``BENCH PASS``
as its last line. Any failure prints ``BENCH FAIL`` with the reason, the global
edge and the fabric cycle, and ends the run.

Two watchdogs end a stuck run with ``BENCH FAIL``. A fabric op that waits on the
design (a word not accepted, a drain point not reached) may wait 50,000 fabric
cycles, scaled up for the ready modes that hold ``fab_out_ready`` low by design.
A whole-run limit from the case length backs this up.

Figures
~~~~~~~

=============================== ============================================================
Line                            Value
=============================== ============================================================
``FIGURE samples_per_cycle X``  workload run only: the sum of the last SAMPLE_COUNT response
                                of each channel (addresses 0x0121, 0x0221, 0x0321, 0x0421)
                                over meta entry 11
``FIGURE latency_min_cycles N`` every run that receives a position report: the smallest
                                (tag - trigger) mod 2^24 over its position reports
``FIGURE latency_max_cycles N`` the largest of the same
=============================== ============================================================

The sign-off limits require at least 4.0 samples per cycle, a largest latency
of at most 24 cycles, and the same latency in every run. The third cut gives 19.

Runs
----

The runs are listed in ``design.json`` (``bench.plusargs``), and their cases in
``tests/cases/`` are written by ``make cases`` from ``model/cases.py``.

================ ============================================================================
Run              Covers
================ ============================================================================
``workload``     a sample on every channel in every cycle for 20,000 cycles, with position,
                 speed and LPOS reports on all four channels, then the counters read back
                 (the throughput figure)
``registers``    reset values, scratch and read-only registers, shadow register bits,
                 unmapped addresses, malformed words and packets, truncated shape loads,
                 every shadow register of every channel written in both channel orders and
                 read back, a commit a few samples ahead with index bit 3 set on every
                 channel, a rejected shadow write, apply shape and commit on every channel
                 with STATUS read before and after its clear, sharp pulses through the
                 directly written coefficients (a + b from 2^16 to 2^17) read back as
                 history records, sample counters of disabled channels
``commits``      commits in mid-stream on every channel, inside and between C bursts, a late
                 commit while valid is held low, the 2^23 boundary between a pending and a
                 late commit
``commit_gap``   commits that land next to the confirming sample of a C3 stripe, and on every
                 channel gap and K commits that land on, or one sample after, the confirming
                 sample of a C3 stripe or of a D3 stripe whose distance lies between the two
                 gap settings
``arithmetic``   rounding ties of both signs, speed saturation, flat tops on both sides, the
                 steepest fraction, two tape speeds, a slow-tape frame with a gap raised by a
                 commit
``frame_errors`` a wrong stripe count in every framer state, a frame error queued behind a
                 speed word, idle gaps just under and just over 65536 samples in mid-frame and
                 in HUNT
``history``      a full 256-record read of a channel whose peaks go on, a wrapped read, reads
                 under a long ``fab_out_ready`` stall each followed at once by a register read
``overflow``     lanes filled by a long stall, drop counters and the sticky overflow flag
``reset_servo``  a servo reset with the lanes full, a history read under way and reads waiting
                 in the inbound FIFO, reset values read from the first cycle after it, shapes
                 kept across it
``reset_fabric`` fabric resets between the payload words of a shape load and in the middle of
                 a 256-record history read, each followed by a register read in the first cycle
                 after it
``disabled``     a channel enabled by a later commit, apply and commit with valid held low, a
                 disabled channel with valid low
``lpos``         long LPOS streams on two channels, with a four-stripe B burst that restarts
                 the detector
================ ============================================================================

The gap and K commits of ``commit_gap`` each change that one setting alone.
In two frames D3 comes 15 samples after D2, so a gap of 14 splits the D burst
and the usual 16 does not, and K moves between two values that give
different speed words. A commit that lands one sample after the confirming
sample catches a copy that switches early, and one that lands on it catches
a late copy. The generator refuses to write the case unless moving each of
these commits by that one sample changes the reports of all four channels.

Results
~~~~~~~

All twelve runs pass on the RTL of the third pipeline cut, with Verilator 5.046
through ``make bench``. The sign-off bench check passes all twelve on the
same RTL with latency 19 in every run (the CI part of sign-off on the merge
commit 6abf667).

================ ======== ========================= ================================
Run              Servo    Latency (min/max cycles)  Other figures
                 edges
================ ======== ========================= ================================
``workload``     26,001   19 / 19                   samples_per_cycle 4.0000
``registers``    20,101   no position report
``commits``      21,601   19 / 19
``commit_gap``   19,601   19 / 19
``arithmetic``   194,552  19 / 19
``frame_errors`` 117,637  19 / 19
``history``      22,601   19 / 19
``overflow``     21,601   19 / 19
``reset_servo``  18,101   19 / 19
``reset_fabric`` 15,601   19 / 19
``disabled``     16,601   19 / 19
``lpos``         55,601   19 / 19
================ ======== ========================= ================================

Bench self-test
~~~~~~~~~~~~~~~

Every check of the bench was seen to fail once on a bad input. The case faults
were made in copies of the cases, the port faults with a wrapper around the
design that changed one port behaviour at a time, and the copy faults in
copies of the RTL.

================================================== ==================================================
Bad input                                          Result
================================================== ==================================================
a mandatory report word with one bit flipped       mismatch on channel 0, report 0
a mandatory response added at the end              response never arrived
the last response line removed                     response after the last expected one
a live register range that excludes the value      mismatch on response 0
a mandatory report added at the end                report never arrived
an optional report with a foreign word             passes (the line is skipped)
one position trigger moved by one edge             latency_max_cycles one higher
meta entry 11 doubled in the workload              samples_per_cycle 2.0000
``servo.hex`` one line short                       refused before the run starts
a bad hex digit, op 07, a missing file             refused before the run starts
``fab_in_ready`` high in a fabric reset            ready high while the fabric domain is in reset,
                                                   at the initial reset and at a pulse in mid-run
``fab_in_ready`` high in a servo reset             ready high while the servo domain is in reset
``fab_in_ready`` 24 cycles late, or never high     ready still low 16 cycles after the release,
                                                   at the initial reset and after a fabric and a
                                                   servo pulse
``fab_out_data`` changing while stalled            word changed before it was taken
``fab_out_data`` loaded between words              data changed between words (mutant 90 of the
                                                   sign-off draw, below)
``fab_out_valid`` high in a fabric reset           valid high while the fabric domain is in reset
responses swallowed at the port                    watchdog at the last drain point
``scan_out`` unknown (Icarus, stub design)         unknown value on the outputs
the gap copy switched one edge early               mismatch on channel 0, report 58 of ``commit_gap``
                                                   (a frame error in place of a position word)
the K copy switched one edge early                 mismatch on channel 2, report 17 of ``commit_gap``
                                                   (speed 24,123 in place of 10,072)
the gap copy switched one edge late                mismatch on channel 0, report 74 of ``commit_gap``
                                                   (a position word in place of a frame error)
the K copy switched one edge late                  mismatch on channel 0, report 17 of ``commit_gap``
                                                   (speed 10,072 in place of 24,123)
================================================== ==================================================

The copy faults were run on the third cut, where the gap and K copies share
one delay, so each fault splits them. The K faults are caught first by the
earliest commit across a valid gap, which lands a new K on the C3 confirming
sample on channels 0 and 1 and one sample after it on channels 2 and 3.
Every other run passes with each of the four faults. The two early faults are kept as
``tests/faults/early_gap_copy.patch`` and ``tests/faults/early_k_copy.patch``,
which apply with ``git apply``.

Verilator simulates two states, so the check for unknown values acts only in a
four-state simulator. The bench also compiles with Icarus Verilog
(``iverilog -g2012``), where it was seen to fail.

Mutants
-------

The sign-off mutant check (``signoff run signoff/tbs.toml --only mutants``,
default seed) draws 30 mutants over all modules and 20 more in control logic.
A mutant that the tool proves equivalent is not counted in its draw.
Two of the drawn mutants outlive every run. For each of them we found that no
input can change an output, but the tool could not prove it within its time
limit, so they count as survivors.

=================== ============ ============ ============ ===========
Draw                Caught       Needed       Equivalent   Survivors
=================== ============ ============ ============ ===========
all modules         28 of 30     26           3            4, 6
control logic       20 of 20     14           0            none
=================== ============ ============ ============ ===========

The figures are those of the third pipeline cut, from the CI part of sign-off
(``--only lock,design,bench,coverage,mutants``) on the merge commit 6abf667,
305 s for the check. The equivalent mutants were 10 (``settled`` stuck at 1 in
the fabric halt term of ``tbs_crossing_ctrl``), 14 (bit 56 of the arbiter's
skid data stuck at 0) and 23 (``returned_empty`` of a history writer never
reset).

On the second cut (latency 24) the draw caught 27 of 30 and 20 of 20, with
survivors 4, 9 and 26, in 1,669 s. Its first run there caught 25 of 30 and 17
of 20. The ``lpos`` run then gained a burst-count error inside the detector's
seven-edge window on every channel, which catches ``restart_pending`` stuck at
0, and the ``arithmetic`` run gained frames whose gap equals the setting and
quotients one unit either side of a rounding boundary.

Survivors
~~~~~~~~~

Mutant 4, ``tbs_history_writer``, ``record_valid`` inverted in the test that
sets ``read_waiting``. The decoder holds ``history_read_request`` until it sees
the grant, and the grant is already low in a record-write cycle, so a read
that meets a record write is issued one cycle later with or without
``read_waiting``. The mutant adds a second read of the same slot one or two
cycles after the grant. Its record reaches the decoder at most two edges after
the real one. The decoder is then still waiting for response credit, because
the response register that it has just loaded blocks credit for a cycle, and
it takes ``history_read_valid`` only in its data state, which it enters again
three edges later at the earliest. Only the SRAM sees the extra read.

Mutant 6, ``tbs_burst_framer``, bit 1 of ``idle_count`` inverted at the
register output (mutant 26 of the second cut's draw). Every reader of the
counter sees the stored value with bit 1 inverted, and the increment is applied
to that view. After n increments the counter then reads n for odd n and n xor 2
for even n. The timeout compares it with 65,535 after 65,535 increments, an odd
number, so the timeout comes at exactly the same sample. Nothing else reads the
counter.

Mutant 9 of the second cut's draw, ``s13_coarse`` of ``tbs_ratio_divider``
never reset, names a register that the third cut no longer has. The register
loaded the byte shift of the frame's AC at every edge, whatever the state, so
its reset value lived for one edge after the reset ended, and a division read
it only after a frame completed, at least 36 samples from the reset.

Coverage
--------

The sign-off coverage check counts the lines and branches of the RTL that the
bench runs reach. The CI part of sign-off on the merge commit 6abf667 gave
these figures on the third cut.

=========== ================ ======= =========================================
Measure     Covered          Needed  Not covered
=========== ================ ======= =========================================
lines       1,231 of 1,231   90%
branches    506 of 509       90%     ``tbs_report_writer`` lines 41 and 44
            (99.4%)                  (held speed and error values),
                                     ``tbs_reset_sync`` line 31 (``test_mode``)
=========== ================ ======= =========================================

Six points in constant functions, or in code that constants switch off, are not
counted. The second cut gave 100% of lines and 99.6% of branches.

Running the bench
-----------------

``make bench`` builds the bench with Verilator (``--binary --timing``) from the
files that ``design.json`` lists and runs every plusargs entry from the
repository root, with ``+period_ns`` added last. ``make bench-one TEST=NAME``
runs one case. Logs go to ``build/tb/runs/``. A run passes when its last line,
apart from Verilator's own closing lines, is ``BENCH PASS`` and no line reports
a failure. These local builds use the kit's SRAM model (with ``FUNCTIONAL``
defined) and the behavioural clock gate in ``tb/sg13g2_slgcp_1.v``. The sign-off
tool supplies its own cell models, and ``signoff run signoff/tbs.toml --only
design,bench`` is the reference result.

Checks outside the bench
------------------------

Four checks of our own cover what the bench cannot see. Each was shown to
fail on a planted fault, and the faults of all but the interpolation check are
kept as the sign-off's ``[[fault]]`` entries, so every full sign-off run
repeats them.

* ``tests/formal/run.sh`` (``make formal``) checks the commit timer with
  SymbiYosys against a reference of the landing rule, fed with the registered
  valid bit and the sample count as the channel gives them. From any start
  index and any commit index, across the 24-bit wrap, the coefficients load at
  exactly the edge after which the landing sample is the next valid sample, the
  landing strobe marks that sample in the input register, and the late flag
  and the pending window follow. The landing sample is the named one, or the
  next valid sample when its index has passed. It is a bounded check of 40
  cycles, with cover traces that reach a late commit and a commit that lands
  after the wrap. An unwrapped comparison
  (``tests/faults/unwrapped_commit_compare.patch``) fails it at step 2.
* ``tests/fourstate/run.sh`` (``make four-state``) runs the RTL in Icarus with
  four-state values and the kit's cell and SRAM models, releases both resets
  and fails if ``fab_in_ready``, ``fab_out_valid`` or ``scan_out`` is unknown
  in any fabric cycle afterwards, or if a register read of ``ID`` offered in
  the first cycles does not return ``54425331``. A response lane whose read
  side is never cleared (``tests/faults/uncleared_response_lane.patch``) fails
  it.
* ``tests/interp/run.sh`` (``make interp``) runs the peak detector in
  Verilator against floor(256 a / (a + b)) and the stamp, on both sides of
  every quotient boundary 256 a = k s for spans of 1 to 18 bits, at the
  operand limits and on 400,000 random peaks over every magnitude (409,205
  peaks in all), and checks the early low byte of T at s5 as well. A carry-in
  of 0 in the 4R - 3s row fails 19,646 of them, and a bit 0 that ignores the
  borrow of 4R - 2s fails 296,278. These two faults were planted by hand and
  are not sign-off entries.
* ``scripts/checks/`` hold the placed design to the floorplan and scan targets
  (``floorplan.py``), count every register's loads through buffers and
  inverters (``fanout.py``, at most 20), and shift a pattern through all eight
  chains of the scan-inserted netlist (``scan_shift.sh``). ``stage_balance.py``
  reads a stage report (``flow/stage_report.tcl``) and fails when the internal
  stages of the position pipeline spread over more than 0.8 ns, or when a stage
  of the release's stage table (``flow/stages.txt``, ``release/1.1/stages.txt``)
  has no figure or no registers, and
  ``flow/handoff_lef.py`` refuses an abstract with any shape in the notch.
  ``tests/checks/fail_once.sh`` plants one fault per check in a copy of the
  placed database, or gives the check a bad report or abstract, and shows each
  fail. It was last run on run 012b's placement with the scan shift case left
  out (that simulation takes 12 minutes), and every case failed as it should.
