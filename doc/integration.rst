Integration notes
=================

The tuner is handed to the chip as one hard block, ``lct_tuner``, with its
layout, abstract, timing models, constraints, netlist and parasitics. ``make
views`` builds each view from the final database into
``build/lct_tuner/views``, and ``make check-views`` checks them. The ports and
registers are specified in Ports and registers, and the clocks and floorplan
in the lct_tuner specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``lct_tuner.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``lct_tuner.lef``
     - abstract with pin shapes, antenna figures, supply pins and
       obstructions
   * - ``lct_tuner_slow.lib``, ``lct_tuner_fast.lib``
     - functional timing models at 1.08 V, 125 C and at 1.32 V, -40 C
   * - ``lct_tuner_shift_slow.lib``, ``lct_tuner_shift_fast.lib``
     - scan shift timing models at the same corners
   * - ``lct_tuner_func_slow.sdc``, ``lct_tuner_func_fast.sdc``
     - functional constraints, resolved to numbers at each corner
   * - ``lct_tuner_shift_slow.sdc``, ``lct_tuner_shift_fast.sdc``
     - scan shift constraints, resolved to numbers at each corner
   * - ``lct_tuner.v``
     - final netlist without fill cells
   * - ``lct_tuner.spef``
     - parasitics of the final layout, nominal extraction

Each timing model and constraint file is written in a session that holds
only its own corner's libraries and parasitics. With both corners loaded, a
generated clock's latency and the fast model's clock-to-output would take
the slow corner's delays, which hides hold misses at the chip. The views
must be written again after any change to the layout.

Release 1.6 replaces release 1.5 at the chip with no change to the
outline, ports, pin shapes, pin layers and pin order, or to the TopMetal1
straps with their vias: sign-off's frozen check passed all eight items
against the final layout of 1.5 rebuilt from commit 95ee690 (``make
dropin``, run 089). The port budgets are unchanged. The function changes
only in the register bank and the sequencer (release notes, Release 1.6).
In shift mode rst_n and presetn are now timed as tester inputs, so the shift
models carry setup and hold arcs for them. The clock latency of the new
layout differs, so the ADC's clock tree must be balanced to the new figures
below (ADC clock tree), and the timing models and constraints must be taken
again. The ADC clock window is 0.255 ns early and 0.237 ns late, against
0.228 and 0.225 ns in 1.5 (ADC clock tree).

Outline
-------

The die is 2,517.12 x 1,806.84 um, and the core inside it 2,496.96 x
1,784.16 um. Signals use Metal1 to Metal5 inside the block, and the abstract
obstructs those five layers over the whole die. TopMetal1 is open between
the supply straps, so the chip can route over the block there and on
TopMetal2.

Pins
----

``make check-views`` compares this table with the abstract and the
slow-corner constraints, and ``flow/check_views.py --print-pins`` writes it
again from them. The budget is the external delay of the port's maximum
constraint (``in`` or ``out``), the clock's period, or the bound of an
asynchronous reset. The minimum delay is 0 on every timed port. Scan ports
are given with their shift budget, because scan_in is held at 0 and
scan_out is not timed in functional mode. scan_en and scan_mode are held
static in both modes.

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Layer
     - Clock
     - Budget (ns)
   * - adc_atten[2:0]
     - west
     - Metal3
     - clk_core
     - out 4.1
   * - adc_capture
     - west
     - Metal3
     - clk_core
     - out 4.1
   * - adc_data[23:0]
     - west
     - Metal3
     - clk_core
     - in 4.1
   * - adc_valid
     - west
     - Metal3
     - clk_core
     - in 4.1
   * - tap_clk
     - east
     - Metal3
     - tap_clk
     - forwarded clk_div4
   * - tap_load
     - east
     - Metal3
     - tap_clk
     - out 10
   * - tap_word[159:0]
     - east
     - Metal3
     - tap_clk
     - out 10
   * - clk_core
     - south
     - Metal2
     - clk_core
     - period 6.25
   * - irq
     - south
     - Metal2
     - pclk
     - out 9
   * - paddr[11:0]
     - south
     - Metal2
     - pclk
     - in 9
   * - pclk
     - south
     - Metal2
     - pclk
     - period 20
   * - penable
     - south
     - Metal2
     - pclk
     - in 9
   * - prdata[31:0]
     - south
     - Metal2
     - pclk
     - out 9
   * - pready
     - south
     - Metal2
     - pclk
     - out 9
   * - presetn
     - south
     - Metal2
     - asynchronous
     - max delay 20
   * - psel
     - south
     - Metal2
     - pclk
     - in 9
   * - pslverr
     - south
     - Metal2
     - pclk
     - out 9
   * - pwdata[31:0]
     - south
     - Metal2
     - pclk
     - in 9
   * - pwrite
     - south
     - Metal2
     - pclk
     - in 9
   * - rst_n
     - south
     - Metal2
     - asynchronous
     - max delay 6.25
   * - scan_clk
     - south
     - Metal2
     - scan_clk
     - period 40
   * - scan_en
     - south
     - Metal2
     - none
     - static
   * - scan_in[15:0]
     - south
     - Metal2
     - scan_clk
     - in 10
   * - scan_mode
     - south
     - Metal2
     - none
     - static
   * - scan_out[15:0]
     - south
     - Metal2
     - scan_clk
     - out 10

Supply
------

VDD and VSS are upright TopMetal1 straps, 2.2 um wide. Each net has a strap
every 50.4 um, and the two nets alternate 25.2 um apart. The straps are the
block's supply pins along their whole length. The block's IR drop is
measured with the supply fed only where the chip's TopMetal2 straps cross
them (see Chip obligations).

Clocks
------

clk_core and pclk enter at the middle of the south edge. The latency in the
table is the mean over the register clock pins of a clock, midway between
the early and the late arrival (run 086). tap_clk is taken at its port. The
extremes and the arrival differences between the synchronous clocks are in
Exit criterion 1: clock latency.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - clk_core
     - 2.467
     - 0.979
   * - clk_div2
     - 2.523
     - 1.015
   * - clk_div4
     - 2.415
     - 0.985
   * - tap_clk, at the port
     - 2.653
     - 1.061
   * - pclk
     - 2.510
     - 1.049
   * - scan_clk, shift mode
     - 2.657
     - 1.063

tap_clk is clk_div4 forwarded, and tap_word and tap_load are timed against
it at the east pins. pclk is asynchronous to clk_core, but its tree is
trimmed to the synchronous trees' latency, because in shift mode scan_clk
reaches the APB registers through it. The APB budgets count from its
latency. scan_clk is used only with scan_mode high.

Timing models
-------------

The functional models hold scan_mode and scan_en low, and the shift models
hold both high, with scan_clk driving every domain. The chip times scan
shift through the block with the shift models, from scan_in to scan_out and
on the ports that the tester drives. Each model is written from its mode's
constraints without the boundary driver and load, so the chip's own drivers
and loads apply. Arcs count from the clock ports and include the clock trees
inside the block. The slow models take the extracted capacitance scaled by
1.12 and the fast models by 0.88, as sign-off does, because the kit's
extraction rules are nominal only. In the functional models rst_n and
presetn each have a setup arc only, from the bound on their release into
the synchronizers. In the shift models they have setup and hold arcs against
scan_clk, from recovery and removal at the block's reset endpoints.

Constraints
-----------

The ADC, APB and tester budgets count from the clock at the registers
outside the block, which the chip balances to this block's latency. The
project's constraints name that clock with ``-reference_pin``, at a register
near the mean arrival of the port's domain. That pin is inside the block,
and its arrival differs between the corners. The hand-off constraints
replace it with a virtual clock of the same period, named after the clock
with ``_external`` (clk_core_external, pclk_external, scan_clk_external).
Its ``set_clock_latency -min`` and ``-max`` are the mean early and late
arrival of the block's registers at that corner, with the 5% derate. The
false paths and delay bounds that name a clock name its virtual twin too.

There is one file per mode and corner because SDC's ``-min`` and ``-max``
latency stand for the early and late arrival within one analysis. A single
file with the slow latency as ``-max`` and the fast one as ``-min`` would
time the slow corner's hold against the fast latency, 1.4 ns too early.

.. list-table::
   :header-rows: 1

   * - Virtual clock
     - Slow, early and late (ns)
     - Fast, early and late (ns)
   * - clk_core_external
     - 2.315, 2.619
     - 0.914, 1.045
   * - pclk_external
     - 2.354, 2.667
     - 0.979, 1.118
   * - scan_clk_external
     - 2.490, 2.824
     - 0.990, 1.135

The project's constraints and the hand-off constraints count from the same
early and late latency. They differ at the outputs because the project's
reference register shares the clock root and trunk with each output
register, and the timer credits the derate on that common part back to the
check. The virtual clock shares no path with the block, so the hand-off
constraints are stricter at the ADC outputs by that credit, up to 0.143 ns
in setup at the slow corner and 0.060 ns in hold at the fast corner
(run 046). The ADC inputs agreed within 2 ps. The flow's reference registers
lay within 3 ps of their clock's mean at both corners in both modes.

Chip obligations
----------------

ADC clock tree
~~~~~~~~~~~~~~

The ADC link budgets assume that the ADC's flops see clk_core with the
latency of clk_core_external at both corners. The chip must balance the
ADC's clock tree to 2.467 ns at the slow corner and 0.979 ns at the fast
corner (2.446 and 0.970 ns for 1.5). The slack of the ADC link under the
hand-off constraints (run 083, ``make -f tests/timing/timing.mk
port-slack`` on the views) is what a mismatch can use.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow setup, hold (ns)
     - Fast setup, hold (ns)
   * - adc_data, adc_valid in
     - 0.276, 0.692
     - 1.256, 0.255
   * - adc_capture, adc_atten out
     - 0.284, 0.784
     - 1.247, 0.237

An ADC clock that is late by some amount takes it from the input setup and
the output hold slack, and an early one from the input hold and the output
setup slack. The ADC's clock must therefore arrive within 0.255 ns before
and 0.237 ns after the latency above, at each corner (0.35 and 0.07 ns in
release 1.0, 0.257 and 0.245 ns in 1.1, 0.259 and 0.236 ns in 1.2, 0.272
and 0.272 ns in 1.3, 0.282 and 0.278 ns in 1.4, 0.228 and 0.225 ns in 1.5).
Release 1.6 misses its window of 0.272 ns on each side. adc_valid's input
hold and adc_capture's output hold at the fast corner are set by the wire
from their registers to the west pins, and every cell that the window step
tried at adc_capture's pin cost about three times its hold gain in setup. The miss stands in ``signoff/pending`` with
its figure, and ``make -f tests/timing/timing.mk adc-window`` fails a build
whose views give less than that figure. The routed ECO stage brings each
ADC port to its balance in scenes of the hand-off constraints
(``flow/adc_window.tcl``, derived in the specification under Port
budgets).

Supply straps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's supply reaches the block through flat TopMetal2 straps at a pitch
of 75.6 um, VSS first at 13.6 um above the die's lower edge and VDD half a
pitch above it, joined to every TopMetal1 strap that they cross. The static
IR drop limit of 2% per rail is shared between the levels, because their
drops add. The block's own drop, fed at those crossings, is 0.121% of the
supply on VDD (1.45 mV) and 0.069% on VSS (0.82 mV), from sign-off's ir
check of run 086. The block keeps a share of 0.25%, which leaves room
for spare cells and later changes, and the chip's grid from its pads down to
the crossings must stay within the remaining 1.75% on each rail.

Power
~~~~~

On the testbench's sustained workload the block takes 26.1 mW at the
typical corner (1.2 V, 25 C) on sign-off's power check (run 086): 6.8 mW in
the clock network, 12.0 mW in the flops, 6.3 mW in the logic and 0.9 mW in
the SRAMs, of which 0.03 mW is leakage. The activity comes from a
simulation without cell delays, so glitch power is not included. Release
1.5 took 26.2 mW, release 1.4 29.6 mW and release 1.2 38.3 mW on the same
run.

By unit, from ``make power-breakdown``, the flops and the cells that keep
their unit's name take the power below. The clock tree, repair and hold
buffers that the layout adds carry no unit name and are counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Power (mW)
   * - u_corr, correlator
     - 7,477
     - 7.59
   * - u_capture, capture
     - 1,399
     - 2.78
   * - u_solver, solver
     - 3,167
     - 2.32
   * - u_seq, sequencer
     - 729
     - 0.30
   * - u_regs, register bank and its synchronizers
     - 1,324
     - 0.50
   * - u_history, history store
     - 830
     - 0.26
   * - u_resets and u_clocks
     - 20
     - 0.11
   * - cells added by the layout (tree, repair and hold buffers, port
       buffers, fill and taps)
     - 251,275
     - 12.26

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The block's rows are filled with filler cells, but its GDS has no metal fill.
The kit's density rules were not run on the block, because sign-off turns
them off above 10,000 cells. The chip must fill Metal1 to TopMetal2 over the
block and check density on the whole chip.

Taps and tap_clk
~~~~~~~~~~~~~~~~

The taps latch tap_word on tap_clk. The block times tap_word and tap_load
against tap_clk as it leaves the east pins, with 10 ns of output delay for
setup and 0 for hold. The chip's route from the east pins to the taps,
together with the taps' setup time, must fit in those 10 ns as a difference
between data and clock. For hold, tap_clk may reach the taps later than
tap_word by at most the hold slack at the pins less the taps' hold time
(0.446 ns at the slow corner, 0.143 ns at the fast corner, run 083).

Spare cells
-----------

The block holds 640 spare cells for metal-only changes, in 64 groups of ten
placed after global placement (``flow/spares.tcl``), about 0.5% of the
placed cells. Each group has two sg13g2_inv_1, two sg13g2_nand2_1, two
sg13g2_nor2_1, one sg13g2_mux2_1, one sg13g2_buf_2 and two sg13g2_dfrbpq_1.
Each unit gets groups in proportion to its registers, at least four, and
each group stands at the middle register of its share of the unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Groups
     - Cells
   * - ADC strip
     - u_capture
     - 4
     - 40
   * - lane array
     - u_corr
     - 34
     - 340
   * - solver
     - u_solver, u_history
     - 16
     - 160
   * - sequencer
     - u_seq
     - 4
     - 40
   * - APB bank
     - u_regs
     - 6
     - 60

A spare is named ``spare_<unit>_<group>_<kind>_<index>`` (for example
spare_lanes_07_nand_1), so that a query such as ``get_cells spare_solver_*``
finds those of one unit. Every input is tied to one of three sg13g2_tielo
cells of its group (``spare_<unit>_<group>_tie_<index>``), so the flops are
held in reset with the clock pin low, and every output is open. The spares
are in no scan chain and on no clock net, and ``flow/check_floorplan.py``
checks both. The gates and tie cells are dont_touch, so that repair neither
uses nor resizes them. The flops are not, because a dont_touch flop stops
the tree builder. A metal-only change disconnects a spare's inputs from
its tie cell, routes them and its output with the changed nets, and leaves
the base layers as they are. The timing check lists the spare flops'
clock pins as unclocked, which the path-group report accepts by name.

In releases 1.2 and 1.3 every spare is unused. The five registers of the REJECTED
interrupt, which release 1.1 held in spare flops outside the scan chains,
are synthesized from the RTL and stand in the chains with the rest. The 16
chains hold 13,221 flops: 669 on the pclk tree, 10 chains of 846 or 847 on
clk_core, four of 841 on clk_div2 and 727 on clk_div4.

What the views leave out
------------------------

- The functional models have no arc from clk_core to tap_clk, so the chip
  takes tap_clk's latency from the table under Clocks.
- The functional models leave out the false path to scan_out, so they hold
  clock-to-output arcs on scan_out that functional timing at the chip can
  ignore.
- The capture cycle of a scan test (scan_mode high, scan_en low) has no
  constraints or model. It is not a functional mode.
- The models carry no internal paths and no power beyond leakage.
- ``lct_tuner.spef`` is the nominal extraction. The models and constraints
  were resolved with the capacitance scaled per corner.
- The GDS has no metal fill, and the SRAM layouts inside it are the kit's.
