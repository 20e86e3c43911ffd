Runs 019 to 021: clock tree cells and SRAM clock buffers
========================================================

Run 018's clk_div2 tree reached its registers 1.1 ns after clk_core's. The
expanded clock path of a late clk_div2 register showed why. The tree runs
from the clock root row on the south edge up to the solver and history in
the north, and its root and trunk stages were sg13g2_buf_2 and _4 driving
0.09 pF of wire, at 0.25 to 0.31 ns a stage, before the solver's clock gate
at 1.99 ns. The ungated branches were then padded with chains of _1 and _2
buffers to match the gated ones::

    0.24    1.05 ^ clkbuf_0__000655_/X (sg13g2_buf_4)
    0.31    1.36 ^ clkbuf_1_0__f__000655_/X (sg13g2_buf_4)
    0.25    1.61 ^ clkbuf_leaf_0__000655_/X (sg13g2_buf_2)
    0.19    1.99 ^ u_solver.u_work_gate.u_cell/GCLK (sg13g2_slgcp_1)

The tree builder was given the placed database of run 018 three times, at
four threads each, with a relaxed slew aim of 0.15 ns, with clock gate
copies allowed, and with the 4, 8 and 16 buffer sizes alone. Gate copies
changed nothing. The relaxed aim brought clk_div2 to 1.71 to 1.75 ns but
left 150 ps edges at the slow corner, at the typical corner's limit once
scaled. The buffer list brought it to 1.68 to 1.76 ns with edges of 107 ps,
and was kept (``CTS_ARGS``). The same database gave the same tree at six and
at eight threads.

Run 019 also moved each SRAM clock buffer from the leaf buffer to the
macro's clock pin. The history macros' nearest ungated clk_div2 leaf is up
to 700 um away, and the long wire then loaded the leaf's parent net, so the
latest history pin went to 3.040 ns. Run 020 put the buffers back beside
the leaf (2.996 ns), and run 021 made them sg13g2_buf_16, which drives the
wire to the pin (2.836 ns).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Run 018
     - Run 019
     - Run 020
     - Run 021
   * - clk_div2 tree from the builder (ns)
     - 1.97 to 2.04
     - 1.68 to 1.76
     - 1.68 to 1.76
     - 1.68 to 1.76
   * - mean latency clk_core / clk_div2 / clk_div4 (ns)
     - 2.722 / 2.817 / 2.737
     - 2.483 / 2.569 / 2.541
     - 2.487 / 2.573 / 2.544
     - 2.461 / 2.564 / 2.540
   * - latest clk_div2 sink, flow's report (ns)
     - 3.049
     - 3.040
     - 2.996
     - 2.836
   * - clk_core to clk_div2 arrival difference, flow's report (ns)
     - 0.280
     - 0.531
     - 0.529
     - 0.392
   * - flow's setup / hold slack (ns)
     - +0.163 / +0.115
     - +0.013 / +0.135
     - +0.079 / +0.098
     - +0.153 / +0.104
   * - pins over their slew limit
     - 12
     - 0
     - 0
     - 0

Run 021 at commit 867337f passed the sign-off layout and timing checks, the
path-group report, equivalence, the scan shift and the view check, and was
taken to the release run.
