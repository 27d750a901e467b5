003 First synthesis and the outline
===================================

The first synthesis is of the full RTL at commit 431d297, with ``TAPS`` = 12,
mapped by ABC's area script against the slow corner at 7.14 ns. It came out
at three times the planned cell count, so the outline was sized again before
the first placement.

Cell count
----------

Yosys reports 209,603 cells, of which 107,934 are ``sg13g2_buf_1`` from ABC.
The floorplan step removes those buffers (REMOVE_ABC_BUFFERS) and adds ties::

    [INFO RSZ-0042] Inserted 662 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 1800 tie sg13g2_tiehi instances.
    [INFO RSZ-0026] Removed 108665 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Standard cells without ABC buffers
     - 31,500
     - 101,663
   * - Flip-flops
     - about 7,700
     - 10,718
   * - Standard-cell area without ABC buffers
     - 756,000 um2
     - 1,346,200 um2
   * - Area a cell
     - 24 um2
     - 13.2 um2
   * - Clock gates (``sg13g2_slgcp_1``)
     - 
     - 8

The cells are smaller than planned but three times as many. Of the flops, the
four channels hold 8,992 (ratio divider 1,800, peak detector with its divider
1,708, filter 1,392, report lane 1,064, framer 856, LPOS detector 740, history
520, the rest 912), and the fabric side and the top 1,726.

Outline
-------

Scan replacement adds 14.5 um2 to each of the 10,674 scan flops, and the clock
tree and repair add about 15 to 20%. We sized the L for the final area::

    cells at the end  = (1,346,000 + 155,000) x 1.18  = 1.77 mm2
    with the SRAMs    = 1.77 + 0.425                  = 2.20 mm2
    L core area       = 2.20 / 0.54                   = 4.07 mm2
    bounding box      = 1.5 H x H with 3/4 of it used = 2,860 x 1,905 um

``flow/floorplan.toml`` now has a width of 2,860 um. The script snaps the box
to 2,859.84 x 1,905.12 um with the notch corner at 1,429.92, 952.56, and the L
core area is 4.014 mm2. The first full pass with the clock tree and repair in
measures the area again, and the outline is then set to 54% within a point.

Open points
-----------

* The limits file plans 63,000 cells, and sign-off's structure check allows
  the synthesized netlist 1.5 times that, 94,500 logic cells with buffers and
  ties aside. This netlist has 100,930, so it fails that check at ``TAPS`` =
  12. ``TAPS`` and the outline follow the choice made from this count.
* The RTL changed after this synthesis. This record and run 004 are of commit
  431d297.
