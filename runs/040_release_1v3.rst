Runs 040 to 050: release 1.3, power recovery
============================================

Release 1.3 rebuilds the block with the function of 1.2 and less power on
the sustained workload, with the testbench of 1.2 locked. The chip asked
for 32.5 mW at most, 15% below the 38.30 mW of run 036. Runs 040 and 041
tried the flow alone on the 1.2 sources, run 042 was the first layout of
the gated RTL, run 043 compared four clock tree designs, and runs 044 and
045 settled the flow. Run 046 renewed the record and run 047 is the release
sign-off, each a ``make signoff`` on a clean clone.

Where the power went
--------------------

``make power-breakdown`` (``flow/power_breakdown.py``) groups the instance
table of sign-off's power check by kind and by unit. It traces every
register's clock pin back to its source and counts a flop as gated when a
clock gate lies on the way, and a tree buffer as behind a gate when it lies
between a gate and its registers. On run 036 it gave::

    power by kind (mW)             cells   internal  switching    leakage      total
    flops, gated                   11258     10.858      0.667      0.008     11.533
    flops, ungated                  2085      8.315      0.104      0.001      8.421
    clock tree, behind gates        1773      1.673      2.004      0.001      3.678
    clock tree, free-running         465      3.399      3.354      0.000      6.753
    clock gates                       38      0.093      0.009      0.000      0.102
    clock muxes and dividers           7      0.046      0.013      0.000      0.059
    repair buffers                 29237      0.509      2.746      0.003      3.258
    hold cells                      3378      0.075      0.023      0.001      0.098
    logic                          75476      1.398      2.043      0.010      3.451
    SRAMs                             12      0.934      0.006      0.003      0.942
    total                         268178     27.300     10.969      0.027     38.296

An ungated flop at 160 MHz takes about 6.5 uW, and a free-running leaf
buffer about 13 uW, against 1 and 2 uW behind a gate. Of the 2,085 ungated
flops, 645 were in u_regs.u_core (4.2 mW), 564 in u_seq on clk_div4
(0.9 mW), 327 in u_regs.u_apb on pclk (0.7 mW) and 331 in u_corr and
u_capture (2.4 mW). The largest groups were the status snapshot
(267 flops, 1.6 mW), the configuration shadows with TAP_INIT (314 flops,
1.9 mW) and the correlator's result word (72 flops, 0.4 mW).

Repair was not the cause. The timing-driven placement leaves about 18,000
small buffers and inverters (``rebuffer*``), and the tree stage sizes
34,011 cells, but a power recovery step after setup repair on the global
routes (``repair_timing -recover_power 100``) resized 4,053 cells down and
saved 0.05 mW (run 040, 38.25 mW). The repair buffers' switching is the
switching of the nets that they split, which the logic would otherwise
carry. The lanes' multiplier operands are clocked through the lane gates,
and a counter bound into the workload run saw none of them change outside
a pass, so nothing was held there.

Clock gates in the RTL
----------------------

Seventeen gates were added (``doc/plan.rst``, Memory clocks and gated
clocks): five in u_regs.u_core, two in u_regs.u_apb, four in u_corr, two
in u_capture, three in u_seq and one in u_solver. Each gate's enable is the
1.2 load condition of its registers with every term, and registers with an
asynchronous reset also open their gate while the reset is low. They take
1,508 flops off the free clocks, 932 of them in the register bank.
``make gate-equiv`` proves each changed unit equal to its 1.2 RTL with the
gates taken as enables, and equal to its own RTL, in 6 minutes (run 050).
Since the proof compares register contents, ``make gate-equiv-gates`` also
ties each new gate shut and then open in a copy, and the 1.2 proof must fail
on both. It did for 15 gates. u_seq.u_base_gate tied open got no answer
within 300 s, and the sequencer's unit testbench failed on that copy. The
capture's u_index_gate tied open proved equal, because the sample index is
read only in cycles in which it counted every edge, and it is listed in
``tests/cases/gate_open_reviewed.txt``. The fault case
(``make gate-equiv-fault``) drops the command-code term from the shadow
gate and fails with ``NOT-EQUIVALENT`` at atten_init.

The sequencer's unit testbench drove its inputs on the clock edge, which a
gated register, whose gate latches its enable before the edge, cannot take
in the same step. Its inputs now change 1 ns after the edge, and it passes
on the 1.2 and 1.3 RTL with the same 98 captures, 9 passes and 11 solves.
The phase assertions of u_regs.u_core leave out edges taken in shift, where
every gate is open.

Run 042, the first layout of the gated RTL with the 1.2 flow, took
30.08 mW on sign-off's power check.

Clock tree for power
--------------------

With the gates in, the tree builder puts every gate at the top of its own
subtree, about 1.2 ns ahead of its registers, so the buffers behind a gate
stop with it. Four designs were built on the placement of run 042 and judged
by the breakdown and the tree report (run 043, all with power recovery on
the global routes):

.. list-table::
   :header-rows: 1

   * - Trial
     - Power (mW)
     - Tree buffers, clk_core
     - Latest register, slow (ns)
     - Outcome
   * - SRAM branches of sg13g2_buf_8 in place of _16
     - 29.39
     - 1,472
     - 2.627
     - kept
   * - and leaves of sg13g2_buf_2, leaf slew aim 0.12 ns
     - 30.06
     - 2,438
     - 2.910
     - dropped
   * - and trunks without the double width and spacing
     - 29.37
     - 1,472
     - 2.595
     - dropped, 0.04 ns less setup in the flow
   * - and a skew bound of 0.25 ns
     - 29.39
     - 1,472
     - 2.627
     - no change: the same DEF as the first

The SRAM branches carry the clock to the macros on every edge, because the
memories have no gate, and the 8 size saved 0.41 mW on the 1.2 layout as
well (run 041). The small leaves needed twice the buffers for the 8-pin
fanout limit and the slew aim, and took more power. The tree builder's own
skew stays at 114 ps on clk_core, under either bound, so the bound of
0.15 ns stays. The trunks' rule was kept, since taking it off saved
0.02 mW.

Run 044 built the flow with the kept branches and the power recovery. The
ADC outputs' setup under the hand-off constraints then fell from 0.306 to
0.169 ns, because recovery spends slack down to the flow's margin, and the
hand-off view reads those outputs 0.14 ns stricter. Recovery was taken out
again (run 045), which gave the ADC window 0.272 ns on each side.

.. list-table:: run 045 against run 036, by kind (mW)
   :header-rows: 1

   * - Kind
     - Run 036 (1.2)
     - Run 045 (1.3)
   * - flops, gated
     - 11.533 (11,258)
     - 12.247 (12,766)
   * - flops, ungated
     - 8.421 (2,085)
     - 2.038 (577)
   * - clock tree behind gates
     - 3.678 (1,773)
     - 3.802 (2,037)
   * - clock tree, free-running
     - 6.753 (465)
     - 3.996 (282)
   * - clock gates
     - 0.102 (38)
     - 0.151 (55)
   * - repair buffers
     - 3.258 (29,237)
     - 2.998 (27,861)
   * - hold cells
     - 0.098 (3,378)
     - 0.084 (2,481)
   * - logic
     - 3.451
     - 3.215
   * - SRAMs
     - 0.942
     - 0.942
   * - total
     - 38.296
     - 29.533

.. list-table:: run 045 against run 036, by unit (mW)
   :header-rows: 1

   * - Unit
     - Run 036 (1.2)
     - Run 045 (1.3)
   * - u_corr
     - 10.149
     - 9.820
   * - u_regs.u_core
     - 4.195
     - 0.195
   * - u_capture
     - 3.179
     - 2.784
   * - u_solver
     - 2.384
     - 2.315
   * - u_seq
     - 0.879
     - 0.297
   * - u_regs.u_apb
     - 0.678
     - 0.247
   * - u_history
     - 0.344
     - 0.261
   * - cells that the flow added (tree, repair, hold)
     - 16.321
     - 13.447

The units' rows count their flops and the logic that keeps their names.
Most logic cells are renamed by synthesis and fall under the flow's row.

Release runs
------------

Run 046 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit d44a670 and renewed ``runs/signoff.csv``::

    SIGNOFF PASS lct_tuner: 30 passed; not applicable: frozen, levels, faults, record

Run 047 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 69b9f32, which holds the renewed record and runs the gate proof among
the project's steps, beside the locked limits and the locked testbench. Its
final DEF equals that of run 046 and of the working build of run 045 byte
for byte (md5 14231534af4993bbcd62149dfc339d22), and every project step
passed::

    PASS  slack        39 of 39 items passed, 538 s
    PASS  power        4 of 4 items passed, 850 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 1641 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults
    == ci-gate-equiv passed 385 s after start
    == signoff-command passed 2396 s after start
    0 failed

Run 048 ran the kit's extra DRC rules on the GDS of that layout
(``signoff run signoff/lct_tuner_drc_extra.toml --only drc -j 4``): 862
rules, no marker, in 3,635 s. The SRAM macros are black boxes to it, and
density was not checked.

Run 049 is the drop-in check, ``signoff run signoff/lct_tuner_dropin.toml
--only frozen``, on the same layout against the final DEF of 1.2. ``make
dropin`` rebuilt that DEF from commit 8738c59 in a clean clone, and it
equals release 1.2's byte for byte (md5
eb96b89c403f4f098899276db6593609)::

    PASS  frozen       8 of 8 items passed, 175 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/TopVia1: 0 changes
            pass layer/TopMetal1: 0 changes
            pass layer/TopVia2: 0 changes
            pass layer/TopMetal2: 0 changes

Run 050 holds the RTL checks. ``make gate-equiv-gates`` took 32 minutes at
three threads, and ``make gate-equiv-fault`` failed as it should::

    lct_regs_core  rtl/lct_regs_core.sv u_shadow_gate       enable 0  exit 1     found
    lct_regs_core  rtl/lct_regs_core.sv u_shadow_gate       enable 1  exit 1     found
    lct_capture    rtl/lct_capture.sv u_index_gate          enable 1  exit 0     not found, reviewed in tests/cases/gate_open_reviewed.txt
    lct_seq        rtl/lct_seq.sv u_base_gate               enable 1  exit 2     found by the unit testbench after no answer
    lct_regs_core  base exit 1  Verdict: NOT-EQUIVALENT (exit 1)

Sign-off's default mutant draw on the 1.3 RTL caught 27 of 30 and 19 of 20,
as on 1.2. Its survivors 10 (u_history.u_store_0's clock inverted) and 11
(the SCE pin of u_corr.g_block[6].u_read_gate held high) were written into
copies of the RTL, and all twelve runs of the project's testbench stopped at
its clock checks, at 103 ns and 3 ns. Seeds 2 and 4 reach both bars. Seed 5
caught 24 of 30, below the bar, with the six survivors that it left on 1.2,
and seed 3 caught 23 of 30 (27 on 1.2). Three of seed 3's survivors sit in a
new gate's enable (u_seq.base_load) and in registers that the new gates
clock during reset (u_regs.u_apb.status_masked, u_regs.u_core.tap_init).
The sequencer's unit testbench now checks that the base gate pulses only at
the events of the gate table (``base gate passed 1 edges in phase 2,
expected 0`` on the mutant), and the register bank's checks a STATUS read
that waits through presetn (``STATUS 005a0003 in the first access after
presetn``). The shadow without reset has no effect that reaches the loop.
Every survivor is listed in the design review.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036 (1.2)
     - Run 047 (1.3)
   * - power on the workload (mW)
     - 38.30
     - 29.53
   * - clock, sequential, combinational, macro (mW)
     - 10.57, 20.00, 6.79, 0.94
     - 7.98, 14.33, 6.28, 0.94
   * - flops behind a gate, ungated
     - 11,258, 2,085
     - 12,766, 577
   * - clock tree buffers, behind gates and free-running
     - 1,773, 465
     - 2,037, 282
   * - repair buffers
     - 29,237
     - 27,861
   * - hold cells, count and area
     - 3,378, 32,231 um²
     - 2,481, 27,925 um²
   * - placed cells
     - 125,532
     - 122,045
   * - setup slack, sign-off (ns)
     - +0.329
     - +0.317
   * - hold slack, sign-off (ns)
     - +0.098
     - +0.115
   * - insertion delay, slow, clk_core / clk_div2 / clk_div4 (ns)
     - 2.546 / 2.641 / 2.490
     - 2.514 / 2.527 / 2.378
   * - tap_clk at its port, slow (ns)
     - 2.653
     - 2.458
   * - ADC clock window, early / late (ns)
     - 0.259 / 0.236
     - 0.272 / 0.272
   * - IR drop, VDD (%)
     - 0.104
     - 0.113
   * - CI, clean clone (s)
     - 928 (14 steps)
     - 898 s (14 steps)

Not checked
-----------

The CI rehearsal ran ``.ci/run`` with an empty HOME on a clean clone of
commit e6d6781 (14 of 14 steps in 898 s), not the machine's own CI; the
commits after it change documents only. An earlier rehearsal of 78baa86
passed 14 of 14 in 942 s, and one of e6d6781 failed seven layout steps when
the machine's disk filled during the final stage (``No space left on
device`` in ``flow/scale_spef.py``). Old build folders were removed and the
rehearsal was run again. The gate proof is not a CI step,
because it takes the 1.2 RTL from the repository's history; it runs in
``make signoff``.

The gate proof holds scan_en and scan_mode at 0, so it covers the
functional mode only, and it proves u_regs as a whole with its two clocks
more weakly than its two sub-units, which are proved on their own. The
power figures come from a run without cell delays, so glitch power is left
out. The correlator's accumulators stay clocked in every cycle of a pass
(review row 47).
