Runs 028 to 039: release 1.2, a full rebuild
============================================

Release 1.2 rebuilds the block from sources that hold the REJECTED
interrupt of 1.1, with the flow faults that runs 025 and 026 found fixed
where they arise. Runs 028 to 034 developed the flow on the working build,
one change of the clock tree or ECO stage at a time, judged at the tree
stage and on the routed layout. Run 035 renewed the record and run 036 is
the release sign-off, each a ``make signoff`` on a clean clone.

Reference registers (review row 29)
-----------------------------------

The tree, global-route and ECO stages now read the constraints of both
modes again once their wires are loaded and before they repair, and each
writes ``<stage>_references.rpt`` with the register that every port budget
counts from, its latency and the mean. Two faults showed only in these
reports. The layout timer took the SRAMs for ordinary cells, so the mean
counted their clock pins, and in a trial on the placement of 1.0 the shift
reference was a history macro's clock pin, 45 ps off scan_clk's mean. The
layout stages now read run-time copies of the SRAM views marked as macros
(``build/lct_tuner_macro_lib``), which leave the pins out as sign-off does.
Second, in shift the divided trees take scan_clk at their muxes without the
divider, so their registers came about 0.6 ns ahead of the clk_core
registers at the slow corner, and no register lay near the mean at both
corners (run 028: shift reference 0.108 ns off at the slow corner). Five
buffers on each divided mux's scan input match the trees in shift
(``flow/shift_balance.tcl``)::

    step added         core     div2     div4
    0    clk_div2     2.616    2.037    2.066
    10   -            2.625    2.541    2.572

From run 029 on, every stage's reference lay within 3 ps of its clock's mean
at both corners, in func and in shift.

Sign-off picks its reference for each corner on its own extraction. On the
release layout (run 035) each stage's pick was timed in sign-off's own
session, against sign-off's pick at the same corner:

.. list-table:: latency of each stage's reference minus sign-off's, run 035 layout (ps)
   :header-rows: 1

   * - Stage
     - clk_core, slow / fast
     - pclk, slow / fast
     - scan_clk, slow / fast
   * - clock tree
     - -40.2 / -15.9
     - +0.3 / +3.3
     - -36.9 / -21.7
   * - global route
     - -0.2 / -0.2
     - -5.6 / -1.8
     - +58.6 / +34.7
   * - ECO, on the routed wires
     - -3.9 / -5.7
     - -5.4 / -4.7
     - +2.8 / -4.7
   * - after the ECO and final
     - -4.1 / -5.8
     - -5.4 / -4.6
     - +2.8 / -4.7

The ECO and final picks, which set the last repair and the hand-off views,
lie within 6 ps of sign-off's. The tree and global-route picks were right
for their own wires but lie up to 59 ps off on the final layout, which the
hold cells of later stages and the routed wires move. Sign-off's mean clock
arrival at the slow corner is 45 ps later than the flow's (2.451 against
2.406 ns for clk_core), which moves both picks alike.

pclk in shift (review row 30)
-----------------------------

The root trim now raises pclk to the synchronous trees' mean as well, with
12 buffers, from 1.29 to 2.45 ns at the slow corner (run 036). On the final
layout of run 033 the four trees' mean arrivals of scan_clk lie within 0.045 ns of each
other at both corners. The APB crossing endpoints still hold 1,309 hold
cells, 1,243 of them sg13g2_buf_1: in shift the pclk and clk_core trees
share only the scan_clk pin, so the 5% derate acts on their whole length
(review row 42).

Insertion delay
---------------

clk_div2 reached 2.824 ns in 1.0 at a history macro, whose clock pin hung on
a buffer beside the nearest free-running leaf, 670 um away. The tree stage
now gives each SRAM a branch timed to its clock's mean (review row 35). Run
029 showed that a branch hung on a weak tree buffer slows that buffer's own
registers: u_history.pending_read reached 3.20 ns. Branches now start
beside a buffer of the 8 or 16 size. The tree report also showed that the
tree builder puts a buffer of the 16 size between the clk_core pin and its
mux, which stands beside the pin: taking it out moved every synchronous
tree 0.11 ns earlier (run 031). A skew bound of 0.15 ns in place of 0.3 ns
cut the tail of clk_core's gated branches by about 0.05 ns. The tree
builder's other settings did not help: without sg13g2_buf_4, with a tree
buffer of the 16 size, with 400 um between buffers, with a slew aim of
0.25 ns or with upsized inner stages, clk_div2's untrimmed mean stayed at or
above 2.76 ns, and a trunk to the divided registers' centre with the trees
built from named nets left the gated branches unbalanced.

ADC clock window (review row 39)
--------------------------------

With the references right, the repair stages pad the ADC ports only as
far as the functional and shift checks need, and run 028 left 0.231 ns of
window early and 0.103 ns late under the hand-off constraints. The window
needs more than either check. Extra hold aimed at the ADC ports in every
repair stage (runs 029 and 030) overshot on placement and global-route
wires, where the flow cannot see the final wires, and the hold cells then
took the setup side. Run 031 aimed the ADC hold at the routed ECO only,
whose extraction agrees with sign-off's, but the ECO's hold repair still
padded some ports well past the aim. Per port, the sum of setup and hold
slack was 0.58 to 0.69 ns in run 030, so the window is a matter of where
each port's delay lands. The ECO now runs ``flow/adc_window.tcl`` after its
repair: each ADC port gets one sg13g2_buf_1 or sg13g2_dlygate4sd1_1 at a
time until its hold reaches 0.27 ns, as long as each cell leaves the smaller
of the port's two slacks larger, and a port whose setup is short loses the
hold cells of the earlier stages, gets its port buffer back as a buffer, and
is padded anew. The outputs are read 0.14 ns stricter in setup and 0.06 ns
in hold than the flow's constraints, as the hand-off constraints read them
(the ADC clock's early and late spread)::

    port           step added                   hold_ns setup_ns
    adc_valid       cut input25 (sg13g2_buf_2) hold40389    0.299    0.187
    adc_valid       add sg13g2_dlygate4sd1_1     -0.033    1.063
    adc_valid       add sg13g2_buf_1              0.221    0.355
    adc_valid       end -                         0.257    0.257

Run 033 ends at 0.259 ns early and 0.236 ns late, and every port but
adc_valid has 0.25 ns or more on both sides. adc_valid's register is placed
by its loads 1,000 um from its pin, and the sum of its two slacks is
0.495 ns after routing, under the 0.5 ns that two sides of 0.25 ns need. Run
034 held the ADC port registers to the west strip next to their pins. The
ports then needed more hold padding, their slack sums fell, and the flow's
view of the window was 0.208 ns and 0.215 ns, with 0.2 ns more insertion
delay from the changed placement, so the strip was not kept. The late side
stays open at 0.236 ns (review row 39).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (ns, flow)
     - Insertion, slow (ns, core, div2, div4)
     - Hold cells
     - ADC window, early / late (ns)
   * - 024
     - release 1.0
     - +0.039, +0.134
     - 2.605, 2.824, 2.566
     - 3,776
     - 0.347 / 0.072
   * - 028
     - references read again, SRAM views as macros, SRAM branches, pclk trim
     - +0.220, +0.131
     - 2.723, 2.840, 2.607
     - 4,864
     - 0.231 / 0.103
   * - 029
     - shift balance, 0.17 ns extra ADC hold at every repair stage
     - +0.061, +0.113
     - 2.779, 3.200, 2.606
     - 4,676
     - 0.066 / 0.063
   * - 030
     - first branch buffer beside its net's driver, 0.03 / 0.10 ns extra ADC hold
     - +0.244, +0.135
     - 2.506, 2.766, 2.492
     - 5,006
     - 0.210 / 0.222
   * - 031
     - root buffer out, skew bound 0.15 ns, branches on strong buffers, ECO hold 0.05 ns with the ADC aim
     - +0.198, +0.105
     - 2.560, 2.628, 2.492
     - 3,331
     - 0.111 / 0.200
   * - 032
     - branches may take extra buffers, ADC window step in the ECO
     - +0.210, +0.103
     - 2.544, 2.641, 2.490
     - 3,381
     - not measured
   * - 033
     - the ADC step gives setup back
     - +0.230, +0.103
     - 2.546, 2.641, 2.490
     - 3,378
     - 0.259 / 0.236
   * - 034
     - ADC port registers held to the west strip (not kept)
     - +0.159, +0.095
     - 2.691, 2.848, 2.624
     - not counted
     - 0.208 / 0.215 (flow's view)

Hold cells
----------

``flow/hold_report.py`` counts the final netlist's hold cells by kind and by
the endpoints that they serve: the ADC ports, the APB crossing (a register
whose logic cone holds a register of the other side, pclk against the
synchronous trees) and the rest.

.. list-table:: hold cells, release 1.0 (run 024) and 1.2 (run 035)
   :header-rows: 1

   * - Kind
     - ADC ports
     - APB crossing
     - Rest
     - Total
   * - sg13g2_buf_1
     - 40 / 1
     - 36 / 1,243
     - 1,377 / 1,183
     - 1,453 / 2,427
   * - sg13g2_buf_2
     - 11 / 0
     - 0 / 9
     - 28 / 42
     - 39 / 51
   * - sg13g2_buf_4
     - 47 / 0
     - 1 / 0
     - 13 / 7
     - 61 / 7
   * - sg13g2_dlygate4sd1_1
     - 0 / 0
     - 24 / 7
     - 120 / 105
     - 144 / 112
   * - sg13g2_dlygate4sd2_1
     - 47 / 0
     - 143 / 23
     - 171 / 157
     - 361 / 180
   * - sg13g2_dlygate4sd3_1
     - 2 / 8
     - 676 / 27
     - 1,040 / 566
     - 1,718 / 601
   * - total
     - 147 / 9
     - 880 / 1,309
     - 2,749 / 2,060
     - 3,776 / 3,378
   * - area (um²)
     - 1,787 / 138
     - 13,739 / 9,979
     - 31,643 / 22,114
     - 47,169 / 32,231

The ADC step of the ECO adds 54 cells (adc_window_*), which the table counts
with the port buffers and not as hold cells. By stage, 1,130 hold cells came
from the tree stage against 2,167 in 1.0, 1,584 from global routing against
919, and 664 from the ECO, after the ADC step took some out, against 690. The ECO aims at 0.05 ns of hold on its
extraction, and at 0.1 ns (run 030) it had added 2,163.

Release runs
------------

Run 035 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit fea592d and renewed ``runs/signoff.csv``::

    SIGNOFF PASS lct_tuner: 30 passed; not applicable: frozen, levels, faults, record

Run 036 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 57594b1, which holds the renewed record, beside the locked limits.
Its final DEF equals that of run 035 byte for byte (md5
eb96b89c403f4f098899276db6593609), and every project step passed::

    PASS  slack        39 of 39 items passed, 684 s
    PASS  drc          3 of 3 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1553 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults
    == signoff-command passed 1938 s after start
    0 failed

Run 037 ran the kit's extra DRC rules on the GDS of run 035
(``signoff run signoff/lct_tuner_drc_extra.toml --only drc -j 3``):
862 rules, no marker, in 3,433 s. The SRAM macros are black boxes to it, and
density was not checked.

Run 038 is the drop-in check, ``signoff run signoff/lct_tuner_dropin.toml
--only frozen``, on the layout of run 036 against the final DEF of 1.1.
``make dropin`` rebuilt that DEF from commit fd1e5e0 in a clean clone, and
it equals release 1.1's byte for byte (md5
48821a0d07ad75c5d45cff9874343bff)::

    PASS  frozen       8 of 8 items passed, 143 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/TopVia1: 0 changes
            pass layer/TopMetal1: 0 changes
            pass layer/TopVia2: 0 changes
            pass layer/TopMetal2: 0 changes

Run 039 is the five mutant draws of sign-off (default and seeds 2 to 5) on
the testbench of commit 4bf94aa, at three cores each, 8 to 14 minutes a draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the testbench changes, all / control
     - After, all / control
   * - default
     - 27 / 19
     - 27 / 19
   * - seed 2
     - 26 / 15
     - 28 / 18
   * - seed 3
     - could not start: a run failed with no mutant on
     - 27 / 18
   * - seed 4
     - 26 / 18
     - 27 / 19
   * - seed 5
     - 20 / 15
     - 24 / 17 (below 26)

Seed 3 could not start because the testbench lost a core reset edge that fell
in the time step of an APB drive from another process. The testbench now
keeps resets, APB drives and the two clocks' edges in separate time steps.
The survivors and their reasons are listed in the design review.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (1.0)
     - Run 027 (1.1)
     - Run 036 (1.2)
   * - setup slack, sign-off (ns)
     - +0.149
     - +0.290
     - +0.329
   * - hold slack, sign-off (ns)
     - +0.136
     - +0.022
     - +0.098
   * - hold cells
     - 3,776
     - 3,776
     - 3,378
   * - placed cells
     - 125,619
     - 125,619
     - 125,532
   * - utilization as placed
     - 67.5%
     - 67.5%
     - 67.2%
   * - insertion delay, slow, clk_core / clk_div2 / clk_div4 (ns)
     - 2.605 / 2.799 / 2.566
     - as 1.0
     - 2.546 / 2.641 / 2.490
   * - tap_clk at its port, slow (ns)
     - 2.725
     - as 1.0
     - 2.653
   * - ADC clock window, early / late (ns)
     - 0.347 / 0.072
     - 0.257 / 0.245
     - 0.259 / 0.236
   * - power on the workload (mW)
     - 38.41
     - 38.38
     - 38.30
   * - IR drop, VDD (%)
     - 0.112
     - 0.111
     - 0.104
   * - CI, clean clone (s)
     - 921 (12 steps)
     - 1,393 (14 steps)
     - 928 (14 steps)

Not checked
-----------

The CI rehearsal ran ``.ci/run`` with an empty HOME on a clean clone of
commit 54d0421 (14 of 14 steps in 928 s), not the machine's own CI; the
commits after it change documents only. Run 034's ADC window is the flow's view only, since its hand-off views
were not written before the strip was dropped. The insertion figures of run
024 in the table are exit criterion 1's, and the flow's figure for clk_div2
there counted a history macro's clock pin (2.824 ns).
