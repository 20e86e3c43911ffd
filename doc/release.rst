lct_tuner releases
==================

Release 1.6
-----------

Release 1.6 mends three faults of the 1.5 RTL and one of its shift-mode
constraints, and is laid out anew. A STOP right after a START or SINGLE
sets STOPPED once, in the cycle in which BUSY falls. A STOP that the loop
takes inside a solve or re-solve no longer counts the iteration or sets
ITERATION. presetn keeps the command, configuration and DIAG_ADDR words
steady while the core can still load them, so a command that presetn meets
is taken whole or not at all. In shift mode rst_n and presetn are timed as
tester inputs, with recovery and removal at every reset endpoint but the two
divider flops. The outline, ports, pin shapes and order, the TopMetal1 grid
and the port budgets are those of 1.5, so 1.6 drops into the chip in place
of 1.5. Run 087 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit f2c80c3, beside the locked limits and testbench, and ended
in::

    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults

The record is ``runs/082_release_1v6.rst``, and the exit criteria are
reported in ``runs/exit_clock_latency.rst`` and ``runs/exit_path_groups.rst``
(run 086, the record run, on the same layout). The kit's extra DRC rules,
which a release of over 10,000 cells leaves out, were run on their own on
the same layout (run 090, ``signoff run signoff/lct_tuner_drc_extra.toml
--only drc -j 2``): 862 rules, no marker, in 8,930 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target
     - 1.5 (run 076)
     - 1.6 (run 086)
   * - power on the sustained workload
     - 28.2 mW at most
     - 26.21 mW
     - 26.11 mW
   * - clock, sequential, combinational, macro power
     -
     - 6.92, 12.00, 6.35, 0.94 mW
     - 6.81, 12.05, 6.31, 0.94 mW
   * - setup slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.308 ns
     - +0.337 ns
   * - hold slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.110 ns
     - +0.073 ns
   * - removal slack of rst_n and presetn in shift mode
     - 0 ns or more
     - not timed
     - +0.212 ns (fast)
   * - insertion delay, slow: clk_core, clk_div2, clk_div4
     - 2.7 ns at most
     - 2.623, 2.615, 2.469 ns
     - 2.627, 2.637, 2.467 ns
   * - tap_clk at its port, slow
     - 2.7 ns at most
     - 2.649 ns
     - 2.653 ns
   * - arrival difference at exchanging flops, slow / fast
     - 0.6 ns at most
     - 0.258 / 0.091 ns
     - 0.247 / 0.155 ns
   * - skew within a domain, slow
     - 0.6 ns at most
     - 0.301 ns
     - 0.310 ns
   * - ADC clock window, early / late, on the hand-off views
     - 0.272 ns each side at both corners
     - 0.228 / 0.225 ns (missed, pending)
     - 0.255 / 0.237 ns (missed, pending)
   * - static IR drop, VDD and VSS
     - 2% at most
     - 0.130%, 0.057%
     - 0.121%, 0.069%
   * - placed cells, synthesized cells
     -
     - 122,464, 102,971
     - 122,429, 103,523
   * - hold cells, count and area
     - 2,481 at most
     - 1,678, 22,751 um²
     - 1,769, 22,633 um²
   * - pass efficiency
     - 0.98 or more
     - 0.996
     - 0.996
   * - coverage, lines and branches
     - 90% each
     - 98.3%, 96.1%
     - 98.3%, 96.0%
   * - mutants caught, all and control (default draw)
     - 26 of 30, 14 of 20
     - 27, 19
     - 26, 19
   * - timing exceptions
     -
     - 18, 8,610 of 62,064 endpoints
     - 18, 2,286 of 61,412 endpoints
   * - CI on a clean clone
     - 180 minutes at most
     - 1,393 s (15 steps, beside run 077)
     - 1,744 s (15 steps, beside run 087)

What changed
~~~~~~~~~~~~

- RTL, ``rtl/lct_regs_apb.sv``: only the acknowledge of a START or SINGLE
  starts the two-report count that holds a run busy, and the run's busy is
  released on the second report whatever is queued or in flight. The
  command, load-taps, configuration and DIAG_ADDR words have no asynchronous
  reset. Two flops sample the bank's reset, and the words clear on the third
  or fourth pclk edge of presetn.
- RTL, ``rtl/lct_seq.sv``: the iteration count, its event, the accepted
  slot and the record count change together on the first clk_div4 edge after
  solve_ack, and the count and event only if no STOP was taken by then.
- Shift-mode constraints: rst_n and presetn have the tester budget of the
  other inputs against scan_clk. The 40 ns bound with no hold check remains
  only at the clear pins of the two divider flops, which as port registers
  lie 2.259 ns from the mean arrival against the port skew limit of 1.2 ns.
  The shift timing models carry setup and hold arcs for both pins.
- Flow: the timed placement goes on from the first placement's places.
  Started afresh, it turned the units round on the 1.6 netlist and global
  routing overflowed under the second history macro (run 082).
- Tests: the register bank's unit testbench sweeps a STOP after START and
  SINGLE and checks that STOPPED comes once with the fall of BUSY, and sweeps
  presetn through every cycle of a command and a diagnostic read against
  assertions that the words the core samples stay steady. The sequencer's
  unit testbench takes a STOP from four edges before to three after
  solve_ack, in a solve and a re-solve. The locked testbench expects no
  iteration for a STOP during the solve. The clock gate proof carries both
  changes onto the release 1.2 source with kept patches.
- Specification: the interface chapter gives the STATUS reset value
  0x00000003, MASKED among the status registers, how ITERATION[24], TAP_NOW
  and ENERGY behave from a START, the settle count, what presetn does to an
  abandoned iteration and to a command in its handshake, and the latencies
  that a testbench needs. The solver chapter gives the solve length exactly.
- ``make dropin`` rebuilds release 1.5 from commit 95ee690, and the frozen
  check of 1.6 against it passes all eight items (run 089).

What was not checked in 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ADC clock window is 0.255 ns early and 0.237 ns late, below 0.272 ns.
  It stands in ``signoff/pending`` with that figure (review row 63).
- Removal at the two divider flops is not timed in shift mode, so a release
  of rst_n close to a scan_clk edge is not covered there.
- Two-state simulation takes every sample clean, so the new presetn checks
  show only that the words are steady while the core can load them, not
  what a metastable sample would do.
- The default mutant draw catches 26 of 30, at its bar. Its new survivor,
  word_clear without its reset term, clears the words on the two pclk edges
  after presetn rises, when no write can be accepted, and is a listed miss.
  Seeds 2 to 5 were not drawn on the 1.6 RTL.
- The latencies of the interface chapter and the exact solve length were
  measured once in simulation, and no committed testbench checks them.
- Power comes from activity without cell delays, and the SRAM macros are
  black boxes to DRC and LVS. Density and metal fill are left to the chip.

Known limitations
~~~~~~~~~~~~~~~~~

- A START or SINGLE whose handshake presetn meets is dropped or taken with
  the settings written before presetn. Its run stops after one iteration.

Release 1.5
-----------

Release 1.5 is a full rebuild of the block with no change of function. The
correlator's 44 accumulators, which took their clock from one gate that was
open in every cycle of a pass, sit behind 11 gates that open only in the
cycles in which a lane can hold one of their entries (specification,
Accumulator gates), 520 edges a pass against 2,828. The scan chains keep
the flops of each gate together, and the layout's hold repairs stop at
their margin. The testbench is that of 1.4 and is locked. The outline,
ports, pin shapes and order, the TopMetal1 grid and the port budgets are
those of 1.4, so 1.5 drops into the chip in place of 1.4. Run 077 ran
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
95ee690, beside the locked limits and testbench, and ended in::

    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults

The record is ``runs/065_release_1v5.rst``, and the exit criteria are
reported in ``runs/exit_clock_latency.rst`` and ``runs/exit_path_groups.rst``
(run 075, the same layout).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target
     - 1.4 (run 059)
     - 1.5 (run 076)
   * - power on the sustained workload
     - 28.2 mW at most
     - 29.64 mW
     - 26.21 mW
   * - clock, sequential, combinational, macro power
     -
     - 7.96, 14.22, 6.52, 0.94 mW
     - 6.92, 12.00, 6.35, 0.94 mW
   * - setup slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.327 ns
     - +0.308 ns
   * - hold slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.085 ns
     - +0.110 ns
   * - insertion delay, slow: clk_core, clk_div2, clk_div4
     - 2.7 ns at most
     - 2.442, 2.524, 2.458 ns
     - 2.623, 2.615, 2.469 ns
   * - tap_clk at its port, slow
     - 2.7 ns at most
     - 2.667 ns
     - 2.649 ns
   * - arrival difference at exchanging flops, slow / fast
     - 0.6 ns at most
     - 0.233 / 0.076 ns
     - 0.258 / 0.091 ns
   * - skew within a domain, slow
     - 0.6 ns at most
     - 0.276 ns
     - 0.301 ns
   * - ADC clock window, early / late, on the hand-off views
     - 0.272 ns each side at both corners
     - 0.282 / 0.278 ns
     - 0.228 / 0.225 ns (missed, pending)
   * - static IR drop, VDD and VSS
     - 2% at most
     - 0.085%, 0.053%
     - 0.130%, 0.057%
   * - placed cells, synthesized cells
     -
     - 124,464, 103,532
     - 122,464, 102,971
   * - hold cells, count and area
     - 2,481 at most
     - 3,359, 36,045 um²
     - 1,678, 22,751 um²
   * - pass efficiency
     - 0.98 or more
     - 0.996
     - 0.996
   * - coverage, lines and branches
     - 90% each
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - mutants caught, all and control (default draw)
     - 26 of 30, 14 of 20
     - 27, 19
     - 27, 19
   * - mutant draws of seeds 2, 3, 4 and 5, all of 30
     - recorded
     - 29, 25, 28, 24 (run 063)
     - 29, 24, 28, 23 (run 080)
   * - timing exceptions
     -
     - 18, 8,608 of 62,044 endpoints
     - 18, 8,610 of 62,064 endpoints
   * - CI on a clean clone
     - 180 minutes at most
     - 1,343 s (15 steps, beside run 060)
     - 1,393 s (15 steps, beside run 077)

What changed
~~~~~~~~~~~~

- RTL: in ``rtl/lct_corr.sv`` the accumulators of each group of four
  entries take their clock from ``g_accumulate[g].u_accumulate_gate``,
  enabled by busy and the group's two accumulate phases or priming. The
  array gate is gone. Nothing else in the RTL changed.
- Specification: the accumulators' schedule at LANES 8, the grouping, the
  edges a gate passes, the gates' placement and enable path, the scan order
  by gate and the first placement without gated clock nets.
- Clock gate proof: every unit is synthesized at its built parameters
  (lct_corr at LANES 8), each generate index is tied on its own, and a gate
  tied open whose proof gives no answer is judged by its unit testbench,
  which counts the edges of each accumulator gate over a pass against 520.
  The register bank's unit testbench checks that the bank raises a command
  request only after the previous acknowledge has fallen.
- Flow: the first placement runs with the flops behind clock gates taken
  off their gated clock nets, the accumulator gates are placed at the
  centre of their flops, the scan chains keep each gate's flops together,
  the global-route and ECO hold repairs stop at their margin, and the ADC
  window step tries the next cell after one that costs more than its gain.
- Reports: the power breakdown has a section by clock gate, the hold cell
  report counts the cells on scan links by gate, and ``make hold-paths``
  gives the hold cells by stage, trees and mode.
- The crossing entry for the scan outputs stands first, since chain 0 now
  ends on a configuration register.
- ``make dropin`` rebuilds release 1.4 from commit 81e2b53, and the frozen
  check of 1.5 against it passes all eight items (run 079).

What was not checked in 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ADC clock window is 0.228 ns early and 0.225 ns late, below the 0.272
  ns of 1.3 and 1.4. It stands in ``signoff/pending`` with that figure and
  its cause (review row 63). No register distance from the pins is held.
- None of the twelve mutant survivors whose reason was "no effect at any
  port" was proved equal by the equivalence checker (eleven no answer, one
  difference), so each is a listed miss. Seeds 3 and 5 catch 24 and 23 of 30, below the bar of 26 (review row 40).
- The per-gate proof's cover check has not been seen to fail on a covered
  gate whose testbench passes, and the step takes about 56 minutes.
- The trees are about 0.1 ns later than in 1.4, probably because of the
  longer scan chains, and the offsets at the crossings still depend on the
  placement (review rows 62 and 65).
- The solver's storage (about 1.84 mW), the correlator's result word and
  the sequencer's configuration copies are clocked while their inputs
  cannot change, and stay ungated (review row 64).
- Power comes from activity without cell delays, and the SRAM macros are
  black boxes to DRC and LVS; density and metal fill are left to the chip.

Release 1.4
-----------

Release 1.4 is a full rebuild of the block with one change of function: the
sequencer parks the taps as part of stopping. For stop reasons 1 and 3 it
waits SETTLE clk_div4 cycles after the taps reach W_acc, so BUSY falls and
STOPPED is set only after the settle. The park's move and settle go on
under a STOP, and a pivot failure in a solve under a STOP parks at W_acc
(interface chapter, Stopping and Requests that meet). The testbench is open
again: it checks the park's timing and words, corrects two predictions that
the RTL and the interface chapter did not support, and takes the unit
testbenches' checks for earlier mutant survivors to the ports. The ADC clock
window is held by the routed ECO, which times each ADC port in scenes of the
hand-off constraints, with a check of the views in CI and sign-off. The
outline, ports, pin shapes and order, the TopMetal1 grid and the port
budgets are those of 1.3, so 1.4 drops into the chip in place of 1.3. Run
060 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
978763d, beside the locked limits, and ended in::

    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults

The record is ``runs/051_release_1v4.rst``, and the exit criteria are
reported in ``runs/exit_clock_latency.rst`` and ``runs/exit_path_groups.rst``
(run 059, the same layout).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target
     - 1.3 (run 046)
     - 1.4 (run 059)
   * - power on the sustained workload
     - 30.1 mW at most
     - 29.53 mW
     - 29.64 mW
   * - clock, sequential, combinational, macro power
     -
     - 7.98, 14.33, 6.28, 0.94 mW
     - 7.93, 14.26, 6.50, 0.94 mW
   * - setup slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.317 ns
     - +0.327 ns
   * - hold slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.115 ns
     - +0.085 ns
   * - insertion delay, slow: clk_core, clk_div2, clk_div4
     - 2.7 ns at most
     - 2.514, 2.527, 2.378 ns
     - 2.442, 2.524, 2.458 ns
   * - tap_clk at its port, slow
     - 2.7 ns at most
     - 2.458 ns
     - 2.667 ns
   * - arrival difference at exchanging flops, slow / fast
     - 0.6 ns at most
     - 0.209 / 0.078 ns
     - 0.233 / 0.076 ns
   * - skew within a domain, slow
     - 0.6 ns at most
     - 0.324 ns
     - 0.276 ns
   * - ADC clock window, early / late, on the hand-off views
     - 0.272 ns each side at both corners
     - 0.272 / 0.272 ns
     - 0.282 / 0.278 ns
   * - static IR drop, VDD and VSS
     - 2% at most
     - 0.113% on VDD
     - 0.085%, 0.053%
   * - placed cells, synthesized cells
     -
     - 122,045, 102,772
     - 124,464, 103,532
   * - hold cells, count and area
     -
     - 2,481, 27,925 um²
     - 3,359, 36,045 um²
   * - pass efficiency
     - 0.98 or more
     - 0.996
     - 0.996
   * - coverage, lines and branches
     - 90% each
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - mutants caught, all and control (default draw)
     - 26 of 30, 14 of 20
     - 27, 19
     - 27, 19
   * - mutant draws of seeds 2, 3, 4 and 5, all of 30
     - 26 of 30 each
     - 27, 23, 28, 24 (run 050)
     - 29, 25, 28, 24 (run 063)
   * - timing exceptions
     -
     - 18, 8,608 of 62,044 endpoints
     - 18, 8,608 of 62,044 endpoints
   * - CI on a clean clone
     - 180 minutes at most
     - 898 s (14 steps)
     - 1,343 s (15 steps, beside run 060)

What changed
~~~~~~~~~~~~

- RTL: the PARK state of ``rtl/lct_seq.sv`` counts the settle for bits 1 and
  3, keeps moving under a stop request and ends only at its target, and a
  pivot failure under a STOP parks instead of stopping at once. The change
  is kept as ``tests/cases/seq_park_settle.patch``. Nothing else in the RTL
  changed.
- Interface chapter and model: the longest park (66,559 clk_div4 cycles),
  the outcome of a pivot failure in a solve under a STOP, a STOP during a
  park, and the words at rest after a clip at step 7 and after a retry-limit
  stop under a STOP. The model lets a STOP reach a solve.
- Testbench: park checks in the rejected, masking and clipping runs, new
  cases for a clipped dithered block at step 7 and a retry-limit stop under
  a STOP, and port checks for earlier survivors (rejected baseline at
  sat(W_acc + step), STATUS through presetn, MASKED at a START, capture
  after the settle, saturation past +511). An assertion in the clock checks
  holds the word that the shadow gate's enable reads. The register unit
  testbench uses the interface chapter's minimum reset lengths.
- Clock gate proof: lct_seq is proved against its 1.2 source with the kept
  patch, in the unit proof and in each per-gate copy, and the per-gate
  proofs run in ``make signoff``. The scan shift run checks that every gate
  passes each clock edge while scan_en is high.
- Flow: the routed ECO times the ADC ports in scenes of the hand-off
  constraints, sizes the output port registers and the cells between each
  port and its register towards balance, and reads the window again after
  routing (specification, Port budgets). ``make -f tests/timing/timing.mk
  adc-window`` checks the views in CI and sign-off. Port registers held at
  a set distance from their pins were tried and dropped (runs 052 to 055).
- ``make dropin`` rebuilds release 1.3 from commit 69b9f32, byte for byte
  equal to run 046's DEF, and the frozen check of 1.4 against it passes all
  eight items (run 062).

What was not checked in 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant draws of seeds 3 and 5 catch 25 and 24 of 30, below the bar of 26
  (review row 40). Two of their survivors are misses with no check that the
  specification supports, and the reasons "no effect at any port" of the
  others rest on reasoning, not on the equivalence checker.
- The ADC window rests on the ECO's second reading. No register distance is
  held, because the attempts lowered the window (review row 49), and a
  wider window than the ports' ceilings needs a smaller derate on the ADC's
  tree, which is left to the chip as an open question.
- Hold cells rose from 2,481 to 3,359 (0.13 mW), most of them on the APB
  crossing in shift mode (review row 42) and on ordinary paths of the new
  placement. They were not reduced.
- u_seq.u_base_gate tied open still gets no answer from the proof and is
  caught by the sequencer's unit testbench. The row 48 assertion does not
  catch a bank that launches a command without waiting for the acknowledge.
- Power comes from activity without cell delays, and the SRAM macros are
  black boxes to DRC and LVS; density and metal fill are left to the chip,
  as in 1.3. The correlator's accumulators stay ungated by phase (review
  row 47).

Release 1.3
-----------

Release 1.3 is a full rebuild of the block with the function of release 1.2
and less power on the sustained workload. Seventeen clock gates are added in
the RTL, each enabled by the load condition that its registers had in 1.2,
so that 1,508 flops and the tree buffers behind them stop between loads: the
register bank's configuration shadows, status snapshot, command, diagnostic
and read data words, the correlator's result, pass count, task and address
registers, the capture's energy sum and sample index, the sequencer's base,
accepted and result words, and the solver's request. The SRAM clock branches
use the 8 size instead of the 16 size. The testbench is that of 1.2 and is
held by the lock. The outline, ports, pin shapes and order, the TopMetal1
grid and the port budgets are those of 1.2, so 1.3 drops into the chip in
place of 1.2. Run 047 ran ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 69b9f32, beside the locked limits, and ended
in::

    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults

The record is ``runs/040_release_1v3.rst``, and the exit criteria are
reported in ``runs/exit_clock_latency.rst`` and ``runs/exit_path_groups.rst``
(run 046, the same layout).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target
     - 1.2 (run 036)
     - 1.3 (run 047)
   * - power on the sustained workload
     - 32.5 mW at most
     - 38.30 mW
     - 29.53 mW
   * - clock, sequential, combinational, macro power
     -
     - 10.57, 20.00, 6.79, 0.94 mW
     - 7.98, 14.33, 6.28, 0.94 mW
   * - flops behind a gate, ungated
     -
     - 11,258, 2,085
     - 12,766, 577
   * - clock gates
     -
     - 38
     - 55
   * - clock tree buffers, behind gates and free-running
     -
     - 1,773, 465
     - 2,037, 282
   * - repair buffers (power)
     -
     - 29,237 (3.26 mW)
     - 27,861 (3.00 mW)
   * - hold cells, count and area
     -
     - 3,378, 32,231 um²
     - 2,481, 27,925 um²
   * - placed cells, utilization
     -
     - 125,532, 67.2%
     - 122,045, 66.9%
   * - setup slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.329 ns
     - +0.317 ns
   * - hold slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.098 ns
     - +0.115 ns
   * - insertion delay, slow: clk_core, clk_div2, clk_div4
     - 2.7 ns at most
     - 2.546, 2.641, 2.490 ns
     - 2.514, 2.527, 2.378 ns
   * - tap_clk at its port, slow
     - 2.7 ns at most
     - 2.653 ns
     - 2.458 ns
   * - arrival difference at exchanging flops, slow / fast
     - 0.6 ns at most
     - 0.247 / 0.086 ns
     - 0.209 / 0.078 ns
   * - skew within a domain, slow
     - 0.6 ns at most
     - 0.348 ns
     - 0.324 ns
   * - ADC clock window, early / late
     - no narrower than 0.259 / 0.236 ns
     - 0.259 / 0.236 ns
     - 0.272 / 0.272 ns
   * - static IR drop, VDD
     - 2% at most
     - 0.104%
     - 0.113%
   * - pass efficiency
     - 0.98 or more
     - 0.996
     - 0.996
   * - coverage, lines and branches
     - 90% each
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - mutants caught, all and control (default draw)
     - 26 of 30, 14 of 20
     - 27, 19
     - 27, 19
   * - timing exceptions
     -
     - 18, 8,582 of 62,010 endpoints
     - 18, 8,608 of 62,044 endpoints
   * - CI on a clean clone
     - 180 minutes at most
     - 928 s (14 steps)
     - 898 s (14 steps)

What changed
~~~~~~~~~~~~

- RTL: seventeen clock gates with scan_en as test enable, in the specification's
  gate table (``doc/plan.rst``, Memory clocks and gated clocks). The phase
  assertions of the register bank leave out edges taken in shift, where
  every gate is open. Nothing else in the RTL changed.
- Checks: ``make gate-equiv`` proves every changed unit equal to its 1.2 RTL
  with the gates taken as enables, and runs in ``make signoff``.
  ``make power-breakdown`` groups sign-off's instance power by kind and by
  unit. The sequencer's unit testbench drives its inputs 1 ns after the
  clock edge, as a flop would.
- Flow: the SRAM clock branches use sg13g2_buf_8. Power recovery on the
  global routes, two-size leaves, a wider skew bound and trunks without the
  double rule were tried and dropped (``runs/040_release_1v3.rst``).
- Model and documents: the model dithers downward at the range end,
  saturates retune targets at both ends and judges a clipped dithered block
  under a STOP, as the RTL does. The interface chapter gives the stop reason
  of a judgement under a STOP, and says that START and SINGLE clear MASKED
  and STOP_REASON. The four-state check drives pclk as the testbench does.
- ``make dropin`` rebuilds release 1.2 from commit 8738c59, and the frozen
  check of 1.3 against it passes all eight items (run 049).

What was not checked in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The gate proof holds scan_en and scan_mode at 0, so the gates are proved in
  the functional mode only. lct_regs with its two clocks is proved more
  weakly than its two sub-units, which are proved on their own. One gate
  tied open (u_capture.u_index_gate) proves equal, which is accepted by a
  reviewed line, and one (u_seq.u_base_gate) got no answer and is caught by
  the sequencer's unit testbench instead.
- Power comes from activity without cell delays, so glitch power is left
  out, and only the workload run was measured.
- Of the other mutant draws on the 1.3 RTL, seeds 2 and 4 reach both bars,
  seed 5 catches 24 of 30 as in 1.2, and seed 3 catches 23 of 30, below the
  bar (review row 40). Two of seed 3's survivors in the new gates' logic
  are caught by new unit testbench checks, which sign-off's bench does not
  run. Two of the default draw's survivors
  change only a clock pin. Sign-off's bench leaves the clock checks out, and
  the project's testbench stops at them on both (run 050).
- The ADC window of 0.272 ns on each side rests on this placement. The ADC
  step of the ECO reads the outputs 0.14 ns stricter in setup and 0.06 ns in
  hold than the flow's constraints, figures measured on the 1.2 layout's
  hand-off constraints and not measured again.
- The SRAM macros are black boxes to DRC and LVS, density and metal fill are
  left to the chip, as in 1.2.
- The testbench's predictions for two unreached cases disagree with the RTL,
  and the PARK state counts no settle (review rows 45 and 46). Neither was
  changed, because 1.3 keeps the function of 1.2 and its testbench.

Release 1.2
-----------

Release 1.2 is a full rebuild of the block with the function of release 1.1.
The REJECTED interrupt is now in the RTL and the testbench, and its five
registers are synthesized and scanned with the rest. The flow repairs hold
on each stage's own wires and reads the port budgets' reference registers
there, trims pclk to the synchronous trees, matches the divided trees to
clk_core in shift, gives each SRAM clock pin a branch timed to its clock's
mean, and brings the ADC ports into the chip's clock window at the routed
ECO. The outline, ports, pin shapes and order, the TopMetal1 grid and the
port budgets are those of 1.1, so 1.2 drops into the chip in place of 1.1.
Run 036 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 57594b1, beside the locked limits, and ended in::

    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults

The record is ``runs/028_release_1v2.rst``, and the exit criteria are
reported in ``runs/exit_clock_latency.rst`` and ``runs/exit_path_groups.rst``
(run 035, the same layout).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Limit or target
     - 1.0 (run 024)
     - 1.1 (run 027)
     - 1.2 (run 036)
   * - setup slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.149 ns
     - +0.290 ns
     - +0.329 ns
   * - hold slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.136 ns
     - +0.022 ns
     - +0.098 ns
   * - insertion delay, slow: clk_core, clk_div2, clk_div4
     - 2.7 ns at most (3.0 in the specification)
     - 2.605, 2.799, 2.566 ns
     - as 1.0
     - 2.546, 2.641, 2.490 ns
   * - tap_clk at its port, slow
     - 2.7 ns at most
     - 2.725 ns
     - as 1.0
     - 2.653 ns
   * - arrival difference at exchanging flops, slow / fast
     - 0.6 ns at most
     - 0.332 / 0.106 ns
     - as 1.0
     - 0.247 / 0.086 ns
   * - ADC clock window, early / late
     - 0.25 ns or more each side
     - 0.347 / 0.072 ns
     - 0.257 / 0.245 ns
     - 0.259 / 0.236 ns (open, review row 39)
   * - hold cells, count and area
     -
     - 3,776, 47,169 um²
     - as 1.0
     - 3,378, 32,231 um²
   * - placed cells, utilization
     -
     - 125,619, 67.5%
     - as 1.0, 46 spares used
     - 125,532, 67.2%
   * - static IR drop, VDD
     - 2% at most
     - 0.112%
     - 0.111%
     - 0.104%
   * - power on the sustained workload
     -
     - 38.4 mW
     - 38.4 mW
     - 38.3 mW
   * - coverage, lines and branches
     - 90% each
     - 97.3%, 94.9%
     - 98.0%, 95.7%
     - 98.3%, 96.1%
   * - mutants caught, all and control (default draw)
     - 26 of 30, 14 of 20
     - 27, 19
     - 27, 19
     - 27, 19 (seed 5: 24, 17)
   * - timing exceptions
     -
     - 18, 8,570 of 61,982 endpoints
     - 20, 8,582 of 62,000 endpoints
     - 18, 8,582 of 62,010 endpoints

The insertion limit of 2.7 ns is this release's own target, with margin
under the specification's 3.0 ns. Insertion delay is the largest latency of
a clock's registers, as exit criterion 1 measures it.

What changed
~~~~~~~~~~~~

- Sources: the 1.1 patches are part of ``rtl/`` and ``tb/``. The RTL is that
  of 1.1. The testbench drives its resets, APB accesses and clocks clear of
  each other's edges, builds at -O1 and runs its twelve runs in about 11 s,
  and has new checks that kill survivors of five mutant draws. The model
  judges a baseline to its end under a STOP, as the RTL does.
- Flow: each repair stage reads both modes' constraints on its own wires;
  the layout timer reads the SRAM views as macros; pclk is trimmed to the
  synchronous trees; the divided trees' scan inputs are trimmed in shift;
  the root buffer at the clk_core pin is taken out; SRAM clock branches
  are timed to their clock's mean; the tree's skew bound is 0.15 ns; the
  routed ECO aims at 0.05 ns of hold and brings each ADC port into the
  window (``runs/028_release_1v2.rst``).
- ``make`` builds 1.2. The steps that rebuilt 1.1 and its sign-off
  configuration are gone, and the ECO scripts that serve a later metal-only
  change stay with their checks (``make eco-check``).

What was not checked in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ADC clock window is 0.259 ns early and 0.236 ns late, short of the
  0.25 ns aimed at on the late side (review row 39). The ADC step of the
  ECO reads the outputs 0.14 ns stricter in setup and 0.06 ns in hold than
  the flow's constraints, figures measured on this layout's hand-off
  constraints. A layout with another clock latency needs them measured
  again.
- The mutant draw of seed 5 catches 24 of 30 over all modules, below the
  bar (review row 40). Sign-off's own draw passes.
- The references that the tree and global-route stages pick lie, on the
  final layout and in sign-off's own timer, up to 40 ps (clk_core) and
  59 ps (scan_clk) from sign-off's, because those stages pick on their own
  wires. The ECO and final stages' picks lie within 6 ps of sign-off's at
  both corners in both modes, and pclk's within 6 ps at every stage.
- The SRAM macros are black boxes to DRC and LVS. Their layouts are the
  kit's, merged into the GDS, and their timing comes from the kit's Liberty.
- Sign-off's rtl check rests 800 of 42,669 compare points on random
  simulation (the capture unit's squaring multipliers). ``make equiv``
  proves the final netlist equal to the RTL in full.
- A release of over 10,000 cells leaves the kit's extra DRC rules out. They
  ran on their own on the GDS of run 035, which run 036 rebuilt byte for
  byte in its DEF (``signoff run signoff/lct_tuner_drc_extra.toml --only drc
  -j 3``, run 037): 862 rules, no marker, in 3,433 s.
- Density and metal fill were not checked. The block has no metal fill, and
  the chip fills and checks density over it.
- The hand-off timing models are written by the layout tool from the final
  database, and were compared with the block's own timing at the ports, not
  characterized.
- Review row 41: the model saturates I at +511 where the RTL dithers
  downward, and does not judge a clipped dithered block under a STOP.

Release 1.1
-----------

Release 1.1 is release 1.0 changed in metal only, at commit fd1e5e0, where
its files named below stand. It adds the REJECTED
interrupt (IRQ_STATUS[2] and IRQ_ENABLE[2], specified in the interface
chapter) and widens the window in which the chip's ADC clock may arrive. The
1.0 sources and flow are unchanged, and ``make`` rebuilds the 1.0 layout from
them. The RTL and testbench changes are the patches in ``eco/1v1``, applied
to a copy by ``make eco-src``, and ``make eco`` builds the 1.1 layout from the
routed 1.0 database into ``build/lct_tuner_1v1`` (``eco/eco.mk``). No cell is
added, moved, resized or removed. The sign-off configuration is
``signoff/lct_tuner_1v1.toml``, whose ``[frozen]`` table starts from the 1.0
layout and keeps its ports, pins, pin order, outline, placement, base layers,
clock tree and grid layers, with the five spare flops that join the clock
tree listed by name. Run 027 ran ``signoff run signoff/lct_tuner_1v1.toml
--release`` on the 1.1 layout of commit 300fb4d, beside the locked limits,
and ended in::

    SIGNOFF PASS lct_tuner: 32 passed; not applicable: levels, faults

The record of the ECO is ``runs/026_release_1v1_eco.rst``. The clock tree
is frozen with the layout, and the path-group report of the 1.1 layout gives
the latencies of 1.0 (largest 2.824 ns, clk_div2, slow). The sign-off mutant
check drew no mutant in the new logic, and its survivors are those of 1.0
(10 and 11, caught only by the project's testbench, and 21, equivalent).

Masks
~~~~~

``make eco-layers`` compares the GDS of 1.0 and 1.1 layer by layer
(``eco/compare_layers.py``). Nine masks differ: Metal1, Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5. TopVia1, TopMetal1 and every base
layer are unchanged. The patch's own nets are held to Metal1 to Metal3, but
the router completes the 1.0 nets that gain a pin on their own layers and
moves some neighbours, so the aim of changing only Metal1 to Metal3 and their
vias was missed (two ways of holding the nets were tried, see the run
record).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target
     - 1.0 (run 024)
     - 1.1 (run 027)
   * - setup slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.149 ns
     - +0.290 ns
   * - hold slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.136 ns
     - +0.022 ns (shift, fast, into the REJECTED snapshot flop)
   * - ADC clock window, early side, slow / fast
     - 0.2 ns or more
     - 0.588 / 0.347 ns
     - 0.270 / 0.257 ns
   * - ADC clock window, late side, slow / fast
     - 0.2 ns or more
     - 0.072 / 0.133 ns
     - 0.279 / 0.245 ns
   * - cells added, removed, resized, moved
     - none
     - 
     - 0, 0, 0, 0
   * - spare cells used
     - 
     - 
     - 46 of 640
   * - masks changed
     - as few as possible
     - 
     - 9 (Metal1 to Metal5, Via1 to Via4)
   * - static IR drop per rail
     - 2% at most
     - 0.112%
     - 0.111%
   * - power on the sustained workload
     - 
     - 38.4 mW
     - 38.4 mW
   * - coverage, lines and branches
     - 90% each
     - 97.3%, 94.9%
     - 98.0%, 95.7%
   * - mutants caught, all and control
     - 85% and 70%
     - 90% and 95%
     - 90% and 95%
   * - timing exceptions
     - 
     - 18, 8,570 of 61,982 endpoints
     - 20, 8,582 of 62,000 endpoints

What changed
~~~~~~~~~~~~

- REJECTED: five registers on spare flops (two of the sequencer groups,
  three of the APB groups), 33 spare gates of their logic, two spare buffers
  as hold delay in shift mode and one spare inverter as a constant one. The
  rejection reaches the APB side through the status report, as ITERATION
  does, in a new bit of the status snapshot, so no new crossing scheme is
  needed.
- ADC window: on each ADC input a run of one or two hold cells is bypassed.
  Four of the runs are moved in front of the ADC outputs as their hold delay,
  and the others have their first input tied to a spare gate of the ADC
  groups and their last output open.

What was not checked in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Run 027 ran the sign-off command on the working build, whose 1.0 layout is
  the clean-clone build of commit ddad8e5, and not as ``make signoff`` on a
  clean clone of the release commit. The project's own checks (equivalence,
  scan shift, path groups, the testbench with its clock checks, the unit
  testbenches, the four-state check and the view check, which passed on the
  12 views of 1.1) were run on the same 1.1 results one by one.
- The five new registers are outside the scan chains, so scan does not reach
  them (integration notes, Spare cells).
- The kit's extra DRC rules were not run on the 1.1 GDS.
- The model stops the loop before a STOP's baseline is judged, where the RTL
  judges it. The model's tests do not cover that case.

Release 1.0
-----------

Release 1.0 of ``lct_tuner`` is the hardened layout of commit f83da73. Its
figures come from run 024, in which ``make signoff SIGNOFF_FLAGS=--release``
ran on a clean clone of that commit, laid beside the locked limits, and ended
in ``SIGNOFF PASS lct_tuner: 31 passed``.

What is signed off
~~~~~~~~~~~~~~~~~~

The sign-off command passed every check at the release bars, with nothing
open in ``signoff/pending``: the lock, the RTL and testbench checks with
coverage and mutants, gate-level simulation, equivalence, crossings, timing
in the func and shift modes at the slow, typical and fast corners with
extracted parasitics and 5% OCV, slew, capacitance and fanout, placement,
routing, antennas, the power grid, static IR drop, DRC with the kit's main
rules, LVS, the goals and the record. The project's own checks passed in the
same run: equivalence of the final netlist with the RTL, the scan shift
through all sixteen chains, the path-group report, the testbench with the
clock checks at the memory and gate cells, the four-state check and the view
check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Run 024
   * - setup slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.149 ns
   * - hold slack, worst of func and shift at all corners
     - 0 ns or more
     - +0.136 ns
   * - insertion delay, largest of clk_core, clk_div2, clk_div4
     - 3.0 ns at most
     - 2.824 ns (clk_div2, slow)
   * - tap_clk at its port
     - 3.0 ns at most
     - 2.725 ns (slow)
   * - skew within a domain
     - 0.6 ns at most
     - 0.332 ns (clk_div2, slow)
   * - arrival difference at exchanging flops
     - 0.6 ns at most
     - 0.332 ns slow, 0.106 ns fast
   * - static IR drop per rail
     - 2% at most
     - 0.112%
   * - power on the sustained workload
     -
     - 38.4 mW
   * - pass efficiency
     - 0.98 or more
     - 0.996
   * - coverage, lines and branches
     - 90% each
     - 97.3%, 94.9%
   * - mutants caught, all and control
     - 85% and 70%
     - 90% and 95%
   * - placed cells, utilization
     -
     - 125,619, 67.5%
   * - die
     - 2,517.12 x 1,806.84 um
     - as frozen

The exit criteria are reported in ``runs/exit_clock_latency.rst`` and
``runs/exit_path_groups.rst``, both generated on the layout of run 024, and
the release record is ``runs/024_release.rst``.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The SRAM macros are black boxes to DRC and LVS. Their layouts are the
  kit's, merged into the GDS, and their timing comes from the kit's Liberty.
- Sign-off's rtl check rests 811 of 42,654 compare points on random simulation
  (the capture unit's squaring multipliers). The project's equivalence check
  (``make equiv``) proves the final netlist equal to the RTL in full.
- A release of over 10,000 cells leaves the kit's extra DRC rules out. They
  were run once on their own on this layout (``signoff/lct_tuner_drc_extra.toml``),
  with ``signoff run signoff/lct_tuner_drc_extra.toml --only drc -j 3`` on
  the GDS of run 024: 862 rules against the release run's 590, no marker,
  in 3,355 s.
- Density and metal fill were not checked. The block has no metal fill, and
  the chip fills and checks density over it.
- The hand-off timing models are written by the layout tool from the final
  database, and were compared with the block's own timing at the ports, not
  characterized.

Known limitations
~~~~~~~~~~~~~~~~~

- Sign-off's mutant check lists two survivors that the project's testbench
  catches: a history macro clocked on the falling edge and a capture read
  gate held open. Sign-off's benches may not reach inside the design, so the
  clock checks at the macro and gate cells run only in the project's
  testbench (``tb/lct_clock_checks.sv``). Two further survivors are
  equivalent (``runs/017_signoff_pass.rst``).
- The history macros are clocked from a buffer beside the nearest ungated
  clk_div2 leaf, up to 670 um from their pins, so they are the latest
  clk_div2 sinks (2.824 ns at the slow corner, against a register mean of
  2.564 ns).
- rst_n and presetn keep a 40 ns bound and no hold check in shift mode. Timed
  as tester inputs they broke the port skew limit, because the pclk tree is
  about 1.2 ns shorter than the balanced synchronous trees. Release 1.6
  times them as tester inputs and keeps the bound only at the two divider
  flops.
- The hand-off output budgets are stricter than the project's own by the
  early to late spread of the reference clock (0.31 ns on the ADC outputs at
  the slow corner). The chip's ADC clock must arrive within 0.35 ns before
  and 0.07 ns after the block's clk_core latency.
- The functional timing models have no arc from clk_core to tap_clk. The
  chip takes tap_clk's latency from the integration notes.

Hand-off contents
~~~~~~~~~~~~~~~~~

``make views`` writes the views into ``build/lct_tuner/views`` from the
committed files, and ``make check-views`` checks them. They are described in
the integration notes.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``lct_tuner.gds``
   * - abstract
     - ``lct_tuner.lef``
   * - timing models, functional mode
     - ``lct_tuner_slow.lib``, ``lct_tuner_fast.lib``
   * - timing models, scan shift mode
     - ``lct_tuner_shift_slow.lib``, ``lct_tuner_shift_fast.lib``
   * - constraints, per mode and corner
     - ``lct_tuner_func_slow.sdc``, ``lct_tuner_func_fast.sdc``,
       ``lct_tuner_shift_slow.sdc``, ``lct_tuner_shift_fast.sdc``
   * - netlist
     - ``lct_tuner.v``
   * - parasitics, nominal extraction
     - ``lct_tuner.spef``
