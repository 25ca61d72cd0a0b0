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

The flow's figures of the last layouts (the commit that adds this record) are
given in the following table.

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

SIGNOFF_QUICK

5. Function and proofs
======================

PROOFS

6. Not yet run
==============

NOT_RUN
