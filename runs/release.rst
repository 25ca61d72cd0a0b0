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

None has run yet. Revision B's whole sign-off run (with ``--record``, on
run B11) came first, since the sign-off command's record check compares a
run's main figures with the run's row in runs/signoff.csv: it printed
SIGNOFF PASS (runs/b9_closure.rst, section 6), and both revisions now have
a row. The release runs, ``make release`` and then
``make release REVISION=B``, each need a session of their own.
