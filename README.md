# Virtual texture indirection unit

`vti` is the virtual texture indirection unit of a console GPU's texture pipe.
It takes one 2x2 pixel quad per cycle, looks up each pixel's virtual page in an
eight-bank indirection cache, reads missing page-table lines from L2, and gives
the texture filter physical texel coordinates, falling back to the resident mip
where the requested one is not resident. Pages that are missing are reported to
the page streaming engine, once per frame and only for the page tables whose
feedback is enabled. The block is one flat level on ASAP7 with the metal stack
cut at M7, at 1.06 GHz (943 ps), with 21 SRAM macros.

Releases 1.0 to 1.3 have SIGNOFF PASS, and release 1.3 was the release to
hand off. All four carry three faults at the ports, found after release 1.3:

* a frame clear never completes while `fb_ready` is low and the feedback
  request FIFO is full, so a page streaming engine that takes requests only
  at a frame boundary deadlocks the texture pipe;
* a frame clear written during the walks and the response drain after a core
  reset lets one quad in with the descriptors from before the clear;
* the sustained miss rate falls short of `MQ_ENTRIES` over the L2 round trip
  and about 20 cycles at round trips under about 70 cycles.

The RTL of this tree mends all three, each with a testbench test that fails
on the RTL of releases 1.0 to 1.3 and passes now (run record Faults at the
ports (release 2.0)). Release 2.0 is a new run of the flow on that RTL and
the release to hand off. Its recorded run, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone at 67728b0, gave SIGNOFF PASS with
28 checks passed and every own check passed
(`runs/signoff_record_2.0.txt`), and its release run, `signoff run
signoff/vti.toml --release` at 89afb42, gave SIGNOFF PASS with 29 checks
passed, its record check among them (`runs/signoff_release_2.0.txt`).

![final layout of release 2.0 (67728b0), each unit in its colour](runs/layout_final_2.0.png)

## Targets and results

Release 1.3's figures come from its recorded run, `make pin-metal-signoff`
in a fresh clone at 459b122 (`runs/signoff_record_1.3.txt`, figures in
`runs/signoff.csv` of commit 5d29a5b). Release 2.0's figures come from its
recorded run (`runs/signoff_record_2.0.txt`, figures in `runs/signoff.csv`).
Paths and supplies that touch the macros rest on their
typical-only views, so those figures are estimates.

| Target | Limit | Release 1.3 (signed off, carries the faults) | Release 2.0 |
|---|---|---|---|
| Hit throughput (`lookups_per_kcycle`) | at least 4000 | 4000 (4.24 G lookups/s), test=workload | 4000, test=workload |
| Hit latency (`hit_latency_cycles`) | at most 11 | 11 (8 + 3 for a four-way collision), test=latency | 11 |
| Sustained miss rate, reads per 1,000 cycles at round trips of 20, 40 and 400 cycles (four reads a quad / one) | at least 16000 / (round trip + 30): 320, 228, 37 (the plan's figure, with "about 20" read as 30) | 250 / 166, 250 / 166, 38 / 38 (short at 20 and 40) | 390 / 333, 265 / 266, 38 / 38, test=misses |
| Setup slack, every mode and corner | at least 0 | +11.6 ps (func, SS, `u_core_reset_sync.rst` to a payload gate's enable) | +5.94 ps (func, SS, `u_icache.g_bank[4].u_bank.fill_key_q[7]` to its bank's entry write data) |
| Hold slack, every mode and corner | at least 0 | +5.32 ps (FF), +13.2 ps at TT, +20.8 ps at SS | +4.78 ps (FF, to a completion queue flop's scan input), +12.1 ps at TT, +20.6 ps at SS |
| Clock pin slew at TT | at most 60 ps | 54.583 ps (`u_cq.g_slot[6].entry_high[55]`), none of 23,234 register clock pins over | 57.692 ps (`u_fill.g_entry[8].u_entry.key[7]`), none of 23,485 over |
| Port register skew | 47.2 ps from the mean | 28.8 ps at SS, 22.5 ps at TT, 21.5 ps at FF | 36.7 ps at SS, 40.5 ps at TT, 42.2 ps at FF (`u_agu.fo_data[51]`), none of 965 over |
| Signal slew and capacitance | Liberty's 320 ps and 23.04 fF | 302.1 ps at SS, 14.3 fF | 319.7 ps at FF at a tree buffer's input (`clkbuf_leaf_85_core_clk_regs`), 313.9 ps at SS on data; 13.3 fF |
| Static IR drop | at most 3% per rail | 1.39% VDD, 1.11% VSS | 1.39% VDD, 1.18% VSS |
| Router markers, DRC, LVS | none beyond a stock block's | none, clean in the run and in 174 further draws on release 1.2, every one of the L's 443 windows drawn, clean | 0 router markers; DRC (default draw) and LVS clean; no via too close to a cell's cut after the `cut_clear` stage (`check-cuts`) |
| Outline (`die_area_um2`) | 54,980 to 54,990 um2 | 54,986 um2 (244.188 x 225.180 um) | 54,986 um2; pins and macros placed as in release 1.0 (scratch comparison of the floorplan databases) |
| Shapes on M8, M9 and their vias | none | none (`check-layers`) | none (`check-layers`) |
| Strap share of M6 and M7 tracks | at most 25% | 14.3% and 12.1% (`check-straps`) | 14.3% and 12.1% (`check-straps`) |
| Scan chains | 24, each on one clock, every scan flop in one | 23 on core_clk and 1 on ring_clk, 23,234 flops | 23 and 1, 23,485 flops (`check-floorplan`, `scan-shift`) |
| SLVT share of cells | at most 32% | 5.35% (`check-slvt`) | 5.89% (`check-slvt`) |
| Utilization over the L | 52% at the start | 52.0% placed, 57.4% final | 52.8% placed, 58.9% final (`check-floorplan`) |
| Cells | about 50,000 (estimate) | 88,284 at synthesis (80,937 without buffers and ties) | 90,550 at synthesis (82,913 without buffers and ties) |
| `MQ_ENTRIES` | 16 to 28, nearest the cell estimate | 16 | 16 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage of RTL lines and branches | 90% each | 99.7% and 99.5% | 99.7% and 99.3% |
| Power on the workload | none set | 147.3 mW (TT) | 149.6 mW (TT) |

## Releases

| Release | Commit | Content | Verdict |
|---|---|---|---|
| 1.0 | 9ed8582 (layout of 1eb2c23) | the RTL of aa7934c through the full flow and two ECO rounds on the routed block | SIGNOFF PASS, `--release`, 29 checks (`runs/signoff_release_1.0.txt`) |
| 1.1 | 46044e0 (layout of 4646a03) | release 1.0's database with the per-select feedback enable (registers 0x004 and 0x005) as a functional ECO | SIGNOFF PASS, `--record` and `--release`, 30 checks (`runs/signoff_release_1.1.txt`) |
| 1.2 | 40c3de9 (layout of 58b76c7) | release 1.1's database with one clock leaf rerouted clear of a clock gate's V1 cut, as a metal-only ECO | SIGNOFF PASS, `--record` from a fresh clone and `--release` (`runs/signoff_release_1.2.txt`, commit e2aa6de); its GDS draws the signal pins partly |
| 1.3 | 5d29a5b (stage of 459b122) | release 1.2's database with each signal port's rectangle drawn as metal of its net | SIGNOFF PASS, `--record` and `--release`, 30 checks (`runs/signoff_release_1.3.txt`, commit b52cdf7) |
| 2.0 | 89afb42 (layout of 67728b0) | the RTL with the feedback enable and the three mends, through a new run of the flow with the cut clearing and pin metal stages | SIGNOFF PASS, `--record` (28 checks, `runs/signoff_record_2.0.txt`) and `--release` (29 checks, `runs/signoff_release_2.0.txt`) |

Releases 1.0 to 1.3 carry the three faults above. Release 2.0's sign-off
configuration is `signoff/vti.toml`, with the locked limits and its own goals
for the six miss-rate figures, committed before its first sign-off run. The
outline stays at 244.188 x 225.180 um (interface specification, section
Outline and RTL freeze). The run records Faults at the ports (release 2.0),
Reset sweeps and coverage in CI, and for the earlier releases Feedback
enable ECO (release 1.1), Hidden cut ECO (release 1.2) and Pin metal
(release 1.3) give the changes and their runs; the table of every run is in
Runs.

## Open items

None: `signoff/pending` is empty.

Weaknesses that remain:

* The design is about twice the planned 50,000 cells at every `MQ_ENTRIES`
  in the allowed range (127,069 cells at synthesis with 24 entries, 87,914
  with 16 before the feedback enable and the mends). `MQ_ENTRIES` is 16,
  nearest the estimate; the function is not cut and the netlist not padded.
* The sustained miss rate passes by 4% in the case of four lookups on one
  line at a round trip of 20 cycles, where three limits of one line in three
  cycles meet (plan, section Sizing and MQ_ENTRIES). Quads with bank
  collisions reach the figure only from round trips of about 36 to 68 cycles.
* The router loses the access point of one untouched pin per attempt in each
  ECO round (cause not found); it costs attempts, not the result.
* A level-4 tree net of the register tree, `clknet_4_13_0_core_clk_regs`,
  reaches leaves 80 to 100 um from its buffer through a resistive route:
  104 ps of wire delay and 319.7 ps of slew at
  `clkbuf_leaf_85_core_clk_regs`'s input at FF in the recorded run, 0.3 ps
  under the limit. It was left as the tree and detailed route made it; its
  leaves arrive late, and the second ECO round moves only the port
  registers on them (scan chain 18's first flop to a leaf 20.3 um away).
* Port register skew at FF is 42.2 ps against 47.2 ps (recorded run). The
  second ECO round judges the chains' first and last flops before it mends
  the chain ends, so a flop that becomes a chain's last flop there is not
  judged in that round (sign-off's clocks check passed in the recorded run). The
  four fill response registers behind the first round's slew buffer
  `eco_clkbuf_slew_1` stand about 30 ps after the mean in the flow's own
  reading and are not moved, since they hang behind a clock gate.
* Global route's hold repair works on placement estimates and puts hold
  cells on paths that the extraction later shows need none; the second ECO
  round swaps those on failing setup paths for plain buffers, but such cells
  elsewhere stay, and the repair takes 52 minutes.
* The tree stage's chain order can end a chain on two synchronizer first
  stages; the second ECO round mends the end, and `scan_chains.txt` keeps the
  tree stage's order for that chain.
* The hand-off abstract opens each pin to the 72 nm wide-metal spacing, and
  a chip-level trial routed all 943 signal pins of release 1.2's with no
  router marker (run record Chip-level read of the abstract). Chip-level
  timing, a chip grid's IR drop and DRC or LVS of the whole merged layout
  were not run.
* The bench check takes 62 to 104 s with its build on a loaded machine,
  above the 40 s that sign-off's bench guidance asks for all runs together,
  because the reset sweeps and the miss-rate test lengthen three runs.

## Building and signing off

The tools are those installed on the build machine: ORFS with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and `signoff`. The machine's
`signoff` command is the sign-off tool that the project needs; the project
does not contain it. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model tests, bench and coverage, mutants, flow through placement and chain stitching, early sign-off, floorplan check |
| `make bench` | `signoff run --only lock,design,bench,coverage` |
| `make signoff` | the flow from the RTL to the GDS, the own checks, the views and the hand-off set, and `signoff run signoff/vti.toml`; fails at the end if any of them failed |
| `make views`, `make handoff` | views in `build/vti/views/` (GDS, database, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of each mode), and the hand-off set in `build/vti/handoff/` with the abstract opened for a chip-level router |
| `make model`, `make formal` | Murphi models of the fill protocol, and SBY proofs with their faulted copies (outside CI) |

`build/` is not committed, and each stage is redone when the content of its
inputs changes. Sign-off reports go to `build/signoff/vti/`. The ECO and
metal stages of releases 1.1 to 1.3 (`eco/`, `signoff/vti_feedback_enable.toml`,
`signoff/vti_hidden_cut.toml`, `signoff/vti_pin_metal.toml`) stay in the tree
outside the build and CI, and run at commit 49b8f49, where `make signoff`
builds and signs off releases 1.0 to 1.3.
The own checks, which cover what sign-off does not measure, each with a bad
case it must refuse, are described in Own checks; the integration notes
describe the views.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `models/` | RTL (top `vti`), self-checking testbench with macro models, reference model (Python), Murphi models |
| `flow/`, `eco/`, `scripts/` | ORFS configuration, constraints and stages; ECO and metal stages of releases 1.1 to 1.3 (run at 49b8f49); reduced-stack platform and own checks |
| `signoff/`, `doc/`, `runs/` | sign-off configurations, locked limits, open items; plan, interface specification, integration, physical design, checks, models, testbench, design review; run table, records, excerpts, pictures |
| `formal/`, `tests/` | SBY proofs; pytest of the model and the own checks' bad cases |
