# Mistelbach-NI

Mistelbach-NI is the flush-marker multipath network interface of one stop of a
144-stop, four-plane mesh. It sends the tile's stores over the planes, moves a
destination to a less loaded plane after an idle gap behind a flush marker,
and sinks the stores of other stops into four scratchpad write ports in the
order each source sent them. The block is one level, `mistelbach_ni`, in
ASAP7 at 1.5 GHz, with 46 two-port register files.

![Revision A, routed (run A17): cell density, columns and pin edges](doc/layout.png)

Revision B (run B11), 70 um narrower on the east edge: [doc/layout_b.png](doc/layout_b.png).

## Targets and results

**Release 1.0** is commit `209da76` (tag `release-1.0`), which adds section 4
of runs/release.rst.
Both revisions printed SIGNOFF PASS under the release bars
(`signoff run CONFIG -j 6 --release`) from a fresh checkout with an empty
build folder, with the project's own checks and the hand-off views:
revision A by `make release` at commit `27ac435` (6 h 6 min), revision B by
`make release REVISION=B` at commit `d407077` (2 h 51 min on a replacement
machine), which ends with the comparison of the two released abstracts
(PINS PASS). Between the two commits only the floorplan check, its bad case
and the docs changed. Each release run's record check held its 23 main
figures within 2% of the runs' rows in runs/signoff.csv, and each printed
the figures of the table below, which come from runs A17 and B11
(runs/release.rst).

**Release 1.1**, which adds a plane-enable mask for flowlet switches
(`CTRL.PLANE_EN`, `STATUS.PLANE_MASK`), is in progress and not signed off. It
is made as ECO 1 on the released layouts of both revisions: `make eco1` and
`make eco1 REVISION=B` build it from committed files on top of `make final`,
which still builds release 1.0. The figures measured on its layouts stand in
runs/eco1.rst. The sign-off command's slack check, run alone, passes on
both, with setup +12.6 ps and hold +5.2 ps on revision A and setup +2.9 ps
and hold +6.7 ps on revision B, so the change takes 0.7 ps of revision B's
setup margin. A whole sign-off run on revision B's layout of the change
(`signoff/mistelbach_ni_b_eco1.toml`, started at commit `9f897a5`) failed two
checks, so release 1.1 has two open faults. Its equiv check found 2,782 of
40,197 registers, in the transmit links and path, whose next states differ
from the patched synthesis, and its parasitics check found 56 loaded nets
with no or partial parasitics in the change's SPEF, the clock nets of new
registers among them. Its design, bench, coverage, frozen, slack,
gate simulation, LVS and routing checks passed, and it was stopped after
104 minutes, before its timing audit (runs/eco1.rst, section 6).

Run A17 is built by `make final` from commit `8a29d83`; the whole run
`signoff run signoff/mistelbach_ni.toml -j 6 --record` on it printed
SIGNOFF PASS (6 h 9 min). Run B11 is built by `make final REVISION=B` from
commit `8f54dbc`; `signoff run signoff/mistelbach_ni_b.toml -j 6 --record`
on it printed SIGNOFF PASS (5 h 42 min, started at commit `e032095`). A
fresh checkout of commit `e032095` rebuilt both layouts byte for byte.
Figures that rest on the register files' typical-only view are estimates.
A dash means not measured.

| Target | Limit | Revision A, run A17 | Revision B, run B11 |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS, clk 666.7 ps | slack >= 0 | +18.5 ps | +3.6 ps |
| Hold at FF | slack >= 0 | +9.0 ps | +9.1 ps |
| Port registers from the mean clock arrival | 33.3 ps (5% of the period) | 25.4 ps at SS, 16.6 at TT, 13.9 at FF | 28.4 ps at SS, 30.1 at TT, 31.3 at FF |
| Clock pin slew at TT | at most 60 ps | 28.9 ps | 27.7 ps |
| Constraints, exceptions, checks of the SDC | pass | pass | pass |
| Port buffers, slew, capacitance | pass | pass | pass |
| Static IR drop per rail | at most 3% | 1.48% VDD, 1.68% VSS | 1.63% VDD, 1.68% VSS |
| Gate simulation | every run passes | 20 of 20 | 20 of 20 |
| Die area | A: 78,000 um2, B: 67,200 um2 | 77,927 um2 (504.576 x 154.440 um) | 67,118 um2 (434.592 x 154.440 um) |
| Utilization of the routed design | A: 50%, B: 58% | 50.0% | 58.2% |
| Frozen netlist of revision B | logic and ports kept | - | pass |
| Router DRC markers | 0 | 0 | 0 |
| DRC | no new rule | pass, 164 of 816 windows | pass, 141 of 704 windows |
| LVS, grid, macros, placement, crossings | pass | pass | pass |
| Equivalence | proved | final netlist to RTL proved | final netlist to RTL proved; equal to A, 43,061 registers paired by name |
| Pins against revision A | north, south, west unchanged | - | 8,449 pins unchanged, 88 east pins moved with the edge |
| SLVT share | at most 35% of cells | 11.8% | 9.8% |
| Scan chains | at most 600 flops | 80 chains, 125 to 562 flops, all shift | A's 80 chains, 125 to 562 flops, all shift; proved with scan_en free |
| Received throughput | at least 384 GB/s | 384 GB/s | same RTL |
| Sent throughput | at least 96 GB/s | 96 GB/s | same RTL |
| Passing store, plane to scratchpad | at most 5 cycles | 4 cycles | same RTL |
| Marker to first released line | at most 7 cycles | 6 cycles | same RTL |
| Mutants caught | 85% and 70% | 30 of 30, 20 of 20 | same RTL |
| Coverage, lines and branches | 90% | 100%, 99.7% | same RTL |
| Power, workload at TT | none | 621 mW, of which 129 mW standard cells | 620 mW |
| Idle power share at TT | at most 15% | 5.3% (6.8 of 128.7 mW) | 4.6% (5.9 of 127.8 mW) |

The utilization of the routed design is the sign-off command's figure,
and the project's floorplan check (`make check-floorplan`), run alone on
runs A17 and B11 at commit `b918d51`, measures the same 50.0% and 58.2%;
it also holds the placed design under the target (47.2% and 55.0%).
Revision A's figures come from the whole sign-off run, except the SLVT
share, the scan chains and the idle power share, which come from the
project's own checks on run A17 (runs/a7_closure.rst). Revision B's come
from its whole sign-off run (runs/b9_closure.rst, section 6), except the
die and utilization (its frozen and placement checks run alone on the same
layout), the pin comparison (`make compare-pins`) and the proof against
revision A (`make equiv-b`), and the SLVT share, scan chains and idle
power share, which come from the project's own checks of
`make signoff REVISION=B`, each run alone on run B11 after the whole run
(runs/b9_closure.rst, section 7).

## Status

Closed: the specification, the protocol models, the full RTL and its
self-checking testbench, constraints for both modes, the layout flow from
synthesis through routing, ECO and a merged GDS, the sign-off and release
runs of both revisions, the hand-off views of both revisions
(`make views`), revision B's equivalence proof against revision A and the
pin comparison of the two released abstracts: release 1.0.

Open for release 1.1: two faults that the whole sign-off run on revision B's
layout of the change found (its equiv and rtl checks find registers of the
transmit links and path whose next states differ, and its parasitics check
finds 56 nets of the change without full parasitics), the whole run on
revision A's layout, the proof of the change's final netlist against the
patched RTL (`make eco1-equiv` ended inconclusive), the project's own checks
and the hand-off views on those layouts (the targets still read release
1.0's `6_final` files), and the pin comparison of their abstracts. Closed for
release 1.1: the specification and interface text with a review of its
cases, the RTL and testbench patch (12 bench runs pass in the sign-off
command's bench check, coverage and mutants on the patched RTL), the ECO
stage of both revisions and the checks and proofs that runs/eco1.rst lists
with their results.

Open, as weaknesses with their figures: revision B's port registers,
31.3 ps from the mean clock arrival at FF, 2.0 ps inside the bound of
33.3 ps; the hold cells, 12% of revision A's cells, two thirds of them on
scan links; revision B's 28 scan outputs without a port buffer, whose load
reaches functional paths (doc/integration.rst, section 8); after a
configuration reset alone, the first RW write sends every configuration
register's default, `STOP_ID` among them, to the mesh, so a stop must carry
no traffic across that recovery (release 1.0 behaviour, stated in the
specification, section 5.2). A whole sign-off run took 5 h 42 min to 6 h 9 min on the first
machine and 2 h 51 min on its replacement, most of it in the timing audit,
which traces each of 3,355 inputs alone before and after the exceptions.
signoff/pending is empty: no check of the sign-off command fails on either revision.
[runs/a7_closure.rst](runs/a7_closure.rst) gives runs A12 to A17 and the
whole sign-off run, and [runs/b9_closure.rst](runs/b9_closure.rst) runs B5
to B11.

The gate-level runs found a design fault after the RTL freeze: from a random
start, a branch clock gate could miss the first edge of mesh reset. The RTL
was changed for it (commit `64cb34a`, doc/design_review.rst). After both
releases' layouts were made, the transmit path was found to leave
`NUM_SLICES` at its default of 4, so a build of two or three slices sent more
stores during a pending switch than its receivers hold. The top now passes
the parameter (commit `fcc545b`, runs/quota_fix.rst). At `NUM_SLICES` 4
synthesis gives the released netlist byte for byte, with and without the
release 1.1 patch, and `make final`, `make final REVISION=B` and `make eco1`
of both revisions rebuilt every layout with its released DEF. The RTL is
otherwise frozen at commit `d0710ae`.

The design is one level, so no flat timing across levels is needed.

## Build and test

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command, the quota testbench at
two, three and four slices (`make bench-quota`), synthesis and the layout
flow at full size to the final database, the floorplan and flow checks, the
early sign-off check, the equivalence proof of the final netlist and the bad
cases of the project's own checks. It then builds revision B's layout from
revision A's final netlist, runs B's floorplan and flow checks, B's proof
against A register by register and that proof's bad case, and ends with a
count of passed and failed steps. The function checks and the quota
testbench also run on the patched RTL of release 1.1 (`make eco1-function`,
`make eco1-quota`). Revision B's early sign-off check (`make early
REVISION=B`, 871 s beside a whole sign-off run) would take CI past its 30
minutes and runs outside it. So do the layout of the release 1.1 change, its
proofs (`make eco1-equiv`, `eco1-held`, `eco1-held-bad`, `eco1-b`) and its
sign-off. `make signoff` (outside CI) runs the whole sign-off and, 90 minutes
in, beside its timing audit, the project's own checks, and `make model` runs
the protocol models (Debian package rumur).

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
| eco/ | release 1.1 change: RTL and testbench patch, its design file and make targets |
| model/ | Murphi models of the protocol and the receive pipeline |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | layout stages and settings |
| tools/ | tool commands, synthesis script, equivalence job |
| scripts/, checks/ | project checks and their simulations |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, protocol models |
| runs/ | run table and run records |
| tests/ | bad cases of the project's own checks |
