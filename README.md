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
run too. A chip-level trial merged with the block's GDS showed that the GDS
of those releases draws only part of each signal pin as metal, so a chip
wire that ends on the rest is open. Release 1.3 draws every signal pin as
metal of its net and changes nothing else; it has SIGNOFF PASS too and is
the release to hand off. Sign-off's DRC draws have reached every one of the
L's 443 windows on release 1.2, all clean, and release 1.3's own draws its
19 changed windows (open items).

![routed layout of release 1.1; releases 1.2 and 1.3 give the same picture](runs/layout_final_1.1.png)

## Targets and results

Figures come from the recorded runs: release 1.0 of commit 1eb2c23
(`runs/signoff_third_pass_eco_fix.txt`), release 1.1 of 4646a03
(`runs/signoff_fifth_attempt_1.1.txt`), release 1.2 from `make signoff` in a
fresh clone at 58b76c7 (`runs/signoff_record_1.2.txt`), release 1.3 from
`make pin-metal-signoff` in that clone at 459b122
(`runs/signoff_record_1.3.txt`); each release's
figures are in `runs/signoff.csv` of its release commit. Paths and supplies
that touch the macros rest on their typical-only views, so those figures
are estimates.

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
| Router markers, DRC, LVS | none beyond a stock block's | none, clean, clean | none, clean, clean (see the open items for DRC) | none, clean in the run and in 174 further draws, every one of the L's 443 windows drawn, clean |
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

Release 1.1's ECO met its goals, set before its first run: 1,757 cells
added (at most 3,480), 1,369 removed (at most 2,972), none moved, 5,421 nets
rerouted (at most 5,730), hold +5.32 ps at FF (at least +4.41 ps), clock pin
slew 54.587 ps at TT (at most 57.281 ps) (run record Feedback enable ECO
(release 1.1)). Release 1.2's ECO met its goals, set before its first run:
no cell added, removed, moved or resized, 1 net rerouted
(`clknet_leaf_635_core_clk`, at most 2), hold +5.32 ps at FF and setup
+11.6 ps at SS before and after on the same paths, clock pin slew 54.587 ps
before and 54.583 ps after (at most 57.281 ps) (`runs/signoff_record_1.2.txt`,
run record Hidden cut ECO (release 1.2)).

Release 1.3 reads as release 1.2 in every row of the targets table: its
sign-off run's slack, clock, electrical, power and IR drop items are
release 1.2's item for item, and routing, DRC and LVS pass (run record Pin
metal (release 1.3)). Its goals, set before its first run, and its figures
(`runs/signoff_record_1.3.txt`):

| Stage figure | Goal | Release 1.3 |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| nets rerouted | at most 939 | 939, each by its port's patch alone |
| worst hold | at least +4.41 ps | +5.32 ps (FF, release 1.2's path) |
| clock pin slew at TT | at most 57.281 ps | 54.583 ps (release 1.2's pin) |
| signal pins drawn as metal in full (`pin-metal-drawn`) | all but the 4 unread inputs | 939 of 939 |
| merged chip-level trial (`pin-metal-abstract-drc`) | no open pin, no judged marker | 939 connected, 0 open, 0 judged markers in 57 windows |

## Releases

| Release | Commit | Content | Verdict |
|---|---|---|---|
| 1.0 | 9ed8582 (layout of 1eb2c23) | the frozen RTL through the full flow and two ECO rounds on the routed block | SIGNOFF PASS, `--release`, 29 checks, nothing open (`runs/signoff_release_1.0.txt`) |
| 1.1 | 46044e0 (flow and layout of 4646a03) | release 1.0's database with the per-select feedback enable (registers 0x004 and 0x005) as a functional ECO | SIGNOFF PASS on both configurations with every own check (`--record`), then `--release`, 30 checks, nothing open (`runs/signoff_release_1.1.txt`) |
| 1.2 | 40c3de9 (flow and layout of 58b76c7) | release 1.1's database with one clock leaf rerouted clear of a clock gate's V1 cut, as a metal-only ECO | SIGNOFF PASS on all three configurations with every own check, from a fresh clone (`--record`, `runs/signoff_record_1.2.txt`), then `--release`, 30 checks (`runs/signoff_release_1.2.txt`, commit e2aa6de); every window drawn by DRC, all clean (`runs/drc_seeds_release_1.2.txt`); its GDS draws the signal pins partly, so it is not the release to hand off (open items) |
| 1.3 | 5d29a5b (stage of 459b122) | release 1.2's database with each signal port's rectangle drawn as metal of its net, as a metal-only stage | SIGNOFF PASS from `make pin-metal-signoff` on the recorded build with every own check (`--record`, `runs/signoff_record_1.3.txt`), then `--release`, 30 checks (`runs/signoff_release_1.3.txt`, commit b52cdf7); its 19 changed windows drawn by its own DRC draws, the others hold release 1.2's shapes; the release to hand off |

The RTL is frozen at commit aa7934c and the outline at 244.188 x 225.180 um
(interface specification, section Outline and RTL freeze). Release 1.0's RTL
and scripts are unchanged, and `make` still builds each release. Release 1.1
is the patch `eco/feedback_enable.patch` and an ECO stage in `eco/` on
release 1.0's final database, signed off by `signoff/vti_feedback_enable.toml`.
Release 1.2 is a metal-only ECO on release 1.1's final database
(`eco/hidden_cut*`), signed off by `signoff/vti_hidden_cut.toml`, whose
`[frozen]` table keeps everything but the wiring with no exception.
Release 1.3 is a metal-only stage on release 1.2's final database
(`eco/pin_metal*`), signed off by `signoff/vti_pin_metal.toml` with the same
`[frozen]` table against release 1.2. The run records Feedback enable ECO
(release 1.1), Hidden cut ECO (release 1.2) and Pin metal (release 1.3)
give the stages, their attempts and their draws; the table of every run is
in Runs.

## Open items

`signoff/pending` has one row, `abstract_pin_metal_release_1.2`. The GDS of
releases 1.0 to 1.2 draws each signal port's 84 nm rectangle on the pin
purpose only, and the block's wire covers only its inner 18 to 68 nm, while
the abstract gives the whole rectangle. In a chip-level trial merged with
release 1.2's GDS (`make hidden-cut-abstract-drc`, a listed miss of `make
signoff`), the chip's wires of 542 of the 943 signal pins end where no
metal is drawn: those pins are open, and the deck flags 221 of them
(M5.S.2, 442 markers). Release 1.3 draws the rectangles, and the same trial
passes on it; a chip wire to release 1.2 must reach the drawn part of each
pin (integration notes, section Release 1.2).

DRC over the whole die is closed. Sign-off draws a fifth of the windows a
run, by content, and windows with no logic cell come up 0.023 times a draw
(`scripts/drc_window_rates.py`), so 169 runs on release 1.2 left 6. Seeds
300 to 458 were screened by running each only until its window files were
written, and the six seeds that drew those windows ran in full: 175 runs,
all clean, draw all 443 windows of the L. Release 1.3's own draws reached
its 19 changed windows (`make pin-metal-windows`), all clean, and its other
windows hold release 1.2's shapes (`runs/drc_seeds_release_1.2.txt`,
`runs/drc_seeds_release_1.3.txt`, run records Hidden cut ECO (release 1.2)
and Pin metal (release 1.3), sections DRC draws).

Weaknesses that remain:

* Releases 1.0 and 1.1 carry a V1.S.2 marker at (121.23, 67.33) that their
  recorded draws missed: a router via of `clknet_leaf_635_core_clk` 20.6 nm
  corner to corner from a V1 cut of an ICGx8DC clock gate's CLK pin, where
  the deck asks for 23 nm, since the technology LEF gives the router 18 nm.
  Release 1.2 reroutes that leaf.
* The design is about twice the planned 50,000 cells at every `MQ_ENTRIES`
  in the allowed range (127,069 cells at synthesis with 24 entries, 87,914
  with 16). `MQ_ENTRIES` is 16, nearest the estimate; the function is not
  cut and the netlist not padded. Sign-off's size check passes.
* The tree stage's trace of port registers leaves the scan ports out, so
  release 1.0's ECO balances the chains' last flops.
* The router loses the access point of one untouched pin per attempt in each
  ECO round (cause not found); it costs attempts, not the result.
* The flow's abstract, which releases 1.0 and 1.1 hand off, opens each pin
  by the minimum spacing only, and OpenROAD's detailed router finds no
  access point on it (`DRT-0073`). The hand-off abstracts of releases 1.2
  and 1.3 open the pins to the 72 nm wide-metal spacing, and a chip-level
  trial routes all 943 signal pins with them with no router marker (run
  records Chip-level read of the abstract and Pin metal (release 1.3)).
  Chip-level timing, a chip grid's IR drop and DRC or LVS of the whole
  merged layout were not run.
* The worst setup path at SS (+11.6 ps), from the core reset synchronizer
  `u_core_reset_sync.rst` to a payload clock gate's enable, is release 1.0's;
  it is the first path to work on for a faster speed grade.

## Building and signing off

The tools are those installed on the build machine: ORFS with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and `signoff`. The machine's
`signoff` command is the sign-off tool that the project needs; the project
does not contain it. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | model tests, bench, mutants, flow through placement and chain stitching, early sign-off, floorplan check, and release 1.1's patched model tests and bench |
| `make bench` | `signoff run --only lock,design,bench` |
| `make signoff` | all four releases from the RTL to the GDS, their own checks and hand-off views, and `signoff run` of the four configurations; fails at the end if any own check failed (release 1.2's merged chip-level trial is a listed miss) |
| `make eco-src` to `eco-final` | release 1.1's ECO stage step by step in `build/eco/` (physical design notes, section Functional ECO of release 1.1) |
| `make hidden-cut-survey` to `hidden-cut-final` | release 1.2's stage step by step in `build/hidden_cut/` (physical design notes, section Metal-only ECO of release 1.2) |
| `make views` | release 1.0's views in `build/vti/views/` (GDS, database, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of each mode) |
| `make pin-metal`, `pin-metal-final` | release 1.3's stage and its final database, GDS and pictures in `build/pin_metal/` (physical design notes, section Pin metal of release 1.3) |
| `make pin-metal-signoff` | release 1.3 alone, on built earlier releases: its stage, `signoff run signoff/vti_pin_metal.toml` and its own checks |
| `make hidden-cut-handoff`, `pin-metal-handoff` | release 1.2's and release 1.3's hand-off sets in `build/hidden_cut/handoff/` and `build/pin_metal/handoff/`: their views, with the abstract opened for a chip-level router |
| `make model`, `make formal` | Murphi models of the fill protocol, and SBY proofs with their faulted copies (outside CI) |

`build/` is not committed, and each stage is redone when the content of its
inputs changes. Sign-off reports go to `build/signoff/vti/`,
`build/signoff/vti_feedback_enable/`, `build/signoff/vti_hidden_cut/` and
`build/signoff/vti_pin_metal/`.
The own checks, which cover what sign-off does not measure, each with a bad
case it must refuse, are described in Own checks; the integration notes
describe the views.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `models/` | RTL (top `vti`), self-checking testbench with macro models, reference model (Python), Murphi models |
| `flow/`, `eco/`, `scripts/` | ORFS configuration, constraints and stages; ECO stages of releases 1.1 to 1.3; reduced-stack platform and own checks |
| `signoff/`, `doc/`, `runs/` | sign-off configurations, locked limits, open items; plan, interface specification, integration, physical design, checks, models, testbench, design review; run table, records, excerpts, pictures |
| `formal/`, `tests/` | SBY proofs; pytest of the model and the own checks' bad cases |
