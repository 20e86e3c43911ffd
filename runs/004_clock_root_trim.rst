Divided trees behind the clk_core leaves
========================================

A first clock tree was built on the run 003 placement with the tree builder
alone (sink clusters of 8, skew bound 0.3 ns) and no repair. The builder
takes the two divider flops as ordinary clk_core sinks and clocks them with
the leaves, so each divided tree starts only after a full clk_core insertion
delay and the divider's clock-to-output::

    clk_core  slow    mean 2.079
    clk_div2  slow    mean 4.509
    clk_core clk_div2   slow   2.462
    clk_core clk_div2   fast   1.123

The last two lines are the worst arrival difference between registers that
exchange data. The fix has two parts. After the tree is built the divider
flops are moved onto the net of the clk_core scan mux, so that they are
clocked at the root and the divided trees start early. Then buffers are added
one at a time on the root of whichever tree reaches its registers first
(after the divider tap on clk_core), until the mean arrivals at the slow
corner lie within 0.1 ns. On this run seven buffers went onto clk_core and
four onto clk_div4 (``reports/clock_trim.rpt``).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Tree alone
     - Dividers at the root, trimmed
   * - mean latency slow, clk_core / clk_div2 / clk_div4
     - 2.08 / 4.51 / 3.76
     - 2.70 / 2.70 / 2.70
   * - worst arrival difference, core to div2, slow / fast
     - 2.46 / 1.12
     - 0.20 / 0.10
   * - worst arrival difference, core to div4, slow / fast
     - 1.73 / 0.79
     - 0.09 / 0.05
   * - largest latency at the slow corner
     - 4.53 (clk_div2)
     - 2.88 (clk_core)

The trimmed run then repaired setup and hold at both corners. Setup was met
on every clock (clk_core +0.285 ns) but two hold ends could not be repaired,
which run 005 takes up. The first tree was a trial script on a copy of the
flow and was not kept.
