# Buchu-CMP

Buchu-CMP is an eight-engine page compressor for a storage-offload block. It
takes 4 KB pages on a 256-bit AXI4-Stream, codes each page alone in the
LZ77+Huffman format of the Xpress Compression Algorithm ([MS-XCA], section
2.1) in one of eight identical engines, and returns the coded pages in page
order on a 256-bit AXI4-Stream, with the coded length in TUSER. A page that
would code to more than 3,584 bytes (seven 512-byte sectors) goes out raw,
from release 1.4 on; release 1.3 sends raw only pages over 4 KB. Configuration and status use
AXI4-Lite. The design is built for ASAP7 at 1.1 GHz on an approved subset of
the kit's cells: each engine (`xpress_engine`) is a hardened block with twelve
SRAM macros, and the top (`xpress_top`) places two rows of four engines about
a horizontal spine.

<img src="doc/images/xpress_engine.png" width="360" alt="Routed engine: SRAM columns west and east, narrow macros in the north band, pins on the south edge">

The picture is the routed engine, 147.744 x 129.6 um. The routed top,
658.8 x 300.78 um, is in [doc/images/xpress_top.png](doc/images/xpress_top.png)
and its global-route congestion in
[doc/images/xpress_top_congestion.png](doc/images/xpress_top_congestion.png)
(all three from the release run of commit `75aa831`: `make engine-final-picture`,
`make top-final-picture` and the congestion picture of `make top-route`,
scaled to 480 and 1,400 pixels). In the congestion picture the
engines show as full, since their abstract closes M1 to M5 and two of every
three M6 tracks to the top.

## State

**Release 1.4 is commit `543862d`: release 1.3 with the raw-limit ECO.** From
1.4 a page goes out raw when its coded size would exceed 3,584 bytes instead
of 4,096. The change was made as a functional ECO on the routed 1.3 engine,
and the 1.3 top's layout stays as it was
([doc/eco_raw_limit.rst](doc/eco_raw_limit.rst)). One run of `make signoff`
from a clean checkout of `543862d` with an empty build folder rebuilt 1.3 to
the same final DEFs, then made the ECO, and ran the sign-off command whole on
all four configurations and every check of the project's own
([runs/r17_raw_limit_eco_release.rst](runs/r17_raw_limit_eco_release.rst)).
Every figure below comes from that run unless its row names another.
After the machine was replaced, `make signoff` ran again on 2026-12-21 in the
same clone. It gave the same hand-off views, the GDS files aside (same sizes, other
hashes, not compared record by record), and the
same figures in every step that it ran. It was stopped after the 1.4 engine's
sign-off, so that the 1.4 top could run under `--release` alone (run record
r17, "Repeat on a new machine"). In that run `record` failed only because
the repeat did not run the top's `--record` run again. The first run's rows
stand in `runs/signoff.csv`.

After 1.4, commit `ab8034d` fixed the top's scan stitching guard, which
keeps a flop fed from a port off the end of a chain and had never acted at
the top (run record [r18](runs/r18_top_scan_guard.rst)). The released chains
do not change. The fixed flow's placement wrote the release build's
`place.odb` byte for byte, and a clean checkout of `104c829` built the same
final top DEF with the same chains, flop by flop
(`signoff/reports/top_scan_chains.txt`). Its `make signoff` gave every figure
below again, 46 steps passed and 1 open (the 1.4 top's "tool:" rows). Commit
`104c829` also corrected statements of the documents at the ports,
registers and cycle budget. The layouts and hand-off views are those of
1.4, so no new release was made.
Releases and what each closed are listed in
[runs/releases.rst](runs/releases.rst); release 1.3 is commit `75aa831`.

| Configuration | Design | Verdict | `--release` |
|---|---|---|---|
| `signoff/xpress_engine.toml` | 1.3 engine | SIGNOFF PASS (28 checks) | PASS (29) |
| `signoff/xpress_top.toml` | 1.3 top | SIGNOFF PASS (29 checks) | PASS (30) |
| `signoff/xpress_engine_eco.toml` | 1.4 engine, the ECO | SIGNOFF PASS (29 checks) | PASS (30) |
| `signoff/xpress_top_eco.toml` | 1.4 top, the 1.3 top with the ECO'd engine | SIGNOFF OPEN: every check passes (28) but `frozen`, which cannot run on a top whose DEF is the 1.3 file ("tool:" rows) | SIGNOFF FAIL (28 passed; `frozen` and `goals` on the tool rows; `record`, see below) |

- **Release 1.4 is not signed off at the top.** Sign-off's `frozen` check
  stops with "frozen.start is the final layout itself" when the final DEF
  equals the start byte for byte, which is what an unchanged top means. It
  and the four goals that read its figures (cells added, removed and moved,
  nets rerouted, all 0 by the ECO's targets) stand in `signoff/pending` as
  "tool:" rows, and `make eco-top-frozen`, which holds the 1.4 top's DEF equal
  to 1.3's, stands in for them. Every other check of the 1.4 top passes.
- The ECO changed 14 registers' next state, added 26 cells and removed the
  25 of the old cone, moved no 1.3 cell, and rerouted 88 nets (sign-off's
  `frozen`, against ceilings of 52, 54 and 142 derived from the cone). The
  engine's abstract is equal to 1.3's, and its reserved M6 tracks stay free
  (`make eco-abstract-check`).
- The 1.3 bullets below still hold for both releases: the top's drop, the
  engine's port budgets and the measured timing views.
- Sign-off reads the top's drop at 0.68% on VDD and 0.71% on VSS, less than
  half of the top's own drop check (`make top-ir`, 1.59% and 1.44%). The
  difference lies in the M8 and M9 mesh, which sign-off's solver reads at
  about a third of the drop that the own check and a hand estimate of the
  mesh give (1.79% on VDD); the project takes the own check's figures. Both
  are within the top's 2%.
- The engine's port budgets are derived from the top's flat paths into
  generated files that the engine's constraints read, and the top's layout
  flow reads budget views of the engine that carry them, the scan enable's
  shift maximum included. `make engine-budgets` passes, with 32.7 ps left at
  least in 1.3 and 38.1 ps in 1.4 ([doc/physical.rst](doc/physical.rst),
  "Engine port budgets"; the 1.4 figure is discussed in run record r17).
- The engine's timing views, and the hand-off views of both levels, carry arcs
  measured on each level's extracted layout, and `make views-compare` holds
  every view against its level's own timing; all 15 pass, for 1.3 and for
  1.4. The views are written before sign-off, so their manifests name the
  release commit as checked out. The tools of the flow are described in
  [tools/README.rst](tools/README.rst).

<img src="doc/images/xpress_engine.png" width="360" alt="Routed 1.3 engine"> <img src="doc/images/xpress_engine_eco.png" width="360" alt="Routed 1.4 engine after the ECO">

The routed engine of 1.3 (left, from its release run r16, whose final DEF the
1.4 run rebuilt) and of 1.4 after the ECO (right, from the 1.4 release run),
scaled to 480 pixels from `make engine-final-picture` and `make eco-gds`. The
ECO's cells lie in the code builder's area, east of the
middle; [doc/images/eco_raw_limit_cells.png](doc/images/eco_raw_limit_cells.png)
shows that area of both layouts with the 25 removed cells in blue and the 26
added ones in red (`make eco-picture`).

### Targets of release 1.3

The 1.4 release run rebuilt 1.3 to the final DEFs of its own release run
(r16), by their sha256, and gave the figures below again; the rows' runs are
those of `make signoff` on the 1.3 configurations.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine setup at SS, 0.909 ns, 5% OCV | slack >= 0 | +59.6 ps (against the port budgets of 1.2, unchanged) | engine sign-off, SIGNOFF PASS |
| Engine hold at FF | slack >= 0 | +9.4 ps | same |
| Engine static IR drop | 1% (the engine's share of 3%) | 0.77% VDD, 0.78% VSS (fed over its 2,106 and 2,154 pin shapes) | same |
| Engine DRC, LVS, router rules | none | clean (DRC on 39 of 195 windows) | same |
| Engine outline | 19,150 um2 | 19,148 um2 (147.744 x 129.6 um) | same, `goals` |
| Engine cells at synthesis (planned 24,000) | 72,000 (1.5 x 48,000) | 26,653 | same, `size` |
| Engine power at TT, workload | recorded | 67.5 mW | same, `power` |
| Engine bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass; 29 of 30 and 18 of 20 | same |
| Top setup at SS, 5% OCV | slack >= 0 (+20 ps aimed at) | +39.6 ps (`s_axis_tvalid` into the dispatch, against its 360 ps budget; 1.2: +37.2 ps) | top sign-off, SIGNOFF PASS |
| Top hold at FF | slack >= 0 (+8 ps aimed at) | +10.1 ps (`s_axis_tdata[89]` into the dispatch; 1.2: +9.0 ps) | same |
| Top port skew, clock slew | 5% of the period, 60 ps | met (worst functional port register 14.7 ps from the mean) | same, `clocks` |
| Top router violations, DRC, LVS | none | 0; DRC clean on 410 of 2,046 windows; LVS clean | same |
| Top outline | 198,160 um2 | 198,150 um2 (658.8 x 300.78 um) | same, `goals` |
| Top bench, coverage, mutants, netlist simulation | as the engine's | pass; 30 of 30 and 19 of 20; 18 of 18 | same |
| Top static IR drop | 2% (the top's share) | sign-off 0.68% VDD, 0.71% VSS (pass; 1.2: 5.21% and 6.26%, open); own check 1.59% VDD, 1.44% VSS, the figure the project takes; mesh estimate 1.79% VDD, 1.59% VSS | top sign-off; `make top-ir`; `scripts/mesh_sheet.py` |
| Drop from bump to engine rail | 3% | 2.36% VDD, 2.22% VSS (engine sign-off plus `make top-ir`) | both |
| Top power at TT, workload | recorded | 545.7 mW (eight engines at 67.5 mW) | top sign-off, `power` |
| Flat timing, top with engines, M6 coupling bounded | slack >= 0 (+20 ps setup, +8 ps hold aimed at) | setup +35.6 ps (SS), hold +11.2 ps (FF), ports included; between registers +48.0 ps and +11.2 ps; both modes pass (1.2: +30.7 ps and +11.2 ps) | `make flat-timing` |
| Scan shift | every chain | 4 engine chains, 36 top chains | `make engine-scan-shift`, `make top-scan-shift` |
| Top chain ends | no chain ends on a flop fed from a port | the released chains end on none; the guard moves both reset synchronizers' first stages off a tail where the walk would end on them (r18, `104c829`) | `make top-scan-guard` |
| Control outputs after reset, four-state | none unknown | pass (engine and top RTL, each reset alone; final engine netlist) | `make reset-fourstate` |
| Instances outside the approved list | 0 | 0 (engine), 0 (top) | `make engine-cells-report`, `make top-cells-report`; reports in `signoff/reports/instances_*.txt` |
| SLVT share of instances | under 35% | 2.7% (engine), 23.4% (top) | same |
| Engine floorplan and scan targets | as `scripts/check_floorplan.py` states | pass | `make engine-check-floorplan` |
| Channels between engines | 12 um | 6 channels, none wider than 12.0 um | `make top-check-channels` |
| Hand-off views | every view, read back | written and read back (both levels, modes `func` and `shift`, SS, TT, FF) | `make views`, `make views-readback` |
| Timing views against each level's own timing | within the tolerances of *Physical design*, "Timing views" | all 15 views pass (the flow's engine views at SS, TT and FF, and each level's `func` and `shift` views at SS, TT and FF) | `make views-compare` |
| Engine constraints against the top's flat paths | never looser | pass on every port; least margin 32.7 ps (`out_data` minimum); `scan_en` shift maximum 60.8 ps (1.2: 11.4 ps) | `make engine-budgets` |
| Page turnaround, 2,048 tokens or fewer | 9,600 cycles | 8,060 | engine bench, sign-off `goals` |
| Last token to code table | 3,072 cycles | 2,212 on the longest page of the engine bench (`bench_max_build_cycles`); 2,424 in the code builder's unit bench | engine bench, sign-off `goals`; *Specification*, "Cycle budget" |
| Sustained throughput (input page bytes per 1,000 `clk` cycles in steady state, coded pages of at most 2,048 tokens sent back to back with `m_axis_tready` held high) | 3,364 B/kcycle | 4,083 B/kcycle | top bench `+test=workload`, sign-off `goals` |
| Landing checks (CI) | all pass | 14 passed, 0 failed (commit `104c829`, the scan guard fix and the corrected documents, and again at `7e6b677`, its record commit; the commit after it changes this row only) | `.ci/run` in a fresh clone with an empty HOME |

### Targets of release 1.4

The ECO's own targets were set in [doc/eco_raw_limit.rst](doc/eco_raw_limit.rst)
before its first sign-off run. Rows without a configuration name come from
the project's own checks on the 1.4 build (`build/raw_limit`).

| Target | Limit | Measured | Configuration or check |
|---|---|---|---|
| Cells moved, added, removed; nets rerouted (engine) | 0, 52, 54, 142 | 0, 26, 25; 88 (0 resized) | `xpress_engine_eco`, `frozen`, SIGNOFF PASS |
| Ports, pins, pin order, outline, placement, clock tree of the engine | as 1.3 | unchanged; placement except the 25 swept cells, named in the configuration | same |
| Engine setup at SS, hold at FF | at least +50 ps and +8 ps | +58.7 ps, +9.3 ps (1.3: +59.6, +9.4) | same, `goals` |
| Engine static drop | 1% | 0.77% VDD, 0.78% VSS (as 1.3) | same |
| Engine DRC, LVS, router rules | none | clean; 24 of the 26 added cells lie in 2 of the 39 sampled DRC windows, the other 2 in windows of a `--seed 5` run of the deck, also clean | same; `scripts/eco_drc_windows.py` |
| Engine bench, coverage, mutants on the patched RTL | the 1.3 bars | pass; 99.1% lines, 98.5% branches; 29 of 30 and 18 of 20 | same |
| Equivalence with the patched RTL | `equiv`, `rtl` | pass | same; `make eco-equivalence` (the equivalence checker, [tools/README.rst](tools/README.rst)) also equivalent |
| Engine power at TT, workload | recorded | 67.55 mW | same |
| Top layout against 1.3 | unchanged: 0 cells added, removed, moved, 0 nets rerouted | the DEF is the 1.3 file byte for byte; sign-off's `frozen` cannot run on it (tool rows) | `make eco-top-frozen`; `xpress_top_eco`, SIGNOFF OPEN |
| Top setup at SS, hold at FF | slack >= 0 | +39.6 ps, +10.1 ps | `xpress_top_eco` |
| Top drop | 2% | sign-off 0.68% VDD, 0.71% VSS; own check 1.59%, 1.44% | `xpress_top_eco`; `make eco-top-ir` |
| Top power at TT, workload | recorded | 545.7 mW (eight engines at their ECO run's 67.55 mW) | `xpress_top_eco` |
| Engine abstract | equal to 1.3's | equal: size, 315 pins with 4,573 shapes (2,106 VDD, 2,154 VSS), 1,249 obstruction shapes; 0 M6 wire points on the 675 reserved tracks | `make eco-abstract-check` |
| Flat timing, both modes | +20 ps setup, +8 ps hold | +35.6 ps, +11.2 ps | `make eco-flat-timing` |
| Engine constraints against the top's flat paths | never looser | pass; least margin 38.1 ps (`out_data` minimum; 1.3: 32.7 ps); `scan_en` shift maximum 59.6 ps | `make eco-engine-budgets` |
| Timing views against each level's own timing | the tolerances of *Physical design* | all 15 pass | `make eco-views-compare` |
| Hand-off views | every view, read back | written and read back | `make eco-handoff`, `make eco-views-readback` |
| Scan shift | every chain | 4 engine chains, 36 top chains | `make eco-engine-scan-shift`, `make eco-top-scan-shift` |
| Control outputs after reset, four-state | none unknown | pass (patched engine and top RTL, ECO'd engine netlist) | `make eco-reset-fourstate` |
| Instances outside the approved list, SLVT share | 0, under 35% | 0, 2.7% | `make eco-engine-cells-report` |
| Page turnaround, last token to code table, throughput | 9,600 cycles, 3,072 cycles, 3,364 B/kcycle | 8,060, 2,212, 4,083 B/kcycle | `xpress_engine_eco` and `xpress_top_eco`, `goals` |
| Patched benches on the 1.3 RTL | exactly the pages of 3,585 to 4,096 coded bytes fail | match: engine pages 3, 4, 5; top pages 1, 2; unit cases 29, 54, 55, 56, 58, 59 | `make eco-bench-13` |

### Size against the plan

The plan estimated about 24,000 cells per engine and 12,000 at the top, about
204,000 in all. Synthesis gave 26,653 cells per engine, since registers are
kept for the equivalence check, and 6,056 at the top. The scan swap adds no
cell, but repair after synthesis does: port buffers, timing repair, hold
buffers and the clock tree brought each engine to 30,364 placed logic cells
and the top to 11,442. With eight engines that is about 254,000 placed cells,
25% over the plan, with fill and tap cells aside.

### Open items

- The 1.4 top is SIGNOFF OPEN on sign-off's `frozen` check and the four
  goals that read its figures ("tool:" rows in `signoff/pending`, see State);
  `make eco-top-frozen` stands in.
- `make top-scan-guard` places the flops at two points, not as the placer
  would, and names the two reset synchronizers' first stages; a new flop
  fed from a port would be moved by the guard but is not named by the
  check. It and `make top-scan-chains` need the top's layout databases, so
  they run in `make signoff`, not in CI.
- The top's scan shift check (`scripts/scan_shift.py`) failed once in the
  repeat of the release run. The compiler stopped with a bus error on a
  precompiled header that the parallel build was still writing, and a
  rebuild in the same folder looped until it was stopped. With the folder
  cleared it passed (36 chains). Neither fault is fixed.
- Sign-off's DRC samples windows. The release run's windows held 24 of the
  ECO's 26 added cells, and a run of the deck alone with `--seed 5` held the
  other two (run record r17); the rest of the engine outside the drawn
  windows was not checked by the deck.
- The patched benches stop printing errors after the first few, so
  `make eco-bench-13` judges a failing run by its per-page lines; an error
  that is not tied to a page could go unseen in a run that already failed.
- With the three new pages at the front of the top set, the 24-page
  back-pressure run of the patched top bench no longer sends three 1.3 pages
  (text seed 321, the page over 1,024 matches and the zero-tail page); other
  runs still send them.
- The 1.4 engine's own slack at its output ports moved by up to 9 ps against
  1.3 while every flat path stayed the same; the difference lies in the
  clock reconvergence credit of the engine's own check, and why it changed
  was not traced (run record r17). Every port still passes, with 38.1 ps left
  at least.
- `scripts/eco_cone.py` finds the changed cones by random simulation, which
  can miss a difference that few inputs show; the equivalence proof of the
  ECO'd engine against the patched RTL (sign-off's `equiv` and `rtl`, and
  `make eco-equivalence`) is what shows that none was missed.
- Sign-off's drop figure at the top (0.68% and 0.71%) is well below the own
  check's (1.59% and 1.44%); the cause found is its model of the M8 and M9
  mesh ([tools/README.rst](tools/README.rst), "Drop estimate"), not traced
  into the solver. By the own check and a hand estimate the top's drop is 1.4%
  to 1.8%, so its margin to 2% is smaller than sign-off shows.
- The scan ports' shift maxima of `scan_in` and `scan_out` are held by
  `make engine-budgets` alone, since the top's functional timing leaves those
  ports out of setup (77.3 ps and 114.9 ps left in 1.3, 76.2 ps and
  108.2 ps in 1.4).
- The top's hold cells on the page data inputs also lie on the
  `s_axis_tvalid` setup path, which bounds the top's sign-off setup at
  +39.6 ps and flat setup at +35.6 ps (runs r16).
- One top mutation survivor (code builder `reset_held`) has no port-visible
  effect ([tb/README.rst](tb/README.rst)).
- DRC at sign-off runs on a sample of windows (410 of 2,046 at the top, 39 of
  195 at the engine); `--seed` draws others.
- The pulse-width checks of the views are not compared with the layout.

`signoff/pending` holds only the five "tool:" rows of the 1.4 top. The run records in
[runs/](runs/runs.rst) give the causes and fixes. Sign-off is the installed
`signoff` command, which the project needs and does not ship; only its
SIGNOFF PASS signs a level off. The tools of the flow and which step each runs
are in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `files.f` (engine) and `top_files.f` |
| `tb/` | engine and top testbenches, unit benches in `tb/unit/`, macro models in `tb/models/` |
| `model/` | reference model and case generator |
| `tests/` | generated cases (`tests/cases/`) and the [MS-XCA] example (`tests/fixtures/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | approved cell list, floorplan, power grid, scan, placement, clock tree, routing and finishing scripts of each level |
| `signoff/` | sign-off configuration of each level and of the 1.4 ECO of each, the locked limits, pending items (the 1.4 top's "tool:" rows) |
| `eco/` | the patches of release 1.4, which make applies to a copy of the tree |
| `doc/` | specification, interface, physical design, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
OpenROAD, KLayout, Python 3 with pytest, and the tools listed in
[tools/README.rst](tools/README.rst). Sign-off needs the `signoff` command,
which the project requires and does not ship.

| Command | Result |
|---|---|
| `make check` | the landing checks that CI runs (model tests, the approved cell list against its generator, function checks, engine flow to placement, floorplan and cell checks, equivalence, early constraint checks) |
| `make engine` | engine synthesis to placement, with checks and a picture |
| `make engine-gds` | engine clock tree, routing, fill and GDS |
| `make engine-views` | engine LEF and Liberty views for the top, with their arcs measured on the extracted engine |
| `make top` | top synthesis to placement, with channel check and picture |
| `make top-gds` | top clock trees, routing, timing ECO, fill and GDS |
| `make top-ir` | the top's own static drop check on the final layout |
| `make top-scan-guard` | the top's stitching on a placement that would end a chain on a reset synchronizer's first stage, failing unless another flop ends it (`GUARD_CHAINS` names the stitching script) |
| `make top-scan-chains` | the top's own scan chains of a database (`CHAIN_DB`, the final top by default), flop by flop, into `CHAIN_OUT` |
| `make flat-timing` | flat timing of the top with every engine |
| `make engine-budgets` | the top's flat paths at every engine port held against the engine's committed port budgets |
| `make engine-budgets-derive BUDGET_SOURCE=...` | the engine's port budgets derived again from the top's flat paths into `constraints/xpress_engine.budgets.tcl` and `signoff/xpress_engine.budgets.toml` (by hand, after a change of the top) |
| `make engine-cells-report`, `make top-cells-report` | instance reports by cell and Vt of the final layouts, failing on any cell outside the approved list |
| `make views`, `make views-readback` | the hand-off views of both levels in `build/views/`, and their read-back in the timer and the layout viewer ([doc/integration.rst](doc/integration.rst)) |
| `make views-compare` | every timing view held against its level's own timing on the extracted layout |
| `bash tb/run_engine_bench.sh`, `bash tb/run_top_bench.sh` | the benches in Verilator |
| `python3 model/xpress_model.py generate tests/cases` | the case files |
| `signoff run signoff/xpress_engine.toml` | full sign-off of the engine |
| `signoff run signoff/xpress_top.toml` | full sign-off of the top, after the engine's |
| `make signoff` | both levels rebuilt to GDS, sign-off of the engine and then the top, and every own check, with one line per step in `build/signoff_all/summary.txt` (`SIGNOFF_FLAGS="--release --record"` is passed to sign-off, `STEPS` or `SKIP` runs some steps only, and `MAKEFLAGS=-j4` in the environment lets each step build its views four at a time) |

| `make eco-tree`, `make eco-bench`, `make eco-bench-13` | the 1.4 patches applied to a copy of the tree in `build/eco/raw_limit/tree`, its benches, and the patched benches on the 1.3 RTL |
| `make eco-engine` | the ECO on the routed 1.3 engine: synthesis of the patched RTL, its changed cones (`make eco-cone`), and the ECO stage, into `build/raw_limit/xpress_engine/final` |
| `make eco-handoff` | the 1.4 engine's GDS and views, the 1.3 top streamed with it, and the hand-off views of 1.4 in `build/raw_limit/views` |
| `make eco-flat-timing`, `eco-engine-budgets`, `eco-views-compare`, `eco-top-ir`, ... | the own checks of 1.3 run on the 1.4 build (`flow/raw_limit.mk` lists them) |
| `signoff run signoff/xpress_engine_eco.toml`, `signoff run signoff/xpress_top_eco.toml` | sign-off of the 1.4 engine and top |

`make` builds release 1.3 as before: nothing of 1.3's sources or flow
scripts changed for 1.4. Release 1.4 is built from 1.3's routed engine by
the `eco-` targets, which `make signoff` runs after 1.3's steps. To build 1.3
alone, run the 1.3 targets (`make top-gds`, `make views`) or
`make signoff SKIP="..."` with the `eco-` steps left out
(`make signoff-steps` lists them); to build 1.4, run `make eco-handoff`.

Build outputs go to `build/`, which may be a link to a folder elsewhere.
