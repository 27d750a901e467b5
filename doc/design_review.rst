Shantou-TBS design review
=========================

The plan was read against the requirements before any design work, in three
passes that each hunted one kind of failure (ordinary operation; limits, errors
and mode changes; budgets), and a second reading later worked further cases
through it. Every finding below was fixed in the plan or in the specification,
and each row names the bench run (``+test=NAME``), model test or flow run that
covers it.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - An apply-shape reaches the servo side after 2 or 3 servo edges, so the
       coefficients change at sample m or m+1 and the next filter outputs
       differ. Threshold and gap writes alike.
     - high
     - Shadow registers, applied by a commit at a named sample index. Each stage
       switches where that sample reaches it.
     - ``commits`` (mid-stream commits on every channel, a late commit)
   * - O2
     - The rounding stage (increment, negate, saturate) is about 2 ns lighter
       than a divider step, against the 0.8 ns stage-balance target.
     - medium
     - The dividend 2^16 abs(2AB - AC) + AC over 2AC rounds the magnitude, and
       sign and saturation come from the operand stage. The second cut brings
       back a correction stage (s23, s18 in the third cut), for the SRT
       divider's last residual sign, and its balance is open (S1 below).
     - ``arithmetic`` (ties of both signs, both saturation limits); model unit
       tests; stage-balance script on the routed database
   * - O3
     - The speed word was a period: doubling the tape speed halved it.
     - medium
     - S = K / AC on the same divider after P, in its own report word.
     - ``arithmetic`` (two tape speeds); ``workload`` speed words
   * - O4
     - y = 900, 1000, 1000 gave r = 256, which 8 bits cannot hold.
     - medium
     - Peak test y[n] >= y[n-1] and y[n] > y[n+1], so b > 0 and r <= 255.
     - ``arithmetic`` (flat tops on both sides); model unit tests
   * - O5
     - A history response cannot carry 48 record bits, a 24-bit time tag and
       its type in 64 bits.
     - low
     - Only report words carry the time tag.
     - ``history`` (every response field)
   * - L1
     - A fabric reset between a shape load's payload words left the decoder
       waiting, and the next header was taken as payload, corrupting shape k.
     - high
     - Every word carries its kind. A header where payload is expected ends the
       packet as truncated. A fabric reset resets the parser and the response
       sequencer through a servo-side copy.
     - ``reset_fabric`` (reset between payload words and during a 256-record
       read, each followed by a register read in the first cycle after)
   * - L2
     - A servo reset moved a lane's Gray write pointer from 111 to 000 at once,
       so the fabric side could count 5 words and pop delivered words again.
     - high
     - Both halves of every crossing stop before either pointer clears, and
       pointers clear only on their own clock edge, through the crossing
       controller's handshake.
     - ``reset_servo`` and ``reset_fabric`` (lanes and inbound FIFO partly full)
   * - L3
     - The coefficients sat behind the filter's clock gate, so an apply with the
       channel disabled or no valid sample was lost.
     - high
     - The broadcast loads the shadow coefficients, and the gate's enable
       includes the coefficient load.
     - ``disabled`` (apply and commit disabled and with valid low)
   * - L4
     - With ``fab_out_ready`` low, the decoder could issue three history reads
       against one free slot, and a register read could overtake them.
     - medium
     - Reads start against credits that count reads in flight, and responses
       leave in packet order.
     - ``history`` (reads under long stalls, then a register read)
   * - L5
     - A stop of 2^24 + 3,000 samples read as a 3,000-sample interval, because
       the stamp wraps.
     - medium
     - A saturating idle counter ends an open frame as a frame error after
       65536 samples without a peak.
     - ``frame_errors`` (idle gaps just under and just over 65536 samples)
   * - B1
     - A 5 to 6 ns stage cut put interpolation at 4 bits a stage (about 7.6 ns)
       and left the filter stage 1.15 ns easier than a divider step.
     - high
     - The filter stage's depth sets the cut. The first cut took 2 bits a
       stage in both dividers (latency 17). Placed timing then called for a
       second cut with no sum wider than 12 bits after the filter, one
       interpolation bit a stage and a carry-save SRT ratio divider (latency
       24).
     - placed timing per stage; stage-balance script on the routed database
   * - B2
     - The outline was sized before scan, the clock tree and repair, so the
       design would land near 60% rather than 54%.
     - high
     - The outline is sized from the first full pass's final area, measured on
       the L core area.
     - utilization script on the final database
   * - B3
     - The upper arm held the channel 2 and 3 SRAM pair, two channels and the
       fabric side (62 to 74% density, against 31% in the lower arm).
     - medium
     - Channel 2 moves to the lower arm's elbow. The floorplan script reports
       each arm's density.
     - per-arm density report at placement
   * - B4
     - Separate chains per clock domain leave one chain 62% short, and mixed
       chains leave bare links between the two trees.
     - medium
     - Mixed chains with a lockup latch on each link that changes tree.
     - scan shift simulation through all 8 chains; shift-mode hold at sign-off
   * - lesser
     - A history read of a slot never written since reset returned undefined
       SRAM data.
     - low
     - Fill count and a fixed empty record.
     - ``history`` (a read right after reset)
   * - lesser
     - SRAM input hold is up to about 1 ns at the slow corner.
     - low
     - SRAM clock pins taken early on the tree.
     - hold at both corners in sign-off

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stripes 8,000 samples apart and 48,000 between bursts give
       AC = 163,840,000, which wraps a 27-bit sum, and the position reads
       +32,767 with no error.
     - high
     - AB and AC are kept to 29 and 30 bits (ten spacings of up to 2^16 + 1
       samples), and the divider's operands are sized for them.
     - ``arithmetic`` (the slow-tape frame); model unit test
   * - R2
     - An asynchronous servo reset 0.3 ns after an SRAM clock edge clears the
       address inside the SRAM's hold window, so a write lands in another shape.
     - high
     - Every flop sees a reset that asserts and releases on its clock, so the
       SRAM is disabled at the same edge as its address clears, and the path is
       timed.
     - hold at both corners in sign-off; ``reset_servo``
   * - R3
     - A raw servo reset cleared ``fab_in_ready`` asynchronously to the running
       fabric clock, breaking the link protocol.
     - high
     - ``fab_in_ready`` drops through a ``clk_fabric`` synchronizer of the servo
       reset state, and the crossings flush only once both sides are halted.
     - ``reset_servo`` (ready rule checked every cycle); crossings in sign-off
   * - R4
     - One commit switched settings used at different pipeline depths, so a
       frame used the old or the new K depending on gaps in ``servo_valid``.
     - high
     - Each setting is tied to the sample that confirms a peak, and each copy
       switches when that sample reaches its stage.
     - ``commit_gap`` (the same stream with and without a valid gap)
   * - R5
     - Writes after a pending commit changed the set that it applied, depending
       on crossing time.
     - medium
     - A readable pending bit. Shadow writes, apply-shape and commits for a
       channel with a pending commit are rejected and flagged.
     - ``commits`` (rejects while pending, pending bit read back)
   * - R6
     - An unsigned test of a commit index after the 24-bit sample counter wraps
       applies the settings 272 samples early.
     - medium
     - A commit is pending when (N - C) mod 2^24 is below 2^23, else late.
     - ``commits`` (2^23 - 1 ahead waits, 2^23 ahead is late); model unit test
       across the wrap

Review of the second cut
------------------------

The second pipeline cut (latency 24, carry-save SRT ratio divider, one
interpolation bit a stage, Booth filter taps, servo pins into the input
register only) was reviewed in the same way. The reading ran the new divider
against the model on 70,860 frames (AC from 1 to 2^30 - 1, rounding ties,
saturation edges, K / AC at and around 2^16), the peak detector and
interpolation on 201,290 peaks, the filter tap exhaustively for two taps, the
commit proof, and the bench with extra commits under random valid gaps. None
of these found a difference from the model. The findings are in the documents
and the balance of the cut.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Light stages beside deep ones: s13 (byte shift and priority encode) and
       s23 (residual sign and a 2:1 pick) are a few gate levels, against the
       filter stage, so the spread can exceed the 0.8 ns stage-balance target.
     - medium
     - Open in this cut. Placement shows s9, s11, s12 and s13 2 to 3 ns
       lighter than s1 (run 012). The third cut (below) merges the light
       stages and places within 0.772 ns (run 014e).
     - stage-balance script on the placed and routed databases
   * - S2
     - The specification named only two wide carries after the filter; the
       peak test and the speed overflow test form others, and
       ``speed_overflow`` carries no stage prefix, so the stage report does not
       group it.
     - low
     - The specification lists every wide comparison. The register keeps its
       name for now, so its slack shows only in the clock's worst paths.
     - stage report
   * - S3
     - The README still gave a latency of 17 cycles where every bench run
       measures 24, with no margin left to the target.
     - low
     - README and verification notes give 24.
     - ``workload`` latency figures

Review of the third cut
-----------------------

The third cut answers S1. It takes the fraction bits two a stage, compares the
whole fraction as it leaves the divider, adds bits 30:13 of the frame sums in
one stage with the leading-zero count of AC, and loads the divider's residual
straight from the framer's registers. The latency falls from 24 to 19 cycles.
Its placement (run 014e) spreads the stages over 0.772 ns, from s5 at
-0.014 ns to s2 at +0.758 ns, against 3.51 ns for the second cut (run 012d).
After the clock tree and global routing of the same run the spread is
0.714 ns, with s6 deeper than the filter stage. The detailed route has not
been built. We worked the cases below through the
new RTL, each against the model or a planted fault, and the bench, the formal
and four-state checks and the interpolation check pass on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A fraction row with 4R = 3s exactly (256 a = k s where the two bits of
       the pair are 11). 4R - 3s is then zero, and a row that forms 3s as
       ~s + ~2s with only one of its two correcting ones takes 10 and leaves
       a remainder of s. A carry-in of 0 in that row fails 19,646 of the
       interpolation check's peaks.
     - high
     - 3s is formed once at s3 from the resolved divisor, and each row
       subtracts it with the usual carry-in of one.
     - ``make interp`` (both sides of every quotient boundary, spans of 1 to
       18 bits)
   * - T2
     - Fractions 0x41 and 0x40 behind equal stamp distances. The second cut
       compared bits 7:1 a stage ahead and bit 0 at the burst test, but bits 1
       and 0 now arrive together, and a compare of bits 7:2 alone takes the
       two as level. A compare that counts equal fractions as below fails the
       ``arithmetic`` and ``frame_errors`` runs.
     - high
     - The whole low byte of T is compared at s6 from the divider's bits
       ahead of their register.
     - ``arithmetic`` (gaps equal to the setting), ``frame_errors``
   * - T3
     - A new K landing at the sample just after the C3 confirming sample. K is
       now taken with the C3 peak at s5, so its copy moves from seven edges
       after the landing to four, beside the gap. The bench changed K only
       two and three samples after the confirming sample, and a copy one edge
       early or late passed every run.
     - high
     - ``commit_gap`` lands a new K at the confirming sample (channels 0 and 1)
       and one sample after it (channels 2 and 3). Both faults now fail it.
     - ``commit_gap``
   * - T4
     - The leading zeros of AC taken from the sum registers, which still hold
       the C2 stripe's AC at s8. The shift then leaves the divisor out of
       [2^30, 2^31), and every run that reports a position fails.
     - high
     - The count is taken from the sum as it is formed at s8. The peak that
       completes a frame (C3) always updates AC, so the count is never stale
       on that edge.
     - every run with position reports
   * - T5
     - The divider's sequence started from the framer's s8 flag, so the load
       strobe, decoded from the count, came one edge late and every position
       word left at 20 in the first bench run.
     - medium
     - The count starts from ``s7_frame_done``, so the residual loads at edge 9
       and the word leaves at 19.
     - latency figures of every run
   * - T6
     - Synthesis names a register after a wire that it drives, so registers
       that drive a unit's port, or a renamed copy, fell out of the stage
       groups: the leading-zero count at s8, the low sums and error word at
       s7, the peak flags at s2 to s6, and the burst decision at s6 while it
       was read as ``new_burst``. The stage report then missed the deepest
       paths of s8 and s6.
     - medium
     - Every such port carries its stage prefix, and the burst test reads the
       s6 registers by their own names. The unit synthesis of one channel
       grouped 11 registers in s8 before the ports were renamed and 93 after.
     - stage report (register count of each stage)


Review of release 1.1
---------------------

Release 1.0 was found to lose or repeat words at its ports around a servo
reset, to set a reject flag out of packet order, and to leave registers out of
the stage-balance check. Release 1.1 mends these in the RTL of
``release/1.1/rtl`` and keeps release 1.0's files as they are. Its changes to
the crossings and to the end of the pipeline were worked through the cases
below against the model and the bench. The times are from simulation at the
rated clocks, counted from the fall of the reset pin.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A 2.4 ns pulse on ``rst_servo_n`` puts the servo domain in reset from
       +11.9 to +19.1 ns. ``fab_in_ready`` stays high at the ``clk_fabric``
       edges of +16.8, +26.8 and +36.8 ns, because the fabric side learns of
       the reset through two synchronizer stages. An ID read accepted at any
       of them went into the inbound FIFO, and the restart's clear discarded
       it, so it was never answered.
     - high
     - A ready register cannot fall earlier, so the accepted words are kept.
       The inbound FIFO is cleared only by a restart that a fabric reset
       starts (a discard flag crosses beside ``fabric_halt``), and the decoder
       takes the kept words up when the servo side runs again.
     - ``reset_servo`` (an ID read accepted inside the pulse's reset and one
       offered in the first fabric cycle after its release)
   * - U2
     - ``fab_out_ready`` low, a history read under way, then a servo reset of
       20 cycles. The word in the outbound arbiter's skid register had left
       its lane, so neither the halt nor the clear of the lanes reached it,
       and it left after the word in ``fab_out``.
     - high
     - The arbiter drops the skid word while the fabric side is halted. The
       interface note says which words can still leave after a servo reset
       begins.
     - ``reset_servo`` (one word only from before the reset, then normal
       traffic)
   * - U3
     - A rejected apply shape and a STATUS write of 0x4 reach the decoder in
       consecutive cycles. The reject was registered one edge late and met
       the clear at the same edge, where the event wins, so STATUS read 0x05.
     - medium
     - The reject is raised in the cycle in which its packet is handled, like
       a register write. The unknown and truncated counters keep their
       registered events, because no write clears them and a read answers
       three edges after its packet at the earliest.
     - ``registers`` (a rejected apply shape and a rejected commit, each
       followed at once by the clear)
   * - U4
     - The stage report grouped registers by the ``s<N>_`` prefix alone, so
       the lane's storage and write pointer, written by the last edge of the
       pipeline, and the framer's state had no figure, and a missing stage
       passed.
     - medium
     - A table in the stage report assigns each register without a prefix to
       the stage that writes it, and the check fails on any stage of the table
       without a figure. The divider's corrected word goes straight into the
       lane at edge 18 (the latency falls from 19 to 18), so the correction
       and the lane write share one full stage.
     - stage-balance check on the routed database; the check's own failure
       on a report without a stage
   * - U5
     - A servo reset between the header and the payload words of a shape
       load. The payload words are now kept in the inbound FIFO, and the
       restarted decoder meets them with no header.
     - low
     - The decoder drops a payload word without a header and counts it as
       unknown, so no shape is written. This follows from the decoder's
       payload rule, which ``registers`` covers for malformed packets; no
       bench run resets the servo side inside a shape load.
     - reading of the decoder; ``registers`` (stray payload words)
   * - U6
     - The size limit was twice the planned size, so a netlist of double the
       planned cells passed.
     - low
     - The limits give the planned size, 64,000 cells, and sign-off allows
       1.5 times it.
     - sign-off size check
