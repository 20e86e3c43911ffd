Sign-off timing after the shift repair
======================================

Run 009 kept the delay cell on the divider's scan link under dont_touch. The
flow met setup and hold in both modes at both corners on its own extraction
after one ECO round (clk_core setup +0.038 ns at the slow corner, worst hold
+0.137 ns at the fast corner, scan_clk hold +0.387 ns at the slow corner).
The ECO was needed because detailed routing read clk_core setup at −0.529 ns
where global routing had read +0.179 ns, on paths from the capture read bus
(``u_corr.g_block[0].bus_word_held``) to ``u_corr.following_j``. The divider
flops are no longer port registers, and the floorplan check follows scan
links and the scan enable tree through delay cells and up to 128 cells deep.

Sign-off on the layout checks now passes func setup and hold and all clock
checks. Two items remain open::

    fail hold/shift/slow_1p08V_125C: -0.30812 ns, scan_in[3] to
         u_corr.g_block[3].bus_word_held[19]$_DFF_P_/SCD; 2 of 27648 endpoints miss
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11] ...

The six scan inputs had lost the buffers that placement gave them, because
setup repair removes buffers that it did not add. They are now kept under
dont_touch. The hold miss is a disagreement on wires. On the net from
``scan_in[3]_buffer305`` to the flop, routed over about 1.5 mm, the flow's
extraction gives 241 fF and a buffer delay of 0.55 ns, while sign-off's path
shows 2.7 fF and 0.15 ns. The flow also counts the port budget from a later
reference pin (2.49 ns against 2.12 ns at the slow corner), because it picks
that pin over both shift corners at once. It therefore saw +0.76 ns where
sign-off sees −0.31 ns, and did not repair the path. The cause of the
capacitance difference was not found.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ns)
     - Run 007
     - Run 009
   * - setup, func, slow
     - −0.172
     - met
   * - hold, shift, slow
     - −0.757 (338 ends)
     - −0.308 (2 ends)
   * - output hold, shift, slow
     - −1.373
     - met
   * - port skew, shift
     - 1.975 (limit 1.2)
     - met
   * - ports without a buffer
     - 16
     - 6

DRC, LVS, IR drop, power and the function checks of sign-off were not run.
