==============================
Mistelbach-NI Design Review
==============================

1. Result
=========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan added five cases.
Each finding below gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. A
case that is not yet covered says so. Every bench run named for release 1.0
passes on its RTL, and the mutant check catches 29 of 30 mutants of the whole
design and 20 of 20 in control logic.

.. table:: Findings of the first review

   === =================================================== ======== ================================================ =================================
   No  Failing case                                        Severity Fix                                              Covered by
   === =================================================== ======== ================================================ =================================
   1   A source draining its last line while its next      high     One writer per tracker entry, the R2 decision.   Pipeline model. Bench runs
       store is in R2 gives two writes to one tracker               The engine keeps its state in flops, and the     ``epoch_loop`` and
       entry, so one is lost. A hold of one source and a            slot that reads the last line writes the entry.  ``drain_queue``.
       release of another in one cycle collide too.
   2   A quota stall in the decision stage blocks the      high     Switch-pending and quota flops outside the store Message model. Bench run
       acknowledgement that would end it.                           pipeline, cleared by a landed acknowledgement.   ``backpressure``.
   3   A switch waits for a credit on the congested old    medium   Marker queue per transmit link, a credit margin, Bench runs ``switch`` (lost
       plane, and switches on any credit difference are             the switch cost stated in the specification,     cycles per switch) and
       frequent and costly.                                         section 7.                                       ``workload``.
   4   First-in first-out plane buffers saturate a 4x4     high     Each slice takes its oldest entry from anywhere  Bench run ``workload``,
       switch at 2.6 stores per cycle.                              in a plane buffer under a one-pass match.        ``rx_gbps``.
   5   A reset of one stop loses flits that routers send   high     A mesh reset resets every stop and router, both  Bench runs ``mesh_reset`` and
       on held credits, and a two-stage reset                       resets are released synchronously and timed at   ``cfg_reset``.
       synchronizer misses the first transfer.                      the pin, credit counters restart at the peer's
                                                                    depth.
   6   The configuration handshake depends on the parity   high     The clk side ignores the handshake while the     Bench runs ``mesh_reset`` and
       of the write count when one domain is reset alone.           synchronized configuration reset level is low    ``cfg_reset``, each after an odd
                                                                    and realigns after, and each mesh reset          and an even number of writes.
                                                                    requests a fresh snapshot.
   7   Branch enables miss late credits and table          high     Credit counters on local gates, initialization   The closed-branch assertion in
       initialization, so credits leak and tables stay              in every enable, and an assertion that no        every unit, in every bench run.
       uninitialized.                                               register of a closed branch would change.
   8   Utilization sized from synthesis reads high after   high     The outline is sized from a placed and repaired  Floorplan check on routed run
       routing growth, and an exact 3:1 in A makes B                trial, A at 3.27:1 and B at 2.81:1.              A11 (49.3%) and revision B
       2.6:1.                                                                                                        routed in run B3 (57%).
   9   The link band holds half the cell area in a quarter medium   Link band set from its contents, request buffer  Runs A2 and A3: link band 70.2
       of the height.                                               entries may move into the macro channels.        um, densest column 58%, no
                                                                                                                     global-route overflow.
   10  North pin slots run out on M5 and M7.               medium   M3 as a third pin layer, M7 straps short of the  Floorplan check on every run,
                                                                    pin zone, plane pins over the control column.    no overflow at the north edge
                                                                                                                     (run A8).
   11  ``sp<k>_ready`` cannot stop the output stage in     medium   Ready registered at the pin with a two-entry     Bench run ``backpressure`` and
       its own cycle.                                               skid buffer. See case 1 of the second reading.   the ready path in placed timing.
   12  Two slices remove about 14% of cells, not a third.  low      The split is recorded and cells are counted by   First synthesis run record;
                                                                    unit at the first synthesis.                     four slices kept for the
                                                                                                                     384 GB/s goal.
   === =================================================== ======== ================================================ =================================

.. table:: Cases of the second reading

   === =================================================== ======== ================================================ =================================
   No  Failing case                                        Severity Fix                                              Covered by
   === =================================================== ======== ================================================ =================================
   1   A registered ready seen one cycle late lets a       high     ``sp<k>_ready`` is a grant two cycles ahead, and Bench run ``backpressure``.
       second store pass a refused first one, so stores             a store is presented only under a held grant
       of one source to one address are reordered.                  (interface section 5).
   2   A store that joins the tail of a drain is read      high     The engine reads only lines counted in the cycle Pipeline model. Bench run
       from the hold buffer at the edge it is written.              of its admission, one cycle after their write,   ``epoch_loop``. The macro model
                                                                    and the macro model returns unknown data for a   returns unknown data on the
                                                                    read of the line being written.                  collision.
   3   A second source's marker during a drain has no      high     One drain-pending bit per source of the slice,   Pipeline model. Bench run
       place to wait, so its lines stay held for good.              taken in turn by the engine.                     ``drain_queue``.
   4   Four-entry plane buffers cannot cover the credit    high     Eight channel-0 entries per plane: the four-     Bench run ``workload``,
       loop and queueing, so 384 GB/s is missed.                    cycle credit loop plus four of queueing.         ``rx_gbps``.
   5   The synchronized toggle of a configuration reset    medium   Two more clk stages after the toggle's           Bench run ``cfg_reset``. Equal
       can arrive one cycle before the reset level and              synchronizer, and capture blocked by the         synchronizer delays in RTL
       load the defaults into the mesh domain.                      undelayed synchronized reset level.              simulation cannot show the skew.
   === =================================================== ======== ================================================ =================================

The gate-level simulations of the sign-off command found one design fault
after the RTL freeze. It is listed with the same columns.

.. table:: Faults found after the RTL freeze

   === =================================================== ======== ================================================ =================================
   No  Failing case                                        Severity Fix                                              Covered by
   === =================================================== ======== ================================================ =================================
   1   From a random start, a branch gate whose enable     high     Mesh reset opens every branch gate, so the       Reset check from three random
       register starts low stops the first clk edge of              registers behind it take the reset at the first  starts and all ones, with its
       mesh reset, so ``pl*_tx_valid``, ``pl*_rx_credit``           edge (specification section 5.2). The fault was  bad case. Sign-off gate-level
       and ``sp*_valid`` keep random values after it.               in the design, not in the testbench.             simulation.
   === =================================================== ======== ================================================ =================================

The plane-enable mask of release 1.1 changes the transmit decision and the
configuration registers (specification, sections 2.1 and 3.4). The review of
the change gave findings 1 to 5 below. The release 1.1 text of the
specification and the interface specification was then reviewed by working
cases through it, which gave findings 6 and 7 and the low faults listed after
the table. The bench runs ``plane_mask`` and ``plane_reset`` are added by the
testbench patch of the ECO. Both pass in the sign-off command's bench check on
the patched RTL, run in the sign-off configuration of revision A's change with
only its lock, design and bench checks (design 14 of 14, bench 16 of 16), and
all 12 bench runs pass in Verilator and in the four-state simulator. Findings 4
and 5 rest on the ECO stage and its proofs. For their results, see the run
record of the change.

.. table:: Findings of the change review, release 1.1

   === =================================================== ======== ================================================ =================================
   No  Failing case                                        Severity Fix                                              Covered by
   === =================================================== ======== ================================================ =================================
   1   A store whose current plane is disabled stays on it high     A store on a disabled plane switches without the Bench run ``plane_mask``:
       while no enabled plane is ``MARGIN`` credits ahead,          idle gap or the margin and waits in the decision candidate disabled, leaving a
       while its destination is busy, or while the plane's          stage for marker room (specification, sections   disabled plane busy and idle,
       marker queue is full, so the plane keeps taking the          2.1 and 3.4).                                    full marker queue, switch
       stop's stores.                                                                                                pending, every bit clear,
                                                                                                                     ``CTRL`` writes in traffic.
   2   After ``hresetn`` alone, a write of another         high     None in the hardware, because a snapshot carries Bench run ``plane_reset``:
       register, such as ``MARGIN``, carries ``PLANE_EN``           the registers as they read. The case is stated,  ``hresetn`` alone, then a
       1111 to the mesh and puts a drained plane back in            software rewrites ``CTRL`` first, and            ``MARGIN`` write.
       use.                                                         ``STATUS.PLANE_MASK`` shows the mask in use
                                                                    (interface specification, section 6). That
                                                                    rewrite still sends the other registers at
                                                                    their defaults, which finding 6 keeps as a
                                                                    weakness.
   3   ``rst_n`` alone puts a quarter of the destinations  medium   Such a destination leaves with its first store,  Bench run ``plane_reset``:
       back on each disabled plane, where they stay until           and that store's marker on the disabled plane is ``rst_n`` alone with a plane
       an idle gap and a margin let them switch.                    stated (specification, section 5.2).             disabled, and an access in the
                                                                                                                     first cycle after each reset.
   4   Copying the cones of the changed registers from a   high     The change is made in place in the released      The ECO netlist proved equal to
       new synthesis replaces the repaired decision logic           netlist.                                         the patched RTL, and, with
       and costs more than revision B's setup margin.                                                                ``PLANE_EN`` held at 1111, to
                                                                                                                     release 1.0's final netlist.
   5   New flops placed on the nearest leaf can sit behind high     Each new flop takes its clock net from the       The ECO stage's check of each new
       a closed branch gate and miss the capture pulse,             patched netlist, and one netlist change is       flop's clock driver. Revision B's
       and scan chains chosen by distance in each revision          carried from A to B.                             ECO netlist proved equal to
       break the proof of B against A.                                                                               revision A's. Bench run
                                                                                                                     ``plane_mask``, ``CTRL`` writes
                                                                                                                     with every branch gate closed.
   6   After ``hresetn`` alone, the ``CTRL`` rewrite of    high     Documentation. Both documents state what the     Not covered. ``plane_reset``
       finding 2 sends ``STOP_ID`` 0x00 and the defaults            first write after ``hresetn`` alone sends, that  keeps ``STOP_ID``, ``IDLE_GAP``
       of ``IDLE_GAP`` and ``MARGIN`` to the mesh in                a stop carries no traffic across that recovery,  and ``MARGIN`` at their
       traffic. A stop other than stop 0 then fails every           and that in traffic the recovery is a mesh reset defaults, so the case does not
       channel-0 flit for it on the destination check,              (specification, section 5.2, interface           arise in it.
       markers included, and sends its flits with source            specification, sections 6 and 7). The hardware
       0. No order of writes avoids it.                             is not changed in this release, because the
                                                                    behaviour is release 1.0's and the release is
                                                                    an ECO in place on the released netlists,
                                                                    limited to the mask. The case stays a weakness
                                                                    of the design.
   7   A ``STATUS`` read soon after a ``CTRL`` write can   medium   The drain sequence reads ``STATUS`` at least 48  Bench runs ``plane_mask`` and
       show the mask from before the write. Where that              hclk cycles after the data phase of the ``CTRL`` ``plane_reset`` read ``STATUS``
       mask equals the written one, the drain sequence              write, 16 for the snapshot and 32 for the status at least 48 hclk cycles after
       confirms a write whose ``SWITCH_EN`` has not                 return, with no other RW write in between        each ``CTRL`` write and check
       arrived.                                                     (interface specification, sections 6 and 7).     the mask. A read inside the 48
                                                                                                                     cycles is not checked.
   === =================================================== ======== ================================================ =================================

The review of the text also found the low faults below. Each is fixed in the
text that the table names.

.. table:: Low faults of the release 1.1 text

   === ======================================================================= =====================================
   No  Fault                                                                   Fixed in
   === ======================================================================= =====================================
   1   The drain rule relied on the mesh domain's ``SWITCH_EN``, which no      Specification, section 2.5
       register shows.
   2   The wait of a store on a disabled plane named only marker room, though  Specification, section 3.4
       the best enabled plane can be busy with an acknowledgement or a queued
       marker.
   3   The text did not say that a decision in the first cycle after a         Interface specification, section 6,
       snapshot lands can use the new ``SWITCH_EN`` with the old ``MARGIN``,   and specification, section 3.4
       ``IDLE_GAP`` and ``PLANE_EN``.
   4   The mesh reset row left out that a destination leaves a disabled        Specification, section 5.2
       initial plane only with ``SWITCH_EN`` set and a plane enabled.
   5   The cycle stamp's restart after a mesh reset was not stated, so it was  Specification, section 2.1
       not said that no destination is idle in the first ``IDLE_GAP`` cycles.
   6   The text did not say that ``STATUS`` keeps its values from before a     Interface specification, section 6
       mesh reset until the first status return after it.
   7   The new register bits did not say that they exist from release 1.1,     Interface specification, section 6
       and the mesh reset case of a disabled initial plane was missing.
   8   The overview said that a busy destination always stays on its plane.    Specification, section 1
   9   This section did not say whether its bench runs had been run.           This section
   === ======================================================================= =====================================
