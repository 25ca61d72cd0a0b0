.. ============================================================================
.. a7_closure.rst
.. Runs A12 to A17, closure of revision A
.. ============================================================================

======================================
Runs A12 to A17, closure of revision A
======================================

1. What was run
===============

Run A11's whole sign-off failed gatesim, ir, slack, electrical, the four
checks behind the timing audit, and record. Runs A12 to A17 take these on by
class. Each is ``make final`` from the committed files at the commit named in
the table below, 8 threads, about 25 minutes. The sign-off command ran on
them check by check (``--only``), never whole, for the reason in section 6.
The grid trials of section 7 ran in folders of their own.

=====  ========  ===========================================================
Run    Commit    Change
=====  ========  ===========================================================
A12    5ff2a9c   none, run A11 rebuilt on a new machine
A13    d67f45f   branch gates open in mesh reset, port buffers, ECO hold
                 at the fast corner alone
A14    eba869b   buffers on register-driven outputs, clock moves judged by
                 the moved registers
A15    93635f4   setup and hold ECO rounds, port buffers free to be sized
A16    c8c218d   hold cells kept for hold repair, one ECO round with both
                 corners
A17    8a29d83   A16 with the register file straps of section 7
=====  ========  ===========================================================

2. Gate simulation
==================

The sign-off command's gate-level runs start from three random states and
from all ones. The synthesized netlist of the RTL at d0710ae failed the
testbench from each random start, at cycle 1::

    cycle 1: plane 2 is active during or right after mesh reset
    cycle 1: scratchpad port 1 is active during or right after mesh reset

It passed from all ones. Each branch gate's enable is a register that mesh
reset sets, so from a random start a gate whose enable started low stopped
the first clk edge of reset, and the valid and credit registers behind it
kept their random values after that edge. The fault was in the design. The
enable of each branch gate is now its register or mesh reset, and the
synthesized netlist of the new RTL passes from the same starts. The reset
check now also runs from three random starts and all ones and holds the clk
control outputs at 0 from the second edge of mesh reset; it fails on the
kept patch that undoes the fix. Sign-off's gatesim passed 20 of 20 on runs
A13, A15, A16 and A17.

3. Port buffers
===============

Placement now puts a buffer on every input port and, once the chains are
stitched, on every output that a register drives. The hold chains of the
clock stage hang behind the input buffer. The flow check counts inputs whose
net reaches anything but one buffer, inverter or hold cell, and outputs that
a gate or register drives; it fails on its kept bad case.

Run A13 passed every input and failed 58 findings on scan outputs, which the
last flop of each chain drove straight. Run A14 buffered them. In A14 the
port buffers were under dont_touch as BUFx2, so repair could not size the
ones on the plane valid and channel inputs, which fan out to every entry's
clock gate. The buffers are now free to be sized, and setup repair takes no
buffer out. Sign-off's electrical check passed on run A16.

4. Hold at FF
=============

On run A12 the flow read hold +5.6 ps and sign-off -0.46 ps. Timing the same
layout three ways gave the following slacks on the worst sign-off endpoint,
``g_rx_link[1].u_rx_link.g_entry[5].flit_q[44]`` from ``pl1_rx_flit[44]``.

===========================================================  ==========
Timing of run A12                                            Slack, ps
===========================================================  ==========
Flow, both corners loaded, flow parasitics                   +9.46
Flow, both corners loaded, sign-off parasitics               +5.31
Flow, fast corner alone, sign-off parasitics                 +0.98
Sign-off                                                     -0.46
===========================================================  ==========

With both corners loaded, the port budgets at FF count from the slow
corner's reference register, 4.3 ps later than the fast corner's mean. The
flow's own extraction gave another 4.1 ps, and 1.4 ps stayed unexplained.
Reading the SPEF once per corner and setting the cut resistances before
extraction changed nothing and were dropped.

Run A13 repaired hold at the fast corner alone, and sign-off read +8.3 ps.
That session cannot see setup, and on run A15 the hold round slowed a store
input path that setup repair had buffered with an HB1xp67 on a 13.2 fF wire
(302 ps slew), so sign-off read setup -48.8 ps. Hold cells now serve only the
hold chains and hold repair, and the ECO repairs setup and hold in one round
with both corners loaded, to margins of 5 and 8 ps. On run A16 sign-off
then read setup +11.3 ps and hold +9.3 ps.

5. Clock arrival at the port registers
======================================

Run A13 put the farthest clk port register 47.5 ps from the mean. The
branches of slices 0, 1 and 3 arrived 18 to 29 ps late, and the clock stage
kept no move, because a move stood only if it lowered the farthest register,
which another late branch still set. A move now stands if its registers come
nearer the mean and the farthest one is no further away than before any
move. The flow's figure was 22.6 ps on A14, 45.9 on A15, 22.9 on A16 and
the one in section 8 on A17. On A15 the registers behind slice 1's leaf
gates arrived 55 ps late and no move brought them nearer. The spread comes
from the tree builder, run to run, and is not yet held by the flow.

6. Timing audit
===============

The sign-off command's timing audit ran on run A12 and was stopped after
about an hour, in its port trace. Its log showed the step that takes the time: it traces the paths
of each input port alone, before and after the exceptions. A session of the
same timer on the same layout, parasitics and constraints timed that trace
from single ports.

=================================  =============================
Trace at SS, one thread            Time
=================================  =============================
Whole design, first timing         92 s
From one input port                2.4 to 3.3 s (7 ports)
To one output port                 18 to 50 ms
=================================  =============================

Port delays given as numbers, without the reference register, took as long,
so no constraint makes it slow. With 3,355 inputs, twice, the audit needs
six hours or more at each mode's slow corner. The configurations now set
``patience = 10``. No session has yet held a whole run of that length, so
sdc, exceptions, constrained and clocks stay unjudged, and record with them.
The machine's memory in use, sampled every 30 s, reached 47.7 GB of 48 when
two power runs, two other checks and a layout ran side by side, so a whole
run with ``-j 2`` must have the machine to itself, and its peak is not yet
measured.

7. Grid
=======

Run A11's drop was 3.44% on VDD and 3.62% on VSS, at register files of
slices 3 and 0. Each register file draws its current through the vias
between its M4 bars and the M5 straps that cross it. The register files now
get M5 straps of their own, joined to every bar and to the M6 straps
above, and the core's M5 and M7 straps repeat with the macro columns.

8. Sign-off of run A17
======================

Run A17 is the closing layout of this record. A rebuild from the same files
gave the same ECO figures, as below. The flow's own checks passed on it:
setup +12.1 ps and hold +9.4 ps in the flow's extraction, no unbuffered
port, no router marker, 75 gcell edges over the adjusted capacity (all with
free tracks), the farthest clk port register 22.9 ps from the mean with a
skew of 42.0 ps, a register file clock lead of at least 35.2 ps, and 11.8%
SLVT cells. The ECO stage printed::

    before  setup     12.1  hold      3.0
    nets rerouted 8121
    after   setup     12.1  hold      9.4

The sign-off command ran on it in parts, each with its own output folder:
slack, electrical, gatesim and ir; every other check but drc, power and the
four behind the timing audit; drc; and power for the workload and for the
idle run. The power of the workload was 621 mW at TT, 128.7 mW of it in
standard cells, and the idle run's standard cells drew 6.8 mW, a share of
5.3% against the 15% limit. Its lines::

    pass setup/func/SS: 0.018457 ns, rst_n to u_clk_ctrl.u_gate_plane1.u_icg/ENA
    pass hold/func/FF: 0.009038 ns, g_rx_link[1].u_rx_link.g_slice[0].
         u_order_queue.g_slot[4].entry_q[2] to ...g_slot[0].entry_q[2]
    pass drop/VDD: 1.4789 % (at most 3), 10.4 mV at
         g_slice[3].u_slice.u_hold_ram2.u_macro (105.292, 29.904)
    pass drop/VSS: 1.676 % (at most 3), 11.7 mV at
         g_slice[1].u_slice.u_hold_ram1.u_macro (69.436, 64.08)
    gatesim 20 of 20 runs pass, electrical 13 of 13 items pass

The five worst paths of each report, as sign-off timed them:

::

    setup, func, SS
       18.5 ps  rst_n -> u_clk_ctrl.u_gate_plane1.u_icg
       19.2 ps  rst_n -> u_cfg.u_mesh_reset_sync.stage1
       19.7 ps  u_clk_ctrl.stamp[0] -> u_tx_path.window_low[23]
       20.4 ps  rst_n -> u_clk_ctrl.u_gate_plane0.u_icg
       21.2 ps  pl1_rx_flit[393] -> g_rx_link[1].u_rx_link.g_entry[7].flit_q[393]
    hold, func, FF
        9.0 ps  g_rx_link[1]...g_slot[4].entry_q[2] -> ...g_slot[0].entry_q[2]
        9.1 ps  g_rx_link[1]...g_slot[7].entry_q[2] -> u_rx_steer.g_group[4].g_slice[2].select_q[3]
        9.1 ps  u_rx_steer.g_group[6].g_plane[0].select_q[5] -> g_rx_link[0]...g_entry[4].flit_q[387]
        9.2 ps  g_rx_link[1]...g_slot[1].entry_q[2] -> ...g_slot[5].entry_q[0]
        9.2 ps  u_rx_steer.r2_valid[2] -> u_ack_queue.g_slice[0].u_fifo.g_slot[2].data_q[2]

The following table compares run A11's whole sign-off with run A17's.

=============  ===========================  ==================================
Check          Run A11                      Run A17
=============  ===========================  ==================================
slack          hold -0.46 ps, setup +23.0   hold +9.0 ps, setup +18.5 ps
electrical     56 port findings             pass
ir             3.44% VDD, 3.62% VSS         1.48% VDD, 1.68% VSS
gatesim        0 of 20                      20 of 20
drc            pass, 164 of 816 windows     pass, 164 of 816 windows
mutants        29 of 30, 20 of 20           30 of 30, 20 of 20
coverage       100%, 99.7%                  100%, 99.7%
sdc and three  audit time-out               not run, section 6
record         no row                       no row, no whole run
=============  ===========================  ==================================

Lock, design, bench, size, structure, crossings, placement, macros, grid,
routing, LVS, corners, parasitics, equiv, rtl and goals also passed on run
A17, and antenna, frozen, rebuilt, levels and faults had nothing to judge.
The project's own scan flush (80 chains of 125 to 562 flops), reset check,
floorplan, flow, SLVT and bad-case checks passed on it.

9. Hold cells
=============

``scripts/hold_cells.py`` counts the ``HB`` cells of a netlist by the path
they delay. On run A17's final netlist:

::

    hold cells 16432 of 136239 cells (12.1%)
    from       to                 cells   share
    register   scan input         10956   66.7%
    port       register data       3775   23.0%
    logic      mixed               1488    9.1%

Two thirds sit on scan links, between a flop's output and the next flop's
scan input where the two flops hang on leaves of different arrival. The
chain order already follows clock arrival. Fewer cells need chains that
stay on one leaf net, which is not yet done.

10. Revision B
==============

Run B4 is ``make final REVISION=B`` at commit 8b68af2, from run A17's
netlists, with the flow and grid of run A17. The store port path that
missed in run B3 now meets setup. The ECO printed::

    before  setup    -16.7  hold      3.7
    nets rerouted 8414
    after   setup     -7.7  hold      9.5

The worst path now runs from ``u_tx_path.s3_entry[13]`` to the enables of
the store slot clock gates, and the farthest clk port register sits 49.6 ps
from the mean. The router left no marker. Sign-off was not run on run B4.

11. Whole sign-off run
======================

The whole run ``signoff run signoff/mistelbach_ni.toml -j 6 --record`` ran
on run A17 in 6 h 9 min, started when the session began, with
``patience = 10``. Revision B's layout runs and check-by-check sign-off
runs went beside it. The memory in use on the machine, sampled every 30 s,
peaked at 34.9 GB, and the sign-off command's largest process held 20.9 GB.
The timing audit's two mode sessions, one thread each, started 28 minutes
into the run and took 5 h 40 min. They traced each input alone before and
after the exceptions at 2.6 to 3.5 s a port. Its last lines::

    PASS  exceptions   3 of 3 items passed, 22095 s
    PASS  clocks       16 of 16 items passed, 22098 s
    PASS  constrained  19 of 19 items passed, 22099 s
    PASS  sdc          21 of 21 items passed, 22109 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.018457 hold_slack_ns=0.009038
             timed_endpoints=1.8333e+05 exceptions=11 excepted_endpoints=341
    SIGNOFF PASS mistelbach_ni: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The clocks check, judged here for the first time on revision A, read the
farthest clk port register 25.4 ps from the mean at SS (16.6 ps at TT,
13.9 ps at FF) against 33.3 ps, and a clock pin slew of 28.9 ps at TT
against 60 ps. Every other check gave the figures of section 8.
``runs/signoff.csv`` holds the run's 21 recorded figures.

After the run, ``make final`` at commit ``e791e3f`` rebuilt revision A from
its placement with the current stage scripts, and its final DEF, netlist and
SPEF are byte for byte those that the run judged. The project's own checks
of ``make signoff`` then passed on it: floorplan, flow, SLVT share, scan
flush, reset, bad cases, own bad cases and idle power share.
