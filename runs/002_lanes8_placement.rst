Run 002: LANES = 8 with the read multicycle matched
===================================================

With LANES = 8 synthesis gives 106,345 cells (100,101 without 6,242 buffers and
2 ties) and 13,141 flip-flops. The other allowed values land further from the
planned 110,000 placed cells: 10 lanes would give about 116,000 synthesized
cells before repair buffers, 16 lanes gave 143,668. A pass takes 2,828
clk_core cycles at 8 lanes against the 2,816 of the schedule, so the stated
throughput (512 x 44 / LANES cycles) is kept with 12 cycles of fill.

The two-cycle read constraint now matches the 432 read flops, synthesis no
longer relaxes clk_core, and the lanes meet timing. The outline computed from
62% starting utilization is a 2,494.56 x 1,784.16 um core (die 2,514.72 x
1,806.84 um), which agrees with the plan's estimate of 2,510 x 1,790 um.

Remaining setup misses after placement, ideal clocks::

  u_capture.u_block_8.u_macro -> u_capture.diag_data_capture[8]   -2.00
  u_regs.u_core.dither[1]     -> u_seq.tap_load                   -0.32

The first is the diagnostic word, which lct_capture takes on the same second
edge as the pass reads but which the multicycle did not list. It was added to
the constraint, with an assertion in lct_capture that no read comes between.
The second is a clk_core to clk_div4 hop that ends in combinational logic in
the sequencer, against the plan's rule that every such transfer is register to
register. Global routing for the congestion estimate reported 2,040 gcell
edges over the adjusted capacity by 5,572 tracks, all with free tracks, most
of them in the solver's flop storage near the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (LANES 16)
     - Run 002 (LANES 8)
   * - synthesized cells
     - 143,668
     - 106,345
   * - placed instances
     - 161,798
     - 121,120
   * - WNS / TNS setup (ns)
     - -2.17 / -179.57
     - -2.00 / -103.53
   * - worst hold, ideal clocks (ns)
     - -0.554
     - -0.674
   * - utilization after placement
     - 66.8%
     - 65.5%

The floorplan check passed on 17 of 18 items and failed chain balance
(longest chain 850 flops where 847 is possible). Clock tree, routing and
sign-off were not run.
