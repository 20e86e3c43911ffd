Scan input buffers kept
=======================

Run 010 kept the sixteen scan input buffers under dont_touch. Detailed
routing again read clk_core setup worse than global routing (−0.153 ns against
+0.025 ns), and one ECO round on 1,406 nets brought it to +0.067 ns with no
router violation. Sign-off on the layout checks then passed electrical,
clocks and func timing, and left shift hold at two scan inputs::

    fail hold/shift/slow_1p08V_125C: -0.17402 ns, scan_in[3] to
         u_corr.g_block[3].bus_word_held[19]$_DFF_P_/SCD; 2 of 27648 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.01056 ns, scan_in[5] to
         u_corr.g_lane[4].u_lane.first_operand[7]$_DFF_P_/SCD; 1 of 27648 endpoints miss

These are the paths on which the flow and sign-off disagree (run 009), so the
flow's hold repair does not see them. Each scan input now gets a delay cell
(sg13g2_dlygate4sd3_1) behind its buffer, also under dont_touch. The scan
inputs are timed only in shift, where their setup has about 30 ns to spare.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 009
     - Run 010
   * - setup, func, slow (ns)
     - +0.053
     - +0.059
   * - hold, shift, slow (ns)
     - −0.308 (2 ends)
     - −0.174 (2 ends)
   * - hold, shift, fast (ns)
     - −0.151
     - −0.011 (1 end)
   * - ports without a buffer
     - 6
     - 0
