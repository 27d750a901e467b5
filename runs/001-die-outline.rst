001 Die outline: L polygon
==========================

The plan allows the die to be drawn as an L polygon if every flow step accepts
one, and otherwise as a rectangle with the notch blocked on every layer. We ran
an L-shaped die through every stage of the installed OpenROAD-flow-scripts,
from floorplan to GDS and the abstract LEF, before the RTL was ready. That probe
of the tools used the flow's own example design in a scratch folder, and
nothing of it is kept here. Runs 004 on have drawn this design's die as the L
polygon.

What the tools did
------------------

``initialize_floorplan`` takes the six corners of the L for both the die and
the core. It builds rows only inside the core polygon, and puts a hard
placement blockage and an obstruction on every routing layer over the notch::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 207 polygon-aware rows for site CoreSite.
    [INFO IFP-0997] Completed polygon-aware row generation using 6 vertices

The pin placer puts pins on the notch's inner edges, inside the die, so the
servo pins can sit on the edges that face the ADC. The grid generator clips
straps to the core polygon. Placement, clock tree, global and detailed routing
ran without a new message, and detailed routing ended with no violation. The
GDS carries the L as its boundary polygon.

One step refused the polygon. The final report deletes every routing
obstruction before it writes the DEF, and the notch obstructions belong to the
database itself::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/pre_final_report.tcl`` makes that deletion skip the system's own
obstructions, after which the final report, the GDS and the abstract LEF were
written.

.. list-table::
   :header-rows: 1

   * - Stage
     - L polygon
     - Rectangle with notch blockages
   * - Floorplan, rows, notch blockage
     - by the tool
     - by script
   * - Pins on the notch edges
     - on the die boundary
     - inside the die, not on its boundary
   * - Grid
     - clipped to the L
     - needs obstructions on Metal5 and TopMetal1
   * - Final report
     - needs ``pre_final_report.tcl``
     - passes
   * - GDS boundary
     - the L
     - the rectangle

Open points
-----------

* The abstract LEF that the flow writes has the bounding box as its size and
  obstructions over all of it, notch included. The hand-off LEF must be edited
  to state the L with an OVERLAP obstruction, with the polygon as with a
  rectangle.
* The flow's metal fill step fills the bounding box. If it is used, it must be
  kept out of the notch.
* The sign-off command has not yet read a polygon die. Its first run on the
  placed design will show whether its checks of the outline accept it.
