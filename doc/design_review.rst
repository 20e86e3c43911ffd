Design review
=============

Before any design work the first version of this specification was
reviewed by reviewers who had no part in it and were given only the
requirements and that version. They worked concrete
cases through it and recomputed its budgets from the kit's SRAM and cell
data, and no flow was run. Rows 1 to 14 are their findings and rows 15 to 20
come from a second reading of the same version, also without a run. Each fix
is in the specification. The last column says what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - With two samples packed a word, a gap of g cycles after the first of a
       pair delays its write to edge 4 + g, past the four-cycle limit.
     - high
     - Each sample is written alone into its half-word through the bit mask,
       three edges after the port whatever the gaps.
     - capture assertion on write latency, testbench run with random
       adc_valid gaps
     - capture assertion in every testbench run; run gaps passes
   * - 2
     - A reset of one side breaks the pclk crossings. After rst_n alone a
       start level left high reads as a new start, presetn alone fires
       commands and irq, a diagnostic read holds pready low through rst_n,
       and a configuration write right after START is accepted.
     - high
     - Four-phase handshakes that either reset returns to idle, each side
       seeing the other's reset, configuration carried with each command,
       busy set by the START write, a read in flight ended with pslverr,
       pready reset low.
     - testbench runs of each reset alone in mid-traffic and in each cycle
       of a crossing, an access in the first cycle after each reset, START
       followed by a configuration write
     - runs core_reset and random_start pass; run apb_reset passes on the bank's presetn rule (see row 18)
   * - 3
     - One shared shift with damping on the diagonal overflows 24 bits at
       λ = 1 (0x600000 becomes 12,582,912), leaves a dead tap's row zero for
       any λ, and truncates a tap 2¹² weaker than the strongest to zero.
     - high
     - A power-of-two scale for each tap, λI added to the scaled matrix with
       guard bits for 1 + λ_max, taps below a threshold masked with a status
       bit.
     - reference model against double precision, testbench runs with a dead
       tap, a weak tap and λ at λ_max
     - model and solver tests pass; runs masking and retune_clip pass
   * - 4
     - Stepping the attenuator after a clipped baseline takes the dithered
       blocks at another gain, and stepping it at the next iteration compares
       energies 6 dB apart, so a worse step is accepted.
     - medium
     - A clipped block abandons its iteration, the step rises only between
       iterations and saturates at 7, the next baseline is accepted
       unjudged, and the record holds the step.
     - testbench run with clipping leakage at the start
     - run clipping passes
   * - 5
     - At 17 lanes each accumulator mux takes 17 inputs, so going from 16 to
       17 lanes adds about 15,000 cells instead of 4,000.
     - medium
     - LANES is 8, 10, 11, 12, 16 or 20 only.
     - elaboration check seen to fail once, run record of the first
       synthesis
     - the check stops elaboration and synthesis at LANES = 17 (Verilator only warns); run record 001
   * - 6
     - A diagnostic read of a capture macro one cycle after a pass read
       changes DOUT before the two-cycle read flop samples it, and the
       history macros conflict with the solver in the same way.
     - medium
     - Diagnostic reads only while the loop is stopped, otherwise pslverr.
     - testbench reads during capture, pass and solve expecting pslverr and
       unchanged results
     - run workload refuses accesses in capture, pass and solve and passes
   * - 7
     - Facing pairs mirrored as MX over R0 turn both pin rows away from the
       shared channel.
     - medium
     - R0 over MX.
     - floorplan check in CI on each macro's pin edge
     - floorplan check passes in CI
   * - 8
     - A 60 um channel needs about 19,600 um² of read, write, hold and tie
       cells and has 22,550 um².
     - medium
     - 90 um channels with a 10 um pin-side halo, one write register set a
       pair, about 2,000 hold cells budgeted.
     - floorplan check, global route without channel overflow
     - floorplan check passes; run 010 routes with no router violation, global route over the adjusted capacity on 3,586 gcell edges, all with free tracks
   * - 9
     - With clk_core on the west edge the farthest clk_div4 sink is 3.34 mm
       away and the tree reaches 2.93 ns before branching or trim, against
       3.0 ns.
     - medium
     - Clock pins at the middle of the south edge, root just north of them,
       doubled trunks on Metal4 and Metal5, sequencer no further east than
       needed.
     - latency report of each clock at both corners after the tree
     - run 010: at most 2.56 ns insertion (path-group report, slow corner)
   * - 10
     - Phase flags decoded from divider flops clocked about 2 ns early fail
       hold by about 1.2 ns at the slow corner in each crossing.
     - medium
     - Divider flops drive only the clock muxes, and the flags come from a
       leaf counter checked to stay in phase.
     - in-phase assertion in all testbench runs, skew report
     - in-phase assertion in every testbench run; run 010 arrival differences at most 0.31 ns slow
   * - 11
     - A pass count taken from the first read includes about 9 cycles of
       fill and cannot equal 1,408.
     - low
     - The figure is the block's count from first read to last accumulate,
       and the throughput goal allows the fill.
     - FIGURE lines of the sustained workload run
     - run workload prints pass_cycles 2828 at 8 lanes, efficiency 0.996
   * - 12
     - Taps numbered 1 to 8 do not fit tap_word[20k+19:20k].
     - low
     - Taps 0 to 7, block 1 + k dithers tap k.
     - testbench tap checks
     - testbench tap checks pass in every run
   * - 13
     - Where a task group straddles two words the lanes need both.
     - low
     - The sample stage holds two words of each block.
     - testbench at each LANES that synthesis may choose
     - correlation unit testbench passes at every allowed LANES; the testbench runs at 8
   * - 14
     - The cells' fast Liberty is at -40 C and the SRAMs' at -55 C.
     - low
     - The flow pairs the views by role.
     - sign-off corners check
     - sign-off corners check passes on run 010
   * - 15
     - A retune to taps so bad that the baseline clips raises the
       attenuator, and the next baseline at the same taps is accepted
       unjudged, so the good taps are lost and λ is not raised.
     - high
     - A clipped baseline right after a retune rejects the step (taps
       restored, λ raised, re-solve), and the attenuator rises only when the
       accepted taps or their dithers clip.
     - testbench run in which one step clips and one rollback follows
     - sequencer unit testbench and run retune_clip pass; model test of the combined case passes
   * - 16
     - With a residual of 1,024 against a dither effect of 32, the scaled
       Jᴴr reaches 2²⁵ after the tap's scale and overflows 24 bits, which
       gives a wrong step early in tuning.
     - high
     - All eight scaled Jᴴr entries share one exponent from the largest,
       kept in the record and undone at unscaling.
     - reference model against double precision with a large residual,
       matching testbench run
     - solver tests pass, the large-residual case within 0.001 dither units; solver unit testbench matches the model
   * - 17
     - Blocks start wherever the slew and settle leave them, so with a
       noise-like residual the differences are dominated by the signal's
       change between blocks, and an adc_valid gap shifts the samples too.
     - high
     - The transmit signal repeats each TX_PERIOD cycles, each block
       starts at a period boundary, and a block with a gap is captured again
       from the next boundary.
     - testbench run with a repeating signal, slews of varied length and
       adc_valid gaps, checking block starts against the period
     - capture unit testbench and run gaps pass; model phase test passes
   * - 18
     - After presetn alone the loop goes on finishing its iteration while the
       bank reads idle, so a configuration write or a diagnostic read is
       accepted in mid-iteration, and the registers read their reset values
       while the core keeps older settings.
     - high
     - After presetn the bank reads BUSY until a status report shows the loop
       idle and refuses commands, configuration writes and diagnostic reads
       until then. Every START or SINGLE carries the configuration that
       software reads.
     - unit testbench of the APB bank (presetn pulsed for 1 us in
       mid-iteration), testbench run apb_reset
     - APB unit testbench and testbench runs apb_reset and random_start pass
   * - 19
     - A tap at +511 dithered by +16 saturates, its column falls below the
       mask threshold and its step is 0, so it never leaves the end of its
       range. At +505 the real dither is 6, and the step is 2.7 times too large.
     - medium
     - A tap whose accepted word plus the dither would pass +511 is dithered
       downward and its solved step is negated. Retune targets saturate at
       -512 and +511.
     - unit testbench of the sequencer with accepted taps at 511, 505 and
       479
     - unit testbench passes, fails on the previous sequencer
   * - 20
     - tap_word and tap_load were budgeted against clk_div4 at the registers,
       while the taps latch on tap_clk at its pin, whose arrival nothing
       bounded, so a mixture of two words could be latched.
     - medium
     - The tap bus output delay counts from tap_clk, a generated clock on the
       tap_clk port, propagated, for setup and hold at both corners, and the
       tap_clk branch is balanced with the tap registers' clocks.
     - sign-off timing (setup and output hold on tap_word at both corners)
     - sign-off setup and hold in func pass at both corners on run 010

The reviewers also recomputed and found sound the macro area and outline, the
word widths of the pass, its schedule and read spacing at all LANES values, the
two-cycle capture read and the history read, the lane and solver multiply
budgets, the read bus, the port budgets, the reset release order and the
static IR drop with the supply fed at the TopMetal2 crossings.


Review of the signed-off layout
-------------------------------

Run 017 passed sign-off. A later reading of its constraints, flow scripts,
run records and layout picture, without a flow run, found the cases below.
They are the reasons for the RTL changes after the freeze. Figures are from
run 024, the release run, against run 017.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 21
     - Repair put an inverter pair and a buffer between u_clocks.div4_q and
       its scan clock mux, ahead of the clk_div4 tree, because the divider
       nets are data to the timer.
     - medium
     - The divider flops and their nets, the clock muxes and the nets at
       the clock gates' clock pins are dont_touch in every repair step, and
       the dividers are sg13g2_sdfrbpq_2 by the load derived in Clock
       structure.
     - query on the final database, path-group report (latency and
       arrival difference at both corners)
     - no cell between a divider and its mux; runs 018 to 024
   * - 22
     - Sign-off counted 8,584 excepted endpoints from 17 exceptions, some
       wider than their reasons (the pclk and clk_core pair, the resets).
     - medium
     - Every exception is listed in the Constraints section with its
       endpoint count and reason. The pclk crossing bounds start at the
       named crossing registers, the functional reset bounds end at the
       reset synchronizers. Timing the shift-mode resets as tester inputs
       broke the port skew limit (run 018), so that exception stays wide
       with its reason.
     - ``make -f tests/timing/timing.mk exceptions``, sign-off exceptions
       and record
     - 8,570 excepted endpoints on run 024, by the script and by sign-off
   * - 23
     - Three array reads could index past their end, 22 register bits were
       never read and div4_last was unused, so equivalence treated unknown
       values as don't-care. The LANES check only warned in Verilator.
     - low
     - Each read has a range check or a full-width index, the dead bits and
       div4_last are removed, and the LANES check is a constant function
       that stops elaboration.
     - equivalence with unknown values free, ``make -f tests/lanes/lanes.mk
       lanes``
     - equivalent; LANES = 9 refused by all three tools
   * - 24
     - A history macro clocked on the falling edge and a capture read gate
       held open survived the mutant check, and the APB reset mutant was
       caught at one point of a sweep only.
     - medium
     - Memory clocks and gated clocks are specified in Clock structure and
       checked by assertions at the macro and gate cells, and a directed
       check asserts presetn in each phase of the status handshake.
     - testbench runs with ``tb/lct_clock_checks.sv`` (CI step ci-bench),
       run apb_reset
     - both caught by the project's testbench; sign-off's bench may not
       reach inside the design, so its draw still lists them
   * - 25
     - The model's plant gave every tap the same transmit signal, so JᴴJ
       was rank one and the loop tests judged energy alone.
     - medium
     - Each tap injects its own delay of the transmit signal, and the loop
       tests compare the settled taps with a float64 least-squares optimum.
     - model tests
     - 72 pass; swapped taps and a zeroed step fail
   * - 26
     - The kit's extra DRC rules had never been run on the layout.
     - low
     - A configuration of its own runs them.
     - ``signoff/lct_tuner_drc_extra.toml``
     - 862 rules, no marker, 3,355 s on run 024's GDS
   * - 27
     - A production block has no spare cells for a metal-only change.
     - medium
     - 640 spare cells in 64 groups by unit, inputs tied, outputs open, out
       of the scan chains and clock trees.
     - floorplan check, equivalence, LVS
     - pass on run 024
   * - 28
     - CI took about 38 minutes against an aim of 30.
     - low
     - Independent steps run side by side at pinned thread counts.
     - ``make ci``
     - 12 of 12 steps pass in 921 s on a clean clone of 75f1969


Review of the release layout
----------------------------

A reading of the release run's stage logs, reports and databases (run 025),
without a new layout, found the cases below. Both fixes change the flow, and
therefore the base that the release rebuilds, so they wait for the next full
build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 29
     - Hold repair at the clock tree stage put three sg13g2_dlygate4sd2_1
       and a buffer on each ADC input, 0.40 ns at the fast corner where the
       functional check needed 0.14 ns. The chains cost 1.14 ns of setup at
       the slow corner and leave the ADC inputs the block's worst setup
       path (+0.149 ns). They were sized for the shift-mode hold check on
       the same paths, whose tester budget the flow counts from a register
       picked while it reads the constraints, before the stage's wires are
       loaded. With the wires that register (u_seq.tap_word[10]) lies
       0.18 ns before scan_clk's mean at the fast corner, and sign-off's
       reference does not.
     - medium
     - The clock tree, global route and ECO stages read the constraints of
       both modes again once their wires are loaded, before they repair. A
       trial of the tree stage put one sg13g2_dlygate4sd3_1 and one buffer
       on each input (43 cells against 98) and left the ADC inputs +0.409 ns
       of setup after the stage against +0.018 ns.
     - run 025; the stages' reference reports and sign-off setup and hold on
       the ADC inputs in both modes, runs 028 to 036
     - fixed in 1.2: every stage's reference lies within 3 ps of its clock's
       mean at both corners, and the ADC ports carry 9 hold cells against 147
   * - 30
     - Hold repair at the clock tree stage starts from -0.913 ns at
       u_regs.u_status_ack_sync.stage, whose functional paths are excluded
       from hold. It is the shift-mode check at the slow corner from
       u_regs.u_apb.status_ack to the synchronizer's D pin, which sign-off
       also times (+0.314 ns fast, +0.803 ns slow on run 024), so no path
       that sign-off leaves untimed is repaired. In shift the pclk tree
       reaches its registers about 1.2 ns (slow) before the synchronous
       trees, and 1,135 of the 3,776 hold cells, three sg13g2_dlygate4sd3_1
       at this synchronizer among them, stand in front of the 559 endpoints
       that shift mode alone put under the margin, most of them in
       u_regs.u_core.
     - low
     - Trim the pclk root in the tree stage to the synchronous trees' mean,
       so that scan_clk reaches every domain together in shift and capture.
       The APB budgets count from pclk's own mean and move with it. Until
       then the cells stay, because sign-off times the checks.
     - run 025; hold cell report and sign-off shift hold, runs 028 to 036
     - fixed in 1.2: in shift the four trees' means lie within 0.045 ns, and
       the APB crossing endpoints carry small cells for the 5% derate on two
       separate trees (row 42)
   * - 31
     - The RTL patch held REJECTED back when a STOP reached the loop while a
       baseline was judged, but λ and the retry count still changed, as in
       1.0. The testbench run stop_judgement failed on it.
     - medium
     - The specification says that the judgement runs to its end under a
       STOP, and REJECTED follows it. The model still stops before the
       judgement in that case.
     - testbench run stop_judgement; run 026; model test
       test_stop_during_a_judged_baseline
     - fixed in 1.1, model fixed in 1.2
   * - 32
     - The ADC clock window of 1.0 was 0.35 ns early and 0.07 ns late, set by
       the input setup at the slow corner, because the ADC inputs carried
       three times the hold delay that the functional check needs (row 29).
     - high
     - Release 1.1 bypasses a run of hold cells on each ADC input and moves
       four runs in front of the ADC outputs, all in metal. The window is
       0.25 ns early and 0.24 ns late at both corners.
     - port slack under the hand-off constraints, run 027
     - fixed in 1.1; the flow's own window in 1.2 is row 39
   * - 33
     - The 1.1 ECO changes nine masks, Metal1 to Metal5 and Via1 to Via4,
       where Metal1 to Metal3 was the aim. The router completes the 1.0 nets
       that gain a pin on their own layers and moves some neighbours.
     - low
     - Holding every touched net to Metal1 to Metal3 removed the upper wires
       of the 1.0 nets instead. Splicing the patch's routes into the 1.0
       wiring, with every other net held as fixed shapes, was not tried.
     - ``make eco-layers``, runs 026 and 027
     - open
   * - 34
     - The five registers of the REJECTED interrupt are plain spare flops
       outside the scan chains, so scan reaches neither them nor the logic
       behind them.
     - low
     - Listed in the integration notes. The next full build puts them into
       the chains with the rest of the RTL.
     - scan shift simulation through every chain, run 036
     - fixed in 1.2: the registers are synthesized from the RTL and scanned
       with the rest


Findings of the 1.2 rebuild
---------------------------

The rebuild of release 1.2 (runs 028 to 036) read the stage reports, the
tree reports and the layout at each run and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 35
     - Each SRAM clock pin hung on a buffer beside the nearest free-running
       leaf. For the top history macro that leaf lay 670 um away, and the
       pin came 0.3 ns after the clk_div2 registers at the slow corner
       (2.82 ns of insertion in 1.0). A branch hung on a weak tree buffer
       also slowed that buffer's own registers by up to 0.5 ns.
     - medium
     - Each macro gets a branch from the tree net whose timed arrival, with
       a buffer every 300 um, lies nearest its clock's mean, starting beside
       a buffer of the 8 or 16 size. The branch is timed and built again up
       to twice.
     - ``sram_clock.rpt`` of the tree stage, path-group report
     - fixed in 1.2
   * - 36
     - The layout timer read the SRAMs as no macros, so the mean clock
       arrival of the port budgets counted their clock pins. In a trial of
       the tree stage on the placement of 1.0 the shift reference was a
       history macro's clock pin, 45 ps off scan_clk's mean.
     - medium
     - The layout stages read run-time copies of the SRAM Liberty views
       marked as macros, so their clock pins are no sinks, as in sign-off.
     - the stages' reference reports, runs 028 to 036
     - fixed in 1.2
   * - 37
     - The tree builder put a buffer between the clk_core pin and the scan
       clock mux beside it, which delayed every synchronous tree by 0.11 ns
       at the slow corner.
     - low
     - The tree stage takes it out again.
     - ``cts.log``, path-group report
     - fixed in 1.2
   * - 38
     - In shift the divided trees take scan_clk at their muxes without the
       clk_core mux and the divider flop, so their registers came about
       0.6 ns ahead of the clk_core registers at the slow corner. No
       register lay near scan_clk's mean at both corners, and the shift
       reference stood 0.11 ns off it.
     - medium
     - Buffers on the scan input of each divided tree's mux match the trees
       in shift (five on each).
     - ``shift_balance.rpt`` of the tree stage, the stages' reference reports
     - fixed in 1.2
   * - 39
     - The ADC clock window under the hand-off constraints is 0.259 ns early
       and 0.236 ns late, short of 0.25 ns on the late side. adc_valid sets
       it: its register is placed 1,000 um from its pin by its loads, and
       the sum of its setup and hold slack is 0.495 ns, under the 0.5 ns
       that two sides of 0.25 ns need.
     - medium
     - Four ways were tried (runs 028 to 034): hold as the checks need it
       (0.231 / 0.103 ns), extra hold aimed at the repair stages (best
       0.210 / 0.222 ns), a step of the routed ECO that pads each port and
       gives setup back (0.259 / 0.236 ns, kept), and the port registers
       held to the west strip (worse, 0.208 / 0.215 ns in the flow's view,
       and 0.2 ns more insertion delay). A register stage at the pins would
       not give the link a whole cycle: the added cycle lies behind the
       first register, which keeps the port's 2.15 ns and its derate, and
       the stage loses the wire between pin and register (run 034: 0.208 /
       0.215 ns). The 1.3 layout has 0.272 ns on each side
       (run 046), from where its placement put adc_valid's register, which
       no step of the flow holds.
     - port slack under the hand-off constraints, runs 036 and 046; from
       1.4 ``make -f tests/timing/timing.mk adc-window`` in CI and sign-off,
       which holds 0.282 ns early and 0.278 ns late (runs 058 and 060, rows
       49 and 50)
     - closed
   * - 40
     - Mutant draw of seed 5: 24 of 30 caught over all modules, against the
       bar of 26 (control 17 of 20 passes). Its survivors are listed below.
     - low
     - The default draw and seeds 2 to 4 reach both bars after five
       testbench changes. No test that the specification supports was
       found for the six survivors of seed 5. On the 1.3 RTL (run 050)
       seed 5 gives the same 24 of 30 with the same six, seeds 2 and 4
       reach both bars, and seed 3 falls to 23 of 30 (control 19 of 20
       passes). Three of its survivors sit in a new gate's enable or in
       registers that the new gates clock during reset. Unit testbenches
       now catch two of them, and the third has its reason (Mutant
       survivors). The locked testbench, which sign-off runs, cannot take
       the new checks. Release 1.4 opens the testbench. The checks of the
       unit testbenches for seed 3's survivors are made at the ports: the
       baseline rejected last must lie at sat(W_acc + step) of the accepted
       record, a STATUS read that waits through presetn must return
       0x00000003, and MASKED must read 0 once the core has taken a START.
       A dithered block must start at the first period boundary after its
       settle, and a SINGLE that takes every tap word past +511 must leave
       them saturated (seed 2). On the 1.4 RTL (run 063) the default
       draw gives 27 and 19, seed 2 29 and 19, seed 3 25 and 18, seed 4 28
       and 19, and seed 5 24 and 19. Seeds 3 and 5 stay below 26 of 30,
       with the survivors and reasons listed below. On the 1.5 RTL (run
       080) the seeds give 29, 24, 28 and 23 of 30, and the default draw
       27 of 30 and 19 of 20 (run 076).
     - ``signoff run signoff/lct_tuner.toml --only mutants --seed N``,
       runs 063 and 080
     - open
   * - 41
     - The model saturates I at +511 where the interface chapter (Iteration)
       and the RTL dither downward. The interface chapter does not say which
       stop reason wins when a judgement under a STOP also passes the retry
       limit, and the model does not judge a clipped dithered block under a
       STOP, as the RTL does.
     - low
     - Fixed in 1.3. The model dithers downward at the range end and
       saturates retune targets at -512 and +511, judges a clipped dithered
       block under a STOP, and the interface chapter (Stopping) gives the
       stop reason of a judgement under a STOP in a table. START and SINGLE
       clearing MASKED and STOP_REASON is stated under Tuning loop.
     - model tests test_dither_turns_down_at_the_range_end,
       test_retune_turns_and_saturates_steps,
       test_stop_during_a_clipped_dithered_block,
       test_clipped_dithered_block_at_last_attenuator_step and
       test_stop_reason_of_a_judgement_under_a_stop; all but the last failed
       on the 1.2 model
     - closed
   * - 42
     - The APB crossing endpoints still carry 1,309 hold cells, 1,243 of
       them sg13g2_buf_1. In shift the pclk and clk_core trees meet only at
       the scan_clk pin, so the 5% derate acts on their whole length.
     - low
     - Accepted in 1.2. In 1.4 the crossing's cells rose to 1,046 (540 in
       1.3), because the router's hold repair pads endpoints that already
       meet its margin and more crossing endpoints sat just above it (row
       61). In 1.5 the repairs stop at the margin, and the crossing keeps
       571 cells (7,931 um²).
     - hold cell report and ``make hold-paths``, runs 059, 066 and 075
     - accepted
   * - 43
     - The block takes 38.3 mW on the workload run (run 036), against 32.5 mW
       asked for by the chip. 2,085 flops take their clock directly and use
       8.4 mW, and the 465 tree buffers in front of no gate 6.8 mW. Most of
       them are register bank shadows, the status snapshot and words that
       load once a command, a capture or a solve.
     - high
     - Release 1.3 puts 17 more clock gates in the RTL, each enabled by its
       registers' load condition of 1.2, so that 1,508 flops and the leaf
       buffers behind them stop between loads. The SRAM clock branches use
       the 8 size.
     - sign-off power with ``make power-breakdown``, runs 040 to 047
       (29.53 mW)
     - closed
   * - 44
     - A new gate that passes an edge at which the 1.2 register did not load,
       or misses one, changes the function or only the power, and the
       testbench sees only the first.
     - medium
     - Each new gate's enable is the 1.2 load condition with every term. The
       equivalence check proves each changed unit equal to its 1.2 RTL with
       the gates taken as enables (``make gate-equiv``).
     - ``make gate-equiv``, ``make gate-equiv-gates`` and the fault case,
       run 050; in ``make signoff`` from 1.4 (row 52), and the scan shift
       run checks every gate cell with scan_en high (55 gates, 53,625
       edges) with its fault case ``scan-gate-fault``
     - closed
   * - 45
     - The interface chapter (Stopping) says that stop reasons 1 and 3 leave
       the taps at W_acc after its settle, but the sequencer's PARK state
       leaves as soon as the taps reach their words and counts no settle.
       The model settles there.
     - low
     - Fixed in 1.4. PARK counts SETTLE for bits 1 and 3 and ends only at
       the target and after the settle, so BUSY falls and STOPPED is set
       after it. Bit 2 returns to W with no settle. The testbench reads
       STATUS and IRQ_STATUS until the loop stops and checks the time
       against the last tap move and the park seen in STATUS.PHASE, and
       the taps at rest.
     - testbench runs rejected (park after a rejection), masking (pivot
       failure, SETTLE 100) and clipping (attenuator saturation, bit 2
       with no settle). The first two fail on the 1.3 RTL.
     - closed
   * - 46
     - The testbench expects a clip at attenuator step 7 to leave the taps at
       the clipped block's words, and W_acc after a retry-limit stop. The
       RTL returns to W after a clipped dithered block without a STOP, and
       holds the judged baseline's words when the retry stop comes under a
       STOP. No run reaches either case.
     - low
     - Fixed in the 1.4 testbench, with no RTL change. A clip at step 7 on
       a dithered block predicts W, and a retry-limit stop under a STOP
       predicts the rejected baseline's words. Where the STOP was written
       less than 200 ns before the block's last sample, either outcome is
       allowed and the words at rest are not predicted. The interface
       chapter (Accepting and rejecting a step, Stopping) states both
       cases.
     - testbench runs clipping (clipped dithered block at step 7, with and
       without a STOP), stop_judgement (retry-limit stop under a STOP) and
       rejected (park after a rejection). All pass on the 1.3 and 1.4 RTL
       and fail on their mutants, and the first and third fail with the
       1.3 predictions (row 53)
     - closed
   * - 47
     - The correlator's 44 accumulators (2,880 flops) are clocked in every
       cycle of a pass, but take a non-zero addend in about 2 of every 11
       cycles. Gating them by phase would save an estimated 1.5 to 2 mW.
     - low
     - Release 1.5 puts them behind 11 gates, one for each group of four
       entries, opened by busy and the group's two accumulate phases or
       priming (Specification, Accumulator gates). Each gate passes 520
       edges a pass against 2,828. The group took 3.949 mW on the 1.4
       layout (run 065) and 1.020 mW on 1.5 (run 076).
     - unit testbench of lct_corr (edge count of each gate), ``make
       gate-equiv`` and ``make gate-equiv-gates`` at LANES 8, sign-off
       power with ``make power-breakdown``, runs 065 and 076
     - closed
   * - 48
     - The shadow gate's enable reads command_code_apb, a pclk word held
       across to clk_core, so a crossing now ends at a clock gate's enable.
     - low
     - The word is steady from the request to the acknowledge, as for the
       shadow registers of 1.2. The clock structure chapter (Crossings with
       pclk) gives the handshake that holds it, and the presetn case. An
       assertion in the testbench's clock checks fails when the word changes
       while the core's synchronized request is high. It was seen to fail
       on a copy whose bank loads the word at each CONTROL write. A bank
       that launches a command without waiting for the acknowledge does
       not trip it, because the core sees the request fall before the
       bank's next pclk edge. The testbench is locked, so lct_regs_tb
       checks the launch instead: the bank's request may rise only while
       the synchronized acknowledge is low. The unit testbench passed on
       such a bank before the check and fails at it now.
     - sign-off crossings, runs 046 and 059; the command_word
       assertion in every run of ``make -f tb/bench.mk bench``; the
       command_launch check of lct_regs_tb and its fault case ``make -f
       tests/unit/unit.mk unit-launch-fault``
     - closed
   * - 49
     - The window step aimed at a figure with no bound on what a port can
       reach. A delay cell that adds d of hold at the fast corner costs
       about k·d of setup at the slow one (k from 2.65 to 2.95 for the ECO's
       own cells, runs 025, 033 and 046), so each port's best window is
       (A + k·B) / (1 + k) of its unpadded slacks: 0.297 to 0.316 ns on the
       inputs of run 046 and 0.283 ns on adc_capture, 0.26 ns for adc_valid
       in run 033. Wire gives hold at 1.32, but its driver's delay runs at
       3.07 to 3.15.
     - medium
     - The ceiling and its terms are derived in the specification (Port
       budgets, ADC clock window). Port registers held 300 um or 40 um from
       their pins by a placement step lowered the window (0.243 / 0.217 ns
       and 0.276 / 0.252 ns with clk_div2 at 3.148 ns, runs 052 to 055),
       so no distance is held, and the ECO balances each port where
       placement puts it. The 1.4 layout's ceilings are 0.283 to 0.312 ns.
       A window wider than the ceilings needs a smaller derate on the ADC's
       own tree (0.425 ns of the 1.91 ns that the two sides share), which
       is a change of requirement and is left as an open question for the
       chip.
     - ``make -f tests/timing/timing.mk adc-window`` on the views, runs
       051 to 058 and 060
     - closed
   * - 50
     - The ECO read the ADC outputs with offsets measured on run 035 and
       aimed at 0.27 ns, under the 0.272 ns floor. The offsets are each
       output register's clock reconvergence credit against the reference
       register (0.143 / 0.060 ns on adc_atten and 0.119 / 0.050 ns on
       adc_capture in run 046). No check read the window on the views. On
       the 1.4 RTL the step of 1.3 left adc_atten[1] at 0.160 ns of setup,
       because its register of the 1 size drove the pin wire and a buffer
       at the pin cost twice its estimate.
     - medium
     - The ECO times the ports in scenes of the hand-off constraints with
       the virtual clocks of the layout, aims at 0.29 ns (the floor and
       18 ps), gives the output registers the 2 size, takes out a cell
       whose measured cost exceeds its gain, sizes the cells and the
       register towards balance, and reads the window again on its routed
       extraction with sizes alone, because its first reading misses the
       wire of its own cells (0.291 against 0.258 ns on adc_data[17], run
       056). ``make -f tests/timing/timing.mk adc-window`` reads all four
       ADC paths at both corners on the views in CI and sign-off, and
       passes below the floor only at a best figure that
       ``signoff/pending`` lists.
     - ``adc-window`` and its fault case ``adc-window-fault``, runs 056 to
       058 and 060
     - closed
   * - 51
     - A STOP written on the REJECTED interrupt of a rejection that also
       passes the retry limit reaches the loop in PARK. With RETRY_LIMIT 0,
       SETTLE 100, SLEW 4 and W 40 LSB from W_acc, the 1.3 move enable drops
       under the stop request and PARK leaves on it, so BUSY falls with
       bit 1 while the taps are short of W_acc or not settled. Dropping the
       exit alone would hang, because the frozen taps never reach W_acc.
     - medium
     - Parking is part of stopping: the move and the settle go on under a
       stop request, and PARK ends only at the target and after the
       settle, at most 66,559 clk_div4 cycles. A pivot failure in a solve
       or re-solve under a STOP ends with bit 3 and parks at W_acc. The
       interface chapter (Stopping, Requests that meet) and the model
       follow.
     - testbench runs rejected (STOP on REJECTED during the park's move,
       STOP during the park's settle) and masking (STOP during a solve with
       a pivot failure), which fail on the 1.3 RTL; model tests
       test_pivot_fail_in_a_resolve_parks_under_a_stop and
       test_stop_during_a_solve_applies_no_step
     - closed
   * - 52
     - The clock gate proof compares each unit with its 1.2 source. A unit
       whose function changes in 1.4 (lct_seq) no longer equals it, so its
       gates would go unproved, and a gate of it tied open, which only
       wastes power, would not be found.
     - medium
     - A unit whose function changes is proved against its 1.2 source with
       the release's change applied as a kept patch
       (``tests/cases/seq_park_settle.patch``), in the unit proof and in
       every copy with a gate tied shut or open. Without the patch the
       lct_seq proof fails at busy. Both proofs are steps of ``make
       signoff``.
     - ``make gate-equiv``, ``make gate-equiv-gates`` (lct_seq's gates shut
       and open, each found, u_base_gate open by the unit testbench after
       no answer), ``make gate-equiv-unpatched``, runs 059 and 060
     - closed
   * - 53
     - A new run that passes on the 1.3 RTL shows nothing about the change
       that it was written for. The part of the 1.4 testbench that
       corrects predictions passes on 1.3 by design.
     - low
     - Each such run was seen to fail on a named mutant (PARK staying on
       the dithered words, parking under a STOP, parking at W after a
       retry stop), and where the predictions changed, with the 1.3
       predictions. STOP during a clipped dithered block at step 7 fails
       only on its mutant, because 1.3 already predicted the dithered
       words there.
     - testbench runs clipping, stop_judgement and rejected on mutated
       copies of the RTL and of the testbench, listed in the run record of
       release 1.4
     - closed
   * - 54
     - The unit testbench check written for seed 3's mutant 1 (the status
       copy of MASKED without reset) fails on a source copy without that
       reset line, but sign-off's mutant survives it. The status gate opens
       during presetn, so the flop loads 0 while pclk runs, and the mutant
       has no effect at the ports.
     - low
     - None in the RTL. The survivor keeps that reason, which the
       equivalence run could not prove in 600 s (Mutant survivors). The
       bench's STATUS read through presetn stays, since it fails on a bank
       that loses the reset and the gate's reset opening.
     - ``signoff run signoff/lct_tuner.toml --only mutants --seed 3``, run
       063
     - open


Findings of release 1.5
-----------------------

The plan of release 1.5 and its layout runs (065 to 076) gave the cases
below. Rows 55 to 59 are faults of the plan, found before the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 55
     - The proof of lct_corr synthesized it at its default of 16 lanes, and
       its unit testbench ran at 16 too, so the lct_corr proofs of 1.3 and
       1.4 were made on a block that is not built. An enable written for 8
       lanes would fail the proof, and one too wide for 8 would pass both
       checks unseen.
     - medium
     - The proof takes the built parameters on both sides
       (GATE_EQUIV_PARAMETERS, LANES 8 for lct_corr, lct_regs and
       lct_regs_apb), and each unit's reference file names them. The unit
       testbench of lct_corr runs at LANES 8 and stops at any other value.
       The lct_corr proofs are rerun at 8.
     - ``make gate-equiv``, ``make gate-equiv-gates``, ``make
       gate-equiv-fault`` (a phase missing from gate 5 found at LANES 8),
       run 076
     - closed
   * - 56
     - A gate's subtree cannot stay inside a lane group. The entries of one
       phase are fed by all eight lanes, and one gate's flops sit beside
       four lane pairs.
     - low
     - Each accumulator gate is placed at the centre of its flops before
       legalization. Its 216 to 288 flops span about 1,000 by 700 um, so
       each gate has a subtree as wide as the accumulator area, and the
       11 gates stand within about 100 um of each other.
     - tree report and power breakdown by gate, runs 075 and 076
     - closed
   * - 57
     - The scan chains ordered flops by position alone. With the phase
       groups mixed at every lane site, most links would join flops of two
       gates, timed in shift across branches that split above both gates,
       and need hold cells.
     - medium
     - Within a chain each gate's flops stay together, in serpentine order.
       Links between gates fall from 3,511 to 185 on the first placement.
       Hold cells on scan links fall from 514 (488 between gates) in 1.4 to
       64 (13 between gates).
     - hold cell report (scan links), scan shift simulation, runs 059 and
       075
     - closed
   * - 58
     - The per-gate proof tied all copies of a generate loop at once, did
       not tie a gate whose instance name release 1.2 already had
       (u_array_gate), and ran no check on a gate tied open that proves
       equal.
     - medium
     - The new gates have new names. Each generate index is tied on its
       own, from the indices of the synthesized netlist. A gate tied open
       whose reviewed line names a testbench as its cover is judged by that
       testbench, which must fail and name the gate. Each of the 11 gates
       tied shut is found by the proof. Tied open, each gets no answer
       from the proof and is found by the edge count of the lct_corr unit
       testbench (2,831 edges a pass against 520). The step has not been
       seen to fail on a covered gate whose testbench passes.
     - ``make gate-equiv-gates``, ``tests/cases/gate_open_reviewed.txt``,
       run 076
     - closed
   * - 59
     - The power breakdown grouped flops only by unit and tree buffers only
       by kind, so it could not separate the accumulators. The 1.4 record
       gave 0.13 mW for the 878 added hold cells, which is the power of
       all 3,359 of them.
     - low
     - The breakdown has a section by clock gate (flops, tree buffers and
       the gate behind each gate, and the ungated flops and tree of each
       root), reconciled with the kind rows. The 878 cells took 0.048 mW
       (1.4 against 1.3). The run record of 1.5 gives the corrected figure.
     - ``make power-breakdown``, seen to fail on a power table with one row
       dropped, runs 065 and 076
     - closed
   * - 60
     - The placer settles the units in one of several arrangements. The
       accumulator gates alone turned it round (solver under the history
       column, accumulators in the south-east corner), and every clock
       tree came out a level deeper, with clk_div2 at 2.84 to 3.07 ns of
       insertion (runs 067 and 068). Regions for five units made the logic
       that they did not hold overflow global routing (run 071).
     - high
     - The first placement runs with the flops behind clock gates taken off
       their gated clock nets, which the tree replaces. The arrangement of
       the plan returns (solver south-east, sequencer and register bank
       south).
     - unit positions after placement, tree report, runs 072 and 075
     - closed
   * - 61
     - The router's hold repair also pads endpoints that already meet its
       margin. In 1.4 it added 946 cells at the ECO for one endpoint under
       the margin, and more endpoints sat just above it because the pclk
       and clk_div4 trees landed later against clk_core.
     - medium
     - The global-route and ECO hold repairs stop at their margin, and the
       ECO keeps the 0.1 ns margin of the earlier stages. Hold cells fall
       from 3,359 to 1,678 (2,481 in 1.3).
     - hold cell report, ``make hold-paths``, runs 066 and 075
     - closed
   * - 62
     - The root trim balances the trees' slow-corner means within one
       buffer step, so the sign of the offsets at the crossings (pclk and
       clk_div4 against clk_core, at the fast corner and in shift) depends
       on the placement, and with it the number of hold cells there.
     - low
     - None in 1.5. A trim that also reads the fast-corner and shift
       offsets at the crossings is untried.
     - ``make hold-paths``, run 066
     - open
   * - 63
     - The ADC window step named the inserted cell wrongly when it took one
       out after an input (the timer's instance in place of its name), and
       the first layout of 1.5 stopped there (run 067). It also ended a
       port at the first cell that cost more than its gain.
     - medium
     - Fixed: the cell is named by its instance, and the next cell is tried
       (sizes 1, 2 and 4 at an output pin). The window is still not held on
       the 1.5 layout: 0.228 ns early and 0.225 ns late against 0.272
       (adc_capture setup, adc_atten[0] hold), because every cell at
       adc_atten[0]'s pin cost about three times its hold gain. It stands
       in ``signoff/pending`` with that figure.
     - ``make -f tests/timing/timing.mk adc-window``, runs 075 and 076
     - open
   * - 64
     - Other groups are clocked while their inputs cannot change: the
       solver's storage behind u_solver.u_work_gate (1,920 flops, about
       1.84 mW with its tree), u_corr.u_result_gate (0.398 mW, open on
       every edge that is not a clk_div2 edge) and the sequencer's 71
       configuration copies on clk_div4 (0.124 mW).
     - low
     - None in 1.5. Each would need a schedule of its own in the
       specification and its own proof.
     - power breakdown by gate and the workload's activity, run 065
     - open
   * - 65
     - Ordering each gate's flops nearest-first left long closing links,
       which pulled the solver's flops apart in the timed placement and
       gave the clk_div2 tree a level more (0.3 ns, run 072).
     - medium
     - Each gate's flops are taken in serpentine order. The trees of 1.5
       are still about 0.1 ns later than those of 1.4 (clk_div2 at most
       2.615 ns against 2.524). The chains are longer (464 against 281 mm),
       which is the likely cause, but it was not isolated further.
     - tree report, runs 073 and 074 (with and without the ordering)
     - open
   * - 66
     - The per-gate proof now takes about 56 minutes (3,372 s in run
       077), the longest step of ``make signoff``, because each of the 11
       open accumulator copies runs the proof to its budget before the
       testbench.
     - low
     - The proof of a covered open copy stops at 60 s. Running copies side
       by side is untried.
     - ``make gate-equiv-gates``, run 076
     - open


Findings of release 1.6
-----------------------

Release 1.5 gave the four cases 67 to 70, and the first layout of 1.6 gave
case 71. The interface and solver chapters were also corrected where they
were false or left a reader to guess (row 72).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 67
     - A STOP written right after a START or SINGLE, which reached the loop
       in its first settle, set STOPPED twice, the first time with BUSY
       still 1. The STOP's acknowledge restarted the two-report count that
       holds a run busy, and each of the two terms of the STOPPED event
       fired once.
     - high
     - Only a START or SINGLE acknowledge starts the count, and the run's
       busy is released on the second report whatever is queued or in
       flight, so STOPPED and the fall of BUSY come together once.
     - lct_regs_tb (STOP 0 to 31 pclk cycles after START or SINGLE at six
       settle lengths, assertions stopped_with_busy and busy_with_stopped),
       which fails on release 1.5 with 838 errors
     - closed
   * - 68
     - A STOP taken inside a solve or re-solve, or on the clk_div4 edge of
       solve_ack, still counted the iteration and set ITERATION, although
       the retune was not applied.
     - medium
     - The count, its event, the accepted slot and the record count change
       together on the first edge after solve_ack, where the retune's first
       step is taken, and the count and event only when no STOP was taken
       by then.
     - locked testbench (random_start, STOP during the solve), lct_seq_tb
       (STOP from four edges before to three after the acknowledge, first
       solve and re-solve, slot and count on one edge)
     - closed
   * - 69
     - presetn cleared the command, load-taps, configuration and DIAG_ADDR
       words at once, while the core could still load them for up to five
       clk_core edges, so a STOP to an idle loop could be taken as a START
       and a START could run on a mixture of settings. Two-state simulation
       takes every sample clean.
     - high
     - The bank clears those words on the third or fourth pclk edge of
       presetn, after two flops have seen the reset. The words stay steady
       while the core can load them, and read their reset values once the
       bank leaves reset at the minimum presetn of 60 ns.
     - lct_regs_tb (assertions command_word_steady, configuration_steady
       and diag_address_steady, presetn swept through every clk_core cycle
       of a START, a STOP and a DIAG_DATA read), ``make gate-equiv`` with
       the kept patch
     - closed
   * - 70
     - In shift mode rst_n and presetn had a 40 ns bound and no hold check
       at all 3,147 reset endpoints, for a reason (a short pclk tree) that
       no longer held. Removal was unchecked, and the shift models and
       constraints handed it on.
     - medium
     - Both pins are tester inputs against scan_clk, with recovery and
       removal at every endpoint. Only the two divider flops keep the
       bound, because they lie 2.259 ns from the mean arrival against the
       port skew limit of 1.2 ns (run 085).
     - sign-off slack (removal/shift) and clocks (port_skew/shift), runs
       084 and 085
     - closed
   * - 71
     - The timed placement started afresh rather than from the first
       placement. On the 1.6 netlist it turned the units round and global
       routing overflowed the pin channel under the second history macro
       (1,065 nets against 709 tracks, run 082).
     - medium
     - The timed placement goes on from the first placement's places
       (``-skip_initial_place``). The arrangement of the plan holds and
       global routing ends without overflow (run 083).
     - global route of every run, runs 082 and 083
     - closed
   * - 72
     - The interface chapter gave STATUS a reset value of 0x00000002 and
       left MASKED out of the status registers. It did not say how
       ITERATION[24], TAP_NOW and ENERGY behave from a START, whether the
       cycle with tap_load counts in the settle, what presetn does to an
       abandoned iteration or a STOP in its handshake, or give the
       latencies that a testbench needs. The solver chapter gave the solve
       length only roughly.
     - low
     - Both chapters are corrected and the latencies are derived (Tuning
       loop, Latencies). The solve takes exactly 2,140 clk_div2 cycles for
       a new record and 1,851 from a record with the block's own store.
     - read against the RTL. The latencies and solve lengths were measured
       once in simulation, and no committed testbench checks them.
     - closed


Mutant survivors
----------------

On the 1.4 RTL and testbench (run 063) the draws give the figures
of row 40. Their survivors are below. Reasons marked "as before" are those
of the same change in the tables further down. Each reason that is, or rests
on, no effect at the ports was put to the equivalence checker (Equivalence
runs of the survivors, below). None of them was proved, so each is a miss
with the result of its run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw, number
     - Place and change
     - Reason, or the test that catches it
   * - default 10, 11
     - a history macro's A_CLK inverted; a lane gate's test enable held
       high at a read gate's SCE pin
     - Caught by the clock checks of ``make -f tb/bench.mk bench``, which
       sign-off's bench leaves out: ``history memory clock rose 1 clk_core
       cycles after tap_clk, not with clk_div2`` and ``clock gate test
       enable is 1 while scan_en is low``.
   * - default 21, default 106 (control)
     - lct_seq.sv:382, dither_on set in every CAPTURE_END branch below the
       clip test; lct_seq.sv:315, record_count cleared in every IDLE cycle
     - as before. A miss: no answer from the equivalence run.
   * - seed 2 23
     - lct_seq.sv:524, clipped_retune without the block 0 term
     - as before. A miss: no answer from the equivalence run.
   * - seed 2 97 (control)
     - lct_regs_core.sv:164, command_ack_core left high after a command
     - Caught by lct_regs_tb (a STOP to the running loop is refused), not
       by the bench.
   * - seed 3 1
     - lct_regs_apb.sv:434, status_masked never reset
     - No effect at any port. The status gate opens during presetn and
       CORE_RESET reads 1, so the flop loads 0 while pclk runs in the
       reset (row 54). A miss: no answer from the equivalence run.
   * - seed 3 6
     - lct_regs_core.sv:203, tap_init shadow never reset
     - as for seed 3 5 of the 1.3 draws. A miss: no answer from the
       equivalence run.
   * - seed 3 7, seed 5 8
     - lct_rsqrt.sv:115, rounding constant; lct_rsqrt.sv:160, a digit
       product bit held at 0
     - The root changes by less than 2^-20, far inside the step check of
       the solver chapter. Seed 5 8 is a miss: no check that the
       specification supports tells it apart.
   * - seed 3 14
     - scan_clk inverted into the clk_core mux
     - as before
   * - seed 3 24
     - lct_solver.sv:565, pivot test t_re > 1
     - as before
   * - seed 3 95, seed 4 95 (control)
     - lct_seq.sv:501, the result loaded whenever capture_ack is high;
       lct_seq.sv:367, dither_on updated in CAPTURE_END before
       capture_ack falls
     - capture_energy and capture_clip are held while capture_ack is high,
       and capture_ack has fallen before the next clk_div4 edge. A miss: no
       answer from the equivalence run, for both.
   * - seed 3 107 (control)
     - lct_capture.sv:81, armed never reset
     - as before. A miss: no answer from the equivalence run.
   * - seed 4 17, seed 4 25
     - lct_solver.sv:301 and 303, saturation thresholds of the rounding
     - as before
   * - seed 5 3
     - lct_regs_core.sv:112, diag_armed inverted
     - No effect at any port. It matters only if the bank's diagnostic
       request is still high when rst_n ends, and at the 80 ns minimum the
       bank has already ended the read and dropped the request. A miss:
       the equivalence run finds a difference at a capture memory's
       address pin.
   * - seed 5 5
     - lct_seq.sv:367, retries updated in CAPTURE_END before capture_ack
       falls
     - as for seed 4 96 of the earlier draws. A miss: no answer from the
       equivalence run.
   * - seed 5 17
     - lct_solver.sv:486, four phases for each pivot term
     - A miss. Only the solve gets longer, by about two phases for each of
       the 28 pivot terms. The solver chapter gives the length exactly
       (2,140 clk_div2 cycles for a new record), but no testbench checks
       it.
   * - seed 5 18, seed 5 20
     - lct_solver.sv:328, zero-shift test; lct_solver.sv:315, shift clamp
       at 53 in place of 37
     - No effect at any port. Shifts outside -23 to about +20 occur only
       with every tap masked, and masked entries are stored as zero. A
       miss: no answer from the equivalence run, for both.
   * - seed 5 98 (control)
     - lct_regs_apb.sv:408, status_armed inverted
     - Not established. The change lets the bank take a status report
       that was in flight across presetn. Such a report reads the same
       loop state as the next one unless the loop stops between them, and
       no run places presetn in that window.

Draws on the 1.5 RTL
~~~~~~~~~~~~~~~~~~~~

On the 1.5 RTL with the locked testbench, the default draw (run 076) gives
27 of 30 and 19 of 20 with the survivors of 1.4 (default 10, 11, 21 and
106). The seeds (run 080) give 29 and 18 (seed 2), 24 and 19 (seed 3), 28
and 19 (seed 4) and 23 and 19 (seed 5). Because the gates change the
correlator's mutation sites, the numbering of some draws moves. Their
survivors are those of the table above, except the three below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw, number
     - Place and change
     - Reason, or the test that catches it
   * - seed 2 112 (control)
     - lct_corr.sv:343, accumulator gate 7 enabled for the whole pass
     - The function is that of 1.4, so only the gate's edge count tells it
       apart. The edge count of the lct_corr unit testbench fails on each
       accumulator gate tied open (run 076), which passes more edges than
       this mutant, but the mutant itself was not run there.
   * - seed 3 3
     - lct_solver.sv:782, bit 2 of kind held at 0 in the test for row 7
     - Not established. A miss: no reason was found, and the change was
       not put to the equivalence checker.
   * - seed 5 27
     - lct_regs_core.sv:203, the slew shadow never reset
     - as for seed 3 6. A miss, as that one.

Draws on the 1.6 RTL
~~~~~~~~~~~~~~~~~~~~

On the 1.6 RTL with the locked testbench, the default draw (run 086) gives
26 of 30 and 19 of 20. Its survivors are default 10, 11, 21 and 106 of the
table above and the one below. Seeds 2 to 5 were not drawn on the 1.6 RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw, number
     - Place and change
     - Reason, or the test that catches it
   * - default 29
     - lct_regs_apb.sv:232, word_clear without its !rst_apb_n term
     - No effect at any port at the specified length of presetn. The words
       also clear on the two pclk edges after the bank leaves reset, and no
       write can take effect then, because BUSY reads 1 until the first
       status report after the release. With presetn shorter
       than two pclk edges, which the specification does not allow, the
       mutant clears the words and the RTL keeps them, so the equivalence
       checker, whose resets are free, would find a difference. A miss: it
       was not run.

Equivalence runs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor above whose reason is, or rests on, no effect at the ports is
kept as a patch in ``tests/cases/survivors``, with the unit that it is
proved as. ``make survivor-equiv`` applies each patch to a copy of the RTL,
synthesizes the unit from the copy and compares it with the same unit of the
RTL itself. The comparison is sequential equivalence from reset, with
scan_en and scan_mode at 0 and 600 s for each run. After the first ticks the
resets are free inputs, so a run also covers resets in any cycle and shorter
than the specified minimum. The memories are compared at their pins like
ports.

A survivor whose reason rests only on registers of its own unit is proved as
that unit. Its change can leave the unit only at the unit's ports, whatever
the other units drive, so equality there would hold at the block's ports. A
reason that rests on another unit, on the clock phases or on the resets
needs lct_tuner. ``make survivor-equiv-control`` checks the setup on the
top: a copy with irq inverted is found (exit 1, 183 s), and a copy with only
a comment changed is proved equal (exit 0, 19 s).

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 34 16

   * - Draw, number
     - Place
     - Unit proved
     - Why that unit
     - Result, time
   * - default 21
     - lct_seq.sv:382
     - lct_seq
     - block and dither_on are lct_seq's own
     - no answer, 468 s
   * - default 106 (control)
     - lct_seq.sv:315
     - lct_tuner
     - record_count leaves lct_seq as solve_slot, which the solver reads
       only under a request
     - no answer, 515 s
   * - seed 2 23
     - lct_seq.sv:524
     - lct_seq
     - base and accepted_taps are lct_seq's own
     - no answer, 485 s
   * - seed 3 1
     - lct_regs_apb.sv:434
     - lct_tuner
     - rests on CORE_RESET and the reset synchronizers of lct_resets
     - no answer, 579 s
   * - seed 3 6
     - lct_regs_core.sv:203
     - lct_tuner
     - tap_init leaves the bank at once, and only the loop's use of it
       hides it
     - no answer, 578 s
   * - seed 3 95 (control)
     - lct_seq.sv:501
     - lct_tuner
     - rests on lct_capture holding its result while capture_ack is high
     - no answer, 581 s
   * - seed 3 107 (control)
     - lct_capture.sv:81
     - lct_tuner
     - rests on capture_req from lct_seq and the order of the resets
     - no answer, 555 s
   * - seed 4 95 (control)
     - lct_seq.sv:367
     - lct_tuner
     - rests on the phase of capture_ack against clk_div4
     - no answer, 519 s
   * - seed 5 3
     - lct_regs_core.sv:112
     - lct_tuner
     - rests on the bank's request and the length of rst_n
     - differs, 528 s
   * - seed 5 5
     - lct_seq.sv:367
     - lct_tuner
     - rests on the phase of capture_ack against clk_div4
     - no answer, 527 s
   * - seed 5 18
     - lct_solver.sv:328
     - lct_solver
     - the shift comes from the solver's own scale registers and masks
     - no answer, 560 s
   * - seed 5 20
     - lct_solver.sv:315
     - lct_solver
     - the shift comes from the solver's own scale registers and masks
     - no answer, 574 s

A run without an answer gives up its search for a relation between the
registers before the budget ends. Seed 2 23 was run once more with 1,800 s
and gave no answer after 1,187 s. The difference for seed 5 3 appears in
frame 432 at an address pin of capture memory 0, with both resets held only
at the start. The run stops at the first difference, so it does not show
whether the change also reaches a port of the block. On lct_regs_core alone
the mutant differs at once, where the diagnostic request is still high when
the core's reset ends, which is the case that its reason sets aside.

The other survivors were not run, because their reasons do not claim that
nothing changes at the ports. Default 10 and 11 and seed 2 97 are caught by
checks. The rsqrt survivors (seed 3 7 and seed 5 8) change the root, seed 3
24 and seed 4 17 and 25 differ for some operands, and seed 5 17 makes the
solve longer. Seed 3 14 acts only in scan mode, which the runs hold off, so
a proof would say nothing about it, and the reason for seed 5 98 is not
established.

The mutant check was run with its default draw and with seeds 2 to 5 on the
testbench of commit 4bf94aa. Each draw reaches the control bar. The default
draw and seeds 2, 3 and 4 reach 26 of 30 over all modules, and seed 5
reaches 24. The survivors below change nothing that a zero-delay testbench
can see at the ports, for the reason given.

On the 1.3 RTL sign-off's default draw catches 27 of 30 over all modules
and 19 of 20 in control logic (run 046). Its survivors are default 10 (a
history macro's A_CLK inverted), default 11 (a lane gate's test enable held
high at a read gate's SCE pin), default 21 (lct_seq.sv:379, dither_on
set in the rejected branch) and default 105 (control, lct_seq.sv:312,
start_command taken outside IDLE). The last two are the changes of default
21 and 106 below, at the lines that they moved to, with the same reasons. The first two change only a clock
pin. Each was written into a copy of the RTL, and every run of the
project's testbench stopped at its clock checks (run 050): ``history memory
clock rose 1 clk_core cycles after tap_clk, not with clk_div2`` and ``clock
gate test enable is 1 while scan_en is low``. The draw of seed 5 catches 24 of 30 on the 1.3 RTL as on
1.2, and its six survivors are those listed below for seed 5 (4, 8, 17, 18,
23 and 24 there, 3, 8, 17, 18, 20 and 21 in the 1.3 draw). Seeds 2 to 4
were not run on the 1.3 RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw, number
     - Place and change
     - Reason
   * - default 21
     - lct_seq.sv:384, dither_on set in the rejected branch
     - dither_on is read only with block at 1 or above, and the next
       accepted baseline sets it before block leaves 0.
   * - default 106, seed 5 100
     - lct_seq.sv:310, start_command taken outside IDLE
     - start_command needs busy low, and busy is low only in IDLE.
   * - seed 2 3
     - lct_capture.sv:98, block loaded in every cycle
     - capture_block is steady from the request to the end of the capture,
       the only time that block is read.
   * - seed 2 96
     - lct_regs_core.sv:183, acknowledge raised after an aborted load
     - The load is aborted only when the request has already fallen in the
       bank, which then ignores the acknowledge.
   * - seed 2 100
     - lct_rsqrt.sv:143, shift loaded in every state
     - Its source changes only at a start, and shift is read after
       NORMALIZE.
   * - seed 3 92
     - lct_seq.sv:359, energy loaded whenever capture_ack is high
     - capture_energy is held while capture_ack is high.
   * - seed 4 96, seed 5 23
     - lct_seq.sv:368, CAPTURE_END acts before capture_ack falls
     - capture_ack has fallen before the next clk_div4 edge, so CAPTURE_END
       always sees it low.
   * - seed 5 93
     - lct_regs_core.sv:248, diag_memory loaded outside DIAG_LOAD
     - It follows DIAG_ADDR, which the bank holds for the whole read.
   * - seed 5 107
     - lct_regs_core.sv:146, SETTLE copied regardless of div2_last
     - The same word is loaded one clk_core cycle earlier. Only the phase
       rule assertion, which the check leaves out, tells them apart.
   * - seed 3 109
     - lct_capture.sv:81, armed without reset
     - Its next value is 0 while capture_req is in reset, so the first edge
       of the shortest rst_n clears it.
   * - seed 5 4
     - lct_regs_core.sv:101, diag_armed inverted
     - Each diagnostic read starts one clk_core cycle later, well inside 16
       pclk cycles. A request held across rst_n cannot occur at the
       specified reset length.
   * - seed 5 17
     - lct_solver.sv:486, four product phases for each pivot term
     - The extra phases add and subtract the same product on the unused
       imaginary sum, so only the solve time grows. The specification gives
       that time exactly, and no testbench checks it, so this is a miss.
   * - seed 4 17, seed 4 27
     - lct_solver.sv:301 and 303, saturation thresholds of the rounding
     - They differ only for values between 2^22 and 2^23 or within 16 LSB of
       -2^23. Because the right-hand side and diagonal are normalized, only a
       near-singular solve could reach them.
   * - seed 3 21
     - lct_solver.sv:565, pivot test t_re > 1
     - It differs only for a pivot of exactly 1 LSB.
   * - seed 5 18, seed 5 24
     - lct_solver.sv:328 and 315, shift amount 0 and the clamp at 37
     - Shifts of -24 or below occur only with every tap masked, whose
       entries are stored as zero. 36-bit entries never need a shift of 40
       or more.
   * - seed 3 5, seed 5 8
     - lct_rsqrt.sv:115 and 160, rounding constant and a digit product bit
     - The root changes by less than 2^-20, far below the bound of the
       testbench's step check.
   * - default 10, default 11
     - history macro clock inverted, capture read gate test pin held high
     - Both are caught by the clock checks that the project's testbench binds
       to the kit cells, which sign-off's bench leaves out.
   * - seed 2 13
     - corr read gate of block 3 clocked on the falling edge
     - The read word is taken half a cycle earlier on a two-cycle path, so
       only timing shows it.
   * - seed 3 14
     - scan_clk inverted into the clk_core mux
     - Only the phase of the core domains under scan_clk changes, which
       neither the scan capture check nor shift sees. Shift-mode timing does.
   * - seed 4 22
     - lct_seq.sv:310, MASKED kept across a START
     - The interface chapter of 1.2 did not say that START clears MASKED.
       From 1.3 it does, and lct_seq_tb checks that MASKED reads 0 when a
       run starts.

The draws of seeds 2 to 4 on the 1.3 RTL (run 050) left the survivors
below. Where a unit testbench now catches one, it was seen to fail on the
mutant written into a copy of the RTL and to pass on the RTL itself.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw, number
     - Place and change
     - Reason, or the test that catches it
   * - seed 3 7
     - lct_seq.sv:521, base loaded on a rejection outside CAPTURE_END
     - lct_seq_tb checks that the base gate passes a clk_div4 edge only
       where busy rises or the iteration or rejection marker changes. The
       mutant loads base while capture_ack is still high and again through
       the re-solve, which loses the retune.
   * - seed 3 1
     - lct_regs_apb.sv:434, status_masked without reset
     - lct_regs_tb reads STATUS with an access that waits through presetn.
       It completes before the first report and must find every status
       field at its reset value.
   * - seed 3 5
     - lct_regs_core.sv:203, tap_init shadow without reset
     - The loop reads tap_init only at a START or SINGLE, and the clk_core
       edge that raises command_req for that command loads it from
       TAP_INIT. Its reset value never reaches the loop.
   * - seed 2 33
     - lct_seq.sv:147, no saturation at +511
     - lct_seq_tb already catches it. The retunes of the first scenario and
       the saturation scenario (500 + 100 to +511) wrap instead.
   * - seed 2 97 (control)
     - lct_regs_core.sv:164, command_ack_core left high after a command
     - lct_regs_tb already catches it. A STOP to the running loop in the
       second run is refused with pslverr.
   * - seed 4 3
     - lct_seq.sv:312, MASKED not cleared by START
     - lct_seq_tb checks that MASKED reads 0 when a run starts, because
       START and SINGLE clear it. This replaces the reason given for
       seed 4 22 on release 1.2, since the interface chapter now says so.
   * - seed 4 95 (control)
     - lct_seq.sv:364, dither_on changed before capture_ack falls
     - lct_seq_tb already stops on the dither_base assertion, since
       dither_on rises at a retune baseline before accepted_taps takes the
       new base. At the ports only the return of a dithered tap starts a
       few clk_div4 cycles earlier, after the capture has ended, and the
       specification leaves that cycle open.
   * - seed 2 23
     - lct_seq.sv:517, clipped_retune without the block 0 term
     - Blocks above 0 are the dithered captures, during which base equals
       accepted_taps (the dither_base assertion). The term never decides.
   * - seed 3 3
     - lct_solver.sv:782, kind[2] held at 0 in the element_col update
     - The bit turns only STEP into PIVOT, and ELEMENT_WRITE changes
       element_col only for LOWER. The mutant is equivalent.
   * - seed 3 6
     - lct_rsqrt.sv:115, rounding constant 0
     - As for seed 3 5 on release 1.2. The line is unchanged, and the root
       changes by less than 2^-20.
   * - seed 3 14
     - scan_clk inverted into the clk_core mux
     - As for seed 3 14 of the 1.2 draws. Only the phase of the core
       domains under scan_clk changes.
   * - seed 3 23
     - lct_solver.sv:565, pivot test t_re > 1
     - As for seed 3 21 on release 1.2. It differs only for a pivot of
       exactly 1 LSB.
   * - seed 3 107 (control)
     - lct_capture.sv:81, armed without reset
     - As for seed 3 109 on release 1.2. Its next value is 0 while
       capture_req is low, and capture_req stays low until clk_div4 has
       left reset, well after the first clk_core edge.
   * - seed 4 17, seed 4 26
     - lct_solver.sv:301 and 303, saturation thresholds of the rounding
     - As for seed 4 17 and 27 on release 1.2. The lines are unchanged.
