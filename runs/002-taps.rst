TAPS from the first synthesis
=============================

The specification leaves the filter length to the first synthesis: 8 to 16
taps, planned at 12, set to the value that brings the design nearest the
estimate of 31,500 placed standard cells.

We synthesized the whole design (four channels, six SRAMs, fabric side) with
Yosys, hierarchy kept, the flow's area script for ABC and the slow Liberty, at
each end of the range and at the plan's value. Counts are cells after mapping,
without the buffers that ABC inserts; area includes the six SRAMs
(425,274 um2).

===== ======= ============ =========
TAPS  Cells   Area (um2)   Flip-flops
===== ======= ============ =========
8     75,433  1,424,879    9,258
9     77,120  1,519,088    9,434
12    83,485  1,600,176    9,818
16    93,271  1,716,679    10,342
===== ======= ============ =========

The flow's own first synthesis at TAPS = 12, on the first RTL with the
unrolled ratio divider, gave 209,603 cells of which 107,934 were ABC's
``sg13g2_buf_1`` (101,669 without them, 2.55 mm2 with them). Replacing the
unrolled divider by one radix-4 step, as the plan intends, took 5,600 cells off
each channel; the table above is after that change.

Every value of the range lies well above the estimate, because the kit has no
full-adder cell and its flip-flops are large (a plain ``sg13g2_dfrbpq_1`` is
49 um2). Each tap costs about 2,000 cells over the four channels, so the
smallest value comes nearest.

At 8 taps, though, the upper shape SRAM (taps 8 to 15) is written by shape
loads and never read, and synthesis removes it: the netlist at 8 taps holds
five SRAMs (354,395 um2 in the table's area) against the specification's six.
The smallest value at which both shape SRAMs serve the filter is 9, so we set
``TAPS = 9``. The bench vectors were regenerated at 9 taps (``make cases``),
with the second shape of the ``commits`` run giving tap 8 a value so that the
upper SRAM's path is checked bit for bit, and all twelve runs pass.

The locked size (``cells = 63000``) is the structure check's planned size; the
synthesized netlist at 9 taps is 1.22 times it, within the 1.5 times that the
check allows. The placed count, with scan, the clock trees and repair in, is
measured at placement.
