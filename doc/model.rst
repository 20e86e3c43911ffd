Reference model
===============

The reference model describes the tuner's data path and loop in Python, bit for bit where the RTL keeps numbers: the capture of a block, the correlation pass and the loop that measures, solves and retunes. The fixed-point solver and its history record are modelled in ``model/solver.py``, which the loop calls. The model has no notion of clk_core cycles inside a block or a pass. It gives the values that the RTL must produce and the order of the loop's steps.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/capture.py``
     - sample format, half-word writes into a capture SRAM, baseline energy, clip, block start at a period boundary and restart after an adc_valid gap
   * - ``model/correlation.py``
     - Jacobian columns, the 44 entries, the lane schedule and its checks
   * - ``model/loop.py``
     - slew and settling, dither, accept and reject, damping, rollback, clipping, stop reasons, history slots, interrupt events
   * - ``model/solver.py``
     - scaling, damping, Cholesky factor and substitution, history rows
   * - ``model/plant.py``
     - the delay-line plant of the closed-loop tests, its least-squares optimum and the tap tolerance
   * - ``model/loop_cases.py``
     - writes ``tests/cases/loop_*.json`` with each case's optimum

Running
-------

The tests need Python 3.11 with numpy and pytest. They are run from the repository root::

    python3 -m pytest tests/test_model.py

A plant is any function that takes the tap words (an 8 x 2 array of I and Q) and the attenuator step and returns the next block, either as 512 ADC words or as a ``Capture``. ``loop.Tuner(plant, loop.Config(...)).run()`` runs the loop to its stop and keeps an event list (settle, capture, atten, accept, reject, solve, retune, stop) and every tap word latched with tap_load.

An event that sets a bit in IRQ_STATUS carries that bit in its ``irq`` field, and ``Tuner.irq_status()`` returns their OR, which is what IRQ_STATUS reads after a run with no clearing write.

.. list-table::
   :header-rows: 1

   * - Event
     - IRQ_STATUS bit
   * - stop
     - 0, STOPPED
   * - retune
     - 1, ITERATION
   * - reject
     - 2, REJECTED

Number formats
--------------

These choices are shared with the RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample
     - {I[11:0], Q[11:0]}, two's complement
   * - Capture SRAM word
     - sample n in word n/2, bits [23:0] for even n and [47:24] for odd n, each written alone through the bit mask
   * - Baseline energy
     - Σ(I² + Q²) over 512 samples, 33 bits unsigned (the largest value is 2^32)
   * - Clip
     - I or Q equal to −2048 or +2047 in any sample of the block
   * - Jacobian column
     - J_k[n] = d_k[n] − b[n], 13 bits a component, with r[n] = b[n]
   * - Product
     - conj(a)·c, at most 2·4095² = 33,538,050, held in 27 bits
   * - Accumulator
     - 36 bits, two's complement, at most 512·2·4095² = 17,171,481,600
   * - Entry order
     - e = 0..35 for (JᴴJ)_ij with i ≤ j in row order (0,0), (0,1) .. (7,7), then e = 36..43 for (Jᴴr)_k
   * - Tap word
     - tap k I at tap_word[20k+9:20k], Q at [20k+19:20k+10], retune targets saturated to −512 and +511
   * - Step
     - tap k {dQ[10:0], dI[10:0]} at [22k+21:22k], tap LSBs, saturated to ±1023
   * - λ
     - Q4.12 unsigned, 16 bits

The accumulator bound is below 2^34, so 35 bits would already hold a pass and the 36th bit is margin. Likewise the product sum fits 26 bits. The diagonal entries have no imaginary part.

Correlation schedule
--------------------

Task t = 44n + e is issued in cycle ⌊t / LANES⌋ on lane t mod LANES. Tasks of one entry are 44 apart, so an accumulator receives at most one addend a cycle at every allowed LANES. Its addend comes from a fixed mux over the LANES / gcd(44, LANES) lanes that carry it. Word w of every capture macro is first needed in cycle ⌊88w / LANES⌋, and the model takes that cycle, less a fixed latency, as the read.

.. list-table::
   :header-rows: 1

   * - LANES
     - Issue cycles
     - Mux inputs
     - Fewest cycles between reads
     - Words in one cycle
   * - 8
     - 2,816
     - 2
     - 11
     - 1
   * - 10
     - 2,253
     - 5
     - 8
     - 2
   * - 11
     - 2,048
     - 1
     - 8
     - 1
   * - 12
     - 1,878
     - 3
     - 7
     - 2
   * - 16
     - 1,408
     - 4
     - 5
     - 2
   * - 20
     - 1,127
     - 5
     - 4
     - 2

Every other value from 8 to 20 needs more than five mux inputs (17 at 17 lanes) and is refused.

Loop
----

An iteration settles the taps, captures the baseline and, when the baseline is accepted, captures the eight dithered blocks, runs the pass and solves. Tap words move by at most the slew limit per clk_div4 cycle in I and Q separately, and the settling count starts after the last move. Tap k is dithered by adding the dither to its I word. Where the accepted I word plus the dither would pass +511, the dither is subtracted instead and both components of the tap's solved step are negated before the retune. The step is added to the accepted taps, and the iteration count rises with every retune.

A baseline is compared with the accepted energy only at the same attenuator step. A higher energy rejects the step. The taps go back to the accepted words, λ rises to min(max(4λ, λ_min), λ_max), and the accepted record is solved again without a new measurement. Every accepted baseline lowers λ to max(λ/2, λ_min), except the first after a start. A new record goes to slot (record count mod 32) and becomes the accepted slot.

Clipping is handled in two ways. A clipped baseline right after a retune is a rejected step like a higher energy, so the attenuator holds. Any other clipped block abandons the iteration with no pass, record or retune. The attenuator then rises by one and the next baseline is accepted unjudged, because energies taken at different steps cannot be compared.

.. list-table::
   :header-rows: 1

   * - Stop reason bit
     - Cause
     - Taps left at
   * - 0
     - iteration limit or single iteration
     - the last retune, settled
   * - 1
     - more rejections in a row than the retry limit
     - the accepted taps
   * - 2
     - a clipped block with the attenuator at 7
     - W, reached with no settle
   * - 3
     - pivot not positive
     - the accepted taps

A STOP command ends the loop after the block in progress, with the taps held. The retry limit counts clipped retunes as well as energy rejections.

A block that is captured while a STOP reaches the loop is still judged, and the loop stops after the judgement. For a baseline the attenuator step, λ, the retry count and the accepted point change as they would without the STOP. A dithered block that clips abandons the iteration, so the attenuator rises and the point is cleared, and an unclipped one is not used. No further block, solve or tap move follows. The stop reason is 0 unless the judgement itself stops the loop on the retry limit or on a clip at attenuator step 7. That cause's bit is then given, and the taps stay at the judged block's words.

``run(stop_after_solves=N)`` lets a STOP reach the loop during the N-th solve, re-solves included. The solve is completed. A pivot failure still ends the run with bit 3, and the taps are parked at the accepted point and settled, because parking is part of stopping. Any other result is not applied, and the loop stops with reason 0. The model parks the taps in one step, so a STOP that arrives during a park cannot change it.

Every rejected step sets REJECTED, a clipped retune as well as a higher energy, and so does the rejection that stops the loop on the retry limit or is judged under a STOP. The number of REJECTED events therefore equals the number of reject events. An abandoned iteration sets none.

Test cases
----------

The closed-loop tests use a delay-line plant. The transmit signal x is complex Gaussian noise that repeats with the transmit period, and tap k adds its word w_k (I + jQ) with gain g_k at a delay of k samples, as in the testbench's leakage model::

    r[n] = 2^-a · (Σ_m h_m x[n − m] + Σ_k g_k w_k x[n − k])

Here h_m is the leakage at delay m and a is the attenuator step. The ADC rounds r and saturates it to 12 bits. Because every tap has its own delay, JᴴJ has full rank, with a condition number κ of 2.5 to 2.8 in these cases, and the tests judge the tap words as well as the energy. The leakage also has a path of 3 + 2j at delay 8, which no tap reaches. It leaves a floor about 46 dB below the start and moves the optimum off −h_k/g_k by up to 0.15 tap LSB in a component (0.29 in clip_start, where the leakage is nine times larger).

The optimum w* is the tap vector that minimizes the energy of an aligned block. It is found in float64 by least squares on the plant's own response to one LSB on each tap, before the attenuator and the ADC. A dead or weak tap is held at its start word, which already cancels the leakage at its delay, and the other taps are solved around it. The cases are in ``tests/cases/loop_*.json`` with their plant, register settings, pass criteria and, where it lies within the 10-bit tap range, the optimum. They are written by ``python3 -m model.loop_cases``, and the tests compute the optimum again from the plant and compare it within 10^-3 LSB.

Tap tolerance
~~~~~~~~~~~~~

Once the loop has settled, its last solve gives a zero step. Each component of tap k must then lie within

    ε_k = 1 + 4λ + 4σ_k tap LSB

of w*_k, in I and in Q, where λ is the last solve's λ as a number (LAMBDA / 2^12). The terms come from the word widths:

- The step is rounded to whole tap LSB, and the fixed-point step is within 1 LSB of the float64 step, rounding included, while κ is below 10 (Solver, Accuracy). A zero step therefore means that the float64 step is at most 1 LSB.
- The damping on tap k is at most 4λ·D_k, so the float64 step covers at least 1 / (1 + 4λ) of the distance to the optimum, and the 1 LSB grows by that factor.
- The 12-bit ADC rounds each component of each sample by up to 0.5 LSB, a variance of 1/12. Through the least squares this gives σ_k = 2^a · sqrt([(GᴴG)⁻¹]_kk / 12) in each component of tap k, where G holds the plant's response in ADC LSB to one tap LSB over one block. Four σ_k are allowed.

The tests also check that the last step is zero and that κ of every record is below 10, because the tolerance rests on both. A check on the energy alone would pass a wrong tap whose error the other taps absorb.

.. list-table::
   :header-rows: 1

   * - Case
     - Plant
     - Pass criterion
   * - converge
     - eight taps of gain 1 to 2
     - energy at least 40 dB lower after 8 iterations, no tap masked, taps within ε_k of w*
   * - dead_tap
     - tap 5 with zero gain
     - tap 5 masked in every solve with a zero step, the others within ε_k and 40 dB lower
   * - weak_tap_2e10, weak_tap_2e12
     - tap 3 weaker by 2^10 or 2^12
     - as dead_tap, no pivot failure
   * - lambda_max
     - tap gains reversed after the first measurement
     - λ runs 0x100, 0x400, 0x1000, 0x4000, 0x4000 on the first record, stop reason bit 1 on the start taps
   * - clip_retune
     - tap gains 32 times larger after the first measurement
     - the first retune clips, the attenuator holds, slot 0 is solved again with λ = 0x400 and the retune starts from the accepted taps, stop on the accepted taps
   * - clip_retune_recover
     - leakage five times larger for the first baseline after the retune
     - after the clip and one re-solve the next baseline is accepted, energy 40 dB lower, taps within ε_k
   * - clip_start
     - leakage that clips at steps 0 and 1
     - steps 1 and 2 with no solve or retune, the first record at step 2, taps within ε_k
   * - clip_saturate
     - leakage that clips at every step
     - eight baselines, stop reason bit 2 at step 7, no tap load
   * - phase
     - blocks started at any phase
     - aligned blocks measure every diagonal within 5%, gain 40 dB and end within ε_k, while free-running blocks measure a diagonal more than twice the plant's and gain under 10 dB
   * - gaps
     - adc_valid low in about one cycle in 2,000
     - some blocks restart and the event list equals that of converge
   * - range_end
     - taps 1, 4 and 6 start at I = 508, 500 and -510, with optima near 490, 430 and -490
     - tap 1 always dithered downward, tap 4 both ways, tap 6 upward only, energy 40 dB lower, taps within ε_k

In clip_retune the gain change is 32 because a damped step must clip at every λ up to λ_max. With a change of 8 the step at λ = 0x1000 is short enough to be accepted. Two further tests show that the check finds a known fault. A plant with taps 0 and 1 on each other's delay ends within ε_k of its own optimum and misses the case's optimum on those two taps. A solver whose step for tap 2 is always zero leaves tap 2 outside ε_k and no other.

.. list-table::
   :header-rows: 1

   * - Case
     - Energy reduction
     - Largest tap error
     - ε_k
   * - converge, phase, gaps
     - 46.1 dB
     - 0.48 LSB
     - 1.09 to 1.16 LSB
   * - dead_tap
     - 45.1 dB
     - 0.49 LSB
     - 1.09 to 1.16 LSB
   * - range_end
     - 45.1 dB
     - 0.48 LSB
     - 1.09 to 1.16 LSB
   * - weak_tap_2e10, weak_tap_2e12
     - 45.7 dB
     - 0.48 LSB
     - 1.09 to 1.16 LSB
   * - clip_retune_recover
     - 46.8 dB
     - 0.42 LSB
     - 1.14 to 1.21 LSB
   * - clip_start
     - 46.9 dB
     - 0.49 LSB
     - 1.09 to 1.15 LSB

The largest error comes from the rounding to whole tap words, and the ADC term σ_k is 0.02 to 0.04 LSB. Free-running blocks gain 0.4 dB.

A tap 2^10 or more weaker than the others moves its dithered block by less than one ADC step, so its diagonal is a count of rounding changes (at most 47 and 8 in these cases). That is under the default mask threshold of 0x400, and such a tap is always masked in the closed loop. Scaling of a weak but measurable tap is a solver case.
