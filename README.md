# Mistelbach-NI

Mistelbach-NI is the flush-marker multipath network interface of one stop of a
144-stop, four-plane mesh. It sends the tile's stores over the planes, moves a
destination to a less loaded plane after an idle gap behind a flush marker,
and sinks the stores of other stops into four scratchpad write ports in the
order each source sent them. The block is one level, `mistelbach_ni`, in
ASAP7 at 1.5 GHz, with 46 two-port register files.

![Revision A, placed: cell density, columns and pin edges](doc/layout.png)

## Targets and results

The design is not signed off: the first whole run of the sign-off command had
not ended when these figures were taken, and signoff/pending lists every miss.
Flow figures come from run A10 (commit `bde531c`, the flow's own extraction),
bench figures from the sign-off command's bench check on commit `6805706`.
Figures that rest on the register files' typical-only view are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, clk 666.7 ps | slack >= 0 | +9.4 ps | run A10, flow extraction |
| Hold at FF | slack >= 0 | +7.4 ps | run A10, flow extraction |
| Utilization, revision A | 50% | 49.4% | run A10, routed |
| Outline, revision A | about 3:1 | 504.6 x 154.4 um, 3.27:1 | runs/a2_outline.rst |
| Signal layers | M1 to M7 | M1 to M7 | floorplan check |
| Router DRC markers, overflow | 0 | 0, 0 | run A10 |
| SLVT share | at most 35% of cells | 8.3% | run A8, check_vt_share.py |
| Scan chains | at most 600 flops | 80 chains, 125 to 562 flops, all shift | scan-flush, run A9 |
| Received throughput | at least 384 GB/s | 384 GB/s | bench, workload run |
| Sent throughput | at least 96 GB/s | 96 GB/s | bench, workload run |
| Passing store, plane to scratchpad | at most 5 cycles | 4 cycles | bench, workload run |
| Marker to first released line | at most 7 cycles | 6 cycles | bench, workload run |
| Mutants caught | 85% and 70% | 29 of 30, 20 of 20 | sign-off function checks |
| Coverage, lines and branches | 90% | 100%, 99.7% | sign-off function checks |
| Equivalence, final netlist to RTL | proved | proved | run A10, sign-off rtl and equiv |
| LVS, grid, macros, placement | pass | pass | run A9, sign-off |
| Idle power share at TT | at most 15% | not measured | |
| Static IR drop per rail | at most 3% | 2.96% (estimate) | run A10, sign-off ir |
| Timing in both modes at sign-off | slack >= 0 | not judged yet | |
| DRC | no new rule | not judged yet | |
| Revision B | every target above | placed once, 54.2% | run B1 |

## Status

Closed: the specification, the protocol models, the full RTL and its
self-checking testbench, constraints for both modes, the layout flow of
revision A from synthesis through routing, ECO and a merged GDS, the
equivalence proof of the final netlist, the scan shift simulation, the reset
check of control outputs, and the floorplan, flow and SLVT checks.

Open: the whole sign-off of revision A has not completed (structure and
crossings failed on configuration entries that are now corrected, power and
IR drop passed, and slack, DRC and gate simulation were not judged), the routed design holds about
22,000 hold cells in 134,500 cells, which is near what the sign-off command
fits on this machine, and revision B, the hand-off views, the idle power
script and RTL freeze are still to come. The run records in runs/ give the
details, and [runs/a5_signoff.rst](runs/a5_signoff.rst) the sign-off runs.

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
