Run 018: first layout after the closure hardening
================================================

The flow ran at commit 4130e1a with the RTL lint fixes, the narrowed
constraints, the clock generation marked dont_touch in every repair step,
the divider flops at sg13g2_sdfrbpq_2, 640 spare cells, and rst_n and
presetn timed as tester inputs in shift mode. The final netlist was proved
equal to the RTL with unknown values no longer taken as don't-care, all
sixteen scan chains shifted and the floorplan check passed. The sign-off
layout checks failed on two items and the path-group report on one::

    fail slew/func/slow_1p08V_125C: 33 pins over; worst
        u_history.u_data_gate.u_cell/SCE 3.292 ns (at most 2.507)
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2485 ns (at most 1.2),
        u_regs.u_apb.status_taps[4]$_DFFE_PP0P_/CLK at 1.424, mean 2.673
    FAIL clk_div2: insertion delay 3.049 ns at the slow corner (flow's report)

The slew misses were all on the clock gates' test enables. scan_en is held
by case analysis, so port buffering passes it by, and repair has to put its
loads behind buffers. With the whole gate cells marked dont_touch, repair
left the 38 test-enable pins on the long root net. Only the nets at the
gates' clock pins are marked now, and the gate cells are free.

Timed as tester inputs, rst_n and presetn make every flop a port register
in shift mode. The pclk tree is about 1.2 ns shorter than the balanced
synchronous trees, so 664 APB registers lay 1.25 ns from the mean arrival.
That change was undone, and the shift-mode reset exception keeps its 40 ns
bound with the reason written beside it. It also left one removal miss of
up to 0.070 ns at u_resets.u_sync_core.stage on run 017's layout, which the
flow would have had to repair.

clk_div2 came out of the tree builder 1.1 ns behind clk_core (3.054 against
1.941 ns mean at the slow corner before the root trim), and the trim then
delayed the other trees to match. Run 019 takes that up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - sign-off setup slack (ns)
     - +0.314
     - +0.263
   * - sign-off hold slack (ns)
     - +0.114
     - +0.121
   * - clk_div2 insertion delay, slow, flow's report (ns)
     - 2.752
     - 3.049
   * - clk_core mean latency, slow (ns)
     - 2.455
     - 2.722
   * - gate test-enable pins over their slew limit
     - 0
     - 33 at the slow corner
   * - excepted endpoints
     - 8,584
     - 2,276 (shift resets timed)
