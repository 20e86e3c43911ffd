Run 025: hold chains on the ADC inputs
======================================

On the release layout (run 024) each ADC input reaches its port register
through two sg13g2_dlygate4sd2_1 and four buffers besides the port buffer.
At the fast corner in functional mode the chain on adc_data[8] adds
0.431 ns and leaves +0.384 ns of hold, where the port buffer alone would
leave about -0.05 ns. At the slow corner it costs 1.14 ns of setup on the
block's worst setup path (adc_data[8] to u_capture.sample[8], +0.149 ns).
This run looked for the step that built the chains and for its reason.

No flow script was changed. The stage databases of run 024 were compared
instance by instance, and copies of ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/eco.tcl`` with timing reports added
between their repair steps were run on the release databases in a scratch
folder. They reproduced the release stage reports byte for byte, so the
figures below are those that the flow itself saw.

Where the cells came from
-------------------------

The names and the stage databases give the steps. The 25 inputs
(adc_data and adc_valid) all went the same way, with 98 hold cells after
the clock tree stage and 145 in the final database.

.. list-table:: adc_data[8], as the flow saw it at each step (ns)
   :header-rows: 1

   * - Step
     - Cells added or changed
     - Func hold, fast
     - Shift hold, fast
     - Shift hold, slow
     - Func setup, slow
   * - clock tree, before hold repair
     - input23 (sg13g2_buf_1, port buffer from placement)
     - -0.043
     - -0.299
     - -0.529
     - +1.169
   * - clock tree, after hold repair
     - hold30670 to hold30672 (sg13g2_dlygate4sd2_1), hold30673 (sg13g2_buf_4)
     - +0.358
     - +0.102
     - +0.408
     - +0.069
   * - global route, before repair
     - none
     - +0.268
     - +0.017
     - +0.231
     - +0.150
   * - global route, after hold repair
     - hold32575 (sg13g2_buf_4)
     - +0.328
     - +0.078
     - +0.377
     - +0.016
   * - detailed route, extracted, ECO start
     - none
     - +0.420
     - +0.209
     - +0.502
     - -0.054
   * - ECO, after setup repair
     - hold30671 resized to sg13g2_buf_1
     - +0.341
     - +0.130
     - +0.319
     - +0.176
   * - ECO, after hold repair
     - hold35382 (sg13g2_buf_2)
     - +0.388
     - +0.177
     - +0.430
     - +0.052
   * - final, flow's extraction
     - none
     - +0.390
     - +0.178
     - +0.437
     - +0.039
   * - final, sign-off (run 024)
     - none
     - +0.384
     - +0.290
     - +0.662
     - +0.149

Cause
-----

The chain was built by the hold repair of the clock tree stage, and it was
sized by shift mode. Shift mode times the same port-to-register paths,
because adc_data is a tester input there and the scan flop's hold check on
D carries no scan-enable condition. The repair brings every scene to the
0.1 ns margin, and it stopped when shift mode at the fast corner reached
+0.102 ns, which left the functional check at +0.358 ns. The shift path
before the repair::

    Startpoint: adc_data[8] (input port clocked by scan_clk)
    Corner: shift_fast
       0.0010    0.8229 ^ u_seq.tap_word[10]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
       0.0000    0.8229 v input external delay
       0.0417    0.8681 v input23/X (sg13g2_buf_1)
       0.0002    1.2104 ^ u_capture.sample[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2990   slack (VIOLATED)

In functional mode the reference register is a clk_core register near the
tree's mean (u_corr.g_lane[3].u_lane.full_ir[5] at 1.026 ns against the
capture register at 1.158 ns), so it moves with the latency and the check
needs only 0.14 ns to reach the margin. In shift mode the tester budgets
count from scan_clk's mean register arrival, and two things put the
reference early. In shift the clk_div2 and clk_div4 trees take scan_clk at
their muxes without the divider flops that the clk_core root trim matches,
and the pclk tree is shorter, so the mean lies before the clk_core
registers. With sign-off's extraction of run 024 at the fast corner the mean
is 1.016 ns, against 1.116 ns in the lane array, 1.147 ns in the capture
unit, 0.878 ns in the solver and 0.874 ns in the sequencer. Second,
at_mean_arrival picks its register when the constraints are read, and the
flow reads them before the stage's wires are loaded (in ``cts.tcl`` on the
estimate left over from the root trim, in the later stages on no wires at
all). With the tree stage's placement estimate the register that it picked,
u_seq.tap_word[10], lies 0.18 ns before the mean at the fast corner (0.928
against 1.112 ns) and 0.34 ns before it at the slow corner (2.066 against
2.409 ns). Sign-off picks on its extraction, and on run 024 it took
u_solver.scale[1][0] at 1.021 ns against its mean of 1.017 ns.

The other suspects were timed on the tree stage's database before hold
repair, in the flow's two-corner setup and with one corner a session:

.. list-table:: adc_data[8] at the clock tree stage before hold repair (ns)
   :header-rows: 1

   * - Session
     - Func, fast
     - Func, slow
     - Shift, fast
     - Shift, slow
     - Shift reference
   * - the stage itself, two corners
     - -0.043
     - +0.013
     - -0.299
     - -0.529
     - u_seq.tap_word[10]
   * - database read again, two corners, constraints before the wires
     - -0.089
     - -0.027
     - -0.344
     - -0.572
     - u_seq.tap_word[10]
   * - one corner a session, constraints before the wires
     - -0.053
     - -0.027
     - -0.344
     - -0.572
     - u_seq.tap_word[10]
   * - one corner a session, constraints after the wires
     - -0.061
     - +0.006
     - -0.144
     - -0.250
     - clock pin of an SRAM in u_history

Mixing of corners does not show on this design. In the two-corner session
and in the one-corner sessions the same endpoints were under the margin in
each scene (1,082 func fast, 775 func slow, 1,618 shift fast, 1,194 shift
slow). Every endpoint within 0.5 ns of a hold miss in the solver, history
and sequencer, which run on the divided clocks, had the same slack to the
picosecond, and the only differences, up to 41 ps, were on the ADC ports,
where the two-corner session picks another functional reference. Clocks are
propagated in every session from the tree stage on, and placement, where
they are ideal, repairs no hold. The first and second rows differ because
the stage itself picked its functional reference on the estimate from the
root trim and the database read again picked it on no wires.

The later steps followed from that. On the global-route estimate shift mode
read +0.017 ns and the repair added a buffer. On the extracted wires setup
at the slow corner read -0.054 ns, so the ECO's setup repair replaced one
delay cell by sg13g2_buf_1 and its hold repair added hold35382. Sign-off
itself needs delay on these inputs too. With the six cells' delays taken
out (0.428 ns at the fast corner, 1.023 ns early at the slow corner), run
024 would read -0.044 ns in func and -0.138 ns in shift at the fast corner
and -0.361 ns in shift at the slow corner, which about two delay cells cover
with the margin.

Proposed fix
------------

Each repair stage should read the constraints of both modes again once its
wires are loaded and before it repairs: in ``cts.tcl`` after the placement
estimate, in ``global_route.tcl`` after the global-route estimate and in
``eco.tcl`` after the extraction. The fix changes the base, so it waits for
the next full build.

A copy of ``cts.tcl`` that reads both files again after the placement
estimate was run on the release placement. The shift reference moved to
1.004 ns at the fast corner (against 0.823 ns), shift mode before hold
repair read -0.118 ns fast and -0.317 ns slow on adc_data[8], and the repair
put one sg13g2_dlygate4sd3_1 and one sg13g2_buf_1 on each input (43 cells on
the 25 inputs against 98). After the stage the worst ADC setup slack at the
slow corner was +0.409 ns against +0.018 ns, and the stage's worst setup
path moved to u_clocks.div2_last to u_regs.u_core.lambda_init[5] (+0.001
ns, +0.018 ns in the release stage). The trial added 2,163 hold cells in
all against 2,167.

Hold repair at the status acknowledge synchronizer
--------------------------------------------------

The tree stage's hold repair starts from -0.913 ns at
u_regs.u_status_ack_sync.stage. That is the shift-mode check at the slow
corner from u_regs.u_apb.status_ack, on the pclk tree, to the
synchronizer's D pin, on the clk_core tree, both carrying scan_clk::

    Corner: shift_slow
       0.2311    0.4027 ^ u_clocks.u_mux_apb.u_cell/X (sg13g2_mux2_2)
       0.0003    1.2752 ^ u_regs.u_apb.status_ack$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.0006    1.6266 v u_regs.u_status_ack_sync.stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
       0.2615    0.4602 ^ u_clocks.u_mux_core.u_cell/X (sg13g2_mux2_2)
       0.0010    2.7597 ^ u_regs.u_status_ack_sync.stage$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.9130   slack (VIOLATED)

In functional mode the path has no hold check, because the constraints
exclude hold from the pclk crossing registers. Sign-off times the shift
check, at +0.314 ns fast and +0.803 ns slow on run 024, so the flow repairs
no path here that sign-off leaves untimed. The repair put three
sg13g2_dlygate4sd3_1 there (hold30505, hold30506, hold30507), unchanged to
the final database. With scan_en high the flop takes SCD, so the check on D
stands for the capture cycle (scan_en low, scan_clk on every tree), which
no mode times.

The same holds for the crossing as a whole. At the tree stage 559
endpoints were under the margin in shift mode alone, 508 of them in
u_regs.u_core, where the APB words and handshakes arrive. In the final
database 1,135 of the 3,776 hold cells stand directly in front of them (786
sg13g2_dlygate4sd3_1, 161 sg13g2_dlygate4sd2_1, 38 sg13g2_dlygate4sd1_1, 149
sg13g2_buf_1 and one sg13g2_buf_4). Their cause is the pclk tree, which
reaches its registers about 1.2 ns before the synchronous trees at the slow
corner (0.53 ns at the fast corner). A root trim of pclk in the tree stage
to the synchronous trees' mean would take most of that padding away, and
the APB budgets, which count from pclk's own mean, would move with it.

Not checked
-----------

Neither fix was carried through a full build or sign-off. The trial stops
at the clock tree stage, and its effect on the routed layout and on the ADC
clock window of the integration notes is an estimate. The one-corner
figures come from the flow's own timer, and sign-off's only from its run
024 report on the final layout. In the flow's sessions at_mean_arrival
counts the twelve SRAM clock pins among the sinks and can pick one, as in
the trial and the last row of the second table, while sign-off's reference
was a register at every corner. Whether that matters was not checked. The
hand-off constraint views were not checked for the same reading order. The
pclk root trim was not tried, and its cost in cells and in the APB budgets
is not known.
