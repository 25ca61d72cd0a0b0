.. ============================================================================
.. b3_route.rst
.. Run B3, revision B routed from run A11
.. ============================================================================

======================================
Run B3, revision B routed from run A11
======================================

1. What was run
===============

Run B3 takes revision B from the final layout of run A11 (``build/flow/A``)
to a GDS with ``make final REVISION=B PNR_THREADS=4``, in 13 min 23 s. Run
A11 leaves the scratchpad output registers ungated in synthesis and moves late
clock branches toward the mean arrival. Revision B reads the same synthesized
netlist and the same stage scripts, so both changes reach it. The start steps
read 80 chains and 40,167 flops from run A11's final netlist, as in run B2.

Run B3 routes without a router violation but misses setup by 16.6 ps at one
endpoint, where run B2 met it with 12.7 ps to spare.

2. Figures by stage
===================

The following table gives run B3 by stage. Slacks are in ps, setup at the
slow corner and hold at the fast one, from the stage's own estimate until
routing and from extracted wires after. Area is the flow's design area less
the 13,310.65 um2 of fixed macros and taps. Utilization is the figure of the
flow's area report.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     Placement   Tree        Global      Routed      ECO
=========================  ==========  ==========  ==========  ==========  ==========
WNS                        +0.4        -54.8       -40.8       -21.3       -16.6
TNS                        0.0         -1,398.0    -839.8      -292.6      -16.6
Hold                       --          +5.2        +5.5        -6.6        +7.7
Standard-cell area (um2)   21,830      23,041      23,351      23,351      23,635
Utilization                54%         56%         57%         57%         57%
Port delay cells placed    --          4,214       --          --          --
Clock buffers              --          2,638       2,638       2,638       2,638
Gcell edges over capacity  --          --          45          --          20
Router DRC markers         --          --          --          0           0
=========================  ==========  ==========  ==========  ==========  ==========

The tree stage built 2,638 clock buffers, against 2,166 in run B2, and placed
4,214 port delay cells, against 3,936. Global routing left 45 gcell edges
above the adjusted capacity, each with free tracks. Detailed routing took
2 min 30 s with no violation, and the ECO rerouted 12,927 nets (run B2 7,670).

The following table compares the final figures of runs B2 and B3.

=================================  ========  ========
Final figure                       B2        B3
=================================  ========  ========
Setup WNS (ps)                     +12.7     -16.6
Setup TNS (ps)                     0.0       -16.6
Hold WNS (ps)                      +7.0      +7.7
Router DRC markers                 0         0
Port register skew, clk (ps)       --        54.2
=================================  ========  ========

3. Failing path
===============

The only failing endpoint after the ECO is a store port input. The port is
driven through one ``HB1xp67`` buffer that repair left on a 13.6 fF load, and
the capture register is clocked 37 ps before the port reference.

::

    Startpoint: st_ecc[36] (input port clocked by clk)
    Endpoint: u_tx_path.in_line[548]$_DFF_P_
      349.7  349.7   clock network delay (propagated)
      330.0  679.7 ^ input external delay
      177.0  880.1 ^ rebuffer10324/Y (HB1xp67_ASAP7_75t_R)
      313.0  979.7   clock network delay (propagated)
      -79.1  880.6   library setup time
      -16.6   slack (VIOLATED)

The flow check gives the clock at the port registers of run B3 against run
A11 (``build/flow/A/6_checks.txt``).

=======================================  ========  ========
Port registers on clk                    A11       B3
=======================================  ========  ========
Mean insertion (ps)                      330.6     353.1
Skew among port registers (ps)           36.2      54.2
Farthest register from the mean (ps)     18.9      29.1
=======================================  ========  ========

The spread of the port register leaves in revision B is half again that of
revision A, and the failing register is one of the early ones. The cause was
not traced further in this run, and no fix was tried. Both the slow buffer
on the port net and the early leaf are candidates.

4. Checks
=========

``make check-flow REVISION=B`` failed one item and passed the other eleven.

::

    FAIL  flow_setup                -16.6  worst setup slack, ps
    pass  flow_hold                   7.7  worst hold slack, ps
    pass  flow_drc                      0  router markers in 5_eco.drc.rpt
    pass  flow_macro_clock           36.3  least lead of a register file's clock over the mean register arrival, ps

``make check-floorplan REVISION=B`` passed all 13 items on the placed DEF,
with the chain trace that passes clock inverter pairs.

::

    pass  utilization 54.4% of the core, at most 58% (revision B)
    pass  80 chains of at most 600 flops, one clock each, hclk on the last
    pass  every scan flop on a chain (40167 of 40167)

``make equiv-b`` proved the final netlist of run B3 equal to that of run A11,
register by register (EQUIVALENT, exit 0).

``make views REVISION=B`` wrote the hand-off views of run B3. Revision A's
views were written by ``make views REVISION=A`` in a copy of run A11's flow
folder, whose stage stamps equal those of ``build/flow/A``, so no stage ran
again there. ``make compare-pins`` on the two abstracts passed.

::

    compare pins: A 504.576 x 154.440 um, B 434.592 x 154.440 um
    compare pins: 5152 north, 2494 south, 803 west, 88 east signal pins in A
    PINS PASS

``scripts/power_sources.py`` on the final DEF of run B3 gives 280 VDD and 240
VSS feed points, the same as those of ``signoff/mistelbach_ni_b.toml`` line
for line, so the configuration is unchanged.

``signoff run signoff/mistelbach_ni_b.toml --only frozen --out
build/signoff_b_frozen`` on the final layout passed both items, ports and
logic, against ``build/flow/B/1_scan.v``, with 35,705 cells added, 163
removed and 28,630 resized, in 164 s.

5. Not run
==========

The whole sign-off was not run on revision B, nor ``--early`` on its placed
DEF. Slack with sign-off's parasitics and OCV, gate-level simulation, power,
IR drop, DRC and LVS of run B3 are therefore not judged. The setup miss of
16.6 ps is open, and revision B does not meet the timing target with this
layout.
