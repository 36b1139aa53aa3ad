Enable chains (run ena12)
=========================

Run ``ena12`` took frz11's repair database (the frozen RTL of commit eec8581) through the tree,
stitch, hold and global-route stages with the flow of commit b3da767, whose tree stage was meant to
put a chain of ``BUFx4`` on each clock gate enable that the move to its registers takes over 40 um
from its driver (``runs/full_pass_4.rst``). It put one buffer on each instead (see the correction
below). It ran at 8 threads beside the fourth pass's sign-off run. The
detailed route was stopped by the kernel after 4,821 s, when the router, the sign-off run's
routing check and its other jobs together ran out of the machine's 47 GB. The router had been
given the highest out-of-memory score so that the sign-off run would go on. A second start ended
with the machine's runs; the third, from the global-route database at 8 threads, ran the route
(6,549 s), the final stage (605 s) and the GDS.

Correction: one buffer an enable, not a chain
---------------------------------------------

``insert_buffer`` appends a number to the name that it is given, so the stage's lookup of each new
buffer by that name failed after the first buffer of every chain (STA-0363 in the stage log), and
the chain's later insertions found no load (RSZ-3015). The stage printed "194 enable buffers on 69
enables", the number of insertions it tried; ena12's ``4_cts.odb`` holds 69 buffers named
``enable_buffer_*``, one on each enable, at (n - 1)/n of the way from the driver to the gate for a
chain of n. The figures of ena12 below are for that single buffer. The tree stage now finds each
new buffer as the driver of its load's net and stops when none was put in. Run ck14a (3 threads)
ran the stage with that change on the same repair database: 194 buffers on 69 enables, with no
STA-0363 or RSZ-3015 in its log, and setup after the tree of -381.7 ps / -99.8 ns against ena12's
-388.7 ps / -98.7 ns. Its worst path at the tree stage is ``l2_fill_valid`` into a data buffer's
gate enable; ck14a was not taken further.

Chains through the hold stage (run ck14b)
-----------------------------------------

Run ck14b (ck14a's tree stage with the gated-root move, 6 threads) took the whole chains through
the stitch, hold and global-route stages with the flow of main: setup with the tree -386.9 to
-238.8 ps, 10,313 delay cells with 792 taken off again, hold left 812 (SS) and 1,256 (FF)
endpoints at -85.1 and -56.9 ps, setup after the stage -238.9 ps / -109.7 ns; at the global route
-651.0 ps / -357.7 ns, overflow 88,271 (ena12 -580.2 ps / -394.3 ns, 87,127). The worst path is miss
entry 14's gate enable, whose last buffer drives 36.4 fF at 311.6 ps of slew to the gate. Of the
194 enable buffers 171 were left after the hold stage: its setup repair took out the last three of
that enable's four and upsized the first to ``BUFx6f_ASAP7_75t_SL``, which then drives the 115 um
to the gate alone. Before that, in the tree stage, the chain's last two buffers had ended 24 and
15 um west of the places the stage gave them, 54 um short of the gate. Two changes were tried:

- Run ck14d ran ck14a's tree stage again with the enable buffers held in place, with the clock
  cells, through the wire length recovery (3 threads). The chain's last two buffers ended 9 and 12
  um (in x) from their places, where the first legalization took them, against 24 and 15 um on
  ck14b; setup after the tree was -382.6 ps / -101.1 ns. This is in the flow.
- Run ck14c ran ck14b's hold stage again from its stitch database with the 194 enable buffers
  do-not-touch through the stage's repairs (6 threads, 2,903 s). All 194 stayed; setup with the
  tree went from -386.9 to -298.4 ps (ck14b -238.8 ps), and after the stage it was -307.6 ps /
  -110.2 ns (ck14b -238.9 ps / -109.7 ns), with 802 (SS) and 1,212 (FF) hold endpoints left at
  -89.7 and -65.7 ps. At its global route (2,670 s) setup was -562.6 ps / -364.5 ns against
  ck14b's -651.0 ps / -357.7 ns, led by miss entry 8's gate enable, and overflow 90,218 against
  88,271; hold was -229.3 ps / -120.6 ns against -118.4 ps / -83.1 ns, worst at ``l2_fill_data``
  into data buffer 1, whose register clock the global routes put at 935.4 ps against the input's
  626.6 ps. The change is not in the flow.

Stages
------

Figures are the stage reports' (SS and FF, the grade's derates, propagated clocks, placement or
global-route parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - frz11 (no enable buffers)
     - ena12 (one buffer an enable)
   * - tree: setup WNS / TNS
     - -394.9 ps / -108.1 ns
     - -388.7 ps / -98.7 ns (69 buffers on 69 enables)
   * - hold stage: setup repair with the tree
     - -399.4 to -244.6 ps, 14 cells
     - -394.0 to -232.9 ps, 23 cells
   * - hold stage: delay cells
     - 10,318, 754 taken off again, 3,293 endpoints held short
     - 10,365, 763 taken off again, 3,286 endpoints held short
   * - hold stage: setup after
     - -249.4 ps / -122.7 ns
     - -234.5 ps / -107.9 ns
   * - hold stage: hold left (SS / FF)
     - 820 / 1,220 endpoints, -109.7 / -63.0 ps
     - 838 / 1,236 endpoints, -101.5 / -65.2 ps
   * - global route: setup WNS / TNS
     - -684.7 ps / -405.6 ns
     - -580.2 ps / -394.3 ns
   * - global route: hold WNS / TNS
     - -92.4 ps / -20.6 ns
     - -114.5 ps / -23.3 ns
   * - global route: overflow, wire
     - 89,860, 2,526,889 um
     - 87,127, 2,522,072 um
   * - detailed route (one iteration): violations, wire
     - 428,869, 2,156,262 um
     - 428,641, 2,151,646 um
   * - after extraction: setup WNS / TNS
     - -911.2 ps / -599.5 ns
     - -804.7 ps / -568.3 ns
   * - after extraction: hold WNS / TNS (SS)
     - -114.0 ps
     - -132.9 ps / -29.6 ns

The incremental legalization of the hold stage failed within 30 by 15 um (DPL-0036) on both runs
and fell back to the placement stage's reach.

The worst endpoints at the global route
---------------------------------------

The single buffers took 104.5 ps off the worst endpoint at the global route, but the miss unit's entry
gates still lead: entries 4, 14, 6, 8 and 23 at -580.2, -490.4, -467.0, -466.9 and -450.6 ps,
then the footprint's T1 gate at -420.3 ps and a replay command bit at -412.4 ps. Entry 4's path,
followed through the global-route database with placement parasitics (where it is -146.1 ps), starts
at the miss unit's reset register at (108.9, 109.9) um, runs east through drive and wire buffers
to (224.3, 113.9) um, back west to the enable logic at (78.0, 115.3) um, and east again through the
one new buffer to the gate at (178.5, 92.6) um. The buffer shortens the last hop only. The
enable logic stays where the gate stood before the tree stage moved it, so the enable still
crosses the miss table twice, and the gate's clock runs 300 to 400 ps ahead of its registers'.

After extraction the worst setup path is still entry 4's gate enable (-804.7 ps): the unit reset
register's fan-out runs through eleven drive and wire buffers to the enable logic, whose ``INVx1``
drives 30.0 fF at 334.5 ps of slew to the one enable buffer, and that ``BUFx4`` drives 47.2 fF at
142.5 ps to the gate. The gate's clock arrives at 460.9 ps against the reset register's 854.5 ps.
The worst hold endpoint is ``l2_fill_data[368]`` into data buffer 0's register (-132.9 ps), the
group described below.

Hold left after the hold stage
------------------------------

``scripts/hold_groups.tcl`` on frz11's hold-stage database groups the endpoints under 0 by start
and end, with the worst setup slack of each group:

.. list-table::
   :header-rows: 1

   * - Start to end
     - SS endpoints, worst hold
     - FF endpoints, worst hold
     - Worst setup of the group
   * - ``l2_fill_data`` to the data buffer registers
     - 556, -106.7 ps
     - 622, -62.2 ps
     - 75.0 ps (SS group), 56.5 ps (FF group)
   * - data buffer registers to the banks' write data pins
     - 208, -50.7 ps
     - 471, -59.4 ps
     - -116.0 ps, -122.3 ps
   * - tag write buffers to the tag macros' write data pins
     - 29, -42.8 ps
     - 75, -47.5 ps
     - -16.5 ps
   * - tag write buffers to the tag macros' address pins
     - 4, -16.7 ps
     - 15, -36.4 ps
     - -2.9 ps, -26.0 ps
   * - other groups
     - 9
     - 30
     -
   * - all
     - 806
     - 1,213
     -

The largest group takes ``l2_fill_data`` straight into the data buffer registers. Its input delay
is given from the mean register arrival of ``clk`` (555.4 ps at SS for hold), while these registers
are clocked at 706.8 ps, so each path needs about 150 ps of delay. The group's worst setup
slack is 75.0 ps, and that of the worst hold endpoint 208.3 ps. The hold stage gives an endpoint no more cells than its setup slack pays for at 100 ps a
cell, so most of them get one cell or none. The second group, the data buffers into the banks'
write pins, misses setup and hold at once.

``scripts/hold_cell_delays.tcl`` read the library delay of every 50th delay cell on the same
database, before derating:

.. list-table::
   :header-rows: 1

   * - Corner, bound
     - 10th percentile
     - Median
     - 90th percentile
     - Largest
   * - SS, late
     - 63.3 ps
     - 82.4 ps
     - 119.4 ps
     - 234.1 ps
   * - SS, early
     - 60.0 ps
     - 79.4 ps
     - 117.9 ps
     - 231.1 ps
   * - FF, late
     - 34.3 ps
     - 41.5 ps
     - 59.3 ps
     - 106.0 ps
   * - FF, early
     - 32.8 ps
     - 40.0 ps
     - 58.5 ps
     - 104.8 ps

These are 382 arcs (rise and fall) of 191 of the 9,564 cells left after the stage.

The stage counts 50 ps (SS) and 28 ps (FF) of early delay a cell and charges 100 ps of late delay
a cell against setup. The median cell gives about 75 ps early and 92 ps late at SS after the
grade's derates, so the count asks for more cells than the slack can pay for, and the cap matches
the median cell.

A probe (run hc13, 6 threads) ran ena12's hold stage again from its stitch database with the
median figures, 75 ps (SS) and 38 ps (FF) a cell for the count and 92 ps for the cap:

.. list-table::
   :header-rows: 1

   * - Hold stage
     - ena12 (50, 28, 100 ps)
     - hc13 (75, 38, 92 ps)
   * - delay cells, taken off again
     - 10,365, 763
     - 9,584, 894
   * - endpoints held short by setup
     - 3,286
     - 2,078
   * - hold left after the rounds (SS / FF)
     - 649 / 1,273
     - 572 / 1,057
   * - hold left after legalization and recovery (SS / FF)
     - 838 / 1,236, worst -101.5 / -65.2 ps
     - 994 / 1,426, worst -101.3 / -65.3 ps
   * - setup after the stage
     - -234.5 ps / -107.9 ns
     - -221.2 ps / -108.5 ns
   * - time
     - 2,779 s (8 threads)
     - 3,246 s (6 threads)

The probe put 781 fewer cells in and left fewer endpoints short before the legalization, but the
recovery took more cells off and more endpoints miss at the end. It was not taken into the flow,
and neither setting was changed.
