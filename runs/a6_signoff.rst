.. ============================================================================
.. a6_signoff.rst
.. Run A11, port register clocks and whole sign-off
.. ============================================================================

==================================================
Run A11, port register clocks and whole sign-off
==================================================

1. What was run
===============

Run A11 is revision A rebuilt from the committed files with ``make final``
(8 threads, 11 min 30 s, 4.1 GB peak) after two changes to the clock. It is
the first layout on which the whole sign-off command ran to its end, with
``make signoff`` (``signoff run signoff/mistelbach_ni.toml -j 2``, then the
project's own checks). The whole run took 4 h 24 min.

Run A10's whole sign-off had passed lock, size, design, structure,
placement, grid, LVS and crossings (structure and crossings apart from their
stale open-item rows) when the machine was shut down. None of its other
checks ended, and its layout is gone.

2. Clock arrival at the port registers
======================================

The port budgets count from the mean register arrival of each clock. On run
A10 the flow's own measurement put the farthest ``clk`` port register 43.1 ps
from that mean. The branch gate of slice 1 sat one buffer deep (+27 ps), and
the scratchpad output registers hung on leaf clock gates (+20 to +37 ps).

Three trials in folders of their own led to the fix.

* E1 moved leaf drivers up the tree without judging each move, and spread
  the port registers up to 441 ps.
* E2 left the scratchpad output registers ungated in synthesis and moved the
  late branch gate. Slice 1 then arrived too early (offset 45.4 ps).
* E3 kept E2 and bounded the tree's skew at 25 ps in place of 50.

Run A11 is E3 from the committed scripts. Synthesis keeps the enable
multiplexers of ``out_payload_q`` (95,258 cells), and the clock stage keeps
a branch or leaf move only if the farthest port register comes nearer the
mean. The following table compares the two runs, from ``make check-flow``
and the final DEF.

=============================================  ==========  ==========
Figure                                         A10         A11
=============================================  ==========  ==========
Farthest clk port register from the mean, ps   43.1        18.9
Skew among clk port registers, ps              60.8        36.2
Least register file clock lead, ps             --          32.5
Setup, flow extraction, ps                     +9.4        +13.0
Hold, flow extraction, ps                      +7.4        +5.6
Cells (taps, fill and decap excluded)          134,517     128,250
Hold cells                                     22,413      17,029
Standard-cell area, um2                        23,898      23,663
=============================================  ==========  ==========

The tree stage printed the one move it kept::

    port registers: 29113 on clk, farthest from the mean 50.4 ps before and
    28.5 ps after 1 branch and 0 leaf moves

Global routing left 37 gcell edges over the adjusted capacity, by 37
tracks in all and all with free tracks. The router reported no marker.

3. Sign-off checks
==================

The sign-off command ended with the following summary line.

::

    SIGNOFF FAIL mistelbach_ni (not signed off): 20 passed; failed: gatesim,
    ir, slack, clocks, electrical, sdc, constrained, exceptions, record

The following table gives each check, its result and its figure.

=============  ========  ==================================================
Check          Result    Figure or finding
=============  ========  ==================================================
lock           pass      2 of 2
size           pass      95,212 synthesized cells
structure      pass      7 of 7, 18 constant outputs and 34 unread inputs
                         listed
design         pass      14 of 14
placement      pass      4 of 4
lvs            pass      7 of 7
crossings      pass      6 of 6
grid           pass      7 of 7
macros         pass      7 of 7
equiv          pass      6 of 6
rtl            pass      6 of 6
bench          pass      14 of 14
coverage       pass      3 of 3
parasitics     pass      3 of 3
corners        pass      11 of 11
power          pass      4 of 4, 613 mW (workload, TT)
routing        pass      5 of 5
drc            pass      3 of 3, on 164 of 816 windows
mutants        pass      2 of 2, one survivor listed below
goals          pass      4 of 4
slack          fail      34 of 36, hold -0.46 ps, setup +23.0 ps
electrical     fail      12 of 13, 56 ports meet logic unbuffered
ir             fail      0 of 2, 3.44% VDD and 3.62% VSS against 3%
gatesim        fail      0 of 20, reset assertion at cycle 1
sdc            error     timing audit at SS not finished in 60 minutes
exceptions     error     the same audit
constrained    error     the same audit
clocks         error     the same audit
record         error     no row in runs/signoff.csv
antenna        N/A       the kit has no antenna rules
frozen         N/A       nothing frozen
rebuilt        N/A       no rebuilt view
levels         N/A       one level
faults         N/A       no fault listed
=============  ========  ==================================================

The misses, as the report gives them::

    fail hold/func/FF: -0.000459 ns (at least 0), pl1_rx_flit[44] to
         g_rx_link[1].u_rx_link.g_entry[5].flit_q[44]$_DFF_P_/D; 2 of 86497
         endpoints miss, by 0.000676 ns in all
    fail port_buffers: 56 ports meet logic with no buffer or pad between:
         ahb_haddr[10], ahb_haddr[11], ahb_haddr[5], ahb_haddr[6],
         ahb_haddr[7] and 51 more
    fail drop/VDD: 3.4394 % (at most 3), 24.1 mV at
         g_slice[3].u_slice.u_hold_ram5.u_macro (320.428, 29.904)
    fail drop/VSS: 3.6174 % (at most 3), 25.3 mV at
         g_slice[0].u_slice.u_hold_ram7.u_macro (365.332, 64.08)
    fail synth/test=workload: ... Assertion failed in mistelbach_ni_tb.fail:
         cycle 1: plane 1 is active during or right after mesh reset
    error run: openroad had not finished after 60 minutes (patience = 3
         triples every time-out)
    note: survivor 15 (all): rtl/mistelbach_ni.sv:551: tx_link_wake[2]
         stuck at 1 in 'tx_link_wake[p] | rx_link_wake[p]'

Its figures line gave, among others, 384 GB/s received, 96 GB/s sent, a
receive latency of 4 cycles and a marker latency of 6, 23,663 um2 of cells on
a 75,098 um2 core and 1.38 m of signal wire.

4. Causes, as far as they were read
===================================

**Hold.** The failing path runs from a plane input port through one hold
cell to a flit register whose leaf clock arrives 35 ps after the register
that sets the port's budget. The flow's own extraction gave the path more
than +5.6 ps, the sign-off command's parasitics give -0.46 ps. A hold margin
for input ports in the ECO stage, judged against the sign-off parasitics, is
the intended fix. It was not run.

**Port buffers.** The flow buffers input ports only where hold needs a delay
chain. The 28 inputs that feed gates directly (address decode, handshakes,
the flit bits that carry the type) need a buffer each, which the ECO stage
can add. A trace of the final database found 28 input ports whose net
reaches a cell other than a buffer, inverter or register, and the five names
that the report prints are among them; 56 is taken to be these 28 in each of
the two modes. No ECO was run.

**IR drop.** Run A10's layout dropped 2.96% on VDD. Run A11's differs in its
cells, not in its grid, and drops 3.44% and 3.62% at register files in the
middle of the strip between feed points. The grid needs more M7 or M8 straps
over the register file columns.

**Gate simulation.** Every test on both netlists stops at the first cycle,
while the RTL passes the same tests in the bench check. The testbench samples
the plane outputs on the first cycle of reset. The likely cause is that the
netlists start from a random state, so that the output registers hold random
values until the first clock edge under reset, but the simulation logs were
not read. The assertion and the reset behaviour have to be read against the
specification before either is changed.

**Timing audit.** The audit at SS, which the sdc, exceptions, constrained and
clocks checks share, ran out of its 60 minute limit (with its own retries)
twice in a row, at 128,250 cells and two modes. Whether a constraint makes a
report run long, or the size alone does, was not found out. The flow's own
checks found no unconstrained endpoint and no constraint warning, which is a
smaller check than the sign-off command's and does not stand in for it.

5. Project checks in ``make signoff``
=====================================

``check-floorplan`` and ``check-flow`` passed every item, and ``check-vt``
gave an SLVT share of 10.0% (12,773 of 128,250 cells). The idle power run
(``make idle-power``) and the scan and reset simulations had not ended when
this record was written.

6. Not run
==========

No ECO was run for the hold and port-buffer misses, the grid was not changed,
and the sign-off command was not run again on any layout after run A11.
Revision B (run B3) was routed from run A11's netlist but not signed off.
