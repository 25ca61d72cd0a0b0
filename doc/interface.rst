========================================
Mistelbach-NI Interface Specification
========================================

1. Ports
========

Every port belongs to one interface and its name starts with the interface's
prefix. All clk-domain ports are sampled and driven at the rising edge of
``clk``, and the AHB-Lite port at the rising edge of ``hclk``.

.. table:: Ports

   ===================== ====== ======= ====== ==========================================================
   Port                  Dir    Width   Clock  Function
   ===================== ====== ======= ====== ==========================================================
   ``clk``               in     1              mesh clock, 1.5 GHz
   ``rst_n``             in     1       clk    mesh reset, active low, released synchronously
   ``hclk``              in     1              configuration clock, 400 MHz
   ``hresetn``           in     1       hclk   configuration reset, active low, released synchronously
   ``pl<p>_rx_valid``    in     1       clk    a flit is presented on plane p
   ``pl<p>_rx_vc``       in     1       clk    its channel: 0 stores and markers, 1 acknowledgements
   ``pl<p>_rx_flit``     in     640     clk    the flit (section 2)
   ``pl<p>_rx_credit``   out    2       clk    bit v returns one credit of channel v
   ``pl<p>_tx_valid``    out    1       clk    a flit is sent on plane p
   ``pl<p>_tx_vc``       out    1       clk    its channel
   ``pl<p>_tx_flit``     out    640     clk    the flit
   ``pl<p>_tx_credit``   in     2       clk    bit v returns one credit of channel v
   ``st_valid``          in     1       clk    a store is presented
   ``st_data``           in     512     clk    the 64-byte line
   ``st_ecc``            in     64      clk    its ECC bits, carried unchanged
   ``st_header``         in     64      clk    its header (section 2)
   ``st_ready``          out    1       clk    the store port takes a presented store
   ``sp<k>_valid``       out    1       clk    a store is written to scratchpad port k
   ``sp<k>_addr``        out    24      clk    its line address
   ``sp<k>_tag``         out    20      clk    its store tag
   ``sp<k>_data``        out    512     clk    the line
   ``sp<k>_ecc``         out    64      clk    its ECC bits
   ``sp<k>_error``       out    1       clk    the store broke the protocol (specification 2.4)
   ``sp<k>_ready``       in     1       clk    grant for a store two cycles later
   ``ahb_hsel``          in     1       hclk   AHB-Lite slave select
   ``ahb_haddr``         in     12      hclk   byte address
   ``ahb_htrans``        in     2       hclk   transfer type
   ``ahb_hwrite``        in     1       hclk   write
   ``ahb_hsize``         in     3       hclk   transfer size
   ``ahb_hwdata``        in     32      hclk   write data
   ``ahb_hready``        in     1       hclk   the previous transfer has ended
   ``ahb_hreadyout``     out    1       hclk   always high, no wait states
   ``ahb_hresp``         out    1       hclk   always low (OKAY)
   ``ahb_hrdata``        out    32      hclk   read data
   ``scan_en``           in     1              scan shift enable, low in functional mode
   ``scan_in``           in     80             chain inputs
   ``scan_out``          out    80             chain outputs
   ===================== ====== ======= ====== ==========================================================

Plane index p runs from 0 to 3 and scratchpad index k from 0 to 3. With
``NUM_SLICES`` below 4, scratchpad ports from ``NUM_SLICES`` on drive zero and
ignore their grant.

2. Flit and header
==================

A flit is the 64-byte line in bits 511 to 0, its ECC in bits 575 to 512, and
the header in bits 639 to 576. The store port's ``st_header`` has the same
layout as the flit header.

.. table:: Header fields

   ========= ====== =================== =================================================
   Bits      Width  Field               Use
   ========= ====== =================== =================================================
   7:0       8      destination         stop that receives the flit (0 to 143)
   15:8      8      source              stop that sent it; set by the interface
   17:16     2      type                0 store, 1 marker, 2 acknowledgement, 3 reserved;
                                        set by the interface
   19:18     2      epoch               the destination's epoch; set by the interface
   43:20     24     line address        ``sp<k>_addr`` at the receiver
   63:44     20     store tag           ``sp<k>_tag`` at the receiver
   ========= ====== =================== =================================================

The interface ignores ``st_header[19:8]``. The path table holds all 256
destination numbers, so a store to a number from 144 on is sent like any other,
and what the mesh does with it is outside this block. A marker carries the new
epoch, and an acknowledgement carries the acknowledged epoch with its source
set to the stop that sends it. Markers and acknowledgements carry no line, and
their line, ECC, line address and store tag bits are zero.

3. Plane links
==============

A plane link has two channels with separate credits. The sender holds one
credit counter per channel, which starts at the receiver's buffer depth when
``rst_n`` ends: 8 for channel 0 and 4 for channel 1, in both directions. A flit
is sent with ``valid`` high for one cycle and takes one credit of its channel.
A credit is returned as a one-cycle pulse on the channel's bit, and both bits
may pulse in one cycle. The router's credit turnaround is two cycles: a credit
pulse in cycle c lets it present a flit in cycle c+2 at the earliest.

On the receive side a channel-0 entry is freed, and its credit returned in the
next cycle, when the entry wins the match. A channel-1 flit is consumed in the
cycle after it arrives, and its credit is returned one cycle later. A flit on
an empty channel with no credit outstanding is a fault of the sender and is
not handled.

On the transmit side, stores and markers use channel 0 and acknowledgements
channel 1. Flits of one destination on one channel leave in order.

4. Store port
=============

A store is taken at every rising edge at which ``st_valid`` and ``st_ready``
are both high. ``st_ready`` is low during ``rst_n``, during table
initialization and until the first configuration snapshot after each mesh
reset has arrived, and while the decision stage is stalled with no room behind
it. Stores to one destination are sent in the order they were taken. With
switching disabled and enough credits, the port takes one store every cycle.

5. Scratchpad write ports
=========================

``sp<k>_ready`` is a grant two cycles ahead. If it is high in cycle t, the
scratchpad must take a store presented in cycle t+2. The block presents a store
only in a cycle whose grant it holds, and every store presented with
``sp<k>_valid`` high is taken. A grant that finds no store is lost. Holding
ready high lets a port write one store every cycle.

Stores of one source leave through one port, in the order the source sent them.
Stores of different sources, on one port or on several, and stores to one line
address from different sources, may reach the scratchpad in any order, and the
scratchpad decides which write lands last.

A store presented with ``sp<k>_error`` high broke the protocol (specification
section 2.4). Its data is written as received.

6. Configuration port
=====================

The AHB-Lite slave has no wait states and never answers with an error. A
transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. The access size is ignored and every access is taken as a 32-bit word
access to the word that holds ``ahb_haddr``. A write takes effect at the end of
its data phase. A read returns the register's value in the data phase. A read
of an address with no register returns zero, and a write to it or to a
read-only register is ignored. During ``hresetn`` every transfer is ignored.

.. table:: Registers

   ======== ================ ===== ========= ===================================================
   Address  Register         Type  Reset     Fields
   ======== ================ ===== ========= ===================================================
   0x000    ``CTRL``         RW    0xF1      bit 0 ``SWITCH_EN``, flowlet switches allowed.
                                             From release 1.1, bits 7:4 ``PLANE_EN``, bit p
                                             set lets switches use plane p (specification
                                             2.1)
   0x004    ``STOP_ID``      RW    0x00      bits 7:0, this stop's number
   0x008    ``IDLE_GAP``     RW    0x0100    bits 15:0, idle cycles before a switch
   0x00C    ``MARGIN``       RW    0x4       bits 3:0, extra channel-0 credits for a switch
   0x010    ``RX_ERRORS``    RO    0         bits 15:0, receive protocol errors, saturating
   0x014    ``ACK_ERRORS``   RO    0         bits 15:0, acknowledgement errors, saturating
   0x018    ``SWITCHES``     RO    0         bits 15:0, flowlet switches taken, saturating
   0x01C    ``STATUS``       RO    0         bit 0 ``MESH_READY``, the mesh domain has its
                                             snapshot and ``st_ready`` may rise.
                                             From release 1.1, bits 7:4 ``PLANE_MASK``, the
                                             ``PLANE_EN`` value that the mesh domain uses
   ======== ================ ===== ========= ===================================================

Bits outside the fields read 0 and ignore writes. In release 1.0, bits 7:4 of
``CTRL`` and ``STATUS`` read 0 and ignore writes, and ``CTRL`` resets to 0x1.

The RW registers, ``PLANE_EN`` included, reach the mesh domain as one snapshot
under the toggle handshake, at most 16 hclk cycles after the write's data phase.
A write made while a snapshot is on its way is taken by the next snapshot, and
the mesh domain never sees a mixture of two writes. A snapshot lands at a clk
edge. A transmit decision in the cycle after that edge uses the new
``SWITCH_EN`` and ``STOP_ID``, but can still use the old ``MARGIN``,
``IDLE_GAP`` and ``PLANE_EN`` (specification, section 3.4). Every later
decision uses the whole snapshot, so a check of the decisions leaves that one
cycle free.

The counters, ``MESH_READY`` and ``PLANE_MASK`` return by a second handshake
that repeats continuously, and a read shows them as they were at most 32 hclk
cycles earlier. The counters are cleared by ``rst_n`` and by nothing else.
``PLANE_MASK`` reads 0 after a configuration reset until the first status
return, as ``MESH_READY`` does. During a mesh reset, and until the first status
return after it, the read-only registers keep their values from before the
reset, because their hclk copies are cleared only by ``hresetn``.
``PLANE_MASK`` can therefore read the earlier mask, then 1111, the reset value
of the mesh copy, and then the register's value once the snapshot has arrived.

Software takes a plane out of use as follows:

1. Write ``CTRL`` with ``SWITCH_EN`` set, the plane's bit of ``PLANE_EN`` clear
   and at least one other bit set.
2. With no other RW write in between, read ``STATUS`` in a data phase at least
   48 hclk cycles after the data phase of the ``CTRL`` write, which covers 16
   cycles for the snapshot and 32 for the status return. ``PLANE_MASK`` then
   shows the mask that the write sent, and every decision from then on uses it.
   An earlier read can show the mask from before the write.
3. Establish the drain of the plane as the specification's section 2.5
   describes. The interface does not report it, and markers and
   acknowledgements of this stop go on using the plane.

A plane is put back in use by setting its bit again. Destinations return to it
only by ordinary switches.

After a mesh reset every destination starts on its initial plane, destination
mod 4. With ``SWITCH_EN`` set and at least one plane enabled, a destination
whose initial plane is disabled leaves it with its first store, and that
store's marker goes out on the disabled plane's ``pl<p>_tx`` port
(specification, section 5.2).

After a configuration reset alone, the mesh domain keeps its last snapshot. The
first write of any RW register then sends ``CTRL``, ``STOP_ID``, ``IDLE_GAP``
and ``MARGIN`` as they read, which is their defaults except for the register
written, and no order of writes avoids this. With ``STOP_ID`` at 0x00 a stop
other than stop 0 writes the channel-0 flits sent to it as protocol errors and
sends its own flits with source 0 (specification, section 5.2). A stop must
therefore carry no traffic, sent or received, across this recovery. Where its
traffic cannot be stopped, the recovery is a mesh reset, with the RW registers
rewritten during it as the specification's section 5.2 describes. With the
traffic stopped, software proceeds as follows:

1. Read ``STATUS`` until ``MESH_READY`` is 1. ``PLANE_MASK`` then shows the mask
   in use.
2. Write ``CTRL`` first, with the ``SWITCH_EN`` and ``PLANE_EN`` that the mesh
   domain is to use.
3. Write the other RW registers that differ from their defaults. Traffic may
   resume once the snapshot of the last write has arrived, at most 16 hclk
   cycles after its data phase.

7. Where requests meet
======================

.. table:: Outcomes of simultaneous requests

   ===================================================== =========================================================
   Case                                                  Outcome
   ===================================================== =========================================================
   entries for one slice on several planes               the slice takes one per cycle by the match priority
                                                         (specification, section 2.2), so planes can get
                                                         unequal shares
   two entries of one source on one plane                the older first
   a marker on the old plane and a next-epoch store on   the store is held until the marker has been decided,
   the new plane, in one cycle or in either order        whatever order the slice takes them in
   a store of a source in the cycle after its marker     the store sees the marker's new epoch
   a draining source's store near the cycle its last     decided before the engine's last-line slot, it is held
   held line is read                                     and the drain goes on with it; decided after, it passes
                                                         and the acknowledgement has already been queued
   markers of two sources of one slice during a drain    the second drain starts when the first ends
   a hold in one source and a release in another         both in their cycles; hold writes and release reads
                                                         never meet on one line
   acknowledgements from several slices                  sent in any order, at most one per plane per cycle,
                                                         on any plane, which is free, not necessarily the
                                                         marker's
   acknowledgement, marker and store for one plane       acknowledgement, then marker, then store
   an acknowledgement and the switching store of one     the acknowledgement is applied first, so it is an error
   destination in one cycle                              if no switch was pending, and the switch stands
   an acknowledgement while a store waits on its quota   the store leaves in the cycle after the acknowledgement
                                                         has cleared the quota
   two stores to one destination in consecutive cycles   the second sees the first's table update
   an AHB write while a snapshot is on its way           taken by the next snapshot
   a ``CTRL`` write while stores are in flight           a store decided once the snapshot applies (section 6)
                                                         uses the new mask, and a store that waits in the
                                                         decision stage is decided again in every cycle. A store
                                                         already sent stays on its plane. A switch already taken
                                                         keeps its destination on the new plane until the
                                                         acknowledgement, even if that plane is now disabled
   a ``STATUS`` read within 48 hclk cycles of a ``CTRL`` ``PLANE_MASK`` may show the mask from before the write
   write
   the first RW write after a configuration reset alone  its snapshot carries ``SWITCH_EN``, ``PLANE_EN``,
                                                         ``STOP_ID``, ``IDLE_GAP`` and ``MARGIN`` as they then
                                                         read, the defaults of every register not yet
                                                         rewritten. With ``STOP_ID`` at 0x00, a stop other than
                                                         stop 0 fails the channel-0 flits for it on the
                                                         destination check and sends its own flits with source
                                                         0. ``PLANE_EN`` at 1111 may put a disabled plane back
                                                         in use (specification, section 5.2)
   ===================================================== =========================================================
