# Mistelbach-NI

Mistelbach-NI is the flush-marker multipath network interface of one stop of a
144-stop, four-plane mesh. It sends the tile's stores over the planes, moves a
destination to a less loaded plane after an idle gap behind a flush marker,
and sinks the stores of other stops into four scratchpad write ports in the
order each source sent them. The block is one level, `mistelbach_ni`, in
ASAP7 at 1.5 GHz, with 46 two-port register files.

![Revision A, placed: cell density, columns and pin edges](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given
below the table. Figures that rest on the register files' typical-only view
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, clk 666.7 ps | slack >= 0 | +8.6 ps (router's extraction) | A8, routed |
| Hold at FF | slack >= 0 | +0.7 ps (router's extraction) | A8, routed |
| Utilization, revision A | 50% | 50.7% | A5, routed |
| Outline, revision A | about 3:1 | 498.1 x 152.8 um, 3.26:1 | A3 |
| Signal layers | M1 to M7 | M1 to M7 | flow check |
| Router DRC markers | 0 | 0 | A8 |
| SLVT share | at most 35% of cells | 1.7% at synthesis | synthesis |
| Received throughput | at least 384 GB/s | 384 GB/s | bench, workload |
| Sent throughput | at least 96 GB/s | 96 GB/s | bench, workload |
| Passing store, plane to scratchpad | at most 5 cycles | 4 cycles | bench, workload |
| Marker to first released line | at most 7 cycles | 6 cycles | bench, workload |
| Idle power share at TT | at most 15% | not measured | |
| Static IR drop per rail | at most 3% | not measured | |
| Revision B | every target above | not started | |

Figures as of commit `(see git log)`.

## Status

Closed: the specification, the protocol models, the full RTL, the
self-checking testbench (ten runs), constraints for both modes, and the flow
of revision A from synthesis through routing, an ECO round and a merged GDS.
The function checks of the sign-off command pass for lock, design, bench and
coverage.

Open: the design is not signed off. The whole sign-off has not been run on
revision A. Mutant detection is below its bar (signoff/pending). Revision B,
the hand-off views, the idle power and IR drop figures, the scan shift
simulation and the four-state reset simulation are not done yet.

## Build and test

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command, synthesis and the layout
flow at full size to the final database, the floorplan and flow checks, the
early sign-off check, the equivalence proof of the final netlist and the bad
cases of the project's own checks. `make signoff` (outside CI) runs the whole
sign-off, and `make model` runs the protocol models (Debian package rumur).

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
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, protocol models |
| runs/ | run table and run records |
| tests/ | bad cases of the project's own checks |
