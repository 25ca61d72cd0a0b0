=============================
Mistelbach-NI Protocol Models
=============================

1. Models
=========

Two Murphi models check the flowlet switch protocol of Mistelbach-NI. The
message model follows the stores of one source to one destination over two
planes, with the marker, the held lines and the acknowledgement, and takes each
message as one atomic step. The pipeline model follows the receive tracker of
one slice cycle by cycle, with the tracker macro and its bypass, the release
engine, the hold buffer and the admission rule of the output stage.

``make model`` generates a verifier for each model with Rumur, compiles it with
``-O2 -mcx16`` and runs it with two threads. A run fails on a failed invariant
or assertion, on a read of an undefined value, on a deadlock, on a liveness
property that some reachable state cannot reach, on a cover that no state
reached, and after five minutes. It runs outside CI and writes its logs to
``build/model``.

Both models identify a store by its rank, which is the number of stores of the
same source that were sent before it and have not yet been delivered. A
delivered store must have rank 0, and every other rank of its source then drops
by one. This single check covers loss, duplication and order, and runs of any
length map onto a bounded state space. Fields that hold nothing are undefined,
which keeps the state count down and makes any read of them fail the run.

2. Message model
================

2.1 Contents
------------

The message model is ``model/message.m``. Its parts are listed below.

.. table:: Message model state

   ============ ===================================================================
   Part         Contents
   ============ ===================================================================
   Sender       the destination's plane and epoch (modulo 4), switch-pending bit,
                quota count, one store in the decision stage, a marker queue per
                plane
   Planes       two planes, each with channel 0 as a queue of three flits (its
                credits) and channel 1 with room for one acknowledgement
   Receiver     the source's accepted epoch and state (pass, holding or draining),
                a region of ``QUOTA`` = 3 lines with written and released counts,
                an acknowledgement queue of one
   ============ ===================================================================

The store port fills the decision stage. The decision sends the store on the
current plane, or switches when no switch is pending, which is a free choice
because the idle gap and the credit margin are not modelled. While a switch is
pending it sends at most ``QUOTA`` stores, and the next one waits. A queued
marker leaves when its plane has a credit. The receiver takes the oldest flit of
either plane and decides as in section 2.2 of the specification, and the release
engine delivers the held lines oldest first. The acknowledgement leaves on
either plane, and when it lands it clears switch-pending and the quota count
whatever the decision stage holds (*Mistelbach-NI Design Review*, finding 2).
A flit that the receiver's state does not expect stops the run, because a legal
sender must never cause one.

2.2 Properties
--------------

The message model checks the following properties.

.. table:: Message model properties

   =============== ================================================================
   Property        Check
   =============== ================================================================
   Ownership       every held line carries the next epoch while holding and the
                   accepted epoch while draining, and a source in pass holds none
   Data and order  every delivered store has rank 0
   Region          a hold beyond ``QUOTA`` lines fails, and the sender never sends
                   more than ``QUOTA`` stores of a pending switch
   Acknowledgement one at most is queued, it lands only with a switch pending, and
                   it carries the destination's epoch
   Deadlock        every state has a transition that changes it
   Progress        from every state a state can be reached in which every store
                   has been delivered and no switch is pending
   =============== ================================================================

2.3 Left out
------------

The transmit pipeline and its table bypass, the idle-gap timer and the credit
margin are left out, and so are other destinations and sources, the routers
(each channel is a first-in first-out queue), the receive pipeline (each
decision is one step), protocol errors of an illegal sender, and resets.

3. Pipeline model
=================

3.1 Contents
------------

The pipeline model is ``model/pipeline.m``. It holds two sources of one slice
with ``QUOTA`` = 2. Each source has a sender with plane, epoch, switch-pending
bit and quota count, whose flits wait in the mesh in a queue of two per plane
for any number of cycles. A clock rule advances the slice by one cycle. In each
cycle the match may take the oldest flit of either source on either plane, or
nothing. This includes every arrival order that per-source order on each plane
permits and every choice that the one-pass match can make. The scratchpad grant
input is free in every cycle, and an acknowledgement may reach its sender after
any delay.

The stages are modelled as follows.

.. table:: Pipeline model stages

   ====== =====================================================================
   Stage  Work in the model
   ====== =====================================================================
   R1     Admission needs the registered grant, an empty skid buffer and room
          for two acknowledgements. The release engine takes the slot ahead of
          the match when it has a counted line. The slot presents the tracker
          read of its source, and a read of the entry written at the same edge
          returns undefined data.
   R2     The entry comes from the newest update when it is of the same source,
          else from the older one, else from the macro. The decision updates the
          counted lines, the drain-pending bits, the engine flops and the
          acknowledgement queue at the edge that ends R2, and its merged tracker
          update enters the bypass. An engine slot presents the hold buffer read
          and decides whether its line is the last one.
   R3     The update of the previous cycle is written to the tracker macro. A
          held line is written to the hold buffer. A passing store or a released
          line enters the output register, or the skid buffer when the grant is
          low.
   ====== =====================================================================

The slice also holds one drain-pending bit per source, the engine's busy bit,
source and head, the counted lines of each source in flops, a hold region of
``QUOTA`` lines per source, an acknowledgement queue of two and a skid buffer of
two. The skid buffer is first-in first-out, so order is checked where lines
enter the output stage and the skid buffer keeps only its occupancy.

3.2 Properties
--------------

The pipeline model checks the following properties.

.. table:: Pipeline model properties

   ===================== ==========================================================
   Property              Check
   ===================== ==========================================================
   Lost or repeated line an engine read of an empty hold line fails, and the rank
                         check fails on a skipped or repeated line
   Order                 every line that enters the output stage has rank 0
   Hold buffer collision a hold buffer read and write of one line at one edge fail
   Tracker data          a decision that uses undefined tracker data fails
   Ownership             all held lines of one source carry one epoch, and a held
                         line is never overwritten
   Acknowledgement       queued only when the source's count is zero and none of
                         its lines is in the hold buffer, never twice for one drain,
                         only for a switch that is pending, and the queue never
                         overflows
   Output stage          the skid buffer never overflows
   Progress              from every state a state can be reached in which every
                         store has left and every switch has been acknowledged
   ===================== ==========================================================

Covers make sure that the cases of interest are reached. Their hit counts in
the run of section 4.1 are listed below.

.. table:: Cases reached by the pipeline model

   ======= ==================================================================
   States  Case
   ======= ==================================================================
   7040    a store joins the tail in the cycle the engine admits the last
           counted line (design review finding 1)
   52992   a store passes on the engine's update in the cycle after the last
           line (design review finding 1)
   3712    a hold write for one source at the edge the engine reads another
           (design review finding 1)
   2688    a second source's marker during a drain (second reading, case 3)
   3840    the second drain starts when the first ends
   329056  a tracker read met a write and the bypass supplied the entry
   ======= ==================================================================

3.3 Left out
------------

The plane buffers, the landing stage and the rotating priorities of the match
are replaced by the free choice above. The crossbar, the line data, the other
slices, table initialization, resets and protocol errors are left out. The
model does not measure the latencies of the specification's section 3.

4. Results
==========

4.1 Runs
--------

Both models pass. The figures below come from ``make model`` on the project
machine with two threads, and the time is the verifier's own.

.. table:: Runs of make model

   ========= =========================================== ========== ============ ======
   Model     Sizes                                       States     Rules fired  Time
   ========= =========================================== ========== ============ ======
   message   QUOTA 3, three credits per plane             832        2,212       < 1 s
   pipeline  QUOTA 2, two sources, two flits per plane    488,288    2,359,456   28 s
   ========= =========================================== ========== ============ ======

Three runs with the constants changed by hand also passed. The message model
with ``QUOTA`` 2 and two credits reached 376 states. The pipeline model with
``QUOTA`` 3 reached 1,067,168 states in 56 s, and with ``QUOTA`` 3 and three
flits per plane 2,522,816 states in 169 s. The last is too close to the limit
for ``make model``.

4.2 Counterexamples
-------------------

The checks were seen to fail on copies of the models with one rule changed. The
changes that stand for a design choice are listed below with their result.

.. table:: Counterexamples

   === ======================================= ============================================= ==========
   No  Change                                  Result                                        Decision
   === ======================================= ============================================= ==========
   1   message model with                      deadlock, because the fourth store waits on   5.1
       ``ACK_BYPASSES_STORES`` false           its quota and the landed acknowledgement
                                               waits for the decision stage
   2   a line is counted at its hold buffer    acknowledgement with a held line left         5.2
       write instead of its R2 decision
   3   the engine decides its last line at     acknowledgement with a held line left         5.3
       admission instead of in R2
   4   the engine presents its hold buffer     hold buffer read and write of one line at     5.4
       read in the admission cycle             one edge
   5   one bypass register instead of two      a decision used undefined tracker data        5.5
   6   admission without the empty skid        passes                                        5.6
       buffer term
   === ======================================= ============================================= ==========

Counterexample 1 is the case of design review finding 2. A destination switches,
the sender sends three stores on the new plane, and the fourth store waits in
the decision stage. The marker and all held lines are delivered and the
acknowledgement lands, but it cannot pass the waiting store, so nothing moves
again.

Counterexamples 2 and 3 are one trace. Source A switches. Its first new-epoch
store L0 arrives before the marker and is held at offset 0. The marker is
decided in the next cycle and sets A's drain-pending bit. A's second new-epoch
store L1 is decided in R2 in the cycle in which the engine admits L0, so L1
joins the tail at offset 1. In the next cycle the engine's R2 must see L1. If
L1 were counted only at its hold buffer write, which happens at that same
edge, or if the engine had marked L0 as the last line when it admitted it, the
engine would write pass and queue the acknowledgement with L1 left in the hold
buffer for good.

Counterexample 4 follows the same trace. The engine admits L1 one cycle after
L1 was counted, which is the cycle in which L1 is written to the hold buffer. A
read presented in that cycle meets the write.

The remaining checks were seen to fail on the further changes listed below.

.. table:: Further changes and the check that failed

   ========= ============================================== ==================================
   Model     Change                                         Failed check
   ========= ============================================== ==================================
   message   the quota lets a fourth store pass             quota invariant
   message   a next-epoch store is delivered without being  order (rank)
             held
   message   a marker is queued ahead of older stores of    marker with an unexpected epoch
             its plane
   message   the acknowledgement is queued when the marker  store with an unexpected epoch
             starts the drain
   message   as above, with next-epoch stores held while    ownership invariant
             draining
   message   a marker in pass sends no acknowledgement      deadlock
   pipeline  admission without the grant term               skid buffer overflow
   pipeline  a next-epoch store passes while holding        order (rank)
   pipeline  the acknowledgement is queued when the marker  store with an unexpected epoch
             starts the drain
   pipeline  the engine stops serving source 1              progress (liveness)
   ========= ============================================== ==================================

5. Decisions for the specification
==================================

The models rest on the following decisions. Decisions 5.2 to 5.4 choose between
readings of the specification's section 3 that it does not yet settle, and the
other reading fails.

5.1 An arriving acknowledgement clears switch-pending and the quota count in
flops outside the store pipeline, whatever the decision stage holds. The
specification states this.

5.2 A held line is counted in its source's flops at the edge that ends its R2
decision, one edge before its hold buffer write. The wording "count of written
lines" in the specification's section 3.1 should say so.

5.3 The engine decides whether a line is the last one in that line's R2, from
the count as it stands after the previous cycle's R2. A line is the last one when
its offset plus one equals the count.

5.4 The engine's slot presents the tracker read of its source in R1 and takes
the entry with the same bypass in R2, so its write back to pass carries the
accepted epoch. It presents the hold buffer read in R2, one cycle after its
admission.

5.5 The bypass holds the updates decided in the two previous cycles, as the
specification's section 3.1 states. When both are of the same source the model
takes the newer one. A copy that took the older one first reached the same
states, so the order does not change any reached decision.

5.6 The empty skid buffer term of the admission rule is not needed for
capacity. With the grant term alone, two skid entries never overflow. The term
stays, because without it the skid buffer can remain occupied under a steady
grant, and passing stores would then take five or six cycles instead of four.

5.7 The acknowledgement is queued at the edge that ends the R2 decision that
empties the region or takes a marker in pass. Room for two entries at admission
covers the slot in R2 and the one being admitted. With the push one cycle later
the rule would need room for three. Two sources cannot show this in the model.

5.8 The drain-pending bit is set at the edge that ends the marker's R2. A free
engine takes the lowest pending source in the next cycle's admission and is
free again after the R2 of its last line.

5.9 A store of a draining source that is decided in R2 in the cycle the engine
admits the last counted line is held, and the acknowledgement follows its
release. A store decided in R2 after the R2 of the engine's last line passes on
the engine's update, and its source's acknowledgement is already queued. Section
7 of the *Mistelbach-NI Interface Specification* gives only the first outcome.

6. Testbench cases
==================

The following cases come from the counterexamples and the covered cases above.
Each expects every store of a source at the scratchpad port in the order sent,
exactly one acknowledgement per switch, and no unknown data read from a macro.

1. Quota stall. A destination switches and the tile keeps sending to it. The
   fourth store waits in the decision stage until the acknowledgement lands, and
   leaves in the cycle after the acknowledgement has cleared the quota.
2. Store before its marker. A new-epoch store arrives on the new plane before
   the marker on the old plane. It is held and reaches the scratchpad after every
   old-epoch store of its source.
3. Marker before the new-epoch stores. The acknowledgement is sent at once, and
   the later stores pass.
4. Region full. Three new-epoch stores of one source are held before the marker
   arrives, and they drain in order.
5. Marker waiting for a credit. The old plane has no channel-0 credit when the
   switch is taken. The switching store leaves at once on the new plane and the
   marker follows when a credit returns.
6. Epoch wrap. One destination switches four times, so its epoch passes from 3
   to 0.
7. Tail join at the last line (counterexamples 2 and 3). Source A holds one line
   L0. Its marker is presented at cycle t and its next store L1 at cycle t+1,
   with the grant held high. L1 is decided in the cycle the engine admits L0. L0
   and then L1 reach the scratchpad, and one acknowledgement follows L1.
8. Store after the last line. As in case 7, but L1 is decided in R2 one, two
   and three cycles after the R2 of the engine's last line, so that it takes the
   entry from the newer update, the older update and the macro in turn. L1
   passes and no second acknowledgement is sent.
9. Hold buffer read after a tail join (counterexample 4). The engine reads L1 of
   case 7 in the first cycle allowed. The macro model returns no unknown data.
10. Hold and release of two sources. Source B's new-epoch store is written to
    the hold buffer at the edge at which the engine reads a line of source A.
11. Second marker during a drain. Source B's marker is decided while source A's
    drain is pending or running. B's drain starts when A's ends, and each source
    gets one acknowledgement.
12. Tracker bypass. Flits of one source are decided in consecutive cycles and
    two cycles apart, before and after its marker, so that R1 reads meet the
    write of the same entry.
13. Grant gaps. ``sp<k>_ready`` is low for one and then for two cycles in the
    middle of a drain. No store is lost or reordered.

7. Plane-enable mask
====================

The plane-enable mask of release 1.1 (specification, sections 2.1 and 3.4)
changes only whether the transmit decision switches and to which plane. The
message model already takes that decision as a free choice, under the guards
that the mask leaves in place. A switch needs no switch pending, no marker of
the destination in the old plane's queue and a credit on the new plane, and a
store that stays needs a credit on its plane. Every run of a sender under any
mask, changed at any time, is therefore a run of the model, and the checks of
ownership, data, order, region and acknowledgement hold for it without a change
to the model. The mask adds waits in the decision stage, for a credit of an
enabled plane, for marker room and for the output register of the best enabled
plane (specification, section 3.4). The receiver and the link free all three
without the waiting store, so the mask adds no deadlock. The pipeline model covers the
receive slice, which the change leaves untouched. Neither model changes for
release 1.1, and the results of section 4 stand.

The models do not cover the choice among four planes, the two-entry marker
queue shared by the destinations of a plane, the mask's snapshot or the resets.
The bench runs ``plane_mask`` and ``plane_reset`` cover them (*Mistelbach-NI
Design Review*, findings of release 1.1).
