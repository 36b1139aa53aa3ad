Third full pass to GDS and a recorded sign-off run
==================================================

Run r12 took the RTL of commit 5e63c70 from its repair stage (runs/placed_paths_4.rst) through the
tree, stitch, hold, global routing, detailed routing, final and GDS stages with the flow of the same
commit, on 8 threads beside other runs, and then through ``signoff run signoff/hilltop_tc.toml -j 8
--record``. Against the second full pass (runs/full_pass_2.rst) the front end has had four rounds of
rework for placed timing, the tree stage legalizes the tree's cells in the crossbar fence first, the
scan chains are stitched by leaf after the tree, and a hold stage puts delay lines in front of the
hold endpoints. The detailed router still runs its first iteration only (``route_iterations`` 0), so
the route is not clean and the checks that read it fail.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - repair
     - 451 s
     - setup -259.6 ps, TNS -128.6 ns (ideal clocks)
   * - cts
     - 1,166 s
     - fence step placed nothing, the 30 by 15 um legalization failed (DPL-0036) and the full
       legalization grew HPWL by 13.3%, of which ``improve_placement`` took 5.1% back; ``clk``
       register arrivals 741.7 to 835.2 ps (93.5 ps, 56.8 ps from the 1st to the 99th percentile),
       232 clock pins over 40 ps; setup -444.4 ps, hold -116.7 ps
   * - stitch
     - 209 s
     - 15 chains of 1,405 to 1,427 flip-flops on ``clk``, one of 120 on ``ctl_clk``; 6,918 hold
       endpoints with ``scan_en`` free
   * - hold
     - 1,022 s
     - 9,351 delay cells and 13,593 cells in all; hold endpoints 5,573 (slow) and 6,918 (fast) down
       to 786 and 1,044; setup -602.4 ps
   * - grt
     - 1,397 s
     - overflow 55,793 (r11: 60,509), setup -995.4 ps, hold -83.6 ps
   * - route
     - 3,966 s
     - first iteration, 398,268 violations (second pass: 1,280,856), peak 30.8 GB
   * - final
     - 608 s
     - setup -1,157.3 ps, hold -85.8 ps after extraction
   * - gds
     - 28 s
     -

The worst setup path after extraction runs from ``u_data.bank[0]``'s ``rd_out[73]`` to
``u_xbar.stage_texel[105]_reg``. The macro pin drives 14 loads over 136.3 fF of wire with no buffer,
and the wire alone takes 1,238 ps. The same net had no buffer at placement, where the estimate put
its loads close together. A probe of repair on the global routes is in the last section.

.. image:: routed_r12.png

Metal of run r12 from its GDS, drawn by ``scripts/routed_picture.py`` as for the second pass. No
route crosses the notch (top right), unlike the second pass.

Sign-off verdicts
-----------------

``signoff run signoff/hilltop_tc.toml -j 8 --record`` on ``6_final.odb`` and ``6_final.gds``, started
at 10:30 UTC at the end of the GDS stage, with the pending list of commit 55a500f. The lock check had
nothing to compare in that build folder, so it is taken from CI, where it passes. The lines below are
those of the run, which ended ``SIGNOFF OPEN hilltop_tc (not signed off): 19 passed; open: size,
routing, ir, drc, lvs, slack, clocks, electrical`` after 11,297 s for its longest check (routing). Its
figures are in ``runs/signoff.csv`` (power 217.1 mW on the workload, an estimate).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - design, structure, bench, coverage, equiv, gatesim, rtl, mutants, power, placement,
       crossings, parasitics, corners, grid, exceptions, constrained, sdc, macros
     - PASS
     - bench 16 of 16 items, gate-level simulation 24 of 24 runs, mutants with survivor 11 of that
       draw (the sequencer's reset term) only
   * - size
     - OPEN
     - 1.068e+05 cells (buffers and ties aside) against 75,000
   * - slack
     - OPEN
     - setup -1.157 ns at SS (``u_data.bank[0]`` read data to ``u_xbar.stage_texel[105]``), 8,409
       of 45,586 endpoints; output setup -0.197 ns on ``l2_wb_data[116]``; hold -82.4 ps at SS
       (1,523 endpoints) and -85.8 ps at FF (2,993), on the data banks' write pins
   * - electrical
     - OPEN
     - 50,999 pins over 60 ps at SS, worst 1.225 ns on ``clone_1_u_req_in.u_feedback_gate``'s
       enable; 47 pins over their load
   * - clocks
     - OPEN
     - port-register skew 91.6 ps at SS against 46.9 ps (585 of 3,465 over), clock transition
       97.4 ps at TT (638 pins over 40 ps)
   * - ir
     - OPEN
     - static drop 4.46% on VDD and 3.93% on VSS against 3%, at slot macro 1
   * - lvs
     - OPEN
     - 5,885 shorts, VDD to VSS among them
   * - drc
     - OPEN
     - 23 of 26 rules (M4.S.2 8,905, M5.S.2 3,859, M4.AUX.3 3,158, M4.S.1 2,654 among them) on
       178 of the die's 888 windows
   * - routing
     - OPEN
     - 4 of 47 items: corner-spacing and other markers on every layer of the one-iteration route
   * - goals
     - PASS
     -
   * - levels, faults
     - N/A
     - flat block; no fault listed

Against the second pass, hold improved from -423 ps over 11,251 endpoints to -86 ps over 2,993, the
lvs shorts grew from 4,017 to 5,885 and the drc markers on the sampled windows fell, with the route
violations from 1,280,856 to 398,268. The timing, power and IR figures rest on the typical-only SRAM
models and are estimates.

Project checks
--------------

``make -k -j 4 checks`` on the same final database, run beside the sign-off run with its tables in
``build/checks_now``:

=================  ===============================================================  ======
check              figure                                                           result
=================  ===============================================================  ======
grade report       func slow: setup -1,157.3 ps, hold -82.4 ps, data slew 1,224.6 ps,   FAIL
                   clock slew 142.1 ps; 2,232 of 3,405 clock nets above the leaf
                   under 90% on M5 to M7 (92.6% of their length in all)
clock skew         clk 251.8 ps slow, 167.4 ps fast (earliest ``u_slot.flt_data``);  FAIL
                   ctl_clk 63.5 ps slow
SLVT share         5.3% of 183,004 cells                                            pass
utilization        48.5% at the floorplan, +13.2 points, no instance outside the L   pass
four-state reset   2,620 samples of the control outputs up to 517.3 ns, none         pass
                   unknown
scan shift         16 chains, 21,358 stages for 21,358 scan flip-flops              pass
=================  ===============================================================  ======

Setup with the built tree
-------------------------

The tree moves every register's clock by 740 to 835 ps, and each clock gate's pin runs 300 to 400 ps
ahead of its flip-flops, so the gates' enables lose that much of the period. After r12's tree the
worst 133 of 4,469 failing endpoints were clock-gate enables (48 in the deferred table's entry
gates, 32 in the miss entries', 28 in the slot entries'), led by a reset path into
``u_miss.deferred[0].u_entry_gate`` whose last inverter drove 20.5 fF at 260 ps of transition. The
tree stage's legalization had moved the gate away from its enable logic after the placement's repair.

The hold stage now repairs setup with propagated clocks before it sizes the delay lines (commit
bcc84c1). On r12's stitched database, at 4 threads, with the stage otherwise unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (hold stage without it)
     - with the tree's setup repair
   * - setup before the delay lines
     - -598.8 ps
     - -356.7 ps (250 passes, 65 cells, 817 s)
   * - hold endpoints after the stage (slow, fast)
     - 786, 1,044
     - 826, 1,076
   * - setup after the stage
     - -602.4 ps, TNS -763.1 ns
     - -421.1 ps, TNS -563.3 ns
   * - global routing: setup, hold, overflow
     - -995.4 ps, -83.6 ps, 55,793
     - -884.0 ps, -94.6 ps, 56,480

The flavour swap over every failing endpoint, which the placement stage runs after its repair, had
not ended after 35 minutes with propagated clocks and was left out; the last-gasp phase of
``repair_timing`` had not ended 20 minutes after its passes and is skipped. A ``repair_design`` on the
same stitched database found 6,108 slew misses (the cloned gate ``clone_1_u_req_in.u_feedback_gate``
among them) and inserted 13,279 buffers in 59 s, taking setup from -598.8 to -464.1 ps before
legalization. Run as the first step of the hold stage on the same database, the stage reached
-365.9 ps after the setup repair (13,295 cells added, 778 s), against -356.7 ps without, but the
incremental legalization then failed within 30 by 15 um (DPL-0017), the full legalization took
2,681 s and grew HPWL to 2,345,620 um, and the stage ended at -1,398.0 ps of setup with 828 and
1,169 hold endpoints, against -421.1 ps and 826 and 1,076 without it. The step was taken out
(in the commit that adds this record); the transitions it would mend stay open.

Repair on the global routes (``route_repair``) was probed on the global routes of the run without
``repair_design``: ``repair_design -max_wire_length 100`` inside an incremental global route had not
ended after 29 minutes at three threads and was stopped, so its effect on the bank read nets is not
known.

Run r13 through the tree
------------------------

Run r13_764711e (runs/placed_paths_5.rst) went on from its repair stage at six threads with the
hold stage of commit bcc84c1 (the tree's setup repair without ``repair_design``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13_764711e
   * - tree stage: setup, TNS, hold
     - -444.4 ps, -454.5 ns, -116.7 ps
     - -434.1 ps, -274.0 ns, -149.3 ps
   * - ``clk`` register arrivals, spread (1st to 99th percentile)
     - 93.5 ps (56.8 ps)
     - 120.9 ps (83.8 ps)
   * - clock pins over 40 ps
     - 232
     - 316
   * - tree legalization, HPWL against the placement
     - +7.7%
     - +5.0%
   * - setup with the tree, before and after its repair
     - -598.8 ps (no repair)
     - -536.2 to -367.5 ps
   * - hold endpoints before the delay lines (slow, fast)
     - 5,573, 6,918
     - 6,305, 7,657

The hold stage then stopped at its supply check: the incremental legalization failed within 30 by
15 um (DPL-0017), the full legalization grew HPWL by 16%, and a buffer from ``repair_timing -hold``
(``hold61178``) stood at (77.68, 35.10) um, in the channel between two banks, on an M1 rail piece
that reaches no strap (PSM-0069). Global routing was therefore not reached on r13. Why the rail piece
is cut off there, and why the legalization found no room within its first reach, was not traced.

Left open
---------

The route is one iteration deep, so lvs, drc and routing fail on its markers, and the extracted
timing carries the detours of an unfinished route. Setup is lost in three steps that are each larger
than the placed miss: the tree (-259.6 to -598.8 ps with propagated clocks), the global routes (-421
to -884 ps) and the extraction. The macros have typical views only, so every timing, power and IR
figure here is an estimate.
