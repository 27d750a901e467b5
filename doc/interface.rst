Shantou-TBS interface
=====================

Shantou-TBS takes four 8-bit servo ADC streams on ``clk_servo`` and talks to the
drive controller over a 64-bit fabric link on ``clk_fabric``. This note gives
everything that is visible at the ports and in the registers, with the exact
arithmetic of every report field. The reference model (``model/``) follows it
bit for bit, and the testbench checks against the model.

Ports
-----

==================== ===== ====== ========== ==========================================
Port                 Dir   Width  Clock      Function
==================== ===== ====== ========== ==========================================
``clk_servo``        in    1                 servo clock, 140 MHz
``rst_servo_n``      in    1                 servo domain reset, active low
``servo_sample0..3`` in    8      clk_servo  two's-complement ADC sample of channel N
``servo_valid``      in    4      clk_servo  bit N qualifies ``servo_sampleN``
``clk_fabric``       in    1                 fabric clock, 100 MHz, asynchronous
``rst_fabric_n``     in    1                 fabric domain reset, active low
``fab_in_data``      in    64     clk_fabric inbound word
``fab_in_valid``     in    1      clk_fabric inbound word present
``fab_in_ready``     out   1      clk_fabric inbound word accepted when both are high
``fab_out_data``     out   64     clk_fabric outbound word
``fab_out_valid``    out   1      clk_fabric outbound word present
``fab_out_ready``    in    1      clk_fabric outbound word taken when both are high
``test_mode``        in    1                 test mode, low in functional use
``scan_enable``      in    1                 scan shift enable, low in functional use
``scan_in``          in    8                 scan chain inputs
``scan_out``         out   8                 scan chain outputs
==================== ===== ====== ========== ==========================================

Samples have no back-pressure. A sample is taken on every rising edge of
``clk_servo`` at which its ``servo_valid`` bit is high. Both links transfer one
word on every rising edge of ``clk_fabric`` at which valid and ready are both
high. A word presented on ``fab_out_data`` with ``fab_out_valid`` high is held
unchanged until it is taken, and between words ``fab_out_data`` keeps the last
word that was presented (zero after a fabric reset).

Resets
------

Each reset pin is caught asynchronously and released through a synchronizer in
its own domain, so the logic of a domain enters and leaves reset on its own
clock edges:

* the domain enters reset at the second rising edge of its clock after the pin
  falls (at the latest the third, if the pin falls close to an edge), and a pulse
  shorter than a clock period is still caught;
* the domain leaves reset at the third rising edge after the pin rises. We call
  that edge the domain's release edge, and number the edges after it 1, 2, 3 and
  so on.

Both clocks must keep running while either reset pin is low. Once
``fab_in_ready`` has risen after a reset, either clock may stop, and the link
waits for it. In test mode (``test_mode`` high) the synchronizers are bypassed
and the pins act directly.

A servo reset clears all servo-domain state: settings (shadow and active),
coefficients (to zero), counters, the framers and detectors, the history fill
counts (so every history slot reads as empty) and the packet decoder. The shape
SRAMs keep their contents, because every register that drives an SRAM pin is
reset on a clock edge and the SRAM is disabled in the same edge. A word already
in the ``fab_out`` register stays there until it is taken.

A fabric reset clears the fabric side (the ``fab_out`` register, the outbound
arbiter and the fabric halves of the crossings) and, through a copy of the reset
synchronized into the servo domain, the packet decoder's parser and response
sequencer. It does not change any register, counter or SRAM.

A reset of either domain stops both halves of every crossing FIFO before either
pointer is cleared, and the crossings restart only after both sides have cleared
(single-bit handshakes through two-flop synchronizers). Every word waiting in
any of the five outbound lanes is then discarded. The words in the inbound FIFO
are discarded only when a fabric reset starts the restart. After a servo reset
alone the inbound FIFO keeps every word that it has accepted, and the decoder
takes them up in order once the servo side runs again. A packet that the decoder
had begun when the servo reset came is lost, and a payload word of it that is
still waiting is counted as unknown.

``fab_in_ready`` is driven by a ``clk_fabric`` register. It is low while the
fabric domain is in reset, from the third ``clk_fabric`` edge after the servo
domain enters reset, while the crossings restart, and while the inbound FIFO is
full. It rises at most 16 ``clk_fabric`` cycles after the later of the two
release edges. After each accepted word ``fab_in_ready`` is low for one cycle,
so the inbound link takes at most one word every two ``clk_fabric`` cycles. The
port's own logic, the write side of the inbound FIFO, is never in reset when it
accepts a word. A word accepted in the edges before ``fab_in_ready`` falls, while
the servo side may already be in reset, waits in the inbound FIFO and is handled
when the servo side runs again. A word offered in the first cycle after a reset
ends waits for ``fab_in_ready`` and is then handled normally, and a register
read sent that way returns the register's value after that reset, which after
a fabric reset alone is the value that it held.

A servo reset also ends the outbound traffic from before it. A report due at
the edge at which the servo domain enters reset is still written into its lane,
and the fabric side pops the lanes until it has seen the halt, two or three
``clk_fabric`` edges later. A popped word that reaches the ``fab_out`` register
in that time leaves normally. Every other word from before the reset, in a lane
or in the outbound arbiter's holding register, is discarded. A word already in
the ``fab_out`` register stays there until it is taken.

Reports that the servo side produces while the crossings are stopped are dropped
and counted in the channel's drop counter. Words that were already in a lane are
lost without being counted.

Time tags
---------

The servo domain keeps a 24-bit time counter that is zero after the release edge
and counts every ``clk_servo`` edge after it, wrapping at 2^24. Every report word
carries the value that the counter takes at the edge that writes the word into
its report lane, which equals the number of that edge after the release edge.

Sample counts and settings
--------------------------

Each channel counts its valid samples in a 24-bit sample counter, whether or not
the channel is enabled. A sample's index is the counter value before it, so the
first valid sample after reset has index 0. Indices wrap at 2^24.

A valid sample is taken by the channel's datapath only if the channel is enabled
by the setting in force at that sample. A sample that is not taken changes
nothing but the sample counter and the idle counter. In what follows, x[j] and
y[j] are the taken samples and filter outputs in their order.

Every setting is written to a shadow register and applied by a commit, which
names the sample index N at which it takes effect. From sample N on:

* enable decides whether sample N and later samples are taken;
* the coefficients multiply sample N and later samples (each product uses the
  coefficients in force at the sample that it multiplies);
* threshold, gap and K apply to every peak whose confirming sample (the taken
  sample after the peak) has index N or later, and to the frame that such a peak
  completes.

Commits
~~~~~~~

A commit for sample N arriving when the next sample index is C is pending if
(N - C) mod 2^24 is below 2^23. It then lands at the sample whose index is N.
Otherwise the count has passed: the channel's late flag is set when the commit
is handled, and the commit lands at the next valid sample. While a commit is
pending, and for 8 further ``clk_servo`` cycles after it lands, the channel's
pending bit is set, and every shadow write, apply-shape and further commit for
that channel is rejected: it changes nothing and sets the channel's sticky
reject flag. The host is expected to read the pending bit before it writes a
new set.

Data path arithmetic
--------------------

Matched filter
~~~~~~~~~~~~~~

The filter has ``TAPS`` taps with 6-bit signed coefficients c0 to c(TAPS-1), and
gives the full-precision 18-bit signed sum::

    y[n] = c0 * x[n] + c1 * x[n-1] + ... + c(TAPS-1) * x[n-TAPS+1]

where each product uses the coefficients in force at the sample that it
multiplies, and samples before the first taken sample after reset count as zero.

Peak detector
~~~~~~~~~~~~~

With the threshold thr (16 bits, unsigned) in force at the confirming sample, a
peak is at taken sample n if::

    y[n] > thr  and  y[n] >= y[n-1]  and  y[n] > y[n+1]

where y[-1] is zero. A flat top is therefore taken at its last sample. With
a = y[n] - y[n-1] and b = y[n] - y[n+1], the interpolated fraction is::

    r = floor(256 * a / (a + b))          (0 to 255, because b > 0)

With i the sample index of the peak sample, the peak time in 1/256 sample is::

    T = (256 * i + r - 128) mod 2^32

The peak's stamp is T[31:8] and its fraction T[7:0]. Its amplitude is
y[n] >> 6 (11 bits, at most 1024). Two peaks are always at least two taken
samples apart.

Burst framer
~~~~~~~~~~~~

Peaks are grouped into bursts. A peak starts a new burst if it is the first peak
since reset or since an idle timeout, or if ((T - Tprev) mod 2^32) >> 8 is at
least the gap setting, where Tprev is the time of the previous peak. Starting a
new burst closes the current one with its stripe count (the count saturates at
7). The framer then moves as follows, on each closed burst:

========= ============================================ ==========================
State     Closed burst                                 Next state
========= ============================================ ==========================
HUNT      4 stripes, after a closed burst of 4 stripes A
HUNT      anything else                                HUNT
A         5 stripes                                    B
B         5 stripes                                    C
C         4 stripes                                    D
D         4 stripes                                    A
A to D    any other count                              HUNT, with a frame error
========= ============================================ ==========================

The peak that starts a burst is stripe 0 of the new state's burst. Each peak
gets a 5-bit stripe index: the burst (A = 0, B = 1, C = 2, D = 3) in bits 4:3
and its stripe number within the burst, saturated at 6, in bits 2:0. A peak in
HUNT gets index 31.

The framer keeps, modulo 2^32, the sums SA, SB and SC of T over stripes 0 to 3
of the A, B and C bursts, and the pulse-shift metrics MA and MB of the A and B
bursts::

    MA = -T(A0) + 2 T(A1) - 2 T(A2) + 2 T(A3) - T(A4)      (MB alike over B)

Stripe 3 of the C burst completes the frame, at once, without waiting for the
burst to close::

    AB = (SB - SA) mod 2^32       (below 2^29)
    AC = (SC - SA) mod 2^32       (below 2^30)

The bounds hold because no two peaks of a frame can be more than 2^16 + 1
samples apart (see the idle counter below), and ten spacings separate an A
stripe from its C stripe.

Idle counter
~~~~~~~~~~~~

The idle counter counts valid samples since the confirming sample of the last
peak. When it reaches 65536, the current burst is dropped, the burst before it
counts as empty, and the framer returns to HUNT. If the framer was in A, B, C or
D, this is a frame error (idle timeout). The counter then stops until the next
peak. A peak confirmed on that sample comes first: it restarts the counter, and
no timeout occurs.

Position and speed
~~~~~~~~~~~~~~~~~~

For each completed frame, with D = 2 AB - AC::

    q = floor((2^16 * |D| + AC) / (2 AC))
    P = +q, saturated to 32767, if D >= 0
    P = -q, saturated to -32768, if D < 0

This is 2^16 (AB / AC - 1/2) rounded to nearest with ties away from zero. The
speed word is::

    S = floor(K / AC), saturated to 65535

with K the 32-bit speed constant in force for the frame.

LPOS detector
~~~~~~~~~~~~~

Each completed frame gives two soft bits, the clipped metrics::

    QA = clamp(MA >>> 6, -127, 127)       (MA as signed 32 bits)
    QB = clamp(MB >>> 6, -127, 127)

The LPOS bits u[k] are written with a rate-1/2 code of memory 2: the A shift
carries u[k] xor u[k-1] xor u[k-2] and the B shift u[k] xor u[k-2], a one being
a late (positive) shift. The detector is a four-state Viterbi decoder. State s
is 2 u[k-1] + u[k-2]. For the transition from s = 2a + b with input u, the coded
bits are cA = u xor a xor b and cB = u xor b, the next state is 2u + a, and the
branch metric is::

    BM = dist(cA, QA) + dist(cB, QB),   dist(1, Q) = 127 - Q,  dist(0, Q) = 127 + Q

Path metrics are 12-bit, compared modulo 2^12 (x is smaller than y when
(x - y) mod 4096 is 2048 or more). Each next state keeps the predecessor with
the smaller sum, the one with b = 0 on a tie. Survivors are 16-bit registers of
decided inputs, newest in bit 0. After each frame, the best state is the one
with the smallest path metric (the lowest state number on a tie), and once 16
frames have been processed since the detector restarted, bit 15 of its survivor
is the next decided LPOS bit.

Decided bits shift into a 36-bit window, newest in bit 0. When at least 36 bits
have been decided since the restart or the last LPOS report, and bits 35:28 of
the window are 1000_0000, the window is reported as the LPOS word and the count
starts again. A reset or a frame error restarts the detector: path metrics,
survivors, window and counts return to zero.

History
-------

Each peak writes a 48-bit record into the next slot of its channel's history
ring of 256 slots:

=========== ====== =======================
Bits        Width  Field
=========== ====== =======================
47:24       24     stamp
23:16       8      fraction
15:5        11     amplitude
4:0         5      stripe index
=========== ====== =======================

Slots are written in order from slot 0 after reset. The fill count (0 to 256)
counts the slots written since reset, and a slot at or above the fill count is
empty. A history read returns count records from the start slot on, wrapping
after slot 255. An empty slot returns a zero record with the empty bit set. A
record write always goes first on the history SRAM's single port, so a read
waits for it. A read of a slot that a peak writes at about the same time returns
either the old or the new record, and the testbench accepts both.

Inbound packets
---------------

Every inbound word carries its kind in bits 63:62: 10 for a header, 01 for a
payload word. Words of kind 00 or 11, and payload words where a header is
expected, are dropped and counted as unknown. A header carries its opcode in
bits 61:56. Bits not named below are ignored.

====== ============ ==================================================== ==========
Opcode Packet       Header fields                                        Payload
====== ============ ==================================================== ==========
0x01   write        address 47:32, data 31:0                             none
0x02   read         address 47:32                                        none
0x03   shape load   shape 39:32                                          two words
0x04   history read channel 41:40, start slot 39:32, count 24:16         none
0x05   apply shape  channel 41:40, shape 39:32                           none
0x06   commit       channel 41:40, sample index 23:0                     none
====== ============ ==================================================== ==========

A shape load's first payload word holds taps 0 to 7, its second taps 8 to 15,
tap t of each word in bits 6t+5:6t. Both shape SRAMs are written together, at
word k, once the second payload word has arrived. A header that arrives where a
payload word is expected ends the load as truncated: nothing is written, the
truncated counter counts it, and the new header is handled as usual. A history
read with a count of 0 or above 256, and any other opcode, is dropped and
counted as unknown.

Apply shape reads shape k from both SRAMs and loads taps 0 to TAPS-1 into the
channel's shadow coefficients. Packets are handled strictly in order, one at a
time, so a commit after an apply shape always sees the applied shape, and a
shape load always completes before a later apply shape reads the same shape.

Outbound words
--------------

Reports (bit 63 set) come from the four report lanes, responses (bit 63 clear)
from the response lane. The outbound arbiter serves the five lanes round-robin.
Words of one lane leave in the order in which they were written; the order
between lanes is free.

Report words:

============= ====================================================================
Bits          Content
============= ====================================================================
63            1
62:61         channel
60            1 for an LPOS word, else 0
59:24         LPOS word (LPOS reports)
59:57         kind: 000 position, 001 speed, 010 frame error (other reports)
40            saturated (position and speed)
39:24         P, signed (position) or S (speed)
28:26         framer state at the error: 0 A, 1 B, 2 C, 3 D (frame error)
25:24         cause: 01 burst count, 10 idle timeout (frame error)
23:0          time tag
============= ====================================================================

Unused bits are zero. Response words:

============= ====================================================================
Bits          Content
============= ====================================================================
63            0
62:60         000 register data, 001 history record
59:58         channel (history)
57:50         slot (history)
49            empty slot (history)
47:32         address (register data)
47:0          record (history)
31:0          data (register data)
============= ====================================================================

Responses leave in the order of the packets that asked for them, and a history
read's records in slot order. A read is only started when the response lane has
room for its word, counting the words still on their way, so responses are never
dropped.

Report latency and lane writes
------------------------------

Each report is written into its channel's 4-word lane at a fixed number of
``clk_servo`` edges after the edge that loads its trigger sample into the input
register:

============== ============================================== =======
Report         Trigger sample                                 Edges
============== ============================================== =======
position       confirming sample of stripe C3                 18
speed          confirming sample of stripe C3                 27
LPOS           confirming sample of stripe C3                 29
frame error    confirming sample of the peak (burst count),   8
               the 65536th idle sample (idle timeout)         4
============== ============================================== =======

Only one word enters a lane per edge. Position and speed words are due at
different edges and never wait, so the latency of the position word is exactly
18 cycles whatever the traffic. If words are due at the same edge, the order of
priority is position or speed, LPOS, frame error, and the others wait in a
holding register of their own kind and enter at a later edge by the same
priority, so a held word can wait more than one edge. A new word whose holding
register is still full is dropped and counted. When the lane is
full, the word is dropped, the drop counter counts it and the sticky overflow
flag is set. Every dropped report, for a full lane, a full holding register or
a stopped crossing, counts and sets the flag alike.

Registers
---------

Registers are 32 bits wide. Unused bits read as zero, writes to read-only
registers and to unmapped addresses are ignored, and unmapped addresses read as
zero. Counters saturate unless stated.

Global registers:

======= =================== ====== ======== ============================================
Address Name                Access Reset    Content
======= =================== ====== ======== ============================================
0x0000  ID                  RO     54425331 block identifier
0x0001  CONFIG              RO     TAPS     4:0 number of filter taps
0x0002  UNKNOWN_COUNT       RO     0        15:0 unknown and malformed words and packets
0x0003  TRUNCATED_COUNT     RO     0        15:0 truncated shape loads
0x0004  SCRATCH             RW     0        31:0 free for the host
======= =================== ====== ======== ============================================

Channel registers, at 0x0100 * (c + 1) plus the offset (channel 0 at 0x0100):

====== =================== ====== ===== ==================================================
Offset Name                Access Reset Content
====== =================== ====== ===== ==================================================
0x00   CONTROL             RW     0     0 enable (shadow)
0x01   THRESHOLD           RW     0     15:0 peak threshold (shadow)
0x02   GAP                 RW     0     15:0 burst gap in samples (shadow)
0x03   SPEED_K             RW     0     31:0 speed constant K (shadow)
0x10+t COEFF t             RW     0     5:0 signed coefficient of tap t (shadow), t < TAPS
0x20   STATUS              RW1C   0     0 pending (RO), 1 late, 2 rejected, 3 overflow,
                                        4 frame error (sticky, write 1 to clear)
0x21   SAMPLE_COUNT        RO     0     23:0 sample counter, live
0x22   DROP_COUNT          RO     0     15:0 dropped reports
0x23   FRAME_COUNT         RO     0     15:0 completed frames
0x24   FRAME_ERROR_COUNT   RO     0     15:0 frame errors
0x25   PEAK_COUNT          RO     0     15:0 peaks, wrapping, live
0x26   HISTORY_FILL        RO     0     8:0 history fill count, live
0x28   ACTIVE_CONTROL      RO     0     enable in force
0x29   ACTIVE_THRESHOLD    RO     0     threshold in force
0x2A   ACTIVE_GAP          RO     0     gap in force
0x2B   ACTIVE_K            RO     0     K in force
0x2C   COMMIT_INDEX        RO     0     23:0 sample index of the last accepted commit
====== =================== ====== ===== ==================================================

Coefficient registers of taps at or above ``TAPS`` read as zero and ignore
writes. A write to a shadow register while the channel's pending bit is set is
rejected. A flag that a packet sets (a rejected write, apply shape or commit)
is set before the next packet is handled, so a write 1 to clear in the next
packet clears it. A status event and a clear of its flag in the same cycle
leave the flag set. Live registers may change between the packet's arrival and the
response, so a read returns a value from that interval.

Requests that meet
------------------

* History port: record writes go first. A history read of a slot being written
  returns the old or the new record (with the empty bit to match).
* Shape SRAMs: the decoder is their only master, so packet order decides.
* Commits: one pending commit per channel; anything that would change that
  channel's shadow while it is pending is rejected and flagged.
* Lanes: the priority above within a lane, round-robin between lanes.
* Live counters: any value between the request and the response.
