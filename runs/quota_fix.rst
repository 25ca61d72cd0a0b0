.. ============================================================================
.. quota_fix.rst
.. Run record of the transmit quota at two and three slices
.. ============================================================================

==========================================
Transmit quota at two and three slices
==========================================

1. Fault and fix
================

The top instantiated ``tx_path`` without its ``NUM_SLICES`` parameter, so the
sender kept the default of four slices and ``QUOTA`` 3 in every build. A
``NUM_SLICES`` 2 build therefore sent three stores on the new plane while a
switch was pending, where the receivers of that build hold one line per source
(*Mistelbach-NI Network Interface Datasheet*, sections 2.1 and 2.3). The
second and third new-epoch stores fell outside the source's region and were
written with ``sp<k>_error`` set, ahead of the held line. No other unit takes
a parameter that its instance leaves at the default.

``rtl/mistelbach_ni.sv`` now passes ``NUM_SLICES`` to ``tx_path`` in release
1.0's sources, and ``eco/eco1.patch`` was regenerated against them for
release 1.1 (only the offsets of one hunk changed).

2. Quota bench
==============

``tb/mni_quota_tb.sv`` runs builds of 2, 3 and 4 slices side by side, each
with its own block and AHB master. Each writes ``CTRL`` 0xF1, ``MARGIN`` 1,
``IDLE_GAP`` 0 and ``STOP_ID`` 120, switches destination 94 from plane 2 to
plane 0 with plane 2's credits withheld, and sends ``QUOTA`` + 6 stores to it.
The bench checks every flit on every plane, that exactly ``QUOTA`` stores
leave on the new plane while the switch is pending, that the next waits, and
that it is on ``pl<p>_tx`` in cycle a+3 after an acknowledgement presented in
cycle a (datasheet, section 3.4, and *Mistelbach-NI Interface
Specification*, section 7). ``make bench-quota`` runs it on ``rtl/`` and
``make eco1-quota`` on the patched RTL, both in the simulator and in
Verilator, and both are CI steps.

The following table gives the bench's verdicts on the RTL before and after
the fix.

.. table:: Quota bench

   ==================================  ==============  ==============
   Run                                 Before the fix  After the fix
   ==================================  ==============  ==============
   Simulator                           FAIL            pass
   Verilator                           FAIL            pass
   Errors at 2, 3 and 4 slices         18, 9, 0        0, 0, 0
   Patched RTL (``make eco1-quota``)   not run         pass
   ==================================  ==============  ==============

The first error at two slices matches the fault: ``slices 2: cycle 444:
plane 0 sent a store that must wait on the quota``, the second store on the
new plane, one cycle after the first. Each of the bench's checks was seen to
fail once on a copy with one expectation changed.

The bench leaves open the cycle of stores queued behind the released store
(only order, plane and epoch are checked), the cycle in which ``st_ready``
falls, credit-return stalls, stores to other destinations behind the held
store, and acknowledgements that meet a decision or each other.

3. Layouts
==========

At ``NUM_SLICES`` 4 the fix is the same logic. Synthesis of the fixed RTL
gives a netlist byte for byte equal to that of the released RTL, and so does
synthesis of the patched RTL of release 1.1. ``make final``, ``make final
REVISION=B``, ``make eco1`` and ``make eco1 REVISION=B`` rebuilt every layout
with its released DEF, so no layout changed and none needs a new stage.

.. table:: Final DEF files rebuilt after the fix

   ==========================  ==================================
   Layout                      md5
   ==========================  ==================================
   A, release 1.0 (6_final)    ``23966525de17485209afd36304999e12``
   B, release 1.0 (6_final)    ``b11234cb4b5dc88dbc3e1903d60c1149``
   A, release 1.1 (7_eco1)     ``ddaa119c3b80d72fb85ca0b018164cbe``
   B, release 1.1 (7_eco1)     ``4cc53451c4ad845c9524daffb4b747b7``
   ==========================  ==================================

4. Proofs and function checks
=============================

The following table lists the proofs of the released final netlists against
the fixed RTL.

.. table:: Proofs against the fixed RTL

   ==========================  ==================================================
   Netlist                     Result
   ==========================  ==================================================
   A, release 1.0              ``make equiv``: synthesized netlist against the
                               RTL EQUIVALENT (replace, registers free), final
                               netlist against it EQUIVALENT (strict), 66 s
   B, release 1.0              the same with B's final netlist, 52 s
   Patched synthesis           ``make equiv`` with the patched synthesis and the
   (release 1.1)               fixed patched RTL: EQUIVALENT (replace, registers
                               free), 82 s
   A and B, release 1.1        not proved, see below
   ==========================  ==================================================

The reference netlists that the equivalence tool's reader writes from the
fixed and the unfixed RTL are byte for byte equal, for release 1.0 and for
the patched RTL of release 1.1, as are the synthesized netlists. The final
netlists of ECO 1 are not proved against the fixed patched RTL, because
they are not proved against the unfixed one either: ``make eco1-equiv``
ended INCONCLUSIVE on revision A, and the whole sign-off run on revision B's
layout of the change failed its rtl and equiv checks register by register in
the transmit links and path. Those are faults of ECO 1, which the run record
of ECO 1, section 6, gives. The fix changes nothing that ECO 1 is compared
against.

The sign-off command's function checks on release 1.0's fixed RTL
(``signoff run signoff/mistelbach_ni.toml --only
lock,design,bench,coverage,mutants``) passed: lock, design 14 of 14, bench 14
of 14, coverage and mutants, in 8 min 51 s. The same checks on the fixed
patched RTL of release 1.1 (``signoff/mistelbach_ni_eco1.toml``) passed:
lock, design 14 of 14, bench 16 of 16, coverage and mutants, in 8 min 5 s.

5. Continuous integration
=========================

CI now runs the quota bench on both RTLs and revision B's floorplan and flow
checks after its layout. ``make early REVISION=B`` took 871 s beside a whole
sign-off run, which would take CI past its 30 minutes, so it runs outside
CI. ``.ci/run`` in a fresh clone of commit ``bf9126d``, with an empty HOME,
printed ``17 passed, 0 failed`` in 54 minutes, while an equivalence proof
and the sign-off function checks ran beside it. The commits after it change
documents only.
