Setup after the tree: reset registers, scan hop buffers and delay cell recovery
==============================================================================

Run tf10_f7bfeb3 ended its repair stage at -38.2 ps and its hold stage at -376.5 ps
(``runs/placed_paths_7.rst``). This record reads where the setup went between the two, and measures
the changes made for it. Every figure is at SS with OCV, the grade's derates and 28 ps of
uncertainty, with propagated clocks and placement parasitics, in func mode, from
``scripts/failing_endpoints.tcl`` (a single corner, so its TNS differs from the stage reports, which
time both corners) unless a stage report is named. Runs are at four threads, beside other runs.

Where the setup went on tf10
----------------------------

Failing setup endpoints of tf10's databases after each stage:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst slack
     - TNS
     - Failing endpoints
     - Clock gate enables
     - Flip-flop D pins
     - Macro pins
     - Ports
   * - ``4_cts.odb``
     - -421.7 ps
     - -113.1 ns
     - 2,152
     - 105, worst -421.7 ps
     - 1,906, worst -355.1 ps
     - 65, worst -79.8 ps
     - 76, worst -46.6 ps
   * - ``4_stitch.odb``
     - -607.3 ps
     - -324.6 ns
     - 3,045
     - 121, worst -607.3 ps
     - 2,762, worst -365.4 ps
     - 83, worst -94.5 ps
     - 79, worst -62.8 ps
   * - ``4_hold.odb``
     - -376.5 ps
     - -400.5 ns
     - 5,069
     - 137, worst -363.1 ps
     - 3,868, worst -234.7 ps (1,182 through delay cells)
     - 1,001, worst -376.5 ps (730 through delay cells)
     - 59, worst -52.8 ps

Three causes stand out.

The reset tree. The clk reset synchronizer's second stage, ``u_reset_sync.q_reg``, was the start
of 641 failing endpoints after the tree, of 1,430 after the stitch and of 1,290 (-160.2 ns) after
the hold stage, the largest share of each TNS. Its tree reached all 21,000 flip-flops and the clock
gates across the whole L through some 25 buffers, about 900 ps, and the clock gates' enables, whose
clock pins run 150 to 330 ps ahead of their flip-flops, met it worst::

  Startpoint: u_reset_sync.q_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_miss.deferred[15].u_entry_gate.u_cell
            (rising clock gating-check end-point clocked by clk)
                        654.6  654.6   clock network delay (propagated)
       2   32.8  424.9  216.1  870.7 ^ u_reset_sync.q_reg/QN (SDFHx1_ASAP7_75t_L)
  ...
                 310.3   47.1 1765.1 ^ u_miss.deferred[15].u_entry_gate.u_cell/ENA (ICGx3_ASAP7_75t_R)
                        327.5 1265.0   clock network delay (propagated)
                               -607.3   slack (VIOLATED)

The stitch's scan output. The same register drove 32.8 fF at 425 ps of slew after the stitch: it
ended chain 3, and its ``QN`` net, which also feeds the reset tree's first buffer, took
``scan_out[3]`` on the west edge with the port's 10 fF. The stitch adds no other cell, and this one
net took the failing endpoints from 2,152 to 3,045 and the worst from -421.7 to -607.3 ps. Some
2,052 shift hops of 10 um or more also hung their wire on a functional net.

The delay cells. The hold stage's incremental legalization failed within 30 by 15 um, as on every
run, and the placement stage's reach of 120 by 60 um moved its delay cells off their pins
(``scripts/delay_cell_distance.tcl``)::

  10711 delay cells, by load and distance from it
    cell 00-5 um           4349
    cell 05-20 um          2315
    cell 20-50 um           761
    cell >50 um              28
    macro pin 00-5 um       346
    macro pin 05-20 um     1824
    macro pin 20-50 um      998
    macro pin >50 um         90

A delay cell 20 to 90 um from its pin drives that wire. The worst path after the stage ends at a
data bank's write pin through two of them, 221.2 and 264.9 ps, where the setup cap had allowed
100 ps a cell::

       1   11.7   43.9   42.7 1364.8 ^ drive4748/Y (BUFx4_ASAP7_75t_L)
       1   16.2  309.6  221.2 1586.0 ^ hold_delay_3605/Y (HB4xp67_ASAP7_75t_L)
       1   13.0  255.1  264.9 1850.9 ^ hold_delay_3606/Y (HB4xp67_ASAP7_75t_L)
                 193.0   14.2 1865.1 ^ u_data.bank[5].u_ram.u_macro/wd_in[67] (fakeram_256x128)
                               -376.5   slack (VIOLATED)

Before the stage, that pin missed hold by 28.5 ps at SS and 46.3 ps at FF: its data starts at a
flip-flop behind a data buffer's clock gate, clocked at 529.9 ps, and the bank's clock pin hangs on
the register tree at 658.6 ps. The macros of tf10's stitched database miss hold at their inputs by up to 68 ps,
while their setup slack runs from -94.5 to 269.5 ps at the inputs and from -144.0 to 430.3 ps at the
outputs, so no single shift of the macro clocks mends both.

Changes
-------

- Reset registers (commit 3ca8ce5). The second stage drives one kept register for each of seven
  units, each placed at the mean position of its loads like the second stage. The request, feedback
  and control units keep the direct reset: the request unit counts the stall cycles and the control
  unit holds the counters, which count from the clock that the second stage releases, and the
  feedback unit's ``l2_wb_valid`` is one gate at its pin from registers that may drive nothing else
  (a gate for the reset there broke that rule of the placement stage on the first trial). The second
  stage holds ``flt_valid``, ``l2_rd_valid`` and ``l2_fill_ready`` at 0, so the ports keep the
  clocks of a direct reset. A first trial with every unit behind a register failed the bench's reset
  monitor (a port active one clock into the reset) and then the STALL_CYCLES count (one cycle short);
  the bench was not changed. With the final form the bench passes 16 of 16, coverage is 100% of lines
  and branches, and the mutants are 28 of 30 and 20 of 20 with the same survivors, 10 and 24
  (``signoff run --only design,bench,coverage,mutants -j 4``).
- Scan hop buffers (commit 3ca8ce5). The stitch puts a ``BUFx2`` beside a flip-flop whose next
  stage lies over 10 um away, and at the end of every chain, so the functional net sees one input
  pin.
- Delay cell recovery (commit 3ca8ce5). After the hold stage's legalization, each failing setup
  endpoint loses those delay cells of its worst path that are slower than the cap's 100 ps, the
  slowest first, until its miss and the setup margin are covered, in two passes.

Measured
--------

Run st11 stitched tf10's tree again with the hop buffers (2,068 buffers; the incremental
legalization within 30 by 15 um failed and the one within 120 by 60 um added no HPWL), then ran
main's hold stage without the recovery. Its hold report (both corners, ``scan_en`` free):

.. list-table::
   :header-rows: 1

   * - Step
     - tf10
     - st11
   * - setup with the tree, before and after its repair
     - -607.3 to -362.5 ps
     - -432.1 to -216.4 ps
   * - before the delay cells: setup TNS
     - -240.4 ns
     - -94.9 ns
   * - after the stage: setup
     - -376.5 ps, -376.1 ns
     - -523.6 ps, -235.1 ns
   * - after the stage: hold endpoints (SS, FF)
     - 93 (-36.6 ps), 224 (-47.8 ps)
     - 94 (-37.6 ps), 232 (-48.3 ps)

st11's worst path after the stage is again a bank write pin behind two displaced delay cells
(275.9 and 281.1 ps). The recovery, probed on tf10's stage result, took off 1,668 cells in two
passes and took setup from -376.5 ps and -410.3 ns to -363.1 ps and -293.2 ns at SS, led then by a
clock gate enable; hold came back at 709 (SS) and 1,599 (FF) endpoints, worst -80.3 and -56.0 ps.
Taking off every delay cell of the failing paths, whatever its delay, took off 1,704 cells for the
same setup.

Probe: clock gates split by location (not taken)
------------------------------------------------

A clock gate roots its own subtree, so its clock pin runs ahead of its flip-flops by that subtree's
depth, and its enable loses as much. Probe icg11 ran the tree stage on tf10's repaired database with
every gate of more than 64 loads copied, one copy for each group of up to 32 neighbouring loads (the
loads halved along the longer side of their box), the copies sharing the gate's clock, enable and
scan enable nets: 69 gates, 470 copies. Its stage report against tf10's:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - tf10_f7bfeb3
     - icg11
   * - trim delay buffers
     - 1,460
     - 846
   * - ``clk`` register arrivals
     - 610.2 to 803.4 ps (193.1 ps)
     - 617.8 to 706.7 ps (88.9 ps)
   * - 1st to 99th percentile
     - 71.5 ps
     - 40.2 ps
   * - clock pins over 40 ps
     - 283
     - 73
   * - setup
     - -421.7 ps, -114.3 ns
     - -800.7 ps, -261.1 ns
   * - hold
     - -181.1 ps
     - -102.6 ps

The tree comes out much tighter, but setup is worse: each enable net now reaches its copies
unbuffered, and the worst one drove 16 copies over 87.9 fF at 1,130.8 ps of slew::

    16   87.9 1130.8  435.8 1758.9 ^ _163480_/Y (OR3x1_ASAP7_75t_L)
               1285.3  229.6 1988.5 ^ u_tag.u_head_gate.u_cell_split15/ENA (ICGx3_ASAP7_75t_R)
                       437.9 1375.4   clock network delay (propagated)

The copies' clock pins still ran 206 ps ahead of the launching flip-flop (437.9 against 643.8 ps),
since the builder gives a subtree of 17 to 32 sinks more than one level. Splitting would need the
enable nets buffered and shallower subtrees under the copies; it is not in the flow.

Run rst11 and the frozen RTL
----------------------------

Run rst11_3ca8ce5 took the reset rework (commit 3ca8ce5) through synthesis, placement, repair, tree,
stitch and hold, with all three changes. Its figures, from the stage reports unless
``scripts/failing_endpoints.tcl`` is named:

.. list-table::
   :header-rows: 1

   * - Stage
     - rst11_3ca8ce5
     - tf10_f7bfeb3
   * - repair: setup, failing endpoints
     - -57.5 ps, -5.5 ns, 257
     - -38.2 ps, -1.0 ns, 82
   * - tree: setup, hold
     - -448.2 ps, -152.3 ns; -255.1 ps
     - -421.7 ps, -114.3 ns; -181.1 ps
   * - tree: ``clk`` register arrivals
     - 659.8 to 889.7 ps (229.9 ps; 90.7 ps from the 1st to the 99th percentile), 391 clock pins
       over 40 ps, 2,329 trim buffers
     - 610.2 to 803.4 ps (193.1 ps; 71.5 ps), 283 pins, 1,460 trim buffers
   * - stitch (script): setup, failing endpoints
     - -452.4 ps, -170.7 ns, 2,513 (tree: -452.5 ps, -153.7 ns, 2,396); 2,122 hop buffers
     - -607.3 ps, -324.6 ns, 3,045 (tree: -421.7 ps, -113.1 ns, 2,152)
   * - hold stage: setup with the tree, before and after its repair
     - -519.4 to -306.6 ps
     - -607.3 to -362.5 ps
   * - hold stage: delay cells
     - 9,581 placed, 529 taken off again by the recovery (525 and 4 in its two passes)
     - 10,711
   * - after the hold stage: setup
     - -313.8 ps, -211.9 ns
     - -376.5 ps, -376.1 ns
   * - after the hold stage: hold endpoints (SS, FF)
     - 413 (-97.1 ps), 1,041 (-66.1 ps)
     - 93 (-36.6 ps), 224 (-47.8 ps)
   * - after the hold stage (script): failing setup endpoints
     - 2,769, of which 4 run through delay cells (-17.8 ps)
     - 5,069, of which 1,916 run through delay cells

The reset synchronizer's second stage now begins 193 failing endpoints after the tree (-10.7 ns),
where it began 641 on tf10 and the most TNS; after the hold stage it begins 209 (-13.3 ns); which
units those endpoints lie in was not read. The stitch now costs 117 endpoints and 17 ns instead of
893 and 211 ns. Displaced delay cells no longer lead: 9,052 cells remain after the recovery,
1,299 of them 20 um or more from their load. The tree of this run came out wider than tf10's
(229.9 against 193.1 ps), and its hold misses before the delay cells were larger (-207.1 against
-157.6 ps at SS), which with the recovery leaves more hold endpoints than on tf10. The worst setup
path after the stage runs from the ``l2_fill_valid`` port, 515 ps after the mean register clock,
to the enable of a data buffer's clock gate whose clock pin is 391 ps ahead of that mean::

                        763.9  763.9   clock network delay (propagated)
                        515.0 1278.9 ^ input external delay
       1   18.9  109.9   52.9 1475.7 ^ _167778_/Y (NAND2x2_ASAP7_75t_SL)
                 141.6   31.6 1507.2 ^ u_data.buffer[0].u_gate.u_cell/ENA (ICGx3_ASAP7_75t_R)
                        372.5 1310.0   clock network delay (propagated)
                               -313.8   slack (VIOLATED)

The next largest groups start at ``u_tag.head_reg`` (319 endpoints, -30.9 ns), the slot unit's
in-flight slots (240, -17.9 ns) and the data banks' read outputs (363, -17.3 ns).

rst11's repair stage missed the placement target at ``l2_rd_valid`` (-57.5 ps): the second stage,
which held the port at 0 in reset, lies among the loads of the units that it resets directly, far
from the port. The freeze commit eec8581 holds the three ports by their own unit's reset register
instead (bench 16 of 16, coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20 with
survivors 10 and 24, ``signoff run --only design,bench,coverage,mutants -j 4``; CI on 45ca49f passed,
"4 passed, 0 failed", in 33 minutes). Run frz11_eec8581, the frozen RTL, solved the height 229.35 um
at 48%, which rounds to the fixed 229.50 um, and ended its repair stage at -92.5 ps and -3.4 ns with
128 failing endpoints (rounds -105.1, -94.2, -92.5 ps), led by the tag unit's lookahead status
(``u_tag.ahead_status[7]_reg``, -92.5 ps) and the footprint's ``t0_same_y`` (-72.1 ps).
The three held ports have setup slack of 88.5 ps (``l2_rd_valid``), 294.4 ps (``flt_valid``) and
87.9 ps (``l2_fill_ready``) on frz11, against -57.5, 118.0 and -13.3 ps on rst11 (ideal clocks,
placement parasitics). Placed slack has moved by tens of
picoseconds between runs of nearly one RTL before (run record Placed paths: fence release, T3 bank
addresses and repair rounds); frz11 was not taken through the tree.

rst11's hold database was then routed globally (``make grt``, 8 threads, 2,684 s). The routes
overflow by 98,839 (r12: 55,793), most on M6 (30,915) and M4 (20,026), over 2,547,203 um of wire::

  Total          8492363       3692283           43.48%            30 / 28 / 98839

With global-route parasitics setup is -771.3 ps and -524.6 ns and hold -196.5 ps (r12: -995.4 and
-83.6 ps). The worst setup path again ends at a bank write pin, now through two BUFx2 that
``repair_timing -hold`` had put in, each on about 20 fF of wire. This run was not routed further, and
its congestion map was not drawn.

The legal placement of rst11 after the hold stage, drawn by ``scripts/layout_picture.py``:

.. image:: hold_rst11.png
