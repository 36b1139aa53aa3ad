Fourth full pass: the frozen RTL to a GDS (run frz11)
=====================================================

Run ``frz11_eec8581`` took the frozen RTL (commit eec8581) with main's flow (commit 9127968, whose
flow files are those of the commit that carries this record) from its repair stage, recorded in
``runs/tree_hold_11.rst``, through the tree, stitch, hold, global route, detailed route, final and
GDS stages, at 8 threads, on the fixed outline. Stage figures are the stage reports' (SS and FF,
OCV, the grade's derates, 28 ps of uncertainty, propagated clocks, placement or global-route
parasitics) unless a script is named. Probes ran at 2 to 4 threads beside the pass.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Other figures
     - Time
   * - repair (``runs/tree_hold_11.rst``)
     - -92.5 ps / -3.4 ns
     -
     - 162,712 instances, SLVT 4.5%
     - 668 s
   * - tree
     - -394.9 ps / -108.1 ns
     - -120.6 ps / -381.2 ns
     - 230 clock gates at their registers; 1,925 trim buffers; clk arrivals 648.7 to 764.9 ps,
       spread 116.2 ps (64.7 ps from the 1st to the 99th percentile), worst clock slew 82.9 ps,
       242 pins over 40 ps
     - 2,216 s
   * - stitch
     -
     -
     - hop buffers as in ``runs/tree_hold_11.rst``
     - 434 s
   * - hold
     - -249.4 ps / -122.7 ns
     - -109.7 ps / -26.5 ns
     - setup repair with the tree -399.4 to -244.6 ps (14 cells); delay cells 10,251 + 61 + 6 in
       three rounds, 754 taken off again by the recovery; 3,293 endpoints held short by their setup
       slack; hold left at 820 (SS, worst -109.7 ps) and 1,220 (FF, -63.0 ps) endpoints
     - 2,863 s
   * - global route
     - -684.7 ps / -405.6 ns
     - -92.4 ps / -20.6 ns
     - overflow 89,860 (rst11: 98,839), 2,526,889 um
     - 2,329 s
   * - detailed route
     -
     -
     - one iteration: 411,138 violations at its end and 428,869 after post-processing (r12:
       398,268); 2,156,262 um of wire (M2 288,876, M3 550,642, M4 433,879, M5 388,715, M6 310,584,
       M7 183,564 um); 29.8 GB peak; no antenna violation (the kit's LEF gives no antenna rules)
     - 6,052 s
   * - final (extracted)
     - -911.2 ps / -599.5 ns
     - -114.0 ps / -29.5 ns
     - design area 41,096 um2
     - 668 s
   * - GDS
     -
     -
     - 331 MB, the ``fakeram7_128x64`` tag macros as empty cells (no layout in the kit)
     - 35 s

On the tree database ``scripts/failing_endpoints.tcl`` counts 1,671 failing setup endpoints
(-398.2 ps, -108.9 ns at SS alone): 1,474 flip-flop D pins, 58 clock gate enables (the worst, a data
buffer's gate from ``l2_fill_valid``), 112 macro pins and 27 ports. On the hold database it counts
2,728 (-266.5 ps, -144.3 ns): 1,682 D pins without delay cells and 695 behind them, 294 macro pins
and 53 gate enables, begun by the ``tau_u`` and ``tau_v`` inputs, the miss unit's picks and the slot
unit's in-flight slots more than by any other group. The hold stage gave back 154.8 ps of setup with
the built tree before adding its delay cells.

.. image:: routed_frz11.png

Metal of run frz11 from its GDS, M2 blue, M3 green, M4 yellow, M5 red, M6 violet and M7 teal
(``scripts/routed_picture.py``). No route crosses the notch (top right). M7 is densest in the middle
of the L's west part, west of the bend.

The worst setup path after extraction
-------------------------------------

The worst endpoints after the final stage are clock gate enables of the miss unit's deferred-pass
entries (-911.2, -808.0, -691.3 ps for entries 2, 4 and 38). The worst::

  Startpoint: g_reset[3].g_register.unit_reset_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_miss.deferred[2].u_entry_gate.u_cell
            (rising clock gating-check end-point clocked by clk)
                        831.9  831.9   clock network delay (propagated)
     2    3.8   53.0   96.3  928.2 v g_reset[3].g_register.unit_reset_reg/QN (SDFHx1_ASAP7_75t_L)
  ...
     2    4.4   18.9   31.4 1636.0 v load_slew21771/Y (BUFx3_ASAP7_75t_SL)
     1   64.9  727.9  154.4 1790.3 ^ _153150_/Y (INVx1_ASAP7_75t_SL)
              1164.6  336.9 2127.2 ^ u_miss.deferred[2].u_entry_gate.u_cell/ENA (ICGx3_ASAP7_75t_R)
                        456.2 1393.7   clock network delay (propagated)
                      -183.4 1216.1   library setup time
                              -911.2   slack (VIOLATED)

The ``INVx1`` that drives the enable stood 0.3 um from its gate on the repair database. The tree
stage moved the gate to the centre of its registers, 124.4 um away (from (65.6, 115.8) to
(174.8, 92.3) um); entry 4's gate moved 122.0 um the same way. Nothing buffers the enable net after
the move, so one ``INVx1`` drives 64.9 fF at 728 ps of slew, and the slew costs the gate 183.4 ps
of setup time. The gate's clock, 375.7 ps ahead of the reset register's, takes the rest. The next
change to the tree stage is a buffer on each enable that the move lengthens. Probe icg12 (below)
buffered these nets too, but by a repair of the whole design, which chained the shared enables.

Change: enable buffers after the gate move (run ena12)
------------------------------------------------------

``flow/cts.tcl`` now gives each clock gate that the move takes more than 40 um from its enable's
driver a chain of ``BUFx4`` on its enable pin alone, the first beside the driver and the others
evenly along the way, so that no buffer drives more than 40 um of wire. On frz11's repair database
(run ena12, 4 threads) the stage put 194 buffers on 69 enables. The tree and its trim were those of
frz11 (1,925 trim buffers, spread 116.1 ps, 64.7 ps from the 1st to the 99th percentile), with 265
clock pins over 40 ps against 242. With placement parasitics the gain is small, since the
estimate does not see the detour that the router took: setup after the tree went from -394.9 ps
and -108.1 ns to -388.7 ps and -98.7 ns (stage reports), and by ``scripts/failing_endpoints.tcl``
from 1,671 failing endpoints (58 gate enables, -398.2 ps) to 1,664 (56, -392.4 ps). The miss
entries' gates 8 and 14 went from -370.8 and -372.6 ps to -336.3 and -333.9 ps. The stage was not
taken past the tree, so its effect after routing is not measured; the figures of this record come
from frz11, without it.

The worst hold endpoints (-114.0 ps at SS) are data buffer registers loaded straight from the
``l2_fill_data`` inputs.

Where the overflow comes from
-----------------------------

``scripts/grt_probe.tcl`` (M2 to M7 for signals and M5 to M7 for clocks, layer adjustment 0.25,
five congestion iterations) routed each of frz11's databases globally, and
``scripts/congestion_map.py`` summed the markers of each report by area. The report of the
global-route stage stopped at 20,000 markers, so its area sums are lower bounds.

.. list-table::
   :header-rows: 1

   * - Database
     - GRT overflow
     - Crossbar
     - West of the crossbar
     - Bank row
     - Rest
   * - ``4_1_global.odb`` (global placement, before the placement stage's repair)
     - 10,127
     - 1,227
     - 63
     - 220
     - 6,472
   * - ``4_repair.odb``
     - 36,414
     - 22,883
     - 6,752
     - 3,516
     - 846
   * - ``4_cts.odb``
     - 59,843
     - 22,543
     - 9,019
     - 13,022
     - 1,453
   * - ``4_stitch.odb``
     - 64,213
     - 22,736
     - 9,249
     - 14,153
     - 1,811
   * - ``4_hold.odb`` (the stage's own global route)
     - 89,860
     - at least 20,886
     - at least 8,493
     - at least 24,352
     - at least 2,072

The crossbar's overflow comes with the placement stage's repair and legalization, and stays. On the
global placement most of it lies over the west part of the notch (x 220 to 300 um), where the
markers name mostly ``l2_wb_data`` and the feedback unit's ``wb`` nets, which are not yet buffered
there. What the tree and the hold stage add lies
mostly in the bank row, whose four 16 um channels between the data banks carry both banks' pins.
A count of the cells in those channels (5,376 um2 of rows) gives 2,470.5 um2 after repair (46%),
2,604.3 um2 after the tree and 2,927.6 um2 (54%) after the hold stage, which put 3,676 of its
delay cells (307.3 um2) there, on the banks' write pins, beside 188 scan hop buffers.

Those write pins miss hold before the stage by 33 to 68 ps at SS and 54 to 74 ps at FF, with the
bank clocks hung on the register tree at 690 to 721 ps. A probe moved each bank's clock buffer one
level up its tree branch, which clocks the banks 25 to 37 ps earlier. Each bank's hold, read-side
setup and write-side setup moved by that much:

.. list-table::
   :header-rows: 1

   * - Bank
     - Write setup (ps)
     - Hold SS / FF (ps)
     - Read setup (ps)
   * - 0
     - 100.5 to 70.9
     - -36.2 / -53.7 to 0.5 / -29.1
     - -95.3 to -58.6
   * - 1
     - 46.5 to 25.8
     - -56.0 / -68.6 to -31.1 / -54.3
     - -79.6 to -54.7
   * - 2
     - 21.9 to -2.0
     - -32.9 / -54.3 to -8.5 / -39.9
     - -86.4 to -62.1
   * - 3
     - 16.7 to -7.0
     - -67.3 / -73.5 to -38.7 / -56.3
     - 13.1 to 41.7
   * - 4
     - 141.3 to 110.1
     - -38.5 / -55.6 to 0.2 / -28.9
     - -160.3 to -121.6
   * - 5
     - 0.4 to -24.8
     - -33.9 / -54.3 to -2.5 / -37.6
     - -68.9 to -37.5
   * - 6
     - -94.1 to -118.7
     - -36.1 / -56.3 to -6.5 / -37.4
     - -34.5 to -4.9
   * - 7
     - -72.9 to -95.5
     - -67.8 / -73.7 to -40.4 / -57.8
     - -23.7 to 3.7

Banks 0 and 4 gain on every side; the others would trade write setup for read setup. Clearing the
FF hold at every bank would take about 70 ps, which no bank's write setup but 4's allows. The
probe is not in the flow.

Probes not taken
----------------

Crossbar region of 30% fill (run xb12). ``crossbar_fill`` 0.30 in place of 0.45 gave a 79.0 um
square region in place of 64.5 um, on frz11's synthesis. Placement legalization lengthened the
wires by 39% (frz11: 26%) before their recovery, and the global routes of its repair database
overflowed by 101,699 against frz11's 36,414, with 38.2% usage against 33.7%: the overflow left
the crossbar (14,265) for the strip west of it (27,110) and the bank row (25,810). Setup after the
repair stage was -117.4 ps and -23.9 ns against -92.5 ps and -3.4 ns. The larger region spreads
the crossbar's cells over more of the bank row's top edge, where the bank read nets already run.

A flat crossbar region (run xb12f). The same fill in a region 45 um high (138.7 by 45.0 um) left
global placement short of convergence (GPL-1010, 5,618 iterations at an overflow of 0.26, 2,798
s); the unit reset registers were all centred within 35 um of the region, and the placement
stage's drive buffering took 94,212 buffers. The run was stopped.

Clock gates split and their enables repaired (run icg12). On frz11's repair database, the gates
of over 64 loads were split into copies of up to 32 (69 gates, 470 copies), and after the gates
moved to their registers the placement stage's ``repair_design`` ran again (4,191 cells, 156 s).
The clk spread after legalization came to 162.2 ps (43.8 ps from the 1st to the 99th
percentile) against frz11's 116.2 ps (64.7 ps), with 168 pins over 40 ps against 242. Setup went
to -800.3 ps and -237.6 ns against -394.9 ps and -108.1 ns. The repair had laid each shared enable
net as a chain of about 20 buffers along its Steiner tree, 833 ps from ``l2_fill_valid``'s first
buffer to a copy's enable, and the copies still clock 215 ps ahead of the port's latency. A second
trial with a fanout limit of 8 made the repair take every net over 8 loads (17,075 buffers in
10,455 nets), so it measured more than the enables and was stopped.

Sign-off run
------------

``signoff run signoff/hilltop_tc.toml -j 8 --record`` on ``6_final.odb`` and ``6_final.gds`` ran
whole from a checkout of commit b3da767 (the frozen RTL, the pending list of that commit). A first
whole run, started at the end of the GDS stage, was stopped before its routing check ended and
left no verdict. The second ended after 11,711 s, the routing check's time::

  SIGNOFF OPEN hilltop_tc (not signed off): 19 passed; open: size, rtl, routing, ir, drc, lvs, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote its figures to ``runs/signoff.csv``. The reasons in brackets that the run prints
for open items are left out below.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, structure, design, bench, grid, coverage, equiv, crossings, gatesim, placement,
       mutants, power, macros, parasitics, corners, exceptions, constrained, sdc, goals
     - PASS
     - bench 16 of 16 (0.869 quads per clock), gatesim 24 of 24, coverage 100% of lines and
       branches, mutants with survivors 10 and 24, power 218.5 mW on the workload (an estimate)
   * - frozen, antenna, rebuilt, levels, faults
     - N/A
     - nothing is frozen, the kit's LEF gives no antenna rules, no rebuilt view or hardened level,
       no fault is listed
   * - size
     - OPEN
     - 1.0513e+05 cells, buffers and ties aside (at most 75,000)
   * - rtl
     - OPEN
     - 5 of 6 items; 1,769 of 21,453 registers' next states differ from the RTL, traced in
       ``runs/rtl_check.rst``
   * - routing
     - OPEN
     - 4 of 45 items; 169,639 markers in 39 rules (Lef58EolKeepOut M2 19,713, Short M2 15,590,
       Metal_Spacing M3 13,043 among them) and 113,785 shorts; none of 176,749 nets open
   * - lvs
     - OPEN
     - 6 of 7 items; 5,160 shorts (third pass: 5,885)
   * - drc
     - OPEN
     - 3 of 25 items; M4.S.2 9,202, M5.S.2 4,366, M4.AUX.3 3,139, M4.S.1 2,518 among them, on 171
       of the die's 851 windows
   * - ir
     - OPEN
     - drop 3.90% on VDD and 3.46% on VSS at slot macro 5 (at most 3%; third pass 4.46% and 3.93%),
       an estimate
   * - electrical
     - OPEN
     - 1 of 13 items; 45,522 pins over 60 ps at SS, worst 1.174 ns on a miss entry's gate enable;
       99 pins over their load
   * - clocks
     - OPEN
     - 11 of 16 items; port skew 160.5 ps at SS, 124.1 ps at TT and 105.6 ps at FF (at most
       46.9 ps; 1,585 of 3,498 port registers over at SS, worst a data buffer register); clock slew
       272.5 ps at TT (800 of 21,442 pins over 40 ps)
   * - slack
     - OPEN
     - 25 of 36 items; setup -0.911 ns at SS (4,853 of 45,762 endpoints), -0.494 at TT, -0.307 at FF;
       output setup -0.150 ns on ``l2_wb_data[92]``; hold -0.162 ns at SS, -0.128 ns at TT and
       -0.114 ns at FF (1,148, 1,594 and 2,373 endpoints), from ``l2_fill_data`` into the data buffers

The rtl check failed on a register that synthesis had merged into its copy, and passes since the
first RTL change after the freeze (``runs/rtl_check.rst``).

Project checks
--------------

``make -k checks`` on frz11's final database: SLVT share 5.4% (9,375 of 173,939 instances),
utilization 48.3% at the floorplan and 61.7% at the end with no instance outside the L, the
four-state reset simulation (2,620 samples of the control outputs up to 517.3 ns) and the scan
shift of all 16 chains (21,442 stages, as many as the scan flip-flops) pass. The grade report fails
(2,034 items out of limits): setup -911.2 ps and hold -162.1 ps at SS in func mode, data slew
1,173.7 ps, clock slew 301.3 ps, and 2,020 of 3,130 clock nets above the leaf under 90% on M5 to M7
(1,208 of them under 1 um long, 1,132 of those between trim buffers), 92.6% of the clock length on
M5 to M7 in all. The clock skew check fails: ``clk`` 255.3 ps at SS (729.3 to 984.6 ps) and
169.7 ps at FF, ``ctl_clk`` 7.5 and 6.2 ps.
