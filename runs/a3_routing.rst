.. ============================================================================
.. a3_routing.rst
.. Runs A3 to A8, clock tree, routing and ECO of revision A
.. ============================================================================

==========================================
Runs A3 to A8, clock tree, routing and ECO
==========================================

1. What was run
===============

Each run is ``make eco`` or ``make final``, which takes the design through
the clock tree, global and detailed routing and the ECO round, and for
``final`` on to the final database, netlist, SPEF and the merged GDS. Runs A3
to A5 use the outline of run A3 and runs A6 to A8 that of run A6 (record of
runs A1t to A3 and A6). The RTL changed between most runs, so each run starts
from its own netlist. Sign-off was not run on these layouts, only its early
check on the placements of runs A4, A5, A7 and A8.

=====  =======  ======  ===========================================
Run    Cells    Flops   Netlist and outline
=====  =======  ======  ===========================================
A3     94,076   39,218  as in run A2, outline of run A3
A4     95,074   39,474  after an RTL update
A5     94,106   39,474  after a further RTL update
A6     94,106   39,474  as in run A5, outline of run A6
A7     95,504   40,123  after an RTL update
A8     95,759   40,131  after an RTL update, hold cap raised
=====  =======  ======  ===========================================

2. Changes to the flow
======================

Fill and decap cells now go in ahead of the detailed router. Decap cells
carry M1 obstructions, and placed after routing they can break spacing to the
wires that the router left beside them.

The first report of run A3 after detailed routing repeated the global-route
figures to the tenth of a ps. The timer keeps its estimates after an
extraction until the SPEF is read back, so the route and ECO stages now write
the SPEF and read it in before they report. Run A3's routed figures below come
from that sequence, run by hand on its database.

The ECO stage (``flow/eco.tcl``, ``make eco``) was added after routing. It
extracts the routed database and stops there when setup and hold are met.
Otherwise it removes the fill, repairs setup and hold on the extracted wires,
legalizes the new cells with all others locked, takes the wires off every net
on a new, resized or moved cell, and routes those nets again.

3. Figures by stage
===================

The following table gives run A4 stage by stage. Slacks are in ps, setup at
SS and hold at FF, from the stage's estimate before routing and from the
extraction after it. Utilization counts cells, taps and macros over the
core.

=========================  ==========  ==========  ==========  ==========
Figure                     Tree        Global      Routed      ECO
=========================  ==========  ==========  ==========  ==========
WNS                        -57.1       -43.8       -45.4       -45.4
TNS                        -902.8      -390.6      -100.7      -101.0
Hold                       +5.1        +5.0        -5.3        +6.7
Standard-cell area (um2)   23,425      23,850      23,850      24,076
Utilization                49.98%      50.56%      50.56%      50.87%
Hold buffers added         22,644      7,175       --          3,868
Clock buffers              2,301       2,301       2,301       2,301
Gcell edges over capacity  --          0           --          0
Router DRC markers         --          --          0           0
=========================  ==========  ==========  ==========  ==========

Global routing left 17 gcell edges above the capacity that the layer
adjustments allow, all with free tracks, so no edge overflowed. Detailed
routing took 1 min 57 s on 8 threads and ended with no violation. The ECO
rerouted 7,708 nets in 9 s, and every signal net of two pins or more has
wires afterwards.

Run A3 gave WNS -58.0 ps, TNS -676.9 ps and hold +1.1 ps routed and
extracted, with no router violation. Its hold buffers came to 26,917 (20,119
at the tree, 6,798 at global routing).

Run A5 went the same way, as the following table shows.

=========================  ==========  ==========  ==========  ==========
Figure                     Tree        Global      Routed      ECO
=========================  ==========  ==========  ==========  ==========
WNS                        -106.8      -81.9       -39.0       -32.7
TNS                        -5,212.7    -2,003.4    -313.0      -306.6
Hold                       +5.0        +5.0        -7.6        +6.7
Standard-cell area (um2)   23,318      23,699      23,699      23,922
Utilization                49.84%      50.36%      50.36%      50.66%
Hold buffers added         24,527      5,379       --          3,812
Clock buffers              2,303       2,303       2,303       2,303
Gcell edges over capacity  --          0           --          0
Router DRC markers         --          --          0           0
=========================  ==========  ==========  ==========  ==========

Global routing left 31 gcell edges above the adjusted capacity, all with free
tracks. Detailed routing took 1 min 49 s, the ECO rerouted 7,651 nets, and
the whole of ``make eco`` from synthesis took 7 min 42 s.

4. Hold buffers
===============

The routed design holds 30,066 hold buffers (1,844 um2, 8% of the cell area)
in run A4. Almost all of them sit on port paths. Inputs are timed from the
mean clock arrival with a minimum delay of 0, and outputs with a minimum
delay of 0 against that same mean, so every port register that is clocked
later than the mean (inputs) or earlier (outputs) needs delay on its path.
The tree puts the registers of ``clk`` within 68.5 ps of each other by the
timer, derates included, so most port bits need one or two buffers. The ECO
added 3,868 more, because the extracted wires took 63 plane-link inputs
5.3 ps below the hold margin.

::

    -5.3  pl0_rx_flit[52]   -> g_rx_link[0].u_rx_link.g_entry[4].flit_q[52]$_DFF_P_
    -4.0  pl0_rx_flit[80]   -> g_rx_link[0].u_rx_link.g_entry[1].flit_q[80]$_DFF_P_
    -2.0  ahb_hwrite        -> u_cfg.phase_write$_SDFF_PP0_

5. Open paths
=============

The following ends miss setup after the ECO of run A4.

::

    -45.4  u_tx_path.idle$_DFFE_PP_/D
    -14.9  g_tx_link[0].u_tx_link.vc0_count[2]$_SDFF_PP0_/D
    -13.9  u_tx_path.st_ready$_SDFF_PP0_/D
     -9.4  u_tx_path.u_store_gate.u_icg/ENA
     -5.7  g_slice[0].u_slice.u_tracker.select_table_q$_SDFF_PP1_/D

The first is the path-table read into the idle decision, 19 gates deep, which
the RTL is shortening. The store gate's enable had missed by 116 ps in run A3
and misses by 9.4 ps after the RTL change of run A4. The ECO's setup repair
found no move that gained on any of these ends.

In run A5 the store slots sit on 40 local gates (``u_tx_path.g_slot[i].
g_group[j].u_slot_gate``), each enabled from ``st_valid``. Their enables miss
by up to 107 ps at the tree and 32 ps after the ECO, for the reason given for
the store gate in section 4 of the record of runs A1t to A3: each gate is clocked at the top of its
branch, about 250 ps before its registers, while the enable leaves the west
pins at the mean arrival plus 330 ps and must reach gates spread over the
link band. After the ECO the worst ends are these.

::

    -32.7  u_tx_path.idle$_DFFE_PP_/D
    -31.7  u_tx_path.g_slot[0].g_group[5].u_slot_gate.u_icg/ENA
    -29.8  u_tx_path.g_slot[2].g_group[5].u_slot_gate.u_icg/ENA
    -19.1  g_slice[3].u_slice.u_tracker_ram.u_macro/raddr_in

Run A5t built the tree of run A5 again with ``-latency_for_inputs auto``, so
that the builder could delay the branches behind these gates for the late
input. It found nothing to gain within its skew bound and built the same
tree, with the same slacks, so the option was not kept.

6. Early sign-off check
=======================

``make early`` runs sign-off's early check on the placed DEF. On run A4 it
failed the ``sdc`` check on 9 of 21 items, all in the project's own files:

::

    fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.1] ns ...)
    fail read/shift: constraints/shift.sdc:64, constraints/shift.sdc:65: set_input_delay not allowed
         on output port 'ahb_hreadyout'
    fail input_delay/shift: ahb_haddr[10], ... and 3318 more: no [[timing.port]] gives input_ns

The shift constraints put input delays on every ``ahb_*`` port and output
delays on every ``ahb_*`` port, whichever way it points, and now select them
by direction. The sign-off configuration had no budget for the resets, the
scan ports, the clock drivers or any port in shift mode. It now gives them,
with the SDC's figures: ``rst_n`` 0 to 0.2 ns, ``hresetn`` 0 to 1.1 ns, scan
ports 0 to 0.1 ns in ``func``, and 0 to 2 ns on every port in ``shift``. On
the placements of runs A5, A7 and A8 the early check then passed all 21 items
of ``sdc``, with ``lock``, ``placement``, ``exceptions`` and ``constrained``
(SIGNOFF PARTIAL, 16 to 20 min). ``make check-floorplan`` passed on every placement
of runs A3 to A8, and on the routed DEF of run A8 (49.4%).

7. Runs A6 to A8
================

Run A6 took the netlist of run A5 into the larger outline. It routed with no
violation, but its repair after global routing closed less than run A5's
(routed WNS -98.9 ps, TNS -2,223.1 ps), and its ECO, the first to find setup
moves, left WNS -50.6 ps and TNS -1,560.7 ps on the transmit decision
(``u_tx_path.s3_pending``, ``s3_quota``, ``idle``) and the tracker read
address. Run A7 brought the RTL's shorter transmit decision. It routed at
WNS -19.9 ps and hold +1.1 ps, and its ECO met both (WNS +0.1 ps, hold
+7.0 ps). Its hold repair at the tree stopped at the repair's cap of a fifth
of the cells and left hold at -45.3 ps until global routing, so the tree stage
now allows 40%.

Run A8, on the next netlist, is the first run that meets setup and hold
after detailed routing without the ECO, which then passed the database
through unchanged. The following table gives it by stage.

=========================  ==========  ==========  ==========  ==========
Figure                     Placement   Tree        Global      Routed
=========================  ==========  ==========  ==========  ==========
WNS                        -15.8       -29.1       +2.5        +8.6
TNS                        -38.2       -495.2      0.0         0.0
Hold                       --          +5.4        +4.6        +0.7
Standard-cell area (um2)   21,750      23,433      23,892      23,892
Utilization                46.58%      48.82%      49.43%      49.43%
Hold buffers added         --          20,019      6,660       --
Clock buffers              --          2,053       2,053       2,053
Gcell edges over capacity  --          --          0           --
Router DRC markers         --          --          --          0
=========================  ==========  ==========  ==========  ==========

Global routing left 38 gcell edges above the adjusted capacity, all with free
tracks. Detailed routing took 1 min 37 s with no violation. The routed design
holds 26,970 hold buffers (1,683 um2) and 2,053 clock buffers, and 8.3% of
its cells are SLVT.

``make final`` then wrote the final database, netlist and SPEF of run A8 and
merged its GDS (294 cells). ``make picture`` draws the final DEF into
``build/flow/A/layout.png``.

8. Not checked
==============

The whole sign-off was not run, so slack at sign-off's own extraction, clock
slew, port skew, IR drop and the GDS checks are unknown. Router DRC markers
come from the router's own checker. The router warned that metal lies within
the spacing of an abutting block at one east pin (``hclk`` on M4).
