==========================================
Mistelbach-NI Network Interface Datasheet
==========================================

1. Overview
===========

Mistelbach-NI is the network interface of one stop of a 144-stop mesh with four
identical planes. It sends the tile's stores over the planes and sinks the
stores that other stops send to this stop's scratchpad. A destination stays on
one plane while it is busy, unless software has disabled that plane (section
2.1). After an idle gap it may move to a less loaded plane. A flush marker then
goes down the old plane, and the receiver holds the stores that arrive on the
new plane until the marker tells it that the old plane is empty, so that every
source's stores reach the scratchpad in the order they were sent.

The block is one level, ``mistelbach_ni``, built in ASAP7 at 1.5 GHz. Its size
parameter is ``NUM_SLICES``, the number of receive slices (planned 4, accepted
2 to 4). This datasheet describes the design at ``NUM_SLICES`` = 4, in release
1.1, which adds the plane-enable mask of section 2.1 to release 1.0 (commit
209da76). The ports,
registers and all that is visible at them are specified in the companion
document *Mistelbach-NI Interface Specification*.

2. Function
===========

2.1 Transmit
------------

A store enters at the store port with a 64-byte line, 64 ECC bits and a 64-bit
header. The interface looks up the destination in the flowlet path table, which
gives the destination's plane, epoch and last-send time. It fills the source,
type and epoch fields of the header and sends the 640-bit flit on the chosen
plane on channel 0. Stores to one destination leave in the order they were
accepted, and all of them leave on one plane until the destination switches.

A destination switches to another plane when all of the following hold in the
cycle that its store is decided:

* switching is enabled (``CTRL.SWITCH_EN``),
* the cycle stamp of this decision less the stamp of the destination's last
  send is at least ``IDLE_GAP`` (24-bit stamps), so ``IDLE_GAP`` 1 lets a store
  decided in the next cycle switch,
* the destination has no switch pending,
* the plane with the most channel-0 credits (ties go to the current plane, then
  to the lowest index) is not the current plane, and has at least ``MARGIN``
  more credits than the current plane,
* the current plane's marker queue has room.

On a switch the destination's entry takes the new plane and the next epoch
(modulo 4), its switch-pending bit is set, and its quota count starts at one
for the switching store. A marker carrying the destination and the new epoch
joins the marker queue of the old plane, and the store leaves at once on the
new plane. Idle times longer than 2\ :sup:`24` cycles wrap, which can only
make a destination look busy and skip a switch.

The cycle stamp is held at 0 during ``rst_n``, is 0 in the first cycle with
``rst_n`` high and counts up by one in every cycle after it, and every path
table entry starts with stamp 0 (section 4). No destination therefore counts as
idle in the first ``IDLE_GAP`` cycles after a mesh reset. A destination on a
disabled plane switches in those cycles all the same, because its switch needs
no idle gap.

While a switch is pending, at most ``QUOTA`` stores are sent to that
destination. The next store waits in the decision stage, holding back the
store port, until the acknowledgement arrives. The acknowledgement clears the
switch-pending bit and the quota count in the cycle after it lands, whatever
the store pipeline is doing.

Each plane link sends at most one flit per cycle. An acknowledgement goes
first, then a queued marker, then a store. A flit needs a credit of its channel.

From release 1.1, ``CTRL.PLANE_EN`` selects the planes that switches may use.
The mask acts only while ``SWITCH_EN`` is set, and it steers only this stop's
stores. A disabled plane still carries markers, acknowledgements and the stores
of other stops. The switch rule above changes as follows:

* A disabled plane counts as having no channel-0 credits, so it is never
  chosen.
* A store whose current plane is disabled switches whatever its idle time and
  ``MARGIN``, provided that its destination has no switch pending. It leaves on
  the enabled plane with the most channel-0 credits in the cycle it goes (ties
  to the lowest index). Section 3.4 gives the cycle in which it leaves.
* With every bit of the mask clear, no switch is taken.

A destination with a switch pending stays on its plane until the
acknowledgement, even if that plane is disabled, and its next store then
leaves the plane.

2.2 Receive
-----------

A flit is written into a free entry of its plane's buffer at the edge that ends
the cycle in which it arrives. Its destination is compared with the stop number
when the entry is matched, and no entry is matched before the first
configuration snapshot after a mesh reset. Channel 0 has eight entries per
plane and channel 1 four. Every store and marker of one source goes to slice
``source mod NUM_SLICES``, and within the slice the source has the tracker
index ``source div NUM_SLICES``.

Each cycle a one-pass match pairs slices with planes. Every slice requests,
from every plane, the oldest entry for it. Each plane grants one requesting
slice, and each slice accepts one granting plane, by a priority that moves on
by one place in every cycle in which an entry requests, whatever was taken. It
is not a round robin among the requesters, so planes feeding one slice can get
unequal shares (3:1 with two planes). A slice may take any entry of a plane's
buffer, not only the head, so a waiting entry blocks no other slice. Order is
kept because a slice takes the entries of one source oldest first. A slice
takes part in the match only when its admission rule (section 3.3) holds.

With sources spread evenly in time over the slices, as in the workload, the
four slices take four stores per cycle (384 GB/s). With sources drawn
independently at random, two planes often offer entries to one slice in the
same cycle, and a trial of the match with eight-entry buffers reached about
3.3 stores per cycle. The required 384 GB/s therefore holds for the evenly
spread traffic that the workload defines.

The slice reads the source's tracker entry and decides:

.. table:: Receive decision per source state

   ============ ========================== =====================================
   State        Flit                       Action
   ============ ========================== =====================================
   pass         store, accepted epoch      written to the scratchpad
   pass         store, next epoch          held, state becomes holding
   pass         marker, next epoch         epoch advances, acknowledgement sent
   holding      store, accepted epoch      written to the scratchpad
   holding      store, next epoch          held behind the lines already held
   holding      marker, next epoch         epoch advances, state draining
   draining     store, accepted epoch      held, joins the tail of the drain
   any          any other epoch            protocol error (section 2.4)
   ============ ========================== =====================================

A draining source's held lines are released in the order they were written.
When the last line has been read, the state returns to pass and one
acknowledgement is queued for the source. A source never has lines of two
epochs held, because its sender does not switch again before the
acknowledgement.

2.3 Hold buffer
---------------

Each slice holds up to 128 lines of 640 bits. Each source of the slice owns a
region of ``QUOTA`` lines at ``index * QUOTA``, so the buffer never refuses a
line and channel 0 never waits for a missing marker.

.. table:: Quota by slice count

   ========== =================== =======
   Slices     Sources per slice   QUOTA
   ========== =================== =======
   4          36                  3
   3          48                  2
   2          72                  1
   ========== =================== =======

The region fills from offset 0 when holding starts and is read from offset 0
when draining starts. It cannot wrap, because at most ``QUOTA`` next-epoch
stores are sent before the acknowledgement. A store beyond the region is a
protocol error and is written to the scratchpad with its error flag.

2.4 Protocol errors
-------------------

Errors never stop traffic. Each channel-0 row of the following table, a dropped
marker included, adds one to ``RX_ERRORS`` and each channel-1 row one to
``ACK_ERRORS``, for every flit, also for several in one cycle. The epoch and
destination fields of an arriving acknowledgement are not checked. A store
written with its error flag leaves at once, so its place among lines still held
for its source is free.

.. table:: Protocol errors

   ================================================== =========================================
   Case                                               Handling
   ================================================== =========================================
   store on channel 0 with an epoch other than the    written with ``sp<k>_error`` set, state
   accepted or the next                               unchanged
   store with next epoch while draining               written with ``sp<k>_error`` set
   store beyond its source's region                   written with ``sp<k>_error`` set
   flit on channel 0 of type acknowledgement or       taken as a store and written at once
   reserved, or with a destination not this stop      with ``sp<k>_error`` set, whatever its
                                                      epoch, state unchanged
   store or marker from a source number of 144 or     written with ``sp<k>_error`` set, state
   more                                               unchanged
   marker with an epoch other than the next           dropped, no acknowledgement
   marker while draining                              dropped, no acknowledgement
   flit on channel 1 that is not an acknowledgement   dropped
   acknowledgement for a destination with no switch   ignored
   pending
   ================================================== =========================================

2.5 Draining a plane
--------------------

Software takes a plane out of use by clearing its bit of ``PLANE_EN``
(*Mistelbach-NI Interface Specification*, section 6). The interface keeps no
per-plane count of stores in flight, and no register shows a destination's
plane or switch-pending bit. The interface therefore can not tell software that
a disabled plane holds none of this stop's stores.

What software can know is which stores may still go on the plane. No register
shows the mesh domain's ``SWITCH_EN``, and after a configuration reset ``CTRL``
can read 0xF1 while the mesh domain has switching disabled. The mask is
therefore known to act only after a ``CTRL`` write with ``SWITCH_EN`` set, the
plane's bit clear and another bit set, once a ``STATUS`` read made as step 2 of
the drain sequence requires shows that mask (*Mistelbach-NI Interface
Specification*, section 6). Every decision from that read on uses the mask. A
destination on the plane then leaves it with its next store, whose marker goes
down the plane. A destination that sends nothing stays on the plane in its
table entry but puts nothing on it. The exception is a destination whose switch
onto the plane is still pending. It goes on sending on the plane until its
acknowledgement lands, which no register shows, and leaves with the store after
that. Of the stores that the port takes after the read, fewer than ``QUOTA``
per destination can therefore go on the disabled plane. With ``SWITCH_EN``
clear or every bit of the mask clear no destination moves, and the plane keeps
taking the stores of every destination on it.

What software can not know from the interface is when the stores sent on the
plane have reached their receivers. No delivery is reported, and ``SWITCHES``
counts the switches of every destination without their planes, so a rising
count shows that destinations move but not that the plane is free of them. A
drain that must be certain has to be established outside the interface, from
what the tile knows of its own stores. The one certain case is a mesh reset,
which empties every plane. The mask arrives before ``st_ready`` rises and no
switch is pending after it. While the mask stays, with ``SWITCH_EN`` set and
another plane enabled, no store of this stop goes on a disabled plane.

3. Pipelines
============

3.1 Receive
-----------

The receive pipeline has four stages. A passing store reaches the scratchpad
port four cycles after it is presented at the plane port, against the limit of
five.

.. table:: Receive stages

   ======= =====================================================================
   Stage   Work
   ======= =====================================================================
   R0      the flit is written into a plane buffer entry, whose header fields
           also enter the per-slice order queues of the plane
   R1      match, tracker read address, channel-0 credit returned for the entry
   R2      tracker data with bypass decides pass, hold or marker; the crossbar
           moves the flit into the slice register
   R3      a passing store goes to the output register, a held one into the
           hold buffer; the tracker update is written
   ======= =====================================================================

The tracker has one writer, the R2 decision, and its update is written to the
macro one cycle later in R3. A read in R1 therefore misses the two newest
updates, and R2 takes the entry from those updates when the source matches.
This closes the one-cycle loop: a store in R2 in the cycle after its source's
marker sees the new epoch.

Each source's count of held lines is kept in flops beside the tracker,
because the release engine needs it for a queued source without a second read
port on the macro. A line is counted at the edge that ends its R2 decision, one
edge before its hold-buffer write. The tracker macro keeps the accepted epoch
and the state. An acknowledgement is queued at the edge that ends the R2 slot
that decides it.

3.2 Release engine
------------------

Each slice has one release engine and a set of drain-pending bits, one for
each of its sources. A marker that starts a drain sets the source's bit. When
the engine is free it takes the lowest pending source. While it has a counted
line that it has not read, it takes the slice's admission slot in R1 ahead of
the match. The slot presents the source's tracker read in R1, like a matched
flit, and in R2 it presents the hold-buffer read and takes the tracker entry
through the same bypass. The line reaches the output register one cycle later.
Because the line was counted by the cycle of the admission, its hold-buffer
write lies at least one edge before the read, and a read and a write of one
address never meet at one edge.

In its R2 slot the engine decides whether its line is the last one, which is
the case when the line's offset plus one equals the source's count in that
cycle. That slot then writes the tracker entry back to pass with the entry's
epoch and queues the acknowledgement. A store of the source decided in R2
before that slot joins the tail and raises the count, so the drain goes on. A
store decided after it sees pass through the bypass and passes. A store of the
source cannot be decided in the same R2 slot, because the slot belongs to the
engine. While the engine has a line to read it takes every admission slot,
so the slice takes no other flit during a drain, and a marker of another
source waits in its plane buffer until the drain's last slot. The lowest
pending source is served first, so with many switching
sources in one slice the highest can wait for several drains.

A marker's first line reaches the scratchpad port six cycles after the marker
was presented at its plane port, against the limit of seven. This is one cycle
more than the plan's estimate, because the engine waits for the next admission
slot rather than sharing the marker's own slot, which keeps one admission rule
for the output stage.

3.3 Output stage and admission
------------------------------

``sp<k>_ready`` is a grant registered at the pin. Ready high in cycle t lets
the block present one store in cycle t+2. Each output stage has an output
register and a two-entry skid buffer. A store that reaches the stage without a
grant waits in the skid buffer, and the skid buffer drains first.

A slice is admitted to the match, or its engine to a read, in cycle t only if
its skid buffer is empty, its registered grant is high and its acknowledgement
queue has room for two entries, and table initialization has ended. At most
three stores are then on their way to the output stage, and the output
register and two skid entries hold all three whatever the grant does. With the
grant held high, a slice is admitted every cycle.

3.4 Transmit
------------

The transmit pipeline has five stages, which the following table lists.

.. table:: Transmit stages

   ======= =====================================================================
   Stage   Work
   ======= =====================================================================
   S0      the store is taken into the input register, which loads on the free
           clock every cycle
   S1      the store is written from the input register into one of four store
           slots, and the path table is read for the oldest store not yet read
   S2      table data, with the two newest table updates bypassed, is
           registered
   S3      decision from registers (idle compare against the cycle stamp,
           switch-pending and quota copy, credits and margin); the flit is
           written to the plane's output register and the table update is
           registered
   S4      the table update is written to the macro, and the destination's
           switch-pending bit and quota count are written back
   ======= =====================================================================

The input register has no enable, so no clock gate depends on ``st_valid``,
which arrives 330 ps after the clock. S1 reads the store from the input
register when no older store waits in a slot, so a store presented with
``st_ready`` high in cycle t is on ``pl<p>_tx`` in cycle t+4 unless it waits.
The stages point into the four store slots, so a stall moves no data.

Only the bank select, the bypass and the entry register of S2 follow the
macro's read data, which come 240 ps after the clock with the derate. The idle
compare is made in S3 from registers, namely the stamp of the destination's
last send, the current cycle stamp and the window of the last ``IDLE_GAP``
cycles, which is registered a cycle ahead. It is repeated in every cycle that a
store waits. Each link gives its channel-0 credits and, from registers, its
credits plus ``MARGIN``, taken as one when ``MARGIN`` is zero, so the switch
check needs no adder. S3 keeps a copy of its destination's switch-pending bit
and quota count and writes it back to the 256 entries one cycle later. Until
then a lookup in S2 and the check of an arriving acknowledgement read the copy,
and an acknowledgement that lands in that cycle clears the entry.

``st_ready`` comes straight from a register. It is high when the four slots
could take every store held in the slots and the input register, the store
taken in the current cycle and one more, even if S3 stalls from the next cycle
on. A store taken while ready is high is therefore never lost, and with stores
taken every cycle and no stall, ready stays high. A store waits in S3 while its
plane has no channel-0 credit, while the plane's output register is taken by an
acknowledgement or a queued marker, or while its destination has used its
quota. A queued marker holds back the stores of its plane. It frees its entry,
and stops holding back those stores, for the decision of the cycle in which it
is on ``pl<p>_tx``. A
credit pulse on ``pl<p>_tx_credit`` lands in a register on the free clock and
counts for a decision in the next cycle.

The plane-enable mask enters S3 from a register on the free clock that takes
the mesh copy of ``CTRL`` every cycle, beside the credit compares. The mask,
the idle window and the reach of each link therefore follow a snapshot one
cycle later than ``SWITCH_EN`` and ``STOP_ID``, which are used directly. A
decision in the first cycle after a snapshot lands can use the new
``SWITCH_EN`` with the old ``MARGIN``, ``IDLE_GAP`` and ``PLANE_EN``, and every
later decision uses the whole snapshot (*Mistelbach-NI Interface
Specification*, section 6).

A disabled plane's channel-0 credits count as zero, and so does its reach. No
disabled plane can then beat the current plane or meet its margin. When the
current plane is disabled, every other plane meets its margin, so the store
switches without the idle compare, but only an enabled plane with a credit can
be best. With every bit of the mask clear the switch is blocked. A store whose
current plane p is disabled, and whose destination has no switch pending,
leaves in the first cycle in which all of the following hold:

* p's marker queue, which has two entries, has an entry free for the
  switch's marker.
* An enabled plane has a channel-0 credit.
* The best enabled plane sends no acknowledgement and has no queued marker.

Until then the store waits in S3 and is decided again in every cycle. It never
takes the second-best plane. A store whose destination has a switch pending is
sent on its current plane under the quota, whether that plane is enabled or
not.

An acknowledgement presented at a plane port in cycle a takes effect at the
edge that ends cycle a+1. A decision in cycle a+1 still sees the switch
pending, and the acknowledgement is applied before that decision's own update.
Of two acknowledgements for one destination in one cycle, one clears a pending
switch and the other counts as an error. With no switch pending both count.

4. Memories
===========

All 46 macros are ``fakeregfile_128x64`` (128 words of 64 bits, one read and
one write port), reached through the project's wrapper. The kit ships no usable
behavioural model, so the project has its own with the LEF's pin names. It
returns unknown data for a read of the address written at the same edge.

.. table:: Macro use

   ================= ======= =============================================================
   Use               Macros  Organization
   ================= ======= =============================================================
   Path table        2       256 destinations, bank = destination bit 0; plane [1:0],
                             epoch [3:2], last-send stamp [27:4]
   Trackers          4       one per slice, index = source div 4; epoch [1:0],
                             state [3:2] (0 pass, 1 holding, 2 draining)
   Hold buffers      40      ten per slice, macro g holds flit bits 64g+63 to 64g;
                             header bits 19:0 are written as zero, because the
                             scratchpad port does not need them
   ================= ======= =============================================================

After every mesh reset a sequencer writes all 128 words of the path table and
tracker macros in 128 cycles. A path table entry starts on plane ``destination
mod 4`` with epoch 0 and stamp 0, and a tracker entry starts in pass with epoch
0. The macros have only a typical timing view, so their timing carries a 10%
derate and every figure that rests on them is an estimate. Read data comes
218 ps after the clock, and inputs need 50 ps of setup and hold.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

.. table:: Clocks

   ======== ========== ============ ===========================================
   Clock    Port       Period       Domain
   ======== ========== ============ ===========================================
   clk      ``clk``    666.7 ps     everything except configuration
   hclk     ``hclk``   2.5 ns       AHB-Lite slave and configuration registers
   ======== ========== ============ ===========================================

The clocks are asynchronous. Configuration crosses to clk as a snapshot under a
toggle handshake. The hclk side copies the four configuration registers into a
holding register, flips its request toggle, and changes the holding register
only after the clk side has returned the toggle. The clk side passes the
request toggle through a two-stage synchronizer and two further stages before
it may capture, so the synchronized configuration reset level, which takes only
the two synchronizer stages, is always seen first. Status returns the same way.

5.2 Resets
----------

``rst_n`` resets every stop and router of the mesh at once, and ``hresetn``
every slave of the configuration fabric. Both are asserted asynchronously and
released synchronously to their clock by the chip's reset controller, so the
block times them at the pin and every flop takes them synchronously. A reset
must be held for at least four cycles of its clock.

.. table:: Reset behaviour

   ===================== =========================================================
   Reset                 Effect
   ===================== =========================================================
   ``rst_n`` alone       Clears all mesh-domain state. Credit counters restart at
                         the peer's depth (8 for channel 0, 4 for channel 1), so no
                         credit is exchanged. The tables are initialized in 128
                         cycles and the clk side requests a fresh configuration
                         snapshot. ``st_ready`` rises once both are done. Flits that
                         arrive meanwhile wait in the plane buffers. The
                         configuration registers keep their values. The mesh copy of
                         ``PLANE_EN`` restarts at 1111 with the other copies, and the
                         snapshot brings the register's value before ``st_ready``
                         rises. Path table entries restart on their initial planes
                         (destination mod 4). With ``SWITCH_EN`` set and at least
                         one plane enabled, a destination whose initial plane is
                         disabled leaves it with its first store, and that store's
                         marker goes on the disabled plane.
   ``hresetn`` alone     Restores the register defaults and clears the hclk side of
                         the configuration handshake and the status registers. The
                         status return goes on. The clk side keeps its last snapshot and
                         traffic goes on, because it ignores the request toggle while
                         the synchronized reset level is low and realigns to the
                         toggle when the level rises. Status counters keep counting.
                         ``CTRL`` reads 0xF1 again, but the mesh keeps its mask until
                         the next snapshot, which the first write of any RW
                         register starts. The recovery is described below.
   both                  Both of the above. ``st_ready`` rises after the snapshot of
                         the register defaults arrives.
   ===================== =========================================================

After ``hresetn`` alone, the first write of an RW register sends ``CTRL``,
``STOP_ID``, ``IDLE_GAP`` and ``MARGIN`` to the mesh domain as they then read,
so every register but the one written goes with its default. The first write
always goes out in a snapshot of its own, so no order of writes avoids this.
With ``STOP_ID`` at 0x00, a stop other than stop 0 takes the channel-0 flits
sent to it, markers included, as stores that fail the destination check and
writes them with ``sp<k>_error`` set (section 2.4). Its own stores, markers and
acknowledgements go out with source 0. If ``CTRL`` is not the first write,
``PLANE_EN`` at 1111 can also put a disabled plane back in use. A stop must
therefore carry no traffic across this recovery. The tile's own stores and the
stores sent to it are stopped while software rewrites ``CTRL`` first and then
the other RW registers (*Mistelbach-NI Interface Specification*, section 6).
Where the traffic cannot be stopped, the safe recovery is a mesh reset, with
the RW registers rewritten while ``rst_n`` is held low and the data phase of
the last write at least 16 hclk cycles before ``rst_n`` rises. The snapshot
that the reset asks for then carries all of them, and the mesh domain takes no
store and matches no entry before it arrives. Release 1.0 behaves the same way,
and release 1.1 does not change it.

No port accepts a transfer while the logic behind it is in reset. A transfer in
the first cycle after a reset ends is accepted: a flit on a plane link, a
credit, a scratchpad grant and an AHB-Lite address phase.

The clk-side control outputs (``pl*_tx_valid``, ``pl*_tx_vc``,
``pl*_rx_credit``, ``sp*_valid``, ``sp*_error`` and ``st_ready``) are undefined
until the first rising clk edge with ``rst_n`` low, and hold their reset value
of 0 from that edge until the reset ends. Mesh reset opens every branch gate,
so the registers behind the gates take the reset at that same edge.

5.3 Modes
---------

In ``func`` both clocks run at their own period. In ``shift`` both run at
100 MHz, ``scan_en`` is high and every clock gate is open through its test
enable. There are 80 chains of at most 600 flops. Chain 79 carries the hclk
flops and the others the clk flops, so no chain mixes the domains. The scan
flops have only an inverted output, so a chain may invert its data.

6. Clocking and power
=====================

The idle limit, standard-cell power with no traffic at most 15% of full load,
needs the clock stopped near the root. Nine branch gates sit at the root.

.. table:: Branch clock gates

   ================= ============================ ===============================================
   Gate              Branch                       Enable terms (registered one cycle ahead)
   ================= ============================ ===============================================
   plane p (4)       ``rx_link`` p, ``tx_link`` p a flit arriving, a non-empty buffer, credits to
                                                  return, a queued marker or acknowledgement, a
                                                  store in a store slot, reset, initialization
   slice k (4)       ``rx_slice`` k               an entry for the slice in any plane buffer, a
                                                  store in R1 to R3, a non-empty skid buffer or
                                                  output register, a busy or pending engine, a
                                                  queued acknowledgement, reset, initialization
   transmit          ``tx_path``, ``ack_queue``   a store taken, in the input register or in a
                                                  store slot, an acknowledgement arriving or
                                                  landed, a slice acknowledgement, reset,
                                                  initialization
   ================= ============================ ===============================================

Every event that changes a register of a branch appears in its enable, and
every unit on a branch asserts, at every edge, that no register of it would
have changed while its enable was low. Registers written from a port in the
cycle of the event sit on local gates enabled by that port or on the free
clock. The plane buffer entries sit on gates enabled by ``pl<p>_rx_valid``. The
store input register, the transmit credit registers and the scratchpad grant
registers load every cycle on the free clock with no enable, because a local
gate is clocked near the top of its branch, about 250 ps before its flops,
while ``st_valid`` and ``pl<p>_tx_credit`` arrive 330 ps and 250 ps after the
clock. The store slots take the store from the input register one cycle later,
on the transmit branch behind leaf gates enabled from registers. The enable
registers, the cycle stamp, the transmit credit counters, the idle window and
the order queues of the plane buffers run on the free clock. Leaf gates below
the branches are inferred by synthesis.

7. Flowlet switch cost and margin
=================================

After a switch the sender may send ``QUOTA`` stores to the destination before it
waits for the acknowledgement. The acknowledgement returns after the marker has
crossed the old plane behind its earlier stores, the receiver has drained the
held lines, and the acknowledgement has crossed back on channel 1. At one hop
with idle planes this is about 5 transmit cycles, 2 link cycles, 4 receive
cycles, 3 drain cycles and 5 cycles for the acknowledgement, or about 19
cycles, of which ``QUOTA`` are covered by stores. A tile that keeps sending to
one destination therefore loses about 16 store-port cycles per switch. The
default ``MARGIN`` of 4 credits out of 8 and the default ``IDLE_GAP`` of 256
cycles keep switches rare under steady load.

8. Floorplan
============

The datapath is bit-sliced. Ten data columns each own one 64-bit group of the
flit for every plane and every slice. A control column near the middle of
revision B's width holds the trackers, the path table, the match arbiters, the
transmit decision and the clock root with the branch gates. The header column
sits beside it.

The outline is sized from a placed and repaired trial of revision A, because
cells grow by about 12% from placement to the routed design and utilization is
measured on the routed design (cells, taps and macros over the core). The
following table gives the derivation, with half a point kept for RTL changes.

.. table:: Outline derivation

   ============================================= ===========================
   Quantity                                      Figure
   ============================================= ===========================
   Standard cells placed                         21,370 um2
   Growth to the routed design                   12%
   Standard cells routed                         23,934 um2
   Register files                                12,921 um2
   Core of revision A at 49.5%                   75,080 um2
   Core of revision B at 57.5%                   64,550 um2
   Column width, 83 steps of 0.432 um            35.856 um
   Control column, two column widths             71.712 um
   Core width of revision B, 12 column widths    430.272 um
   Core height, 556 rows                         150.12 um
   East strip, 162 steps of 0.432 um             69.984 um
   Outline of revision A                         504.58 x 154.44 um, 3.27:1
   Outline of revision B                         434.59 x 154.44 um, 2.81:1
   ============================================= ===========================

Revision B's width is 50/58 of revision A's, so revision B stays at 2.8:1 or
more only if revision A is at 3.25:1 or more. The bands, from north to south,
are listed below.

.. table:: Bands, north to south

   ============== ========= ===================================================
   Band           Height    Contents
   ============== ========= ===================================================
   link           70.20 um  plane buffers, transmit output registers and store
                            slots of the column's bits, under their pins
   macro          69.12 um  the column's four hold macros as two facing pairs,
                            with slice registers and crossbar between them
   output         10.80 um  output registers and skid buffers, above their pins
   ============== ========= ===================================================

Plane-link pins lie on the north edge by column, on M3, M5 and M7. The
scratchpad ports lie south in the same column order, the store port and scan
west, and the AHB-Lite port east. North, south and west pins lie inside
revision B's width, so revision B keeps their coordinates. The power grid runs
from the M1 rails to M7 straps, which are the block's supply pins. M8 and M9
belong to the top.

9. Budgets
==========

.. table:: Budgets

   =============================== ================================================
   Budget                          Figure
   =============================== ================================================
   Stage at SS                     666.7 ps less 20 ps uncertainty and 5% OCV; a
                                   macro read leaves about 380 ps of logic
   Receive latency                 4 cycles passing (limit 5), 6 cycles to a
                                   marker's first line (limit 7)
   Throughput                      4 stores per cycle received (384 GB/s), 1 per
                                   cycle sent (96 GB/s)
   Plane buffer                    8 channel-0 entries: the credit loop of 4 cycles
                                   plus 4 entries of queueing
   Credit loop                     a flit presented in cycle t frees its entry in
                                   R1 (t+1), the credit leaves in t+2, and the
                                   router's next flit can arrive in t+4
   Flops                           about 40,000 (plane buffers 20,480), from the
                                   first synthesis of the whole design
   =============================== ================================================

The router's credit turnaround is two cycles: a credit presented in cycle c lets
the router present a new flit in cycle c+2 at the earliest. The credit loop is
then four cycles, so four entries keep a plane at full rate and the other four
absorb the cycles in which two planes offer entries to one slice.
