008 Adder mapping and repair at placement
=========================================

Placed timing in runs 004 to 007 was 6 to 7 ns short on ``clk_servo``. We
read the worst paths field by field before changing anything. Both runs here
are TAPS = 9 on the RTL of run 007, placed on the same floorplan, with ideal
clocks and no timing repair.

What the paths showed
---------------------

The worst path of the area-mapped run goes from the interpolation quotient into
the framer's metric, 12.4 ns. After the quotient's fanout buffer it is one
carry chain of alternating ``nor2`` and ``inv`` cells, 33 levels, the last
bits of a 32-bit add::

     2    0.05    0.42    0.58    1.81 ^ _269819_/Y (sg13g2_nor2_2)
     2    0.01    0.07    0.09    1.91 v _269821_/Y (sg13g2_inv_16)
     ...
     3    0.01    0.06    0.08   11.83 v _269933_/Y (sg13g2_inv_16)
                                 -5.85   slack (VIOLATED)

The commit path from ``s0_valid`` to the coefficient registers showed the same
kind of chain through the 24-bit sample-index increment. Yosys maps the adders
to Kogge-Stone prefix logic, and ABC's area script then rebuilds them as ripple
chains. The other families were logic that does not fit a stage however it is
mapped: the last radix-4 digit combined with the report mux into the lane, the
commit landing behind the increment, the filter's take enable on every
partial-sum flop, and 3(a + b) in the peak stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - 008a, area script
     - 008b, speed script
   * - clk_servo setup WNS / TNS (ns)
     - -5.850 / -4,180
     - -5.705 / -3,734
   * - clk_fabric setup WNS (ns)
     - -3.056
     - +0.048
   * - Placed cells
     - 85,031
     - 82,667
   * - Cell area (um2)
     - 1,290,214
     - 1,365,955
   * - Utilization of the L core
     - 51.7%
     - 53.9%

The speed script keeps the prefix adders for 6% more cell area. A trial of ten
passes of ``repair_timing`` on 008b's placed database, outside the flow,
took the worst slack only from -5.71 to -4.40 ns, because the paths that were
left were too deep to size away.

Fixes that followed
-------------------

* ``flow/config.mk`` maps with the speed script (``ABC_AREA = 0``).
* The RTL moved the last quotient digit into a register (latency 17), made the
  commit comparison register to register, put the filter's partial sums and
  coefficients behind two clock gates instead of enable multiplexers, and moved
  3(a + b) from the peak stage into the first interpolation stage. At unit
  level every channel stage now arrives at or below 5.4 ns.

The effect of both on placed timing is run 009.
