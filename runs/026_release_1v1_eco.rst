Runs 026 and 027: release 1.1 as a metal-only ECO
==================================================

Release 1.1 adds the REJECTED interrupt (IRQ_STATUS[2], IRQ_ENABLE[2]) and
widens the ADC clock window, both in metal on the routed database of 1.0.
The RTL and testbench changes are the patches in ``eco/1v1``, which
``make eco-src`` applies to a copy in ``build/eco_1v1/src``. The 1.0 layout is
rebuilt from the unchanged sources and flow, and ``make eco`` runs the ECO
stage on its final database into ``build/lct_tuner_1v1``.

The base
--------

Three builds of 1.0 were compared: the clean clone of run 024, a clean clone
of commit ddad8e5 built with ``make`` at the default six threads, and the
working build. Their synthesized netlists, final DEF and final netlists are
byte for byte the same (final DEF md5 f174a8f198903469ed59b5abe4317a2e), and
``eco/compare_layers.py`` on the GDS of run 024 and of the new clone reported
``0 of 34 layers differ`` in 155 s. The GDS files differ only in their
header dates.

The functional patch
--------------------

``eco/patch_cones.py`` simulates the routed 1.0 netlist and the resynthesized
1.1 netlist from the same random register, port and macro values (32,768
patterns, each input with its own chance of a one in each part, so that
address and state decodes are met), and cuts the new registers' cones where a
routed net carries the same values. Five registers are new, and two
registers of 1.0 take new inputs: u_regs.u_apb.irq and u_regs.u_apb.prdata[2].
Their new inputs only add ones to the routed ones, so each keeps its routed
input and has the missing terms ORed in. What remains is 13 gates of the
resynthesized netlist over 21 routed nets, among them the reject condition of
the sequencer, which the routed netlist already computes for the retry
counter (``_080191_``). ``eco/spare_map.py`` rebuilds the cones from the spare
kinds, and ``eco/spare_eco.tcl`` takes the nearest free spares of the APB and
sequencer groups and, for each routed net, the nearest copy of it (a buffered
copy with room for one more sink). The simulation only proposes the cut. The
equivalence checker proved the ECO netlist equal to the 1.1 RTL
(``Verdict: EQUIVALENT``), and sign-off's equiv and rtl checks passed in
run 027.

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Clock leaf, distance, arrival against the tree's mean (slow)
   * - u_regs.u_apb.irq_enable[2]
     - spare_sequencer_01_flop_0
     - clknet_leaf_29__000650_, 27.9 um, 1.362 against 1.338 ns
   * - u_regs.u_apb.irq_status[2]
     - spare_apb_00_flop_1
     - clknet_leaf_29__000650_, 315.4 um, 1.364 against 1.338 ns
   * - u_regs.u_apb.status_reject_event
     - spare_apb_04_flop_0
     - clknet_leaf_0__000650_, 168.4 um, 0.613 against 1.339 ns
   * - u_regs.u_core.status_data[266]
     - spare_apb_03_flop_0
     - clknet_leaf_154__000651_, 4.5 um, 2.606 against 2.549 ns
   * - u_seq.reject_event
     - spare_sequencer_01_flop_1
     - clknet_leaf_14_net131, 353.3 um, 2.707 against 2.695 ns

status_reject_event found no leaf with room within 0.1 ns of pclk's mean and
took the nearest with room. It is no port register, and its only paths are
the bounded crossing from status_data[266] and pclk paths with 20 ns of
period.

The ADC window
--------------

``eco/adc_ports.tcl`` reports each ADC path of 1.0 under the hand-off
constraints, one corner a session, with the delay of every cell on it.
``eco/adc_window.py`` picks for each input the run of hold cells whose bypass
leaves the widest window, and gives four of the bypassed runs, each of two
cells, to the ADC outputs, which had 0.13 to 0.19 ns of hold at the fast
corner. A bypassed run that no output takes has the input of its first cell
tied to a spare gate of the ADC groups and its last output open. The cells
stay where they are. Under the hand-off constraints of the 1.1 views:

.. list-table::
   :header-rows: 1

   * - ADC clock window (ns)
     - Run 024
     - Run 027
   * - early side, slow / fast
     - 0.588 / 0.347
     - 0.270 / 0.257
   * - late side, slow / fast
     - 0.072 / 0.133
     - 0.279 / 0.245

The early side is the least of the input hold and the output setup slack,
the late side the least of the input setup and the output hold slack.

Failures on the way
-------------------

- The first layout (run 026, round 1) failed three sign-off checks. The
  frozen check failed on every Metal1 to Metal3 change, because ``layers``
  in the ``[frozen]`` table lists the layers that must not change, not those
  that may. Shift-mode hold failed at -0.042 ns (fast) from
  u_seq.reject_event to status_data[266], because in shift both trees run
  from scan_clk. The pclk port skew failed at 0.716 ns, because the leaf
  nearest to irq_status[2] with room for a sink was an early one (0.641 ns
  against a mean of 1.357 ns). The fix puts two spare buffers in front of
  any gate input that comes straight from a register of another tree, and
  chooses the leaf among those within 0.1 ns of the tree's mean. Round 3
  passed frozen, slack, clocks and the other layout checks (setup +0.299 ns,
  hold +0.096 ns).
- The testbench's run stop_judgement found that a STOP reaching the loop
  while a baseline is judged raises λ but set no REJECTED, because the RTL
  patch held the event back under a STOP. In 1.0 the judgement already runs
  to its end under a STOP (λ and the retry count change), so the specification
  now says so, and REJECTED follows the judgement in that case too.
- The aim of changing only Metal1 to Metal3 was missed in both rounds that
  tried it. With every touched net held to Metal1 to Metal3 (round 1), the
  router routed the touched nets of 1.0 anew on those layers and removed
  their upper wires (Metal4 148 shapes, Metal5 52 differ). With only the new
  nets held there (rounds 3 and 4), the nets of 1.0 keep their wires and are
  completed on their own layers, and some neighbours move (Metal4 374,
  Metal5 110 shapes differ). Either way nine masks change.

.. code-block:: text

            layer  shapes before  shapes after  differing
         Metal1.0       13861932      13861995        381
         Metal2.0        6554599       6555411       5552
           Via1.0        4968851       4968880        282
           Via2.0        2545183       2545549       1091
         Metal3.0        2834214       2834974       1805
           Via3.0        1293804       1293869        111
         Metal4.0         409585        409760        374
           Via4.0         338494        338533         63
         Metal5.0         115299        115359        110
   9 of 34 layers differ: Metal1.0 Metal2.0 Via1.0 Via2.0 Metal3.0 Via3.0 Metal4.0 Via4.0 Metal5.0

TopVia1, TopMetal1 and every base layer are unchanged.

Release run 027
---------------

``signoff run signoff/lct_tuner_1v1.toml --release -j 8`` on the layout of
round 4 (the inputs of commit 300fb4d) ended in
``SIGNOFF PASS lct_tuner: 32 passed; not applicable: levels, faults`` in
1,862 s, with frozen, equiv, rtl, bench (17 runs), coverage, mutants, drc
(590 rules) and lvs among them. The record had been renewed on the layout of
round 3, in a run of its own with ``--record``. The project's own checks on
the same results passed: ``Verdict: EQUIVALENT`` for the ECO netlist against
the 1.1 RTL, all 16 scan chains shifting, the path-group report (worst 0.155
ns, hold at the fast corner from clk_core to clk_div4), the testbench with its
clock checks (12 runs), the five unit testbenches, the four-state check and
the view check of the 12 views.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 555 s
   PASS  slack        39 of 39 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 1667 s
   SIGNOFF PASS lct_tuner: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (1.0)
     - Run 027 (1.1)
   * - setup slack, worst (ns)
     - +0.149 (ADC input)
     - +0.290
   * - hold slack, worst (ns)
     - +0.136
     - +0.022 (shift, fast, reject_event to status_data[266])
   * - ADC window, early / late, worst corner (ns)
     - 0.347 / 0.072
     - 0.257 / 0.245
   * - spare cells used
     - none
     - 46
   * - cells added, removed, resized, moved
     -
     - none
   * - masks changed
     -
     - 9, Metal1 to Metal5 and Via1 to Via4
   * - power on the workload (mW)
     - 38.41
     - 38.38
   * - IR drop, VDD
     - 0.112%
     - 0.111%

The worst hold path is the shift-mode path that the two spare buffers pad.
Its margin is small, and a change of the clk_div4 leaf or of the buffers'
wires can take it.

A clean clone of commit 6eea7a6 under ``.ci/run`` with an empty HOME passed
all 14 CI steps in 1,393 s, and its 1.0 and 1.1 final DEF equal those of run
027 byte for byte (1.1 md5 48821a0d07ad75c5d45cff9874343bff), so the 1.1
layout rebuilds from the committed files.

Not checked: the sign-off run used the working build rather than ``make
signoff`` on a clean clone, and the kit's extra DRC rules were not run on the
1.1 GDS.
