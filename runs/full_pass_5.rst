Fifth full pass: the RTL after the freeze to a GDS (runs p5 and p5cf)
=====================================================================

Run p5 took the RTL of commit 558ddfb (the frozen RTL with the feedback unit's duplicate bit
dropped) from synthesis to a GDS on the fixed outline with the flow of commit f43adec, at 8
threads. That flow puts the enable chains of the tree stage in whole (commit 67e096c) and moves a
gated tree's root beside its gate (commit 764b121), but not the held enable buffers of commit
9da1dc4. Run p5cf started from p5's hold database with the clock-first global route of commit
ec5cda4 added (6 threads for the global route, 8 after it), and ran to a GDS beside it (run record
Clock nets routed ahead of the signals). Stage figures are the stage reports' (SS and FF, OCV,
the grade's derates, 28 ps of uncertainty, propagated clocks, placement, global-route or
extracted parasitics).

Stages of run p5
----------------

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
     - 177 s and 15 s
   * - placement
     - -398.1 ps / -81.5 ns
     -
     - 28,482 buffers in 8,548 nets by the repair; 883 input and 798 output buffers
     - 3,322 s
   * - repair
     - -61.6 ps / -0.9 ns
     - 24.5 ps
     - 152,281 cells, 57.0%
     - 605 s
   * - tree
     - -389.3 ps / -83.3 ns
     - -114.1 ps / -362.3 ns
     - 181 enable buffers on 68 enables; clk arrivals 628.9 to 745.4 ps, spread 116.5 ps (59.2 ps
       from the 1st to the 99th percentile); port registers within 46.3 ps of the mean; 500 clock
       pins over 40 ps, worst 104.1 ps
     - 2,263 s
   * - stitch
     -
     -
     - 1,995 hop buffers
     - 506 s
   * - hold
     - -262.3 ps / -108.7 ns
     - -75.9 ps / -31.0 ns
     - setup repair with the tree -394.5 to -214.3 ps; 10,375 delay cells, 580 taken off again;
       hold left at 753 (SS, -75.9 ps) and 1,054 (FF, -74.6 ps) endpoints; 172,640 cells, 61.2%
     - 2,864 s
   * - global route
     - -502.8 ps / -397.1 ns
     - -159.8 ps / -105.5 ns
     - overflow 76,065 (M6 24,813), 2,496,870 um
     - 2,396 s
   * - detailed route
     -
     -
     - one iteration, 392,763 violations; 2,126,228 um of wire (M2 282,480, M3 541,162, M4
       427,459, M5 381,314, M6 310,161, M7 183,649 um); 29.8 GB peak
     - 6,667 s
   * - final (extracted)
     - -649.8 ps / -534.6 ns
     - -166.2 ps / -130.7 ns
     - worst setup ``u_miss.table_pending[138]_reg/D`` behind an ``AND2x2`` driving 78.8 fF at
       392.6 ps and a ``NAND2x1`` driving 38.3 fF (613.7 ps); worst hold the write data pins of
       data bank 1
     - 796 s
   * - GDS
     -
     -
     - 197 cells
     - 39 s

The worst setup path at the global route was a data bank's read data into the crossbar
(``u_xbar.stage_texel[83]_reg``), with the bank clocked at 853.0 ps and the crossbar register at
641.1 ps, and 322.6 ps on one wire buffer of the bank read net. The miss entries' clock gate
enables, which led every earlier pass, are no longer among the worst paths.

Against the fourth pass (run frz11) and run ena12 after extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - Violations after the route
   * - frz11
     - -911.2 ps / -599.5 ns
     - -114.0 ps
     - 89,860
     - 428,869
   * - ena12
     - -804.7 ps / -568.3 ns
     - -132.9 ps
     - 87,127
     - 428,641
   * - p5
     - -649.8 ps / -534.6 ns
     - -166.2 ps
     - 76,065
     - 392,763
   * - p5cf
     - -564.3 ps / -371.2 ns
     - -95.3 ps
     - 59,780 (signal route)
     - 382,766

Run p5cf
--------

From p5's hold database, the clock-first global route (2,584 s at 6 threads, with pin access)
ended at -416.9 ps of setup (TNS -260.4 ns) and -73.0 ps of hold (TNS -29.9 ns), against p5's
-502.8 ps (-397.1 ns) and -159.8 ps (-105.5 ns), with 59,780 of overflow in the signal route. The
detailed route (7,035 s at 8 threads, 29.9 GB peak) left 382,766 violations and 2,119,506 um of
wire (M2 280,993, M3 537,148, M4 424,972, M5 374,520, M6 315,135, M7 186,735 um). After
extraction (668 s) setup is -564.3 ps (TNS -371.2 ns), again at ``u_miss.table_pending[138]``,
and hold -95.3 ps (TNS -31.3 ns), now at data buffer registers (``u_data.buffer[1].data[159]``)
rather than the banks' write pins.

The detailed router kept the first tree levels on their guides. By
``scripts/clock_net_lengths.tcl`` on the two final databases:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin box
     - p5 routed (M5 to M7)
     - p5cf routed (M5 to M7)
   * - ``clknet_0_clk``
     - 69.7 um
     - 175.1 um (99.6%)
     - 71.0 um (99.4%)
   * - ``clknet_0_clk_regs``
     - 69.7 um
     - 239.1 um (99.0%)
     - 70.4 um (98.9%)
   * - ``net46847``
     - 94.4 um
     - 254.4 um (99.7%)
     - 98.6 um (97.7%)
   * - ``net46658``
     - 93.0 um
     - 176.4 um (99.1%)
     - 98.7 um (99.4%)

Sign-off checks on run p5
-------------------------

``signoff run signoff/hilltop_tc.toml --only rtl,equiv,slack,clocks,electrical -j 4`` on p5's final
database (a partial run, so no sign-off)::

  PASS  equiv        6 of 6 items passed, 148 s
  PASS  rtl          6 of 6 items passed, 383 s

  OPEN  electrical   1 of 13 items passed, 2085 s
  OPEN  slack        25 of 36 items passed, 2086 s
    fail setup/func/SS: -0.64976 ns (at least 0), u_miss.table_has_free_reg/QN to
      u_miss.table_pending[138]_reg/D; 4514 of 45762 endpoints miss, by 542.8 ns in all
    fail output_setup/func/SS: -0.13183 ns (at least 0), u_feedback.wb_head_inverted[120]_reg/QN to
      l2_wb_data[104]; 41 of 798 endpoints miss, by 2.72 ns in all
    fail hold/func/SS: -0.16621 ns (at least 0), u_data.buffer[0].data[143]_reg/QN to
      u_data.bank[1].u_ram.u_macro/wd_in[15]; 1616 of 45729 endpoints miss, by 59.82 ns in all
    fail setup/func/TT: -0.33611 ns (at least 0), u_data.bank[0].u_ram.u_macro/rd_out[115] to
      u_xbar.stage_texel[83]_reg/D; 485 of 45762 endpoints miss, by 24.71 ns in all
    fail setup/func/FF: -0.20721 ns (at least 0), l2_wb_ready to u_l2.back_ready_seen_reg/D;
      46 of 45762 endpoints miss, by 3.506 ns in all
    fail hold/func/FF: -0.14998 ns (at least 0), u_data.buffer[1].data[176]_reg/QN to
      u_data.bank[1].u_ram.u_macro/wd_in[48]; 3861 of 45729 endpoints miss, by 126.1 ns in all
    fail slew/func/SS: 45484 pins over; worst wire42834/A 0.8652 ns (at most 0.06)
    fail capacitance/func/SS: 77 pins over; worst hold_delay_3933/Y 43 fF (at most 23.04)

The clocks check had not ended after about an hour and was stopped, with no verdict, to leave
memory for run p5cf's detailed route. The final netlist of the RTL after the freeze matches that
RTL and the synthesized netlist, which
the fourth pass's whole run could not show (run record The rtl check on the frozen RTL). Shift
mode misses only hold, on the same data bank write pins. The paths through the SRAMs are
estimates, since their timing views are typical only.

The project's checks (``make -k checks``) on p5's final database: the SLVT share is 5.8%, the
utilization 48.3% at the floorplan and 61.6% at the end with no instance outside the L, the
four-state reset simulation (2,620 samples) and the scan shift of all 16 chains (21,442 stages)
pass; the clock skew (``clk`` 263.5 ps at SS and 204.2 ps at FF) and the grade report (2,232 items
out of limits, 92.7% of the clock length above the leaf level on M5 to M7, with
``clknet_0_clk_regs`` routed 239.1 um and ``clknet_0_clk`` 175.1 um for spans of 69.7 um) fail.

Clock arrivals after extraction
-------------------------------

``scripts/clock_stage_arrivals.tcl`` with the flow's SPEF (SS only):

.. list-table::
   :header-rows: 1

   * - Run
     - Mean arrival of ``clk``
     - Spread (1st to 99th percentile)
     - Port registers outside 46.9 ps of the mean
   * - p5
     - 798.8 ps
     - 263.6 ps (163.9 ps)
     - 736 of 3,497, -64.3 to +95.0 ps
   * - p5cf
     - 687.4 ps
     - 153.1 ps (90.9 ps)
     - 152 of 3,497, -58.3 to +46.0 ps

The project's clock skew and grade report on p5cf's final database (``make skew grade``) still
fail, with ``clk`` at 153.1 ps at SS and 128.7 ps at FF (p5: 263.5 and 204.2 ps) and 2,088 items
out of limits (p5: 2,232). The grade report gives setup -564.3 ps and hold -82.3 ps at SS in func
mode, shift mode's hold now met (21.2 ps at SS, 8.0 ps at FF), clock slew up to 293.4 ps, and
44.9 mm of clock wire above the leaf level with 93.4% on M5 to M7 (p5: 55.0 mm, 92.7%); the nets
under 90% are short ones, most between trim buffers.

Every unit's registers are clocked 90 to 127 ps earlier on p5cf, and the control unit's 171 ps
earlier, so the clock-first route keeps most of what it gave at the global route (no port register
outside with global-route parasitics). The sign-off's own clocks check was not run on either
final database.
