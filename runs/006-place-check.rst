006 The placement check and its failures
========================================

``make place-check`` runs the flow to detailed placement and then
``flow/place_check.tcl`` in three sessions, one for each reading of the
constraints: the flow's (``tbs_func.sdc`` with the test pins free), sign-off's
functional mode and its shift mode. It exits non-zero on any of these:

* a constraint object that matches nothing, from OpenSTA's warnings while the
  SDC is read;
* a check_setup that is not clean (unconstrained endpoints, unclocked
  registers, inputs or outputs without a delay, loops);
* a macro that is not fixed, is rotated, is off the manufacturing grid, leaves
  the L core or overlaps another, and any check_placement violation;
* a pin that is not FIRM, so that the flow's pin placer could have moved it;
* a supply pin on no supply net, a failing ``check_power_grid``, or a Metal4
  supply pin shape of an SRAM with no Via4 of the grid.

Each check was made to fail once on a broken copy in a scratch folder, with
the placed database of run 004:

.. list-table::
   :header-rows: 1

   * - Broken input
     - What the check printed
     - Exit
   * - ``fab_in_valid`` misspelt in a copy of the functional SDC
     - ``1 constraint objects ... match nothing``, and check_setup not clean
     - 2
   * - The fabric output delays removed from a copy of the functional SDC
     - ``There are 66 output ports missing set_output_delay``
     - 2
   * - One SRAM turned to R90, another moved 700 um up into the notch
     - orientation R90, corners outside the core, DPL-0033, PSM-0069, and 48 of
       52 ``VSS!`` shapes off the grid
     - 2
   * - The placed database of the first attempt, before ``global_connect``
     - ``25520 supply pins are on no supply net``, ``190 pins are not at their
       fixed floorplan places``
     - 2
   * - The placed database of run 004, unchanged
     - ``place-check passed`` in all three sessions
     - 0

The broken inputs were made from the real databases and constraints in a
scratch folder, and are not kept. The environment variables TBS_CHECK_SDC and
TBS_CHECK_ODB point the check at such copies.

signoff's early run on the same placed database passed what it judges::

    PASS  exceptions   3 of 3 items passed, 156 s
    PASS  constrained  19 of 19 items passed, 156 s
    PASS  sdc          23 of 23 items passed, 156 s
    SIGNOFF PARTIAL tbs (not signed off): 4 passed; not applicable: placement
