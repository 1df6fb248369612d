# Virtual texture indirection unit

`vti` is the virtual texture indirection unit of a console GPU's texture pipe.
It takes one 2x2 pixel quad per cycle, looks up each pixel's virtual page in an
eight-bank indirection cache, reads missing page-table lines from L2, and gives
the texture filter physical texel coordinates, falling back to the resident mip
where the requested one is not resident. Pages that are missing are reported to
the page streaming engine, once per frame and, from release 1.1, only for the
page tables whose feedback is enabled. The block is one flat level on ASAP7
with the metal stack cut at M7, at 1.06 GHz (943 ps), with 21 SRAM macros.

![routed layout of release 1.1](runs/layout_final_1.1.png)

## Releases

| Release | Commit | What it is | Verdict |
|---|---|---|---|
| 1.0 | 9ed8582 (layout of 1eb2c23) | the frozen RTL through the full flow and two ECO rounds on the routed block | signed off: `signoff run signoff/vti.toml --release` gave SIGNOFF PASS, 29 checks passed, nothing open (`runs/signoff_release_1.0.txt`); later DRC draws found one V1 spacing marker outside the windows of its runs (below) |
| 1.1 | 46044e0, the commit that carries the fifth attempt's recorded run (flow and layout of 4646a03) | release 1.0's final database with the per-select feedback enable (registers 0x004 and 0x005) brought in as a functional ECO | signed off: `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS on both configurations with every own check passed, and `signoff run signoff/vti_feedback_enable.toml --release` on that build gave SIGNOFF PASS, 30 checks passed with the record within its tolerance, nothing open (`runs/signoff_release_1.1.txt`) |

Release 1.0's RTL and scripts are unchanged, and `make` still builds its
database. Release 1.1's RTL, bench and reference model change is the patch
`eco/feedback_enable.patch`, which make applies to a copy under `build/eco/`;
the ECO stage (`eco/`) is a script on release 1.0's final database, and
`signoff/vti_feedback_enable.toml` is its sign-off configuration, with the
same locked limits, a `[frozen]` table and its own goals. The stage is
described in the run record "Feedback enable ECO (release 1.1)" in `runs/`.

The project's own clean run started from a fresh clone with an empty build
folder. `make gds layout-final views` built release 1.0 (at commit 7886cb9,
whose flow is release 1.0's); it was stopped once, by a command of ours that
ended its router, and started again. At commit 2743e06, `make signoff
SIGNOFF_ARGS=--record` then built release 1.1 and ran both configurations and
every own check on both databases (`runs/signoff_clean_run_1.1.txt`). Its
release 1.0 database is identical to the one of the release 1.0 run (same
`final.def`). Two later attempts at release 1.1's open margins ran the
same command in the same clone with that run's build folder: release 1.0's
stages, and the ECO's stages up to its edits, matched by their content
stamps and were reused, and the ECO's routing and everything after it were
built again. The third ran at commit 40e3254
(`runs/signoff_held_route_1.1.txt`; set aside), the fourth at commit
2859135 (`runs/signoff_fourth_attempt_1.1.txt`; clock slew goal missed by
0.003 ps), and the fifth at commit 4646a03 (00:42 to 01:50 UTC on 27
December), which reused the fourth's rounds and built the ECO's third routing
step and everything after it (two earlier starts of it were stopped by hand;
the run record "Feedback enable ECO (release 1.1)" says why, and that the
rounds' databases were touched to stand as built after a comment-only change
of their script). The fifth is the recorded one: its figures are in
`runs/signoff.csv` (commit 46044e0), its summaries in
`runs/signoff_fifth_attempt_1.1.txt` and release 1.1's own checks in
`runs/stack_checks_release_1.1.txt`. Release 1.0's sign-off gave SIGNOFF
PASS with the same figures in each of these runs. Figures of release 1.0
below come from release 1.0's recorded run (layout of 1eb2c23), those of
release 1.1 from the fifth attempt's run. Timing, power and static drop of the paths and supplies that
touch the macros rest on their typical-only views, so they are estimates.

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Hit throughput (`lookups_per_kcycle`) | at least 4000 | 4000 (4.24 G lookups/s), test=workload | 4000, test=workload |
| Hit latency (`hit_latency_cycles`) | at most 11 | 11 (8 + 3 for a four-way collision), test=latency | 11 |
| Setup slack, every mode and corner | at least 0 | +12.8 ps (func, SS; `u_cq.u_server.issue` to `u_fill.stage2_direct_any[1]`) | +11.6 ps (`u_core_reset_sync.rst` to a payload gate's enable, a release 1.0 path) |
| Hold slack, every mode and corner | at least 0 | +4.4 ps (FF, both modes), +12.9 ps at TT, +20.8 ps at SS | +5.32 ps (FF, same path), +13.2 ps at TT, +20.8 ps at SS |
| Clock pin slew at TT | at most 60 ps | 57.281 ps (`u_cq.g_slot[9].entry_high[59]`), none of 23,218 register clock pins over | 54.587 ps (`u_cq.g_slot[6].entry_high[55]`; the former worst pin 52.693 ps), none of 23,234 over |
| Port register skew | 47.2 ps from the mean | 29.6 ps at SS, 23.8 ps at TT, 22.7 ps at FF (none of 964 over) | 29.8 ps at SS, 22.5 ps at TT, 21.5 ps at FF |
| Signal slew and capacitance | Liberty's 320 ps and 23.04 fF | 307.8 ps at FF and 302.1 ps at SS, 11.0 fF | 302.1 ps at SS, 14.3 fF (a new cell); no pin over |
| Static IR drop | at most 3% per rail | 1.39% VDD, 1.11% VSS | 1.39% VDD, 1.11% VSS |
| Router markers, DRC, LVS | none beyond a stock block's | none, clean, clean | none, clean, clean; DRC on further draws of windows, see below |
| Outline (`die_area_um2`) | 54,980 to 54,990 um2 | 54,986 um2 (244.188 x 225.180 um) | 54,986 um2, every pin and release 1.0 cell in place |
| Shapes on M8, M9 and their vias | none | none (`check-layers`) | none (`check-layers`) |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 12.1% (`check-straps`) | 14.3% and 12.1% |
| Scan chains | 24, each on one clock, every scan flop in one | 23 on core_clk and 1 on ring_clk, 23,218 flops (`check-floorplan`, `scan-shift`) | the same chains with 16 flops more, 23,234 flops |
| Signal routing layers | M2 to M7 | M2 to M7 | M2 to M7 |
| SLVT share of cells | at most 32% | 5.26% (`check-slvt`) | 5.35% |
| Utilization over the L | 52% at the start | 52.0% placed, 57.3% after the tree, repair and ECO | 57.4% |
| Cells | about 50,000 (estimate) | 87,914 at synthesis (80,625 buffers and ties aside, against sign-off's ceiling of 150,000) | 88,284 at synthesis (80,937) |
| `MQ_ENTRIES` | 16 to 28, nearest the cell estimate | 16 | 16 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage of RTL lines and branches | 90% each | 99.7% and 99.5% | 99.7% and 99.5% |
| Power on the workload | none set | 147.3 mW (TT) | 147.3 mW (TT) |

The ECO's own goals were set before its first run from the synthesized
patch (`eco/cones.py`: 1,740 cells to copy or create, 1,486 gates of release
1.0's netlist left without a load, about 2,865 nets touched), each at twice
the estimate. Two more, added before the clean run from release 1.0's
recorded figures, hold its thinnest margins:

| ECO figure | Goal | Release 1.1 |
|---|---|---|
| cells added | at most 3,480 | 1,757 |
| cells moved | 0 | 0 |
| cells removed | at most 2,972 | 1,369 |
| nets rerouted | at most 5,730 | 5,421 |
| worst setup, before and after | none set | +12.8 ps before, +11.6 ps after (SS, release 1.0's paths) |
| worst hold, before and after | at least +4.41 ps | +4.41 ps before, +5.32 ps after (FF, the same path) |
| clock pin slew at TT | at most 57.281 ps | 54.587 ps |

`signoff/pending` is empty. The clock slew goal took five attempts, each
on the whole ECO (run record "Feedback enable ECO (release 1.1)"): one ECO
round and two rounds with release 1.0's router script (slew 57.665 ps, hold
+4.02 ps, commit 2743e06); routing with every untouched wire of release 1.0
held as special wiring (hold met, slew 57.67 ps, 5,897 nets rerouted, and
the database failed sign-off's routing, DRC and LVS checks, commit
40e3254); that held routing with the tracks beside held clock wires
obstructed, fewer nets released, a plain router session after it that
repairs what the held session cannot judge, and the new clock gate made
ICGx4 as release 1.0's tree stage makes every gate (commit 2859135: hold
+4.477 ps met, slew 57.284 ps, 0.003 ps over); and, the flow since, a third
routing step after the two rounds (`eco/feedback_enable_clear.tcl`, commit
a7cf833) that takes the wires off the six release 1.0 signal nets running
2 um or more on the tracks directly beside the leaf of release 1.0's worst
clock pin and routes them again, held as the rounds are, with those tracks
obstructed. That leaf's capacitance at TT fell from 15.54 to 13.99 fF, and
the block's worst clock pin slew from 57.281 to 54.587 ps, now on another
leaf. The step's repair session rerouted eight clock nets at its markers,
the core clock's root and three trunk nets among them; the tree's cells are
unchanged (frozen check) and every timing check passed. Setup at SS is
+11.6 ps against release 1.0's +12.8 ps, on a release 1.0 path; it has no
goal.

DRC draws 115 of the die's 575 windows in a run. On the database of commit
2743e06 (release 1.1 until the fourth attempt), beside the clean run's own
draw, `signoff run signoff/vti_feedback_enable.toml --only drc --seed N`
ran for N = 2 to 10 on the development build, whose final database was
identical to the clean run's (same `final.def`). Over these ten runs 350
windows were drawn at least once. Seeds 2, 5, 6, 8 and 10 passed, and seeds
3, 4, 7 and 9 failed, each on the same single marker
(`runs/drc_seeds_release_1.1.txt`): a window with one marker of rule V1.S.2
(corner-to-corner spacing of two V1 cuts with M2 end-caps, 23 nm) at
(121.23, 67.33), where a V1 of the clock leaf `clknet_leaf_635_core_clk`
stands corner to corner with a V1 cut inside the layout of the kit's
`ICGx8DC_ASAP7_75t_L` cell beside it (about 21 nm apart; read from release
1.0's GDS with KLayout). The cell's LEF abstract, which the router reads,
does not show that cut, so the router could not keep its via away from it.
The shapes there are the same in release 1.0's GDS, so both releases carry
it; the recorded runs of both drew other windows and passed. It is not
fixed: it lies in release 1.0's wiring, which the ECO leaves as it is, and
other instances of that cell may have the same neighbour in windows that no
draw reached. On the fourth attempt's database (the clean run's build, in
its clone) the same nine seeds ran in lanes beside the runs
(`runs/drc_seeds_release_1.1.txt`): with the clean run's own draw, 351
windows were drawn at least once over the ten runs; the default draw and
seeds 2, 5, 6, 8 and 10 passed, and seeds 3, 4, 7 and 9 failed on the same
single V1.S.2 marker and nothing else. On the fifth attempt's database,
release 1.1's, the same nine seeds ran again after its release run, each
with its own `--out` (`runs/drc_seeds_release_1.1.txt`): 351 windows were
drawn at least once over the ten runs with the recorded run's draw; the
default draw and seeds 2, 5, 6, 8 and 10 passed, and seeds 3, 4, 7 and 9
failed on the same single V1.S.2 marker and nothing else. Seeds 2 and 3 were also drawn on the third attempt's
database, and both failed on that database's own M3, M4 and M5 markers
(seed 3 on the V1.S.2 marker as well).

The design is off the size estimate: about twice the planned 50,000 cells at
every `MQ_ENTRIES` in the allowed range (127,069 cells at synthesis with 24
entries, 87,914 with 16). `MQ_ENTRIES` is 16, the value nearest the
estimate, and neither the function is cut nor the netlist padded. The
estimate is not a limit; sign-off's size check holds the synthesised cells
to 1.5 times its setting of 100,000 and passes.

What stays open besides: the tree stage's trace of port registers leaves the
scan ports out, so release 1.0's ECO balances the chains' last flops; the
router loses the access point of one untouched pin per attempt in each ECO
round (cause not found), which costs attempts but not the result; and the
abstract has not been read by a chip-level tool.

The earlier sign-off runs of release 1.0 are in `runs/signoff_first_pass.txt`,
`runs/signoff_second_pass.txt`, `runs/signoff_third_pass.txt`,
`runs/signoff_third_pass_eco.txt` and `runs/signoff_third_pass_eco_fix.txt`,
and the routed wires in `runs/layout_routed.png` and
`runs/layout_routed_1.1.png`.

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
| `make ci` | model tests, bench, mutants, flow through placement and chain stitching, early sign-off and floorplan check; the patched model's tests and bench of release 1.1 |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | synthesis through placed timing |
| `make signoff` | release 1.0 to the GDS, then release 1.1 by the ECO stage, the own checks below on both databases, the hand-off views of both, and `signoff run` of both configurations in both modes |
| `make eco-src`, `eco-synth`, `eco-patch` | the patched copy, its synthesis with release 1.0's settings, and the cells, nets and pins of the patch |
| `make eco-edit`, `eco-route`, `eco-fix`, `eco-clear`, `eco-fill`, `eco-final` | the ECO stage's rounds on release 1.0's final database, the third routing step beside the worst clock leaf, fill, and release 1.1's final database, GDS and pictures in `build/eco/` |
| `make eco-test`, `eco-bench`, `eco-mutants` | the patched model's tests, and the bench and mutants of the patched RTL |
| `make eco-except` | writes the frozen check's exceptions (`signoff/vti_feedback_enable_except.toml`) from the ECO stage's lists |
| `make views` | hand-off views from the final database into `build/vti/views/` (GDS, database, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of each mode), then `check-views`; see `doc/integration.rst` |
| `make model` | Murphi models of the fill protocol (outside CI) |
| `make formal` | SBY proofs on the RTL, and the same proofs on copies with faults, which must fail (outside CI) |

`build/` is not committed. Stages are redone when the content of their inputs
changes; the ECO's routing rules in `eco/eco.mk` are the exception and
compare their scripts by date (a known weakness, not changed, since changing
the rules rebuilds every ECO round). `make signoff` starts release 1.0's sign-off run beside the ECO
stage once release 1.0's final database exists, runs every own check even
when one before it fails, and fails at the end if any of them failed. The
sign-off runs write their reports to `build/signoff/vti/` and
`build/signoff/vti_feedback_enable/`.

## Own checks

The sign-off command judges function, logic, layout, decks and timing. The
project's own scripts cover what it does not measure. Each is run by
`make signoff` on release 1.0 and again on release 1.1 (`make eco-checks`,
on the patched RTL for `check-xprop` and `formal`), and each has a bad case
that it must refuse, in `tests/cases/` unless the table says otherwise.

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
