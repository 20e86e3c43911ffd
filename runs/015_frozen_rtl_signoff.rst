Run 015: whole sign-off on the frozen RTL, and its setup miss
=============================================================

The frozen RTL (commit 85a49fa) was synthesized again and taken through the
flow inside the frozen outline. The flow's own report met timing (clk_core
setup +0.094 ns slow, hold +0.055 ns fast), and a whole sign-off run in the
working tree passed 28 checks, but failed setup at the slow corner::

    slack setup/func/slow_1p08V_125C -0.41514 ns (at least 0),
        u_regs.u_core.diag_memory[0]$_DFFE_PP0P_/Q to
        u_capture.diag_data_capture[35]$_DFF_P_/D; 3 of 27639 endpoints miss

The path runs from the diagnostic memory select in the register bank through
the 9-to-1 word mux of the capture macros to the diagnostic capture word,
across most of the capture column. It is driven by small inverters and a
nand4 on long wires (0.60, 0.88 and 1.28 ns stages), so its delay follows
the wire capacitance closely. The kit's extraction rules are nominal only,
and sign-off takes the slow corner at 1.12 times their capacitance and the
fast corner at 0.88 times, while the flow timed both corners on the nominal
extraction. The same layout, read in the router's timer with the flow's
extraction scaled by 1.12, gave -0.36 ns on the same endpoint and the same
three diagnostic endpoints as the worst.

The flow now writes a scaled copy of each extraction for the slow and for the
fast scenes of both modes (``flow/scale_spef.py``, ``RCX_MAX_SCALE`` and
``RCX_MIN_SCALE``), so the ECO round repairs what sign-off sees. The timing
models of the hand-off views take the same scaled parasitics.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flow, nominal RC
     - Sign-off
     - Flow, scaled RC (run 016)
   * - clk_core setup, slow
     - +0.094
     - -0.415
     - +0.233
   * - hold, fast
     - +0.055
     - +0.047
     - +0.139

The run also showed that repair had put an inverter pair and a buffer
between the divider flop div4_q and its scan mux. The path-group script took
the flop for a tree sink (2.389 ns of clk_core skew) until it was taught to
follow buffers and inverters. The cells are left in place: they lie ahead of
the clk_div4 tree, whose latency is measured through them and balanced.
