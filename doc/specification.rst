Shantou-TBS specification
=========================

Shantou-TBS is the servo demodulator of the linear tape drive controller. It
takes four 8-bit servo ADC streams at 140 MHz, finds the servo stripe peaks, and
reports the lateral position, the tape speed and the longitudinal position
(LPOS) word of each channel over a 64-bit fabric link at 100 MHz. The same link
carries configuration, filter shapes and peak history reads inbound. The block
is built flat in IHP SG13G2 as one hard macro, ``tbs_top``, with six 256x48
single-port SRAMs, on an L-shaped outline whose north-east quarter is left to the
servo ADC.

What is visible at the ports and registers, and the exact arithmetic of every
report, is given in the interface note (Shantou-TBS interface). This note covers
the architecture, the pipeline, the clocking and the physical plan, and derives
the main sizes and margins.

Clocks and modes
----------------

============== ========== ========================================================
Clock          Period     Use
============== ========== ========================================================
``clk_servo``  7.14 ns    channels, packet decoder, registers, write sides of the
                          report and response lanes, read side of the inbound FIFO
``clk_fabric`` 10 ns      ``fab_in_ready``, inbound FIFO write side, lane read
                          sides, outbound arbiter and the ``fab_out`` register
============== ========== ========================================================

The two clocks are asynchronous. The only crossings are the inbound FIFO, the
four report lanes and the response lane (Gray pointers through two-flop
synchronizers) and the single-bit reset handshakes of the crossing controller.

There are two modes. In ``func`` both clocks run at their own periods, and
``test_mode`` and ``scan_enable`` are low. In ``shift`` the tester drives both
clock ports with its 25 MHz scan clock, so both clocks are defined at 40 ns, in
phase, and timed together, with ``test_mode`` and ``scan_enable`` high.

Targets are met at the slow corner (1.08 V, 125 C) with 5% OCV and, for hold,
at the fast corner as well. Setup uncertainty is 0.2 ns and hold uncertainty
50 ps on both clocks.

Channel datapath
----------------

Each of the four channels has its own copy of every unit below.

* **Input register.** Registers sample and valid at the notch corner. The
  servo pins feed this register and nothing else, so the 24-bit sample counter
  and the commit timer work from the registered valid bit. The sample reaches
  every filter tap, so the register is cloned from placed timing until no copy
  drives more than 20 loads.
* **Matched filter.** Transposed form with ``TAPS`` taps, 6-bit signed
  coefficients and an 18-bit signed sum (TAPS x 128 x 32 is at most 2^16). The
  active coefficients are kept as three radix-4 Booth digits each (0, +-1,
  +-2), recoded as they load. A tap adds three selected multiples of the sample
  and the incoming partial sum in two carry-save levels and one
  carry-propagate adder. The partial sums advance once per taken sample behind
  a clock gate that a taken sample enables, and the coefficient registers sit
  behind a second gate that a coefficient load enables, so neither group has
  an enable multiplexer.
* **Peak detector and interpolation.** The peak test and the first quotient bit
  (y[n+1] against y[n-1]) in one stage, then r = floor(256 a / (a + b)) as a
  restoring division. Bit 6 takes one stage, from trial differences whose
  halves were formed with the peak test, and 3s is formed beside it. Bits 5 to
  0 take two a stage: 4R - s, 4R - 2s and 4R - 3s are formed side by side, and
  the largest multiple that leaves no borrow gives both bits and the next
  remainder. Each remainder is picked at the start of the next stage, which
  keeps the last pair, whose remainder is not needed, as deep as the others.
* **Burst framer.** Groups peaks into bursts by the gap setting, classifies them
  A, B, C and D by their stripe counts (5, 5, 4, 4), keeps the sums of the stripe
  times and the pulse-shift metrics, and completes a frame at the fourth C
  stripe. The gap test runs on the peak's stamp before its fraction is known,
  and the fraction is compared with the last peak's as it leaves the divider,
  a stage ahead of the burst test. The sums advance in two steps, bits 12:0
  with the burst test and bits 30:13 a stage later, where the leading zeros of
  AC are also counted. A saturating idle counter ends an open frame after 65536
  samples without a peak.
* **Ratio divider.** One radix-2 SRT divider with a carry-save residual computes
  the position P, then the speed S from the same frame, 16 quotient bits each at
  two bits a cycle. AC is normalized by the framer's leading-zero count as the
  residual is loaded, so both divisors lie in [2^30, 2^31). The rounding is
  folded into the dividend, and a correction stage takes Q or Q - 1 by the sign
  of the last residual and saturates the word.
* **LPOS detector.** A four-state Viterbi decoder with register exchange, run
  once per frame on the two clipped pulse-shift metrics, and a 36-bit window
  that reports the word at its sync pattern.
* **History writer.** Writes a 48-bit record of every peak into the channel's
  history SRAM as a ring of 256, and serves history reads between writes.
* **Report writer and lane.** Builds the report words with their time tags and
  writes them, one an edge, into a 4-word asynchronous FIFO towards the fabric.

Shared units
------------

* **Inbound FIFO.** Fabric to servo, 4 words of 64 bits.
* **Packet decoder.** On ``clk_servo``. Handles one packet at a time in arrival
  order, so packet order decides every access to the shape SRAMs and every
  setting. Reads are started only against credits of the response lane.
* **Registers.** Global registers, the shadow settings of each channel, and the
  commit checks.
* **Shape library.** Two SRAMs holding taps 0 to 7 and 8 to 15 of 256 shapes.
  Apply shape reads one word of each and broadcasts it over a fixed two-stage
  pipeline into a channel's shadow coefficients.
* **Response lane.** A 4-word FIFO for register and history responses.
* **Outbound arbiter.** On ``clk_fabric``, round-robin over the five lanes into
  the ``fab_out`` register.
* **Crossing controller.** Stops both halves of every crossing on a reset of
  either domain, clears the pointers only once both sides are stopped, and
  restarts the crossings after both have cleared.

Settings and commits
~~~~~~~~~~~~~~~~~~~~

Every setting reaches the datapath at a known sample, whatever the crossing
delay, because it is applied by a commit that names the sample index. The
coefficients load at the edge after which the landing sample is the next valid
sample to enter the input register, so they are in place however long
``servo_valid`` stays low before it, and no taken sample sees them earlier. The
landing sample itself is taken by the shadow enable, and the active enable
switches at the next edge. The threshold, the gap and K each switch at the edge
where the landing sample's data first reaches the stage that uses them (the
peak test, the burst framer and the ratio operands), so each stage sees exactly
the settings in force for the samples that it handles, also when
``servo_valid`` has gaps. The pending bit holds off any further change until
the last copy has switched.

Position pipeline and latency
-----------------------------

The latency target is at most 24 servo cycles from the edge that loads the C
burst's completing sample into the input register to the edge that loads its
position word into the lane. The completing sample is the one after the fourth C
peak's sample, because its filter output confirms the peak. All stages after
the completing sample advance every cycle, so the count does not depend on
traffic.

===== ========================================================= =====================
Edge  Stage                                                     Registers
===== ========================================================= =====================
0     input register                                            ``s0_``
1     filter products and partial-sum add                       ``s1_``
2     peak test, fraction bit 7, halves of the bit 6 trials     ``s2_``
3     fraction bit 6, stamp, 3s                                 ``s3_``
4     fraction bits 5 and 4, low half of the gap distance       ``s4_``
5     remainder picked, fraction bits 3 and 2, high half of the ``s5_``
      gap distance
6     remainder picked, fraction bits 1 and 0, gap and fraction ``s6_``
      compares, framer state decoded for both burst outcomes
7     burst test, framer state, bits 12:0 of the sums           ``s7_``
8     bits 30:13 of the sums, leading zeros of AC               ``s8_``
9     AC and D shifted, dividend loaded as a carry-save pair    ``s9_``
10-17 ratio divider, two SRT digits a step, 8 steps             ``s9_``
18    quotient corrected and saturated into the report lane     lane
===== ========================================================= =====================

The latency is 18 cycles, 6 under the target. The speed word follows at 27
and the LPOS word at 29. Sums after the filter are kept to carry chains of 13
bits at most, because synthesis maps every adder that is off its own critical
path as a ripple chain, which placement then stretches. Where a stage needs a
wider sum (the 22-bit differences of the fraction rows and bits 30:13 of the
frame sums), the upper part is formed for both carries and picked by the lower
part's carry out. Wider carries are formed only for comparisons: the peak test
at edge 2, the gap and fraction compares at edge 6, the speed overflow test at
edge 9 and the sign of the last residual at edge 18. Both corrected words (from Q and from
Q - 1) are formed beside that carry, and its sign picks one in the report
writer's last multiplexer, so the correction and the lane write share one
stage and no stage after the divider is left light. The filter stage cannot be
split, because the transposed loop closes one product and one add per cycle.
Its depth (three Booth-selected multiples and the partial sum through two
carry-save levels into an 18-bit add) sets the cut. The stage-balance target
asks every internal stage of the pipeline to lie within 0.8 ns of the worst
stage's setup slack in the routed database.

Stage registers carry their stage's prefix, also where they drive a unit's
port, because synthesis names a register after a wire that it drives and the
stage report groups registers by that name. The registers that keep names of
their own (the lane's storage and write pointer, the framer's state) are
assigned to the stage that writes them by a table in the stage report, and
the stage-balance check fails when any stage of the table has no figure.

Memories
--------

============= ===== ================================= =============== ==============
Use           Count Macro                             Written by      Read by
============= ===== ================================= =============== ==============
shape library 2     RM_IHPSG13_1P_256x48_c2_bm_bist   packet decoder  apply shape
peak history  4     RM_IHPSG13_1P_256x48_c2_bm_bist   history writer  history read
============= ===== ================================= =============== ==============

Each macro is 596.48 x 118.78 um with its pins on one long edge. Its clock to
output is about 5.3 ns at the slow corner, which leaves 7.14 - 5.3 - 0.2 = 1.64
ns for the wire and the setup of the capture register. Every read port is
therefore captured by a register placed within about 50 um of its pins, with no
logic in between. Input hold at the macro is up to about 1 ns at the slow
corner, so the macros' clock pins are taken early on the tree, which helps both
the read path and that hold. ``A_DLY`` is tied high, the BIST inputs are tied
inactive and the bit masks are all ones. Every register that drives a macro pin
is reset on a clock edge, so a reset never moves an address inside the macro's
hold window.

Floorplan
---------

The bounding box is 1.5:1, with the north-east quarter notched out for the
servo ADC. The outline is sized so that the routed design (standard cells
without fill or decap, plus the six SRAMs) comes to 54% of the L's core area,
within a point. The first cut assumed about 24 um2 a cell::

    cells + SRAMs = 31,500 x 24 um2 + 6 x 70,850 um2 = 1.18 mm2
    L core area   = 1.18 mm2 / 0.54               = 2.19 mm2
    bounding box  = 4/3 x L area                  = about 2,100 x 1,400 um

The first full pass measures the real area with scan, clock trees and repair in,
and the outline is then sized again. Run 011 measured 1.523 mm2 of cells after
the clock tree, which gave a die of 2,720 x 1,814 um. The second pipeline cut
placed 6% larger, and run 013b measured it at 1.652 mm2 after the clock tree::

    cells + SRAMs = 1.652 mm2 + 0.425 mm2          = 2.077 mm2
    L core area   = 2.077 mm2 / 0.54               = 3.85 mm2
    bounding box  = 2,800 x 1,867 um (L core 3.851 mm2)

Run 013c on that outline ended at 54.1%. The third cut places about 3.5%
smaller than the second (runs 012d and 014), so the outline was sized once
more from 013c's growth of 12.1% between placement and the final database::

    cells + SRAMs = 1.429 mm2 x 1.121 + 0.425 mm2  = 2.027 mm2
    L core area   = 2.027 mm2 / 0.54               = 3.75 mm2
    bounding box  = 2,760 x 1,840.86 um (L core 3.743 mm2)

The final databases on that outline hold 1.606 mm2 of cells in run 015a,
1.591 mm2 in run 015c (timing-driven placement) and 1.588 mm2 in run 016b2,
54.3%, 53.9% and 53.8% of the L core. This is the outline to freeze: a die area of 5,080,774 um2 in the
bounding box and 3,813,188 um2 in the L.
Utilization is always measured on the L core area.

* The SRAMs sit in three face-to-face pairs. The pin edges of the two macros of a
  pair face a shared channel of 120 um, which holds the pair's capture
  registers, hold buffers and ties. Each pair stands at least 60 um from the die
  edge or the notch at the far end of its channel, so that the channel opens at
  both ends (run 011 overflowed over the SRAMs where a channel opened at one
  end). The gap grows until the strip holds a TopMetal1 strap of each supply,
  since the grid cannot reach the rails of a strip without one (run 013a). The
  capture registers of every read port are placed at their pins. The channel
  carries a partial blockage during global placement only, because the
  legalizer treats it as a full one and would push the capture registers out
  of the pair (run 013c). Rows stop 3 um from every macro edge: the macro's
  n-well runs along its pin edge, and a flipped row next to it would leave less
  than the 1.8 um of p-well that NW.b1 asks for. The lower macro is mirrored (MX) and the
  upper one upright (R0). No macro is rotated by 90 degrees, because their
  Metal4 supply pins must cross the Metal5 straps.
* The channel 0 and 1 history pair is on the south edge under channels 0 and 1,
  the shape pair on the south edge west of it, and the channel 2 and 3 history
  pair on the north edge of the upper arm, near the notch. The macros block
  Metal1 to Metal4, so they stay on the outer edges, clear of the path from the
  notch corner to the west edge.
* Channels 0, 1 and 2 are in the lower arm, channel 2 in the elbow just west of
  the inner corner. Channel 3 and the fabric side are in the upper arm. The four
  input registers sit at the inner corner, where the samples enter.
* The crossings, the decoder and the registers are on the west side at the elbow
  of the L, facing the fabric pins. The report lanes sit by their channels, and
  their fabric-side reads cross the die at 100 MHz.
* Pins are placed by script at positions computed from this plan: the servo
  samples on the notch's two inner edges next to the inner corner, with
  ``clk_servo`` and ``rst_servo_n`` at the corner; the fabric link, its clock
  and reset on the west edge; scan and test on the south edge.

Power grid
----------

Metal1 follow-pin rails, Metal5 horizontal straps and TopMetal1 vertical straps
at about 75 um. The block's supply pins are the TopMetal1 straps, which the chip
feeds from TopMetal2. The block never uses TopMetal2. Each SRAM pair gets Metal5
straps across its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD,
``VSS!`` on VSS). No grid is drawn over the notch. The static drop limit is 3%
a rail inside the block, because the chip's own grid takes the rest of the
budget.

Resets and crossings
--------------------

Each reset pin enters one synchronizer, which catches the pin asynchronously and
hands the domain a reset that asserts and releases on the domain's clock. The
rest of the domain uses that reset only, so every reset of a flop happens just
after a clock edge and is timed like data. This is what keeps the shape SRAMs
intact through a servo reset, and keeps ``fab_in_ready`` from moving at an
arbitrary time when the other domain resets.

The crossing controller runs a small handshake in each domain: run, halt, clear,
run. A domain halts its halves of every crossing when it is in reset or sees the
other domain's reset, clears its pointers once it sees the other side halted,
and runs again once it is out of reset and sees the other side cleared. No Gray
pointer can therefore change while the other side may push or pop.

Clock trees
-----------

Each clock has its own tree, built within the kit's fanout limit of 8. The
tree builder hangs the SRAM clock pins and the twelve clock gates on a macro
tree of their own and balances it to the registers with chains of delay
buffers. After the tree, three steps correct it:

- Clock buffers whose net crosses an SRAM are moved to the centroid of their
  sinks, where that does not lie on an SRAM, so that the wire across the SRAM
  is the buffer's input and not its output (run 015c left a framer register's
  clock pin at 163 ps of slew on such a net).
- The tree builder does not balance the registers behind a gate against the
  rest (channel 3's filter registers were 0.27 ns early on run 013c's tree,
  which the filter stage lost at sign-off). Each gate's clock input is delayed
  by buffers until the mean arrival of its registers is within 50 ps of the
  register tree's mean.
- The SRAM clock pins are taken early (useful skew). Each pin moves up its
  branch of the tree, to the net that brings it 0.8 ns before the registers'
  mean arrival through one clock buffer placed at the pin; buffers left
  without a load are removed. The read path (about 5.3 ns from clock to
  output at the slow corner) gains that time, and the SRAM inputs need less
  hold delay. Input setup at the SRAMs had 3.41 ns to spare on run 015c.

In shift mode both clock pins carry the tester's clock, and paths from the
shorter fabric tree into servo registers, the scan inputs among them, need hold
delay that the functional view does not ask for. The flow repairs hold once
more after the tree with the shift constraints loaded, and again on the routed
database after the functional repair there.

Port budgets
------------

=============== ======== ======== ==============================================
Ports           Budget   Period   Inside the block
=============== ======== ======== ==============================================
servo inputs    3.6 ns   7.14 ns  3.34 ns to the input register (0.2 ns uncertainty)
fabric inputs   4.0 ns   10 ns    5.8 ns to the first register
fabric outputs  4.5 ns   10 ns    5.3 ns from the output register
=============== ======== ======== ==============================================

The servo inputs are ``servo_sample0`` to ``servo_sample3`` and ``servo_valid``.
The fabric inputs are ``fab_in_data``, ``fab_in_valid`` and ``fab_out_ready``,
and the fabric outputs ``fab_out_data``, ``fab_out_valid`` and ``fab_in_ready``.
The budgets count from the mean clock arrival at the registers. The input
registers of the channels sit at the notch corner beside their pins, and the
``fab_out`` register and ``fab_in_ready`` register sit by the west edge.

Scan
----

Full scan runs in 8 chains whose lengths are within 10% of each other, stitched
by placement. The fabric domain holds only a few hundred flops, so the chains
mix the two domains, and a lockup latch (``sg13g2_dllrq_1``) sits on each link
where a chain passes from one clock tree to the other. Every synchronizer stage
except the last stays a plain flop outside the chains (45 flops), so no chain
ends on a synchronizer's first stage. The scan ports are declared in the RTL,
with ``scan_out`` tied low before insertion, so the RTL, netlist and LEF agree.
With about 12,000 flops, a chain holds about 1,500, and the 10% target
allows chains from about 1,425 to 1,575.

Sizing
------

``TAPS`` is set from the first synthesis at the value, within 8 to 16, that
brings the placed design nearest 31,500 standard cells. The run records give the
cell counts at each value tried. Every value lies well above that estimate,
because the kit has no full-adder cell and each tap costs about 2,000 cells
over the four channels. At 8 taps the upper shape SRAM is never read and
synthesis removes it, so ``TAPS = 9`` is the smallest setting at which both
shape SRAMs serve the filter.

The planned size is therefore the synthesized netlist at ``TAPS = 9``, about
64,000 cells without the buffers and tie cells that synthesis adds (63,971 in
the netlist of the third pipeline cut). The limits give that planned size
(``cells = 64000``), and sign-off's size check allows 1.5 times it, 96,000
logic cells. Scan, the clock trees and timing repair bring the placed design to
about 83,000 cells.
