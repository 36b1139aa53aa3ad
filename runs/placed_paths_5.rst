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

Run r14: tag copies, tile compares on the way into T0, two-level replay pick
---------------------------------------------------------------------------

Run r14_9aca17d takes the RTL of commit 9aca17d (the next round: kept copies of the current tag
bits for the RAM, held-word and pending-write compares and the reset taken off the staged-match
selects; the footprint's tile compares made as the quad enters T0; a two-level round-robin replay
pick and a registered per-group free choice in the miss unit) to the repair stage at eight threads.
Its RTL is that of main at commit 47245e7, which adds only a bench case.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13_764711e
     - r14_9aca17d
   * - cells at synthesis
     - 105,951
     - 106,503
   * - instances after repair (SLVT)
     - 171,933 (8,589)
     - 171,356 (8,382)
   * - worst setup slack
     - -307.4 ps
     - -288.8 ps
   * - total negative slack
     - -66.9 ns
     - -46.2 ns
   * - failing endpoints after the flavour swap
     - 1,017
     - 766

.. list-table::
   :header-rows: 1

   * - Group (start -> end)
     - r13_764711e
     - r14_9aca17d
   * - ``u_tag.current`` -> ``t3_command``
     - -307.4 ps
     - not among the 40 worst
   * - tag RAM ``rd_out`` -> ``t3_command`` (estimate)
     - not among the 40 worst
     - -225.1 ps
   * - footprint ``t0_tile_x`` -> ``lookup_set``
     - -230.9 ps
     - the register is gone; ``t0_same_x`` -> ``lookup_set`` -288.8 ps (84 endpoints)
   * - ``from_pass`` -> ``query_pinned``
     - -150.4 ps
     - -283.6 ps
   * - miss ``pick_copy`` -> ``pick_above``
     - -197.5 ps
     - not among the 40 worst
   * - ``pending_write[].stored_word`` -> ``staged_same``, ``t3_all_hit``
     - not among the 40 worst
     - -207.4 ps, -195.7 ps

The replay pick and the tag compare from ``current`` left the top of the list and the total fell by
another 20.7 ns. The footprint's lookup sets now start from the registered compare results
(``t0_same_x``) and still miss by 288.8 ps, so the cone after the compare is what needs splitting.
``from_pass`` into the miss unit's pin query got worse by 133 ps with no change to it, which is
within what the placement of its ten copies can move; it is the first candidate for a select moved
into the miss unit. The tag RAM's read data into the T3 command rests on the typical-only macro
model and is an estimate.

What was not checked
--------------------

Both rounds were measured at placement only. Its tree, hold stage and global routing are in
runs/full_pass_3.rst under run r13. The unit timings that the branches report are wire-load free
and are not repeated here.
