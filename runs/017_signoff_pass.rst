Run 017: SIGNOFF PASS on the frozen RTL
=======================================

``make signoff`` ran on a clean clone of commit 231d51c with an empty build
folder. The layout was rebuilt with the capacitance scaled per corner in the
flow (run 016), the final netlist was proved equal to the RTL, all sixteen
scan chains shifted, the path-group report and the four-state check passed,
and the sign-off command passed every check in 34 minutes::

    SIGNOFF PASS lct_tuner: 29 passed; not applicable: lock, frozen, levels,
        faults, record
    0 failed

Lock is not applicable in the clone, which has no locked limits beside it;
``signoff lock`` passes in the working tree. The testbench of commit 6826b9b
answered the survivors of run 014 with checks of the specification, and the
mutant check passed both draws::

    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Four mutants survive. A history macro clocked on the falling edge of clk_div2
reads and writes the same words half a cycle early in a simulation without
delays, and a capture read clock gate held open reloads a word that does not
change between accesses, so only timing or power can see either. The other
two are equivalent. Setting dither_on instead of clearing it when a clipped
block abandons an iteration has no effect, because the same branch sets the
block counter to 0, dither_on acts only for blocks 1 to 8, and the counter
leaves 0 only through an accepted baseline or a new START, which both set
dither_on themselves. Clearing record_count in every idle cycle has no
effect either, because it is read only when the solver takes a request, and
every path from idle to a solve passes the start branch, which clears it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 017
   * - setup slack, worst of all modes and corners (ns)
     - +0.059
     - +0.314
   * - hold slack, worst of all modes and corners (ns)
     - +0.127
     - +0.114
   * - IR drop, VDD (% of supply)
     - 0.156
     - 0.089
   * - power on the workload (mW)
     - 37.83
     - 38.13
   * - coverage, lines / branches (%)
     - 96.8 / 94.2
     - 97.5 / 95.3
   * - mutants, all / control
     - did not start
     - 27 of 30 / 19 of 20
   * - placed cells, utilization
     - 127,562, 67.9%
     - 127,424, 67.7%

Not checked: the kit's extra DRC rules and density (off above 10,000 cells),
the inside of the SRAM macros in DRC and LVS, and 1,122 of 42,657 compare
points of the rtl check, which rest on random simulation.
