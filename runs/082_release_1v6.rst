Runs 082 to 091: release 1.6, STOPPED, the iteration count, presetn and shift-mode resets
=========================================================================================

Release 1.6 mends three faults of the 1.5 RTL and one of its shift-mode
constraints, and is laid out anew. Run 076, the record of 1.5, is the
reference.

The faults
----------

A STOP written right after a START or SINGLE, reaching the loop in its
first settle, set STOPPED twice. The register bank holds a run busy until
the second status report after the command's acknowledge, but a STOP's own
acknowledge restarted that count. The first idle report then raised STOPPED
through the term for a loop seen running while the command still held BUSY
at 1, and two reports later the release of the command raised it again.
Only a START or SINGLE acknowledge now starts the count, and the run's busy
is released on the second report whatever else is queued or in flight.

A STOP taken inside a solve or re-solve still counted the iteration and
toggled its event, because the sequencer updated both on solve_ack. The
count, the event, the accepted slot and the record count now change
together on the first clk_div4 edge after solve_ack, where the retune's
first step is taken, and the count and event only when no STOP was taken by
then, on the edge of solve_ack included.

presetn cleared the command word, the load-taps bit, the configuration and
DIAG_ADDR at once, while the core could still load them for up to three
clk_core edges (five for a diagnostic read already in DIAG_LOAD). Two flops
of the bank now sample its own reset, and the words clear on the third or
fourth pclk edge of presetn, more than 40 ns after the assertion against
31.25 ns. At the minimum presetn of 60 ns the bank still sees at least four
pclk edges in reset, so the words read their reset values afterwards.

In shift mode rst_n and presetn had a 40 ns bound and no hold check at
every reset endpoint, because on run 018 the pclk tree was 1.2 ns short and
timed as tester inputs the pins broke the port skew limit. The pclk tree has
since been trimmed. The pins are now tester inputs against scan_clk, and
only the two divider flops, clocked at the root, keep the bound.

Tests before the mend
---------------------

Each new check was run on the RTL of release 1.5 (commit 61779c6, with the
testbenches of this release) and failed there:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Testbench
     - Result on the 1.5 RTL
   * - lct_regs_tb
     - BENCH FAIL with 838 errors, among them STOPPED set twice in one
       run (118), STOPPED with BUSY still 1 (212 and 28), BUSY falling
       without STOPPED (142), and the words that the core samples changing
       under its synchronized request (command 152, configuration 78,
       DIAG_ADDR 90)
   * - lct_seq_tb
     - BENCH FAIL, 20 errors: a STOP taken from four edges before up to the
       edge of solve_ack counts the iteration (count 1 for 0 in the first
       solve, 2 for 1 in the re-solve) and changes the marker
   * - locked testbench, random_start
     - BENCH FAIL: ``STOP during the solve: ITERATION: 014 reads 01000001,
       expected 01000000`` and ``ITERATION after STOP during the solve: 00c
       reads 00000003``

On the mended RTL all five unit testbenches and the twelve runs of the
locked testbench pass. The clock gate proof of lct_seq, lct_regs_apb and
lct_regs against release 1.2 carries each change onto the 1.2 source as a
kept patch (``tests/cases/seq_solve_stop.patch``,
``tests/cases/regs_apb_stopped_words.patch``), and all three prove equal.

Layout
------

Run 082 built the mended RTL with the 1.5 flow. The first placement, which
runs without the gated clock nets, kept the arrangement of the plan, but
the timed placement starts afresh, and on this netlist it turned the units
round: the solver went north of the lanes under the west end of the history
column and the entries to the south-east. Global routing then stopped::

    [WARNING GRT-1285] 1065 nets must cross the edge of the area from
    (1576.8, 1224.0) to (2347.2, 1324.8) um, but at these settings the
    router counts 709 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

That area is the pin channel under the second history macro, filled with
solver and sequencer cells whose nets run along it. Run 083 starts the timed
placement from the first placement's places (``global_placement
-skip_initial_place``). The units keep the plan's places (solver centroid at
2,166 / 732 um against 1,329 / 1,432 um in run 082), the channels under the
history macros stay open, and global routing ends with no overflow. The
tree came out earlier than in 1.5 (clk_core 2.408 ns mean at the tree
stage), and the slack at each stage was:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - placement, ideal clocks
     - -0.658
     - not timed
   * - clock tree
     - +0.369
     - +0.101
   * - global route
     - +0.203
     - +0.089
   * - detailed route
     - +0.043
     - +0.017
   * - ECO and final
     - +0.239
     - +0.101

Detailed routing took 66 s, and the flow from the RTL to the GDS and views
524 s at 8 threads in the record run. The hold cells number 1,769 (22,633 um²), 91 more than in 1.5.

Shift-mode resets
-----------------

Run 084 ran sign-off's timing, clock, electrical and constraint checks on
the layout of run 083 with rst_n and presetn timed as tester inputs in
shift mode. All passed. Recovery in shift is +20.325 ns at the slow corner
and removal +0.212 ns at the fast corner, at the core's reset synchronizer,
and the 3,191 port registers of shift lie within 0.235 ns of the mean
arrival. Run 085 took the divider flops' exception out to measure its
reason::

    fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.2594 ns (at most 1.2),
    u_clocks.div4_q$_DFF_PP0_/CLK at 0.3984, mean 2.658; 2 of 3193 port
    registers over

So only those two flops keep the bound, with no removal check. The
exceptions of both modes now cover 2,286 endpoints (2,282 in func, 4 in
shift), against 8,610 in 1.5 (``make -f tests/timing/timing.mk
exceptions``).

Record and release
------------------

Run 086 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
d30ecc0. Its final DEF equals that of run 083 byte for byte (md5
6ab517bf791e82a82e46e2d227062eba), and its GDS differs only in the date
stamps of its library and structure records. All 13 steps passed in 3,270
s, the per-gate proof the longest, and sign-off ended in::

    SIGNOFF PASS lct_tuner: 30 passed; not applicable: frozen, levels, faults, record

Its figures are in ``runs/signoff.csv``. The default mutant draw catches 26
of 30 and 19 of 20. Its new survivor (default 29) drops the reset term of
word_clear, which clears the words on the two pclk edges after the bank
leaves reset, when BUSY still refuses every write (review, Draws on the 1.6
RTL).

Run 087 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
f2c80c3, beside the locked limits and testbench. Its final DEF equals that of
run 083, the lock check passed 3 of 3, and every project step passed (the
per-gate proof the last, at 3,536 s). Sign-off ended in::

    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults

Run 088 is the CI rehearsal, ``.ci/run`` with an empty HOME on a clean clone
of f2c80c3, beside run 087: 15 of 15 steps passed in 1,744 s. Run 091
repeated it alone on e10ddb0, which changes only two comments of the RTL
and documents after f2c80c3: 15 of 15 in 1,288 s, with the same final
DEF.

Run 089 is the drop-in check. ``make dropin`` rebuilt release 1.5 from
95ee690 in a clean clone, whose final DEF equals that of run 075 byte for
byte (md5 41a07922b6efbb4776d8e26e36598562), and sign-off's frozen check of
the 1.6 layout against it passed all eight items (ports, pins, pin order,
outline, TopVia1, TopMetal1, TopVia2, TopMetal2) in 1,003 s with the
rebuild.

Run 090 ran the kit's extra DRC rules on the GDS of run 083 (``signoff run
signoff/lct_tuner_drc_extra.toml --only drc -j 2``), beside runs 086 to 089.
It passed: 862 rules, no marker, the GDS holding every shape and cell of
the database, in 8,930 s, most of it in the single-threaded extra deck.
The GDS of run 083 differs from that of the release run only in its date
stamps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.5 (run 076)
     - 1.6 (run 086)
   * - STOPPED after START and STOP, SETTLE 8 or more
     - set twice, the first with BUSY 1
     - set once, as BUSY falls
   * - ITERATION after a STOP during the solve
     - 0x01000001, ITERATION set
     - 0x01000000, not set
   * - command and configuration words under presetn
     - cleared at the assertion
     - cleared on the third or fourth pclk edge
   * - shift-mode reset endpoints with recovery and removal
     - none of 3,147
     - all but the two divider flops, removal +0.212 ns
   * - excepted endpoints
     - 8,610
     - 2,286
   * - setup, hold (sign-off)
     - +0.308, +0.110 ns
     - +0.337, +0.073 ns
   * - power on the workload
     - 26.21 mW
     - 26.11 mW
   * - hold cells
     - 1,678, 22,751 um²
     - 1,769, 22,633 um²
   * - insertion delay, slow: clk_core, clk_div2, clk_div4
     - 2.623, 2.615, 2.469 ns
     - 2.627, 2.637, 2.467 ns
   * - ADC clock window, early / late
     - 0.228 / 0.225 ns
     - 0.255 / 0.237 ns
   * - mutants, default draw
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

Not checked
-----------

The ADC clock window stays below 0.272 ns and in ``signoff/pending``. Removal
at the two divider flops is not timed in shift mode. Two-state simulation
cannot show what a metastable sample of a word would do, so the presetn
checks show only that the words are steady while the core can load them.
The new survivor of the default draw was not put to the equivalence
checker, and seeds 2 to 5 were not drawn on the 1.6 RTL. The latencies and
the solve length that the interface and solver chapters now give were
measured once in simulation and are not checked by a committed testbench.
