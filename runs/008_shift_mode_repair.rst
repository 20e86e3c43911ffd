Shift mode in the repair
========================

Run 008 carried the fixes of run 007: shift mode timed in two more scenes
from the tree on, a setup margin of 0.25 ns, buffers on the scan inputs and
the divider flops one place before the end of their chain with a buffer into
the next scan input.

Hold repair now covered shift mode and added about 5,000 buffers over the
stages, mostly on the handshake flops between the pclk and clk_core trees
and on the scan inputs. One end stayed open at every stage::

    Startpoint: u_clocks.div4_q$_DFF_PP0_
    Endpoint: u_corr.g_entry[4].g_complex.sum_im[33]$_DFF_P_ (SCD)
       0.08    0.08   clock network delay (propagated)
      -0.84   slack (VIOLATED)

Setup repair had removed the buffer in front of the scan input, which put the
scan input back on the divider's Q net. That net belongs to the clock, and
hold repair does not pad it. The link now starts with a delay cell
(sg13g2_dlygate4sd3_1) under dont_touch, which repair keeps and behind which
it can add delay.

At detailed route the diagnostic capture path from
``u_regs.u_core.diag_memory`` to ``u_capture.diag_data_capture`` missed setup
by 0.367 ns despite the margin given at global route, so the ECO step ran for
the first time. It repaired setup on the extracted wires, rerouted 1,489
nets, and ended at +0.257 ns with no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - worst setup, slow, flow extraction (ns)
     - +0.061
     - +0.257 after the ECO
   * - worst hold, fast, func and shift (ns)
     - not timed in shift
     - −0.769 (one end)
   * - instances without fill
     - 124,115
     - 131,222
   * - utilization
     - 67%
     - 68%
   * - largest latency, slow (ns)
     - 2.57
     - 2.87
   * - worst arrival difference, slow / fast (ns)
     - 0.260 / 0.103
     - 0.488 / 0.242

Sign-off was not run on this layout.
