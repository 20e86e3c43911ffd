Ports and registers
===================

The tuner (``lct_tuner``) takes residual samples from the observation ADC on
its west edge, drives the eight vector-modulator taps on its east edge and is
configured over APB on its south edge. This chapter gives everything that can
be seen at those ports, and it is the reference for the testbench.

A tuning run is started by a register write. Each iteration sets the taps,
captures one baseline block and eight dithered blocks of 512 samples,
correlates them, solves a damped Gauss-Newton step and moves the taps by that
step. The loop then judges the step at the next baseline. It runs until an
iteration limit, a stop condition or a STOP command ends it.


Ports
-----

Input and output delays are counted from the clock at the port registers'
mean arrival. Each port is driven by an sg13g2_buf_4 and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 6 14 44

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget and notes
   * - south
     - clk_core
     - in
     - 1
     -
     - 160 MHz (6.25 ns), also the ADC's sample clock
   * - south
     - rst_n
     - in
     - 1
     - async
     - active low, resets the core domains
   * - west
     - adc_data
     - in
     - 24
     - clk_core
     - 4.1 ns input delay, {I[11:0], Q[11:0]}
   * - west
     - adc_valid
     - in
     - 1
     - clk_core
     - 4.1 ns input delay
   * - west
     - adc_capture
     - out
     - 1
     - clk_core
     - 4.1 ns output delay
   * - west
     - adc_atten
     - out
     - 3
     - clk_core
     - 4.1 ns output delay
   * - east
     - tap_word
     - out
     - 160
     - clk_div4
     - 10 ns output delay
   * - east
     - tap_load
     - out
     - 1
     - clk_div4
     - 10 ns output delay
   * - east
     - tap_clk
     - out
     - 1
     - forwarded
     - clk_div4 (40 MHz) for the taps' latches
   * - south
     - pclk
     - in
     - 1
     -
     - 50 MHz, asynchronous to clk_core
   * - south
     - presetn
     - in
     - 1
     - async
     - active low, resets the APB bank
   * - south
     - paddr
     - in
     - 12
     - pclk
     - 9 ns input delay
   * - south
     - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - 9 ns input delay
   * - south
     - pwdata
     - in
     - 32
     - pclk
     - 9 ns input delay
   * - south
     - prdata
     - out
     - 32
     - pclk
     - 9 ns output delay
   * - south
     - pready, pslverr, irq
     - out
     - 1 each
     - pclk
     - 9 ns output delay
   * - south
     - scan_clk
     - in
     - 1
     -
     - 25 MHz, shift only
   * - south
     - scan_mode
     - in
     - 1
     - static
     - changed only with all clocks stopped
   * - south
     - scan_en
     - in
     - 1
     - scan_clk
     - also the clock gates' test enable
   * - south
     - scan_in
     - in
     - 16
     - scan_clk
     - one a chain
   * - south
     - scan_out
     - out
     - 16
     - scan_clk
     - one a chain

The ports are declared in the order of the table. In functional mode
scan_mode and scan_en must be low. The scan chains are stitched in layout, so
in RTL simulation scan_in is unused and scan_out is held low.


ADC link
--------

Sample format
~~~~~~~~~~~~~

A sample is one complex value, with I on adc_data[23:12] and Q on
adc_data[11:0], both 12-bit two's complement (-2048 to +2047). adc_data is
taken in each clk_core cycle in which adc_valid is high. A sample whose I or
Q equals -2048 or +2047 is a clipped sample.

Blocks and the transmit period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Jacobian is formed from differences between blocks, which is valid only if
sample n of all nine blocks sees the same transmit signal. The transmit signal
must therefore repeat with a period of TX_PERIOD clk_core cycles (512 to
65,535). The block counts that period with a free-running counter that starts
when the core leaves reset and does not depend on adc_valid. A block
starts at a period boundary, so the first samples of any two blocks are a
whole number of periods apart. The counter's phase relative to the transmit
signal does not matter.

A block is 512 consecutive clk_core cycles starting at a period boundary. If
adc_valid is low in any of them, the attempt is abandoned and the block is
captured again from the next period boundary, until one attempt has adc_valid
high in all 512 cycles. Only a complete attempt is used.

adc_capture is driven by the capture state register, so at the ports it is
the attempt delayed by one cycle. It is high in the cycle after each cycle
whose adc_data the attempt takes. When adc_valid is low in a cycle of an
attempt, adc_capture is still high in the next cycle and low from the one
after, until the next attempt.

A capture starts at the first period boundary after the loop asks for it, and
the wait can be up to TX_PERIOD - 1 cycles. Block 0 is the baseline, taken at
the base taps. Block 1 + k is taken with tap k dithered (k = 0 to 7).

Capture timing
~~~~~~~~~~~~~~

A sample reaches its SRAM write on the third clk_core edge after the port
(input register, write register, SRAM write), for all samples of all
attempts. The requirement is four cycles. Sample n of a block is stored in word
n/2 of that block's memory, in bits [23:0] for even n and [47:24] for odd n,
each half written alone. A stored half keeps the port layout (I above Q). The
stored blocks can be read back with diagnostic reads (see Diagnostic reads).

For the baseline block the energy Σ(I² + Q²) over the 512 samples is kept
as a 33-bit unsigned sum. It is read in ENERGY, saturated to 32 bits, once
the block is accepted.

Attenuator
~~~~~~~~~~

adc_atten is the observation attenuator step (0 to 7). It is set from
ATTEN_INIT by each START or SINGLE, is raised by one only between iterations
(see Clipping rules), and saturates at 7. It changes only while adc_capture is
low, and the next capture comes after the settling count.


Tap bus
-------

Tap word layout
~~~~~~~~~~~~~~~

Each tap takes a 10-bit two's complement I word and Q word (-512 to +511).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tap k
     - I
     - Q
   * - 0 to 7
     - tap_word[20k+9:20k]
     - tap_word[20k+19:20k+10]
   * - 0
     - tap_word[9:0]
     - tap_word[19:10]
   * - 7
     - tap_word[149:140]
     - tap_word[159:150]

Load and slew
~~~~~~~~~~~~~

tap_word and tap_load change on the rising edge of clk_div4, and tap_clk is
clk_div4 forwarded to the port. The taps latch tap_word on a rising edge of
tap_clk at which tap_load is high. tap_load is high in each clk_div4 cycle in
which tap_word has changed and low otherwise.

When the loop moves the taps to a new target, each I and Q word moves toward
its target by SLEW per clk_div4 cycle, or by the remaining distance where that
is smaller, all words at once, until all words have reached their targets.
The loop then waits SETTLE clk_div4 cycles after the one with tap_load high,
with tap_word constant, before it asks for the next capture.

tap_word resets to 0 and tap_load to low. The taps keep the words they last
latched through a reset, and the block does not know them. After rst_n the
first tap_load carries a word that was slewed from 0, so software should
start with LOAD_TAPS and a TAP_INIT close to the taps' last words.


Tuning loop
-----------

The loop is started by START (runs until stopped) or SINGLE (one iteration).
Either command copies the configuration registers into the core, sets
λ = LAMBDA_INIT and the attenuator step to ATTEN_INIT, clears the iteration
count, the retry count, the accepted point, STATUS.STOP_REASON and
STATUS.MASKED, and takes the base taps W from TAP_INIT when LOAD_TAPS is set
or from the current tap words otherwise.

Iteration
~~~~~~~~~

1. Settle. The taps move to W under the slew limit and settle.
2. Baseline. Block 0 is captured at W and judged (see Accepting and rejecting
   a step).
3. Dither. For k = 0 to 7, tap k's I word is set to W_k.I + DITHER, tap k - 1
   is returned to W in the same move, the taps settle and block 1 + k is
   captured. After block 8 tap 7 is returned to W. Only the I word is
   dithered, because the tap is treated as one complex weight.
4. Pass. The correlation pass forms JᴴJ and Jᴴr from the nine blocks. It
   takes 512 x 44 / LANES clk_core cycles plus a fill of 12 (2,828 in all at
   LANES = 8). The count of the last pass is read in
   PASS_CYCLES.
5. Solve. The solver computes the step and writes the iteration record into
   the next history slot. Slots are taken in order from 0 at the start of a
   run and wrap after 31. A re-solve after a rejection works from the
   accepted slot and takes no new one.
6. Retune. The new base taps are W = sat(W_acc + step), per I and Q word,
   saturated to -512 and +511. The iteration count rises by one, ITERATION
   in IRQ_STATUS is set and the loop goes back to step 1.

Steps are in tap LSBs. The solver's result is in units of the dither and is
multiplied by DITHER before the retune. A tap whose JᴴJ diagonal is below
MASK_THRESHOLD is masked: its step is 0 and its bit in STATUS.MASKED is set.

A tap whose W_acc.I + DITHER would exceed +511 is dithered downward instead,
to W_acc.I - DITHER, and both components of its solved step are negated
before the retune. The direction depends only on W_acc and DITHER, so a
re-solve from the accepted record uses the same one, and a dithered word never
leaves the 10-bit range.

Accepting and rejecting a step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop keeps an accepted point: taps W_acc, energy E_acc and the attenuator
step at which E_acc was taken. A point exists after the first accepted
baseline of a run. A baseline is a retune when a point exists and W differs
from W_acc. Energies are compared only at equal attenuator steps.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Baseline
     - Outcome
   * - clipped, and a retune
     - Step rejected. The taps are restored toward W_acc, λ is raised, the
       retry count rises, and the accepted record is solved again with the
       new λ, without a new measurement. The attenuator does not change.
   * - clipped, not a retune (first iteration, or W equal to W_acc)
     - Iteration abandoned. The attenuator step rises by one and the point
       is cleared, so the next baseline is accepted without being judged.
       At step 7 the loop stops instead.
   * - not clipped, a point exists, same attenuator step, E > E_acc
     - Step rejected, as in the first row.
   * - any other
     - Accepted. W_acc = W, E_acc = E, the attenuator step is recorded, the
       retry count is cleared, and λ is lowered unless this is the first
       accepted baseline of the run.

A rejected step stops the loop when the retry count exceeds RETRY_LIMIT.
Otherwise the re-solved step is applied from W_acc. The tap words move back
toward W_acc while the solver works and then toward the new target, both
under the slew limit. How far they get toward W_acc depends on the solve
time, so the testbench checks only the slew limit on the way and the words at
the next baseline.

A clipped dithered block abandons the iteration in the same way as a clipped
baseline that is not a retune (attenuator step raised, point cleared, stop at
step 7), and the taps return to W, not to the clipped block's dithered words.
This holds at step 7 too, where the loop stops with STOP_REASON bit 2. An
abandoned iteration writes no record, runs no pass and does not count as an
iteration.

λ
~

λ is an unsigned Q4.12 value (0x1000 is 1.0). It is raised to
min(max(4λ, LAMBDA_MIN), LAMBDA_MAX) and lowered to max(λ/2, LAMBDA_MIN),
computed without overflow. Its current value is read in LAMBDA_NOW.

Stopping
~~~~~~~~

When the loop stops it goes idle, STATUS.BUSY falls, STATUS.STOP_REASON shows
why, and STOPPED is set in IRQ_STATUS. The taps stay at their last words, and
TAP_NOW, ENERGY and ITERATION keep the accepted point.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - STOP_REASON
     - Cause
     - Taps at rest
   * - 0
     - STOP command, or presetn
     - where they were when the loop went idle
   * - bit 0
     - iteration count reached ITER_LIMIT, or SINGLE done
     - at the new W, after its settle
   * - bit 1
     - retry count exceeded RETRY_LIMIT
     - at W_acc, after its settle
   * - bit 2
     - a block clipped at attenuator step 7
     - at W, with no settle
   * - bit 3
     - the solver found a pivot that is not positive
     - at W_acc, after its settle

Before it stops for bit 1, 2 or 3 the loop parks the taps. It moves them to
their words at rest under the slew limit and, for bits 1 and 3, then waits
SETTLE clk_div4 cycles with tap_word constant, as before a capture. BUSY falls
and STOPPED is set only at the end of the park. Parking is part of stopping,
so a STOP that reaches the loop while it parks changes nothing. A park takes
at most 1,023 moves (SLEW 1) and SETTLE + 1 further clk_div4 cycles, which is
66,559 cycles or about 1.66 ms at SETTLE 65,535.

ITER_LIMIT = 0 runs until another cause stops the loop. SINGLE runs one
iteration from a fresh start, so its step is applied but not judged.

A STOP takes effect at the next block boundary. A capture, pass or solve in
progress is completed, including the restarts of a capture after adc_valid
gaps, and no further capture, pass, solve or tap move is started. Note that a
capture waiting for adc_valid holds the loop busy until the ADC delivers a
complete block, and only rst_n ends it sooner. A STOP that reaches the loop
during a tap move or settle other than a park, the last settle of a SINGLE or
ITER_LIMIT run included, ends the run there with STOP_REASON 0.

A solve or re-solve that the STOP meets is completed. If it finds a pivot
that is not positive, the run ends with bit 3 and the taps are parked at
W_acc and settled, as without the STOP. Otherwise the run ends with
STOP_REASON 0 and the taps stay where they were when the STOP arrived. Taps
that were moving back toward W_acc for a re-solve stop on the way.

A block captured under a STOP is still judged, a baseline as in Accepting and
rejecting a step and a dithered block for clipping alone. When that judgement
ends the run by its own rule, its cause is given in STOP_REASON instead of 0.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Judgement under a STOP
     - STOP_REASON
     - Other effects
   * - step rejected, retry count over RETRY_LIMIT
     - bit 1
     - λ raised, REJECTED set
   * - block clipped at attenuator step 7, other than a retuned baseline
     - bit 2
     - none
   * - any other
     - 0
     - as without the STOP (see Accepting and rejecting a step)

In every case of this table the taps stay at the words at which the block
was captured, with no park. After a retry-limit stop under a STOP these are
the rejected baseline's words W, not W_acc. An unclipped dithered block is
not used.

Latencies
~~~~~~~~~

A START, SINGLE or STOP written while no earlier command is in its handshake
is taken by the loop on a rising edge of clk_div4 more than 45 ns and at most
76.25 ns after the end of the APB access. The bound follows from the
synchronizer depth and the phase rule of the divided clocks.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Step
     - Clock
     - Edges
     - Time
   * - bank launches the command from its queue
     - pclk
     - 1
     - 20 ns
   * - first synchronizer flop in the core captures the request, allowing
       one edge lost to metastability
     - clk_core
     - 2
     - 12.5 ns
   * - second synchronizer flop
     - clk_core
     - 1
     - 6.25 ns
   * - command handshake in the core takes the request
     - clk_core
     - 1
     - 6.25 ns
   * - request to the loop raised at the end of a cycle with div2_last low
       (phase rule)
     - clk_core
     - 2
     - 12.5 ns
   * - next rising edge of clk_div4, at which the loop takes the command
     - clk_core
     - 3
     - 18.75 ns
   * - total, at most
     -
     -
     - 76.25 ns

In the shortest case no edge is lost, the request to the loop is raised on
the first edge allowed and clk_div4 rises on the next clk_core edge, so the
loop takes the command on the fifth clk_core edge after the launch, more than
45 ns after the access.

The loop is in its first settle from the edge that takes a START or SINGLE.
If W differs from tap_word, tap_word and tap_load change on the next
clk_div4 edge. After the edge that takes a STOP, the loop starts no tap move
other than a park and asks for no capture. A move or a capture request can
still be made on that edge itself, and such a capture is completed.

The loop asks for a capture on the clk_div4 edge that ends a settle. The
capture unit takes the request on the next clk_core edge, and adc_capture
rises at the first period boundary that is at least two clk_core edges after
the clk_div4 edge, which is 2 to TX_PERIOD + 1 clk_core edges after it.


Registers
---------

Registers are 32 bits wide at byte addresses. Bits that are not listed read
0 and are ignored on write. The reset values are those after presetn.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CAPABILITY
     - RO
     - 0x011F0910
     - [7:0] LANES (8), [11:8] capture blocks (9), [20:16] history slots
       less one (31), [31:24] version (1)
   * - 0x004
     - CONTROL
     - WO
     - 0
     - [0] START, [1] SINGLE, [2] STOP, [4] LOAD_TAPS, reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000003
     - [0] BUSY, [1] CORE_RESET, [6:4] PHASE, [11:8] STOP_REASON,
       [23:16] MASKED
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] STOPPED, [1] ITERATION, [2] REJECTED
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0], one bit for each IRQ_STATUS bit
   * - 0x014
     - ITERATION
     - RO
     - 0
     - [15:0] iterations since the start, [20:16] accepted slot (0 while
       [24] is 0), [24] accepted slot valid, cleared in the core only by
       START, SINGLE and rst_n
   * - 0x018
     - PASS_CYCLES
     - RO
     - 0
     - [15:0] clk_core cycles of the last pass, first SRAM read to last
       accumulator update inclusive
   * - 0x01C
     - ENERGY
     - RO
     - 0
     - [31:0] accepted baseline energy, saturated, 0 from START or SINGLE
       until the first accepted baseline
   * - 0x020
     - LAMBDA_NOW
     - RO
     - 0
     - [15:0] current λ, Q4.12
   * - 0x024
     - ATTEN_NOW
     - RO
     - 0
     - [2:0] current attenuator step
   * - 0x040
     - TX_PERIOD
     - RW
     - 512
     - [15:0] transmit period in clk_core cycles, below 512 refused
   * - 0x044
     - DITHER
     - RW
     - 32
     - [8:0] dither in tap LSBs, 0 refused
   * - 0x048
     - SLEW
     - RW
     - 16
     - [9:0] largest move per clk_div4 cycle in tap LSBs, 0 refused
   * - 0x04C
     - SETTLE
     - RW
     - 8
     - [15:0] settling count in clk_div4 cycles
   * - 0x050
     - LAMBDA_INIT
     - RW
     - 0x0100
     - [15:0] Q4.12
   * - 0x054
     - LAMBDA_MIN
     - RW
     - 0x0010
     - [15:0] Q4.12
   * - 0x058
     - LAMBDA_MAX
     - RW
     - 0x4000
     - [15:0] Q4.12
   * - 0x05C
     - RETRY_LIMIT
     - RW
     - 4
     - [3:0] rejections in a row allowed before the loop stops
   * - 0x060
     - ITER_LIMIT
     - RW
     - 0
     - [15:0] iterations in a run, 0 for no limit
   * - 0x064
     - MASK_THRESHOLD
     - RW
     - 0x00000400
     - [31:0] a tap whose JᴴJ diagonal is below this is masked
   * - 0x068
     - ATTEN_INIT
     - RW
     - 0
     - [2:0] attenuator step at the start of a run
   * - 0x080 + 4k
     - TAP_INIT[k]
     - RW
     - 0
     - [9:0] I, [25:16] Q, start taps for LOAD_TAPS (k = 0 to 7)
   * - 0x0A0 + 4k
     - TAP_NOW[k]
     - RO
     - 0
     - [9:0] I, [25:16] Q, accepted taps (k = 0 to 7), the run's start taps
       W from START or SINGLE until the first accepted baseline
   * - 0x100
     - DIAG_ADDR
     - RW
     - 0
     - [3:0] memory, [16:8] word, [22:20] slice
   * - 0x104
     - DIAG_DATA
     - RO
     - 0
     - [31:0] the slice named by DIAG_ADDR

CAPABILITY[7:0] gives the LANES value of the build, and its reset value above
is for LANES = 8. STATUS.PHASE is 0 idle, 1 tap move or settle, 2 capture,
3 pass and 4 solve. STATUS.MASKED has one bit for each tap masked in the last
solve of the run. Tap words in TAP_INIT and TAP_NOW are two's complement and
the bits above each 10-bit field read 0. An abandoned iteration leaves ENERGY
and TAP_NOW as they were.

The configuration registers are TX_PERIOD to ATTEN_INIT, TAP_INIT and
DIAG_ADDR (0x040 to 0x09C and 0x100). The status registers are STATUS[0],
[11:4] and [23:16], ITERATION to ATTEN_NOW and TAP_NOW. They are copied from
the core continuously, a few pclk cycles behind it.


APB behaviour
-------------

The bank is an APB slave with zero wait states on all addresses except
DIAG_DATA. prdata, pready, pslverr and irq come from flops, and pready is low
in reset. The access is decoded in the setup phase and a write takes effect
at the end of the access phase (psel, penable and pready high). A refused
access ends with pslverr high and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Refused (pslverr) when
   * - any
     - paddr[1:0] is not 0, or the address is not in the map
   * - write to a read-only register, DIAG_DATA included
     - always
   * - CONTROL
     - not exactly one of bits 0 to 2 is set
   * - CONTROL with START or SINGLE
     - BUSY or CORE_RESET is set, or a command is waiting in the queue
   * - CONTROL with STOP
     - CORE_RESET is set, a command is waiting in the queue, or the loop has
       not yet stopped after presetn
   * - configuration register
     - BUSY is set, or the value is below its limit (TX_PERIOD below 512,
       DITHER or SLEW 0)
   * - DIAG_DATA read
     - BUSY or CORE_RESET is set, DIAG_ADDR names a memory above 9 or a
       slice beyond the memory's width, or rst_n is asserted while the read
       is in flight

Busy and the configuration copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BUSY is set by the accepted START or SINGLE write itself, so the next access
already sees it. It is cleared when the core has taken the command and then
reports the loop idle. It is also cleared when the bank sees the core enter
reset. After presetn BUSY is set until the core reports the loop idle (see
First access after a reset).

Each START or SINGLE carries a copy of all configuration registers to the
core. The core uses the copy until the next command, so a configuration write
made while the loop is idle takes effect at the next start, and the core
never runs on a copy older than its command.

Commands reach the core in the order written. The bank passes one command at
a time to the core and holds one more in a queue until the core has taken the
one ahead of it. A command written while the queue is full is refused. STOP
while BUSY is clear is accepted and has no effect.

Diagnostic reads
~~~~~~~~~~~~~~~~

A DIAG_DATA read returns one 32-bit slice of a memory word, while the loop is
idle. pready stays low until the word is held, at most 16 pclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Memory
     - Word
     - Slices
     - Contents
   * - 0 to 8, block
     - DIAG_ADDR[15:8], 0 to 255
     - 0 = [31:0], 1 = [47:32]
     - samples 2w (bits [23:0]) and 2w + 1 (bits [47:24]) of the block
   * - 9, history
     - DIAG_ADDR[16:8], 0 to 511
     - s = [32s+31:32s], 0 to 5
     - row (word mod 16) of the record in slot word / 16

DIAG_ADDR[16] is ignored for the block memories, and slice 1 of a block word
reads 0 in bits [31:16]. The record layout is given in the solver chapter of
the specification.

Interrupt
~~~~~~~~~

An IRQ_STATUS bit is set by its event and cleared by writing 1 to it. If a
clearing write and a new event for the same bit fall in the same pclk cycle,
the event wins and the bit stays set. irq is high when any bit is set in
both IRQ_STATUS and IRQ_ENABLE, from a flop, one pclk cycle behind either
register. STOPPED is set when the loop goes idle after having run, ITERATION
when the iteration count
rises. REJECTED is set when the loop rejects a step by either row of the
acceptance table that ends in "Step rejected" (a clipped retune, or
E > E_acc at the same attenuator step; see Accepting and rejecting a step),
whether or not the rejection then stops the loop because the retry count
exceeds RETRY_LIMIT. A STOP that reaches the loop while a baseline is being
judged does not cancel the judgement, so a rejection of that baseline raises
λ, counts a retry and sets REJECTED before the loop goes idle. Neither reset
sets a bit, and the first status report after a reset only loads the status
registers. An event less than one status report before rst_n is asserted may
or may not set its bit.

ITERATION and REJECTED reach the APB side through the status report. The
core keeps two event markers, one that changes with each iteration and one
that changes with each rejected step, and copies both into each report with
the other status fields. The bank sets the bit when a report's marker differs
from the one in the report before it. No further crossing is needed. Two
rejected steps are at least one settle and one capture of a 512-word block
apart, and two iterations at least one capture, pass and solve, which is
longer than the report's round trip (a few pclk cycles, see Registers), so
every event reaches the bank. A rejection and an iteration can come with the
same report, and then both bits are set.


Requests that meet
------------------

The APB port takes one access at a time. A DIAG_DATA read holds the bus
until it completes, so no other access can meet it on the APB side.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - configuration write in the access right after START or SINGLE
     - refused, because BUSY is already set
   * - START or SINGLE right after START or SINGLE
     - the second is refused
   * - STOP right after START or SINGLE
     - accepted. The loop starts and then stops where the STOP reaches it,
       as under Stopping (in its first settle, if the STOP arrives there).
   * - a third command while two are ahead of it (for example START, STOP,
       STOP, or STOP, STOP, START to an idle loop)
     - refused while the second is still in the queue. The first two reach
       the core in the order written.
   * - START while a STOP is still in flight to an idle loop and the queue
       is empty
     - accepted. The STOP has no effect and the loop starts.
   * - STOP while the loop is idle
     - accepted, no effect, no interrupt
   * - STOP during a capture
     - the capture is completed, with any restarts, and judged (see
       Stopping), and the loop then goes idle
   * - DIAG_DATA read during a capture, pass or solve
     - refused, the memories and the loop are not disturbed
   * - IRQ_STATUS clear in the same cycle as a new event on that bit
     - the event wins
   * - IRQ_STATUS clear of one bit and an event on the other
     - both take effect
   * - rejected step that also stops the loop (retry count over
       RETRY_LIMIT)
     - REJECTED is set first, and STOPPED when the loop goes idle after the
       taps have settled at W_acc
   * - STOP reaching the loop while a baseline is being judged
     - the baseline is still judged (see Stopping). A rejection raises λ
       and sets REJECTED, no step is solved again, and STOPPED is set when
       the loop goes idle
   * - STOP while the loop parks the taps, for example with RETRY_LIMIT 0,
       SETTLE 100 and SLEW 4, a rejected step with W 40 LSB from W_acc, and
       STOP written on the REJECTED interrupt during the move or the settle
     - no effect on the park. The taps reach W_acc after 10 moves, settle
       for SETTLE cycles, and BUSY falls and STOPPED is set after that with
       STOP_REASON bit 1. A park takes at most 66,559 clk_div4 cycles
       (see Stopping)
   * - STOP reaching the loop during a solve or re-solve that finds a
       pivot that is not positive
     - the run ends with bit 3, the taps are parked at W_acc and settled,
       and STOPPED is set after the settle
   * - status report and a read of the same register
     - the read returns the old or the new value, whole. The order is free.
   * - access while rst_n alone is asserted
     - answered by the bank, commands and DIAG_DATA reads refused
   * - access while presetn alone is asserted
     - waits with pready low and completes after the bank leaves reset
   * - DIAG_DATA read in flight when rst_n is asserted
     - ends with pslverr within four pclk cycles of the assertion
   * - configuration write while the core is in reset
     - accepted if BUSY is clear, used by the next START or SINGLE


Resets
------

rst_n resets the core domains (clk_core, clk_div2, clk_div4) and the clock
dividers, and presetn resets the APB bank. Each is asserted asynchronously and
released through a two-flop synchronizer in each domain. clk_div2 and clk_div4
are held low during rst_n and start after its release, and their domains
leave reset two of their clock edges later. Each side sees the other side's
reset through a two-flop synchronizer. In scan_mode the synchronizers
pass the reset pins through.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Core and ports
     - APB bank
   * - rst_n alone
     - loop stopped, tap_word 0, tap_load low, adc_capture low, adc_atten 0,
       tap_clk stopped low. The memories are not reset.
     - keeps its registers and answers accesses. CORE_RESET reads 1, BUSY 0.
       START, SINGLE, STOP and DIAG_DATA reads are refused, configuration
       writes are accepted. A DIAG_DATA read in flight ends with pslverr.
   * - presetn alone
     - the loop, if running, finishes its current iteration through the
       retune and settle, then stops with the taps held. If the iteration is
       abandoned below attenuator step 7, the run ends there instead, with
       the attenuator raised, the taps back at W and no settle. A STOP still
       in its handshake may reach the loop or be dropped.
     - registers return to reset values, pready low, irq low, accesses wait.
       After the release BUSY reads 1 until the loop has stopped.
   * - both
     - as for rst_n
     - as for presetn

While rst_n is asserted the status registers other than CORE_RESET and BUSY
are not meaningful. After the core leaves reset its first report loads them
with the core's reset values and sets no interrupt.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After rst_n rises the core needs two clk_core edges to leave reset, and the
bank needs two pclk edges after that to see it. CORE_RESET can therefore fall
on the second pclk edge after rst_n rises at the earliest, and an access that
completes on the first one is treated as during rst_n (a START is refused).
Software waits for CORE_RESET to read 0.

After presetn rises the bank leaves reset on the second pclk edge. An access
that was waiting then completes as the first access. BUSY reads 1 from then
until a status report from the core shows the loop idle, and commands (STOP
included), configuration writes and DIAG_DATA reads are refused. The first
report needs at least three pclk edges. A report that the core had started
before presetn is dropped, so the first report after presetn is always one
that the core started after it. If the loop was still finishing its
iteration, that can take as long as the iteration. When the report shows the
loop idle BUSY falls, and STOPPED is set if the loop was seen running.
CORE_RESET resets to 1 and reads 1 until the bank has sampled the core's
reset state, two pclk edges after the bank leaves reset. If the core is then
in reset, BUSY falls and the bank behaves as under rst_n alone. The next START
or SINGLE carries the configuration registers as software reads them, so no
run that software starts after presetn uses settings written before it. A
START or SINGLE whose handshake presetn meets is either dropped or taken with
the settings written before presetn, and its run then stops after one
iteration as for a running loop.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets clear their flops at assertion without a clock edge, except the
bank's command, configuration and DIAG_ADDR words. The core may still load
those for up to five clk_core edges (31.25 ns) after presetn falls, so
presetn clears them on its third or fourth pclk edge, more than 40 ns after
the assertion. The bank stays in reset until the second pclk edge after
presetn rises, which gives at least four pclk edges in reset at the minimum
length below, so the words read their reset values once the bank leaves
reset. A command whose handshake presetn meets is therefore taken with the
words written before it, or not at all.

Each reset's length is set by the other side, which must see the reset
through its two-flop synchronizer and return its half of each handshake to
idle before the reset ends, so that no event is made on either side. Both
figures assume that clk_core and pclk run during the reset.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Step
     - Clock
     - Edges
     - Time
   * - **rst_n**
     -
     -
     -
   * - first synchronizer flop in the bank captures the core reset,
       allowing one edge lost to metastability
     - pclk
     - 2
     - 40 ns
   * - second synchronizer flop
     - pclk
     - 1
     - 20 ns
   * - bank drops its command request, clears BUSY, ends a DIAG_DATA read
     - pclk
     - 1
     - 20 ns
   * - total, rst_n low at least
     -
     - 4
     - 80 ns
   * - **presetn**
     -
     -
     -
   * - first synchronizer flop in the core captures the bank reset,
       allowing one edge lost to metastability
     - clk_core
     - 2
     - 12.5 ns
   * - second synchronizer flop
     - clk_core
     - 1
     - 6.25 ns
   * - wait for a cycle with div2_last low (phase rule)
     - clk_core
     - 1
     - 6.25 ns
   * - stop request registered for the divided domain, core handshakes
       returned to idle
     - clk_core
     - 1
     - 6.25 ns
   * - next rising edge of clk_div4 at which the loop registers the stop
     - clk_div4
     - 1
     - 25 ns
   * - total, presetn low at least
     -
     -
     - 56.25 ns, taken as 60 ns

The core's synchronizers of the bank's requests sample only after rst_core_n is
released, at least two clk_core edges after rst_n rises, and the bank's
synchronizers only after the bank's release, at least one pclk period after
presetn rises. Both margins add to the figures above and are not counted.
The testbench holds rst_n for 13 clk_core cycles (81.25 ns) and presetn for
3 pclk cycles (60 ns) as its shortest resets. The loop remembers the stop
request, so it stops after the iteration even when presetn has long ended.


Scan
----

scan_mode high with scan_en high is the shift mode. scan_clk then drives all
domains through the clock muxes, the dividers are bypassed and the reset
synchronizers pass rst_n and presetn through. There are 16 chains, each in
one clock domain, between scan_in[i] and scan_out[i]. scan_mode must be
changed only with all clocks stopped.
