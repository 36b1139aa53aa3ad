# Hilltop-TC

Hilltop-TC is a GPU texture cache for an automotive cockpit SoC (AEC-Q100 Grade 1, 15-year mission
profile). It takes quads of gather4 and sampler-feedback requests from the texture address unit,
returns whole quads of 32-bit texels to the texture filter in any order, min-merges feedback mip
values in a small write cache, and reads and writes the L2 over one port. It is built flat as one
level, `hilltop_tc`, in ASAP7 at 1.0667 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros in an L-shaped
outline.

**Status: not signed off.** A first full pass reached a GDS and a whole `signoff run` in both
modes at every corner, which fails (`runs/full_pass.rst`): setup misses by 1.5 ns, hold by 0.47 ns,
the route is not clean (global routing overflows at the crossbar), and the equivalence and structure
checks find faults near the scan stitching. The RTL is not frozen. The figures of the full pass come
from the RTL of a083bfe with the flow of fcca53e and its route fixes; the placement figures of the
restructured front come from commit 4cedbc6. This README describes commit 4cedbc6 and later.

![Legal placement of hilltop_tc](runs/placement.png)

Data banks are blue, tag macros green, slot and feedback macros orange, pins red and the notch grey
(run record `runs/placement.rst`).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells | about 50,000 placed | 103,286 at synthesis, 155,503 placed (over) | `runs/placement.rst` |
| `SLOTS` | 48 to 64, nearest 50,000 placed cells | 48 | `runs/slots_sizing.rst` |
| quads per clock, workload | at least 0.8 | 0.888 (L2 40 to 60 clocks), 0.843 (L2 60 clocks) | bench run test=workload at a083bfe |
| hit latency | at most 10 clocks | 10 edges from acceptance to the filter's take | bench case hit_latency |
| bench, coverage, mutants | every run; 90% lines and branches; 26 of 30, 14 of 20 | 12 of 12 runs; 100% and 100%; 29 of 30, 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on the bench of 01cd74b (`runs/mutants.rst`) |
| utilization at placement start | 48% | 48.0% over the L (core 65,300 um2) | `runs/placement.rst` |
| outline | 1.6:1 box, notch 40% x 45% | 363.74 x 227.34 um, notch 145.58 x 102.06 um | `runs/placement.rst` |
| setup at SS with the grade's derates | met | -567 ps after setup repair at placement (RTL of 4cedbc6); -1,514 ps on the routed pass of a083bfe | `runs/runs.csv` rows front2_routability_4cedbc6, `runs/full_pass.rst` |
| hold at SS | met | -473 ps, 13,145 endpoints (no hold repair) | `runs/full_pass.rst` |
| clock skew `clk` | 80 ps | 433 ps after the tree | `runs/full_pass.rst` |
| whole `signoff run` | SIGNOFF PASS | fails (slack, electrical, clocks, lvs, equiv, structure, crossings, rtl; power and ir could not run) | `runs/full_pass.rst` |
| SLVT share | at most 35% | 1.5% at placement | `runs/placement.rst` |
| transitions, trunk layers, IR drop | met | 60,774 pins over 60 ps at SS; trunk layers and IR drop not measured | `runs/full_pass.rst` |

The SRAM models have typical views only, so every timing figure that rests on them is an estimate.

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the model check (`doc/model_check.rst`).
- Two Murphi models (`make model`, outside CI): the L2 messages and the T1 to T3 pipeline, each with
  its faults shown by `make model-faults`.
- The full RTL in `rtl/` with every unit and all 22 macros. Every one of the twelve bench runs
  passes, coverage reaches 100% of lines and branches, and the mutants pass their bars (survivors
  are listed in `runs/mutants.rst`). CI runs all of it.
- `SLOTS` is 48 by the sizing rule, with the workload measured at each value (`runs/slots_sizing.rst`).
- Constraints by mode (`constraints/`), synthesis, scan swap, floorplan, power grid, global placement
  with scan chains stitched by location, and a legal placement on which every item of the floorplan
  check passes.

Open (each miss stands in `signoff/pending` or below):
- The whole sign-off run of the first full pass fails (`runs/full_pass.rst`). Its detailed route
  stopped after two iterations with 889,773 violations, since global routing overflows at the
  crossbar's south edge (`runs/congestion.rst`); LVS finds 1,652 shorts. Equivalence finds 17,292
  registers whose next state differs from the synthesized netlist, and structure a loop and two
  drivers on `scan_out[3]`; their cause is not traced. Power and IR drop could not run because the
  workload fails on the final netlist. Hold is not repaired (13,145 endpoints at SS); the tree's
  `clk` skew is 433 ps. The project's own checks were not run on this final database.
- The front units were restructured (tag stage into the miss unit, `runs/front_paths_2.rst`): the
  joint front goes from -173 to -79 ps at synthesis, the placed worst slack after setup repair from
  -690 to -567 ps. The 5% target (-47 ps) is not met, so the RTL is not frozen and the outline is
  not yet fixed. The workload reads 0.882 quads per clock on this RTL.
- A clock tree with gates moved to their registers, a trunk along the bend and delay trimming was
  tried on the pass's stitched database and brought the spread of register arrivals to 84 ps, but
  its script has not run end to end and is not in the flow; hold repair did not finish in three hours.
- Setup at placement misses by 1,325 ps. The worst path, from the tag stage's pending writes into
  the miss unit's T3 command, has 34 gates and 41 repair buffers on long wires, because the cells
  are drawn toward the west arm (`runs/placement.rst`). The buffer chains that repair built at
  unsizable scan flip-flops are explained and mostly removed (`runs/placement_repair.rst`). The
  same path is -221 ps at synthesis without wires (`runs/front_paths.rst`), and the tag stage alone
  is -32 ps (`runs/back_paths.rst` gives the other units, all with 250 ps or more when timed alone).
  The placement stage has no timing repair; a trial of `repair_timing` on a copy of the legal
  placement took the worst slack to -689 ps in 243 s, without legalizing (`runs/placement.rst`).
- The design has twice the planned cell count (`hilltop_tc:size`); placement adds 52,235 buffers
  for the 60 ps data transition limit.
- A first pass through the back end, on the earlier RTL of commit 2b65044 and without setup or hold
  repair, reached the clock tree and global routing (`runs/backend_first_pass.rst`). Its tree has
  382 ps of `clk` skew against 80 ps, because the clock gates get a tree of their own above the
  gated branches, and the M6 trunk with M7 branches is not built. Detailed routing, GDS and the
  sign-off run did not finish in that pass.
- The project's own checks ran on that pass's clock tree (`runs/project_checks.rst`): SLVT share
  6.3%, utilization 61.9% with no cell outside the L, no control output unknown after reset, and
  every scan chain shifting, pass; the grade report (setup, hold, transitions, trunk layers) and the
  skew check fail. Each check was seen failing on a bad input (`tests/cases/README.rst`).
- The scan chains that global placement stitches now shift each synchronizer's second stage from
  its first stage, as the stitch stage does; the shift simulation has not been run on them.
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
| `make repair`, `make stitch`, `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views` | later stages, run through to the GDS once (`runs/full_pass.rst`) |
| `scripts/unit_timing.sh UNIT`, `scripts/unit_timing_back.sh UNIT` | one unit synthesized alone and timed without wires |
| `make checks` | the project's own checks on the final layout |
| `make signoff` | the whole flow and `signoff run`, then the project's checks |

`build/` holds every result and is rebuilt from committed files. CI runs `.ci/run`, which calls
`make ci`.
