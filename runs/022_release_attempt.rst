Runs 022 and 023: first release attempt, and the tap clock port buffer
=====================================================================

``make signoff SIGNOFF_FLAGS="--release --record"`` ran on a clean clone of
commit 867337f and rebuilt the layout of run 021 byte for byte (the same
DEF). The project's checks passed, but the command stopped at its start::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it
        in a run of your own

The figures were therefore recorded by a run of their own
(``--only bench,size,placement,routing,power,slack,exceptions,constrained,sdc,goals
--record``, 581 s), committed as 09fd8e6, and ``make signoff
SIGNOFF_FLAGS=--release`` was started again in the same clone.

The exit report of that layout failed on the forwarded tap clock::

    FAIL tap_clk: insertion delay 3.010 ns at the slow corner

tap_clk leaves the last clk_div4 tree buffer (sg13g2_buf_16) through the
port buffer that port buffering puts on every output, an sg13g2_buf_1, which
drove the wire to the east pin and put the port 0.507 ns behind the tap
registers. Run 023 (commit f83da73) gives that buffer the 8 size after the
tree is built. The second release run of 867337f went on to the end and
passed (``SIGNOFF PASS lct_tuner: 31 passed``, in 1,587 s), but its layout
was no longer the one to release.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 022
     - Run 023
   * - tap_clk at its port (ns)
     - 3.010
     - 2.725
   * - tap_clk against the tap registers (ns)
     - 0.507
     - 0.228
   * - sign-off setup / hold slack (ns)
     - +0.261 / +0.144
     - +0.149 / +0.136
