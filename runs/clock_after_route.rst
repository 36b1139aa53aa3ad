Clock arrivals from the tree stage to extraction (run frz11)
============================================================

The fourth pass (run ``frz11_eec8581``) left the tree stage with the register arrivals of ``clk``
within 116.2 ps (64.7 ps from the 1st to the 99th percentile) and 97 of its 3,497 port registers
more than 5% of the period (46.9 ps) from the mean arrival, with placement parasitics. Its
sign-off run found 1,585 of 3,498 port registers outside that band at SS, 160.5 ps at worst. This
record follows the arrivals from one to the other.

``scripts/clock_stage_arrivals.tcl`` wrote the late arrival at SS at the output of every cell that
drives a clock net, and at every register clock pin, once on ``4_cts.odb`` with placement
parasitics and once on ``6_final.odb`` with the flow's own extraction (``6_final.spef``), each
with the grade's derates and the built tree's port budgets. ``scripts/clock_stage_shift.py``
compared the two, stage by stage (a clock cell and the net that feeds it) and register by register.

Register arrivals
-----------------

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean
     - Spread (1st to 99th percentile)
     - Port registers outside 46.9 ps of the mean
   * - placement (tree stage)
     - 691.4 ps
     - 116.2 ps (64.7 ps)
     - 97 of 3,497, -42.7 to +73.5 ps
   * - the flow's extraction
     - 812.5 ps
     - 255.3 ps (159.7 ps)
     - 1,631 of 3,498, -83.2 to +172.1 ps

The shift is not even. By unit the mean register arrival moved by 164.4 ps in the data unit,
157.3 ps in the control unit and 152.1 ps in the tag unit, against 97.6 ps in the crossbar and
87.7 ps in the slot unit. The sign-off's own arrivals at SS give the same order (94.5, 88.7 and
84.0 ps against 32.3 and 24.3 ps, on a smaller mean shift of 54.8 ps), so the spread that the
tree stage trimmed does not survive the route.

Stages that moved
-----------------

Weighted by the register and macro pins below each stage, repair buffers (753 cells) carry 40.6%
of the shift, tree buffers (2,779) 33.8%, trim buffers (1,925) 12.9% and clock gates (230) 0.8%.
The stages that moved the most pins:

.. list-table::
   :header-rows: 1

   * - Stage (cell, the net that feeds it)
     - Pins below
     - Tree stage
     - Extracted
   * - ``clkbuf_1_0_0_clk``, fed by ``clknet_0_clk``
     - 8,598
     - 36.4 ps
     - 91.2 ps
   * - ``clock_delay47912``, fed by ``clknet_0_clk_regs``
     - 3,007
     - 32.3 ps
     - 91.0 ps
   * - ``clkbuf_1_1_0_clk``, fed by ``clknet_0_clk``
     - 7,903
     - 36.2 ps
     - 65.4 ps
   * - ``clkbuf_1_1_0_clk_regs``, fed by ``clknet_0_clk_regs``
     - 1,846
     - 34.3 ps
     - 64.6 ps
   * - ``wire47087`` (port chain), fed by ``net47071``
     - 21,354
     - 23.0 ps
     - 40.1 ps
   * - ``wire47088`` (port chain), fed by ``net47072``
     - 21,354
     - 22.6 ps
     - 39.5 ps

``clknet_0_clk`` and ``clknet_0_clk_regs`` are the first levels of the register and gated trees.
Each spans 68 to 69 um east and west of its ``BUFx24`` root at (170, 125) um, along the bend. Their
global-route guides in ``5_1_grt.odb`` reach up to 176 and 172 um in y, and the routed nets are 208.4
and 187.6 um long, on M5 to M7 with 44 and 42 vias: the global router took each about 50 um north
and back. The port chain's nets between x = 74 and 131 um are 25 to 32 um apart at their pins and
65 to 82 um long after routing. The global-route report places the worst overflow of the pass in
20 um squares at x = 140 to 200 um and y = 80 to 120 um (the crossbar, up to 8,972 in one square),
and the first levels of the tree run along its north edge, where the rows at y = 120 to 140 um
hold 2,208 in one square. The tree's top nets detour round the crossbar's overflow, and the
registers below the west half of the tree (data, control and tag units) come late by it.

Two further findings bear on the tree:

- The hold stage's setup repair swapped 33 of the tree's buffers to SLVT (32 ``BUFx12`` and
  ``clkbuf_0_clk`` itself), which moved the trimmed arrivals after the trim (counts of the masters
  that drive clock nets in ``4_stitch.odb`` and ``4_hold.odb``).
- The wire repair's buffers on the tree are the kit's smallest that serve (``BUFx3`` to ``BUFx6f``,
  most of them SLVT), and they drove 22 of the 30 nets of slowest clock slew after the tree stage
  (up to 82.9 ps against 40 ps, ``4_cts.clock.rpt``).

Run ena12, routed separately
----------------------------

Run ena12 (the same repair database and trim, one enable buffer an enable, its own hold stage,
global route and one-iteration detailed route) gives the same picture with the same scripts: the
mean register arrival went from 691.4 to 822.6 ps, the spread from 116.1 ps (64.7 ps) to 246.2 ps
(154.8 ps), and the port registers outside the band from 97 of 3,497 to 1,702 of 3,498 (-80.9 to
+165.4 ps). The control, data and request units moved by 175.6, 174.1 and 160.2 ps, the slot unit
and the crossbar by 106.3 and 105.2 ps. The stages that moved the most pins are again the port
chain along the bend (21,354 pins below, 15.9 to 25.0 ps each) and the first levels of both trees
(``clkbuf_1_0_0_clk`` 36.4 to 73.0 ps, the first trim buffer of the register tree's west half 32.3
to 86.9 ps).

Probes on the tree stage (runs ck14a, ck14b, ck14)
---------------------------------------------------

Each took ena12's repair database through the tree stage at 3 threads (2 for ck14b); their clock
figures are the stage's own report (placement parasitics, SS).

.. list-table::
   :header-rows: 1

   * - Run and change
     - Insertion (mean)
     - Spread (1st to 99th)
     - Worst port register
     - Clock pins over 40 ps
     - Setup after the tree
   * - ck14a: enable chains whole (194 buffers)
     - 691.4 ps
     - 124.0 ps (65.3 ps)
     - +73.5 ps
     - 239 (worst 81.9 ps)
     - -381.7 ps / -99.8 ns
   * - ck14b: ck14a, and each gated root moved beside a gate that the legalization took over
       10 um away (2 roots)
     - 690.8 ps
     - 124.0 ps (64.1 ps)
     - +72.0 ps
     - 238 (worst 81.9 ps)
     - -381.2 ps / -99.7 ns
   * - ck14: ck14a, every gated root beside its gate before the trim, and the 767 non-clock
       buffers on both trees swapped to ``BUFx12_ASAP7_75t_L``
     - 771.5 ps
     - 121.7 ps (68.6 ps)
     - +92.8 ps
     - 123 (worst 61.8 ps)
     - -425.7 ps / -110.0 ns

ck14b's change is in the flow: the two gate nets of 38 um leave the list of slow clock nets. In
ck14 the roots were moved before the tree's legalization, which then took the two gates on the
banks 36 um away from them as before; the swap halved the slow clock pins but added 80 ps of insertion,
which the clock gates' enables and the input paths pay, since their budgets count from the mean
register arrival while the gates sit higher in the tree.

ck14 also ran the hold stage with every cell that drives a clock net marked do-not-touch through
its repairs (6 threads, 3,006 s). Against ena12's hold stage:

.. list-table::
   :header-rows: 1

   * - Hold stage
     - ena12
     - ck14
   * - setup repair with the tree
     - -394.0 to -232.9 ps
     - -485.0 to -301.0 ps
   * - tree buffers swapped to SLVT by the repairs
     - 39 (38 ``BUFx12``, one ``BUFx24``)
     - 0
   * - delay cells, taken off again
     - 10,365, 763
     - 9,753, 639
   * - hold left (SS / FF)
     - 838 / 1,236, worst -101.5 / -65.2 ps
     - 127 / 892, worst -46.7 / -44.6 ps
   * - setup after the stage
     - -234.5 ps / -107.9 ns
     - -316.3 ps / -172.2 ns

The two changes of ck14 are not separated: the later tree and the untouched tree together leave
far less hold and far more setup. ck14 was stopped at the global route, and neither change is in
the flow.

What the record does not show
-----------------------------

The comparison is of one placement and one corner (SS). The flow's extraction gives a larger mean shift
than the sign-off's (121.1 against 54.8 ps); the order of the units is the same in both. The
route is one detailed-routing iteration with 428,869 violations left, so the extracted nets are
those of an unfinished route.
