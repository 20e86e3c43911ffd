Placement faults before the clock tree
======================================

Three faults stood between the placed design and the stages after it. Each
was mended and the flow was run again from synthesis through placement with
LANES = 8.

Scan outputs on the tie-low net
-------------------------------

Synthesis drives all sixteen scan_out ports from one tie-low net, and the
floorplan's buffer removal leaves that net named ``scan_out[0]``, shared with
the constant D inputs of ``u_capture.square_i[1]`` and ``square_q[1]`` and the
SRAMs' tied BIST pins. Stitching took the ports off the net but left its name,
so a netlist written from the database joins those D inputs to the chain end
that drives port ``scan_out[0]``. Each scan output now gets a net of its own
named after the port and a buffer behind the last flop, and the shared net is
renamed. The stitch script compares the net of every functional pin before and
after stitching and fails if one moved or if a net bears the name of a port
that it does not carry. Run with the old stitching on the same database, the check failed::

    functional pins compared: 364326
    functional pins on another net: 0
    nets named as a port they do not carry: 1
      scan_out[0]

With the new stitching it reports 0 and 0 (``reports/scan_stitch.rpt``).

Technology LEF
--------------

The kit's technology LEF names the via rule ``viaTop1Array``, which the
platform's LEF that sign-off reads does not have. The flow now reads the
platform's technology LEF. The early sign-off run read the placed DEF::

    PASS  exceptions   3 of 3 items passed, 99 s
    PASS  constrained  19 of 19 items passed, 99 s
    PASS  sdc          22 of 22 items passed, 99 s
    SIGNOFF PARTIAL lct_tuner (not signed off): 4 passed

The failure on the old DEF was not run again here.

Chain balance
-------------

The chains were cut by the count of scan units, a synchronizer pair counting
as one, so one clk_core chain came to 850 flops against a best split of 847.
The cut now follows the count of flops, and the floorplan check keeps its
allowance of two flops over the best split, which covers a pair that cannot
be split.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - longest chain, best split
     - 850, 847 (check fails)
     - 847, 847
   * - functional pins moved by stitching
     - not checked
     - 0
   * - early sign-off on the placed DEF
     - errors on the via rule
     - reads the DEF, PARTIAL with 4 passed
   * - setup at placement, clk_core (ideal clocks)
     - −2.00 ns (run 002)
     - −1.30 ns

The RTL changed between the two runs, so the slack figures are not a
comparison of these fixes.
