# Mistelbach-NI

Mistelbach-NI is the flush-marker multipath network interface of one stop of a
144-stop, four-plane mesh. It sends the tile's stores over the planes, moves a
destination to a less loaded plane after an idle gap behind a flush marker,
and sinks the stores of other stops into four scratchpad write ports in the
order each source sent them. The block is one level, `mistelbach_ni`, in
ASAP7 at 1.5 GHz, with 46 two-port register files.

![Revision A, routed (run A17): cell density, columns and pin edges](doc/layout.png)

## Targets and results

The design is not signed off. No whole run of the sign-off command has ended
on the closing layout, run A17, because its timing audit alone needs six
hours or more (runs/a7_closure.rst, section 6). The command ran on run A17
check by check, and every check that ran passed. Run A17 is built by
`make final` from commit `8a29d83`; its figures come from the flow's reports
and from the sign-off command's runs named below. Figures that rest on the
register files' typical-only view are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, clk 666.7 ps | slack >= 0 | +18.5 ps | run A17, sign-off slack |
| Hold at FF | slack >= 0 | +9.0 ps | run A17, sign-off slack |
| Port buffers, slew, capacitance | pass | pass | run A17, sign-off electrical |
| Static IR drop per rail | at most 3% | 1.48% VDD, 1.68% VSS | run A17, sign-off ir |
| Gate simulation | every run passes | 20 of 20 | run A17, sign-off gatesim |
| Constraints, clocks, exceptions | pass | not judged, timing audit not run | signoff/pending |
| Port registers from the mean clock arrival | ASAP7: 30 ps | 22.9 ps, skew 42.0 ps | run A17, flow checks |
| Die area, revision A | at most 78,000 um2 | 77,927 um2 (504.576 x 154.440 um) | run A17, sign-off goals |
| Utilization, revision A | 50% | 50.0% | run A17, sign-off placement |
| Outline, revision A | about 3:1 | 3.27:1 | runs/a2_outline.rst |
| Signal layers | M1 to M7 | M1 to M7 | floorplan check, run A17 |
| Router DRC markers, overflow | 0 | 0, 0 | run A17 |
| DRC | no new rule | pass, 164 of 816 windows | run A17, sign-off drc |
| LVS, grid, macros, placement, crossings | pass | pass | run A17, sign-off |
| Equivalence, final netlist to RTL | proved | proved | run A17, sign-off rtl and equiv |
| SLVT share | at most 35% of cells | 11.8% | run A17, check_vt_share.py |
| Scan chains | at most 600 flops | 80 chains, 125 to 562 flops, all shift | run A17, scan-flush |
| Received throughput | at least 384 GB/s | 384 GB/s | run A17, sign-off bench |
| Sent throughput | at least 96 GB/s | 96 GB/s | run A17, sign-off bench |
| Passing store, plane to scratchpad | at most 5 cycles | 4 cycles | run A17, sign-off goals |
| Marker to first released line | at most 7 cycles | 6 cycles | run A17, sign-off goals |
| Mutants caught | 85% and 70% | 30 of 30, 20 of 20 | run A17, sign-off mutants |
| Coverage, lines and branches | 90% | 100%, 99.7% | run A17, sign-off coverage |
| Power, workload at TT | none | 621 mW, of which 129 mW standard cells | run A17, sign-off power |
| Idle power share at TT | at most 15% | 5.3% (6.8 of 128.7 mW) | run A17, idle_power_share.py |
| Revision B | every target above | routed, setup -7.7 ps (miss), no sign-off run | run B4 at commit `8b68af2`, flow extraction |

## Status

Closed: the specification, the protocol models, the full RTL and its
self-checking testbench, constraints for both modes, the layout flow of
revision A from synthesis through routing, ECO and a merged GDS, the port
buffers, hold and setup at sign-off, the static IR drop, the gate-level
simulations, the equivalence proof of the final netlist, the scan shift
simulation, the reset check of control outputs, the floorplan, flow, SLVT
and idle power checks, revision B's layout from revision A's netlist with
its equivalence proof and pin comparison, and the hand-off views
(`make views`).

Open: the sdc, exceptions, constrained and clocks checks, whose timing audit
needs six hours or more at this size and has not run to its end; the record
row of runs/signoff.csv, which needs one whole run; the spread of
the port registers' clock arrival, which the flow holds within 30 ps on
runs A14, A16 and A17 but not on every run (45.9 ps on A15); the hold cells,
12% of all cells, two thirds of them on scan links; and revision B, whose
run B4 misses setup by 7.7 ps in the flow and has had no sign-off run. signoff/pending lists each
open check with its figure. [runs/a7_closure.rst](runs/a7_closure.rst) gives
runs A12 to A17 and [runs/a6_signoff.rst](runs/a6_signoff.rst) the last whole
sign-off run, on run A11.

The gate-level runs found a design fault after the RTL freeze: from a random
start, a branch clock gate could miss the first edge of mesh reset. The RTL
was changed for it (commit `64cb34a`, doc/design_review.rst); the RTL is
otherwise frozen at commit `d0710ae`.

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

## Hand-off views

`make views` builds the hand-off views of revision A from its final
database, and `make views REVISION=B` those of revision B. Each timing model
and each mode's constraints come from a layout session of their own, and the
whole target takes two to three minutes. The following table gives each view
and the file it lands in, under `build/flow/A/handoff/` or
`build/flow/B/handoff/`. The *Mistelbach-NI Integration Notes* describe their
use.

| View | Target | File |
|---|---|---|
| GDS, merged with the register files' views | `make views` | `mistelbach_ni.gds` |
| LEF abstract | `make views` | `mistelbach_ni.lef` |
| Liberty at SS, TT and FF | `make views` | `mistelbach_ni.slow.lib`, `.typical.lib`, `.fast.lib` |
| Gate netlist | `make views` | `mistelbach_ni.v` |
| SPEF, one extraction under each corner's name | `make views` | `mistelbach_ni.slow.spef`, `.typical.spef`, `.fast.spef` |
| SDC of the functional and shift modes | `make views` | `mistelbach_ni.func.sdc`, `mistelbach_ni.shift.sdc` |
| Pin list | `make views` | `mistelbach_ni.pins` |
| Clock insertion delay at each corner | `make views` | `mistelbach_ni.slow.clock.txt`, `.typical.clock.txt`, `.fast.clock.txt` |
| Pin comparison of the two abstracts | `make compare-pins` | printed, ending in `PINS PASS` or `PINS FAIL` |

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
