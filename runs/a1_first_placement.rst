.. ============================================================================
.. a1_first_placement.rst
.. Run A1, first placement of the full RTL
.. ============================================================================

==================================
Run A1, first placement of the RTL
==================================

1. What was run
===============

Run A1 is ``make synth place`` on the full RTL with ``NUM_SLICES`` at 4, in
the planned outline of 453.60 x 140.40 um (core 449.28 x 136.08 um). The
outline was sized from the standard-cell estimate of the architecture plan.
Clock tree, routing and sign-off were not run on this placement.

``NUM_SLICES`` stays at 4. The locked throughput goal of 384 GB/s needs four
scratchpad write ports, one for each slice, so the design keeps four slices
and does not use the range down to 2.

2. Cells
========

Synthesis gave 93,715 cells, 39,021 of them flops, and 46 register files. The
following table lists them by unit (``build/synth/cell_counts.txt``). Logic
without a name of its own is counted with the first named cell that it feeds,
so the crossbar's multiplexers fall to the slices in the order in which they
are reached, and the four slices differ in count although they are identical.

===================  ======  ======
Unit                 Cells   Flops
===================  ======  ======
``g_slice[0..3]``    45,935  11,084
``g_rx_link[0..3]``  21,812  20,736
``u_tx_path``        8,800   3,450
``g_tx_link[0..3]``  7,458   2,684
Port buffers         5,398   0
``u_rx_steer``       2,563   536
``u_cfg``            785     262
``u_ack_queue``      737     228
``u_clk_ctrl``       227     41
Total                93,715  39,021
===================  ======  ======

The plane buffers (``g_entry`` of ``rx_link``, 20,160 flops) and the slices'
output stages (7,504 flops) hold most of the flops. Flops are 14,239 um2 of
the 21,242 um2 of placed cells. The plan had expected about 27,000 flops and
80,000 cells.

3. Placement figures
====================

The placed design has 21,242 um2 of standard cells and 285 um2 of taps, so
21,527 um2 in all, against the plan's estimate of 14,000 um2. With the
register files (12,921 um2) this is 56.3% of the core, 6.3 points over the
target of revision A before any clock tree or hold repair.

=================================  ========================
Figure                             A1 (placement)
=================================  ========================
Standard cells and taps            21,527 um2
Utilization (cells, taps, macros)  56.3%
Threshold voltage of cells         R 76.7%, L 15.0%, SL 8.3%
WNS, TNS at SS                     -27.0 ps, -36.0 ps
Hold at FF, worst                  -10.5 ps before any tree
Global placement overflow          0.100
Routing estimate, top 1% / 5%      1.027 / 0.80 of target
=================================  ========================

Synthesis chose SLVT for 2.2% of cells and repair raised it to 8.3%, well
under the specification's 35%.

4. Density by band
==================

Cell density is given over the free area of each band (the core less the
macros), from the placed DEF. The east strip, which revision B cedes, stays
nearly empty, as intended.

========  ========  ==========  ==================
Band      Height    Cells       Density of free
========  ========  ==========  ==================
Link      53.73 um  12,175 um2  50.4% (57% in the columns)
Macro     67.23 um   7,137 um2  41.3% (52% in the columns)
Output    15.12 um   2,214 um2  32.6%
========  ========  ==========  ==================

The output band is too small for the slices' output stages (about 4,400 um2
of cells), so the placer moved half of them into the macro band's channels.

5. Worst paths
==============

The following lines are the failing and nearly failing paths of
``3_place.units.txt``, grouped by the units at their two ends.

::

    start -> end          paths    worst  worst endpoint
    u_cfg -> u_tx_path        2    -27.0  u_tx_path.idle$_DFFE_PP_/D
    other -> other           17     -5.4  g_slice[2].u_slice.u_tracker.select_older_q$_SDFF_PP0_/D
    u_cfg -> other            1      6.0  g_tx_link[2].u_tx_link.vc0_count[3]$_SDFF_PP1_/D
    port -> other             1     19.6  g_rx_link[0]....u_order_queue.head_valid$_SDFFE_PP0P_/D

The worst path runs from the configuration register ``cfg_margin`` through
the plane comparison into ``u_tx_path.idle``, which needs a period of
693.7 ps. It is a logic depth fault in the RTL and is being reworked there.

6. Outcome
==========

The outline of the plan is too small for the real design, and its output
band too low. Run A2 resizes both from this placement.
