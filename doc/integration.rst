Integration notes
=================

The tuner is handed to the chip as one hard block, ``lct_tuner``, with its
layout, abstract, timing models, constraints, netlist and parasitics. Each
view is built from the final database by ``make views`` into
``build/lct_tuner/views``. The ports and registers are specified in
``doc/interface.rst``, and the clocks and floorplan in ``doc/plan.rst``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``lct_tuner.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``lct_tuner.lef``
     - abstract with pin shapes, antenna figures, supply straps and obstructions
   * - ``lct_tuner_slow.lib``
     - timing model at 1.08 V, 125 C
   * - ``lct_tuner_fast.lib``
     - timing model at 1.32 V, -40 C
   * - ``lct_tuner_func.sdc``
     - functional constraints, resolved to numbers
   * - ``lct_tuner_shift.sdc``
     - scan shift constraints, resolved to numbers
   * - ``lct_tuner.v``
     - final netlist without fill
   * - ``lct_tuner.spef``
     - parasitics of the final layout

Outline and pins
----------------

The die is 2,517.12 x 1,806.84 um, and the core inside it 2,496.96 x
1,784.16 um. The ADC link pins are on Metal3 on the west edge, the tap bus
and tap_clk on Metal3 on the east edge, and the clocks, resets, APB,
interrupt and scan pins on Metal2 on the south edge. Signals use Metal1 to
Metal5 inside the block, so the chip can route over it on TopMetal1 between
the supply straps and on TopMetal2.

Supply
------

VDD and VSS are upright TopMetal1 straps, 2.2 um wide at a pitch of 50.4 um,
which are the block's supply pins along their whole length. The chip's flat
TopMetal2 straps are expected at a pitch of 75.6 um, VSS first at 13.6 um
above the die's lower edge and VDD half a pitch above it. The block's IR drop
is measured with the supply fed only at those crossings, and the chip's own
drop down to TopMetal2 must fit in what is left of the 2% limit.

Clocks
------

clk_core enters at the middle of the south edge. Its insertion delay to the
registers is about 2.46 ns at the slow corner and 0.99 ns at the fast corner
(mean over the register clock pins, run 017). The ADC link budgets assume that the
ADC's flops see a clock tree of the same insertion delay, so the chip must
balance the ADC's clock to this figure. tap_clk is clk_div4 forwarded, and
tap_word and tap_load are timed against it at the east pins. pclk is
asynchronous to clk_core and needs no balancing. scan_clk is used only with
scan_mode high.

Timing models
-------------

The models hold the functional mode, with scan_mode and scan_en low. Each is
written with only its own corner loaded, from the constraints without the
boundary driver and load, so the chip's own drivers and loads apply. Arcs
count from clk_core and pclk at their ports and include the clock trees
inside the block. The slow model takes the extracted capacitance scaled by
1.12 and the fast model by 0.88, as sign-off does, because the kit's
extraction rules are nominal only. ``lct_tuner.spef`` holds the nominal
extraction. The false path to scan_out is left out of
the models, so they hold clock-to-output arcs on scan_out that functional
timing at the chip can ignore. rst_n and presetn each have a setup arc only
(to clk_core and to pclk), from the bound on their release, because their
hold is left unchecked on purpose.

Constraints
-----------

The ADC and APB port delays count from a reference register whose clock
arrival is the mean of its domain's port registers, which the hand-off
constraints name with ``-reference_pin``. They are resolved at the slow
corner of the final layout, and they must be written again after any change
to the layout.
