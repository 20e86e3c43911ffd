Run 014: why the mutant check could not start
=============================================

The mutant check simulates the testbench on the RTL as Yosys reads and writes
it, in Verilator. With no mutant applied, 7 of 9 runs failed there, while the
same runs passed on the RTL and on both netlists (run 013)::

    with no mutant on, run test=workload,seed=1 of lct_tuner_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 190928000 ps:
    workload: accepted energy fell from 239876874 to 239876874 only

The registers of the written-out RTL were compared with those of the RTL
every clk_core cycle of the workload run. The first to differ was
``u_solver.solve_step`` at 101,175 ns, on the write of step row 1, with every
register that feeds the write equal in both. Yosys writes
``solve_step[22 * element_row +: 22] <= ...`` out as a 176-bit select that
starts at -22 times the row, partly out of range. The language returns the
bits in range for such a select, but Verilator 5.046 returns unknown for all
of it, so rows 1 to 7 of every step were lost and the first retune clipped.
A six-line module with a 22-bit word shows the same in Verilator and not in
Icarus. The tap_init write of the APB bank had the same form.

Both writes now select each row with a constant under a loop (commit 85a49fa).
The final netlist of the new RTL is proved equal to it, and the layout of
run 013's flow, rebuilt on it inside the frozen outline, meets timing on the
flow's own extraction (clk_core setup +0.094 ns slow, hold +0.055 ns fast).
The mutant check then ran to its verdict:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - does not start
     - 22 of 30 (1 proved equivalent)
     - 26
   * - control logic
     - does not start
     - 16 of 20 (2 proved equivalent)
     - 14

Survivors of the first draw: 3 (the APB reset dropping the core's status
request), 7 (a bit of the reciprocal square root's shift), 10 (a history
macro's clock inverted), 11 (a capture read clock gate's test enable held
high), 15 (the clk_div4 scan mux select held low), 20 and 21 (a slew shadow
constant and the dither flag in the rejected branch), and 28 (a row match of
the solver's record unpack).
