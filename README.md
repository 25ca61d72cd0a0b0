# Mistelbach-NI

Mistelbach-NI is the flush-marker multipath network interface of one stop of a
144-stop, four-plane mesh. It sends the tile's stores over the planes, moves a
destination to a less loaded plane after an idle gap behind a flush marker,
and sinks the stores of other stops into four scratchpad write ports in the
order each source sent them. The block is one level, `mistelbach_ni`, in
ASAP7 at 1.5 GHz, with 46 two-port register files.

![Revision A, routed (run A11): cell density, columns and pin edges](doc/layout.png)

## Targets and results

The design is not signed off. The whole sign-off command ran to its end once,
on run A11, and failed nine checks, which signoff/pending lists with their
figures. Flow figures come from run A11 (layout built at commit `2327c27`),
sign-off figures from the whole run on that layout with the configuration of
commit `f8a92da`. Figures that rest on the register files' typical-only view
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, clk 666.7 ps | slack >= 0 | +23.0 ps | run A11, sign-off slack |
| Hold at FF | slack >= 0 | -0.46 ps, 2 of 86,497 endpoints (miss) | run A11, sign-off slack |
| Port buffers on inputs | every input port | 28 inputs reach gates unbuffered (miss) | run A11, sign-off electrical |
| Static IR drop per rail | at most 3% | 3.44% VDD, 3.62% VSS (miss) | run A11, sign-off ir |
| Gate simulation | every test passes | 0 of 20, reset assertion at cycle 1 (miss) | run A11, sign-off gatesim |
| Constraints, clocks, exceptions | pass | not judged, audit timed out | run A11, sign-off |
| Utilization, revision A | 50% | 49.3% | run A11, routed |
| Outline, revision A | about 3:1 | 504.6 x 154.4 um, 3.27:1 | runs/a2_outline.rst |
| Signal layers | M1 to M7 | M1 to M7 | floorplan check, run A11 |
| Router DRC markers, overflow | 0 | 0, 0 | run A11 |
| DRC | no new rule | pass, 164 of 816 windows | run A11, sign-off drc |
| LVS, grid, macros, placement, crossings | pass | pass | run A11, sign-off |
| Equivalence, final netlist to RTL | proved | proved | run A11, sign-off rtl and equiv |
| SLVT share | at most 35% of cells | 10.0% | run A11, check_vt_share.py |
| Port registers from the mean clock arrival | judged by the clocks check | 18.9 ps, skew 36.2 ps | run A11, flow checks |
| Scan chains | at most 600 flops | 80 chains, 125 to 562 flops, all shift | scan-flush, run A9 |
| Received throughput | at least 384 GB/s | 384 GB/s | run A11, sign-off bench |
| Sent throughput | at least 96 GB/s | 96 GB/s | run A11, sign-off bench |
| Passing store, plane to scratchpad | at most 5 cycles | 4 cycles | run A11, sign-off goals |
| Marker to first released line | at most 7 cycles | 6 cycles | run A11, sign-off goals |
| Mutants caught | 85% and 70% | 29 of 30, 20 of 20 | run A11, sign-off mutants |
| Coverage, lines and branches | 90% | 100%, 99.7% | run A11, sign-off coverage |
| Power, workload at TT | none | 613 mW | run A11, sign-off power |
| Idle power share at TT | at most 15% | not measured | |
| Revision B | every target above | routed, setup -16.6 ps (miss) | run B3, flow extraction |

## Status

Closed: the specification, the protocol models, the full RTL and its
self-checking testbench, constraints for both modes, the layout flow of
revision A from synthesis through routing, ECO and a merged GDS, clock
arrival at the port registers within the budgets' mean, the equivalence proof
of the final netlist, the scan shift simulation, the reset check of control
outputs, the floorplan, flow and SLVT checks, revision B's layout from
revision A's netlist with its equivalence proof and pin comparison, and the
hand-off views (`make views`).

Open: the hold miss of 0.46 ps and the 28 unbuffered inputs, which an ECO
stage on the routed database is to mend; IR drop above 3%, which needs more
straps over the register file columns; the gate simulations, which stop at
the first reset cycle for a cause not yet traced; the timing audit behind
the sdc, exceptions, constrained and clocks checks, which did not finish in
its 60 minute limit; the record row of runs/signoff.csv; the idle power
share; and revision B's setup miss and sign-off. The run records in runs/
give the details, and [runs/a6_signoff.rst](runs/a6_signoff.rst) the whole
sign-off run.

The RTL is frozen at commit `d0710ae`. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

The design is one level, so no flat timing across levels is needed.

## Build and test

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command, synthesis and the layout
flow at full size to the final database, the floorplan and flow checks, the
early sign-off check, the equivalence proof of the final netlist and the bad
cases of the project's own checks, and ends with a count of passed and failed
steps. `make signoff` (outside CI) runs the whole sign-off and then the
project's own checks, and `make model` runs the protocol models (Debian
package rumur).

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions, plus
Verilator, OpenROAD and KLayout. build/ is a link to a folder outside the
checkout, made by hand, or a plain folder.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | behavioural model of the register file |
| tb/ | testbench and reference model |
| model/ | Murphi models of the protocol and the receive pipeline |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | layout stages and settings |
| tools/ | tool commands, synthesis script, equivalence job |
| scripts/, checks/ | project checks and their simulations |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, protocol models |
| runs/ | run table and run records |
| tests/ | bad cases of the project's own checks |
