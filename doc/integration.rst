Shantou-TBS integration notes
=============================

Shantou-TBS is delivered as one hard macro, ``tbs_top``, for the tape drive
controller's top level. These notes give what the top-level owner needs to
place it, power it, clock it and time it. The ports and the link protocol are
in the interface note (Shantou-TBS interface), and the reasons behind the
outline, the clocks and the budgets in the specification (Shantou-TBS
specification).

Every figure below is from run 022, release 1.1's pass of record (``make
signoff`` of commit d3f449d), whose hand-off views and read-in it built on its
final database. Release 1.0's figures are in its run record (019). The pin,
supply, clock, model and chain tables are written by ``flow/handoff_report.py``
at the end of ``make handoff`` into ``build/handoff/tbs_top_report.txt``, and
the read-in figures by ``make readin``, so both can be taken again from the
next pass.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database.

============================== ================================================
File                           Content
============================== ================================================
``tbs_top.gds``                layout, the SRAMs as the kit's cells
``tbs_top.lef``                abstract: pins, TopMetal1 supply straps, the L
                               as an OVERLAP polygon, obstructions on Metal1
                               to TopMetal1 over the L only
``tbs_top.v``                  scan-inserted netlist
``tbs_top_scan_chains.txt``    chain definition
``tbs_top.spef``               parasitics of the flow's nominal extraction
``tbs_top_slow.lib``           functional model, slow corner
``tbs_top_fast.lib``           functional model, fast corner
``tbs_top_shift_slow.lib``     shift-mode model, slow corner
``tbs_top_shift_fast.lib``     shift-mode model, fast corner
``tbs_top_func.sdc``           the block's functional constraints
``tbs_top_shift.sdc``          the block's shift constraints
``tbs_top_report.txt``         the tables of these notes
============================== ================================================

Both SDC files stand alone. They are written by ``write_sdc`` after the
block's own constraints are read, so the mean-arrival references appear as
plain ``-reference_pin`` options on netlist pins, and no file outside the
hand-off is sourced. ``make handoff`` fails if either SDC holds a ``source``
line, or if reading it against the delivered netlist and the kit's Liberty
alone gives a warning.

Outline and pins
----------------

The macro is an L. Its bounding box is 2,760 x 1,840.86 um and the notch runs
from (1,380, 922.32) to the north-east corner. The notch holds no shape and no
obstruction of the block, so the servo ADC can be placed in it. Positions are
in um from the lower-left corner of the bounding box.

Every signal pin is 0.2 um wide and 0.72 um deep, touches its edge from the
inside, and sits on the block's track grid (Metal2 at multiples of 0.48 um in
x, Metal3 at multiples of 0.42 um in y), five tracks apart. We place the macro
at an origin on the same grid, so the pins stay on the chip's tracks.

================== ========= ================= ====== ====================
Pin                Direction Side              Layer  Position (um)
================== ========= ================= ====== ====================
clk_servo          input     notch, south edge Metal2 x 1389.98 to 1390.18
servo_valid[1:0]   input     notch, south edge Metal2 x 1392.38 to 1414.18
servo_sample0[7:0] input     notch, south edge Metal2 x 1394.78 to 1411.78
servo_sample1[7:0] input     notch, south edge Metal2 x 1416.38 to 1433.38
rst_servo_n        input     notch, west edge  Metal3 y 932.30 to 932.50
servo_valid[3:2]   input     notch, west edge  Metal3 y 934.40 to 953.50
servo_sample2[7:0] input     notch, west edge  Metal3 y 936.50 to 951.40
servo_sample3[7:0] input     notch, west edge  Metal3 y 955.40 to 970.30
fab_out_ready      input     west              Metal3 y 782.78 to 782.98
fab_out_valid      output    west              Metal3 y 784.88 to 785.08
fab_out_data[63:0] output    west              Metal3 y 786.98 to 919.48
rst_fabric_n       input     west              Metal3 y 921.38 to 921.58
clk_fabric         input     west              Metal3 y 923.48 to 923.68
fab_in_data[63:0]  input     west              Metal3 y 925.58 to 1058.08
fab_in_valid       input     west              Metal3 y 1059.98 to 1060.18
fab_in_ready       output    west              Metal3 y 1062.08 to 1062.28
test_mode          input     south             Metal2 x 1359.26 to 1359.46
scan_enable        input     south             Metal2 x 1361.66 to 1361.86
scan_in[7:0]       input     south             Metal2 x 1364.06 to 1397.86
scan_out[7:0]      output    south             Metal2 x 1366.46 to 1400.26
================== ========= ================= ====== ====================

The servo pins face the ADC across the notch's two inner edges, with
``clk_servo`` and ``rst_servo_n`` nearest the inner corner. Bit 0 of each bus
is nearest the inner corner on the notch's edges, lowest on the west edge and
westmost on the south edge, where ``scan_in`` and ``scan_out`` alternate by
chain.

``fab_in_data[55:48]`` are bits that the inbound words never use (interface
note, section Inbound packets). They end unconnected inside the block, so the
models give them no load and no arc.

Power
-----

The supply pins are the block's TopMetal1 straps, vertical, 2.2 um wide.

=== ========= ====== ========== ========== ============ ==========================
Net Layer     Straps Width (um) Pitch (um) First x (um) Top ends y (um)
=== ========= ====== ========== ========== ============ ==========================
VDD TopMetal1 36     2.2        75.6       57.98        920.68, 1833.52 or 1833.93
VSS TopMetal1 37     2.2        75.6       20.18        920.68 and 1833.52
=== ========= ====== ========== ========== ============ ==========================

A VDD strap follows each VSS strap 37.8 um to the east. All straps start near
the south edge at about y 7 um. The straps east of x 1,380 end at y 920.68,
below the notch, and those west of it run to y 1,833.5 (ten VDD straps to
1,833.93).

The chip feeds the straps from its own TopMetal2 grid. Horizontal TopMetal2
straps cross the L, and TopVia2 cuts land on every TopMetal1 strap where they
cross. In OpenROAD this is a macro grid with only a connection rule::

    define_pdn_grid -name block -macro -instances u_block -grid_over_boundary
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

In the read-in trial a grid of 5 um TopMetal2 straps at 75.6 um joined all 36
VDD and 37 VSS straps, with 648 and 660 cuts.

The block's own static drop is limited to 3% of the supply a rail, measured
from its TopMetal1 straps to the cells. Run 022 measured 0.12% on VDD and
0.15% on VSS at 159.1 mW. The rest of the chip's supply budget is the chip's,
and it includes the drop along each TopMetal1 strap between the chip's cuts,
because the sign-off fed every strap over its whole length.

Clocks
------

=============== ======== ================================ ==================================
Pin             Period   Range                            Note
=============== ======== ================================ ==================================
``clk_servo``   7.14 ns  7.14 ns or longer, and shorter   from the ADC side, at the notch
                         than the ``clk_fabric`` period   corner
``clk_fabric``  10 ns    10 ns or longer, and longer      asynchronous to ``clk_servo``
                         than the ``clk_servo`` period
=============== ======== ================================ ==================================

The shortest periods are those at which the block is timed. The rest of each
range comes from the crossing controller. A fabric reset pulse shorter than a
``clk_fabric`` period holds the fabric domain in reset for one period, and the
servo side must catch that in its two-flop synchronizer, so at least one
``clk_servo`` edge must fall inside it with the flop's setup and hold met. The
servo clock must therefore run faster than the fabric clock (2.86 ns shorter
at the rated clocks). The controller also waits seven ``clk_fabric`` edges after
a halt for three ``clk_servo`` and three ``clk_fabric`` edges (3 x 7.14 ns +
3 x 10 ns = 51.4 ns within 70 ns), and that holds whenever the servo clock is
the faster one. The inbound FIFO and the report lanes cross by Gray-coded
pointers and work at any ratio.

The block's clock trees start at the pins. The insertion delay below is the
mean arrival at the registers, each register taken midway between its early
and late arrival with the block's 5% derates. The spread is the range over the
registers. The six SRAM clock pins are taken early on purpose (specification,
section on clock trees), and their lead is given against the mean.

========== ====== ========= ============== ============ ===============
Clock      Corner Mean (ns) Range (ns)     Spread (ns)  SRAM lead (ns)
========== ====== ========= ============== ============ ===============
clk_servo  slow   2.350     2.135 to 2.769 0.634        0.646 to 0.962
clk_servo  fast   1.040     0.950 to 1.251 0.301        0.286 to 0.422
clk_fabric slow   0.854     0.725 to 0.970 0.245        none
clk_fabric fast   0.385     0.330 to 0.445 0.115        none
========== ====== ========= ============== ============ ===============

The shift mode runs on the same trees and has the same figures.

Port budgets
------------

The budgets are the chip's part of each interface path. They count from the
block's mean register arrival of the port's clock, so the chip's tree should
bring its own launching and capturing registers to that insertion delay.

============== ======================================== ====== ====== ==========
Ports          Pins                                     Max    Min    Clock
============== ======================================== ====== ====== ==========
servo inputs   ``servo_sample0..3``, ``servo_valid``    3.6 ns 0 ns   clk_servo
fabric inputs  ``fab_in_data``, ``fab_in_valid``,       4.0 ns 0 ns   clk_fabric
               ``fab_out_ready``
fabric outputs ``fab_out_data``, ``fab_out_valid``,     4.5 ns 0 ns   clk_fabric
               ``fab_in_ready``
============== ======================================== ====== ====== ==========

An input's maximum is the latest time after the launching edge at which it may
settle at the pin. An output's maximum is the time that the chip needs after
the pin before its capturing edge. The block signed off with setup uncertainty
0.2 ns and hold uncertainty 50 ps on both clocks, and the chip applies the
same to these paths. Test and reset pins have no budget from the interface.

Resets
------

``rst_servo_n`` and ``rst_fabric_n`` are active low. Each may be asserted at
any time, without regard to either clock. Each pin enters one synchronizer in
its own domain, which catches it asynchronously and releases the domain on the
third rising edge after the pin rises. Both clocks must keep running while
either reset is low. The models carry a check on each reset pin under the
block's 7 ns bound on the raw reset (``constraints/tbs_func.sdc``). The
interface gives the resets no budget, and the read-in does not time them.

A reset of one domain alone is allowed. A servo reset clears the servo state
(settings, coefficients, counters, framers, history fill counts and the packet
decoder) and keeps the shape SRAMs. A fabric reset clears the fabric side and
the decoder's parser and response sequencer. Either one stops both halves of
every crossing and discards every word waiting in the five outbound lanes. A
fabric reset also discards the words in the inbound FIFO, which a servo reset
alone keeps and the decoder handles after the restart. ``fab_in_ready`` stays
low until the crossings have restarted, at most 16 ``clk_fabric`` cycles after
the later release. The details are in the interface note, section Resets.

Timing models
-------------

============================= ===== ====== ==================
Model                         Mode  Corner Conditions
============================= ===== ====== ==================
``tbs_top_slow.lib``          func  slow   1.08 V, 125 C
``tbs_top_fast.lib``          func  fast   1.32 V, -40 C
``tbs_top_shift_slow.lib``    shift slow   1.08 V, 125 C
``tbs_top_shift_fast.lib``    shift fast   1.32 V, -40 C
============================= ===== ====== ==================

Each model is written by OpenSTA's ``write_timing_model`` from the final
database and its SPEF, in a session with only its own corner loaded, because
with both corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip's level. The
functional models are written under ``constraints/tbs_func.sdc`` (``test_mode``
and ``scan_enable`` held low), the shift models under
``constraints/tbs_shift.sdc`` (both held high, both clocks at 40 ns). The clocks
are propagated with no source latency, and the inputs have ideal drivers,
because ``write_timing_model`` counts an input's driving cell into every arc and
the chip adds its own drivers at its level. The SDC's ``set_driving_cell`` is
therefore not applied in the model sessions (in OpenSTA, ``set_drive 0`` does
not take a driving cell off a port), and each session fails if any input
keeps a transition. The views built before that, release 1.0's first build
from run 018 among them, still had the ``sg13g2_buf_4`` driver on every
input. It made their register
arrivals 0.119 ns (``clk_servo``) and 0.229 ns (``clk_fabric``) later at the
slow corner and hid 0.029 ns of port hold at the read-in.

Notes on reading the models:

* Clock the block with propagated clocks. With an ideal clock OpenSTA takes the
  block's internal tree out of every arc.
* The clock tree paths on each clock pin give the earliest and latest sink.
  The earliest is an SRAM clock pin, so the minimum (1.388 ns for
  ``clk_servo`` at the slow corner) is not the point that the budgets count
  from. Each clock pin therefore carries the mean register arrival as the user
  attribute ``tbs_register_arrival`` (in ns, declared by ``define`` in the
  library group). Launching the servo inputs at the minimum instead gave
  -0.29 ns of hold at the slow corner (run 016b2).
* Setup and hold at the inputs are scalars for an ideal edge at the pin. Drive
  each input from a cell at least as strong as ``sg13g2_buf_4`` near the pin,
  as the block's sign-off assumed.
* ``test_mode`` and ``scan_enable`` are held by case analysis in both modes and
  have no arcs. Their switching is not timed.
* The delivered SPEF is the flow's nominal extraction. The slow models are
  written on the routed database's extraction scaled to maximum RC and the
  fast models on the one scaled to minimum RC, as sign-off times them. On the
  nominal SPEF the block's worst internal setup path read 0.18 ns better than
  sign-off's +0.223 ns (run 016b2).

Routing layers
--------------

Signals use Metal2 to Metal5 inside the block, and the supply grid uses Metal1,
Metal5 and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole L,
so the chip may not route on those layers over the block. TopMetal2 is left to
the chip everywhere, over the block too, and carries nothing of the block. The
notch is free on every layer.

Test mode and scan
------------------

In shift, the tester drives both clock pins with its 25 MHz clock, in phase,
with ``test_mode`` and ``scan_enable`` high. ``test_mode`` bypasses the reset
synchronizers, so the reset pins act directly, and ``scan_enable`` opens every
clock gate. Each scan port is budgeted a quarter of the 40 ns period against
both clocks (``constraints/tbs_shift.sdc``), because the chains mix the two
domains.

``tbs_top_scan_chains.txt`` defines the chains. Lines starting with ``#`` are
comments. A line ``chain N scan_in[N] scan_out[N] LENGTH`` opens each chain,
and one line a cell follows in shift order from the scan input: the kind
(``flop`` or ``lockup``), the clock port of the cell and its instance name in
the netlist. A lockup latch (``sg13g2_dllrq_1``, reset tied high) sits where a
chain passes from one clock tree to the other. It is clocked by the clock of
the flop before it, is open while that clock is low, and adds no shift cycle.

===== ========== =========== ===== ============================ ==========================
Chain Scan in    Scan out    Flops First / last flop clock      Lockup latches
===== ========== =========== ===== ============================ ==========================
0     scan_in[0] scan_out[0] 1479  clk_fabric / clk_servo       after flop 151 (clk_fabric)
1     scan_in[1] scan_out[1] 1479  clk_fabric / clk_servo       after flop 297 (clk_fabric)
2     scan_in[2] scan_out[2] 1479  clk_servo / clk_servo        none
3     scan_in[3] scan_out[3] 1479  clk_fabric / clk_servo       after flop 17 (clk_fabric)
4     scan_in[4] scan_out[4] 1479  clk_fabric / clk_servo       after flop 2 (clk_fabric)
5     scan_in[5] scan_out[5] 1479  clk_servo / clk_servo        none
6     scan_in[6] scan_out[6] 1478  clk_servo / clk_servo        none
7     scan_in[7] scan_out[7] 1479  clk_servo / clk_servo        none
===== ========== =========== ===== ============================ ==========================

Both the functional and the shift models carry the scan arcs: a setup and a
hold check on each ``scan_in`` bit and a clock-to-output arc on each
``scan_out`` bit, against the clock of the chain's first or last flop.

Read-in trial
-------------

``make readin`` does what the chip's owner does first with the views, reading
only the kit's technology and cell LEFs (ORFS platform files, read in place)
and the hand-off LEF and Liberty:

* checks that the LEF and all four models name the same pins with the same
  directions;
* checks the L outline, the free notch, the free TopMetal2, and each pin on
  its edge on a layer that crosses it;
* places the block in a die 80 um larger all round, makes the notch a
  placement blockage and, less a 20 um channel along the block's inner edges,
  a Metal1 to Metal5 routing blockage for the ADC;
* puts a chip pin for every servo pin in that channel, for every fabric pin on
  the die's west edge and for every scan and test pin on its south edge;
* builds the TopMetal2 grid with the macro grid above and requires a cut on
  every supply strap;
* routes globally on Metal1 to Metal5 and requires no overflow, every net
  routed and every route on its own side;
* times each model in an OpenSTA session of its own, with the budgets above
  launched and captured by virtual clocks at ``tbs_register_arrival``, and
  requires a setup and a hold check on every budgeted port, met.

Run 022 passed with no overflow, 190 of 190 nets routed on their side, and
these worst slacks at the block's pins:

===== ====== ============== ============ ===========
Mode  Corner Ports          Setup (ns)   Hold (ns)
===== ====== ============== ============ ===========
func  slow   servo inputs   +1.335       +0.685
func  slow   fabric inputs  +2.707       +0.508
func  slow   fabric outputs +4.378       +0.583
func  fast   servo inputs   +2.599       +0.216
func  fast   fabric inputs  +4.604       +0.180
func  fast   fabric outputs +4.938       +0.208
shift slow   scan inputs    +26.803      +0.562
shift slow   scan outputs   +26.758      +0.798
shift fast   scan inputs    +28.612      +0.187
shift fast   scan outputs   +28.518      +0.292
===== ====== ============== ============ ===========

``make readin-bad`` runs the same trial on two broken copies of the LEF, one
with ``fab_in_data[0]`` moved 50 um off the west edge and one with a Metal3
obstruction inside the notch, and passes only if the trial fails on both. On
run 022's views it passed.

The first LEF of run 016b2 failed the trial. The polygon die puts obstructions
over the notch on every layer of the kit, and the abstract writer turned each
into a cover of the whole block, TopMetal2 included, so pdngen could not reach
the TopMetal1 straps (PDN-0006). The LEF now keeps obstructions only on the
layers that carry a wire, strap or pin of the block.

What was checked
----------------

======================================== ================================ ===========================
Check                                    By                               Run 022
======================================== ================================ ===========================
DRC, the kit's main deck, on the GDS     sign-off ``drc``                 no marker (590 rules)
LVS, the SRAMs as the kit's black boxes  sign-off ``lvs``                 clean
Antennas and routing inside the block    sign-off ``antenna``,            clean
                                         ``routing``
Static drop                              sign-off ``ir``                  0.12% VDD, 0.15% VSS
Block timing, all corners and modes      sign-off ``timing``              met
Chains shift through the netlist         ``scripts/checks/scan_shift.sh`` clean
Notch free, OVERLAP outline              ``flow/handoff_lef.py``, read-in pass
Pins on their edges, TopMetal2 free      read-in                          pass
LEF and Liberty agree                    read-in                          192 pins in all four models
Supply straps joined from TopMetal2      read-in                          73 of 73 straps
Global route to every pin from its side  read-in                          overflow 0
Port budgets, both modes, both corners   read-in                          worst +0.180 ns
SDC files stand alone                    ``flow/handoff_sdc.tcl``         pass
Chain file reads, lengths agree          ``flow/handoff_report.py``       8 chains
======================================== ================================ ===========================

Not checked:

* the kit's extra DRC decks, which the sign-off leaves out at this size
  (``decks.extra_rules = false``); on run 013c three of them passed and two
  had not ended after an hour;
* the GDS merged into a chip, and the chip's DRC and LVS across the block's
  edge;
* detailed routing and pin access at the chip's level (the trial routes
  globally only);
* antennas on chip wires into the block: the abstract LEF has no antenna
  values, so the chip's router cannot see the gates behind the inputs, and
  long chip wires into the block need their own protection;
* flat chip timing with the netlist and the SPEF;
* the switching of ``test_mode`` and ``scan_enable``, and reset timing at the
  chip's level;
* drop in the chip's grid.
