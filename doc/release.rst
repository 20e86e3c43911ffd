lct_tuner release 1.0
=====================

Release 1.0 of ``lct_tuner`` is the hardened layout of commit f83da73. Every
figure below comes from run 024, in which ``make signoff
SIGNOFF_FLAGS=--release`` ran on a clean clone of that commit, laid beside
the locked limits, rebuilt every stage to GDS and the hand-off views, ran the
project's own checks and ended in::

    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults

Later commits change only documents and run records.

What is signed off
------------------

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
--------------------

- The SRAM macros are black boxes to DRC and LVS. Their layouts are the
  kit's, merged into the GDS, and their timing comes from the kit's Liberty.
- Sign-off's rtl check rests 811 of 42,654 compare points on random simulation
  (the capture unit's squaring multipliers). eqcheck proves the final
  netlist equal to the RTL in full.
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
-----------------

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
  about 1.2 ns shorter than the balanced synchronous trees.
- The hand-off output budgets are stricter than the project's own by the
  early to late spread of the reference clock (0.31 ns on the ADC outputs at
  the slow corner). The chip's ADC clock must arrive within 0.35 ns before
  and 0.07 ns after the block's clk_core latency.
- The functional timing models have no arc from clk_core to tap_clk. The
  chip takes tap_clk's latency from the integration notes.

Hand-off contents
-----------------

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
