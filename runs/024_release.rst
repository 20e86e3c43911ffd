Run 024: release 1.0
====================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
f83da73, laid beside the locked limits, with an empty build folder. It
rebuilt every stage to GDS and the hand-off views in 326 s, ran the
project's checks beside the sign-off command, and took 2,045 s in all::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults
    == ci-flow passed 326 s after start
    == ci-views passed 324 s after start
    == ci-equiv passed 398 s after start
    == ci-scan passed 320 s after start
    == ci-path-groups passed 410 s after start
    == ci-bench passed 107 s after start
    == ci-four-state passed 0 s after start
    == signoff-command passed 2044 s after start
    0 failed

The record check compared the run with the figures recorded from run 022
(09fd8e6), within 2%. The layout is that of run 023. The exit criterion
reports (``runs/exit_clock_latency.rst``, ``runs/exit_path_groups.rst``)
were generated on this run's layout.

Worst paths
-----------

Setup at the slow corner, functional mode. All five are ADC inputs to the
sample registers in the capture strip. They are limited by the port budget,
since 4.1 ns of the 6.25 ns period is outside the block, and by the 1.2 ns of
delay cells that hold repair put on each input. The functional hold check at
the fast corner needs about a third of that delay. The chains were sized at
the clock tree stage for the shift-mode hold check on the same paths, whose
tester budget the flow counted from a reference register picked before the
stage's wires were loaded (run 025)::

    0.149 adc_data[8]  -> u_capture.sample[8]
    0.151 adc_data[13] -> u_capture.sample[13]
    0.152 adc_data[21] -> u_capture.sample[21]
    0.158 adc_data[1]  -> u_capture.sample[1]
    0.159 adc_data[2]  -> u_capture.sample[2]

      4.1000    6.7388 v input external delay
      0.3390    7.0855 v hold30670/X (sg13g2_dlygate4sd2_1)
      0.3394    7.7625 v hold30672/X (sg13g2_dlygate4sd2_1)
      0.1067    7.9889 v input23/X (sg13g2_buf_1)

Setup at the slow corner, shift mode. The scan_clk period is 40 ns with
10 ns tester budgets, and the worst paths are the long logic cones of the
sequencer's clock gate enable (70 cells) and the APB read mux::

    19.697 u_seq.slew_held[1] -> u_seq.u_tap_gate.u_cell
    20.723 u_seq.slew_held[1] -> u_seq.tap_load
    21.789 paddr[3] -> u_regs.u_apb.prdata[4]
    22.075 paddr[3] -> u_regs.u_apb.prdata[16]
    22.106 paddr[3] -> u_regs.u_apb.prdata[30]

Hold at the fast corner, the same five in both modes. They are direct
register-to-register hops in the lane array and the capture read path,
with no logic between, so only the skew between neighbouring leaves and the
hold buffers that repair added separate them from a miss::

    0.136 u_corr.following_j[5][15] -> u_corr.following_j[5][17]
    0.137 u_corr.following_j[5][23] -> u_corr.current_j[5][23]
    0.138 u_corr.following_j[5][15] -> u_corr.current_j[5][15]
    0.141 u_corr.g_block[2].read_word_held[3] -> u_corr.g_block[2].bus_word_held[2]
    0.141 u_corr.g_block[2].read_word_held[1] -> u_corr.g_block[2].bus_word_held[1]

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 024
   * - setup slack, worst of all modes and corners (ns)
     - +0.314
     - +0.149
   * - hold slack, worst of all modes and corners (ns)
     - +0.114
     - +0.136
   * - insertion delay, largest, slow, SRAM pins included (ns)
     - 2.752 (clk_div2)
     - 2.824 (clk_div2)
   * - tap_clk at its port, slow (ns)
     - 2.822
     - 2.725
   * - arrival difference at exchanging flops, slow / fast (ns)
     - 0.153 / 0.072
     - 0.332 / 0.106
   * - skew within a domain, slow (ns)
     - 0.337 (clk_core)
     - 0.332 (clk_div2)
   * - IR drop, VDD (% of supply)
     - 0.089
     - 0.112 (1.34 mV)
   * - power on the workload (mW)
     - 38.13
     - 38.41
   * - placed cells
     - 127,424
     - 125,619, of which 640 spares
   * - synthesized cells
     - 105,625
     - 105,068
   * - cell area (um²), utilization
     - 1,928,491, 67.7%
     - 1,919,212, 67.5%
   * - excepted endpoints of timed endpoints
     - 8,584 of 61,993
     - 8,570 of 61,982
   * - coverage, lines / branches (%)
     - 97.5 / 95.3
     - 97.3 / 94.9
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The arrival difference grew with the new trees. clk_div2's mean now lies
0.090 ns after clk_core's at the slow corner (0.043 ns in run 017), and the
worst pair is the diagnostic read request from the core side of the APB
bank to the history read register (u_regs.u_core.diag_memory[0] to
u_history.pending_read), 0.332 ns apart. Coverage fell by two lines
where presetn aborts a command in its load state, a one-cycle window that
the reset sweep no longer reaches.

CI
--

``.ci/run`` on a clean clone of commit 75f1969 (the release layout's
scripts, with the release documents still to come) with an empty HOME
passed every step in 921 s, against about 38 minutes when the steps ran in
a row. Each step's marker gives the time at which it ended::

    == ci-model passed 13 s after start
    == ci-signoff-rtl passed 654 s after start
    == ci-bench passed 130 s after start
    == ci-four-state passed 1 s after start
    == ci-flow passed 376 s after start
    == ci-floorplan passed 92 s after start
    == ci-views passed 372 s after start
    == ci-early passed 270 s after start
    == ci-layout passed 920 s after start
    == ci-equiv passed 469 s after start
    == ci-scan passed 370 s after start
    == ci-path-groups passed 486 s after start
    12 passed, 0 failed

The sign-off layout and timing checks after the GDS (544 s) are now the
longest path, and the RTL checks with the mutants end before them.

Not checked
-----------

A release of over 10,000 cells leaves the kit's extra DRC rules out. They
ran on their own on this run's GDS (``signoff/lct_tuner_drc_extra.toml``,
``--only drc -j 3``): 862 rules against the release run's 590, no marker, in
3,355 s and 6.5 GB. Density is not checked. The SRAM macros are black boxes to DRC and LVS.
Sign-off's rtl check rests 811 of 42,654 compare points on 20,000 random
cycles (the capture unit's squaring multipliers), and its power leaves
glitch power out, because the activity comes from a run without cell
delays. Its mutant check lists survivors 10 and 11 (a history macro clocked
on the falling edge, a capture read gate held open), which the project's
testbench catches with its clock checks, and 21 and 106, which are
equivalent.
