# Hilltop-TC

Hilltop-TC is a GPU texture cache for an automotive cockpit SoC (AEC-Q100 Grade 1, 15-year mission
profile). It takes quads of gather4 and sampler-feedback requests from the texture address unit,
returns whole quads of 32-bit texels to the texture filter in any order, min-merges feedback mip
values in a small write cache, and reads and writes the L2 over one port. It is built flat as one
level, `hilltop_tc`, in ASAP7 at 1.0667 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros in an L-shaped
outline.

**Status: not signed off.** The last full pass to a GDS is the second one, which took the RTL of
commit 4cedbc6 with the flow of commit 8414411 through a whole `signoff run --record` in both modes
at every corner (`runs/full_pass_2.rst`, figures in `runs/signoff.csv`). Setup missed by 1.6 ns and
hold by 0.42 ns there, and the route was not clean. Since then the front end (request, footprint,
tag and miss units, fill path) has been reworked for placed timing, and three placed trials measured
it (`runs/placed_paths_3.rst`). Setup after repair is -620 ps on run `r6_81d8d8b` against -543 ps
before the rework (run `r4_df75369`) and the target of -47 ps: the miss unit's and the footprint's
groups left the top of the list, but the tag stage's look-ahead of the pins put its set choice in
front of a broadcast, and a second round on it (run `r7_d5504a0`, -916 ps) was reverted. The scan chains are now stitched after the clock
tree by leaf clock net, which cut the hold misses with `scan_en` free from 16,419 to 6,780 endpoints
on the same tree (`runs/leaf_stitch.rst`). The RTL is not frozen and the outline is not fixed. This
README describes commit e48f012 and later; figures name their runs.

![Routed layout of the second full pass](runs/routed_r3.png)

Metal of the second full pass from its GDS, M2 blue, M3 green, M4 yellow, M5 red, M6 violet and M7
teal (`scripts/routed_picture.py`). The staircase in the notch (top right) is the set of routes that
cross it. The legal placement with macros by kind is `runs/placement.png`.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells | about 50,000 placed | 107,403 at synthesis, 161,397 after setup repair (over); 104,387 at synthesis and 146,879 after the tree on the second full pass | run `r6_81d8d8b`; `runs/full_pass_2.rst` |
| `SLOTS` | 48 to 64, nearest 50,000 placed cells | 48 | `runs/slots_sizing.rst` |
| quads per clock, workload | at least 0.8 | 0.876 (0.832 at an L2 of 60 clocks) | bench run test=workload on the RTL of commit 73562dd and later |
| hit latency | at most 10 clocks | 10 edges from acceptance to the filter's take | bench case hit_latency |
| bench, coverage, mutants | every run; 90% lines and branches; mutant bars | 16 of 16 items; 100% and 100%; 28 of 30 and 20 of 20 | `runs/mutants.rst` (bench of 1d3a4ad) |
| gate-level simulation | every bench run on the final netlist | 24 of 24 | second pass's sign-off run |
| utilization at placement start | 48% | 48.0% over the L (core 65,300 um2) | `runs/placement.rst` |
| outline | 1.6:1 box, notch 40% x 45% | 363.74 x 227.34 um, notch 145.58 x 102.06 um | `runs/placement.rst` |
| setup at SS with the grade's derates | met; -47 ps at placement | -620 ps after setup repair at placement; -1,633 ps after extraction on the second full pass | run `r6_81d8d8b`; second full pass |
| hold at SS | met | -423 ps, 11,251 endpoints (no hold repair); 6,886 endpoints with `scan_en` free after the leaf stitch | second full pass; run `r5_4b64c49` |
| clock skew `clk` | 80 ps | 408 ps after the tree; register spread 97 ps with the new tree stage | second full pass; `runs/clock_tree_2.rst` |
| whole `signoff run` | SIGNOFF PASS | SIGNOFF FAIL (see below) | second full pass |
| SLVT share | at most 35% | 1.5% at placement | `runs/placement.rst` |
| transitions | 60 ps data, 40 ps clock | 63,871 pins over 60 ps at SS | second full pass |

The SRAM models have typical views only, so every timing, power and IR figure that rests on them is
an estimate.

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the model check (`doc/model_check.rst`).
- Two Murphi models (`make model`, outside CI): the L2 messages and the T1 to T3 pipeline, each with
  its faults shown by `make model-faults`.
- The full RTL in `rtl/` with every unit and all 22 macros. Every bench run passes on the RTL (and
  passed on the second pass's final netlist, from older RTL), coverage reaches 100% of lines and
  branches, and the mutants pass their bars (survivors are listed with their reasons in
  `runs/mutants.rst`). CI runs the RTL part.
- `SLOTS` is 48 by the sizing rule, with the workload measured at each value (`runs/slots_sizing.rst`).
- Constraints by mode (`constraints/`), synthesis, scan swap, floorplan, power grid, global placement,
  legal placement, setup repair, clock tree, scan stitching by leaf, global and detailed routing, final
  database with extraction, and GDS, all from `make gds`. With the stitch after the tree, the stages
  have run to global routing (run `r5_4b64c49`), not yet to a GDS.
- On the second full pass the final netlist is equivalent to the synthesized netlist and to the
  RTL, has no unlisted loop, latch or fighting driver, and every clock-domain crossing has its entry.
  The fault of the first pass (a fanout net that kept the name of `scan_out[3]`) is explained in
  `runs/full_pass.rst` and guarded against in the stitch stage.

Open (each miss stands in `signoff/pending` or below):
- The whole sign-off run of the second full pass ends SIGNOFF FAIL (`runs/full_pass_2.rst`). It was
  started with the pending list of the first pass, so the rows for structure, equiv, rtl, crossings
  and power, whose checks now pass, fail as stale; they have been removed since. The real misses are
  slack, electrical, clocks, lvs (4,017 shorts), drc and routing, all from the unclean route and the
  missing hold repair, and size.
- Routing congestion at the crossbar: the route stopped after one iteration with 1,280,856
  violations, and routes cross the notch, which must stay free for the chip. The placement stage
  now keeps the crossbar's repair buffers in its region, which cut the overflow of the legal
  placement fourfold, but the crossbar region is still the hot spot (`runs/congestion_2.rst`).
- Timing: placed setup after repair is -620 ps against the 5% target of -47 ps (run `r6_81d8d8b`,
  `runs/placed_paths_3.rst`), led by the tag stage's choice of the next T2 sets ahead of the pin
  broadcast, then the T3 loads from the staged words and the set read. With the footprint's second
  round (run `r8_e48f012`, 12 threads) the worst is -630 ps and the total negative slack falls from
  -605 to -415 ns; every group within 400 ps of the worst is in the tag stage. The RTL is not frozen and the outline is not fixed
  while this stands. The synchronized reset, which loads about 20,000 flip-flops, misses by up to
  390 ps; a registered copy for each unit failed the bench's reset monitor and was not kept.
- The tree stage's legalization still fails at 30 by 15 um and falls back to a full legalization
  that adds 22 to 25% of wire length (runs `r4_df75369` and `r5_4b64c49`), which global routing reads
  as overflow (276,385 on run `r5_4b64c49`). A wider crossbar region (45% fill) did not remove it; a
  plain legalization of the legal placement moves nothing, so the tree's inserted cells are the cause
  (`runs/leaf_stitch.rst`).
- Clock tree: the new tree stage gave a register spread of 97 ps against 80 ps, 332 clock pins over
  40 ps and a port-register offset of 50 ps against 47 ps on its trial database; `report_clock_skew`
  still reads 382 ps, set by the clock gates' own pins, and insertion is about 690 ps
  (`runs/clock_tree_2.rst`). In run `r4_df75369` the spread was 112 ps with 441 pins over 40 ps. The M6
  trunk with M7 branches of the plan is not built.
- The project's own checks (`make checks`) on the second pass's final database: SLVT share 2.9%,
  utilization (no instance outside the L), the four-state reset simulation and the scan shift of all
  16 chains (20,332 stages) pass; the grade report (timing, transitions, and 346 of 853 clock nets
  under 90% on M5 to M7) and the clock skew (480 ps at SS) fail (`runs/full_pass_2.rst`). Each check
  was seen failing on a bad input (`tests/cases/README.rst`).
- Hold is not repaired. With the chains stitched by leaf after the tree, 6,886 endpoints fail with
  `scan_en` free (run `r5_4b64c49`), and `repair_timing -hold` had not finished its first iteration
  after 40 minutes on such a database.
- The design has more than twice the planned cell count (`hilltop_tc:size`); the timing rework added
  about 9,000 cells (most of them the second set of pin compares), and placement adds about 43,000
  buffers for the 60 ps data transition limit.
- The stream in which every quad misses a new line runs at 0.58 quads per clock (bench case
  replay_single_data_cycle, printed for information).
- The locked limits set `cells` to 100,000 while the requirements plan about 50,000; the
  configuration tightens `size_ratio` to 0.75 so that the bar is 1.5 times 50,000. The locked limits
  also hold the feedback macros to 2.5 mW where the requirements give 2 mW, which is the stricter
  figure for IR drop.

The design is flat, so there is no flat-timing script across levels.

## Build and test

Tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, flow through global placement, early sign-off, floorplan check |
| `make rtl-signoff` | `signoff run --only lock,design,bench` |
| `make lint` | Verilator lint of the RTL |
| `make model` | both Murphi models |
| `make global-place` | synthesis to global placement in `build/flow` |
| `make place` | repair and legal placement, with the floorplan check by `make check-floorplan` |
| `make repair`, `make cts`, `make stitch`, `make grt`, `make route`, `make final`, `make gds`, `make views` | later stages, run through to the GDS twice (`runs/full_pass.rst`, `runs/full_pass_2.rst`) |
| `scripts/unit_timing.sh UNIT`, `scripts/unit_timing_back.sh UNIT` | one unit synthesized alone and timed without wires |
| `PATH_DB=build/flow/4_repair.odb openroad -exit -no_init scripts/path_groups.tcl` | worst setup path per start and end register group of a placed database |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the whole flow and `signoff run`, then the project's checks |

`build/` holds every result and is rebuilt from committed files. CI runs `.ci/run`, which calls
`make ci`.
