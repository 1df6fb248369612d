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

The design is not signed off. The third full pass took the frozen RTL through
the reworked tree stage to a routed GDS on M2 to M7 on the fixed outline, and
the whole sign-off run in both modes (func and shift) at SS, TT and FF ended
in SIGNOFF FAIL (`make signoff SIGNOFF_ARGS=--record`, layout of commit
69ac8e3, final views from the routed database). Hold slack, signal slew,
routing, DRC, LVS and static drop pass. Setup slack (-19.0 ps at two
endpoints), port register skew at SS and clock pin slew at three registers do
not, and each stands in `signoff/pending` with its figure and cause. The ECO
stage that repairs these on the routed database has not yet finished on this
block as a whole: its router finished only at a fifth attempt, two of them
started by hand, and a sign-off run on its database (`FINAL_INPUT=eco`,
`runs/signoff_third_pass_eco.txt`) passed setup, port register skew and clock
pin slew but missed hold by 12.8 ps and signal slew at 5 pins (see
`runs/eco_stage.rst`). The default `FINAL_INPUT` is therefore still the
routed database. The table gives each figure with its run; the runs are
described in `runs/runs.rst`. Timing of paths that touch the macros rests on
their typical-only view, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput (`lookups_per_kcycle`) | at least 4000 | 4000 (4.24 G lookups/s) | third pass `make signoff`, test=workload |
| Hit latency (`hit_latency_cycles`) | at most 11 | 11 (8 + 3 for a four-way collision) | third pass `make signoff`, test=latency |
| Setup slack, every mode and corner | at least 0 | -19.0 ps (func, SS; 2 endpoints) | third pass `make signoff` |
| Hold slack, every mode and corner | at least 0 | +0.9 ps (FF, both modes), +21.0 ps at SS | third pass `make signoff` |
| Clock pin slew at TT | at most 60 ps | 86.4 ps at 3 of 23,218 registers | third pass `make signoff` |
| Port register skew | 47.2 ps from the mean | 62.1 ps at SS (6 of 964 registers), 46.9 ps at TT, 38.7 ps at FF | third pass `make signoff` |
| Signal slew | Liberty's 320 ps | 315.3 ps at FF, no pin over | third pass `make signoff` |
| Static IR drop | at most 3% per rail | 1.39% VDD, 1.11% VSS | third pass `make signoff` |
| Router markers, DRC, LVS | none beyond a stock block's | none, clean, clean | third pass `make signoff` |
| Outline (`die_area_um2`) | 54,980 to 54,990 um2 | 54,986 um2 (244.188 x 225.180 um) | third pass `make signoff` |
| Shapes on M8, M9 and their vias | none | none | third pass `make signoff`, `check-layers` |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 12.1% | third pass `make signoff`, `check-straps` |
| Scan chains | 24, each on one clock, every scan flop in one | 23 on core_clk and 1 on ring_clk, 23,218 flops | third pass `make signoff`, `check-floorplan`, `scan-shift` |
| Signal routing layers | M2 to M7 | M2 to M7 | `check-floorplan` |
| SLVT share of cells | at most 32% | 5.25% | third pass `make signoff`, `check-slvt` |
| Utilization over the L | 52% at the start | 52.0% placed | `make flow-place` |
| Cells | about 50,000 (estimate) | 87,914 at synthesis | third pass `make signoff` |
| `MQ_ENTRIES` | 16 to 28, nearest the cell estimate | 16 | ORFS synthesis at 24 and 16 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | third pass `make signoff` |
| Coverage of RTL lines and branches | 90% each | 99.7% and 99.5% | third pass `make signoff` |
| Power on the workload | none set | 147.0 mW | third pass `make signoff` |

The design is about twice the planned 50,000 cells at every `MQ_ENTRIES` in
the allowed range (127,069 cells at synthesis with 24 entries), so
`MQ_ENTRIES` is 16 and the planned size is corrected rather than the function
cut.

No release has been made, since items of `signoff/pending` are open, and
`signoff run signoff/vti.toml --release` has not been run.

The sign-off run's summary is in `runs/signoff_second_pass.txt`, its figures
in `runs/signoff.csv`, and the own stack checks of the same run in
`runs/stack_checks_second_pass.txt`. Every own check passed in that
`make signoff`, and each refused its bad case. The routed wires are in
`runs/layout_routed.png`. The first full pass and its eight failing checks
are in `runs/signoff_first_pass.txt`.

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
