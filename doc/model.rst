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
     - slew and settling, dither, accept and reject, damping, rollback, clipping, stop reasons, history slots
   * - ``model/solver.py``
     - scaling, damping, Cholesky factor and substitution, history rows

Running
-------

The tests need Python 3.11 with numpy and pytest. They are run from the repository root::

    python3 -m pytest tests/test_model.py

A plant is any function that takes the tap words (an 8 x 2 array of I and Q) and the attenuator step and returns the next block, either as 512 ADC words or as a ``Capture``. ``loop.Tuner(plant, loop.Config(...)).run()`` runs the loop to its stop and keeps an event list (settle, capture, atten, accept, reject, solve, retune, stop) and every tap word latched with tap_load.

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
     - tap k I at tap_word[20k+9:20k], Q at [20k+19:20k+10], saturated to ±511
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

An iteration settles the taps, captures the baseline and, when the baseline is accepted, captures the eight dithered blocks, runs the pass and solves. Tap words move by at most the slew limit per clk_div4 cycle in I and Q separately, and the settling count starts after the last move. Tap k is dithered by adding the dither to its I word, saturated at +511. The step is added to the accepted taps, and the iteration count rises with every retune.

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
     - where they are
   * - 3
     - pivot not positive
     - the accepted taps

A STOP command ends the loop after the block in progress, with the taps held. The retry limit counts clipped retunes as well as energy rejections.

Test cases
----------

The closed-loop tests use a linear plant r[n] = x[n]·(h + Σ g_k w_k), where x is a complex Gaussian transmit signal that repeats with the transmit period and w_k are the tap words. The attenuator divides r by 2 per step, and the ADC rounds and saturates to 12 bits. Every tap sees the same x, so JᴴJ has rank one and the tests judge the energy rather than the tap words. The cases are in ``tests/cases/loop_*.json`` with their plant, register settings and pass criteria.

.. list-table::
   :header-rows: 1

   * - Case
     - Plant
     - Pass criterion
   * - converge
     - eight taps of gain 1 to 2
     - energy at least 40 dB lower after 8 iterations, no tap masked
   * - dead_tap
     - tap 5 with zero gain
     - tap 5 masked in every solve with a zero step, others converge by 40 dB
   * - weak_tap_2e10, weak_tap_2e12
     - tap 3 weaker by 2^10 or 2^12
     - as dead_tap, no pivot failure
   * - lambda_max
     - tap gains reversed after the first measurement
     - λ runs 0x100, 0x400, 0x1000, 0x4000, 0x4000 on the first record, stop reason bit 1 on the start taps
   * - clip_retune
     - tap gains four times larger after the first measurement
     - the first retune clips, the attenuator holds, slot 0 is solved again with λ = 0x400 and the retune starts from the accepted taps, stop on the accepted taps
   * - clip_retune_recover
     - leakage five times larger for the first baseline after the retune
     - after the clip and one re-solve the next baseline is accepted, energy 40 dB lower
   * - clip_start
     - leakage that clips at steps 0 and 1
     - steps 1 and 2 with no solve or retune, the first record at step 2
   * - clip_saturate
     - leakage that clips at every step
     - eight baselines, stop reason bit 2 at step 7, no tap load
   * - phase
     - blocks started at any phase
     - aligned blocks measure every diagonal within 5% and gain 40 dB, while free-running blocks measure a diagonal more than twice the plant's and gain under 10 dB
   * - gaps
     - adc_valid low in about one cycle in 2,000
     - some blocks restart and the event list equals that of converge

A tap 2^10 or more weaker than the others moves its dithered block by less than one ADC step, so its diagonal is a count of rounding changes (38 and 8 in these cases). That is under the default mask threshold of 0x400, and such a tap is always masked in the closed loop. Scaling of a weak but measurable tap is a solver case.
