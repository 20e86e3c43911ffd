Divider flops in the scan chains
================================

After run 004 two hold ends at the fast corner stayed open, and repair gave up
on them::

    Startpoint: u_clocks.div4_q$_DFF_PP0_
    Endpoint: u_corr.g_lane[0].u_lane.product_re[25]$_DFF_P_ (SCD)
       0.08    0.08   clock network delay (propagated)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The divider flops are scan flops and sat in the middle of a clk_core chain.
Clocked at the root, they launch about 1 ns (fast) to 2 ns (slow) before the
leaf flop whose scan input they drive, and their Q net belongs to the clock
network, which repair does not buffer. The chain order now puts both divider
flops at the end of the shortest clk_core chain, where they drive only each
other and the scan output buffer. The chains stay balanced (847 flops at
most against a best split of 847).

.. list-table::
   :header-rows: 1

   * - Figure after the tree (ns)
     - Run 004
     - Run 005
   * - worst hold, clk_core, fast
     - −0.917
     - +0.100
   * - hold TNS, clk_core, fast
     - −1.83
     - 0
   * - worst setup, clk_core, slow
     - +0.285
     - +0.146
   * - largest latency at the slow corner
     - 2.88
     - 3.33 (clk_div2)

Run 005 also showed the clk_div2 tree spreading to 3.33 ns, over the 3.0 ns
limit, and a clk_core to clk_div2 arrival difference of 0.985 ns at the slow
corner. Run 006 takes that up.
