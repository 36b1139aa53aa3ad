# Hilltop-TC

Hilltop-TC is a GPU texture cache for an automotive cockpit SoC (AEC-Q100 Grade 1, 15-year mission
profile). It takes quads of gather4 and sampler-feedback requests from the texture address unit,
returns whole quads of 32-bit texels to the texture filter in any order, min-merges feedback mip
values in a small write cache, and reads and writes the L2 over one port. It is built flat as one
level, `hilltop_tc`, in ASAP7 at 1.0667 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros in an L-shaped
outline.

**Status: not signed off.** The last full pass to a GDS is the seventh (run p7), which took the
flow of commit 787212f, whose route stage runs three detailed-routing iterations, from an empty
build folder to a GDS at 12 threads (`runs/full_pass_7.rst`). After extraction it ends at -542.0 ps
of setup (TNS -498.4 ns) and -90.8 ps of hold at SS. Its global routes overflow by 79,826, and the
three iterations leave 429,139, 364,625 and 378,556 violations. The layout breaks the kit's minimum
metal spacing at 38,278 places (M3 18,156, M4 6,462, M2 6,293, M1 647 among them), measured on the
whole die by `make spacing`; every sampled one is an unresolved marker of the detailed router. The
sign-off's drc check cannot show most of them, since it reads a fifth of the die's windows and its
deck drops M1 to M3 gaps at edges of 36 nm or less (`metal-gaps`, a 'tool:' row): on p7 with
`--seed 1` it fails 17 rules with 28,750 markers, none of them M1.S.1 or M3.S.1. The sixth pass
(run p6, the same RTL and flow with one routing iteration, `runs/full_pass_6.rst`) ended at -691.6 ps
of setup (TNS -340.2 ns) and -117.3 ps of hold, with 412,832 violations; a partial
`signoff run -j 6` on its final database passes 17 checks (rtl, equiv, gatesim and crossings among
them) and leaves size, slack, electrical, clocks (port skew 116.8 ps at SS, 206 of 3,498 port
registers over) and ir (3.90% drop, an estimate) open. Routing, lvs, faults and record were not run
on p6 or p7, nor drc on p6, nor coverage and mutants, which CI runs on this RTL. The last whole
`signoff run -j 8 --record` is the fourth pass's (run `frz11_eec8581`, the frozen RTL with the flow
of commit 1c0ee13, 11,711 s): SIGNOFF OPEN with 19 checks passed and size, rtl, routing, ir, drc,
lvs, slack, clocks and electrical open on their pending rows; `runs/signoff.csv` holds its figures
(`runs/full_pass_4.rst`). No whole run has been made on the RTL after the freeze. The hand-off views
of p6 (`make views`) give an abstract with the notch free on every layer and constraints for the top
on ports and clocks only (`runs/hand_off_views.rst`). One quad per clock holds only up to an L2
round trip of 12 clocks, against the 48 that the requirements give (`runs/round_trip_sweep.rst`).
This README describes commit 787212f and later; figures name their runs.

![Routed layout of run p7](runs/routed_p7.png)

Metal of run p7, the seventh full pass, from its GDS, M2 blue,
M3 green, M4 yellow, M5 red, M6 violet and M7 teal (`scripts/routed_picture.py`). No route crosses
the notch (top right). Two of its spacing gaps close up, drawn by `scripts/gap_picture.py`, are
`runs/gap_m1_p7.png` (M1 at an `OAI22x1` pin) and `runs/gap_m3_p7.png` (M3 beside a supply via
stack). Run p6 is `runs/routed_p6.png`, run p5cf is `runs/routed_p5cf.png`, run p5 `runs/routed_p5.png`, the fourth pass `runs/routed_frz11.png`, the third `runs/routed_r12.png` and the second `runs/routed_r3.png`. The legal placement of run tf10 after repair is below, drawn by
`scripts/layout_picture.py` (data banks blue, tag macros green, slot and feedback macros orange, cell
density violet, pins red, the notch grey); run r17's is `runs/placement_r17.png`. Run rst11's legal
placement after its hold stage is `runs/hold_rst11.png`.

![Legal placement of run tf10](runs/placement_tf10.png)

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| cells | about 50,000 placed | 106,212 at synthesis and 174,087 after the hold stage on the RTL after the freeze (run p6); 1.0517e+05 by the sign-off count (buffers and ties aside) against the bar of 75,000 (over) | run p6 (`runs/full_pass_6.rst`) |
| `SLOTS` | 48 to 64, nearest 50,000 placed cells | 48 | `runs/slots_sizing.rst` |
| quads per clock, workload | at least 0.8 | 0.869 (0.832 at an L2 of 60 clocks on the sizing run) | bench run test=workload on the RTL of commit 37488c4 (`signoff run --only design,bench`) |
| quad rate against the L2 round trip | one quad per clock for quads of at most two lines while the round trip stays within `SLOTS` (48) clocks | missed: 1.000 at round trips of 4 and 12 clocks, 0.971 at 20, 0.981 at 28, 0.888 at 33, 0.790 at 40, 0.708 at 48, 0.662 at 40 to 60, on a cold stream with a pending fill for every quad | bench case round_trip_sweep (run hazards) at commit c324cf2 (the RTL of commit 558ddfb less an unused module), `signoff run --only lock,design,bench` |
| hit latency | at most 10 clocks | 10 edges from acceptance to the filter's take for a quad of one pass; a quad of n passes, whose lines contend for the lookup ports or a bank, n - 1 clocks more | bench case hit_latency |
| bench, coverage, mutants | every run; 90% lines and branches; mutant bars | 16 of 16 items; 100% of lines and of branches; 28 of 30 and 20 of 20, survivors 10 and 24 | `signoff run --only lock,design,bench,coverage,mutants -j 3` on the RTL of commit 558ddfb (run rf13), and the fourth pass's whole sign-off run on the frozen RTL (`runs/mutants.rst`) |
| gate-level simulation | every bench run on the final netlist | 24 of 24 | partial sign-off run on run p6's final netlist |
| utilization at placement start | 48% | 47.9% over the core of the L (66,564.1 um2) for the frozen netlist | run `frz11_eec8581` |
| outline | 1.6:1 box, notch 40% x 45% | fixed at the RTL freeze: die 367.20 x 229.50 um, notch 146.88 x 103.14 um, L 69,123.2 um2 | run `frz11_eec8581`; `doc/specification.rst`, "Measured outline" |
| setup at SS with the grade's derates | met; -47 ps at placement | run p7 (three routing iterations): -41.9 ps after repair, -395.5 ps at the global route and -542.0 ps after extraction (TNS -498.4 ns). Run p6: -71.5 ps after setup repair at placement (TNS -1.7 ns), -418.7 ps after the tree, -267.1 ps after the hold stage, -477.6 ps at the global route and -691.6 ps after extraction (TNS -340.2 ns); -0.692 ns at SS by the sign-off (3,685 of 45,763 endpoints). Run p5cf (p5's hold database through the clock-first global route): -564.3 ps after extraction (TNS -371.2 ns). Run p5: -649.8 ps (TNS -534.6 ns). Frozen RTL (run frz11): -911.2 ps | run p6 (`runs/full_pass_6.rst`), runs p5 and p5cf (`runs/full_pass_5.rst`), run `frz11_eec8581` (`runs/full_pass_4.rst`), run p7 (`runs/full_pass_7.rst`) |
| hold at SS | met | run p7: -90.8 ps at SS after extraction. Run p6: 1,219 (SS, -107.9 ps) and 1,635 (FF, -73.0 ps) endpoints after the hold stage with placement parasitics; -117.3 ps at SS after extraction; -0.125 ns at SS and -0.085 ns at FF by the sign-off (1,099 and 1,447 endpoints, data buffer registers loaded from `l2_fill_data`), in shift mode too. Run p5cf: -95.3 ps at SS after extraction. Run p5: -166.2 ps | run p6 (`runs/full_pass_6.rst`), runs p5 and p5cf (`runs/full_pass_5.rst`), run p7 (`runs/full_pass_7.rst`) |
| clock skew `clk` | 80 ps | run p6: 176.1 ps at SS and 104.8 ps at FF after extraction by `scripts/clock_skew.tcl`, 247 of 3,498 port registers more than 46.9 ps from the mean arrival; register spread 138.9 ps (62.8 ps from the 1st to the 99th percentile) after the tree. Run p5cf: 153.1 ps at SS, 152 of 3,497 port registers outside. Run p5: 263.5 ps, 736 outside | run p6 (`runs/full_pass_6.rst`), runs p5 and p5cf (`runs/full_pass_5.rst`) |
| whole `signoff run` | SIGNOFF PASS | SIGNOFF OPEN on the fourth full pass (19 pass; size, rtl, routing, ir, drc, lvs, slack, clocks, electrical open). A partial run on the sixth pass's final database (run p6, the RTL after the freeze) passes 17 checks and leaves size, slack, electrical, clocks and ir open; routing, drc, lvs, faults and record not run | run `frz11_eec8581` (`runs/full_pass_4.rst`), run p6 (`runs/full_pass_6.rst`) |
| SLVT share | at most 35% | 5.6% on the final netlist of run p6; 5.8% on run p5's | run p6, run p5 |
| metal spacing | the kit's minimum between any two edges: 18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7, 40 nm on M8 and M9 | missed: 38,278 gaps on the whole die (M1 647, M2 6,293, M3 18,156, M4 6,462, M5 3,553, M6 2,501, M7 666), 44,333 after the first routing iteration; 21 of 21 sampled are the detailed router's own markers | run p7, `make spacing` (`runs/full_pass_7.rst`) |
| transitions | 60 ps data, 40 ps clock | run p6: 44,013 pins over 60 ps at SS by the sign-off, worst 808.0 ps on a hold delay cell, 66 pins over their load; clock slew up to 252.8 ps at SS by the grade report. Run p5: 45,484 pins | run p6, run p5 |

The SRAM models have typical views only, so every timing, power and IR figure that rests on them is
an estimate.

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the model check (`doc/model_check.rst`).
- Two Murphi models (`make model`, outside CI): the L2 messages and the T1 to T3 pipeline, each with
  its faults shown by `make model-faults`.
- The full RTL in `rtl/` with every unit and all 22 macros. Every bench run passes on the RTL and
  on the final netlists of the fourth pass (the frozen RTL, run frz11's sign-off run) and of the
  sixth (run p6's partial sign-off run), gatesim 24 of 24 on each; coverage reaches 100% of lines and
  branches, and the mutants pass their bars (survivors are listed with their reasons in
  `runs/mutants.rst`). CI runs the RTL part.
- `SLOTS` is 48 by the sizing rule, with the workload measured at each value (`runs/slots_sizing.rst`).
- RTL freeze at commit eec8581, declared in `doc/specification.rst`, with one change after it for
  the rtl check (commit 558ddfb, the feedback unit's duplicate lowest-pixel bit), and the outline fixed at the one
  that 48% gives from the frozen scanned netlist: die 367.20 x 229.50 um, notch 146.88 x 103.14 um,
  L 69,123.2 um2, core 66,564.1 um2 at 47.9% (run `frz11_eec8581`). The last RTL changes before it
  give seven units a reset register each and hold three handshake ports at 0 through them, for the
  reset tree that led the failing setup paths after the tree (`runs/tree_hold_11.rst`). Coverage
  (90% of lines and branches) runs in CI.
- Constraints by mode (`constraints/`), synthesis, scan swap, floorplan, power grid, global placement,
  legal placement, setup repair, clock tree, scan stitching by leaf, hold stage, global and detailed
  routing, final database with extraction, and GDS, all from `make gds`, run through to a GDS on the
  third to seventh full passes, the sixth and seventh from an empty build folder (runs p6 and p7).
- Hand-off views (`make views`, run p6): an abstract LEF whose obstructions cover only the L, so
  the GPU top can place the texture filter in the notch and route over it, timing models written
  one corner a session, and constraints for the top on ports and clocks only, with the measured
  clock insertion as the clock latency, for func and shift at each corner
  (`runs/hand_off_views.rst`). No top has read them yet.
- A whole-die metal spacing check (`make spacing`, `scripts/metal_spacing.py`, in `make checks`)
  stands in where the sign-off's drc check reads a sample of windows and its deck drops gaps at
  short edges: every gap under each layer's minimum, on M1 to M9, with no filter on edge length. It
  fails on its bad input (`tests/cases/spacing_break.py`) and on a missing layer or file. The route
  stage runs three detailed-routing iterations and saves the router's database after each one
  (`runs/full_pass_7.rst`).
- CI's floorplan verdict excuses a failed item only by its whole name and only while each of its
  problem lines is of the kind that its pending row covers (`runs/ci_floorplan_verdict.rst`).
- On the sixth full pass (run p6) a partial sign-off run passes rtl, equiv, gatesim, bench,
  structure, crossings, placement, grid, macros, corners, parasitics, power, sdc, constrained,
  exceptions, design and goals (`runs/full_pass_6.rst`).
- On the fifth full pass (run p5, the RTL after the freeze) the final netlist passes the rtl and
  equiv checks of a partial sign-off run (`runs/full_pass_5.rst`).
- On the fourth full pass (run frz11) the final netlist is equivalent to the synthesized netlist,
  has no unlisted loop, latch or fighting driver, every clock-domain crossing has its entry, and
  the power, placement, grid, macros, corners and parasitics checks pass (`runs/full_pass_4.rst`).
  Its match against the RTL (the rtl check) failed on a register that synthesis merged into its
  copy; since the RTL drops that copy (commit 558ddfb), frz11's final netlist passes it (run rf13c,
  `runs/rtl_check.rst`).

Open (each miss stands in `signoff/pending` or below):
- The whole sign-off run of the fourth full pass ends SIGNOFF OPEN. The misses are slack,
  electrical, clocks (port skew 160.5 ps at SS), ir (3.90% drop, an estimate), lvs (5,160 shorts),
  drc (22 of 25 rules), routing (41 of 45 items) and size, most of them from the one-iteration
  route, and rtl, which passes since commit 558ddfb. Power on the workload is 218.5 mW (an
  estimate).
- Metal spacing (`metal-gaps`): the final GDS of run p7 has 38,278 gaps under the kit's minimum
  spacing (M1 647, most at `OAI22x1` input pins where a via pad and an M1 extension of the router's
  come 17 nm from the next pin; M2 6,293; M3 18,156, many beside the supply via stacks under the M5
  straps and between wire ends; M4 6,462; M5 3,553; M6 2,501; M7 666). All 21 sampled markers are
  violations of the detailed router's own checker, so they stay while the route does not converge.
  The sign-off's drc check does not show most of them; its deck's blind spot is read from the rule
  text, not tried (`runs/full_pass_7.rst`).
- Routing: the detailed router runs three iterations on run p7 (429,139, then 364,625, then 378,556
  violations); before, one iteration left 412,832 violations on run p6,
  382,766 on run p5cf, 392,763 on run p5 and 428,869 on run frz11 (398,268 on r12). The global
  routes overflow by 79,826 on p7, 68,077 on p6, 76,065 on p5, 89,860 on frz11 (55,793 on r12, 98,839 on rst11).
  Nothing repairs the nets on the routed wires: on p6 the worst setup path after extraction has two
  cells at 388 and 247 ps of slew, and 29,978 pins are over the slew limit at the global route.
  `repair_design` inside an incremental global route had not ended after 70 minutes on p6's
  global routes and was stopped, and outside an incremental route after 61 minutes
  (`runs/full_pass_6.rst`).
  By `scripts/grt_probe.tcl` on frz11's databases the overflow is 10,127 on the global placement,
  36,414 after the placement stage's repair (most in the crossbar region), 59,843 after the tree and
  64,213 after the stitch; the tree and hold stages add theirs mostly in the bank channels, which
  are 54% full after the hold stage (`runs/full_pass_4.rst`). A crossbar region of 30% fill in
  place of 45% raised the overflow after repair to 101,699 and was not taken; a flat one left global
  placement short of convergence.
- Timing: after extraction on the fourth pass setup is -911.2 ps (TNS -599.5 ns), led by miss
  entries' clock gate enables that the tree stage moved up to 124.4 um from their `INVx1` drivers
  and left unbuffered (64.9 fF at 728 ps of slew, 183.4 ps of gate setup time). The tree stage now
  puts a buffer chain on each enable that the move lengthens (since commit 67e096c; run ena12 had
  one buffer an enable, which took the global route from -684.7 to -580.2 ps). The entry gates
  still lead there: the enable logic stays
  where the gate stood, so the enable crosses the miss table twice (`runs/enable_chains.rst`). With
  the whole chains (run ck14b) the hold stage's setup repair took 23 of the 194 buffers out on
  placement parasitics, and the global route ended at -651.0 ps (TNS -357.7 ns against ena12's
  -394.3 ns), led by an entry gate whose chain kept one upsized buffer for the last 115 um. The
  tree stage now holds the chains in place through its wire length recovery (run ck14d); a hold
  stage that holds them do-not-touch (run ck14c, not in the flow) kept all 194 and ended at
  -307.6 ps against -238.9 ps on placement parasitics, and its global route at -562.6 ps against
  -651.0 ps, but with hold at -229.3 ps against -118.4 ps. Placed setup after repair
  on the frozen RTL is -92.5 ps (run `frz11_eec8581`, TNS -3.4 ns), outside the 5% target of
  -47 ps, led by the tag unit's lookahead status and the
  footprint's `t0_same_y`. The RTL before the reset rework met the target on runs `v10_5815562`
  (-20.1 ps) and `tf10_f7bfeb3` (-38.2 ps) (`runs/placed_paths_7.rst`), and rst11 reached -57.5 ps.
  Placed slack has moved by tens of picoseconds between runs of nearly one RTL.
- Setup is lost after placement in three steps, each larger than the placed miss: the tree
  (clock gates 300 to 400 ps ahead of their flip-flops, tree legalization), the global routes, and
  extraction, where a bank read net with no buffer took 1.24 ns of wire on the third pass
  (`runs/full_pass_3.rst`). The hold stage now repairs setup with the built tree first
  (-598.8 to -356.7 ps on run r12's tree); a `repair_design` ahead of it was tried and taken out,
  since its buffers broke the legalization that follows.
- The tree stage: on run frz11 setup went from -92.5 ps after repair to -394.9 ps after the tree,
  and was -249.4 ps after the hold stage (TNS -122.7 ns), with 2,728 failing endpoints spread over
  the address inputs, the miss unit's picks, the slot unit's in-flight slots and other groups;
  clock gate pins run 150 to 390 ps ahead of their flip-flops. The register arrivals of `clk`
  spread over 116.2 ps (64.7 ps from the 1st to the 99th percentile) against 80 ps, with 242 clock
  pins over 40 ps (rst11: 229.9 ps). Splitting every clock gate of over 64 loads into copies of up to
  32 brings the 1st-to-99th spread to 43.8 ps on frz11's placement, but the enable nets, repaired
  by a whole-design `repair_design`, came out as chains about 20 buffers deep, and setup went to
  -800.3 ps; it was not taken (`runs/full_pass_4.rst`). After frz11's hold stage the unit reset
  registers begin 27 failing endpoints (-3.1 ns), and the synchronizer's second stage, which began
  209 on rst11, is not among the 20 groups of largest TNS. The hold stage's incremental legalization
  fails within 30 by 15 um (DPL-0036) on every run, and 1,299 of rst11's 9,052 delay cells stand 20 um or more from their load. The M6 trunk
  with M7 branches of the plan is not built.
- Clocks after the route: on run frz11 the port registers outside 5% of the period from the mean
  arrival went from 97 of 3,497 after the tree (placement parasitics) to 1,631 of 3,498 with the
  flow's extraction, and the data, control and tag units came 150 to 165 ps later against 88 ps
  for the slot unit. The tree's first levels (68 um spans along the bend from a root at (170, 125)
  um) were routed 188 to 208 um long round the crossbar's overflow, and the hold stage's setup
  repair had swapped 33 tree buffers to SLVT after the trim (`runs/clock_after_route.rst`). On run
  p5, 736 of 3,497 were outside after extraction. The clock-first global route of commit ec5cda4
  brings the count to 0 with global-route parasitics (`runs/clock_first_route.rst`), and to 152
  of 3,497 after the detailed route and extraction of run p5cf, with the register arrivals
  spread over 153.1 ps against 263.6 ps on p5 (`runs/full_pass_5.rst`). The sign-off's clocks check
  was not run on either.
- Run r13's hold stage stopped at its supply check (PSM-0069): a failed incremental legalization
  left a hold buffer at R0 in a mirrored row. Every legalization now turns cells to their row's
  orientation, and run r15a's hold stage ran to its end with the supply check passing, though no
  cell needed turning there (`runs/tree_hold_r15a.rst`). A cell turned off its row is not caught by
  that step.
- Hold: after the hold stage of run frz11, 820 (SS) and 1,220 (FF) endpoints miss by at most 109.7
  and 63.0 ps with placement parasitics, 3,293 of them held short by their setup slack, after the
  stage took 754 displaced delay cells off failing setup paths; after extraction the worst is
  -114.0 ps at SS, on data buffer registers loaded straight from `l2_fill_data`. Those registers
  are clocked about 150 ps after the mean register arrival that the input delays are given from,
  and the stage gives them one delay cell or none, since it charges 100 ps of setup a cell against
  a worst setup slack of 75 ps; the data buffers into the banks' write pins miss setup and hold at
  once (`scripts/hold_groups.tcl` on frz11's hold database, `runs/enable_chains.rst`). Clocking each data
  bank one tree level earlier (25 to 37 ps) mends part of the banks' write-pin hold and read setup
  for write setup; only banks 0 and 4 gain on every side (probe in `runs/full_pass_4.rst`). On the third pass 1,523 (SS) and 2,993 (FF) endpoints
  missed by at most 86 ps after extraction, mostly the data banks' write pins, whose setup slack cannot pay for the delay
  (`runs/hold_repair.rst`). A probe that swapped the tree's other buffers to `BUFx12` and held every
  tree cell do-not-touch through the hold stage's repairs (run ck14; on ena12 those repairs swapped
  39 tree buffers to SLVT) left 127 and 892 endpoints at -46.7 and -44.6 ps, but setup after the
  stage at -316.3 ps against -234.5 ps; it was not taken (`runs/clock_after_route.rst`).
- The project's own checks (`make -k checks`) on the sixth pass's final database (run p6): SLVT share
  5.6%, utilization 61.8% at the end, reset simulation and scan shift pass; clock skew (`clk` 176.1
  ps at SS, 104.8 ps at FF) and the grade report (2,192 items out of limits) fail
  (`runs/full_pass_6.rst`). The grade report gives shift-mode hold +11.3 ps at SS where the
  sign-off gives -0.125 ns on the same database, most likely because the timer passes no edge
  through a clock gate whose SE is held at 1, so the grade report's shift mode leaves gated
  registers untimed (a weakness of that report, not confirmed by a run). On the fifth pass's (run p5)
  they give the same verdicts: SLVT share 5.8%, utilization 61.6% at the end, reset simulation and scan shift
  pass; clock skew (`clk` 263.5 ps at SS, 204.2 ps at FF) and the grade report (2,232 items out of
  limits, 92.7% of the clock length above the leaf level on M5 to M7) fail; on run p5cf they fail
  too, with `clk` at 153.1 ps at SS and 2,088 items out of limits (`runs/full_pass_5.rst`). On the fourth pass's (run frz11):
  SLVT share 5.4%, utilization (48.3% at the floorplan, 61.7% at the end, no instance outside the
  L), the four-state reset simulation (2,620 samples of the control outputs) and the scan shift of
  all 16 chains (21,442 stages) pass; the grade report (setup -911.2 ps and hold -162.1 ps at SS in
  func mode, data slew 1,173.7 ps, clock slew 301.3 ps, and 2,020 of 3,130 clock nets above the leaf
  under 90% on M5 to M7, 1,208 of them under 1 um long and 1,132 of those between trim buffers,
  with 92.6% of the clock length on M5 to M7 in all) and the clock skew (`clk` 255.3 ps at SS and
  169.7 ps at FF) fail (`runs/full_pass_4.rst`). Each check was seen failing on a bad input
  (`tests/cases/README.rst`).
- Transitions at placement: 3,911 pins stay over the 60 ps limit after repair on run v10 (4,023
  on tf10, 4,398 on fl10 after placement). The placement stage now gives each constant pin its own
  tie cell, since synthesis maps every constant to one tie cell and the two had driven 170 pins at
  about 1 ns, which the timer does not time.
- The design has more than twice the planned cell count (`hilltop_tc:size`): 106,174 cells at
  synthesis on the frozen RTL (run frz11), and about 56,500 more after repair, most of them buffers for the 60 ps
  data transition limit on long wires.
- Mutants: survivor 10 (the sequencer's reset term) and, on the footprint RTL of commit e0b7a43, a
  compare whose stuck value cannot reach the ports by reading of the RTL (not proven), both listed
  with their reasons in `runs/mutants.rst`.
- The stream in which every quad misses a new line runs at 0.508 quads per clock (bench case
  replay_single_data_cycle, printed for information, the same on commits d0c04ad and e78e02b; this
  README gave 0.58 from an older RTL). The stream with one new line per eight quads runs at 0.928 at a
  round trip of 30 clocks.
- One quad per clock holds only up to an L2 round trip of 12 clocks, against the `SLOTS` of 48 that
  the requirements give (`quad-rate-round-trip`). A quad that waits for a fill holds its slot for
  the round trip plus 21 to 28 clocks, and no queue decouples the slot from the wait; the rates by
  round trip are in the targets table and in `doc/specification.rst`, "Sizing".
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
| `make repair`, `make cts`, `make stitch`, `make hold`, `make grt`, `make route`, `make final`, `make gds` | later stages, run through to the GDS seven times (`runs/full_pass.rst` to `runs/full_pass_7.rst`) |
| `make views` | hand-off views in `build/views`: the abstract LEF (the notch free on every layer), timing models at SS and FF, and constraints for the top on ports and clocks for func and shift at each corner (`doc/flow.rst`, "Hand-off views") |
| `PATH_DB=build/flow/4_hold.odb openroad -exit -no_init scripts/hold_groups.tcl` | hold endpoints under 0 by start and end group, with each group's worst setup slack |
| `PATH_DB=build/flow/4_hold.odb openroad -exit -no_init scripts/hold_cell_delays.tcl` | library delay of a sample of the hold stage's delay cells at each corner |
| `scripts/unit_timing.sh UNIT`, `scripts/unit_timing_back.sh UNIT` | one unit synthesized alone and timed without wires |
| `PATH_DB=build/flow/4_repair.odb openroad -exit -no_init scripts/path_groups.tcl` | worst setup path per start and end register group of a placed database |
| `PATH_DB=... openroad -exit -no_init scripts/path_delay_kinds.tcl` | share of the failing paths' delay by kind of cell (logic, repair buffers, wires) |
| `PATH_DB=DB OUT=FILE [SPEF=FILE \| GRT=1 [CLOCK_FIRST=1]] openroad -exit -no_init scripts/clock_stage_arrivals.tcl`, then `python3 scripts/clock_stage_shift.py BEFORE AFTER` | clock arrivals at every tree stage and register of two databases of one tree, and what moved between them |
| `DB=DB NETS="NET ..." openroad -exit -no_init scripts/clock_net_lengths.tcl` | routed length of named nets and its share on M5 to M7 |
| `PATH_DB=... openroad -exit -no_init scripts/instance_counts.tcl` | instances of a database with tap cells, and the SLVT share |
| `make checks` | the project's own checks on the final layout |
| `make spacing` | every metal gap under the kit's minimum spacing on the whole GDS (`CHECK_GDS`), markers in `build/checks/spacing/markers.txt` |
| `python3 scripts/router_sample.py tcl MARKERS DB DIR`, then `match` | the detailed router's own checker on a sample of those markers |
| `make signoff` | the whole flow and `signoff run`, then the project's checks |

`build/` holds every result and is rebuilt from committed files. CI runs `.ci/run`, which calls
`make ci`.
