005 Power grid: Metal5 straps between the rails
===============================================

The grid in ``flow/pdn.tcl`` has Metal1 rails on every row, Metal5 horizontal
straps and TopMetal1 vertical straps at 75.6 um (20 rows), and a macro grid of
Metal5 straps over each SRAM. The rails reach TopMetal1 through a via stack,
since Metal1 and Metal5 run the same way and cannot meet.

The first version had 2.2 um Metal5 straps at any offset, and pdngen stopped::

    [WARNING PDN-0178] Remaining channel (20.1600, 22.4600) - (219.8400, 38.0200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each remaining channel was one rail, bloated by the rail pitch, under or next
to a Metal5 strap of the other net. The strap takes the place that the rail's
via stack needs on Metal5, so the rail has no via above it. A 1.6 um strap
midway between two rails still failed. A 1.2 um strap there (offset 8.85 um,
two rows and a half less half the strap) leaves every rail its stack, and
pdngen builds the grid with no remaining channel.

The SRAM's ``VDD!`` pins cover the 38.8 um next to its pin edge and
``VDDARRAY!`` the rest of its height, while ``VSS!`` runs the full height. The
macro grid puts 2 um Metal5 straps every 20 um over each SRAM, so every one of
them crosses both kinds of pin.

Results on the placed design of run 004:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - pdngen
     - core grid and 6 SRAM grids, no channel left
   * - ``check_power_grid`` on VDD and VSS
     - every shape connected
   * - Metal4 supply pin shapes of each SRAM with a Via4 of the grid
     - 52 of 52 ``VDD!``, 48 of 48 ``VDDARRAY!``, 52 of 52 ``VSS!``
   * - Grid over the notch
     - none (the straps end at the L core)
   * - TopMetal2
     - not used

Static IR drop has not been analysed yet. It needs the routed design and its
power.
