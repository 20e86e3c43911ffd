Runs 051 to 065: release 1.4, stopping, testbench and ADC window
================================================================

Release 1.4 changes the sequencer's PARK state so that it counts the settle
for stop reasons 1 and 3 and finishes under a STOP, opens the testbench,
and holds the ADC clock window by a flow step. Run 046, the record of 1.3,
is the reference. Run 051 built the 1.4 RTL with the flow of 1.3, runs 052
to 058 tried ways of holding the ADC window, run 059 renewed the record and
run 060 is the release sign-off on a clean clone.

Sequencer
---------

The function change is four lines of ``rtl/lct_seq.sv``, kept as
``tests/cases/seq_park_settle.patch`` for the gate proof. PARK leaves only
at its target and, for bits 1 and 3, after SETTLE clk_div4 cycles, and its
move goes on under a stop request. A solve that finds a pivot failure under
a STOP parks at W_acc. The testbench checks the time at which BUSY falls and
STOPPED is set against the last tap move and the park seen in STATUS.PHASE.
On a copy of the 1.3 RTL the new checks fail::

    park after a rejection: BUSY clear at 871569 ns and STOPPED at 871609 ns, before a settle of 100 clk_div4 cycles ends at 873844 ns
    STOP on REJECTED during the park's move: the taps stopped moving 89 ns after the STOP, 4 loads after it
    STOP during the park's settle: the STOP was never written
    pivot failure: STATUS never showed the park
    STOP during a solve with a pivot failure: STATUS never showed the park

The corrected predictions of review row 46 pass on both RTLs and fail with
the 1.3 predictions or on mutants written for them::

    clipped dithered block at step 7, 1.3 predictions: taps at rest have tap 0 at (0, 0), expected (256, 0)
    clipped dithered block at step 7, dither kept on the clip: taps at rest have tap 0 at (256, 0), expected (0, 0)
    STOP during a clipped dithered block at step 7, park under the STOP: taps at rest have tap 0 at (0, 0), expected (256, 0)
    retry-limit stop under a STOP, 1.3 predictions: taps at rest have tap 0 at (75, 151), expected (0, 0)
    retry-limit stop under a STOP, park under the STOP: taps at rest have tap 0 at (0, 0), expected (75, 151)
    park after a rejection, park at W: taps at rest have tap 0 at (-51, -84), expected (0, 0)

The twelve runs take 12.3 s in sign-off's bench, and coverage is 98.3% of
lines and 96.1% of branches.

ADC clock window
----------------

Run 051 built the 1.4 RTL with the flow of 1.3. Its timing met, but the ADC
window on the hand-off views fell to 0.160 ns early::

    slow    adc_out  0.160 setup    adc_atten[1]: register sg13g2_sdfrbpq_1, Q 0.887 ns into 0.125 pF
    fast    adc_in   0.268 hold

adc_atten[1]'s register, on the 1 size, drove the long wire to the pin with
a 0.79 ns edge, and the ECO's buffer at the pin cost 0.20 ns of setup where
it estimated 0.10. The ECO read the outputs with offsets measured on run
035 and aimed at 0.27 ns, below the floor. The ceilings of the other ports
(A + k·B) / (1 + k), with k = 2.7, were 0.295 to 0.312 ns.

Runs 052 to 055 built the 1.3 RTL with a placement step that held each port
register at a set wire distance from its pin, and an ECO timed in scenes
of the hand-off constraints:

.. list-table:: hand-off views, ns
   :header-rows: 1

   * - Run
     - Change
     - Early
     - Late
     - Other
   * - 052
     - 300 um, cells added and cut in two readings
     - 0.253
     - 0.162
     - ports moved by up to 0.15 ns once routed
   * - 053
     - 40 um in the west strip
     - 0.276
     - 0.252
     - clk_div2 insertion 3.148 ns at the slow corner
   * - 054
     - 40 um in the timing-driven placement only
     - no views
     - 0.198 at the ECO
     - clk_core mean latency 2.559 ns (2.379 in run 046)
   * - 055
     - 300 um, a sg13g2_buf_8 driving each output wire
     - 0.243
     - 0.217
     - 3,308 hold cells

At 300 um the outputs drive the wire from a register or buffer whose delay
runs at 3.07 to 3.15 between the corners, so their ceilings fell to 0.247 to
0.265 ns, and at 40 um the strip raised the insertion delay as in run 034.
A first attempt at one row for each register (not numbered) congested the
east of the placement (18,929 against 5,498 of placement overflow) and did
not finish detailed routing. Two more readings on run 055's routes (not
numbered) did not converge.

Runs 056 to 058 kept the placement of run 051 and changed only the ECO:

.. list-table:: hand-off views, ns
   :header-rows: 1

   * - Run
     - Commit
     - ECO
     - Early
     - Late
   * - 056
     - b254efb
     - output registers on the 2 size, a cell taken out when its measured
       cost exceeds its gain, sizing towards balance, aim 0.29 ns
     - 0.275
     - 0.258
   * - 057
     - 1cd1851
     - and a second reading on the routed ECO, with sizes alone
     - 0.281
     - 0.268
   * - 058
     - 7289a51
     - and both readings in scenes of the hand-off constraints
     - 0.282
     - 0.278

In run 056 adc_data[17] read 0.291 ns of setup before routing and 0.258 ns
after, because a net that a new cell splits loses its extracted wire in the
timer. In run 057 the second reading left adc_atten[1] at 0.268 ns of hold
with 0.383 ns of setup, because the offsets of run 035 read its setup as
0.348 ns, so the larger delay cell that it needed looked worse. In run 058 the ECO took that cell, and every ADC path is
above the floor at both corners::

    slow    input   setup    0.278  adc_data[13]
    fast    input   hold     0.282  adc_data[0]
    slow    output  setup    0.293  adc_atten[0]
    fast    output  hold     0.283  adc_capture
    ADC clock window: 0.282 ns early, 0.278 ns late
    PASS adc window: 0 of 8 below 0.272 ns

Record and release
------------------

Run 059 ran ``make signoff SIGNOFF_FLAGS=--record`` on the working build of
run 058 (commit 7289a51) and renewed ``runs/signoff.csv``. Every project step
passed, the per-gate clock gate proofs among them (2,071 s beside the
sign-off command's 2,063 s)::

    PASS  slack        39 of 39 items passed, 813 s
    PASS  power        4 of 4 items passed, 1595 s
    PASS  mutants      2 of 2 items passed, 1896 s
    PASS  ir           2 of 2 items passed, 2011 s
    SIGNOFF PASS lct_tuner: 30 passed; not applicable: frozen, levels, faults, record

Run 060 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 978763d, which holds the renewed record::

    PASS  slack        39 of 39 items passed, 706 s
    PASS  power        4 of 4 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1618 s
    PASS  mutants      2 of 2 items passed, 1881 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lct_tuner: 31 passed; not applicable: frozen, levels, faults
    == ci-adc-window passed 742 s after start
    == ci-gate-equiv-gates passed 2142 s after start
    == signoff-command passed 2715 s after start
    0 failed

Its final DEF equals that of run 059 byte for byte (md5
84c2d9a3133ee608d4ceecaf51c82f00).

Run 061 ran the kit's extra DRC rules on the GDS of run 059
(``signoff run signoff/lct_tuner_drc_extra.toml --only drc -j 4``): 862
rules, no marker, in 3,780 s. The SRAM macros are black boxes to it, and
density was not checked.

Run 062 is the drop-in check against the final DEF of 1.3, which ``make
dropin`` rebuilt from commit 69b9f32 in a clean clone, byte for byte equal
to run 046's (md5 14231534af4993bbcd62149dfc339d22)::

    PASS  frozen       8 of 8 items passed, 207 s

Run 063 holds the mutant draws on the 1.4 RTL with the final testbench
(commit 1298ee8 on the main line): default 27 of 30 and 19 of 20, seed 2 29
and 19, seed 3 25 and 18, seed 4 28 and 19, seed 5 24 and 19. Seeds 3 and 5
stay below 26 of 30. Their survivors are listed in the design review with
their reasons. Coverage is 98.3% of lines and 96.1% of branches.

The clock gate proof (run 059) proved every changed unit, lct_seq against
its 1.2 source with ``tests/cases/seq_park_settle.patch``, and found every
new gate shut and open except u_capture.u_index_gate open (reviewed) and
u_seq.u_base_gate open (no answer, caught by the unit testbench). Without
the patch the lct_seq proof fails at busy (``make gate-equiv-unpatched``).
The scan shift run watched 55 clock gates over 53,625 edges with scan_en
high, and its fault case, u_seq.u_tap_gate with the test enable tied low,
fails at 40.0 ns.

Run 064 is the CI rehearsal, ``.ci/run`` with an empty HOME on a clean clone
of commit 978763d: 15 of 15 steps passed in 1,343 s, while run 060 ran beside it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 046 (1.3)
     - Run 059 (1.4)
   * - setup slack, sign-off (ns)
     - +0.317
     - +0.327
   * - hold slack, sign-off (ns)
     - +0.115
     - +0.085
   * - power on the workload (mW)
     - 29.53
     - 29.64
   * - insertion delay, slow, clk_core / clk_div2 / clk_div4 (ns)
     - 2.514 / 2.527 / 2.378
     - 2.442 / 2.524 / 2.458
   * - tap_clk at its port, slow (ns)
     - 2.458
     - 2.667
   * - ADC input setup, slow / hold, fast (ns)
     - 0.272 / 0.272
     - 0.278 / 0.282
   * - ADC output setup, slow / hold, fast (ns)
     - 0.282 / 0.284
     - 0.293 / 0.283
   * - ADC window, early / late (ns)
     - 0.272 / 0.272
     - 0.282 / 0.278
   * - placed cells, synthesized cells
     - 122,045, 102,772
     - 124,464, 103,532
   * - hold cells, count and area
     - 2,481, 27,925 um²
     - 3,359, 36,045 um²
   * - IR drop, VDD (%)
     - 0.113
     - 0.085
   * - coverage, lines and branches
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - mutants of 30, default and seeds 2 to 5
     - 27, 27, 23, 28, 24
     - 27, 29, 25, 28, 24
   * - CI, clean clone
     - 898 s (14 steps)
     - 1,343 s (15 steps, beside run 060)

The hold cells rose by 878, about 0.13 mW. The APB crossing, whose pclk
and clk_core trees meet only at the scan_clk pin in shift, took 1,046 of
them. The rest sit on ordinary paths of the new placement and were not
reduced.

Not checked
-----------

The mutant survivors' reasons "no effect at any port" were not run through
the equivalence checker. The ECO's second reading holds the window on this
layout; a layout whose ports need more than sizing after routing would fall
back to the first reading's cells, which the check then fails. No register
distance from the pins is held. Power comes from a run without cell delays.
