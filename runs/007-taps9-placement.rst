007 Placement at TAPS = 9
=========================

``TAPS`` went to 9 after run 003, and the RTL of the dividers, the peak
detector and the arbiter changed. Both runs here went through ``make
place-check`` from synthesis, and both passed it. Run 007b is of commit
94f2930, with a skid register after ``fab_out_ready`` in the arbiter.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 431d297, TAPS = 12
     - 94f2930, TAPS = 9
   * - Standard cells without ABC buffers
     - 101,663
     - 73,405
   * - Flip-flops
     - 10,718
     - 9,279
   * - Standard-cell area without ABC buffers
     - 1,346,200 um2
     - 1,040,800 um2
   * - Area a cell
     - 13.2 um2
     - 14.2 um2

The same sizing as in run 003, with 9,279 scan flops, gives 1.81 mm2 at the
end and an L core of 3.35 mm2 at 54%. ``flow/floorplan.toml`` now has a width
of 2,600 um, which the script snaps to 2,600.16 x 1,735.02 um with the notch
corner at 1,299.84, 869.4 and an L core of 3.320 mm2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 007a, 14845d3
     - 007b, 94f2930
   * - clk_servo setup WNS / TNS (ns)
     - -5.941 / -4,288
     - -6.662 / -4,463
   * - clk_servo failing endpoints
     - 2,273
     - 2,452
   * - clk_fabric setup WNS / TNS (ns)
     - -2.274 / -84.2
     - -2.476 / -144.4
   * - Hold WNS at the fast corner, clk_servo (ns)
     - -0.285
     - -0.300
   * - Worst crossing or raw reset against its 7 ns bound (ns)
     - +2.743
     - +2.344
   * - Placed cells
     - 84,897
     - 85,349
   * - Utilization of the L core
     - 51.6%
     - 51.8%
   * - Density, lower and upper arm
     - 45.3%, 42.9%
     - 46.0%, 42.0%

Worst setup slack of each position-pipeline stage in 007b, at the slow corner::

    s0 +1.037   s1 -2.187   s2 +0.052   s3 -0.498   s4 -1.785
    s5 -0.376   s6 -4.233   s7 -4.342   s8 -2.043   s9 -3.476

The worst path families of 007b, in every channel:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Paths
     - Start
     - End
   * - -6.662
     - 140
     - ``u_peak.u_interp.quotient``
     - ``u_framer.frame_difference``
   * - -6.080
     - 256
     - ``u_peak.u_interp.quotient``
     - ``u_framer.metric_a``, ``metric_b``
   * - -5.769
     - 162
     - ``s0_valid``
     - ``u_filter.g_tap[*].coeff``
   * - -5.384
     - 32
     - ``u_peak.u_interp.quotient``
     - ``u_framer.frame_done``
   * - -5.224
     - 133
     - ``u_peak.u_interp.quotient``
     - ``u_framer.frame_ac``
   * - -4.452
     - 28
     - ``u_ratio.next_step``
     - ``u_lane.storage[24]``, ``[25]``
   * - -4.233
     - 4
     - ``u_framer.s7_time``
     - ``u_framer.s6_gap_passed``
   * - -4.189
     - 23
     - ``s0_valid``
     - ``u_commit.settle_count``, ``armed``, ``land_delay``
   * - -3.476
     - 132
     - ``u_ratio.next_step``
     - ``u_ratio.s9_state``
   * - -2.476
     - 53
     - ``u_response_lane.read_gray``
     - ``u_arbiter.out_data`` (clk_fabric)
   * - -1.799
     - 41
     - ``u_response_lane.read_gray``
     - ``u_channel*.u_lane.read_binary`` (clk_fabric)

The skid register took ``fab_out_ready`` off the critical paths, but the
arbiter still decides in one cycle from the response lane's read pointer and
pops a report lane up to 1.5 mm away. The ratio divider's iteration paths
improved by about 3.7 ns against run 004. The framer's paths from the
interpolation quotient and the fan-out of ``s0_valid`` into the coefficient
loads and the commit counter are now the worst, each more than a stage long.

signoff's early run on 007b::

    PASS  exceptions   3 of 3 items passed, 120 s
    PASS  constrained  19 of 19 items passed, 121 s
    PASS  sdc          23 of 23 items passed, 121 s

Not checked
-----------

* No timing repair ran at placement, and the clocks are ideal.
* Global routing was not run on these placements.
