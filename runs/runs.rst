Runs
====

Each row is one run of the flow on the full design. Setup is at the slow
corner, hold at the slow corner with ideal clocks until the clock tree exists.
Overflow is the number of global-route gcell edges over capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - uncommitted (LANES 16)
     - placement
     - -2.17
     - -179.57
     - -0.554
     - 3,074 edges (estimate)
     - not routed
     - 2,141,731 with scan
   * - 002
     - 06784ce
     - placement
     - -2.00
     - -103.53
     - -0.674
     - 2,040 edges (estimate)
     - not routed
     - 1,666,936 with scan
   * - 003
     - uncommitted
     - placement
     - -1.30
     - not kept
     - -0.601 (ideal clocks)
     - not kept
     - not routed
     - 1,820,593 placed
   * - 004
     - uncommitted (trial script)
     - clock tree, no repair
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
   * - 005
     - uncommitted
     - clock tree
     - +0.285
     - 0
     - -0.917 (fast)
     - not routed
     - not routed
     - 1,861,466 placed
   * - 006
     - uncommitted
     - clock tree
     - +0.146
     - 0
     - +0.100 (fast)
     - not routed
     - not routed
     - 1,892,737 placed
   * - 007
     - uncommitted
     - GDS
     - +0.061 (sign-off -0.172)
     - 0 (sign-off -0.33)
     - +0.067 func fast (sign-off -1.373 shift slow)
     - 4,331 edges over adjusted capacity, all with free tracks
     - 0
     - 1,893,953 placed
   * - 008
     - uncommitted
     - GDS, ECO ran
     - +0.257 (-0.367 before the ECO)
     - 0
     - -0.769 fast, -1.673 slow (one end)
     - 4,191 edges over adjusted capacity, all with free tracks
     - 0
     - 1,963,372 placed
   * - 009
     - uncommitted
     - GDS, ECO ran
     - +0.038 (sign-off +0.053)
     - 0
     - +0.137 fast (sign-off -0.308 shift slow)
     - 3,630 edges over adjusted capacity, all with free tracks
     - 0
     - 1,921,238 placed
   * - 010
     - 9f62b6a
     - GDS, ECO ran
     - +0.067 (sign-off +0.059)
     - 0
     - +0.129 fast (sign-off -0.174 shift slow)
     - 3,586 edges over adjusted capacity, all with free tracks
     - 0
     - 1,936,952 placed
   * - 011
     - uncommitted
     - GDS, ECO ran
     - +0.035 (sign-off +0.086)
     - 0
     - +0.112 fast (sign-off -0.142 shift slow)
     - 2,933 edges over adjusted capacity, all with free tracks
     - 0
     - 1,971,422 placed
   * - 012
     - c2be96b
     - GDS, ECO ran
     - +0.067 (sign-off +0.059)
     - 0
     - +0.129 fast (sign-off +0.127, all modes)
     - 3,586 edges over adjusted capacity, all with free tracks
     - 0
     - 1,936,952 placed
   * - 013
     - 01923bd
     - whole sign-off on GDS
     - +0.067 (sign-off +0.059)
     - 0
     - +0.129 fast (sign-off +0.127, all modes)
     - 3,586 edges over adjusted capacity, all with free tracks
     - 0
     - 1,936,952 placed
   * - 014
     - 6a34748
     - GDS, ECO ran (frozen RTL)
     - +0.094 (sign-off -0.415)
     - 0 (sign-off -0.870)
     - +0.055 fast (sign-off +0.047)
     - not kept (report overwritten by run 016)
     - 0
     - 1,922,783 placed
   * - 016
     - 3bb09ad
     - GDS, ECO ran, capacitance scaled per corner
     - +0.233 (sign-off +0.314)
     - 0
     - +0.139 fast (sign-off +0.114)
     - 2,627 edges over adjusted capacity, all with free tracks
     - 0
     - 1,928,491 placed
   * - 017
     - 231d51c
     - whole sign-off on GDS, SIGNOFF PASS
     - +0.233 (sign-off +0.314)
     - 0
     - +0.139 fast (sign-off +0.114, all modes)
     - 2,627 edges over adjusted capacity, all with free tracks
     - 0
     - 1,928,491 placed
   * - 018
     - 4130e1a
     - GDS, hardening changes, shift resets as tester inputs
     - +0.163 (sign-off +0.263)
     - 0
     - +0.115 fast (sign-off +0.121)
     - not kept
     - 0
     - about 1,925,200 placed
   * - 019
     - b9aeecb, cts settings uncommitted
     - GDS, tree from the 4 to 16 buffer sizes, SRAM buffers at the pin
     - +0.013
     - 0
     - +0.135 fast
     - not kept
     - 0
     - not kept
   * - 020
     - b9aeecb, cts settings uncommitted
     - GDS, SRAM buffers beside the leaf again
     - +0.079
     - 0
     - +0.098 fast
     - not kept
     - 0
     - not kept
   * - 021
     - 867337f
     - GDS, SRAM buffers of the 16 size
     - +0.153 (sign-off +0.261)
     - 0
     - +0.104 fast (sign-off +0.144)
     - 1,358 edges over adjusted capacity
     - 0
     - 1,925,710 placed
   * - 022
     - 867337f
     - whole sign-off --release on GDS, clean clone, SIGNOFF PASS; tap_clk 3.010 ns at its port
     - +0.153 (sign-off +0.261)
     - 0
     - +0.104 fast (sign-off +0.144, all modes)
     - 1,358 edges over adjusted capacity
     - 0
     - 1,925,710 placed
   * - 023
     - f83da73
     - GDS, tap_clk port buffer of the 8 size
     - +0.039 (sign-off +0.149)
     - 0
     - +0.134 fast (sign-off +0.136)
     - not kept
     - 0
     - not kept
   * - 024
     - f83da73
     - whole sign-off --release on GDS, clean clone, SIGNOFF PASS (release 1.0)
     - +0.039 (sign-off +0.149)
     - 0
     - +0.134 fast (sign-off +0.136, all modes)
     - 1,392 edges over adjusted capacity
     - 0
     - 1,919,212 placed
   * - 025
     - f83da73 (placement of run 024), trial tree script uncommitted
     - clock tree, constraints read again on the placement wires before repair
     - +0.001
     - 0
     - +0.100 fast
     - not routed
     - not routed
     - 1,891,618 placed
   * - 026
     - b44a73a with the frozen list of round 4, uncommitted
     - ECO on the routed 1.0 database, four rounds, sign-off layout checks
     - +0.299 (round 3, sign-off)
     - 0
     - +0.096 (round 3, sign-off)
     - incremental
     - 0
     - 1,919,210 placed
   * - 027
     - 300fb4d
     - release 1.1, sign-off with --release
     - +0.290 (sign-off)
     - 0
     - +0.022 (sign-off, shift fast)
     - incremental
     - 0
     - 1,919,210 placed
   * - 028
     - uncommitted flow on fadee91
     - release 1.2 flow, first full build: references read again, SRAM views as macros, SRAM branches, pclk trim
     - +0.220
     - 0
     - +0.131 fast
     - 2,200 edges over adjusted capacity
     - 0
     - 1,919,513 placed
   * - 029
     - uncommitted
     - shift balance of the divided trees, 0.17 ns extra ADC hold at every repair stage
     - +0.061
     - 0
     - +0.113 fast
     - 1,754 edges over adjusted capacity
     - 0
     - 1,922,097 placed
   * - 030
     - uncommitted
     - SRAM branch starts beside its net's driver, 0.03 / 0.10 ns extra ADC hold
     - +0.244
     - 0
     - +0.135 fast
     - 1,741 edges over adjusted capacity
     - 0
     - 1,933,859 placed
   * - 031
     - uncommitted
     - clk_core root buffer out, skew bound 0.15 ns, branches on strong buffers, ECO hold 0.05 ns
     - +0.198
     - 0
     - +0.105 fast
     - 2,234 edges over adjusted capacity
     - 0
     - 1,936,419 placed
   * - 032
     - uncommitted
     - SRAM branches may take extra buffers, ADC window step in the ECO
     - +0.210
     - 0
     - +0.103 fast
     - 2,183 edges over adjusted capacity
     - 0
     - 1,905,484 placed
   * - 033
     - c63c8b1
     - the ADC step gives back setup (the flow of release 1.2)
     - +0.230
     - 0
     - +0.103 fast
     - 2,183 edges over adjusted capacity
     - 0
     - 1,905,504 placed
   * - 034
     - uncommitted
     - ADC port registers held to the west strip, not kept
     - +0.159
     - 0
     - +0.095 fast
     - 2,316 edges over adjusted capacity
     - 0
     - 1,937,428 placed
   * - 035
     - fea592d
     - whole sign-off with --record on GDS, clean clone, record renewed
     - +0.230 (sign-off +0.329)
     - 0
     - +0.103 fast (sign-off +0.098, all modes)
     - 2,183 edges over adjusted capacity
     - 0
     - 1,905,505 placed
   * - 036
     - 57594b1
     - whole sign-off --release on GDS, clean clone, SIGNOFF PASS (release 1.2)
     - +0.230 (sign-off +0.329)
     - 0
     - +0.103 fast (sign-off +0.098, all modes)
     - 2,183 edges over adjusted capacity
     - 0
     - 1,905,505 placed
   * - 037
     - fea592d (layout of run 035)
     - the kit's extra DRC rules on the GDS, 862 rules, 3,433 s
     - not timed
     - not timed
     - not timed
     - as run 035
     - 0
     - as run 035
   * - 038
     - 2b47119 (layout of run 036)
     - frozen check against the 1.1 layout, 8 of 8 items pass
     - not timed
     - not timed
     - not timed
     - as run 035
     - as run 035
     - as run 035
   * - 039
     - 4bf94aa (testbench)
     - five mutant draws, default and seeds 2 to 5, four at the bars, seed 5 at 24 of 30
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - 040
     - 8738c59 with power recovery on the global routes (trial, not committed)
     - routed, sign-off power and slack: 38.25 mW
     - +0.242 (sign-off +0.349)
     - 0
     - +0.101 (sign-off)
     - not recorded
     - 0
     - 2,974,334 design area (flow)
   * - 041
     - as run 040, SRAM clock branches of sg13g2_buf_8 (trial)
     - routed, sign-off power: 37.84 mW
     - +0.237
     - 0
     - +0.103 fast
     - 215 after incremental routing
     - 0
     - 2,974,638 design area (flow)
   * - 042
     - de6ad83 (gated RTL, 1.2 flow)
     - routed with views, sign-off power, slack and clocks: 30.08 mW
     - +0.255 (sign-off +0.324)
     - 0
     - +0.092 fast (sign-off +0.111)
     - not recorded
     - 0
     - 2,980,031 design area (flow)
   * - 043
     - 6306a3d with four tree trials (not committed)
     - routed, sign-off power and clocks: 29.39, 30.06, 29.37, 29.39 mW
     - +0.235, +0.207, +0.193, +0.235
     - 0
     - +0.106, +0.100, +0.108, +0.106 fast
     - 471, 1,668, 66, 471 after incremental routing
     - 0
     - 2,959,087 / 3,015,996 / 2,961,781 / 2,959,087 design area (flow)
   * - 044
     - 197742d (branches of the 8 size, power recovery)
     - routed with views: ADC outputs' setup 0.169 ns under the hand-off constraints
     - +0.235
     - 0
     - +0.106 fast
     - not recorded
     - 0
     - not recorded
   * - 045
     - 4bcd7af
     - routed with views, sign-off power, slack, clocks, crossings, structure: 29.53 mW
     - +0.268 (sign-off +0.317)
     - 0
     - +0.104 fast (sign-off +0.115)
     - 2,799 edges over adjusted capacity
     - 0
     - 1,890,781 placed
   * - 046
     - d44a670
     - whole sign-off --record on GDS, clean clone, SIGNOFF PASS
     - +0.268 (sign-off +0.317)
     - 0
     - +0.104 fast (sign-off +0.115, all modes)
     - 2,799 edges over adjusted capacity
     - 0
     - 1,890,781 placed
   * - 047
     - 69b9f32
     - whole sign-off --release on GDS, clean clone, SIGNOFF PASS (release 1.3)
     - +0.268 (sign-off +0.317)
     - 0
     - +0.104 fast (sign-off +0.115, all modes)
     - as run 046
     - 0
     - 1,890,781 placed
   * - 048
     - 4bcd7af (layout of run 045, the DEF of runs 046 and 047)
     - the kit's extra DRC rules on the GDS, 862 rules, 3,635 s
     - not timed
     - not timed
     - not timed
     - as run 046
     - 0
     - as run 046
   * - 049
     - e4000cc (layout of run 045, the DEF of runs 046 and 047)
     - frozen check against the 1.2 layout rebuilt from 8738c59, 8 of 8 items pass
     - not timed
     - not timed
     - not timed
     - as run 046
     - as run 046
     - as run 046
   * - 050
     - e4000cc
     - clock gate proof against 1.2: every changed unit, each new gate shut and open, fault case; mutant draws of seeds 2 to 5 on the 1.3 RTL (2 and 4 pass, 3 23 of 30, 5 24 of 30)
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - 051
     - 196ec46 (1.4 RTL, flow of 1.3)
     - GDS and views; ADC window on the views 0.160 early / 0.276 late
     - +0.255
     - 0
     - +0.103 fast
     - routed
     - 0
     - as run 059
   * - 052
     - adc-window branch on 37f355e (not merged)
     - GDS and views; port registers 300 um from the pins, ECO in hand-off scenes, window 0.253 / 0.162
     - +0.163
     - 0
     - +0.105 fast
     - routed
     - 0
     - not read
   * - 053
     - adc-window branch (not merged)
     - GDS and views; port registers 40 um from the pins, window 0.276 / 0.252, clk_div2 insertion 3.148 ns
     - +0.170
     - 0
     - +0.112 fast
     - routed
     - 0
     - not read
   * - 054
     - adc-window branch (not merged)
     - ECO; 40 um in the timing-driven placement only, 0.198 ns late at the ECO, stopped before the views
     - +0.198
     - 0
     - +0.096 fast
     - routed
     - 0
     - not read
   * - 055
     - adc-window branch, c9c814d (not merged)
     - GDS and views; 300 um with a buffer driving each output wire, window 0.243 / 0.217
     - +0.218
     - 0
     - +0.107 fast
     - routed
     - 0
     - not read
   * - 056
     - b254efb
     - GDS and views from run 051's routes; ECO sizing and measured cells, window 0.275 / 0.258
     - +0.255
     - 0
     - +0.103 fast
     - as run 051
     - 0
     - as run 059
   * - 057
     - 1cd1851
     - GDS and views from run 051's routes; second ECO reading, window 0.281 / 0.268
     - +0.255
     - 0
     - +0.102 fast
     - as run 051
     - 0
     - as run 059
   * - 058
     - 7289a51
     - GDS and views from run 051's routes; ECO in hand-off scenes, window 0.282 / 0.278
     - +0.255
     - 0
     - +0.102 fast
     - as run 051
     - 0
     - as run 059
   * - 059
     - 7289a51
     - whole sign-off --record on GDS, working build of run 058
     - +0.255 (sign-off +0.327)
     - 0
     - +0.102 fast (sign-off +0.085, all modes)
     - as run 051
     - 0
     - 1,902,554 placed
   * - 060
     - 978763d
     - whole sign-off --release on GDS, clean clone, SIGNOFF PASS (release 1.4)
     - +0.255 (sign-off +0.327)
     - 0
     - +0.102 fast (sign-off +0.085, all modes)
     - as run 051
     - 0
     - 1,902,554 placed
   * - 061
     - 978763d (layout of run 059)
     - the kit's extra DRC rules on the GDS, 862 rules, no marker, 3,780 s
     - not timed
     - not timed
     - not timed
     - as run 059
     - 0
     - as run 059
   * - 062
     - 978763d (layout of run 059)
     - frozen check against the 1.3 layout rebuilt from 69b9f32, 8 of 8 items pass
     - not timed
     - not timed
     - not timed
     - as run 059
     - as run 059
     - as run 059
   * - 063
     - 1298ee8
     - mutant draws on the 1.4 RTL and testbench: default 27 and 19, seeds 2 to 5 29, 25, 28, 24 of 30 (3 and 5 below 26)
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - 064
     - 978763d
     - CI rehearsal with an empty HOME on a clean clone, 15 of 15 steps in 1,343 s
     - +0.255
     - 0
     - +0.102 fast
     - as run 051
     - 0
     - as run 059
   * - 065
     - 81e2b53
     - rebuild of 1.4 in a clean clone (final DEF as run 059) and sign-off's power check alone, 29.636 mW; breakdown by clock gate
     - as run 059
     - as run 059
     - as run 059
     - as run 059
     - as run 059
     - as run 059
   * - 066
     - 69b9f32
     - rebuild of 1.3 in a clean clone (final DEF as run 046) for the hold cell comparison, 2,481 hold cells
     - as run 046
     - as run 046
     - as run 046
     - as run 046
     - as run 046
     - as run 046
   * - 067
     - working tree at 4a9645f (accumulator gates, scan by gate nearest-first, every gate at its flops' centre)
     - detailed route; the ECO stopped in the ADC window step
     - -0.518 (route)
     - -9.39
     - +0.117 fast
     - 34 gcell edges left
     - not checked
     - not recorded
   * - 068
     - working tree at 79793a0 (only the accumulator gates at their centre, window step mended)
     - GDS; clk_core / clk_div2 / clk_div4 insertion 2.790 / 2.841 / 2.691, units turned round
     - +0.186
     - 0
     - +0.108 fast
     - not recorded
     - not checked
     - not recorded
   * - 069
     - working tree at d10ae7f (regions for four units kept through the tree)
     - tree built, clk_core latency 3.63 ns mean; stopped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - 070
     - working tree at d10ae7f (regions taken off before legalization)
     - tree built, insertion 2.642 / 2.654 / 2.595 at the tree; stopped at global route
     - +0.46 (tree)
     - 0
     - +0.1 fast (tree)
     - not recorded
     - not routed
     - not recorded
   * - 071
     - working tree at d10ae7f (regions for five units)
     - global route failed, 44% of the die over capacity
     - not timed
     - not timed
     - not timed
     - 43,166 gcell edges short
     - not routed
     - not recorded
   * - 072
     - working tree at d10ae7f (gated clock nets off in the first placement, no regions)
     - GDS; insertion 2.601 / 2.758 / 2.653, window 0.255
     - +0.157
     - 0
     - +0.062 fast
     - not recorded
     - not checked
     - not recorded
   * - 073
     - working tree at d10ae7f (as 072, each gate's flops in serpentine order)
     - GDS; insertion 2.623 / 2.615 / 2.469, window 0.228 / 0.225, 1,678 hold cells
     - +0.235
     - 0
     - +0.101 fast
     - 0
     - not checked
     - not recorded
   * - 074
     - working tree at d10ae7f (as 072, scan chains in serpentine order alone)
     - GDS; insertion 2.487 / 2.533 / 2.458, window down to 0.269
     - +0.249
     - 0
     - +0.100 fast
     - 0
     - not checked
     - not recorded
   * - 075
     - e396ee6
     - GDS and views of the 1.5 record layout (flow of run 073 at 8 threads), final DEF md5 41a07922...
     - +0.235
     - 0
     - +0.101 fast
     - 0
     - 0
     - 1,883,400 placed
   * - 076
     - 0b11279 (layout of run 075)
     - whole sign-off --record on GDS, working build of run 075; crossings failed (scan_out[0] taken by the held-data entry), 29 passed
     - +0.235 (sign-off +0.308)
     - 0
     - +0.101 fast (sign-off +0.110, all modes)
     - 0
     - 0
     - 1,883,400 placed
   * - 077
     - 95ee690
     - whole sign-off --release on GDS, clean clone, SIGNOFF PASS (release 1.5)
     - +0.235 (sign-off +0.308)
     - 0
     - +0.101 fast (sign-off +0.110, all modes)
     - 0
     - 0
     - 1,883,400 placed
   * - 078
     - layout of run 075
     - the kit's extra DRC rules on the GDS, not finished when this was written
     - not timed
     - not timed
     - not timed
     - as run 075
     - not finished
     - as run 075
   * - 079
     - layout of run 075
     - frozen check against the 1.4 layout rebuilt from 81e2b53, 8 of 8 items pass
     - not timed
     - not timed
     - not timed
     - as run 075
     - as run 075
     - as run 075
   * - 080
     - bbfc337
     - mutant draws on the 1.5 RTL and the locked testbench: seeds 2 to 5 29, 24, 28, 23 of 30 (3 and 5 below 26)
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - 081
     - 95ee690
     - CI rehearsal with an empty HOME on a clean clone, 15 of 15 steps in 1,393 s
     - +0.235
     - 0
     - +0.101 fast
     - 0
     - 0
     - as run 075
   * - 082
     - uncommitted (RTL of 208d978, shift constraints of ba8f652)
     - global route, stopped on overflow: the timed placement turned the units round and 1,065 nets had to leave the channel under the second history macro across 709 tracks
     - not read
     - not read
     - not read
     - 2% of the die over, up to 159%
     - not routed
     - not read
   * - 083
     - uncommitted, every build input equal to d30ecc0 (timed placement from the first placement's places)
     - GDS and views of the 1.6 layout at 8 threads, final DEF md5 6ab517bf...
     - +0.239
     - 0
     - +0.101 fast
     - 0
     - 0
     - 1,896,163 placed
   * - 084
     - layout of run 083
     - sign-off slack, clocks, electrical, constrained, exceptions and sdc with rst_n and presetn timed in shift: 6 of 6 pass, removal in shift +0.212 ns fast, port skew in shift 0.235 ns
     - +0.239 (sign-off +0.337)
     - 0
     - +0.101 fast (sign-off +0.073, all modes)
     - as run 083
     - as run 083
     - as run 083
   * - 085
     - layout of run 083
     - sign-off slack and clocks with the divider flops' exception taken out of the shift constraints: port skew in shift fails, div4_q 2.259 ns from the mean (2 of 3,193 port registers)
     - as run 084
     - as run 084
     - as run 084
     - as run 083
     - as run 083
     - as run 083
   * - 086
     - d30ecc0
     - whole sign-off --record on a clean clone (make signoff), SIGNOFF PASS, 30 passed; final DEF equal to run 083's
     - +0.239 (sign-off +0.337)
     - 0
     - +0.101 fast (sign-off +0.073, all modes)
     - 0
     - 0
     - 1,896,163 placed
   * - 087
     - f2c80c3
     - whole sign-off --release on GDS, clean clone, SIGNOFF PASS (release 1.6); final DEF equal to run 083's
     - +0.239 (sign-off +0.337)
     - 0
     - +0.101 fast (sign-off +0.073, all modes)
     - 0
     - 0
     - 1,896,163 placed
   * - 088
     - f2c80c3
     - CI rehearsal with an empty HOME on a clean clone, 15 of 15 steps in 1,744 s
     - +0.239
     - 0
     - +0.101 fast
     - 0
     - 0
     - as run 083
   * - 089
     - layout of run 083
     - frozen check against the 1.5 layout rebuilt from 95ee690 (final DEF as run 075), 8 of 8 items pass
     - not timed
     - not timed
     - not timed
     - as run 083
     - as run 083
     - as run 083
   * - 090
     - layout of run 083
     - the kit's extra DRC rules on the GDS, 862 rules, no marker, 8,930 s
     - not timed
     - not timed
     - not timed
     - as run 083
     - 0
     - as run 083
   * - 091
     - e10ddb0
     - CI rehearsal with an empty HOME on a clean clone, 15 of 15 steps in 1,288 s; final DEF equal to run 083's
     - +0.239
     - 0
     - +0.101 fast
     - 0
     - 0
     - as run 083
