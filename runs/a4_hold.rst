.. ============================================================================
.. a4_hold.rst
.. Run A9, hold buffers of revision A
.. ============================================================================

==================================
Run A9, hold buffers of revision A
==================================

1. What was run
===============

Run A9 takes the netlist of the RTL that registers the store port and the
credit inputs (96,040 cells, 40,167 flops) through ``make final``. Before it,
two trials built the clock tree of the same placement with a copy of the flow
in a folder of their own (A9s and A9l below). Run A8 is the reference. Sign-off
was not run on these layouts.

Cell counts in this record are the instances of the stage's netlist other
than taps, fill and decap cells. Clock buffers include the 46 buffers that
clock the register files. Hold cells are the ``HB`` cells, whether
hold repair or the port chains placed them. Link length is the sum of the
distances between successive flops of the scan chains, by cell origin.

2. Where the hold buffers were
==============================

The record of runs A3 to A8 put the hold buffers on the input ports. A trace
of each hold cell back to the first cell that is not a buffer, and forward to
its load, gives another share on the tree of run A8, as the following table
shows.

=================================================  ========
Hold cells of run A8 at the tree                   Count
=================================================  ========
Scan links, flop output to the next flop's SI      15,013
Plane input ports, to flop data pins               4,470
Store port, scan inputs and the rest               778
All                                                20,261
=================================================  ========

Of 40,131 shift links, 14,792 carried one hold cell and 108 two or three.
Each is a plain wire from QN to SI. It holds while the capturing flop is
clocked no more than about 25 ps after the launching one, and neighbours by
location often sit on different leaf nets of the tree, up to 69 ps apart.
The shift links are timed at the tree because the flow frees ``scan_en`` for
hold repair, and the shift mode needs them as much.

Output ports carried 2,797 hold cells in the routed design of run A8, nearly
all added after the tree. Each output has a single load, so a hold cell there
serves the whole port already, and the pattern of the inputs does not repeat.

3. Changes to the flow
======================

``flow/scan_order.tcl`` reorders each chain after the tree is built. The
flops of one leaf net now follow each other, so only the step from one leaf
net to the next can need a hold cell. Leaf nets keep the chain's route, east
along the lower half of its strip and west along the upper, and the first and
last flop of a chain keep their places. The chains keep their flops and their
ports. The script finds 137 runs of flops in the 80 chains, because some links
pass a cell other than a buffer, and the ends of each run stay in place.

The tree stage then puts a chain of ``HB4xp67`` cells after each input port
that misses hold, sized for its worst sink (35 ps a cell at the fast corner)
and bounded by its setup slack (85 ps a cell at the slow corner, 60 ps kept
in hand). Hold repair pads what remains. The figures are in the clock tree
section of ``flow/settings.tcl``.

4. Trials at the tree
=====================

Trial A9l ordered each chain by the clock arrival of its leaf nets, latest
first, without regard to location. It was stopped in setup repair. The shift
links, timed at the functional period while ``scan_en`` is free, became long
wires that missed setup by up to 564 ps, and the repair had added 15,027
buffers and resized 131,653 cells on them. It was not kept.

Trial A9s ordered the chains by leaf net along their route, as kept. Run A9
adds the port chains to it. The following table compares them at the tree
with run A8.

=========================  ==========  ==========  ==========
Figure at the tree         A8          A9s         A9
=========================  ==========  ==========  ==========
WNS                        -29.1       +19.8       -5.9
TNS                        -495.2      0.0         -5.9
Hold                       +5.4        +5.0        +5.8
Hold cells                 20,261      15,106      12,098
Of them on scan links      15,013      5,870       5,714
Port chain cells           --          --          1,965
Cells                      129,477     125,672     124,215
Standard-cell area (um2)   23,433      23,294      23,246
Utilization                48.82%      48.8%       48.7%
Scan link length (um)      --          186,337     186,337
=========================  ==========  ==========  ==========

The order doubled the length of the scan links, from 95,930 um to
186,337 um, about 7% of the placed wire length. The tree stage placed 4,085
port chain cells on 2,990 ports, and 1,965 of them were left after setup
repair, which also takes buffers out. The plane inputs still carried 5,447
hold cells at the tree, chain cells included, against 7,485 without the
chains in trial A9s and 4,470 in run A8, and the scan links 5,714, on 5,592
links. Each leaf net border on a chain costs about one hold cell, so
the scan links cannot come much lower in this order.

5. Run A9 by stage
==================

``make synth`` took 31 s and ``make place`` 1 min 22 s. ``make final`` then
ran the tree, routing, ECO and final stages of run A9 in 8 min 42 s and
merged its GDS (297 cells). Its tree is that of the trial with port chains,
figure for figure. The following table gives the run by stage. Hold cells are
those that the stage added.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     Placement   Tree        Global      Routed      ECO
=========================  ==========  ==========  ==========  ==========  ==========
WNS                        +17.3       -5.9        +2.7        +9.3        +9.4
TNS                        0.0         -5.9        0.0         0.0         0.0
Hold                       --          +5.8        +5.9        -2.1        +7.4
Standard-cell area (um2)   21,877      23,246      23,676      23,676      23,898
Utilization                46.9%       48.7%       49.3%       49.3%       49.4%
Hold cells added           --          12,098      6,464       --          3,820
Clock buffers              --          2,174       2,174       2,174       2,174
Gcell edges over capacity  --          --          0           --          0
Router DRC markers         --          --          --          0           0
=========================  ==========  ==========  ==========  ==========  ==========

Global routing left 41 gcell edges above the adjusted capacity, all with free
tracks. Detailed routing took 1 min 28 s with no violation. The ECO rerouted
7,615 nets. The following table compares the final netlists of runs A8 and
A9.

=========================  ============  ============
Final netlist              A8            A9
=========================  ============  ============
Cells                      136,350       134,517
Hold cells                 26,970        22,413
Of them on scan links      about 18,200  about 9,800
Of them on plane inputs    about 4,600   about 10,700
Clock buffers              2,099         2,174
Utilization                49.4%         49.4%
=========================  ============  ============

``make check-floorplan`` passed on the placed DEF of run A9, and the same
check passed on its final DEF (80 chains, every scan flop on one, 49.4%).
The tool include changed after the run, so ``make check-flow`` took the
design again from synthesis to the GDS in 12 min 18 s, with the same figures
at every stage, and passed all ten items (setup +9.4 ps, hold +7.4 ps, no
router marker). ``make picture`` drew the final DEF into
``build/flow/A/layout.png``.

6. Open
=======

The hold cells came down by 4,557, not to the few thousand that the whole
sign-off needs on this machine. Three shares remain. The shift links still
take about 9,800 after extraction, most at the border between two leaf nets.
A chain that joins leaf nets in falling order of arrival would avoid them,
but only where those leaf nets lie near each other, which the tree does not
give. The plane inputs take about 10,700, since repair after global routing
and the ECO pads single sinks again and setup repair removes port chain cells.
Keeping the chain cells out of setup repair, and sizing them from the
extracted slack, is the next trial. The cells other than hold cells, about
112,000, are themselves near what sign-off fits.

7. Not checked
==============

The whole sign-off was not run on run A9. The flow reports no shift-mode
timing. It times the reordered links in the functional mode with ``scan_en``
free, which covers their hold, and their setup at a far shorter period.
