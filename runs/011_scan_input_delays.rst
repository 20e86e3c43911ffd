Delay cells on the scan inputs, taken back
==========================================

Run 011 added a delay cell behind each scan input buffer to cover the shift
hold misses of run 010. It made things worse, and the change was taken back.

The extra cells at the south pins moved the placement enough that the tree
builder made deeper divided trees (clk_div2 insertion 2.21 ns against 1.71,
clk_div4 1.28 against 1.11, with a warning that the buffer families add 16% to
latency). The root trim then raised clk_core to match, with ten buffers in
place of three, and every synchronous clock passed the 3.0 ns limit::

    clk_core  slow    0.197   3.132   3.347   3.149   8470
    clk_div2  slow    3.006   3.073   3.386   0.380   3367

Sign-off found more shift hold misses than before, now on other scan inputs,
one capacitance violation, and in shift the APB registers, which sit on the
shorter pclk tree, more than 1.2 ns ahead of the mean of scan_clk::

    fail hold/shift/slow_1p08V_125C: -0.14198 ns, scan_in[8] to
         u_regs.u_core.diag_data_core[5]$_DFFE_PP_/SCD; 14 of 27648 endpoints miss
    fail capacitance/func/slow_1p08V_125C: u_solver.final_re[14]$_DFFE_PP0P_/Q 315.9 fF (at most 300)
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.5685 ns (at most 1.2),
         u_regs.u_apb.tap_init[104]$_DFFE_PP0P_/CLK at 1.509, mean 3.078; 540 of 596 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - largest latency, slow, final (ns)
     - 2.76
     - 3.39
   * - worst arrival difference, slow / fast (ns)
     - 0.424 / 0.186
     - 0.337 / 0.184
   * - sign-off hold, shift, slow (ns)
     - −0.174 (2 ends)
     - −0.142 (14 ends)
   * - sign-off hold, shift, fast (ns)
     - −0.011 (1 end)
     - −0.136 (28 ends)
   * - hold buffers added
     - about 5,300
     - 7,704

The latency of the divided trees is set by the tree builder and moved by
0.5 ns between two placements that differ in a few cells, which leaves the
3.0 ns limit with little room. The flow raises no error when the trim ends
above the limit. The figure is in ``reports/cts_latency.rpt`` and
``reports/final_latency.rpt``.

With the delay cells taken out, the flow was run again from synthesis and gave
run 010's figures to the last digit, so ``build/lct_tuner`` now holds the run
010 layout.
