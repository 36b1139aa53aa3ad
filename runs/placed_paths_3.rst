Placed paths after the front-end rework
=======================================

Three placed trials measured the RTL changes of the tag stage, the miss unit, the fill path and the
footprint, each run with ``make repair`` on 8 threads from a clean build, then
``scripts/path_groups.tcl`` on ``4_repair.odb`` (worst setup path to each of the 3,000 worst
endpoints, grouped by start and end register). Slack is at SS with OCV, the grade's derates and
28 ps of uncertainty, against the target of -47 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells at synthesis
     - Setup after repair
     - TNS after repair
   * - r4_df75369
     - before the rework
     - 104,387
     - -543.4 ps
     - -624.0 ns
   * - r5_4b64c49
     - tag stage looks up pins a cycle ahead; footprint splits passes a clock ahead from registers
     - 106,184
     - -759.5 ps
     - -806.0 ns
   * - r6_81d8d8b
     - r5 with the miss unit and fill path changes
     - 107,403
     - -620.0 ps
     - -604.9 ns
   * - r7_d5504a0
     - r6 with both lookup candidates compared, the valid and order bits read a cycle ahead, the
       block number formed over two stages
     - 113,285
     - -915.7 ps
     - -642.2 ns
   * - r8_e48f012
     - r6 with the footprint's second round (r7 without the tag stage's second round), 12 threads
     - 107,250
     - -629.7 ps
     - -414.7 ns

Run r5 moved the worst path rather than removing it. The pins of the next T2 sets were looked up a
cycle ahead, but the set to look up was chosen by the commit conditions, so the path ran from a
48-wide AND of the deferred table's valid bits (mapped as a ripple of eleven OR5 cells) through the
choice and a broadcast to 192 line compares::

  Startpoint: u_miss.table_valid[2]_reg
  Endpoint: u_miss.query_pinned[5]_reg
                            -759.5   slack (VIOLATED)

Run r6 removed the miss unit's groups of r4 (free entries, fill set and way, L2 read grant, insert
target) from the top of the list. Its worst groups were the same choice seen from the tag stage's
own late signals::

    -620.0     4  u_footprint.pass_valid_reg -> u_miss.query_pinned[]_reg
    -610.3     2  u_tag.first_port_reg -> u_miss.query_pinned[]_reg
    -563.0    30  u_tag.first_port_reg -> u_miss.query_entry[]_reg
    -520.9     9  u_tag.staged[]_reg -> u_tag.tN_command[]_reg
    -505.6     7  u_tag.read_set_inverted[]_reg -> u_tag.tN_command[]_reg
    -387.5   189  u_reset_sync.q_reg -> u_miss.table_pending[]_reg
    -349.6   283  u_footprint.tN_pitch[]_reg -> u_footprint.tN_block[]_reg

Run r7 compares both candidate sets and lets the late conditions pick the registered results, at a
cost of about 8,500 cells in the miss unit (175,004 cells after repair, against 161,397 in r6). It
was worse: the head pass's select, which picks the next head's set from the pass queue, now drives
both sets of 192 line compares, and the valid and order bits read a cycle ahead hang on the same
select::

    -915.7     7  u_tag.head_reg -> u_miss.query_pinned[]_reg
    -764.7    36  u_tag.head_reg -> u_miss.query_entry[]_reg
    -727.8     4  u_tag.head_reg -> u_tag.held_present[]_reg
    -675.0     4  u_tag.count[]_reg -> u_tag.held_present[]_reg
    -503.0    16  u_tag.write_valid[]_reg -> u_tag.tN_command[]_reg
    -408.8    71  tau_v[] -> u_footprint.tN_row_step[]_reg

The tag stage's second round was reverted. The footprint's second round stays: its block number no
longer appears among the worst groups, but the request port now reaches the new row-step registers
at -409 ps, so the step must move behind a register. The look-ahead of r5 and r6 needs the next
T2 sets in registers of their own, loaded one clock earlier, before the lookup can leave the late
commit conditions; that is the next change to try.

The synchronized reset reaches about 20,000 flip-flops and clock-gate enables and misses by up to
390 ps in r6. A registered copy of the reset for each unit was tried on the RTL and failed the
bench's reset monitor (``port active in reset: l2_rd_valid 1`` in ``random``, seed 2), because the
specification gives the cycle in which the ports go quiet after ``rst_n``. The copies were not kept.

Run r8 measured the RTL that stays: worst -629.7 ps, as in r6, but the total negative slack fell from
-604.9 to -414.7 ns, and the 3,000th worst endpoint sits at -37.5 ps. Every group within 400 ps of
the worst is the tag stage's (the next-set choice into the pin lookup, and the set read into the T3
loads)::

    -629.7     7  u_tag.first_port_reg -> u_miss.query_pinned[]_reg
    -605.9    24  u_tag.head_reg -> u_miss.query_entry[]_reg
    -551.2    16  u_tag.read_set_inverted[]_reg -> u_tag.tN_command[]_reg
    -480.1     4  u_tag.head_reg -> u_tag.reuse_match[]_reg
