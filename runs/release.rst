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
about six hours, most of it in the timing audit, and the machine runs one
whole sign-off at a time, so each revision's release run needs a session of
its own.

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

3.2 Revision B, not yet run
---------------------------

In the same clone, ``make final REVISION=B`` (8 min) rebuilt revision B's
start netlist, final DEF, netlist and SPEF equal to run B11's byte for
byte. Its release run, ``make release REVISION=B`` in that clone, ending
with the pin comparison of the two released abstracts, has not run: a
whole sign-off run takes about six hours, and the machine runs one at a
time.
