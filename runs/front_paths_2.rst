Front paths between the tag stage and the miss unit
===================================================

The placed trials had their worst paths from the tag stage into the miss unit's T3 register and
miss entries. The compare outcome of T2 (way, fill state, allocation) was built in ``tc_tag`` and
captured in ``tc_miss`` in the same cycle, through the bank command expansion, the all-hit flag and
the clock gate enables of the miss entries. The joint synthesis of the front units showed the same
paths without wires::

  tc_front_probe reg_to_reg  -173.2 ps  u_tag.pending_write[4].stored_set[5]_reg -> u_miss.miss_entry[22].u_entry_gate.u_cell

The hit latency is exactly at its limit, so no stage could be added on the hit path. The changes
move registers and precompute, and only the miss path gains a clock:

- The T3 register (lines, fill state, all-hit flag, bank command) is loaded in ``tc_tag`` at the
  commit. ``tc_miss`` reads it as input.
- The miss entry of an allocation is written from the tag stage's staging registers one edge after
  the commit. The entry counts as taken from the commit on, and a lookup of its set in the cycle
  between takes way and entry from the staging registers.
- The two free miss entries are chosen a cycle ahead, and the two on offer are left out of the next
  choice.
- Every register word (pending writes, staged words in parts, held tags) is compared with the head
  tags while the RAM is read, and the select picks match bits. The completion of a pending lookup's
  entry is looked up per way before the compare.
- The reused lines and the T3 pins come from a copy of the last committed pass kept in the tag
  stage, apart from the T3 register whose lines load the 64 deferred entries.
- The L2 read address is selected from a registered one-hot grant in the cycle after the grant.

Unit timing
-----------

``scripts/unit_timing.sh`` at fcca53e (before) and at the last commit of this work (after). The
joint figure is the same script on the wrapper ``tests/cases/tc_front_probe.sv``, whose ports were
updated for the new unit ports. ``tc_footprint`` was not changed and not rerun.

.. list-table:: Worst setup slack at synthesis, no wires, 937.5 ps
   :header-rows: 1

   * - Unit
     - Register to register before
     - After
     - Macro to register before
     - After
     - Cells before
     - After
   * - ``tc_tag``
     - -31.8 ps
     - 152.2 ps
     - 86.6 ps
     - 56.9 ps
     - 26,689
     - 27,107
   * - ``tc_miss``
     - 240.3 ps
     - 293.2 ps
     -
     -
     - 30,647
     - 29,375
   * - ``tc_footprint``
     - 90.6 ps
     - not rerun
     -
     -
     - 15,184
     -
   * - joint front
     - -173.2 ps
     - -79.2 ps
     - -79.7 ps
     - -42.0 ps
     - 71,398
     - 70,416

The worst path between each pair of units in the joint netlists, read with OpenSTA on the same
setup (logic gates and buffers or inverters counted separately):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Before
     - After
   * - tag to miss
     - -155.2 ps, 18 gates and 8 buffers (to a miss entry)
     - -77.0 ps, 19 gates and 6 buffers (staged allocation to ``free_entry``)
   * - miss to tag
     - -97.8 ps, 15 and 5
     - -27.2 ps, 20 and 3 (deferred pins to ``t3_command``)
   * - footprint to tag
     - -122.3 ps, 20 and 3
     - -51.5 ps, 19 and 4
   * - tag to footprint
     - -101.2 ps, 16 and 8
     - -64.3 ps, 18 and 7

Results and open points
-----------------------

After every step the bench passed all 16 items and ``quads_per_clock`` went from 0.888 to 0.882,
because a missed line's L2 read starts one clock later. The goal is not met. The joint front is at
-79.2 ps, not +250 ps, and the crossing paths still hold 18 to 20 gates. Left open:

- the pins of the deferred table, from ``query_set`` through the 64-entry compare into the victim
  choice and the commit, which need the pins of the next head computed a cycle ahead
- the free-entry choice, whose second pick follows the first in series
- the footprint's pass output (a carry chain of the block sum) into the tag head copy and RAM
  address, and the commit into the footprint's reuse register
- the tag compare from the RAM (macro to register), which the specification keeps in one clock

The area step was not started, because the timing goal is not met. No mutant run was made on the
final commit, and wires, placement and hold were not checked.
