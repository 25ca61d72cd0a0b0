.. ============================================================================
.. eco1.rst
.. Run record of ECO 1, the plane mask change
.. ============================================================================

=====================================
ECO 1: plane mask on released layouts
=====================================

1. Change
=========

Release 1.1 adds ``CTRL.PLANE_EN`` and ``STATUS.PLANE_MASK`` and changes the
switch decision (*Mistelbach-NI Network Interface Datasheet*, sections 2.1,
2.5, 3.4 and 5.2). The RTL, reference model and testbench change is
``eco/eco1.patch``, which ``make eco1-source`` applies to a copy in
``build/eco1/src``. ``rtl/`` and ``tb/`` stay at release 1.0, and ``make final``
still builds release 1.0. ``make final`` of revision A was run again at this
record's start on a new machine and gave the released flow figures (ECO
stage: setup 12.1 ps, hold 9.4 ps, 8121 nets rerouted).

The netlist change is made once, on revision A's released final netlist.
``flow/eco1_plan.py`` simulates every net of that netlist on 4096 random
register and port values and finds the credit and reach multiplexers, the
decodes and the idle and switch-enable terms as the nets whose values equal
those computed from the registers. The plan names only logic cells, registers
and ports that revision B's released netlist holds too, so the same plan
applies to both revisions. ``flow/eco1.tcl`` then makes the change on each
revision's ``6_final.odb`` (``make eco1``, ``make eco1 REVISION=B``) and writes
``7_eco1.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` beside release 1.0's.

2. How the change is made
=========================

The following table lists what the plan adds to the released netlist.

.. table:: Cells of the change

   ================================================  =======  ===================================================
   Part                                              Cells    Where
   ================================================  =======  ===================================================
   Registers: field, snapshot hold, mesh copy,       25       On the leaf net nearest their place behind the
   status hold, status field, decision copy                   clock gate or port that synthesis gives them
   Masked twins of the credit multiplexers           33       Beside the released multiplexers, in front of the
   (AO221, inverters) and their select inverters              226 comparator pins they take over
   Masked reach multiplexers and their inverters     39       In place of the 32 released reach cells, removed,
                                                              in front of 100 comparator pins
   Switch enable and idle terms                      8        Beside the released gates they feed
   Register field, status field and read data        39       Beside the configuration registers
   ================================================  =======  ===================================================

Three fixes came from the first layouts of the change:

* The mesh copy of the mask sits behind the snapshot gate, whose leaves run
  47 ps later than the decision's registers, and drove 22 loads across the
  block: setup -338.7 ps on revision A. The patched RTL registers the mask and
  its any-plane term on the free clock beside the credit compares
  (``plane_enabled``, ``plane_any``). The mask changes only with a snapshot,
  and the datasheet states the one cycle in which a decision can use the new
  ``SWITCH_EN`` with the old mask.
* One AOI221 per credit bit drove all of its comparators (136 ps slew,
  -36.2 ps). Each bit now gets an AO221x2 and an inverter, as the released
  multiplexer and its inverter did, and the selects come from inverters of
  their own instead of the released select tree (revision B: -50.6 to
  +5.3 ps).
* Repair shifted 10 released cells of revision A by up to four sites while
  legalizing its buffers. Each round now puts such cells back and legalizes
  only new cells, and the stage fails if a released cell moved or changed its
  size.

A proof against the patched RTL found ``ahb_hrdata[4]`` different: the read
ports end in an inverter in both revisions, and the read term had set the net
in front of it. The term now clears that net. Sign-off's slack check then read
hold -4.3 ps on a new scan link of revision A (``status_hold[52]`` to its
follower in another clock gate's tree) where the flow read more than 15 ps,
since sign-off's 5% derate falls on long clock paths that part early. The new
registers now go right behind the released register of their chain, and the
released link to the follower, with its hold cells, starts at the last new
register, which has the same kind of clock as the released one. New nets get
hold repair to 15 ps.

3. Results
==========

The flow's figures of the last layouts, runs A18 and B12 of the run table
(commit ``2e8d530``), are given in the following table.

.. table:: Flow figures before and after the change

   ==================================  ==============  ==============
   Figure                              Revision A      Revision B
   ==================================  ==============  ==============
   Setup before, after (ps)            12.1, 6.2       5.8, 5.6
   Hold before, after (ps)             9.4, 9.4        9.5, 9.5
   Cells added                         242             209
   of them registers, change, repair   25, 119, 98     25, 119, 65
   Cells removed                       32              32
   Released cells moved or resized     0               0
   Nets rerouted, change and repair    335, 279        314, 159
   Router DRC markers                  0               0
   ==================================  ==============  ==============

The changed modules, cfg_ahb and tx_path, synthesized alone with the
project's synthesis script, take 121 cells more with the patch than at
release 1.0 (``make eco1-count``), so the goal of each sign-off
configuration is at most 242 cells added. Revision B's layout of the change
was built twice from the same plan and came out byte for byte the same.

Sign-off checks run on the layouts of the change are listed in section 4,
and the function checks in section 5.

4. Sign-off checks run
======================

The sign-off command ran the checks of the following table alone on the
layouts of commit ``2e8d530``, with the configurations of the change
(``signoff run CONFIG --only CHECKS -j 4``). No whole sign-off run has been
made on them yet.

.. table:: Sign-off checks run alone on the layouts of the change

   ==================  ===========================================  ===========================================
   Check               Revision A                                   Revision B
   ==================  ===========================================  ===========================================
   slack               PASS, 36 of 36: setup +12.6 ps, hold +5.2    PASS, 36 of 36: setup +2.9 ps, hold +6.7
                       ps (release 1.0: +18.5, +9.0)                ps (release 1.0: +3.6, +9.1)
   frozen              PASS, 7 of 7: no released cell moved or      PASS, 7 of 7
                       removed but the 32 listed, ports, pins,
                       pin order, outline and clock tree kept
   ==================  ===========================================  ===========================================

On the layouts before the last fix (commit ``dfd7aed``) the checks
placement and electrical also passed on both revisions (4 of 4 and 13 of
13), and slack failed on revision A only, by the hold of -4.3 ps that
section 2 describes. The goals of the configurations were not judged,
since a run of some checks alone has no bench figures.

5. Function and proofs
======================

The following table gives the function checks and the proofs that ran.

.. table:: Function checks and proofs of the change

   =========================================  ===========================================================
   Check                                      Result
   =========================================  ===========================================================
   Bench, lock and design, revision A's       PASS: lock, design 14 of 14, bench 16 of 16; the 12 runs
   configuration of the change                in Verilator; figures as release 1.0 (384 and 96 GB/s,
                                              latencies 4 and 6 cycles)
   Coverage and mutants, same                 PASS: coverage 3 of 3 (lines 100%, branches 99.7%),
                                              mutants 2 of 2 (30 of 30, 20 of 20)
   ``make eco1-held``, revision A             EQUIVALENT, strict, register by register: the final
                                              netlist with the mask held at 1111 equals release 1.0's,
                                              but for ``ahb_hrdata[7:4]``
   ``make eco1-held REVISION=B``              EQUIVALENT, as for revision A
   ``make eco1-held-bad``, revision A         different, as it must be: one bit of the decision's copy
                                              of the mask tied low
   ``make eco1-b``                            EQUIVALENT: revision B's final netlist of the change
                                              equals A's, 43,086 registers paired by name
   ``make eco1-equiv``, revision A            Undecided: the proof against the patched RTL with
                                              registers free used up its 1,500 s budget (layouts of
                                              commit ``dfd7aed``). The patched synthesis was proved
                                              equal to the patched RTL in the same target's first run.
   CI (``.ci/run``) at commit ``dfd7aed``     13 passed, 0 failed, in a fresh clone with an empty HOME,
                                              the change's function checks among them
   =========================================  ===========================================================

The bench was written from the change's text by an engineer who did not write
the RTL. Each new check was seen to fail on purpose: the bench on the model's
rules broken one at a time and on seven faults planted in the RTL, the proof
``eco1-held`` by its bad case.

6. Whole sign-off run of revision B
===================================

``signoff run signoff/mistelbach_ni_b_eco1.toml -j 6 --record`` ran on the
layout rebuilt at commit ``9f897a5`` (``7_eco1.def`` md5
``4cc53451c4ad845c9524daffb4b747b7``, as at commit ``2e8d530``). It was
stopped after 104 minutes, once three checks had failed, so it recorded
nothing. The lines of the checks that ended:

.. code-block:: text

   PASS  design       14 of 14 items passed, 336 s
   PASS  bench        16 of 16 items passed, 360 s
   PASS  frozen       7 of 7 items passed, 1011 s
   PASS  lvs          7 of 7 items passed, 1654 s
   FAIL  equiv        5 of 6 items passed, 1663 s
         fail registers: 2782 of 40197 registers' next states differ from the synthesised netlist: g_tx_link[0].u_tx_link.queue_count[0], ...
   FAIL  parasitics   0 of 3 items passed, 1971 s
         fail SS: 56 of 143632 loaded nets have no or partial parasitics (unrouted or open?): _025484_, _025830_, _043601_, _043729_, clknet_leaf_0__043688_ and 51 more
   PASS  slack        36 of 36 items passed, 1999 s
   PASS  gatesim      24 of 24 items passed, 5045 s
   PASS  routing      5 of 5 items passed, 5188 s
   FAIL  rtl          5 of 6 items passed, 6221 s
         fail registers: 2733 of 40197 registers' next states differ from the RTL: g_tx_link[0].u_tx_link.queue_count[0], ...

Lock, size, structure, placement, grid, coverage, crossings, macros,
electrical and corners passed too. Mutants, power, IR drop, DRC, the timing
audit, levels, goals and faults did not run.

Of the registers that the rtl check finds different, 2,717 lie in the
transmit links (marker queue counts, destinations and epochs, reach
counters), 69 in the transmit path and 3 in the receive slices. The check
compares each register's next state with every register free, and
``make eco1-held`` proves the change transparent with the mask held at 1111,
so the differences need a state with the mask free. Whether a reachable
state shows them has not been found yet. The nets without parasitics include
the clock nets of the new snapshot and status hold registers (``_043601_``,
``_043729_``) and a leaf of the mesh copy's gate (``clknet_leaf_0__043688_``),
so the change's SPEF or routing leaves nets of the change out. Neither fault
has been diagnosed further.

7. Open
=======

These items of the change are open:

* The two faults of section 6, on revision B, and the same checks on
  revision A, whose whole run has not been made.
* ``make eco1-equiv`` (the final netlist against the patched RTL, registers
  free) ended INCONCLUSIVE on revision A after about 3,000 s of its
  5,400 s budget: no relation between the registers was found. A second
  attempt with both resets held for four cycles (``reset``,
  ``reset_cycles: 4``, eight threads) ended INCONCLUSIVE at 4,182 s, because
  the reset leaves registers unset. Neither attempt is a tracked target.
* The project's own checks (floorplan, flow, SLVT, scan flush, reset, idle
  power share) and ``make views`` read release 1.0's ``6_final`` files, so
  they have not run on the layouts of the change, and the abstracts of the
  change have not been compared.
* The change takes margin that the release had. Revision B's sign-off setup
  slack fell from +3.6 ps to +2.9 ps and its hold slack from +9.1 ps to
  +6.7 ps; revision A's from +18.5 ps to +12.6 ps and from +9.0 ps to +5.2 ps.
