Run 012: scan input buffers without brackets in their names
===========================================================

Run 010 left two shift-mode hold misses at sign-off (-0.174 ns at the slow
corner, -0.011 ns at the fast one), from scan_in ports to scan data pins, and
the flow's own extraction disagreed with sign-off on the same nets (241 fF
against 2.7 fF). The parasitics check then showed the cause::

    fail slow_1p08V_125C: 32 of 128262 loaded nets have no or partial parasitics
         (unrouted or open?): scan_in[0], scan_in[10], scan_in[11] ...

The sixteen scan_in buffers were named after their ports
(``scan_in[3]_buffer305``). The parasitics reader does not match the escaped
instance name, so the port nets and the buffered nets lost their wires in
sign-off's timing, and the hold figure there rested on pin capacitance alone.
The buffers are now named without brackets (``scan_in_3_buffer305``). Nothing
else changed, and the flow's figures are the same to the last digit.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 010
     - Run 012
   * - parasitics
     - 32 nets unannotated at each corner
     - all annotated
   * - hold, shift, slow (ns)
     - -0.174 (2 ends)
     - met
   * - hold, shift, fast (ns)
     - -0.011 (1 end)
     - met
   * - worst setup / hold, all modes (ns)
     - +0.059 / -0.174
     - +0.059 / +0.127

The sign-off run covered placement, macros, grid, routing, antenna, slack,
clocks, electrical, sdc, constrained, exceptions, corners and parasitics, and
all passed; its figures are in ``runs/signoff.csv``. Power, IR drop, DRC, LVS
and the netlist checks were not run.
