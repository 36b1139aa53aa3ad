Placed paths: register copies, footprint block numbers at T1, slot macro pins
============================================================================

Run r13_764711e takes the RTL of commit 764711e from synthesis to the repair stage at six threads,
beside other runs. Against run r12_5e63c70 it adds one round of RTL changes and the floorplan and
placement changes of runs/slot_and_port_wires.rst:

- tag stage: kept copies of ``head`` for each port's compare select, the set select and the staged
  tag select; ten copies of the ``from_pass`` select towards the miss unit's query blocks; kept
  copies of ``staged_way``, of the write entries' half match and of ``staged_same``;
- footprint: block numbers summed at T1 for the pass's two lookups only (the sixteen T0 adders and
  the 447 ``t1_block`` flip-flops are gone), bank rows and pitch kept per pixel, one load split,
  picks registered on their own;
- miss unit: the deferred table's free entry held in a register and chosen a clock ahead, command
  read and address ports to the data unit from kept copies of the valid bits;
- feedback, L2 and slot units: kept copies of the write-back wait and ready bits, L2 events from
  registers, and a slot pick that no longer selects across 96 bits with one flag.

Slack is at SS after the repair stage with OCV, the grade's derates and 28 ps of uncertainty, from
``scripts/path_groups.tcl`` on ``4_repair.odb``. Instance counts include tap cells and were counted
in the database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12_5e63c70
     - r13_764711e
   * - cells at synthesis
     - 107,675
     - 105,951
   * - instances after repair
     - 174,073
     - 171,933
   * - SLVT instances after repair
     - 9,009
     - 8,589
   * - worst setup slack
     - -259.6 ps
     - -307.4 ps
   * - total negative slack
     - -128.6 ns
     - -66.9 ns
   * - failing endpoints after the flavour swap
     - 2,056
     - 1,017

Groups
------

.. list-table::
   :header-rows: 1

   * - Group (start -> end)
     - r12_5e63c70
     - r13_764711e
   * - ``u_tag.head_reg`` -> T3 loads
     - -259.6 ps
     - -9.4 ps
   * - crossbar write -> slot macro pins (estimate)
     - -247.3 ps
     - -31.8 ps
   * - ``port_offered`` -> ``l2_wb_valid``
     - -230.4 ps
     - not among the 3,000 worst
   * - footprint ``row_hot`` -> ``lookup_set``
     - -221.9 ps
     - gone (the register no longer exists)
   * - miss ``t3_valid`` -> ``table_has_free``, ``insert_target``
     - -206.2 ps, -191.2 ps
     - -95.9 ps (from ``insert_target``)
   * - ``from_pass`` -> miss query blocks
     - -173.2 ps
     - -159.9 ps
   * - ``u_tag.current`` -> ``t3_command``
     - not among the 40 worst
     - -307.4 ps (16 endpoints)
   * - ``u_tag.current`` -> ``ahead_line``
     - not among the 40 worst
     - -269.9 ps (40 endpoints)
   * - footprint ``t0_tile_x`` -> ``lookup_set``
     - -211.3 ps
     - -230.9 ps (84 endpoints)
   * - miss ``pick_copy`` -> ``pick_above``
     - not among the 40 worst
     - -197.5 ps (47 endpoints)

Every group that the round aimed at improved by 70 to 250 ps, and the total negative slack halved.
The worst slack moved to paths that were hidden behind them. The worst path runs from
``u_tag.current[98]_reg`` through 11 buffers (about 310 ps, two fanout trees in series: the tag bit
feeds the compares of every way and both ports) and then 24 gates of compare, hit select and command
encoding into ``u_tag.t3_command[155]_reg``. Here the logic depth, not only the fanout, exceeds
the period. The footprint's lookup sets still start from ``t0_tile_x`` through nine buffers and 30
gates, and the miss unit's pick priority from ``pick_copy`` runs through a chain of eight AO and
OA gates. These are the next candidates: the T3 command from a registered hit vector, the tile
compare matrix of the footprint split over T0 and T1, and a look-ahead pick in the miss unit.

Run to run, fp6_a and fp6_b (the same global placement, five cells moved) differed by about 20 ps of
worst slack and 30 ns of total negative slack, so differences below that are not read as gains.

What was not checked
--------------------

The RTL round was measured at placement only. Its tree, hold stage and global routing are in
runs/full_pass_3.rst under run r13. The unit timings that the branches report are wire-load free
and are not repeated here.
