# Virtual texture indirection unit

`vti` is the virtual texture indirection unit of a console GPU's texture pipe.
It takes one 2x2 pixel quad per cycle, looks up each pixel's virtual page in an
eight-bank indirection cache, reads missing page-table lines from L2, and gives
the texture filter physical texel coordinates, falling back to the resident mip
where the requested one is not resident. Pages that are missing are reported to
the page streaming engine, once per frame. The block is one flat level on ASAP7
with the metal stack cut at M7, at 1.06 GHz (943 ps), with 21 SRAM macros.

![routed layout](runs/layout_final.png)

## Targets and results

The design is signed off. The third full pass took the frozen RTL through
the tree stage, global and detailed route on M2 to M7 on the fixed outline,
and the two rounds of the ECO stage on the routed database, to a GDS and the
hand-off views. The whole sign-off run in both modes (func and shift) at SS,
TT and FF gave SIGNOFF PASS, 28 checks passed and none open, and so did the
release run (see Release 1.0)
(`make signoff SIGNOFF_ARGS=--record` on the layout of commit 1eb2c23,
summary in `runs/signoff_third_pass_eco_fix.txt`, figures in
`runs/signoff.csv`), and every own check of the same `make signoff` passed
and refused its bad case (`runs/stack_checks_third_pass_eco_fix.txt`).
`signoff/pending` is empty. The build reused the stages up to detailed
routing from the third pass's build folder, whose content stamps match the
committed scripts; `make eco` and `make eco_fix` then ran both ECO rounds,
and that `make signoff` ran the final stage, the views and every check. A
rebuild from an empty build folder was not run after the second ECO round
was added. The table gives each figure with its run; the
runs are described in `runs/runs.rst`. Timing, power and static drop of the
paths and supplies that touch the macros rest on their typical-only views,
so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput (`lookups_per_kcycle`) | at least 4000 | 4000 (4.24 G lookups/s) | release 1.0 build (layout of 1eb2c23), `make signoff`, test=workload |
| Hit latency (`hit_latency_cycles`) | at most 11 | 11 (8 + 3 for a four-way collision) | release 1.0 build (layout of 1eb2c23), `make signoff`, test=latency |
| Setup slack, every mode and corner | at least 0 | +12.8 ps (func, SS; `u_cq.u_server.issue` to `u_fill.stage2_direct_any[1]`) | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Hold slack, every mode and corner | at least 0 | +4.4 ps (FF, both modes), +12.9 ps at TT, +20.8 ps at SS | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Clock pin slew at TT | at most 60 ps | 57.3 ps, none of 23,218 register clock pins over | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Port register skew | 47.2 ps from the mean | 29.6 ps at SS, 23.8 ps at TT, 22.7 ps at FF (none of 964 over) | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Signal slew and capacitance | Liberty's 320 ps and 23.04 fF | 307.8 ps at FF and 302.1 ps at SS, 11.0 fF; no pin over | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Static IR drop | at most 3% per rail | 1.39% VDD, 1.11% VSS | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Router markers, DRC, LVS | none beyond a stock block's | none, clean, clean | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Outline (`die_area_um2`) | 54,980 to 54,990 um2 | 54,986 um2 (244.188 x 225.180 um) | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Shapes on M8, M9 and their vias | none | none | release 1.0 build (layout of 1eb2c23), `make signoff`, `check-layers` |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 12.1% | release 1.0 build (layout of 1eb2c23), `make signoff`, `check-straps` |
| Scan chains | 24, each on one clock, every scan flop in one | 23 on core_clk and 1 on ring_clk, 23,218 flops | release 1.0 build (layout of 1eb2c23), `make signoff`, `check-floorplan`, `scan-shift` |
| Signal routing layers | M2 to M7 | M2 to M7 | `check-floorplan` |
| SLVT share of cells | at most 32% | 5.26% | release 1.0 build (layout of 1eb2c23), `make signoff`, `check-slvt` |
| Utilization over the L | 52% at the start | 52.0% placed, 57.3% after the tree, repair and ECO | `make flow-place`; release 1.0 build, `check-floorplan` |
| Cells | about 50,000 (estimate) | 87,914 at synthesis (80,625 buffers and ties aside, against sign-off's ceiling of 150,000) | release 1.0 build (layout of 1eb2c23), `make signoff` |
| `MQ_ENTRIES` | 16 to 28, nearest the cell estimate | 16 | ORFS synthesis at 24 and 16 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Coverage of RTL lines and branches | 90% each | 99.7% and 99.5% | release 1.0 build (layout of 1eb2c23), `make signoff` |
| Power on the workload | none set | 147.3 mW (TT) | release 1.0 build (layout of 1eb2c23), `make signoff` |

The design is off the size estimate: about twice the planned 50,000 cells at
every `MQ_ENTRIES` in the allowed range (127,069 cells at synthesis with 24
entries, 87,914 with 16). `MQ_ENTRIES` is 16, the value nearest the
estimate, and neither the function is cut nor the netlist padded. The
estimate is not a limit; sign-off's size check holds the synthesised cells
to 1.5 times its setting of 100,000 and passes. `signoff/pending` listed the
size as an open item until this run; it is stated here instead, since no run
can close it.

## Release 1.0

Release 1.0 is commit 9ed8582: the layout of commit 1eb2c23 (the flow and
RTL are the same in both) with the recorded figures. `signoff run
signoff/vti.toml --release` on that build gave SIGNOFF PASS, 29 checks
passed, the record check among them, and nothing open
(`runs/signoff_release_1.0.txt`). The own checks of the same build, among
them the strap share of M6 and M7 and the layers found in the GDS, are in
`runs/stack_checks_third_pass_eco_fix.txt`. Later commits change only
documents. The hand-off views and how to rebuild them are described in
`doc/integration.rst`.

What is closed: every limit of the specification in both modes at SS, TT and
FF, and every own check. What is left open, none of it a miss of a limit:
the size estimate above; the tree stage's trace of port registers leaves the
scan ports out, so the ECO stage balances the chains' last flops; the router
loses the access point of one untouched pin per attempt in each ECO round
(cause not found), which costs router attempts but not the result; and the
thinnest margins are clock pin slew (57.3 ps against 60 ps) and hold at FF
(+4.4 ps).

The routed wires are in `runs/layout_routed.png`. The earlier sign-off runs
are in `runs/signoff_first_pass.txt` (eight failing checks),
`runs/signoff_second_pass.txt`, `runs/signoff_third_pass.txt` (the routed
database without the ECO stage: setup, port register skew and clock pin slew
open) and `runs/signoff_third_pass_eco.txt` (the ECO stage's first round
alone: hold, slew and capacitance open).

## RTL freeze

The RTL is frozen at commit aa7934c, and the interface specification says so
in its last section. After the freeze an RTL change needs a reason from a
report, a review or a failing test. The runs of the first full pass called for
no RTL change. They found two faults in the testbench's start state, which
were fixed in the bench (commit ebf52f2).

The outline is fixed at 244.188 x 225.180 um, a bounding box of 54,986 um2
and an L of 41,240 um2. This puts the placed area of the frozen RTL, 21,444
um2 (14,939 um2 of standard cells and taps and 6,505 um2 of macros, from
`make flow-place`), at 52.0% of the L. The floorplan stage draws these
numbers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vti` |
| `tb/` | self-checking testbench and the behavioural macro models |
| `model/` | reference model of the function (Python) |
| `models/` | Murphi models of the fill protocol |
| `flow/` | ORFS synthesis configuration, constraints and the OpenROAD stages |
| `scripts/` | reduced-stack platform and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, physical design notes, models, testbench, design review |
| `formal/` | SBY proofs of two rules that the bench cannot reach |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/` | pytest of the reference model, and test inputs in `tests/cases/` |

## Building and testing

The tools are those installed on the build machine: ORFS with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`,
which the project needs and does not contain. `rumur` (Debian) is needed only
for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model tests, bench, mutants, flow through placement and chain stitching, early sign-off and floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | synthesis through placed timing |
| `make signoff` | back end to the GDS, the own checks below, the hand-off views, then `signoff run signoff/vti.toml` in both modes |
| `make views` | hand-off views from the final database into `build/vti/views/` (GDS, database, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of each mode), then `check-views`; see `doc/integration.rst` |
| `make model` | Murphi models of the fill protocol (outside CI) |
| `make formal` | SBY proofs on the RTL, and the same proofs on copies with faults, which must fail (outside CI) |

`build/` is not committed. Stages are redone when the content of their inputs
changes. `make signoff` runs every own check even when one before it fails,
then the whole sign-off run, and fails at the end if any of them failed. The
sign-off run writes its reports to `build/signoff/vti/`.

## Own checks

The sign-off command judges function, logic, layout, decks and timing. The
project's own scripts cover what it does not measure. Each is run by
`make signoff`, and each has a bad case that it must refuse, in `tests/cases/`
unless the table says otherwise.

| Target | Judges | Bad case |
|---|---|---|
| `check-xprop` | Icarus four-state run of the RTL, no control output unknown after reset | the ring reset never asserted |
| `scan-shift` | a pattern shifted through every chain of the final netlist, chains inverting at each SDFH | one chain with a broken link |
| `check-slvt` | SLVT at most 32% of the cells | 4 SLVT cells in 10 |
| `check-floorplan` | utilization over the L, keep-outs, macro orientation and facing, pin sides, supplies, routing layers of the technology and the flow's settings, 24 scan chains each on one clock and ending off a synchronizer's first stage | a rotated macro, an unconnected tap, 4,000 um2 of extra cells, detailed routing set to M8, the platform's top routing layer removed, a broken chain link, a ring register at the end of a core chain, a synchronizer's first stage at the end of the ring chain |
| `check-layers` | no shape on V7, M8, V8, M9 or V9 in the GDS, and shapes on every layer M1 to M7 | one M8 wire and one V7 cut |
| `check-straps` | supply straps take at most a quarter of the M6 and M7 tracks | M7 stripes widened to 3 um |
| `check-views` | every hand-off view present and not empty, each model at its own corner, SDCs that source no file, an abstract holding the L with no layer above M7 | the views without the TT model, linked by the target |
| `formal` | SBY proofs on the RTL: the walk term of the feedback funnel's pop decides nothing, and the counters wrap at 2^32 | RTL copies where the recent-miss set takes keys during the walk, and where a counter stops at 2^32 - 4 |

The design is one flat level, so there is no timing across a hierarchy to
check.
