First route and the sign-off timing checks
==========================================

The run 006 tree was routed. Global routing with adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above left 4,331 gcell edges over the adjusted
capacity by 7,991 tracks, all with free tracks, in the lane array near the
solver and at the capture column's channels. Detailed routing finished with
no violation in 63 s, antenna repair added 27 diodes and check_antennas found
none. The flow's own extraction met setup and hold at both corners in func
mode (clk_core +0.061 ns setup at the slow corner, +0.067 ns worst hold at the
fast corner), so the ECO step found nothing to do. Fill, the final netlist,
the GDS merge and the picture followed.

Sign-off was then run on the layout checks alone (slack, clocks, electrical,
routing, antenna, macros, grid, placement). Placement, macros, grid, routing
and antenna passed every item but the stale pending rows. The rest failed::

    fail setup/func/slow_1p08V_125C: -0.17232 ns, u_regs.u_core.diag_memory[1]$_DFFE_PP0P_/Q
         to u_capture.diag_data_capture[14]$_DFF_P_/D; 2 of 27639 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.75727 ns, u_regs.u_apb.diag_req$_DFFE_PP0P_/Q
         to u_regs.u_diag_req_sync.stage$_DFF_PP0_/D; 338 of 27648 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -1.3726 ns, u_clocks.div4_q$_DFF_PP0_/Q to scan_out[10]
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.975 ns (at most 1.2), u_clocks.div4_q$_DFF_PP0_/CLK
    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0] ...

The flow timed func mode only. In shift mode scan_clk reaches the APB flops
through the pclk tree (1.3 ns) and the core flops through the clk_core tree
(2.7 ns), so every handshake flop pair misses hold, and the divider flop at
the end of a chain is a port register about 2 ns ahead of the mean. Sign-off's
extraction at the slow corner read setup 0.23 ns worse than the flow's.

The fixes, in run 008:

- Shift mode is timed beside func from the tree on, in two more scenes, so
  that hold repair covers it.
- Setup is repaired with a margin of 0.25 ns at the tree and at global route.
- The divider flops sit one place before the end of their chain, and the flop
  after them takes its scan input through a buffer, which hold repair can pad.
- Each scan_in port gets a buffer, since the port buffering skips ports under
  case analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (func, own extraction)
     - Sign-off
   * - worst setup, slow (ns)
     - +0.061
     - −0.172 func
   * - worst hold, fast (ns)
     - +0.067
     - −0.377 shift
   * - worst hold, slow (ns)
     - +0.210
     - −0.757 shift, −1.373 at an output
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - cell area (um2)
     - 1,893,953
     - 1,894,000

Sign-off's DRC, LVS, IR drop, power and the function checks were not run on
this layout.
