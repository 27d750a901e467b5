Shantou-TBS integration notes
=============================

Shantou-TBS is delivered as one hard macro, ``tbs_top``, for the tape drive
controller's top level. These notes list what the top-level owner needs to
place it, feed it and time it. The ports and the link protocol are in the
interface note (Shantou-TBS interface).

Outline and pins
----------------

* The macro is an L. Its bounding box is 1.5:1 and its north-east quarter is
  left free for the servo ADC macro. The notch holds no shape of the block.
  The bounding box is 2,760 x 1,840.86 um (``flow/floorplan.toml``), with the
  notch from (1,380, 922.32) to the north-east corner. It was sized for the
  third pipeline cut, whose final database (run 016b2) fills 53.8% of the L
  core.
* ``servo_sample0`` and ``servo_sample1`` with ``servo_valid[0]`` and
  ``servo_valid[1]`` sit on the notch's south inner edge, ``servo_sample2`` and
  ``servo_sample3`` with their valid bits on its west inner edge, both next to
  the inner corner, where ``clk_servo`` and ``rst_servo_n`` enter. They face
  the ADC.
* The fabric link, ``clk_fabric`` and ``rst_fabric_n`` are on the west edge.
* ``test_mode``, ``scan_enable``, ``scan_in`` and ``scan_out`` are on the
  south edge.
* Signals use Metal2 to Metal5 inside the block. TopMetal2 is free for the chip.

Power
-----

The supply pins are the block's TopMetal1 straps (VDD and VSS), about 75 um
apart. The chip feeds them from its TopMetal2 grid. The block's own static
drop budget is 3% a rail, which leaves the rest of the supply budget to the
chip's grid, because the two drops add.

Clocks and resets
-----------------

=============== ======== =================================================
Pin             Period   Note
=============== ======== =================================================
``clk_servo``   7.14 ns  from the ADC side, at the notch corner
``clk_fabric``  10 ns    asynchronous to ``clk_servo``
=============== ======== =================================================

Both resets are active low and may be asserted at any time; each domain
synchronizes its own. Both clocks must run while either reset is low. In scan
shift both clock pins are driven by the tester's 25 MHz clock, in phase, with
``test_mode`` and ``scan_enable`` high.

Timing budgets at the pins
--------------------------

The SDC of the functional mode (``constraints/tbs_func.sdc``) states the
budgets that the chip must meet outside the block: 3.6 ns for the servo inputs,
4.0 ns for the fabric inputs and 4.5 ns for the fabric outputs, all from the
mean clock arrival at the block's registers. The shift mode's SDC
(``constraints/tbs_shift.sdc``) gives the scan pins a quarter of the 40 ns
period.

Hand-off views
--------------

``make handoff`` builds the GDS, the LEF with the L stated by an OVERLAP
obstruction and no shape in the notch, the Liberty views at the slow and fast
corners (each written in a session with only its corner loaded, and with ideal
input drivers), the scan-inserted netlist with its chain definition, the SPEF
and the SDC of both modes. They were last built from run 016b2's final
database; its sign-off state is in the README.
