# Virtual texture indirection unit

`vti` is the virtual texture indirection unit of a console GPU's texture pipe.
It takes one 2x2 pixel quad per cycle, looks up each pixel's virtual page in an
eight-bank indirection cache, reads missing page-table lines from L2, and gives
the texture filter physical texel coordinates, falling back to the resident mip
where the requested one is not resident. Pages that are missing are reported to
the page streaming engine, once per frame and, from release 1.1, only for the
page tables whose feedback is enabled. The block is one flat level on ASAP7
with the metal stack cut at M7, at 1.06 GHz (943 ps), with 21 SRAM macros.
Releases 1.0, 1.1 and 1.2 have SIGNOFF PASS: the recorded build of release
1.2 from a fresh clone gave it on all three configurations, and its release
run too. The DRC of every window of the die by sign-off is not complete for
release 1.2: 18 of the L's 443 windows, which sign-off's draws do not reach,
are judged by an own stand-in check only, an open item of the tool (open
items).

![routed layout of release 1.1; release 1.2 gives the same picture](runs/layout_final_1.1.png)

## Targets and results

Release 1.0's figures are from its recorded run on the layout of commit
1eb2c23 (`runs/signoff_third_pass_eco_fix.txt`), and release 1.1's from the
recorded run of commit 4646a03 (`runs/signoff_fifth_attempt_1.1.txt`, figures
in `runs/signoff.csv` of commit 46044e0). Release 1.2's are from the recorded
`make signoff` in a fresh clone at commit 58b76c7
(`runs/signoff_record_1.2.txt`, figures in `runs/signoff.csv` of 40c3de9),
which gave the same figures as its development build's run. Timing, power and static drop of the
paths and supplies that touch the macros rest on the macros' typical-only
views, so they are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| Hit throughput (`lookups_per_kcycle`) | at least 4000 | 4000 (4.24 G lookups/s), test=workload | 4000, test=workload | 4000, test=workload |
| Hit latency (`hit_latency_cycles`) | at most 11 | 11 (8 + 3 for a four-way collision), test=latency | 11 | 11 |
| Setup slack, every mode and corner | at least 0 | +12.8 ps (func, SS, `u_cq.u_server.issue` to `u_fill.stage2_direct_any[1]`) | +11.6 ps (`u_core_reset_sync.rst` to a payload gate's enable, a release 1.0 path) | +11.6 ps, the same path |
| Hold slack, every mode and corner | at least 0 | +4.4 ps (FF, both modes), +12.9 ps at TT, +20.8 ps at SS | +5.32 ps (FF, same path), +13.2 ps at TT, +20.8 ps at SS | +5.32 ps (FF, the same path), +13.2 ps at TT, +20.8 ps at SS |
| Clock pin slew at TT | at most 60 ps | 57.281 ps (`u_cq.g_slot[9].entry_high[59]`), none of 23,218 register clock pins over | 54.587 ps (`u_cq.g_slot[6].entry_high[55]`, the former worst pin 52.693 ps), none of 23,234 over | 54.583 ps, the same pin, none of 23,234 over |
| Port register skew | 47.2 ps from the mean | 29.6 ps at SS, 23.8 ps at TT, 22.7 ps at FF (none of 964 over) | 29.8 ps at SS, 22.5 ps at TT, 21.5 ps at FF | 28.8 ps at SS, 22.5 ps at TT, 21.5 ps at FF |
| Signal slew and capacitance | Liberty's 320 ps and 23.04 fF | 307.8 ps at FF and 302.1 ps at SS, 11.0 fF | 302.1 ps at SS, 14.3 fF (a new cell), no pin over | as release 1.1 |
| Static IR drop | at most 3% per rail | 1.39% VDD, 1.11% VSS | 1.39% VDD, 1.11% VSS | 1.39% VDD, 1.11% VSS |
| Router markers, DRC, LVS | none beyond a stock block's | none, clean, clean | none, clean, clean (see the open items for DRC) | none, clean in the run and in 105 further draws, 425 of the L's 443 windows drawn (see the open items), clean |
| Outline (`die_area_um2`) | 54,980 to 54,990 um2 | 54,986 um2 (244.188 x 225.180 um) | 54,986 um2, every pin and release 1.0 cell in place | 54,986 um2, every pin and cell in place |
| Shapes on M8, M9 and their vias | none | none (`check-layers`) | none (`check-layers`) | none (`check-layers`) |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 12.1% (`check-straps`) | 14.3% and 12.1% | 14.3% and 12.1% |
| Scan chains | 24, each on one clock, every scan flop in one | 23 on core_clk and 1 on ring_clk, 23,218 flops (`check-floorplan`, `scan-shift`) | the same chains with 16 flops more, 23,234 flops | release 1.1's chains |
| Signal routing layers | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| SLVT share of cells | at most 32% | 5.26% (`check-slvt`) | 5.35% | 5.35% |
| Utilization over the L | 52% at the start | 52.0% placed, 57.3% after the tree, repair and ECO | 57.4% | 57.4% |
| Cells | about 50,000 (estimate) | 87,914 at synthesis (80,625 without buffers and ties, against sign-off's ceiling of 150,000) | 88,284 at synthesis (80,937) | 88,284 at synthesis (release 1.1's netlist) |
| `MQ_ENTRIES` | 16 to 28, nearest the cell estimate | 16 | 16 | 16 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage of RTL lines and branches | 90% each | 99.7% and 99.5% | 99.7% and 99.5% | 99.7% and 99.5% |
| Power on the workload | none set | 147.3 mW (TT) | 147.3 mW (TT) | 147.3 mW (TT) |

Release 1.1's ECO met the goals that were set before its first run: 1,757
cells added (at most 3,480), 1,369 removed (at most 2,972), none moved,
5,421 nets rerouted (at most 5,730), hold +5.32 ps at FF (at least
+4.41 ps) and clock pin slew 54.587 ps at TT (at most 57.281 ps) (run
record Feedback enable ECO (release 1.1)).

Release 1.2's goals were set before its first run: no cell changes, at most
twice the nets that the query lists (one), and release 1.0's thinnest
margins as in release 1.1.

| ECO figure | Goal | Release 1.2 |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | at most 2 | 1 (`clknet_leaf_635_core_clk`) |
| worst setup, before and after | none set | +11.6 ps before and after (SS, the same path) |
| worst hold, before and after | at least +4.41 ps | +5.32 ps before and after (FF, the same path) |
| clock pin slew at TT, before and after | at most 57.281 ps | 54.587 ps before, 54.583 ps after (the same pin) |

## Releases

| Release | Commit | Content | Verdict |
|---|---|---|---|
| 1.0 | 9ed8582 (layout of 1eb2c23) | the frozen RTL through the full flow and two ECO rounds on the routed block | SIGNOFF PASS from `signoff run signoff/vti.toml --release`, 29 checks, nothing open (`runs/signoff_release_1.0.txt`) |
| 1.1 | 46044e0 (flow and layout of 4646a03) | release 1.0's final database with the per-select feedback enable (registers 0x004 and 0x005) as a functional ECO | SIGNOFF PASS from `make signoff SIGNOFF_ARGS=--record` on both configurations, every own check passed, then from `signoff run signoff/vti_feedback_enable.toml --release`, 30 checks, nothing open (`runs/signoff_release_1.1.txt`) |
| 1.2 | 40c3de9 (flow and layout of 58b76c7) | release 1.1's final database with one clock leaf rerouted clear of a clock gate's V1 cut, as a metal-only ECO | SIGNOFF PASS from `make signoff SIGNOFF_ARGS=--record` in a fresh clone on all three configurations, every own check passed (`runs/signoff_record_1.2.txt`; the stand-in DRC check, added after that commit, in a run of its own, `runs/drc_rest_release_1.2.txt`), then from `signoff run signoff/vti_hidden_cut.toml --release` on that build, 30 checks (`runs/signoff_release_1.2.txt`, commit e2aa6de); the windows that the DRC draws do not reach are judged by the own stand-in check only (open items) |

The RTL is frozen at commit aa7934c, and the outline at 244.188 x 225.180 um
(interface specification, section Outline and RTL freeze). Release 1.0's RTL
and scripts are unchanged, and `make` still builds its database. Release
1.1's change to the RTL, bench and reference model is the patch
`eco/feedback_enable.patch`, which make applies to a copy under `build/eco/`.
The ECO stage in `eco/` is a script on release 1.0's final database, and
`signoff/vti_feedback_enable.toml` is its sign-off configuration, with the
same locked limits, a `[frozen]` table and its own goals. The run record
Feedback enable ECO (release 1.1) gives the stage, the five attempts that met
its goals and the further DRC draws. Release 1.2 is a metal-only ECO on
release 1.1's final database (`eco/hidden_cut*.tcl`, `eco/hidden_cut.mk`)
with its own configuration `signoff/vti_hidden_cut.toml`, whose `[frozen]`
table keeps everything but the wiring and has no exception. The run record
Hidden cut ECO (release 1.2) gives the survey, the query, the stage and its
draws, and the table of every run is in Runs.

## Open items

`signoff/pending` has one row, an item of the tool. These weaknesses remain:

* `drc_windows_release_1.2` (tool). Sign-off's DRC draws windows by their
  content. Over the 72 draws named from their window GDS, windows with no
  logic cell came up 0.021 times a draw against 0.368 for those with 200 to
  399 logic cells (`scripts/drc_window_rates.py`). So 106 runs on release
  1.2's layout (the development build's full run, its default draw again
  and seeds 2 to 105, all clean) reached 425 of the 443 windows of the L,
  and the 18 others, none with a logic cell (under the macros and along the
  edges), would take some 170 more draws at that rate (more if theirs is
  lower), about 170 core-hours. The own check `make hidden-cut-drc-rest`
  runs the flow's KLayout deck on those windows
  and finds no marker of a rule that sign-off judges; it stands in for them.
  The recorded build's GDS has the same records as the development build's
  on which the draws ran, dates aside (`runs/drc_seeds_release_1.2.txt`,
  run record Hidden cut ECO (release 1.2)).

* Releases 1.0 and 1.1 carry one DRC marker that their recorded runs did not
  draw, V1.S.2 at (121.23, 67.33). A router via of the clock leaf
  `clknet_leaf_635_core_clk` stands 20.6 nm corner to corner from a V1 cut
  of an ICGx8DC clock gate's CLK pin, where the deck asks for 23 nm, because
  the technology LEF gives the router an 18 nm cut spacing only. Release 1.2
  reroutes that leaf (run record Hidden cut ECO (release 1.2)).
* The design is about twice the planned 50,000 cells at every `MQ_ENTRIES` in
  the allowed range (127,069 cells at synthesis with 24 entries, 87,914 with
  16). `MQ_ENTRIES` is 16, the value nearest the estimate, and the function is
  not cut and the netlist not padded. The estimate is not a limit, and sign-off's
  size check (synthesized cells at most 1.5 times its setting of 100,000)
  passes.
* The tree stage's trace of port registers leaves the scan ports out, so
  release 1.0's ECO balances the chains' last flops.
* The router loses the access point of one untouched pin per attempt in each
  ECO round (cause not found), which costs attempts but not the result.
* The abstract has not been read by a chip-level tool.
* The worst setup path at SS (+11.6 ps in releases 1.1 and 1.2) runs from
  the core reset synchronizer `u_core_reset_sync.rst` to a payload clock
  gate's enable, a release 1.0 path. Nothing is needed at 1.06 GHz, but it is
  the first path to work on for a faster speed grade.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `vti` |
| `tb/` | self-checking testbench and the behavioural macro models |
| `model/` | reference model of the function (Python) |
| `models/` | Murphi models of the fill protocol |
| `flow/` | ORFS synthesis configuration, constraints and the OpenROAD stages |
| `eco/` | release 1.1's patch, cone extraction and ECO scripts, and release 1.2's metal-only ECO |
| `scripts/` | reduced-stack platform and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface specification, integration notes, physical design notes, models, testbench, design review |
| `formal/` | SBY proofs of two rules that the bench cannot reach |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/` | pytest of the reference model, and test inputs in `tests/cases/` |

## Building and testing

The tools are those installed on the build machine: ORFS with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and `signoff`. The machine's
`signoff` command is the sign-off tool that the project needs, and the
project does not contain it. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model tests, bench, mutants, flow through placement and chain stitching, early sign-off and floorplan check, and the patched model's tests and bench of release 1.1 |
| `make bench` | `signoff run --only lock,design,bench` |
| `make flow-place` | synthesis through placed timing |
| `make signoff` | release 1.0 to the GDS, release 1.1 by the ECO stage, release 1.2 by the metal-only ECO, the own checks and hand-off views of all three, and `signoff run` of the three configurations in both modes |
| `make eco-src` to `eco-final` | release 1.1's ECO stage step by step, from the patched copy to its final database, GDS and pictures in `build/eco/` (physical design notes, section Functional ECO of release 1.1) |
| `make eco-test`, `eco-bench`, `eco-mutants`, `eco-except` | the patched model's tests, the bench and mutants of the patched RTL, and the frozen check's exceptions (`signoff/vti_feedback_enable_except.toml`) |
| `make hidden-cut-survey` to `hidden-cut-final` | release 1.2's stage step by step in `build/hidden_cut/`, from the survey of the cell abstracts to its final database, GDS and pictures (physical design notes, section Metal-only ECO of release 1.2) |
| `make hidden-cut-checks`, `hidden-cut-drc-rest` | release 1.2's own checks, and the stand-in DRC on the windows that sign-off's draws do not reach (own checks below) |
| `make views` | hand-off views in `build/vti/views/` (GDS, database, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of each mode), then `check-views` |
| `make model` | Murphi models of the fill protocol (outside CI) |
| `make formal` | SBY proofs on the RTL, and on copies with faults, which must fail (outside CI) |

`build/` is not committed, and every stage is redone when the content of its
inputs changes. `make signoff` starts each release's sign-off run in the
background once its final database exists, while the next release is built
and the own checks run, runs every own check even when one before it fails,
and fails at the end if any of them failed. The reports go to
`build/signoff/vti/`, `build/signoff/vti_feedback_enable/` and
`build/signoff/vti_hidden_cut/`.
The integration notes describe the views.

## Own checks

The sign-off command judges function, logic, layout, decks and timing, and
the project's own scripts cover what it does not measure.
`make signoff` runs each on release 1.0, again on release 1.1
(`make eco-checks`, on the patched RTL for `check-xprop` and `formal`), and
on release 1.2's database (`make hidden-cut-checks`, whose RTL is release
1.1's). Each
has a bad case that it must refuse, in `tests/cases/` unless the table says
otherwise.

| Target | Judges | Bad case |
|---|---|---|
| `check-xprop` | Icarus four-state run of the RTL, no control output unknown after reset | the ring reset never asserted |
| `scan-shift` | a pattern shifted through every chain of the final netlist, chains inverting at each SDFH | one chain with a broken link |
| `check-slvt` | SLVT at most 32% of the cells | 4 SLVT cells in 10 |
| `check-floorplan` | utilization over the L, keep-outs, macro orientation and facing, pin sides, supplies, routing layers of the technology and the flow's settings, 24 scan chains each on one clock and ending off a synchronizer's first stage | a rotated macro, an unconnected tap, 4,000 um2 of extra cells, detailed routing set to M8, the platform's top routing layer removed, a broken chain link, a ring register at the end of a core chain, a synchronizer's first stage at the end of the ring chain |
| `check-layers` | no shape on V7, M8, V8, M9 or V9 in the GDS, and shapes on every layer M1 to M7 | one M8 wire and one V7 cut |
| `check-straps` | supply straps take at most a quarter of the M6 and M7 tracks | M7 stripes widened to 3 um |
| `check-views` | every hand-off view present and not empty, each model at its own corner, SDCs that source no file, an abstract holding the L with no layer above M7 | the views without the TT model, linked by the target |
| `formal` | SBY proofs that the walk term of the feedback funnel's pop decides nothing and that the counters wrap at 2^32 | RTL copies where the recent-miss set takes keys during the walk, and where a counter stops at 2^32 - 4 |
| `hidden-cut` (its last step) | no router shape of release 1.2 within the deck's spacing of a cell cut or of cell layout that the abstracts leave out (`eco/hidden_cut_query.tcl`) | release 1.1's final database (`hidden-cut-clear-fails`) |
| `hidden-cut-drc-rest` | stands in for sign-off's DRC on the 18 windows of release 1.2 that its draws do not reach (see the open items): the flow's KLayout deck on each window of `eco/hidden_cut_drc_rest.txt`, no marker of a rule that sign-off judges (`scripts/drc_rest.py`) | release 1.1's window with the V1.S.2 marker (`hidden-cut-drc-rest-fails`) |

The design is one flat level, so there is no timing across a hierarchy to
check.
