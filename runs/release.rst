.. ============================================================================
.. release.rst
.. Release 1.0: clean rebuilds and release runs of both revisions
.. ============================================================================

=====================================================
Release 1.0: clean rebuilds and release runs
=====================================================

1. What the release asks
========================

Release 1.0 needs, for each revision, the whole sign-off run under the
release bars (``signoff run CONFIG --release``, under which any open item
fails) from a clean checkout with an empty build folder, the project's own
checks of ``make signoff``, the hand-off views, and last the comparison of
the two released abstracts. ``make release`` and then
``make release REVISION=B`` run these steps in that order. A whole run takes
six hours on the first machine (section 3.1) and under three on its
replacement (section 3.2), most of it in the timing audit, and the machine
runs one whole sign-off at a time, so each revision's release run had a
session of its own.

2. Clean rebuild at commit ``e032095``
======================================

A fresh clone of commit ``e032095``, with build/ linked to an empty folder,
ran ``make final``, ``make final REVISION=B``, ``make views`` and
``make views REVISION=B`` one after the other, 8 threads, on 23 December
2026. Then ``make compare-pins`` ran on its two abstracts. Times are wall
clock on this machine.

===========================================  ===========  =================
Step                                         Time         Result
===========================================  ===========  =================
Synthesis                                    30 s         exit 0
Revision A, floorplan to merged GDS          16 min       exit 0
Revision B, start netlist to merged GDS      10 min       exit 0
Views of revision A                          1 min 40 s   exit 0
Views of revision B                          1 min 45 s   exit 0
``make compare-pins``                        1.4 s        ``PINS PASS``
===========================================  ===========  =================

Each file below was compared byte for byte (``md5sum``) with the flow
folders that the sign-off runs judge, run A17 (``build/flow/A``) and run
B11 (``build/flow/B``).

==========================================================  ===============
Files                                                       Result
==========================================================  ===============
A: ``6_final.def``, ``6_final.v``, ``6_final.spef``         equal
B: ``1_scan.v``, ``6_final.def``, ``6_final.v``,            equal
``6_final.spef``
A and B: every hand-off view but the GDS (LEF, Liberty     equal
SS, TT, FF, SPEF per corner, SDC by mode, pins, clock
tables, netlist)
A and B: hand-off GDS                                       differs
==========================================================  ===============

The hand-off GDS files have the same length. A one-off comparison record
by record, run here and not kept in the project, found only date records
apart: the library's BGNLIB and 291 (A) and 290 (B) BGNSTR records, one a
cell. Their cells and shapes were not compared by XOR.

So a clean checkout rebuilds the two layouts that the sign-off runs judge,
and the release runs may start from it. This rebuild is no release run:
no sign-off ran in the clean folder.

3. Release runs
===============

3.1 Revision A, released
------------------------

A fresh clone of commit ``beee8c0``, with build/ linked to an empty folder,
ran ``make final`` (12 min, 8 threads; final DEF, netlist and SPEF equal
run A17's byte for byte). The clone was then fast-forwarded to commit
``27ac435``, which changes only the Makefile's sign-off recipe (own checks
beside the timing audit) and the README, no input of a layout stage, and
``make release`` ran at 15:37 on 23 December 2026: the layout was up to
date, then ``make signoff RELEASE=1``, which ran
``signoff run signoff/mistelbach_ni.toml -j 6 --release`` with the own
checks starting 90 minutes in, then ``make views``. Its lines, from the
log of that run (times in seconds from the start; own checks in between):

::

    PASS  lock, size, structure, design, placement, coverage, grid,
          crossings, macros, bench, parasitics, electrical, equiv, rtl,
          slack, corners, lvs                       (0 to 1192 s)
    PASS  power 3788 s, routing 4510 s, ir 4862 s, gatesim 5295 s,
          drc 6875 s, mutants 6907 s
    PASS  exceptions 21938 s, clocks 21942 s, constrained 21942 s,
          sdc 21954 s
    PASS  goals     5 of 5 items passed
    PASS  record    23 of 23 items passed
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistelbach_ni: 29 passed; not applicable: frozen,
          antenna, rebuilt, levels, faults
    signoff: check-floorplan, check-flow, check-vt, idle-power-run,
          scan-flush, reset-x, check-cases, check-cases-own passed
    idle_power_share_pct   5.28  limit 15.0
    10 passed, 0 failed

The report says ``release: true``, sign-off command version 1.6d. The
whole run took 6 h 6 min (15:37 to 21:43), the views 1 min 51 s; the
machine's memory peaked at 31.0 GB (sampled every 30 s). The record check
held all 23 of the run's main figures within 2% of revision A's row in
runs/signoff.csv. The printed figures equal the README's revision A
column: setup +18.5 ps (SS), hold +9.0 ps (FF), port registers 25.4, 16.6
and 13.9 ps from the mean at SS, TT and FF, clock slew 28.9 ps, IR drop
1.48% VDD and 1.68% VSS, power 620.8 mW, gate simulation 20 of 20, DRC
pass; no README figure needed a correction. Every hand-off view of the
release folder but the GDS equals run A17's byte for byte; the GDS was not
compared beyond that (section 2 gives its date records).

3.2 Revision B, released
------------------------

The machine that ran section 3.1 was replaced before this run, and its
build folders went with it, so the release clone was made again: a fresh
clone of commit ``d407077``, with build/ linked to an empty folder. Against
commit ``27ac435`` it changes only the floorplan check (which now also holds
the routed design to the utilization target), its bad case, the README and
this record; no input of a layout stage, of the sign-off configuration or
of the views. The clone ran ``make final`` (revision A, 5 min, 8 threads),
``make final REVISION=B`` (6 min) and ``make views`` (revision A, 1 min).
The flow's own lines equal those that the run records give for runs A17
and B11: after the ECO, A at setup +12.1 ps and hold +9.4 ps with 8,121
nets rerouted, B at +5.8 and +9.5 ps with 8,026; no byte comparison with
the earlier folders could be made. The sign-off command's record check
below compares the main figures with the runs' rows.

Then ``make release REVISION=B`` ran at 22:56 on 23 December 2026: the
layout was up to date, then ``make signoff RELEASE=1``, which ran
``signoff run signoff/mistelbach_ni_b.toml -j 6 --release`` with the own
checks starting 90 minutes in, then ``make views REVISION=B`` and last
``make compare-pins`` on the two released abstracts. Its lines, from the
log of that run (times in seconds from the start; own checks in between):

::

    PASS  lock, size, placement, structure, design, bench, grid, frozen,
          coverage, crossings, equiv, lvs, rtl, parasitics, electrical,
          slack, corners, macros                    (0 to 1034 s)
    PASS  gatesim 1646 s, power 1929 s, ir 2326 s, routing 2337 s,
          mutants 2886 s, drc 2896 s
    signoff: check-floorplan, check-flow, check-vt, idle-power-run,
          scan-flush, reset-x, check-cases, check-cases-own, equiv-b,
          check-cases-b passed
    PASS  exceptions 10252 s, clocks 10254 s, constrained 10254 s,
          sdc 10260 s
    PASS  goals     4 of 4 items passed
    PASS  record    23 of 23 items passed
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF PASS mistelbach_ni_b: 30 passed; not applicable: antenna,
          rebuilt, levels, faults
    idle_power_share_pct   4.58  limit 15.0
    12 passed, 0 failed
    compare pins: A 504.576 x 154.440 um, B 434.592 x 154.440 um
    compare pins: 5152 north, 2494 south and 803 west pins compared for
          place and layer
    compare pins: 88 east pins compared for order and layer, edge moved
          by -69.984 um, 0 at a new height
    PINS PASS

The report says ``release: true``, sign-off command version 1.6d, and
lists no check as not run. The whole sign-off took 2 h 51 min (22:56 to
01:47 on 24 December), the views 41 s; the machine's memory in use peaked
at 28,958 MiB (``free -m``, sampled every 30 s). The replacement machine
ran the sign-off command's first phase and its timing audit in under half
the time that section 3.1 gives for the same steps (drc 2,896 s against
6,875 s, sdc 10,260 s against 21,954 s); the reason was not looked into. The record check
held all 23 of the run's main figures within 2% of revision B's row in
runs/signoff.csv. The printed figures equal the README's revision B
column: setup +3.6 ps (SS), hold +9.1 ps (FF), port registers 28.4, 30.1
and 31.3 ps from the mean at SS, TT and FF, clock slew 27.7 ps, IR drop
1.63% VDD and 1.68% VSS, power 619.9 mW, idle power share 4.6%, gate
simulation 20 of 20, DRC pass, die 67,118 um2; no README figure needed a
correction. The clock tables of both revisions' released views equal the
ones in the integration notes. Revision A's views in this clone come from
the rebuilt layout, not from the release run of section 3.1.

4. Release 1.0
==============

Both revisions printed SIGNOFF PASS under the release bars from a clean
checkout with an empty build folder, with their own checks and views
(revision A at commit ``27ac435``, revision B at commit ``d407077``), and
the comparison of the released abstracts printed PINS PASS. Release 1.0 is
commit ``209da76``, which adds this section; its figures are those of runs A17 and
B11, which the two release runs reproduced.
