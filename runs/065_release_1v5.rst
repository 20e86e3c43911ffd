Runs 065 to 081: release 1.5, accumulator gates and hold cells
==============================================================

Release 1.5 changes no function. The correlator's 44 accumulators, which
took their clock from one gate that was open in every cycle of a pass, now
sit behind 11 gates that open only in the cycles in which a lane can hold
one of their entries (Specification, Accumulator gates). The scan chains
keep the flops of each gate together, and each gate is placed at the centre
of its flops. Run 059, the record of 1.4, is the reference.

Measurement on 1.4
------------------

Run 065 rebuilt 1.4 in a clean clone of 81e2b53 (``make final THREADS=6``,
about 9 minutes). Its final DEF equals that of run 059 byte for byte (md5
84c2d9a3133ee608d4ceecaf51c82f00). Sign-off's power check alone
(``signoff run signoff/lct_tuner.toml --only power``, 475 s) gave 29.636 mW,
and the power breakdown, now split by clock gate, separates the
accumulators:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 10 10

   * - Gate
     - Flops
     - mW
     - Tree buffers
     - mW
     - Gate mW
     - Total mW
   * - u_corr.u_array_gate (accumulators)
     - 2,880
     - 2.824
     - 432
     - 1.122
     - 0.004
     - 3.949
   * - u_solver.u_work_gate
     - 3,105
     - 2.187
     - 465
     - 0.900
     - 0.002
     - 3.090
   * - u_corr.g_lane[l].u_lane.u_gate, eight
     - 3,046
     - 5.776
     - 472
     - 1.374
     - 0.026
     - 7.181
   * - all 55 gates
     - 12,766
     - 12.163
     - 2,021
     - 3.882
     - 0.152
     - 16.196
   * - no gate, five roots
     - 577
     - 2.052
     - 252
     - 3.864
     -
     - 5.916

In the workload run that gives the activity (465 us), the array gate passes
11,312 of 74,472 clk_core edges, four passes of about 2,828 cycles. The
accumulator bits change on 3.4% of the edges that they receive, and 140 of
the flops never change, so nearly all of the group's power is paid at edges
that load an unchanged value.

Other groups are clocked while their inputs cannot change. The solver's
storage behind u_solver.u_work_gate (diag, low_re, low_im, vec_re, vec_im,
1,920 flops) receives every clk_div2 edge of a solve, 23% of them, and
changes on 0.03% of those edges, for about 1.84 mW with its share of the
tree. u_corr.u_result_gate (0.398 mW) opens on every edge that is not a
clk_div2 edge, because it keeps the result off the divided edges and not to
save power, and its word changes on 0.95% of them. The sequencer's 71
configuration copies on clk_div4 (0.124 mW) reload every edge. None of
these is gated in 1.5. Their enables would follow schedules of their own,
which the specification does not give, and the target does not need them.

Estimate before the layout
--------------------------

This estimate was written before the 1.5 layout was routed or its power
measured. Each new gate passes 520 edges a pass (8 priming and 2 x 256
phase edges) against about 2,828 for the array gate, 18.4% of them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - 1.4 (mW)
     - 1.5 estimate (mW)
     - Basis
   * - accumulator flops
     - 2.824
     - 0.55
     - clock-driven internal power scales with the edges received
   * - accumulator tree
     - 1.122
     - 0.35
     - about as many buffers in 11 subtrees, each as wide as the
       accumulator region (about 1,000 x 700 um at placement), so up to
       twice the wire, at 18.4% of the edges
   * - clock gates and their free-running pins
     - 0.004
     - 0.06
     - 11 gate cells at 0.004 mW and two more free-running buffers, the
       gates standing within 100 um of each other at placement
   * - enables
     - 0
     - 0.01
     - one AND-OR stage a gate, switching twice a phase pair
   * - total
     - 3.949
     - 0.97
     - a saving of about 3.0 mW, to about 26.7 mW

Layout
------

Run 067 built the gated RTL with every clock gate at the centre of its
flops. Its routed ECO stopped in the ADC window step, which named a cell
that it took out after an input by the timer's instance in place of its
name. Once that was mended, run 068 reached GDS with every tree too late::

    clock     scene     min    mean     max  spread  sinks
    clk_core  slow    0.199   2.560   2.790   2.592   8461
    clk_div2  slow    2.597   2.674   2.841   0.244   3364

The first placement, which is not timed and only orders the scan chains,
had turned the units round. The solver sat under the history column at
(1,364, 1,395) um in place of (2,163, 739), the accumulators in the
south-east corner and the lanes to the south, so the clk_div2 sinks lay far
from the clock root on the south edge. The accumulator gates' clock nets
were not the cause (taking them out of that placement left the same
arrangement), but taking every gated clock net out of it restored the
arrangement of the plan. Regions for the units' flops were tried first.
Kept through the tree they pushed the tree buffers out (clk_core at 3.63 ns,
run 069), taken off after global placement they left the trees late (run
070), and with the history registers in a box of their own the logic that
the boxes did not hold overflowed global routing (run 071). Run 072 took the
gated clock nets out of the first placement instead, and the units returned
to the plan, but clk_div2 still reached 2.758 ns.

The scan order was the remaining difference. Each gate's flops had been
taken nearest-first, which left long closing links. Run 073 took each
gate's flops in serpentine order and run 074 kept the serpentine order
alone. At the tree stage the clk_div2 tree before the root trim came to
2.871 ns (nearest-first), 2.725 ns (by gate, serpentine) and 2.577 ns
(serpentine alone, 2.555 ns in 1.4). Run 073 met every insertion limit
(2.623, 2.615 and 2.469 ns) and keeps the ordering by gate, so its flow is
that of the release. Run 075 built it at 8 threads from commit e396ee6.

The accumulator gates stand at the centre of their flops, all 11 within
about 100 um of each other, and each subtree is as wide as the accumulator
area (about 1,000 by 700 um). The other gates stay where the placer puts
them, because at the centre of their flops the history and solver gates
lengthened the clk_div2 tree by 0.5 ns (run 067).

Hold cells
----------

Run 066 rebuilt 1.3 in a clean clone of 69b9f32 (final DEF as run 046) and
``make hold-paths`` compared it with run 059 by stage, class, unit and the
trees and mode of each cell's tightest path. The 878 added cells of 1.4 came
from the router's hold repair, which pads endpoints that already meet its
margin. At the ECO of 1.4 it found one endpoint under 0.05 ns and inserted
946 cells, ending at 0.103 ns, and at global route 1,181. More endpoints sat
just above the margin in 1.4 because the pclk and clk_div4 trees landed
later against clk_core (pclk minus clk_core in shift, fast: -33 to +10 ps),
which the root trim, balancing slow-corner means within one buffer step,
does not hold. The ADC window step was not a cause (its own cells went from
90 to 92). The added cells took 0.048 mW, not the 0.13 mW given in the 1.4
record, which was the power of all 3,359.

The global-route and ECO repairs now stop at their margin, and the ECO keeps
the 0.1 ns margin of the earlier stages. With the scan chains ordered by
gate, the 1.5 layout has 1,678 hold cells::

    stage           ADC ports  APB crossing    rest   total
    cts                     0           271     758    1029
    global_route           19            61     243     323
    eco                     0           239      87     326
    total                  19           571    1088    1678

    scan links       ADC ports  APB crossing    rest   total
    same gate                0             0      51      51
    between gates            0             0      13      13

On the 1.4 layout 514 hold cells sat on scan links, 488 of them between
gates (u_corr's lane, bus and read gates above all). The remaining cells
serve the capture macros' data and mask hold (u_capture, 561), the APB
crossing in shift (571, review row 42) and the history macros (132).

Record and release
------------------

Run 076 ran ``make signoff SIGNOFF_FLAGS=--record`` on the layout of run 075
and renewed ``runs/signoff.csv``. Every check passed but crossings::

    FAIL  crossings    9 of 11 items passed, 639 s
            fail qualified/u_regs.u_apb.tx_period: scan_out[0] takes u_regs.u_apb.mask_threshold with no select, enable or clock gate that follows from a listed synchroniser out of pclk
    PASS  slack        39 of 39 items passed, 755 s
    PASS  power        4 of 4 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1837 s
    SIGNOFF FAIL lct_tuner (not signed off): 29 passed; failed: crossings; not applicable: frozen, levels, faults, record

Chain 0 now ends on a configuration register, which the held-data entry of
the crossing list names first, so that entry took scan_out[0] as its
destination. The scan output entry now stands ahead of the others, and
crossings alone passed 11 of 11. Run 077 is the release sign-off on a clean
clone of commit 95ee690::

    PASS  crossings    11 of 11 items passed, 206 s
    PASS  slack        39 of 39 items passed, 543 s
    PASS  power        4 of 4 items passed, 1494 s
    PASS  ir           2 of 2 items passed, 1929 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults
    == ci-adc-window passed 765 s after start
    == signoff-command passed 2864 s after start
    == ci-gate-equiv-gates passed 3372 s after start
    0 failed

Its final DEF equals that of run 075 byte for byte (md5
41a07922b6efbb4776d8e26e36598562). The ADC window check passed on the
pending row of ``signoff/pending`` (0.225 ns), not on the floor of 0.272
ns.

Run 078 ran the kit's extra DRC rules on the GDS of run 075 (``signoff run
signoff/lct_tuner_drc_extra.toml --only drc -j 2``): it had not finished
when this was written.

Run 079 is the drop-in check against the final DEF of 1.4, rebuilt in a
clean clone of 81e2b53 by run 065 (md5 84c2d9a3133ee608d4ceecaf51c82f00),
which is the file that ``make dropin`` builds::

    PASS  frozen       8 of 8 items passed, 171 s

Run 080 holds the mutant draws of seeds 2 to 5 on the 1.5 RTL: seed 2 29 of
30 and 18 of 20, seed 3 24 and 19, seed 4 28 and 19, seed 5 23 and 19. Seeds
3 and 5 stay below 26 of 30, and the three new survivors are listed in the
design review (Draws on the 1.5 RTL). The default draw of run 076 gives 27
of 30 and 19 of 20, with the survivors of 1.4 (default 10, 11, 21 and 106).
The twelve survivors whose reason was "no effect at any port" were run
through the equivalence checker as mutated copies of the RTL (``make
survivor-equiv``, 600 s each). Eleven got no answer and seed 5 3 differs, at
a capture memory's address pin, so all twelve are listed as misses in the
design review.

The clock gate proofs ran at LANES 8. Each of the 11 accumulator gates tied
shut was found by the proof. Tied open, each got no answer within its
budget and was found by the edge count of the lct_corr unit testbench, which
counted 2,831 edges a pass against 520 on gate 0. The fault case with one
phase missing from gate 5's enable was found by the proof at a result bit.

Run 081 is the CI rehearsal, ``.ci/run`` with an empty HOME on a clean clone
of commit 95ee690: 15 of 15 steps passed in 1,393 s, while run 077 ran
beside it. The longest step was ci-layout (1,391 s).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 059 (1.4)
     - Run 076 (1.5)
   * - setup slack, sign-off (ns)
     - +0.327
     - +0.308
   * - hold slack, sign-off (ns)
     - +0.085
     - +0.110
   * - power on the workload (mW)
     - 29.64
     - 26.21
   * - clock network, flops, logic, SRAMs (mW)
     - 7.96, 14.22, 6.52, 0.94
     - 6.92, 12.00, 6.35, 0.94
   * - u_corr, u_capture, u_solver, cells added by the layout (mW)
     - 9.73, 2.80, 2.31, 13.61
     - 7.57, 2.72, 2.31, 12.47
   * - accumulators: flops, tree, gates (mW)
     - 2.824, 1.122 (432 buffers), 0.004
     - 0.709, 0.280 (482 buffers), 0.033
   * - lane gates, solver work gate, ungated roots (mW)
     - 7.18, 3.09, 5.92
     - 7.11, 3.09, 5.75
   * - insertion delay, slow, clk_core / clk_div2 / clk_div4 (ns)
     - 2.442 / 2.524 / 2.458
     - 2.623 / 2.615 / 2.469
   * - tap_clk at its port, slow (ns)
     - 2.667
     - 2.649
   * - skew within a domain, arrival difference slow / fast (ns)
     - 0.276, 0.233 / 0.076
     - 0.301, 0.258 / 0.091
   * - ADC input setup, slow / hold, fast (ns)
     - 0.278 / 0.282
     - 0.254 / 0.274
   * - ADC output setup, slow / hold, fast (ns)
     - 0.293 / 0.283
     - 0.228 / 0.225
   * - ADC window, early / late (ns)
     - 0.282 / 0.278
     - 0.228 / 0.225
   * - placed cells, synthesized cells
     - 124,464, 103,532
     - 122,464, 102,971
   * - hold cells, count and area
     - 3,359, 36,045 um²
     - 1,678, 22,751 um²
   * - hold cells, ADC ports / APB crossing / rest
     - 24 / 1,046 / 2,289
     - 19 / 571 / 1,088
   * - hold cells on scan links, between gates
     - 514, 488
     - 64, 13
   * - IR drop, VDD / VSS (%)
     - 0.085 / 0.053
     - 0.130 / 0.057
   * - coverage, lines and branches
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - mutants of 30, default and seeds 2 to 5
     - 27, 29, 25, 28, 24
     - 27, 29, 24, 28, 23
   * - CI, clean clone
     - 1,343 s (15 steps, beside run 060)
     - 1,393 s (15 steps, beside run 077)

The accumulators took 1.020 mW against the estimate of 0.97 mW: their flops
took more than estimated (0.709 against 0.55 mW) and their tree less (0.280
against 0.35 mW). The block's power fell by 3.42 mW, of which 2.93 mW came
from the accumulators and most of the rest from the tree and repair buffers
of the new layout.

Not checked
-----------

The ADC clock window is not held (0.228 / 0.225 ns against 0.272) and
stands in ``signoff/pending``. No register distance from the pins is held.
The per-gate proof's cover check has not been seen to fail on a covered gate
whose testbench passes. The trees of 1.5 are about 0.1 ns later than those
of 1.4, which the longer scan chains probably cause; it was not isolated
further. The solver's storage and the other groups clocked while their
inputs cannot change (review row 64) are not gated. Power comes from a run
without cell delays.
