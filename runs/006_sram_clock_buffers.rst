SRAM clock pins on distant leaves
=================================

Left to the tree builder, the SRAM clock pins got their own short tree about
1.3 ns ahead of the flops. In run 005 each macro's clock pin was therefore
taken off before the tree and joined afterwards to the nearest ungated leaf
with room under the fanout limit of 8. Most leaves near the macros were
full, and the history macros landed on leaves up to 700 um away. The long
wire slowed the macro and every flop on that leaf::

    late u_history.u_store_0.u_macro/A_CLK 3.404
    late u_history.u_store_1.u_macro/A_CLK 3.236
    late u_solver.result_select[4]$_DFFE_PP0P_/CLK 3.232

Each macro now gets a buffer of its own (sg13g2_buf_4), placed beside the
nearest ungated leaf buffer and driven from that leaf's parent net, which
must itself have room under the fanout limit. The macro is then clocked one
level above the leaf, like its registers, and no leaf carries the wire.

.. list-table::
   :header-rows: 1

   * - Figure after the tree (ns)
     - Run 005
     - Run 006
   * - clk_div2 latency slow, mean / max
     - 2.395 / 3.332
     - 2.394 / 2.664
   * - worst arrival difference, core to div2, slow / fast
     - 0.985 / 0.440
     - 0.318 / 0.177
   * - worst setup, clk_core, slow
     - +0.146
     - +0.099
   * - worst hold, all clocks, fast
     - +0.100
     - +0.100

The SRAM latencies come from the tree's leaves and the flow's wire
estimates. The macros' own clock tree delay inside the Liberty model is not
counted.
