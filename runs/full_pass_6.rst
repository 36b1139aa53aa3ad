Sixth full pass: the flow from a clean build (run p6)
=====================================================

Run p6 took commit 1e11e37 (the RTL after the freeze of commit 558ddfb, less the unused module
``tc_priority``) from synthesis to a GDS with ``make gds FLOW_THREADS=12``, from an empty build
folder. It is the first pass made whole by the flow of the main line, with the tree stage's held
enable buffers (commit 9da1dc4) and the clock-first global route (commit ec5cda4), where run p5cf
took p5's hold database through the new global route only. Synthesis gave 106,212 cells, the
count of run p5, so dropping the module left the netlist as it was. Stage figures are the stage
reports' (SS and FF, OCV, the grade's derates, 28 ps of uncertainty, propagated clocks,
placement, global-route or extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Other figures
     - Time
   * - synthesis and scan
     -
     -
     - 106,212 cells, 21,442 flip-flops, 230 clock gates
     - 76 s and 8 s
   * - placement
     - -334.3 ps / -90.1 ns
     -
     - 28,809 buffers in 8,632 nets by the repair; 883 input and 798 output buffers
     - 2,075 s
   * - repair
     - -71.5 ps / -1.7 ns
     - 26.2 ps
     - 153,017 cells, 57.1%
     - 363 s
   * - tree
     - -418.7 ps / -92.2 ns
     - -125.7 ps / -391.4 ns
     - 198 enable buffers on 76 enables; clk arrivals 650.6 to 789.5 ps, spread 138.9 ps (62.8 ps
       from the 1st to the 99th percentile); port registers up to 95.6 ps from the mean; 592 clock
       pins over 40 ps
     - 1,137 s
   * - stitch
     -
     -
     -
     - 211 s
   * - hold
     - -267.1 ps / -100.0 ns
     - -107.9 ps / -36.7 ns
     - 790 delay cells taken off again for setup; hold left at 1,219 (SS) and 1,635 (FF)
       endpoints, 3,434 held short by their setup slack; 174,087 cells, 61.4%
     - 1,198 s
   * - global route
     - -477.6 ps / -240.8 ns
     - -74.1 ps / -25.2 ns
     - overflow 68,077 (M6 17,283), 2,447,994 um
     - 827 s
   * - detailed route
     -
     -
     - one iteration, 412,832 violations; 2,131,519 um of wire (M2 287,005, M3 542,218, M4
       431,792, M5 370,266, M6 315,978, M7 184,258 um); 30.3 GB peak
     - 1,992 s
   * - final (extracted)
     - -691.6 ps / -340.2 ns
     - -117.3 ps / -28.3 ns
     - worst setup ``u_miss.query_pinned[6]_reg/D``
     - 354 s
   * - GDS
     -
     -
     - 196 cells
     - 22 s

At 12 threads the stages took 8,641 s (2 h 24 min), against about 5 h 30 min for p5 at 8 threads; the detailed
route's one iteration took 1,992 s (cpu 4 h 39 min) against p5cf's 7,035 s.

The worst setup path after extraction launches at 688.5 ps of clock and is captured at 593.9 ps,
so 94.6 ps of skew stand against it, and two of its cells drive far past the slew limit: the
launching ``SDFHx1`` (30.0 fF, 387.9 ps) and an ``OR4x1`` (25.5 fF, 246.6 ps). The tree and hold
stages had repaired those nets on placement parasitics; nothing repairs them on the routed wires.

Against the fifth pass after extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - Violations after the route
     - Port registers outside 46.9 ps
   * - p5
     - -649.8 ps / -534.6 ns
     - -166.2 ps
     - 76,065
     - 392,763
     - 736 of 3,497
   * - p5cf
     - -564.3 ps / -371.2 ns
     - -95.3 ps
     - 59,780
     - 382,766
     - 152 of 3,497
   * - p6
     - -691.6 ps / -340.2 ns
     - -117.3 ps
     - 68,077
     - 412,832
     - 247 of 3,498

The port register count is ``scripts/clock_stage_arrivals.tcl`` with the flow's SPEF at SS: the
``clk`` arrivals have a mean of 708.6 ps and spread over 176.1 ps (90.3 ps from the 1st to the
99th percentile), and the port registers lie -50.7 to +125.4 ps from the mean. The tree of p6
came out with a wider spread than p5's (138.9 ps against 116.5 ps), so the clock-first route
starts from a worse tree here than on p5cf.

Sign-off checks on run p6
-------------------------

``signoff run signoff/hilltop_tc.toml -j 6`` with every check but routing, drc, lvs, coverage,
mutants, faults and record, on p6's final database (a partial run, so no sign-off; 4,156 s)::

  SIGNOFF PARTIAL hilltop_tc (not signed off): 17 passed; open: size, ir, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels; not run: coverage,
    mutants, routing, drc, lvs, faults, record
  fail setup/func/SS: -0.69161 ns (at least 0), u_miss.deferred[29].stored_pass[64]_reg/QN to
    u_miss.query_pinned[6]_reg/D; 3685 of 45763 endpoints miss, by 334.4 ns in all
  fail hold/func/SS: -0.12484 ns (at least 0), l2_fill_data[428] to u_data.buffer[0].data[428]_reg/D;
    1099 of 45730 endpoints miss, by 24.8 ns in all
  fail hold/func/FF: -0.084915 ns (at least 0), l2_fill_data[430] to u_data.buffer[0].data[430]_reg/D;
    1447 of 45730 endpoints miss, by 31.66 ns in all
  fail port_skew/func/SS/clk: 0.11682 ns (at most 0.046875), u_data.buffer[0].data[249]_reg/CLK at
    0.7654, mean 0.6486; 206 of 3498 port registers over
  fail slew/func/TT: 225.98 ps (at most 40), u_miss.deferred[28].stored_pass[79]_reg/CLK; 776 of
    21442 pins over
  fail slew/func/SS: 44013 pins over; worst hold_delay_5736/Y 0.808 ns (at most 0.06)
  fail drop/VDD: 3.8984 % (at most 3), 27.3 mV at u_slot.ram[5].u_ram.u_macro (250.906, 100.32)
  fail cells: 1.0517e+05 cells (at most 75000), buffers and ties aside; 100000 planned

The passing checks are rtl, equiv, gatesim (24 of 24), bench, structure, crossings, placement,
grid, macros, corners, parasitics, power, sdc, constrained, exceptions, design and goals. Hold
misses now lead on data buffer registers loaded straight from ``l2_fill_data``, in shift mode as in
func, where p5 missed on the banks' write pins. The project's grade report gives shift-mode hold
+11.3 ps at SS on the same database. The likely cause is that OpenSTA passes no clock edge through
a clock gate whose SE is held at 1, so in shift mode the grade report leaves every register behind
a gate untimed, the data buffer registers behind ``u_data.buffer[0].u_gate`` among them, while the
sign-off times them. That was read from the sign-off's shift report, not shown by a run, and it is
a weakness of the grade report's shift mode. Paths through the SRAMs, power and the drop are estimates, since the SRAM views are
typical only.

Project checks
--------------

``make -k checks`` on the final database: the SLVT share is 5.6%, the utilization 48.3% at the
floorplan and 61.8% at the end with no instance outside the L, the four-state reset simulation
(2,620 samples) and the scan shift of all 16 chains (21,442 stages) pass; the clock skew (``clk``
176.1 ps at SS and 104.8 ps at FF) and the grade report (2,192 items out of limits; clock wire
above the leaf 44,966.8 um with 93.1% on M5 to M7) fail.

Repair on the global routes
---------------------------

``scripts/grt_repair_probe.tcl`` took p6's hold database through the clock-first global route at
3 threads (1,870 s, the same -477.6 ps, -240.8 ns and 68,077 as the stage) and counted 29,978
pins over the slew limit on global-route parasitics. ``repair_design`` inside an incremental
global route had not ended after 70 minutes on 177,067 nets and was stopped, as on the third pass
(it prints only a first and a final line, as at the placement stage, so its progress is not
known). With ``PROBE_INCREMENTAL=0`` at 6 threads, which reads the global-route parasitics once
and routes the design again after the repair, the global route took 1,145 s and ``repair_design``
had not ended after 61 minutes either, and was stopped. Its effect is not known, and a repair on
the routed wires needs a cheaper form than ``repair_design`` over all 177,067 nets.
