lct_tuner specification
=======================

The tuner sets the eight analog vector-modulator taps of the transmit-leakage
canceller in the SiGe front end. It captures the residual from the
observation ADC, forms the Jacobian of the residual against the taps by
dithering one tap at a time, solves a damped Gauss-Newton step and moves the
taps by that step under a slew limit. One iteration is a baseline block,
eight dithered blocks, one correlation pass, one solve and one retune. There
is one tuner on the chip, in IHP SG13G2.

The design is one flat level, ``lct_tuner``, of about 110,000 cells and twelve
SRAMs. It closes clk_core at 160 MHz together with the 2:1 and 4:1
clocks divided on the block. What is seen at the ports and registers is given in Ports and
registers, and the solver's arithmetic in the solver chapter.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Contents
   * - lct_clocks
     - clk_core
     - divide-by-2 and divide-by-4 flops, the four scan clock muxes, the
       forwarded tap clock, the phase counter and flags
   * - lct_resets
     - all
     - one reset synchronizer for each domain, the cross-reset
       synchronizers, scan bypass
   * - lct_capture
     - clk_core
     - ADC port registers, transmit period counter, the nine capture SRAMs
       and their writes, baseline energy, clip detection
   * - lct_corr
     - clk_core
     - read schedule, read flops, difference stage, LANES lanes
       (lct_corr_lane), 44 accumulators
   * - lct_solver
     - clk_div2
     - scaling, damping, complex Cholesky factorization, forward and back
       substitution, reciprocal square root (lct_rsqrt)
   * - lct_history
     - clk_div2
     - three 512x64 SRAMs used as one 512x192 store of 32 records
   * - lct_seq
     - clk_div4
     - loop control, tap words and port registers, dither, slew, settling
   * - lct_regs
     - pclk, clk_core
     - APB bank, interrupt, the core side of the crossings with pclk

Library cells are used only inside wrappers: lct_sram_256x48 and
lct_sram_512x64 (RM_IHPSG13_1P_256x48_c2_bm_bist and
RM_IHPSG13_1P_512x64_c2_bm_bist, BIST pins tied off, A_DLY tied high),
lct_clock_gate (sg13g2_slgcp_1), lct_clock_mux (sg13g2_mux2_2), lct_sync
(two flops) and lct_reset_sync. Each module is in a file of its name, and all are named
with the prefix ``lct_``.

Sizing parameter
~~~~~~~~~~~~~~~~

LANES is the number of complex multiply-accumulate lanes. The first synthesis
at 16 lanes gave 143,668 cells, of which the correlation array took 101,918
(about 4,600 a lane and 28,000 fixed), so LANES is 8, the allowed value that
comes nearest to 110,000 placed cells: 106,345 cells after synthesis and
127,574 placed instances without fill after the tree and repair (runs 001, 002
and 012). At 10 lanes synthesis alone would give about 116,000 cells.

Each accumulator takes its addend through a fixed mux over the
LANES / gcd(44, LANES) lanes that can carry its entry. Keeping that mux at
five inputs or fewer leaves 8, 10, 11, 12, 16 and 20 in the range from 8 to
20 (2, 5, 1, 3, 4 and 5 inputs). The other values need 7 to 19 inputs, and
at 17 lanes the 44 accumulators' muxes alone add about 15,000 cells. lct_corr
stops elaboration for any other value.


Data flow and pipeline
----------------------

Capture
~~~~~~~

The ADC port registers are placed at the west pins. Block 0 is the baseline
and block 1 + k has tap k dithered (k = 0 to 7), each in a separate 256x48
macro. A block is 512 samples packed two to a word. Sample n is written into
word n/2, in bits [23:0] when n is even and [47:24] when odd, alone through
the macro's bit mask. A sample therefore reaches its write on the third
clk_core edge after the port (input register, write register in the macro's
channel, SRAM write), against the requirement of four. The macro has no
minimum cycle, so a write in each cycle is allowed.

While the baseline is written, Σ(I² + Q²) is summed into 33 bits for
damping control (512 x 2 x 2048² = 2³²). A sample with I or Q at -2048 or
+2047 sets the block's clip flag.

Repeating transmit signal
~~~~~~~~~~~~~~~~~~~~~~~~~

J_k[n] = d_k[n] - b[n] isolates tap k only when sample n sees the same
transmit signal in block 0 and in block 1 + k. The transmit signal must
repeat with the period set in TX_PERIOD (at least 512 clk_core cycles), and
a free-running counter in lct_capture counts that period from the core's
reset release. Each block starts at a period boundary, so all nine blocks
see the signal at the same phase however long the taps take to slew and
settle. A block in which adc_valid is low in any of its 512 cycles is
abandoned and captured again from the next period boundary, because a gap
would shift n against the signal. A capture can thus wait up to one period,
and an iteration takes at least nine periods of capture.

Correlation pass
~~~~~~~~~~~~~~~~

The 44 entries are the 36 upper entries of JᴴJ and the 8 of Jᴴr, with
r[n] = b[n]. Differences are 13-bit complex, products 27 bits and the
accumulators 36 bits, which cannot overflow over 512 samples. The eight
diagonal entries are real and keep only a real accumulator.

Task t = 44n + e (sample n, entry e) is issued in cycle ⌊t / LANES⌋ on lane
t mod LANES. A pass thus issues for ⌈22,528 / LANES⌉ cycles, and each lane
does one complex multiply each cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - LANES
     - 8
     - 10
     - 11
     - 12
     - 16
     - 20
   * - issue cycles of a pass
     - 2,816
     - 2,253
     - 2,048
     - 1,878
     - 1,408
     - 1,127
   * - inputs of an accumulator mux
     - 2
     - 5
     - 1
     - 3
     - 4
     - 5

Consecutive tasks of one entry are 44 apart, so an accumulator takes at most
one addend a cycle, and each accumulate is a one-cycle loop. In the cycles
where a task group straddles two words the lanes need both, so the sample
stage holds two words of each block. The lane pipeline is operand select,
two multiply stages, product sum and accumulate. With the read, the bus and
the difference stage this adds about 9 cycles of fill to a pass. The count
in PASS_CYCLES runs from the first SRAM read to the last accumulator update,
which is 2,816 plus a fill of 12 at 8 lanes (2,828).

Read path
~~~~~~~~~

A word holds 88 tasks, so each capture macro is read at most once every
four cycles at any allowed LANES (every 5.5 cycles at 16 lanes, 4.4 at 20).
DOUT is sampled by read flops in the macro's pin channel on the second
clk_core edge after the read. This two-cycle path is the design's one
multicycle. The reason is the macro's clock-to-output of 5.26 ns at the slow
corner, 84% of the 6.25 ns period, which leaves no time for the channel
route. The path is safe because the schedule never reads a macro again
within three cycles and DOUT holds until the next access. A testbench
assertion checks the spacing, and nothing else reads a capture macro during
a pass. The 432-bit read bus then takes one pipeline stage to the
difference stage at the centre of the lane array.

Solver
~~~~~~

At the end of a pass the 44 results stay in the accumulators. The solver
loads them one entry a clk_div2 cycle through a registered mux on the
clk_core side. Each tap k gets a power-of-two scale 2^-s_k from its
diagonal. Entry (i, j) is shifted by s_i + s_j and Jᴴr_i by s_i, which puts
the scaled diagonals within a factor of four of each other with guard bits
above them for 1 + λ_max.

The scaled Jᴴr can still exceed 24 bits when the residual is large against
the dither. For a residual of amplitude 1,024 and a dither effect of 32 the
diagonal is 2¹⁹ and Jᴴr 2²⁴, and after s = -1 Jᴴr is 2²⁵, past the 2²³
limit of a signed 24-bit word. All eight scaled Jᴴr entries are therefore
shifted by one common exponent taken from the largest, with headroom for
the substitutions. The exponent is stored in the record and undone when the
step is unscaled.

A tap whose diagonal is below MASK_THRESHOLD is masked. Its row and column
become those of the identity and its step is 0. The solver forms
A = S(JᴴJ)S + λI, factors A = LLᴴ column by column with one pipelined 24x24
complex multiply-accumulate and a reciprocal square root (table seed and
Newton steps), solves Ly = SJᴴr and Lᴴx = y and unscales x. The step is -x
in units of the dither, multiplied by DITHER and saturated to ±1023 tap LSBs.
A pivot that is not positive ends the solve with a flag and no retune.
Working storage is in flops. The word widths, the seed table and the record
layout are given in the solver chapter.

History, damping and rollback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is 16 rows of 192 bits across the three 512x64 macros, read and
written in parallel at address slot x 16 + row, with the slot counting
records modulo 32. It holds the scaled JᴴJ and Jᴴr with their scales and
common exponent, the step, the tap words, the attenuator step, the baseline
energy, λ and the iteration number.

The baseline after a retune judges the step. If its energy is above the
accepted energy at the same attenuator step, the step is rejected. The
sequencer restores the accepted tap words, λ is raised and the solver solves
again from the accepted record without a new measurement. An accepted
baseline lowers λ. λ is raised to min(max(4λ, λ_min), λ_max) and lowered to
max(λ/2, λ_min). When more rejections follow in a row than RETRY_LIMIT
allows, the loop stops at the accepted taps. The first baseline of a run has
nothing to be judged against and is accepted.

Clipping and the attenuator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Energies are comparable only at one attenuator step, and blocks taken at
different steps do not form a valid Jacobian. A clipped block therefore
abandons its iteration: no pass, no record and no retune. The attenuator
step (adc_atten) rises by one only between iterations and saturates at 7, a
clip at 7 stops the loop, and the next baseline at the new step becomes the
accepted energy without being judged.

A clipped baseline right after a retune is the exception. Such a baseline
is the result of a bad step, and raising the attenuator there would let the
next baseline accept the bad taps unjudged. It is treated as a rejected step
(accepted taps restored, λ raised, re-solve from the record) and the
attenuator is left alone. The attenuator is raised only when the accepted
taps, or the dithers around them, clip.

Retune
~~~~~~

The sequencer moves each tap word toward its target by at most the slew
limit per clk_div4 cycle, waits the settling count and then asks for the
next capture. tap_load is high in each clk_div4 cycle whose tap_word the
taps must latch. Targets and dithered words are saturated to the 10-bit
range.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 10

   * - Clock
     - Source
     - Period
     - Mode
   * - clk_core
     - port clk_core, through its scan mux
     - 6.25 ns
     - func
   * - clk_div2
     - divide-by-2 flop on clk_core, through its scan mux
     - 12.5 ns
     - func
   * - clk_div4
     - divide-by-4 flop on clk_core, through its scan mux
     - 25 ns
     - func
   * - tap_clk
     - clk_div4 forwarded to port tap_clk
     - 25 ns
     - func
   * - pclk
     - port pclk, through its scan mux, asynchronous
     - 20 ns
     - func
   * - scan_clk
     - port scan_clk
     - 40 ns
     - shift

The solver and the history run on clk_div2 because the 512x64 macros cannot
reach 160 MHz (6.42 ns read at the slow corner). The sequencer runs on
clk_div4, the fastest rate at which the tap DACs latch. Paths among clk_core,
clk_div2 and clk_div4 are timed as synchronous, with no clock groups, false
paths or multicycles between them. Each transfer between them is a
register-to-register hop placed next to one of its ends, and the long haul
between the east and west sides stays inside one clock and is pipelined.

Phase rule
~~~~~~~~~~

The divider flops are reset with clk_core's reset and toggle as
div2 <= ~div2 and div4 <= div4 ^ ~div2, so clk_div4 rises only with
clk_div2. The flag div2_last, an ordinary clk_core flop released by the same
reset, toggles in every cycle and is high in the last clk_core cycle of each
clk_div2 period. An assertion checks in each cycle that it stays the inverse
of the clk_div2 flop and that clk_div4 rises only with clk_div2.

A clk_core register that is read by clk_div2 or clk_div4 logic loads a new
value only in a cycle where div2_last is low. Its output then changes on a
clk_core edge that is not a divided rising edge and holds through the last
clk_core cycle of the divided period. This is needed because the divided
clocks come from flops on clk_core, so in a zero-delay simulation they rise
after clk_core's flops have updated, and a value changed on a divided edge
would be taken one clk_core cycle early. In silicon it is the ordinary
6.25 ns path with a hold check at the shared edge. Registers in the divided
domains that clk_core reads, and paths between clk_div2 and clk_div4, need no
rule. Events between the domains are four-phase level handshakes, with the
request held until acknowledged, so no pulse is lost or repeated. Each unit
checks its transfers against the rule with assertions.

Clock structure
~~~~~~~~~~~~~~~

The clock pins enter at the middle of the south edge. The divider flops and
the four scan clock muxes are placed together at the clock root just north of
the pins, and clk_core gets a root delay matching the divider's
clock-to-output, so the three synchronous trees start level. The divider
flops are clocked about 2 ns ahead of the leaves. Flags decoded from them
would carry that skew into each crossing and fail hold by about 1.2 ns, so
they drive only the clock muxes and their toggle logic, and the phase
flags come from the leaf counter.

Each divider output stays inside the root row. Besides its mux and toggle
logic it drives one scan input, because both dividers sit in a clk_core
chain. The delay cell that links div4_q to the next flop of that chain is
placed at the end of the root row, so the long run to that flop hangs on the
delay cell and not on the divider. Left to the placer, it stood beside the
far flop, about 1.46 mm away, and put 250 fF of wire on div4_q. Repair then
added a buffer for the capacitance and an inverter pair in front of the mux
(run 017). The loads up to each mux, with the capacitance of the final
layout at the slow corner, are:

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Net
     - Pins
     - Pins (fF)
     - Wire (fF)
     - Total (fF)
   * - div2_q
     - mux A0, toggle inverter, div4 toggle XNOR, scan input of the div4 flop
     - 11.6 to 15.1
     - 8.6
     - 20 to 24
   * - div4_q
     - mux A0, div4 toggle XNOR, scan link delay cell
     - 7.9 to 9.9
     - 7.8
     - 16 to 18

Each mux (sg13g2_mux2_2) then drives the first trim buffer of its tree, a
few femtofarads. The dividers are clocked from the clk_core mux with an edge
of about 0.075 ns at the slow corner. At 20 fF the two sizes of the scan flop
give:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - Divider cell
     - Clock to Q, slow (ns)
     - Q edge, slow (ns)
     - Delay per fF, slow (ps)
     - Clock to Q, fast (ns)
     - Area (um²)
   * - sg13g2_sdfrbpq_1
     - 0.41
     - 0.15
     - 5.0
     - 0.17
     - 63.5
   * - sg13g2_sdfrbpq_2
     - 0.40
     - 0.11
     - 3.1
     - 0.17
     - 72.6

The dividers use sg13g2_sdfrbpq_2 (``CLOCK_DIVIDER_CELL``), set by the
placement script. Both cells have the same clock-to-output at this load, so
the root delay that clk_core needs to match it does not change. The
stronger cell gives the mux an edge about 40 ps sharper, which takes about
20 ps off the mux, and its delay moves by about a third less for each
femtofarad of wire in the root row. Both cells are far from their
capacitance limits (300 and 600 fF) once the scan link starts at the root
row, so the choice is made for the edge and not for the limit.

The scan clock muxes, the divider flops with their output nets, and the nets
at the clock gates' clock pins are marked dont_touch from placement on, so
that no repair or resizing step buffers or resizes them. The gate cells are
left free, because their test enables sit on scan_en, which port buffering
passes by under case analysis, and repair has to put those pins behind its
buffers (with the gates marked, a first run left 12 test-enable pins up to
0.06 ns over their slew limit). The divider
nets are data to the timer, because the divided clocks are defined at the
mux outputs, and repair would otherwise treat them as long signal nets. The
mark is lifted while the tree is built and the root trimmed, because both
rewire the divider and gate clock pins.

Clock gates (lct_clock_gate) are placed on each of the 11 accumulator groups, each lane group,
the correlator's result, pass count, task and read address registers, the
capture energy and sample index, the solver and its request registers, the
history store, the sequencer's tap, base, accepted and result registers, and
the register bank's configuration, status, read data, shadow, command and
diagnostic registers, with scan_en as their test enable. Trunks and the
upper tree levels route on Metal4 and Metal5 at double width and spacing.
After the tree is built a script measures each tree's latency at both
corners and trims the root delays until the mean arrivals of the three
synchronous trees lie within 0.1 ns, which keeps the arrival difference at
exchanging flops well inside 0.6 ns. The pclk tree is trimmed up to them as
well, because in shift mode scan_clk reaches the APB registers through it,
and the APB words and handshakes cross into the core there. In shift the
divided trees take scan_clk at their muxes without the divider flops, so
buffers on the muxes' scan inputs match them to the clk_core tree. The
buffer that the tree builder puts between the clk_core pin and its mux is
taken out, since the mux stands beside the pin. The latency budget is
derived under Floorplan.

Each SRAM clock pin hangs on a branch of its own. The branch starts beside
a tree buffer of the 8 or 16 size and has an sg13g2_buf_8 about every
300 um. The script picks the tree net, and one or two more buffers where
needed, so that the pin is reached at its clock's mean register arrival at
the slow corner. It times each branch and builds it again from a corrected
aim up to twice. The branches run on every clock edge, because the memories
have no clock gate, and the 8 size takes 0.4 mW less than the 16 size.

Memory clocks and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories have no clock gate. Each capture macro's A_CLK is clk_core and
each history macro's A_CLK is clk_div2, so every rising edge at a history
macro's clock pin falls on a rising edge of clk_div2, never on a falling one.
A macro is written and read on the rising edge of its clock at which A_MEN is
high, and nothing happens on the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Macros
     - A_CLK
     - Write, read and the taking of the read word
   * - u_capture.u_block_0 to u_block_8, 256x48
     - clk_core
     - written on the third rising edge after the sample's port edge, read on
       the rising edge that ends a cycle in which the pass schedule or a
       diagnostic read selects the macro, word taken on the second rising
       edge after the read
   * - u_history.u_store_0 to u_store_2, 512x64
     - clk_div2
     - written and read on the rising edge that ends a clk_div2 cycle in
       which the solver or a diagnostic read issues an access, word taken on
       the next rising edge of clk_div2

The flops that are loaded only now and then take their clock through a gate
(lct_clock_gate), and all other flops take it directly. A gate passes a
rising edge of its clock when its enable is high just before that edge, or
when scan_en is high. In functional mode scan_en is low, so each gated clock
pulses only in the cycles below.

.. list-table::
   :header-rows: 1
   :widths: 30 11 20 39

   * - Gate
     - Clock
     - Enable
     - Pulses
   * - u_capture.g_pair[p].u_gate (p = 0 to 4)
     - clk_core
     - pair_hit[p]
     - once for each sample taken into block 2p or 2p + 1, on the edge
       that loads the pair's write registers
   * - u_capture.u_diag_gate
     - clk_core
     - diag_step == 3
     - once for each diagnostic read of a capture macro, on the second edge
       after the read
   * - u_corr.g_block[b].u_read_gate (b = 0 to 8)
     - clk_core
     - read_delay[1]
     - during a pass, on the second edge after each read of the nine macros,
       so at most once in any four cycles
   * - u_corr.g_block[b].u_bus_gate
     - clk_core
     - bus_load
     - when the bus stage takes the next words, in the priming step 3 and on
       every second shift of the window
   * - u_corr.u_window_gate
     - clk_core
     - shift
     - in the priming steps 6 and 7, and in each issue cycle whose task group
       passes the last entry
   * - u_corr.g_lane[l].u_lane.u_gate
     - clk_core
     - busy
     - in every cycle of a pass, from its start to the last accumulator
       update
   * - u_corr.g_accumulate[g].u_accumulate_gate (g = 0 to 10)
     - clk_core
     - busy and (priming or an accumulate phase of group g)
     - in the eight priming cycles and in the cycles in which a lane holds
       an entry of group g, 520 times a pass (see Accumulator gates)
   * - u_solver.u_work_gate
     - clk_div2
     - state != IDLE
     - in every clk_div2 cycle of a solve
   * - u_history.u_data_gate
     - clk_div2
     - pending_read
     - on the clk_div2 edge after each history read
   * - u_capture.u_index_gate
     - clk_core
     - begin_attempt or taken
     - at the start of each capture attempt and once for each sample taken
   * - u_capture.u_energy_gate
     - clk_core
     - begin_attempt or square_valid, or rst_core_n low
     - at the start of each capture attempt, on the edge after each sample
       taken into block 0, and during reset
   * - u_corr.u_cycles_gate
     - clk_core
     - start or busy, or rst_core_n low
     - on the edge that starts a pass and in every cycle of the pass, and
       during reset
   * - u_corr.u_task_gate
     - clk_core
     - start or task_valid
     - on the edge that starts a pass and in each cycle of the task counter,
       one cycle ahead of each issue
   * - u_corr.u_address_gate
     - clk_core
     - read_next
     - on the edge that starts a pass, in the priming step 3 and on every
       second shift of the window until the last word is read
   * - u_corr.u_result_gate
     - clk_core
     - not div2_last, or rst_core_n low
     - on every clk_core edge that is not a clk_div2 edge, and during reset
   * - u_solver.u_request_gate
     - clk_div2
     - request_load, or rst_div2_n low
     - on the clk_div2 edge that starts a solve, and during reset
   * - u_seq.u_result_gate
     - clk_div4
     - result_load, or rst_div4_n low
     - once for each capture, on the edge that takes its acknowledge, and
       during reset
   * - u_seq.u_base_gate
     - clk_div4
     - base_load, or rst_div4_n low
     - at a START or SINGLE command, at each rejected step (a clipped
       baseline after a retune, or a baseline energy above the accepted
       one) and at each solve without a pivot failure, and during reset
   * - u_seq.u_accept_gate
     - clk_div4
     - accept_load, or rst_div4_n low
     - at a START or SINGLE command and at each accepted baseline, and
       during reset
   * - u_seq.u_tap_gate
     - clk_div4
     - tap_change, or rst_div4_n low
     - in each clk_div4 cycle in which tap_word changes, and during reset
   * - u_regs.u_apb.u_config_gate
     - pclk
     - config_write, or rst_apb_n low
     - at the end of each accepted configuration write, and during reset
   * - u_regs.u_apb.u_status_gate
     - pclk
     - status_capture or core_reset_apb, or rst_apb_n low
     - when the status copy takes a snapshot, in every cycle in which
       core_reset_apb is high, and during reset
   * - u_regs.u_apb.u_response_gate
     - pclk
     - response_load, or rst_apb_n low
     - on the edge that sets pready with the read data, on the edge after
       it, which clears prdata, and during reset
   * - u_regs.u_core.u_command_gate
     - clk_core
     - command_load, or rst_core_n low
     - once for each command, on the edge that raises command_req, and
       during reset
   * - u_regs.u_core.u_shadow_gate
     - clk_core
     - shadow_load, or rst_core_n low
     - on the edge that raises command_req for a START or SINGLE, and during
       reset
   * - u_regs.u_core.u_status_gate
     - clk_core
     - status_load
     - on the edge that raises status_req_core, and in every cycle of a
       core reset in which apb_reset_core is low
   * - u_regs.u_core.u_diag_request_gate
     - clk_core
     - diag_load, or rst_core_n low
     - once for each diagnostic read, on the edge that raises diag_req, and
       during reset
   * - u_regs.u_core.u_diag_reply_gate
     - clk_core
     - reply_load
     - once for each diagnostic read, on the edge that drops diag_req and
       takes the read word

Accumulator gates
~~~~~~~~~~~~~~~~~

At the built LANES of 8, GROUP = gcd(44, 8) = 4 and a pass has 11 accumulate
phases. In issue cycle c the lanes take the group of tasks whose base is
8c mod 44, so the bases run 0, 8, 16, 24, 32, 40, 4, 12, 20, 28, 36 and
repeat. Phase p is the cycle, five cycles after issue, in which the sums of
the task group with base 4p are updated (accumulate_phase[p] high). The 2,816
issue cycles hold each phase exactly 256 times, and the last issue cycle
(base 36) fills all eight lanes with entries 36 to 43, so at 8 lanes no lane
is left idle in it.

Entry e is fed by lanes e mod 4 and e mod 4 + 4. Lane l holds entry e in the
phase ⌊((e − l) mod 44) / 4⌋, which is ⌊e / 4⌋ for the first lane and
⌊e / 4⌋ − 1 (mod 11) for the second. Outside these two phases the entry's
addend is zero and its sums load their own value. The four entries with one
value of ⌊e / 4⌋ therefore share a gate, whose enable covers both phases and
the priming cycles that clear the sums. The enable is ANDed with busy, so it
can open only where the gate it replaces was open.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 12 32

   * - Gate g
     - Entries
     - Real-only (diagonal) entries
     - Flops
     - Phases with a non-zero addend
   * - 0
     - 0 to 3
     - 0
     - 252
     - 0, 10
   * - 1
     - 4 to 7
     -
     - 288
     - 1, 0
   * - 2
     - 8 to 11
     - 8
     - 252
     - 2, 1
   * - 3
     - 12 to 15
     - 15
     - 252
     - 3, 2
   * - 4
     - 16 to 19
     -
     - 288
     - 4, 3
   * - 5
     - 20 to 23
     - 21
     - 252
     - 5, 4
   * - 6
     - 24 to 27
     - 26
     - 252
     - 6, 5
   * - 7
     - 28 to 31
     - 30
     - 252
     - 7, 6
   * - 8
     - 32 to 35
     - 33, 35
     - 216
     - 8, 7
   * - 9
     - 36 to 39
     -
     - 288
     - 9, 8
   * - 10
     - 40 to 43
     -
     - 288
     - 10, 9

A complex entry has 72 flops and a diagonal one 36, so the gates hold the
2,880 accumulator flops. Each gate passes 8 priming edges and 2 × 256 phase
edges, 520 in a pass, against one edge in every busy cycle for the single
gate of release 1.4. The unit testbench of lct_corr counts the edges of each
gate over a pass at LANES 8 and compares them with 520.

A grouping by phase is not local. The entries of one phase are fed by all
eight lanes, and the flops of one gate sit beside four lane pairs. Each gate
is placed at the centre of its flops after global placement, on the clk_core
tree, and the tree builder gives each gate a subtree of its own. The enable
comes from the 11 accumulate_phase registers, priming and busy through one
AND-OR stage, so the path has most of the 6.25 ns cycle less the gate's
clock lead over its flops.

Assertions bound to every instance of the two macro models and of the gate
cell check these statements. At each macro A_CLK must rise only with
clk_core and, at the history macros, an even number of clk_core cycles after
a rising edge of tap_clk, which rises only with clk_div2. At each gate the
test enable must be low while scan_en is low. A pulse of a capture read or
diagnostic gate must come two clk_core edges after a capture macro read and
at least four cycles after that gate's previous pulse, and a pulse of the
history data gate one clk_div2 period after a history read. Because they
reach into the design, these assertions run in the project's own testbench
runs and not in the sign-off bench, whose mutants therefore cannot meet them.


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - scan_mode = 0, scan_en = 0
     - clk_core, clk_div2, clk_div4, tap_clk, pclk
   * - shift
     - scan_mode = 1, scan_en = 1
     - scan_clk drives every domain through the muxes

scan_mode is static and is changed only with all clocks stopped, so the clock
muxes are plain muxes. The glitch-free clock switch of the reference
(Glitch-Free Clock Multiplexer with Handshake Feedback) is not used, because
it needs the outgoing clock running to release and adds unscannable flops to
the clock path. All flops are scan flops in one of 16 chains, each inside
one clock domain, balanced by flop count, and none ending on a
synchronizer's first stage. Within a chain the flops behind one clock gate
stay together, gate after gate in the order in which the chain's serpentine
meets them, and each gate's flops in serpentine order. A link between two
gated subtrees is timed in shift across branches that split above both
gates, where the derate acts on both, and needs hold cells there. On the
first placement of release 1.5 this ordering takes the links between
different gates from 3,511 to 185, and the chains' length from 281 to 464 mm
(estimated from the cell positions). In scan_mode the reset synchronizers pass the
reset pins through. Shift runs at 25 MHz. With scan_mode high and scan_en
low, every domain runs on scan_clk and each flop takes its functional input,
which is the capture cycle of a scan test. This is not a functional mode, and
only tap_clk following scan_clk is specified in it.


Resets
------

rst_n resets the three core domains and the dividers, and presetn the APB
domain. Assertion is asynchronous and release is synchronized in each
domain. clk_div2 and clk_div4 leave reset only after the dividers run. Each
side sees the other's reset through a two-flop synchronizer, and either reset
returns each handshake to idle, so a reset of one side makes no event on the
other. With rst_n alone the APB bank keeps its configuration and
refuses commands and diagnostic reads. With presetn alone the loop finishes
its iteration and stops with the taps held. What each reset does at the
ports and each reset's minimum length, derived from the synchronizer depths
and the slowest clocks involved, are given in Ports and registers, section
Resets.


Crossings with pclk
-------------------

Configuration is held in pclk registers. Each START or SINGLE command
carries a copy of it to clk_core shadows in the same request and acknowledge
handshake, so the core cannot run on a copy older than its command, even
after a reset of either side. Commands and status cross as four-phase
handshakes. The APB side marks the loop busy on the START or SINGLE write
itself, so a configuration write in the next access is already refused.

The shadow gate's enable reads command_code_apb, a pclk word, so this
crossing ends at a clock gate's enable rather than at a register. The APB
side loads the word only on the edge that raises command_req, and only when
command_req and the synchronized acknowledge are both low. The core reads the
word only in COMMAND_LOAD with the synchronized request high, which is at
least two clk_core edges after the word was loaded, and leaves COMMAND_LOAD on
that edge. The word cannot change again until the core's acknowledge has
risen, the request has fallen and the acknowledge has fallen once more, so it
is steady in every cycle in which the gate's latch samples it. presetn drops
the request at once, but the core still sees it for up to three clk_core
edges, and a diagnostic read already in DIAG_LOAD loads its address two
edges later. The bank therefore clears the command, configuration and
diagnostic words only on the third or fourth pclk edge of presetn, after two
flops of its own have seen the reset, which is more than 40 ns after the
assertion against 31.25 ns. A command that presetn meets is taken whole or
not at all. After presetn the bank refuses commands and diagnostic reads
until the core's first status report shows whether the loop is still
running.

Diagnostic reads of the capture and history memories are a handshake with
pready low until the data is held. They are allowed only while the loop is
stopped, because a read one cycle after a pass read would change DOUT before
the two-cycle read flop samples it. An rst_n assertion ends a read in flight
with pslverr. pready resets low and all APB outputs come from flops,
because 20 - 9 - 9 ns leaves no time for a path from an input.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle about 1.4:1, longer east to west, at 62% starting
utilization.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - nine capture macros, 596.48 x 118.78 um
     - 0.638 mm²
   * - three history macros, 784.48 x 191.34 um
     - 0.450 mm²
   * - 110,000 cells at about 14.5 um² (estimate)
     - 1.595 mm²
   * - total
     - 2.683 mm²
   * - core at 62%
     - 4.33 mm²

At 1.4:1 the core is about 2,470 x 1,750 um. A margin of 20 um on each side
for the pins and the edge of the grid gives an outline near 2,510 x 1,790 um
(4.49 mm²). These figures rest on the estimated cell count and area. The
outline is set from the first synthesis's measured cell area and frozen at
RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height
     - Source
   * - estimate
     - 2,510 x 1,790 um
     - cell count estimate
   * - frozen
     - 2,517.12 x 1,806.84 um
     - measured cell area, RTL freeze at commit 85a49fa

The frozen outline comes from the synthesized netlist at LANES = 8. Its
standard cells with their scan twins, without buffers and ties, take
1,672,855 um², and the twelve macros 1,087,956 um², together 2,760,811 um².
At 62% that needs a core of 4,452,921 um², which at 1.4:1 is 2,496.8 x
1,783.4 um. Rounded up to the 0.48 um site and the 3.78 um row, the core is
2,496.96 x 1,784.16 um (4.455 mm², 472 rows), which starts at 62.0%. A margin
of 21 sites and 3 rows on each side gives the die of 2,517.12 x 1,806.84 um,
or 4,548,033 um² (die_area_um2). The flow takes the core from
``FROZEN_CORE_WIDTH`` and ``FROZEN_CORE_HEIGHT`` from now on, and sign-off
holds the die to it as a goal.

Placement from west to east
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer finds the arrangement below from the data flow alone. The first
placement, which orders the scan chains and from which the timed placement
starts, runs with the flops behind clock gates taken off their gated clock
nets. Such a net ties hundreds of flops together until the tree replaces it.
With these nets in the wire length, the accumulator gates of release 1.5
turned the arrangement round (solver under the history column, accumulators
in the south-east corner, lanes to the south), and every clock tree came out
a level deeper.

1. A standard-cell strip along the west edge holds the ADC pins, the port
   registers and the capture control.
2. The nine capture macros stand in one column east of the strip.
3. The lane array fills the centre, with the difference stage at mid-height
   and the clock root south of it.
4. The solver is in the south-east, with the three history macros in a
   column against the north edge above it.
5. The sequencer is east of the solver and no further east than it must be.
   The tap port registers stay with it, and tap_word crosses to the east pins
   as plain data with a buffer at each port.
6. The APB bank, the scan pins and the clock pins are on the south edge
   below the lane array.

Capture macro column
~~~~~~~~~~~~~~~~~~~~

The macros are placed in facing pairs, an unmirrored macro (R0, pins down)
above a mirrored one (MX, pins up), so that both face one pin channel. The
channel is 90 um wide with a 10 um halo on the pin side of each macro. It
holds both macros' read flops and one write register set shared by the pair,
because only one block is written at a time. Its cells are 96 read flops,
about 118 write flops, about 200 hold delay cells and tie cells, about
19,600 um², against 70 x 596 = 41,800 um² between the halos. The hold cells
are needed because the macros' data and mask hold time is about 1.08 ns at
the slow corner (0.42 ns fast), and about 2,000 of them are budgeted for the
capture and history macros together (estimate).

Pairs stand back to back, and the ninth macro has a separate channel. The
column height is 4 x (2 x 118.78 + 90) + (118.78 + 90) + 4 x 10 um of
spacing between backs, which is about 1,560 um of the 1,750 um core. Macros
are R0 or MX only, because their supply pins run upright on Metal4.

History column
~~~~~~~~~~~~~~

The three history macros are placed in a column against the north edge,
above the solver, in R0 with their pins facing south and a channel below
each. Their read is 6.42 ns at the slow corner against the 12.5 ns clk_div2
period, which leaves the channel route and the solver's input register room
in the same cycle.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Pins
   * - west
     - adc_data, adc_valid, adc_capture, adc_atten
     - 29
   * - east
     - tap_word, tap_load, tap_clk
     - 162
   * - south
     - clk_core, rst_n, APB with pclk, presetn and irq, scan ports
     - 121

The clock pins are at the middle of the south edge, the point of any edge
nearest to all sinks. The far corners are about 3.05 mm away, against
3.4 mm from the middle of the west edge.

Power grid
~~~~~~~~~~

The grid has Metal1 rails under the cells, TopMetal1 straps running upright
and joined down to the rails, and Metal5 straps running flat that cross the
macros' Metal4 supply pins. Signals route on Metal1 to Metal5. The block's
supply pins are on TopMetal1, where the chip's TopMetal2 straps cross them,
and TopMetal2 belongs to the chip. The static IR drop limit is 2% per rail.
The drops of the chip's TopMetal2 grid and of the block's grid add, so the
limit is shared between the levels. The block's share is measured with the
supply fed at the TopMetal2 crossings, not along whole straps.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The insertion delay limit is 3.0 ns on each synchronous clock. The longest
chain at the slow corner is about 1.3 ns of cells in series (divider, mux,
gate and last buffer) and 1.0 ns of trunk wire over about 3.05 mm on the
doubled Metal4 and Metal5 trunks, which leaves about 0.7 ns for branching and
trim (estimate). From the west edge the same chain needed 2.93 ns before any
branching, which is why the pins are on the south edge.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Interface
     - Budget
     - Consequence
   * - ADC input
     - 6.25 - 4.1 = 2.15 ns, less 0.19 ns uncertainty and derate
     - input register at the pin, clock at the mean arrival
   * - ADC outputs
     - 6.25 - 4.1 = 2.15 ns, same deductions
     - output registers at the pins
   * - tap bus
     - 25 - 10 = 15 ns, less 0.75 ns uncertainty and derate
     - plain data from the sequencer, about 13 ns for the route
   * - APB
     - 20 - 9 - 9 = 2 ns input to output
     - all outputs from flops, 11 ns each way

The port budgets count from the clock at the port registers' mean arrival,
and the ADC's flops see a tree that matches the block's insertion delay.

ADC clock window
^^^^^^^^^^^^^^^^

The chip balances the ADC's clock tree to the block's mean register arrival,
which the hand-off constraints name clk_core_external. The window is how far
the ADC's clock may arrive early or late against it with both budgets met. A
late clock takes its lateness from the input setup slack at the slow corner
and the output hold slack at the fast corner, and an early one from the
input hold and the output setup slack. The floor is 0.272 ns on each side at
both corners, which release 1.3 reached.

For an input, the setup slack at the slow corner and the hold slack at the
fast corner are::

    A = (T - O) - u_s - s_s - t_su - D_s
    B =         - u_h - s_f - t_h  + D_f

T - O is the 2.15 ns between the period and the budget, and u_s and u_h the
setup and hold uncertainty (0.24 ns together). s is the spread between the
virtual clock's late and early latency, which the 5% derate sets, less the
port register's own offset from the mean. t_su and t_h are the register's
setup and hold time, and D the delay between pin and register at each
corner. For an output the register's clock-to-output takes the place of t_su
and t_h. Delay between pin and register moves slack from A to B. A cell that
adds d of hold at the fast corner costs about k·d of setup at the slow one,
so A + k·B stays the same however the port is padded, and the widest window
is where both sides are equal::

    W = (A + k·B) / (1 + k)

The terms for adc_valid on the layout of run 046, with no delay between pin
and register, are:

.. list-table::
   :header-rows: 1

   * - Term
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - period less budget
     - 2.150
     - 0
   * - uncertainty
     - -0.190
     - -0.050
   * - virtual clock, late against early
     - -0.297
     - -0.128
   * - port register against the mean
     - +0.053
     - +0.004
   * - register setup and hold time
     - -0.324
     - +0.091
   * - A and B
     - 1.392
     - -0.083

k is read from the ECO's own steps. Six cells on adc_data[8] cost 1.14 ns of
setup for 0.431 ns of hold (2.65, run 025). On adc_valid sg13g2_buf_1 cost
0.098 ns for 0.036 ns (2.72) and sg13g2_dlygate4sd1_1 0.708 ns for 0.254 ns
(2.79, run 033). In run 046 sg13g2_buf_1 took 2.6 to 2.7, the port delay cell
sg13g2_dlygate4sd3_1 2.68 and sg13g2_dlygate4sd1_1 2.95. With k from 2.65 to
2.8 the ceiling of adc_valid is 0.32 to 0.305 ns. Because A + k·B holds
through the padding, each port's ceiling can be read off its padded slacks.

.. list-table:: ceiling by port, k = 2.7
   :header-rows: 1

   * - Run
     - Ports
     - Register to pin (um)
     - Ceiling (ns)
   * - 033
     - adc_valid
     - 1,000
     - 0.26
   * - 046
     - adc_data, adc_valid
     - 11 to 254
     - 0.297 to 0.316
   * - 046
     - adc_capture
     - 411
     - 0.283
   * - 046
     - adc_atten
     - 1,567 to 1,756
     - 0.295 to 0.312

adc_capture sets the lowest ceiling because its register also drives the
capture control, 86 fF at the slow corner, and its clock-to-output of
0.596 ns slow against 0.210 ns fast is a delay at a ratio of 2.85. A wider
window can come only from the terms above. The derate on the virtual clock
alone takes 0.425 ns, and its change would be a change of the requirement. A
register stage at the pins does not widen the window, because the first
register keeps the port's 2.15 ns and its derate. It also loses the pin
wire (run 034: 0.208 and 0.215 ns in the flow's view, with 0.2 ns more
insertion delay).

Wire between pin and register gives hold at a lower ratio than a cell, but
only through its own delay. That follows the extracted capacitance (1.12
against 0.88) and the derate, not the supply and temperature of the cells:
the 1.55 mm net from adc_atten[1]'s register took 0.056 ns at the slow
corner against 0.043 ns at the fast one (1.32, run 046). The delay of its
driver into the wire's capacitance, and of the next cell on the slow edge,
are cell delays at ratios above k. A delay element of ratio r that adds d_f
at the fast corner raises W by d_f·(k - r)/(1 + k). The wire's own delay,
about 18 ps·L² at the fast corner for L mm, raises the ceiling by about
6.6·L² ps, and its driver's, about 27 ps·L for a sg13g2_buf_8 at 3.07,
lowers it by about 2.7·L ps. A weaker driver loses more: with 300 um of wire
on its own output, adc_atten[1]'s register took 0.655 ns slow against
0.208 ns fast (3.15), and its pin buffer 0.313 against 0.082 ns on the slow
edge (3.8). Wire widens the window only beyond about 0.4 mm, by 4 ps at 1 mm
and 11 ps at 1.5 mm. Every input bit toggles with the ADC data, and each
millimetre of its wire (about 105 fF) takes about 6 uW at the typical corner
for data that changes every other cycle, 0.15 mW for the 25 input bits.

The clock tree sets a term as well. The virtual clock's spread is about 10%
of the mean latency at each corner, so each 0.1 ns of insertion delay at the
slow corner takes about 5 ps off the ceiling. Port registers held 40 um from
their pins, in the strip along the west edge, raised the mean clk_core
latency from 2.379 to 2.559 ns at the slow corner, as in run 034, and the
delay cells that the ECO put beside them moved once routed in the crowded
strip (adc_data[21]: setup 0.301 ns before routing, 0.198 ns after).

The floorplan therefore holds no distance. A placement step that held each
port register 300 um of wire from its pin, in the pin channel facing the
pins, kept the tree of run 046 but made the outputs drive that wire from the
register or a buffer at ratios above k (ceilings 0.247 to 0.265 ns). Held
40 um from the pins, in the west strip, the registers raised the insertion
delay as in run 034 (clk_div2 3.148 ns at the slow corner in run 053).
Placement leaves the registers where their loads pull them, and the routed
ECO brings each port to its balance.

The ECO (``flow/adc_window.tcl``) reads each port in two scenes of the
hand-off constraints, written from the layout as the views are, whose
virtual clocks take the layout's own register arrival
(``flow/virtual_clocks.tcl``). It first gives each output port register the
2 size, because a register of the 1 size drives its wire with a slow edge
whose delay runs at a ratio above 3. It then adds one small delay cell at a
time, at the input register or in front of the output pin, until hold
reaches ``ADC_WINDOW``, and takes a cell out again when its measured cost
exceeds its gain, as on a long wire. The cells between each port and its
register, and the register itself, are then sized one at a time towards
the port's balance. After the ECO's cells are routed, the window is read
again on their extraction and corrected by sizes alone, which keep every
net, and the changed cells are routed once more. The first reading cannot
see the wires of its own cells, because a net that a new cell splits loses
its extracted wire in the timer, and routing moved single ports by up to
33 ps (adc_data[17], 0.291 ns of setup read before routing, 0.258 ns after,
run 056). ``ADC_WINDOW`` is 0.29 ns, the floor with 18 ps of margin.

On the 1.4 RTL the hand-off views give 0.282 ns early and 0.278 ns late
(run 058). The step of 1.3, with the output offsets of run 035, gave
0.160 ns early and 0.276 ns late on the same placement (run 051), because
adc_atten[1]'s register of the 1 size drove its pin wire and a buffer at the
pin cost twice its estimate. ``make -f tests/timing/timing.mk adc-window``
reads the four ADC paths at both corners on the views and fails below the
floor.

Spare cells
~~~~~~~~~~~

Spare gates and flops are placed for changes that alter only the metal
layers. At about 0.5% of the 127,424 cells placed in run 017 they come to
637, rounded to 64 groups of ten (640 cells). A group holds the cells that
such changes need most:

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Kind
     - Cell
     - Count
     - Inputs
   * - inverter
     - sg13g2_inv_1
     - 2
     - 2
   * - nand
     - sg13g2_nand2_1
     - 2
     - 4
   * - nor
     - sg13g2_nor2_1
     - 2
     - 4
   * - mux
     - sg13g2_mux2_1
     - 1
     - 3
   * - buffer
     - sg13g2_buf_2
     - 1
     - 1
   * - flop
     - sg13g2_dfrbpq_1
     - 2
     - 6

Every input is tied low through sg13g2_tielo cells, with at most eight pins
on a tie cell because of the kit's fanout limit, so a group has three tie
cells. The flops are held in reset with their clock low. They are never
clocked, no tree reaches them, and their output is defined in simulation.
Outputs are left open. A group with its tie cells takes 187 um², and the 64
groups take about 12,000 um², or 0.27% of the core.

The groups are shared out by unit in proportion to its registers, which
stand for its cells because the netlist is flat and only registers keep their
unit's name. Each unit gets at least four groups, so that a change in a small
unit finds spares within its own region.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 16 16

   * - Unit
     - Registers of
     - Registers
     - Groups
     - Cells
   * - adc
     - u_capture
     - 367
     - 4
     - 40
   * - lanes
     - u_corr
     - 7,435
     - 34
     - 340
   * - solver
     - u_solver, u_history
     - 3,362
     - 16
     - 160
   * - sequencer
     - u_seq
     - 723
     - 4
     - 40
   * - apb
     - u_regs
     - 1,310
     - 6
     - 60

A unit's registers are split into as many parts of equal count as it has
groups, each cut made across the longer side of the part, and a group is
placed on the middle register of each part. The groups thus follow the
density of each unit's own cells, in the ADC strip, the capture channels, the
lane array, the solver and history channels, the sequencer and the APB bank.
They are added after global placement, when the scan chains are already
stitched, and legalization places them. The gates, the tie cells and the tie
nets are marked dont_touch so that repair neither uses nor resizes them. The
flops are not, because a dont_touch flop stops the tree builder.

Spares are named spare_<unit>_<group>_<kind>_<index> (for example
spare_lanes_07_nand_1), and their tie cells spare_<unit>_<group>_tie_<index>
on nets spare_<unit>_<group>_low_<index>. The floorplan check counts them by
unit and kind, and fails when an input is not on a tie cell, an output has a
load, or a spare is in a scan chain or on a clock net.


Constraints
-----------

Each mode has one SDC file, arranged by clock and interface, which the flow
and sign-off both read. An exception starts or ends at the registers or pins
that its reason is about, so that any other path between the same clocks
stays timed and fails if it is new. Those that still cover whole groups of
ports give the reason in the table. The tables list every exception with
the number of endpoints that it covers on the final netlist (run 024),
counted over setup and hold paths by
``make -f tests/timing/timing.mk exceptions``. The generated clocks clk_div2
and clk_div4 are defined on the scan mux outputs, because the clock tree
builder stops at a clock on a divider flop's own output.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 34 10 56

   * - Exception
     - Endpoints
     - Reason
   * - scan_mode held at 0
     - none
     - The scan muxes select the functional clocks and the reset synchronizers
       drive the reset trees.
   * - scan_en held at 0
     - none
     - Every scan flop takes its D input.
   * - scan_in held at 0
     - none
     - scan_in reaches only scan data pins that scan_en deselects. It is
       timed in shift mode.
   * - false path to scan_out
     - 16
     - scan_out is read only in shift mode, where it is timed against
       scan_clk. The specification gives it no functional budget, so all 16
       ports are cut, not only the one at the end of the pclk chain.
   * - multicycle, setup 2, from the capture macros' A_CLK to the read flops
       (read_word_held, diag_data_capture)
     - 480
     - The macro's clock-to-output is 5.26 ns at the slow corner, so DOUT is
       taken on the second edge after the read. The assertions read_spacing
       in lct_corr (no macro read again within three cycles) and
       diag_read_held in lct_capture (no read before the diagnostic word is
       taken) prove that DOUT holds until then.
   * - multicycle, hold 1, on the same paths
     - 480
     - Keeps the hold check at the launch edge, where the setup multicycle
       would move it one cycle later.
   * - maximum delay 6.25 ns from the pclk crossing registers to clk_core
     - 338
     - The registers named in the crossing list are handshake levels and a
       reset release into two-flop synchronizers, and configuration, command
       and diagnostic words held until the core loads them on its
       synchronized request. Each path is bounded to one clk_core period.
   * - maximum delay 6.25 ns from the clk_core crossing registers to pclk
     - 307
     - The same for the acknowledges, the status request, the core's reset
       release, the status snapshot and the diagnostic read word.
   * - no hold check from the pclk crossing registers to clk_core
     - 338
     - The clocks are unrelated, and every receiving register is a
       synchronizer or loads only after the request has crossed.
   * - no hold check from the clk_core crossing registers to pclk
     - 307
     - As above.
   * - maximum delay 6.25 ns from rst_n to the clk_core, clk_div2 and
       clk_div4 reset synchronizers
     - 6
     - rst_n has no clock. It clears the synchronizers asynchronously, and
       their release flops time the reset trees by recovery and removal.
   * - maximum delay 20 ns from presetn to the pclk reset synchronizer
     - 2
     - The same for presetn and the APB domain.
   * - no hold check from rst_n to its synchronizers
     - 6
     - Release is retimed by the synchronizer, so removal from an unclocked
       pin has no meaning.
   * - no hold check from presetn to its synchronizer
     - 2
     - As above.

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 34 10 56

   * - Exception
     - Endpoints
     - Reason
   * - scan_mode held at 1
     - none
     - scan_clk drives every domain, and the reset synchronizers pass rst_n
       and presetn straight to every flop.
   * - scan_en held at 1
     - none
     - Every scan flop takes its scan input.
   * - input delay from scan_clk on rst_n and presetn, as on the other
       tester inputs
     - none
     - The scan bypass connects both pins to the clear pin of every flop
       that has one, so recovery and removal are checked at every reset
       endpoint against scan_clk.
   * - maximum delay 40 ns from rst_n to the clear pins of div2_q and
       div4_q
     - 2
     - The divider flops are clocked at the clk_core root. As port registers
       they lay 2.259 ns from the mean arrival at the slow corner on the 1.6
       layout, against the port skew limit of 1.2 ns, while the other 3,191
       port registers lay within 0.235 ns. The bound is one scan_clk period
       ahead of the next shift edge.
   * - no hold check from rst_n to the clear pins of div2_q and div4_q
     - 2
     - Removal at these two flops is not timed, so a release of rst_n close
       to a scan_clk edge is not covered there.

The functional mode's exceptions cover 2,282 endpoints in all (1,149
distinct) and shift mode's 4 (2 distinct). Their sum of 2,286 is the
excepted endpoint count that sign-off records for the same layout.


Size and timing budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Path or size
     - Figure
     - Limit
   * - cells as placed
     - 125,619 placed at LANES = 8, 640 of them spares (run 024)
     - 8 to 20 lanes
   * - capture SRAM read
     - 5.26 ns clock-to-output
     - 12.5 ns (two cycles)
   * - capture SRAM write
     - third edge after the port
     - four cycles
   * - history SRAM read
     - 6.42 ns
     - 12.5 ns
   * - 432-bit read bus
     - about 2 ns (estimate)
     - 6.25 ns
   * - transfers between synchronous clocks
     - register to register
     - 6.25 ns, 0.6 ns arrival difference at both corners
   * - insertion delay
     - 2.824 ns, clk_div2 at the slow corner, at a history macro pin (run 024)
     - 3.0 ns
   * - skew within a domain
     - 0.332 ns, clk_div2 at the slow corner, SRAM clock pins included (run 024)
     - 0.6 ns
   * - pass
     - 2,816 cycles plus 12 of fill at 8 lanes
     - 22,528 / LANES plus fill

The SRAM figures come from the kit's slow-corner models. The testbench prints
the pass count as ``FIGURE pass_cycles N``, read from PASS_CYCLES, and LANES
as ``FIGURE lanes N``, read from CAPABILITY.
