.. ============================================================================
.. b2_route.rst
.. Run B2, revision B routed from revision A's netlist
.. ============================================================================

===================================================
Run B2, revision B routed from revision A's netlist
===================================================

1. What was run
===============

Run B2 takes revision B from the final layout of run A10
(``build/flow/A_next``) to a GDS with ``make final REVISION=B
START_DIR=build/flow/A_next PNR_THREADS=6``, in 13 min 19 s. It is the first
routed layout of revision B. Run B1 had placed revision B from synthesis and
stitched its own chains, which the frozen netlist does not allow.

Revision B no longer starts from synthesis. ``flow/start_chains.tcl`` reads
the chain order from revision A's final netlist, passing the buffers and
inverter pairs that repair put on the shift links. ``flow/start_netlist.tcl``
then swaps revision A's synthesized netlist to scan flops, as the floorplan
of revision A does, and chains it in that order. The result,
``build/flow/B/1_scan.v``, holds every flop name and all 80 chains of
revision A, and none of its tree, repair, hold, tie or port delay cells, nor
its sizing. Both steps took 6 s. Placement skips the stitch, and the tree
stage skips the reorder by clock arrival, so the chains stay as they are.

The floorplan of revision B sets the repair to keep the logic, so that it may
size and buffer cells but not rebuild cones of logic or swap pins. Trial B2t
ran without this setting. Its placement rebuilt 644 cones and swapped pins
on 41 cells, which the frozen netlist does not allow, and it was stopped at
the tree.

2. Figures by stage
===================

The following table gives run B2 by stage. Slacks are in ps, setup at the
slow corner and hold at the fast one, from the stage's own estimate until
routing and from extracted wires after. Area is the standard-cell area, taps
and macros excluded. Clock buffers include the 46 that clock the register
files. Utilization is the figure of the flow's area report (cells, taps and
macros over the core).

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     Placement   Tree        Global      Routed      ECO
=========================  ==========  ==========  ==========  ==========  ==========
WNS                        -1.9        +2.3        +5.7        +12.7       +12.7
TNS                        -1.9        0.0         0.0         0.0         0.0
Hold                       --          +3.0        +6.2        -7.0        +7.0
Standard-cell area (um2)   21,932      23,175      23,434      23,434      23,661
Utilization                54%         56%         57%         57%         57%
Hold cells added           36          9,107       3,927       --          3,888
Port delay cells placed    --          3,936       --          --          --
Clock buffers              --          2,166       2,166       2,166       2,166
Gcell edges over capacity  --          --          15          --          15
Router DRC markers         --          --          --          0           0
=========================  ==========  ==========  ==========  ==========  ==========

Global routing left 15 gcell edges above the adjusted capacity, each by one
track and all with free tracks, against 41 in run A10. Detailed routing took
2 min 22 s with no violation, and the ECO rerouted 7,670 nets, again without
a violation. Signal wire length is 1,356,213 um (run A10 1,397,567 um).

The following table compares the final netlists of runs A10 and B2. Cells
are the instances other than taps, fill and decap cells.

=========================  ============  ============
Final netlist              A10           B2
=========================  ============  ============
Cells                      134,517       131,966
Hold cells                 22,413        19,796
Flops                      40,167        40,167
Clock buffers              2,174         2,166
Utilization (checked)      49.4%         57.1%
=========================  ============  ============

Revision B has 2,551 cells fewer than revision A, and 2,617 hold cells
fewer, although it starts from revision A's synthesized netlist and keeps
revision A's chain order.

3. Checks
=========

``make check-flow REVISION=B`` passed all ten items on the final database
(setup +12.7 ps, hold +7.0 ps, no unconstrained end, no router marker).

``make check-floorplan REVISION=B`` failed two items on the placed DEF and on
the final DEF, and passed the other eleven (outline 434.59 x 154.44 um,
aspect 2.81, 54.4% placed and 57.1% final, 8,539 pins on their edges).

::

    FAIL  80 chains of at most 600 flops, one clock each, hclk on the last: chain 55 breaks after 49 flops
    FAIL  every scan flop on a chain (39664 of 40167)

The chain trace of ``scripts/check_floorplan.py`` passes buffers and ``INV``
cells, but not the ``CKINV`` pairs that repair places on long nets. At
``u_rx_steer.g_group[3].g_plane[2].select_q[6]`` the shift link runs through
``INVx1`` and ``CKINVDCx20``. A copy of the script that also passes
``CKINV`` cells found all 80 chains and every scan flop on one, on both DEFs.
The same trace in ``checks/scan_chains.py`` passes them already.

``signoff run signoff/mistelbach_ni_b.toml --early build/flow/B/3_place.def``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed, in 13 min 12 s. ``--only frozen`` on the final layout passed both
items, ports and logic, against ``build/flow/B/1_scan.v``, with 36,118 cells
added, 112 removed and 28,571 resized.

4. Equivalence and hand-off
===========================

``make equiv-b`` proved the final netlist of run B2 equal to that of run A10,
register by register, with ``scan_en`` free and the scan outputs compared, so
that the proof covers the functional and the shift mode. It took 4 s. The
same target gave NOT-EQUIVALENT on a copy of revision B's netlist with one
``NOR2x1`` made a ``NAND2x1``, and on a copy with the scan inputs of two flops
exchanged.

``scripts/power_sources.py`` derives the supply feed points from the M7
straps of a final DEF. On run A10 it gives the 329 VDD and 282 VSS points of
``signoff/mistelbach_ni.toml`` line for line, and on run B2 the 280 VDD and
240 VSS points of ``signoff/mistelbach_ni_b.toml``.

``make views REVISION=B`` wrote the abstract, the pin list and the Liberty
views at the slow, typical and fast corners in 66 s, and collected them with
the GDS, netlist, parasitics and constraints in ``build/flow/B/handoff``.
The same steps on run A10's layout, in a folder of their own, took 65 s.
``make compare-pins`` on the two abstracts passed.

::

    compare pins: A 504.576 x 154.440 um, B 434.592 x 154.440 um
    compare pins: 5152 north, 2494 south, 803 west, 88 east signal pins in A
    PINS PASS

Every east pin of revision B lies 69.984 um west of its place in revision A,
at the same height and on the same layer. The kept bad case
(``tests/cases/compare_pins_bad``) fails with three findings: a north pin
moved by 80 nm, a south pin on another layer, and two east pins in swapped
order.

5. Revision A unchanged
=======================

The flow scripts that revision B changed were run for revision A, from the
synthesized netlist of run A10, with six threads in a folder of their own.
The floorplan, placement and tree stages gave DEFs equal byte for byte to
those of run A10, and the floorplan and placement databases were equal too.
Routing, ECO and final stages are unchanged for revision A.

6. Not run
==========

The whole sign-off was not run on revision B. Its gate-level simulation,
power, IR drop, DRC and LVS are therefore not judged. The supply grid of
revision B is that of revision A less the straps over the strip, with 280
VDD and 240 VSS feed points against 329 and 282, so its IR drop is expected
near that of run A10 but is not measured. The hand-off views of revision A
were written from run A10's layout outside its flow folder, not by ``make
views REVISION=A``.
