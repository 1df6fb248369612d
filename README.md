# Virtual texture indirection unit

`vti` is the virtual texture indirection unit of a console GPU's texture pipe.
It takes one 2x2 pixel quad per cycle, looks up each pixel's virtual page in an
eight-bank indirection cache, reads missing page-table lines from L2, and gives
the texture filter physical texel coordinates, falling back to the resident mip
where the requested one is not resident. Pages that are missing are reported to
the page streaming engine, once per frame. The block is one flat level on ASAP7
with the metal stack cut at M7, at 1.06 GHz (943 ps), with 21 SRAM macros.

![placed layout](runs/layout_placed.png)

## Targets and results

The design is not signed off. It is placed, with timing met at placement, and
the clock tree, routing and full sign-off are still open. The table gives the
measured figure and the run that gave it; the runs are described in
`runs/runs.rst`. Timing figures rest on the macros' typical-only view and on
ideal clocks, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput (`lookups_per_kcycle`) | at least 4000 | 4000 | `make bench`, test=workload, commit ea79bc9 |
| Hit latency (`hit_latency_cycles`) | at most 11 | 11 (8 + 3 for a four-way collision) | `make bench`, test=latency, ea79bc9 |
| Placed worst setup slack at SS | no worse than -47 ps | +2.27 ps, TNS 0 | `make flow-place`, ea79bc9 |
| Cells | about 50,000 (estimate) | 87,935 at synthesis, 92,714 instances placed | `make flow-place`, ea79bc9 |
| `MQ_ENTRIES` | 16 to 28, nearest the cell estimate | 16 | ORFS synthesis at 24 and 16 |
| Utilization over the L | 52% at the start | 52.4% | `make flow-place`, ea79bc9 |
| SLVT share of cells | at most 32% | 4.6% | `make flow-place`, ea79bc9 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make mutants`, ea79bc9 |
| Coverage of RTL lines and branches | 90% each | 99.7% and 99.5% | `signoff run --only coverage`, ea79bc9 |
| Strap share of M6 and M7 tracks | at most 25% | 13.0% and 11.3% | floorplan check, ea79bc9 |
| Setup and hold at SS and FF, IR drop, DRC, LVS, GDS without M8 and M9 | the requirements' targets | not measured yet | |

The design is about twice the planned 50,000 cells at every `MQ_ENTRIES` in
the allowed range (127,069 cells at synthesis with 24 entries), so
`MQ_ENTRIES` is 16 and the planned size is corrected rather than the function
cut. This and every other miss stands in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit aa7934c, and the interface specification says so
in its last section. After the freeze an RTL change needs a reason from a
report, a review or a failing test. The runs of the first full pass called for
no RTL change. They found two faults in the testbench's start state, which
were fixed in the bench (commit ebf52f2).

The outline is fixed at 244.188 x 225.180 um, a bounding box of 54,986 um2
and an L of 41,240 um2. This puts the placed area of the frozen RTL, 21,444
um2 (14,939 um2 of standard cells and taps and 6,505 um2 of macros, from
`make flow-place`), at 52.0% of the L. The floorplan of the first full pass
was sized from the synthesized netlist and is 243.324 x 224.100 um, where the
same placement fills 52.4% of the L. The floorplan stage takes the fixed
outline from the next pass on.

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
| `doc/` | plan, interface specification, physical design notes, models, design review |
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
| `make ci` | model tests, bench, mutants, flow through placement, early sign-off and floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | synthesis through placed timing |
| `make signoff` | back end to the GDS, the own checks below, then `signoff run signoff/vti.toml` in both modes |
| `make model` | Murphi models of the fill protocol (outside CI) |

`build/` is not committed. Stages are redone when the content of their inputs
changes. `make signoff` runs every own check even when one before it fails,
then the whole sign-off run, and fails at the end if any of them failed. The
sign-off run writes its reports to `build/signoff/vti/`.

## Own checks

The sign-off command judges function, logic, layout, decks and timing. The
project's own scripts cover what it does not measure. Each is run by
`make signoff`, and each has a bad case in `tests/cases/` that it must refuse.

| Target | Judges | Bad case |
|---|---|---|
| `check-xprop` | Icarus four-state run of the RTL, no control output unknown after reset | the ring reset never asserted |
| `scan-shift` | a pattern shifted through every chain of the final netlist, chains inverting at each SDFH | one chain with a broken link |
| `check-slvt` | SLVT at most 32% of the cells | 4 SLVT cells in 10 |
| `check-floorplan` | utilization over the L, keep-outs, macro orientation and facing, pin sides, supplies | a rotated macro, an unconnected tap, 4,000 um2 of extra cells |
| `check-layers` | no shape on V7, M8, V8, M9 or V9 in the GDS, and shapes on every layer M1 to M7 | one M8 wire and one V7 cut |
| `check-straps` | supply straps take at most a quarter of the M6 and M7 tracks | M7 stripes widened to 3 um |

The design is one flat level, so there is no timing across a hierarchy to
check.
