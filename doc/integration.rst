=================================
Mistelbach-NI Integration Notes
=================================

1. Placement at the top
=======================

The block is a rectangle with its long edges north and south. The routers of
the four planes abut the north edge, the tile's store port and the scan
controller lie west, the scratchpad south and the configuration fabric east.
Two revisions are delivered. Revision B gives up a full-height strip of
69.984 um on the east side and keeps every north, south and west pin at the
coordinates and on the layer it has in revision A. The east pins keep their
order, height and layer and move with the edge.

The hand-off views of each revision are built by ``make views`` (with
``REVISION=B`` for revision B) from the final database of the run that the
following table names. Every figure in these notes comes
from those views or from the layout sessions that wrote them, unless another
source is named. Both runs printed SIGNOFF PASS in a whole sign-off run.

.. table:: Revisions

   ========  =====================  =====  ========  ==========================================
   Revision  Outline                Run    Commit    Setup slack at SS
   ========  =====================  =====  ========  ==========================================
   A         504.576 x 154.440 um   A17    8a29d83   +18.5 ps at sign-off
   B         434.592 x 154.440 um   B11    8f54dbc   +3.6 ps at sign-off
   ========  =====================  =====  ========  ==========================================

2. Pins
=======

The block uses M1 to M7 for signals, and its pins lie on M3 to M7. The
following table gives the pins of each edge. North, south and west spans are
the same in both revisions, and the east pins stand on the east edge of each
outline, at x = 504.576 um in revision A and 434.592 um in revision B.

.. table:: Pin edges

   ======  ========================================  ==========  =====  ==============================
   Edge    Ports                                     Layers      Pins   Span
   ======  ========================================  ==========  =====  ==============================
   North   ``pl<p>_*``                               M3 M5 M7    5152   x = 2.2 to 432.4 um
   South   ``sp<k>_*``, ``clk``, ``rst_n``           M3 M5       2494   x = 2.2 to 432.4 um
   West    ``st_*``                                  M4          642    y = 62.3 to 152.2 um
   West    ``scan_en``, ``scan_in``, ``scan_out``    M6          161    y = 2.6 to 151.8 um
   East    ``ahb_*``, ``hclk``, ``hresetn``          M4 M6       88     y = 55.5 to 99.0 um
   ======  ========================================  ==========  =====  ==============================

Plane-link pins lie in ten columns, with bit i of every plane over the logic
of bit i, so the routers' bit order should follow the same columns. The
scratchpad pins follow the same column order on the south edge. ``clk``
enters on the south edge at x = 220.86 um (M5), with ``rst_n`` beside it at
x = 228.07 um (M3). ``hclk`` enters on the east edge at y = 98.46 um (M4),
with ``hresetn`` at y = 98.96 um (M6). The pin list of the hand-off gives the
edge, layer and centre of every signal pin.

3. Port budgets
===============

The port budgets are counted from the mean arrival of the port's clock at
the block's flops, as the block's constraints give them. Every
input may change from that arrival on (a minimum delay of 0), so the block
pads its input paths for hold itself and the top needs no hold padding on
these ports. The following table gives the budgets of the functional mode,
with ``clk`` at 666.7 ps and ``hclk`` at 2.5 ns.

.. table:: Port budgets, functional mode

   ========================== ============ ==============================================
   Ports                      Budget       Note
   ========================== ============ ==============================================
   ``pl*``                    250 ps       input and output, routers abut north
   ``st_*``                   330/300 ps   input/output, west
   ``sp*``                    330/360 ps   input/output, south
   ``ahb_*``                  1.1 ns       input and output, ``hclk``, east
   ``rst_n``                  200 ps       released synchronously to ``clk``
   ``hresetn``                1.1 ns       released synchronously to ``hclk``
   ``scan_in``, ``scan_out``  100 ps       idle, chain 79 on ``hclk`` and the others
                                           on ``clk``
   ``scan_en``                held at 0    constant in this mode
   ========================== ============ ==============================================

In the shift mode both clocks run at 10 ns and ``scan_en`` is held at 1.
Every other input and output has a budget of 2 ns, a fifth of the period,
counted from its own clock. The AHB-Lite ports, ``hresetn`` and chain 79 count
from ``hclk``, and all other ports from ``clk``.

Paths between the two clocks are bounded by one ``clk`` period in the
functional mode and by one shift period in the shift mode, counted from the
clock sources. The path from ``hresetn`` into the ``clk`` domain is bounded
by 2.5 ns.

``sp<k>_ready`` is a grant two cycles ahead (*Mistelbach-NI Interface
Specification*, section 5). A scratchpad that cannot promise acceptance two
cycles ahead must hold ready low.

4. Clocks
=========

``clk`` and ``hclk`` are asynchronous, and the block synchronizes all that
crosses between them. The following table gives the clock insertion delay
from each clock pin, midway between the early and late arrival, at the
registers on port paths and at the register files. The figures come from
the session that wrote each corner's timing model, with no driving cell on
the clock pins.

.. table:: Clock insertion delay in ps, mean and range

   ========  ========  ======================  ======================  =====================
   Revision  Corner    ``clk`` port registers  Register files          ``hclk`` port
                                                                       registers
   ========  ========  ======================  ======================  =====================
   A         SS        295.6 (279.9 to 315.9)  231.9 (212.5 to 265.7)  141.6 (140.4 to 142.1)
   A         TT        228.9 (215.0 to 244.6)  179.1 (161.7 to 204.5)  113.6 (111.1 to 114.3)
   A         FF        192.3 (178.4 to 205.8)  150.4 (134.7 to 171.3)  98.1 (94.1 to 99.0)
   B         SS        291.8 (273.5 to 320.9)  237.4 (218.4 to 253.3)  125.6 (124.1 to 128.0)
   B         TT        225.6 (213.1 to 256.2)  184.5 (168.2 to 199.1)  97.9 (96.5 to 100.6)
   B         FF        189.3 (178.3 to 221.0)  155.8 (140.7 to 172.1)  83.1 (81.9 to 86.3)
   ========  ========  ======================  ======================  =====================

Most ``clk`` flops are port registers (29,113 of 40,042 in both revisions),
and the port registers' mean lies within 3 ps of the mean of all flops, from
which the budgets count. The register files are clocked ahead of the flops on purpose,
which only the block's own timing sees.

The port budgets of section 3 assume that the neighbouring registers at the
top are clocked at the block's mean arrival, which is the clock at the
``clk`` pin plus the mean insertion delay of the table (``hclk`` likewise for
the configuration fabric). The top's clock tree
must therefore reach the block's ``clk`` pin that much earlier than the
registers of the routers, the store port and the scratchpad. Any difference
between the two arrivals comes out of the port budgets. The timing models
carry the earliest and latest insertion delay over all sinks, derated, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``hclk``, which a clock tree builder at the top can take as the pin's
insertion delay.

5. Resets
=========

The chip's reset controller asserts each reset asynchronously and releases
it synchronously to its own clock, within the budget of section 3. Every
flop takes the reset synchronously, so the clock must run while the reset is
asserted, and a reset must be held for at least four cycles of its clock.
The following table gives what the top sees at the ports (*Mistelbach-NI
Network Interface Datasheet*, section 5.2, and *Mistelbach-NI Interface
Specification*, sections 3, 4 and 6).

.. table:: Ports during and after reset

   ======================  ==============================================================
   Condition               Ports
   ======================  ==============================================================
   ``rst_n`` low           ``pl*_tx_valid``, ``pl*_tx_vc``, ``pl*_rx_credit``,
                           ``sp*_valid``, ``sp*_error`` and ``st_ready`` are undefined
                           until the first rising ``clk`` edge with ``rst_n`` low, and
                           0 from that edge until the reset ends. No flit, credit,
                           grant or store is accepted.
   ``rst_n`` released      A flit, a credit and a scratchpad grant in the first cycle
                           after the reset are accepted. Credit counters start at the
                           peer's depth (8 for channel 0, 4 for channel 1) in both
                           directions, so the routers must be reset by the same
                           ``rst_n``. ``st_ready`` rises after the 128 cycles of table
                           initialization and the first configuration snapshot.
   ``hresetn`` low         Every AHB-Lite transfer is ignored. ``ahb_hreadyout`` stays
                           high and ``ahb_hresp`` low. Mesh traffic goes on with the
                           last configuration snapshot.
   ``hresetn`` released    The registers hold their defaults, and an address phase in
                           the first cycle after the reset is accepted.
   Both low                Both of the above. ``st_ready`` rises after the snapshot of
                           the register defaults has reached the mesh domain.
   ======================  ==============================================================

Either reset may come alone or together with the other. Each reaches the
other clock's domain only through a two-stage synchronizer.

6. Scan
=======

The block has 80 scan chains, shifted by the chip's scan controller on the
west edge. The following table gives the scan ports.

.. table:: Scan ports

   ================  =====  ====================================================
   Port              Width  Use
   ================  =====  ====================================================
   ``scan_en``       1      shift enable, high in shift, low in the functional
                            mode, at y = 77.20 um
   ``scan_in[c]``    80     input of chain c
   ``scan_out[c]``   80     output of chain c
   ================  =====  ====================================================

The scan pins lie on M6 in chain order from south to north, each chain's
input below its output, with ``scan_en`` in the middle. Chains 0 to 78 hold
the ``clk`` flops and chain 79 the ``hclk`` flops, so no chain mixes the
clocks and no chain needs a lockup latch. The scan shift simulation of run
A17 counted 125 to 562 flops a chain, within the limit of 600. Revision B
keeps revision A's chains and their order. In the shift mode both clocks run
at 100 MHz and every clock gate is open through its test enable. The scan
flops have only an inverted output, so a chain may invert its data, which the
test patterns must allow for.

7. Power
========

The block's supply pins are its M7 straps. M8 and M9 belong to the top,
whose M8 straps must land on the block's M7 straps. The straps come in VSS
and VDD pairs every 8.964 um, a quarter of a column's width, from the grid
settings' M7 pitch and offset. The following table gives their place, from
the block's lower left corner.

.. table:: M7 supply straps

   ===========  ===============================  ==========  ===========
   Net          Centre x                         Width       Straps A/B
   ===========  ===============================  ==========  ===========
   VSS          6.340 + 8.964 k um               0.544 um    56/48
   VDD          7.204 + 8.964 k um               0.544 um    56/48
   ===========  ===============================  ==========  ===========

Every strap runs from y = 2.151 um to 152.289 um, clear of the pin zones at
the north and south edges. The sign-off configuration takes feed points where
M8 straps on a 21.6 um pitch would cross the M7 straps, with VDD at
y = 12.96 + 21.6 j um and VSS at y = 23.76 + 21.6 j um. That gives 392 VDD
and 336 VSS points in revision A, and 336 and 288 in revision B.

With those feed points, and each register file taken at 2.5 mW, the whole
sign-off runs measured the block's own static drop given in the following
table, in percent of the supply. The top's grid drop comes on top of the
block's, so the top keeps the rest of the 3% limit per rail, provided its M8
straps land at least as densely as assumed.

.. table:: Static IR drop and the top's share of the limit, in %

   ========  =====  =========  =========  =========  =========
   Revision  Run    Block VDD  Block VSS  Top VDD    Top VSS
   ========  =====  =========  =========  =========  =========
   A         A17    1.48       1.68       1.52       1.32
   B         B11    1.63       1.68       1.37       1.32
   ========  =====  =========  =========  =========  =========

8. Timing models
================

Each revision has a Liberty model at three corners of the kit. Each model is
written in a layout session with only its corner loaded, because with several
corners loaded the fast model takes the slow corner's clock-to-output and
hides hold at the top. The following table gives a few arcs of revision A's
models at the smallest slew and load of each table, as a check that each
corner carries its own delays.

.. table:: Arcs of revision A's models in ps

   ======================================  =======  =======  =======
   Arc                                     SS       TT       FF
   ======================================  =======  =======  =======
   ``clk`` to ``pl0_tx_flit[0]``, late     448.4    327.0    259.3
   Hold of ``pl0_rx_flit[0]``              160.4    142.0    134.3
   Hold of ``st_data[0]``                  192.6    161.6    147.1
   ``clk`` minimum period                  654.6    497.2    440.8
   ======================================  =======  =======  =======

The slow corner is SS at 0.63 V and 100 C, the typical corner TT at 0.70 V
and 25 C, and the fast corner FF at 0.77 V and 0 C. The models have these
limits:

* They are written from the functional constraints without their driving
  cells, so every arc starts at the pin and the top supplies its own slews.
* The block's on-chip variation of 5%, and 10% on the register files, is
  inside the arcs. Early arcs stand in the groups with an ``sdf_cond``. The
  top applies no further derate to the block's arcs.
* The register file has a typical view only. The SS and FF models use that
  view with the 10% derate, so every arc through a register file is an
  estimate.
* They leave out the exceptions that name their end, which are the bounds
  between the clocks and the bound on ``hresetn``. The arcs from ``rst_n`` to
  ``hclk`` and from ``hresetn`` to ``clk`` enter synchronizers and are timed
  as plain paths, tighter than the block's own bounds. The top covers them
  with its own constraints between asynchronous clocks.
* They model the functional mode. ``scan_en`` has no arc, and the shift mode
  is timed flat with the netlist, the parasitics and the shift constraints.
* Revision A's slow model gives a ``clk`` minimum period of 654.6 ps, from
  its worst path inside the block, which meets the period by 12.1 ps in the
  layout flow of run A17. Revision B's slow model gives 666.7 ps, which is
  the constrained period and not a path figure. In revision B, 28
  ``scan_out`` pins (``scan_out[16]`` among them) have no port buffer and
  share their net with functional logic, so the load that the top puts on
  them enters internal paths. Sign-off timed these paths with the 8 fF of
  the constraints. The model writer gives such paths no period beyond the
  constrained one, so revision B's figure stops there. A one-off session on
  run B11's database, not kept in the project, gave each of these pins a
  buffer of its own, and the writer then gave 661.8 ps at constrained
  periods of 666.7 ps and 1 ns.

The kit has one set of wire rules, so the parasitics handed over under each
corner's name are the same extraction. The following table lists the
hand-off views that ``make views`` leaves in ``build/flow/<revision>/handoff``.

.. table:: Hand-off views

   ======================================  ====================================================
   File                                    Contents
   ======================================  ====================================================
   ``mistelbach_ni.gds``                   layout, merged with the register files' views
   ``mistelbach_ni.lef``                   abstract with pins, supply straps and obstructions
   ``mistelbach_ni.<corner>.lib``          timing model of slow, typical or fast
   ``mistelbach_ni.v``                     gate netlist
   ``mistelbach_ni.<corner>.spef``         parasitics under each corner's name
   ``mistelbach_ni.<mode>.sdc``            constraints of func or shift, with driving cells
   ``mistelbach_ni.pins``                  edge, layer and centre of every signal pin
   ``mistelbach_ni.<corner>.clock.txt``    clock insertion delay of section 4
   ======================================  ====================================================

9. Revision B
=============

Revision B cedes the strip east of x = 434.592 um to the matrix engine. The
top sees the following changes.

* The outline is 434.592 x 154.440 um.
* The 88 east pins move 69.984 um west with the edge, at the same heights
  and on the same layers. ``make compare-pins`` compares the two abstracts
  and finds the 5152 north, 2494 south and 803 west pins at the same places
  and layers.
* The M7 straps over the strip are gone, so 48 strap pairs remain.
* The netlist is revision A's final netlist, with its logic, flop names and
  scan chains, less A's clock tree, hold cells, port buffers and repair
  buffers, and with the repair cells of its own layout. ``make equiv-b`` proves it equal to revision
  A's, register by register. The clock insertion delay and the
  timing models are its own, written from run B11, whose whole sign-off run
  passed with setup at +3.6 ps at SS and hold at +9.1 ps at FF.

10. Release 1.1
===============

Release 1.1 adds the plane-enable mask (``CTRL.PLANE_EN``, bits 7:4, and
``STATUS.PLANE_MASK``, bits 7:4, *Mistelbach-NI Interface Specification*,
section 6). It is made as an ECO on the released layouts, so the outline, the
pins, their order and the clock tree's released cells stay as they are, and
the sign-off command's frozen check found them unchanged on both revisions
(runs A18 and B12). Software that drives the configuration fabric writes
``CTRL`` with the mask it wants, 0xF1 for every plane.

The timing models, clock insertion delays and parasitics of release 1.1 have
not been written yet, so the figures of sections 4, 7 and 8 are release 1.0's.
The change adds 25 registers, all behind clock gates or ports that already
had registers, and the sign-off command's slack check of revision A's change
read setup +12.6 ps and hold +5.2 ps, against +18.5 ps and +9.0 ps at release
1.0.
