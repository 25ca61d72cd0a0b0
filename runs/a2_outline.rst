.. ============================================================================
.. a2_outline.rst
.. Runs A1t to A3 and A6, outline sized from the placed design
.. ============================================================================

============================================
Runs A1t to A3 and A6, outline of revision A
============================================

1. Trial tree on the first placement
====================================

Run A1t built the clock tree and ran hold repair (``flow/cts.tcl``) on the
placement of run A1, in the old outline, to measure how much the cells grow
after placement. The standard cells and taps grew from 21,527 um2 to
23,469 um2 (+9.0%). The following table gives the parts.

=====================  =======  ========
Added at the tree      Cells    Area
=====================  =======  ========
Hold buffers           24,605   1,522 um2
Clock buffers           1,998     333 um2
Repair of logic            457    105 um2
=====================  =======  ========

Most hold buffers sit on port paths. Inputs are timed from the mean clock
arrival with a minimum delay of 0, and the plane-link registers are clocked
later than that mean (205 ps against 179 ps at FF), so every input bit needs
about 30 ps of delay. The path from ``pl1_rx_flit[429]`` to
``g_rx_link[1]...g_entry[4].flit_q[429]`` shows it.

::

    179.3   179.3 ^ g_rx_link[3]...flit_q[340]$_DFF_P_/CLK   (mean arrival)
      4.8   184.1 v pl1_rx_flit[429] (in)
     35.7   219.8 v hold25964/Y (HB2xp67_ASAP7_75t_R)
            205.4 ^ g_rx_link[1]...flit_q[429]$_DFF_P_/CLK
      3.9   slack (MET)

A second trial with ``-max_skew 30`` on the tree builder gave the same tree
(skew 24.9 ps) and the same buffers, so skew is not the cause. The bound is
kept at 50 ps, the figure that the builder's own report asks for.

2. First derivation
===================

The outline is first sized so that the routed design (cells, taps and macros over
the core) is at 50% in revision A and at 58% in revision B. Revision B only
narrows the core, so its width is 50/58 = 0.862 of revision A's, and an
outline of at least 2.8:1 in B needs 3.25:1 in A. The following table gives
the steps.

===============================================  ==========================
Quantity                                         Figure
===============================================  ==========================
Standard cells placed (run A1)                   21,242 um2
Growth to the routed design (A1t 9.0%, routing)  10%
Standard cells routed, expected                  23,370 um2
Taps, 0.59% of the free core                     360 um2 (A)
Register files                                   12,921 um2
Core of revision A at 50%                        73,300 um2
Core of revision B at 58%                        63,080 um2
Core height at 3.25:1 for revision A             148.5 um (550 rows)
Core width of revision B, 12 column widths       425.088 um
Column width (82 macro-grid steps of 0.432 um)   35.424 um
Control column, two column widths                70.848 um
East strip                                       68.688 um
Core of revision A                               493.776 x 148.50 um
Outline of revision A                            498.10 x 152.82 um, 3.26:1
Outline of revision B                            429.41 x 152.82 um, 2.81:1
===============================================  ==========================

The height is shared out between the bands from south to north as the
following table shows.

==========  =====  ========  ==================================================
Band        Rows   Height    Contents
==========  =====  ========  ==================================================
Output      40     10.80 um  scratchpad output registers next to the south pins
Macro       256    69.12 um  two register files of 33.6 um on the 2.16 um grid
Link        254    68.58 um  plane buffers, transmit registers, store slots
==========  =====  ========  ==================================================

The first try (run A2) gave the output band 80 rows from the cells of the
output stages (about 4,400 um2). The placer kept only 1,313 um2 there (12% of
the band), because the output stages sit beside the hold buffers that feed
them, in the macro-band channels. Run A3 therefore gives the output band 40
rows and the link band, the densest, the other 40.

3. Placement and global route
=============================

Density is given over the free area of each band, from the placed DEF. The
east strip stays empty in every run, as revision B needs.

===============================  =============  =============  ==============
Figure                           A1             A2             A3
===============================  =============  =============  ==============
Outline                          453.6 x 140.4  498.1 x 152.8  498.1 x 152.8
Output, macro, link rows         56/249/199     80/256/214     40/256/254
Density output / macro / link    33 / 41 / 50%  12 / 37 / 44%  15 / 34 / 40%
Densest column of the link band  58%            58%            58%
Routing estimate, top 1% / 5%    1.03 / 0.80    0.94 / 0.75    0.92 / 0.71
Utilization at placement         56.3%          47.0%          47.2%
WNS, TNS at placement            -27.0, -36.0   -34.6, -45.2   -79.8, -82.5
===============================  =============  =============  ==============

The worst path at every placement is the table read into ``u_tx_path.idle``,
a chain of 19 gates behind the register file's 240 ps read. Its slack moves
by 50 ps between runs with the choices of the logic rebuild, and it is being
shortened in the RTL.

Run A2r tried to hold the store slots (``u_tx_path.slot_*``, 2,523 flops) in
a region of the link band's two west columns, next to the store pins, for the
late store-port paths below. Wire length rose by 18% and the routing estimate
of the top 1% to 1.20, with TNS at -189 ps, so the region was dropped.

The following table gives run A3 after the tree and after global routing
with its repair.

=============================  ==============  ===============
Figure                         A3 tree         A3 global route
=============================  ==============  ===============
WNS, TNS at SS                 -83.2, -713.9   -93.0, -410.3
Hold at FF                     +5.8            +5.0
Hold buffers added             20,119          6,798
Clock buffers                  2,167           2,167
Utilization                    49.5%           50.3%
Gcell edges over adjusted cap  none            47, all with free tracks
=============================  ==============  ===============

4. Open paths
=============

Two groups of paths stay open after repair, and both come from port budgets
against a clock tree, not from the floorplan.

The store port's local gate ``u_tx_path.u_store_gate`` is enabled by
``st_valid``. The enable arrives at 718 ps (mean arrival plus 330 ps), while
the gate, at the top of its branch, is clocked at 795 ps, which leaves 19 ps
for the path from the pin (134 ps). It misses by 93 to 116 ps. Only a
registered enable, or a gate copied down to the leaves of its branch, can
meet this.

The store slots ``u_tx_path.slot_line`` (334 ends at the tree, -21 ps worst)
take ``st_data`` and ``st_ecc`` after the same 330 ps and are clocked at
293 ps, behind the store gate, against the mean of 388 ps. The placer spreads
them over the west 300 um, because their outputs feed the four transmit links
in every column.

5. Second derivation
====================

Runs A3 to A5 routed at 50.4% to 50.9% after the ECO, because the RTL grew
by 1% between them and the cells grew by 11.9% from placement to the ECO in
run A5, not 10%. The outline was therefore sized again from run A5 (the
netlist of 94,106 cells), for 49.5% in revision A and 57.5% in revision B, so
that half a point is kept for further changes of the RTL. Revision B's width
comes in steps of 12 x 0.432 um, so it is fixed first, the height follows
from revision B's area, and the strip from revision A's. The following table
gives the steps, and ``flow/settings.tcl`` holds the result (run A6 on).

=============================================  ===========================
Quantity                                       Figure
=============================================  ===========================
Standard cells placed (run A5)                 21,370 um2
Growth to the routed design after ECO (A5)     11.9%, taken as 12%
Standard cells routed, expected                23,934 um2
Register files                                 12,921 um2
Taps                                           0.5% of the free core
Core of revision A at 49.5%                    75,080 um2
Core of revision B at 57.5%                    64,550 um2
Column width (83 steps of 0.432 um)            35.856 um
Control column, two column widths              71.712 um
Core width of revision B, 12 column widths     430.272 um
Core height, 64,550 um2 over 430.272 um        150.12 um (556 rows)
East strip (162 steps of 0.432 um)             69.984 um
Core of revision A                             500.256 x 150.12 um
Outline of revision A                          504.58 x 154.44 um, 3.27:1
Outline of revision B                          434.59 x 154.44 um, 2.81:1
=============================================  ===========================

The bands keep the output and macro bands of run A3, and the link band takes
the added height.

==========  =====  ========
Band        Rows   Height
==========  =====  ========
Output      40     10.80 um
Macro       256    69.12 um
Link        260    70.20 um
==========  =====  ========

Run A6, on the netlist of run A5, routed at 48.67% and came to 48.97% after
the ECO, since its hold buffers grew by less than those of run A5. Run A7, on
a later netlist of 95,504 cells and 40,123 flops, came to 49.91% routed and
50.21% after the ECO, so the RTL had used up the half point by then. A change
of 1% in the routed cells moves revision A's utilization by 0.33 points.

Run B1 placed revision B (``make place REVISION=B``) on the next netlist
(40,167 flops). Its outline is 434.59 x 154.44 um (2.81:1), utilization at
placement is 54.2%, WNS +4.8 ps, and the routing estimate of the top 1% is
1.01 of the target. With the growth of run A8 (9.9% from placement to
routing) revision B would route at about 57.6%. ``check_floorplan.py
--revision B`` passed. A comparison of the two placed DEFs, pin by pin, found
every north, south and west signal pin of revision B at the coordinates and
on the layer of revision A, and every east pin at the same height and layer.
Only the supply pins differ, because the M7 straps over the strip go with it.
