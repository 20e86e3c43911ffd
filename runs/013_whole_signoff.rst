Run 013: the whole sign-off in one run
======================================

``make signoff`` ran on a clean clone of commit 01923bd with an empty build
folder. It rebuilt the layout (the same figures as run 012 to the last digit),
proved the final netlist equal to the RTL, shifted all sixteen scan chains,
wrote the path-group report and ran the four-state check, all passing. The
sign-off command then ran every check in 28 minutes and recorded its figures
in ``runs/signoff.csv``::

    SIGNOFF FAIL lct_tuner (not signed off): 27 passed; failed: gatesim;
        open: mutants; not applicable: lock, frozen, levels, faults, record

Gate-level simulation passed every run on the synthesized and the final
netlist from all four starts, and failed only on its own pending row, which
had been written before the check had run::

    gatesim pending/*: nothing fails under the pending row lct_tuner:gatesim

The row is removed, so the same result now reads as open, with the mutant
check as the only open item. The mutant check still stops before its first
mutant, because the workload run fails on the RTL as Yosys reads it with no
mutant applied. Sign-off's own equivalence (equiv) and RTL comparison (rtl)
passed at their first run, rtl with 803 of 42,657 compare points resting on
random simulation (the capture unit's squaring multipliers). Lock was not
applicable because the clone has no locked limits beside it; the working
tree's lock check passes.

IR drop was fed for the first time at the 1,176 VDD and 1,200 VSS points
where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The drop
is the same as with every TopMetal1 pin shape fed, because it lies in the
Metal1 rails and the lower straps, far below the feed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - setup slack, worst of all modes and corners (ns)
     - +0.059 (func, slow)
   * - hold slack, worst of all modes and corners (ns)
     - +0.127 (func and shift, fast)
   * - IR drop, VDD (% of supply)
     - 0.156 (1.87 mV)
   * - power on the workload (mW)
     - 37.83
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - coverage, lines / branches (%)
     - 96.8 / 94.2
   * - placed cells, utilization
     - 127,562, 67.9%

The kit's extra DRC rules and density were not run (decks.extra_rules is off
above 10,000 cells), and the SRAM macros are black boxes to DRC and LVS.
