Runs 065 to 0xx: release 1.5, accumulator gates and hold cells
==============================================================

Release 1.5 changes no function. The correlator's 44 accumulators, which
took their clock from one gate that was open in every cycle of a pass, now
sit behind 11 gates that open only in the cycles in which a lane can hold
one of their entries (Specification, Accumulator gates). The scan chains
keep the flops of each gate together, and each gate is placed at the centre
of its flops. Run 059, the record of 1.4, is the reference.

Measurement on 1.4
------------------

Run 065 rebuilt 1.4 in a clean clone of 81e2b53 (``make final THREADS=6``,
about 9 minutes). Its final DEF equals that of run 059 byte for byte (md5
84c2d9a3133ee608d4ceecaf51c82f00). Sign-off's power check alone
(``signoff run signoff/lct_tuner.toml --only power``, 475 s) gave 29.636 mW,
and the power breakdown, now split by clock gate, separates the
accumulators:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 10 10

   * - Gate
     - Flops
     - mW
     - Tree buffers
     - mW
     - Gate mW
     - Total mW
   * - u_corr.u_array_gate (accumulators)
     - 2,880
     - 2.824
     - 432
     - 1.122
     - 0.004
     - 3.949
   * - u_solver.u_work_gate
     - 3,105
     - 2.187
     - 465
     - 0.900
     - 0.002
     - 3.090
   * - u_corr.g_lane[l].u_lane.u_gate, eight
     - 3,046
     - 5.776
     - 472
     - 1.374
     - 0.026
     - 7.181
   * - all 55 gates
     - 12,766
     - 12.163
     - 2,021
     - 3.882
     - 0.152
     - 16.196
   * - no gate, five roots
     - 577
     - 2.052
     - 252
     - 3.864
     -
     - 5.916

In the workload run that gives the activity (465 us), the array gate passes
11,312 of 74,472 clk_core edges, four passes of about 2,828 cycles. The
accumulator bits change on 3.4% of the edges that they receive, and 140 of
the flops never change, so nearly all of the group's power is paid at edges
that load an unchanged value.

Other groups are clocked while their inputs cannot change. The solver's
storage behind u_solver.u_work_gate (diag, low_re, low_im, vec_re, vec_im,
1,920 flops) receives every clk_div2 edge of a solve, 23% of them, and
changes on 0.03% of those edges, for about 1.84 mW with its share of the
tree. u_corr.u_result_gate (0.398 mW) opens on every edge that is not a
clk_div2 edge, because it keeps the result off the divided edges and not to
save power, and its word changes on 0.95% of them. The sequencer's 71
configuration copies on clk_div4 (0.124 mW) reload every edge. None of
these is gated in 1.5. Their enables would follow schedules of their own,
which the specification does not give, and the target does not need them.

Estimate before the layout
--------------------------

This estimate was written before the 1.5 layout was routed or its power
measured. Each new gate passes 520 edges a pass (8 priming and 2 x 256
phase edges) against about 2,828 for the array gate, 18.4% of them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - 1.4 (mW)
     - 1.5 estimate (mW)
     - Basis
   * - accumulator flops
     - 2.824
     - 0.55
     - clock-driven internal power scales with the edges received
   * - accumulator tree
     - 1.122
     - 0.35
     - about as many buffers in 11 subtrees, each as wide as the
       accumulator region (about 1,000 x 700 um at placement), so up to
       twice the wire, at 18.4% of the edges
   * - clock gates and their free-running pins
     - 0.004
     - 0.06
     - 11 gate cells at 0.004 mW and two more free-running buffers, the
       gates standing within 100 um of each other at placement
   * - enables
     - 0
     - 0.01
     - one AND-OR stage a gate, switching twice a phase pair
   * - total
     - 3.949
     - 0.97
     - a saving of about 3.0 mW, to about 26.7 mW
