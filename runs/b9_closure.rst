.. ============================================================================
.. b9_closure.rst
.. Runs B5 to B11, revision B from revision A's closing netlist
.. ============================================================================

===============================================================
Runs B5 to B11, revision B from revision A's closing netlist
===============================================================

1. What was run
===============

Runs B5 to B11 take revision B from run A17 with ``make final REVISION=B``,
8 threads, each in a flow folder of its own. Run B4 had missed setup by
7.7 ps inside the store slot clock gate enables, and its farthest clk port
register sat 49.6 ps from the mean arrival, against the sign-off bound of
5% of the period (33.3 ps). Each run below adds one change, found from the
paths and the clock arrivals of the run before it. Runs B7 to B10 restart
from the stage that changed, with the earlier stages copied from run B6 or
B7. No sign-off run was made on revision B.

2. Causes and changes
=====================

2.1 Start netlist
-----------------

Run B4 started from revision A's synthesized netlist. Its worst path, from
``u_tx_path.window_low[8]`` to the store slot gate ``clockgate$_114``, ran
53 ps longer than the same path of run A17 (888.1 against 831.4 ps of
arrival), because revision A's repair had rebuilt that cone (cells
``remap*``) and revision B may only size and buffer. Revision B now starts
from revision A's final netlist (``flow/start_netlist.tcl``), less its
218,538 fill, decap and tap cells and its 25,526 clock tree, hold, port
delay and port buffer cells. The logic, its sizes and A's repair buffers
stay. Each chain is walked back from its scan output and must hold A's flops
in A's order. In run B5 the store slot gates left the worst paths, and the
tree stage's TNS fell from -5,727.5 to -1,939.0 ps.

2.2 Branch moves taken together
-------------------------------

In run B5 the gates of slices 0 and 1 hung one tree level deeper than those
of slices 2 and 3 (clock pin at 135.7 ps against 94 ps), which left 185 port
registers beyond 33.3 ps, up to 39.9 ps late. The tree stage tried to move
each gate a level up, and each move brought its own registers nearer
(slice 0 from 32.4 to 11.1 ps late) but was taken back, because the
farthest port register then sat in the other slice and came 1 to 2 ps later
by the mean's shift. Revision B now takes its branch moves as one set, kept
when the farthest port register comes nearer (setting
``port_moves_together``). Run B6 reached 32.5 ps at the tree and 23.8 ps
on extracted wires.

2.3 Branch gate threshold voltage
---------------------------------

Run B6 then missed setup by 6.6 ps from ``rst_n`` to the enable of the
slice 2 gate. That gate, an RVT ``ICGx4``, had moved a level up, and its
setup time was 70.8 ps. As an SLVT cell on the same database it gained
26.5 ps. Revision B's nine branch gates now take the SLVT flavor before the
moves (``branch_gate_flavor``), so that the moves count with their delay.
Run B7 swapped them after the moves, and its slice 2 registers then sat
33.2 ps early. Run B9 swaps them first, and no longer moves slice 2.

2.4 Port buffers through hold repair
------------------------------------

Run B7 met setup within 4.5 ps after routing, and its repair round then
left -11.4 ps at ``st_header[25]``. Hold repair had sized that port's
buffer, a ``BUFx2``, into an ``HB1xp67``, which then drove the port's
12.3 fF wire with a 287 ps edge. Revision B now holds its port buffers
through the repair round's hold repair (``eco_held_port_buffers``). On
run B7's routed database the round then ended at -3.8 ps (run B8).

2.5 Tried without effect
------------------------

Run B10 repeated run B9's repair round with the repair allowed a higher
area price for the period. It ended at the same -3.5 ps on the same
endpoint, and the setting was dropped.

3. Figures by run
=================

The following table gives the runs' figures. Slacks are in ps, setup at the
slow corner and hold at the fast one, from the flow's two-corner session.
The port register offset is the flow's figure at the tree stage, from
placement parasitics.

=====  ============  =========  =========  =========  ======  =========  ==========
Run    Change        Tree WNS   Tree TNS   Final WNS  Hold    Offset     Design
                                                                         area
=====  ============  =========  =========  =========  ======  =========  ==========
B4     --            -44.6      -5,727.5   -7.7       +9.5    49.6       37,421
B5     2.1           -51.6      -1,939.0   -9.0       +10.0   50.6       37,442
B6     2.2           -52.2      -747.5     -6.6       +10.0   32.5       37,742
B7     2.3           -43.7      -854.8     -11.4      +9.4    33.0       37,686
B8     2.4           -43.7      -854.8     -3.8       +9.4    33.0       37,688
B9     2.3, 2.4      -45.0      -1,079.9   -3.5       +9.9    32.8       37,836
=====  ============  =========  =========  =========  ======  =========  ==========

Design area includes the register files and taps. Run B9's routed database
has no router marker. A session that loaded the slow corner alone, with run
B9's extracted wires, read the following figures.

===========================================  ===========
Run B9, slow corner alone                    Figure
===========================================  ===========
Worst setup slack                            -2.6 ps
Branch gate enables other than plane 0       +25.3 to +40.4 ps
Port register arrival, earliest from mean    -25.6 ps
Port register arrival, latest from mean      +22.0 ps
===========================================  ===========

4. Checks on run B9
===================

``make final REVISION=B`` from commit ``088bdc0`` rebuilt run B9 with the
same final DEF and netlist. The project's own checks and the sign-off
command's checks that do not need a whole run ran on it. The sign-off
command ran lock, frozen, placement, goals, slack and electrical alone, with
``--only``, so its goals check could not read the testbench's figures and
stopped there. Its slack check reads the miss about 11 ps deeper than the
flow, on the same endpoint.

===================================  =========================================
Check on run B9                      Result
===================================  =========================================
Sign-off slack, setup at SS          -15.0 ps, rst_n to the plane 0 gate enable,
                                     26 of 86,504 endpoints, 75.8 ps in all
Sign-off slack, hold                 +9.8 ps
Sign-off electrical                  pass, 13 of 13
Sign-off frozen                      pass, logic and ports of the start kept
Sign-off placement                   pass, die 67,118 um2, 58.6% utilization
Flow checks                          setup fails (-3.5 ps), 12 others pass,
                                     port registers 25.6 ps from the mean
``make equiv-b``                     equal, 43,061 registers paired by name,
                                     181,245 points, scan_en free
``make check-cases-b``               the copy with one gate swapped differs
``make compare-pins``                PINS PASS, 8,449 pins in place, 88 east
                                     pins moved by -69.984 um
``make views REVISION=B``            built, 105 s over five sessions
===================================  =========================================

5. Run B11, without revision A's repair buffers
===============================================

Run B9's last miss was a path that revision A's repair had buffered for A's
layout. Setup repair in this flow takes no buffer out, so those cells
stayed. The start netlist of run B11 drops all 7,839 of A's repair buffers
(``rebuffer*`` and ``load_slew*``) and joins 2,852 of its 3,960 repair
inverters in pairs, wherever an inverter drives repair inverters alone.
Revision B's repair then buffers the nets for its own placement. Run B11 is
``make final REVISION=B`` in a folder of its own, from the files of commit
``8f54dbc``, which ``make final REVISION=B`` finds up to date when the
folder is copied to ``build/flow/B``.

=============================  ==========  ==========  ==========
Figure                         Run B9      Run B11     Limit
=============================  ==========  ==========  ==========
Flow setup, tree stage         -45.0       -28.1       --
Flow setup, TNS at the tree    -1,079.9    -249.8      --
Flow setup, routed             -34.6       +5.9        --
Flow setup, after the ECO      -3.5        +5.8        >= 0
Flow hold, after the ECO       +9.9        +9.5        >= 0
Sign-off setup at SS           -15.0       +3.6        >= 0
Sign-off hold                  +9.8        +9.1        >= 0
Port register offset, flow     25.6        28.8        33.3
Standard-cell area (um2)       24,640      24,375      --
Utilization                    58.6%       58.2%       58%
=============================  ==========  ==========  ==========

Run B11's worst sign-off setup path runs from ``pl2_rx_vc`` to a receive
entry gate's enable. Its tree stage took no branch move, since the set of
moves did not bring the farthest port register nearer (37.4 ps at the tree,
28.8 ps on extracted wires). The flow checks pass, and the sign-off
command's lock, frozen, placement, slack and electrical checks, run alone
with ``--only``, pass.

6. Open
=======

Revision B has had no whole sign-off run, so its clocks, constraints, IR
drop, power, DRC, LVS and gate simulation are not judged. Its port
registers sit 28.8 ps from the mean in the flow, 4.5 ps inside the clocks
check's bound, and the tree's branch moves no longer help on run B11.

6. Whole sign-off run
=====================

The whole run ``signoff run signoff/mistelbach_ni_b.toml -j 6 --record``
ran on run B11 in 5 h 42 min, with ``patience = 10`` and the machine to
itself; its flow folder is byte for byte the one that a fresh checkout of
commit ``e032095`` rebuilds (runs/release.rst). Memory in use on the
machine, sampled every 30 s, peaked at 29.4 GB; the command's largest
process held 18.8 GB. The timing audit's two mode sessions took about
5 h 10 min. A first start of the run was killed by the kernel's
out-of-memory killer 13 minutes in, when a second sign-off run was started
beside it by mistake; it was started again. Its last lines::

    PASS  exceptions   3 of 3 items passed, 20467 s
    PASS  constrained  19 of 19 items passed, 20471 s
    PASS  clocks       16 of 16 items passed, 20471 s
    PASS  sdc          21 of 21 items passed, 20482 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=619.92 setup_slack_ns=0.003551 hold_slack_ns=0.00908
             timed_endpoints=1.8333e+05 exceptions=11 excepted_endpoints=341
    SIGNOFF PASS mistelbach_ni_b: 29 passed; not applicable: antenna,
             rebuilt, levels, faults, record

=======================================  ==================================
Item                                     Run B11, whole sign-off run
=======================================  ==================================
Setup, func SS                           +3.6 ps, pl2_rx_vc to an entry
                                         gate's ENA
Hold                                     +9.1 ps (FF), +20.0 ps (SS)
Farthest clk port register from mean     28.4 ps SS, 30.1 ps TT, 31.3 ps
                                         FF (bound 33.3 ps), all
                                         ``out_payload_q[23]`` of slice 3
Clock pin slew, TT                       27.7 ps (bound 60)
Static IR drop                           1.63% VDD, 1.68% VSS (bound 3%)
Power, workload at TT                    619.9 mW
Gate simulation                          20 of 20
DRC                                      pass, 141 of 704 windows
RTL to final netlist                     40,172 registers and 5,099
                                         outputs proved
=======================================  ==================================

The port register offset is closest to its bound at FF, 2.0 ps inside it;
the flow's own measure gave 28.8 ps. ``runs/signoff.csv`` holds the run's
21 recorded figures under ``mistelbach_ni_b``.

``doc/layout_b.png`` is run B11's final DEF drawn by ``make picture
REVISION=B`` (``flow/picture.tcl``): cell density over the outline, with
the column and pin edge labels, the same drawing as revision A's
``doc/layout.png``.

7. Own checks of make signoff on run B11
========================================

After the whole run, each own check of ``make signoff REVISION=B`` ran
alone on run B11 (the target itself, which would run the whole sign-off
again, was not run). All passed:

======================  =====================================================
Check                   Result
======================  =====================================================
check-floorplan         pass; utilization 55.0% of the core at placement
                        (at most 58%)
check-flow              pass; farthest hclk port register 2.2 ps from the
                        mean, register file clock pins 259.4 to 297.2 ps
check-vt                SLVT 9.8% of 137,543 cells
scan-flush              80 chains, 40,167 flops, longest 562: pass
reset-x                 pass
check-cases,            every bad case fails as it should
check-cases-own,
check-cases-b
equiv-b                 equal, 43,061 registers paired by name
idle-power              4.58% (5.856 of 127.837 mW), at most 15%
======================  =====================================================

The idle power target first failed: it read the workload report from
revision A's report folder, which a mistaken second run had emptied. It now
reads the report folder of the revision's own configuration; the figure
above is ``scripts/idle_power_share.py`` run on revision B's whole-run
report and its idle run.
