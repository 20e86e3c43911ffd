Run 001: first synthesis and placement at 16 lanes
==================================================

The whole RTL was synthesized at the slow corner with LANES = 16 and taken
through floorplan, power grid, scan swap and stitch, and timing-driven
placement.

Synthesis gave 143,668 cells (131,628 without 12,038 buffers and 2 ties) and
16,130 flip-flops. The correlation array alone is 101,918 cells, about 4,600 a
lane and 28,000 fixed, so the block lands far above the planned 110,000 placed
cells. Placement held 161,798 instances in a 2,700.96 x 1,931.58 um core.

Worst setup was -2.17 ns on clk_core, inside a lane::

  Startpoint: u_corr.g_lane[11].u_lane.full_ii[0]
  Endpoint:   u_corr.g_lane[11].u_lane.product_re[26]
  ... 7.82 data arrival time, 5.65 data required time
  -2.17 slack (VIOLATED)

The product sum is a 27-bit add that should take about 2.5 ns at the slow
corner. The path ran through 33 slow, small cells, because the two-cycle
capture read constraint named its pins with '/' and matched nothing in
synthesis, so the SRAM read path missed the clock by several nanoseconds and
synthesis relaxed the whole clk_core to area mapping.

Fixes that followed: LANES set to 8, which comes nearest 110,000 placed cells
(run 002), and the multicycle written with the netlist's own names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (LANES 16)
   * - synthesized cells
     - 143,668
   * - placed instances
     - 161,798
   * - WNS / TNS setup (ns)
     - -2.17 / -179.57
   * - worst hold, ideal clocks (ns)
     - -0.554
   * - utilization after placement
     - 66.8%

Clock tree, routing and sign-off were not run.
