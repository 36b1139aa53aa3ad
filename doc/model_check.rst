===========
Model check
===========

The L2 port protocol and the miss handling of stages T1 to T3 decide whether a
quad is returned with the right texels, so both are checked with Murphi models
before their RTL is written. The models are in ``murphi/`` and are run by
rumur. ``make model`` generates each verifier, compiles it with
``cc -O2 -mcx16``, runs it with a limit of 300 s, and fails if either model
reports an error or runs past the limit. ``make -C murphi faults`` switches off
each fix in turn and fails unless the model then reports the fault. Neither
target is run in CI.

Each model is sized at the smallest configuration in which requests collide.
The models check ownership (a fill never overwrites a line that a pass holds),
data (a pass reads the line that it looked up), order (each quad is returned
once) and deadlock. Fields that a state does not use are left undefined, so
that idle values do not multiply the states.

L2 port messages
================

``murphi/l2_messages.m`` holds the messages of the three L2 channels. A miss
entry moves through these states: free, queued for the read port, offered on
``l2_rd_`` (the port register holds one request), taken by the L2, and filling
(the fill buffer holds its line until all rows are written). The L2 keeps the
reads that it has taken and offers their fills on ``l2_fill_`` one at a time,
in any order. The block takes a fill only while its fill buffer is empty.

The feedback side has one cache line with a touched mask. A merge lowers a
byte, an eviction or flush moves a dirty line into the write-back register,
and the L2 takes write-backs into a queue of two and applies them in any order
as an unsigned byte minimum of the masked bytes.

A ``rst_n`` reset clears the block side and the far end of the port. The L2
drops the reads that it holds and the fill that it offers, and the block drops
its unsent request, its feedback line and its write-back register. Write-backs
that the L2 has already taken are still applied.

A message that its receiver does not expect is an error:

.. list-table::
   :header-rows: 1

   * - Message
     - Error when
   * - read taken by the L2
     - the L2 already holds a read with that id
   * - fill taken by the block
     - its entry has no read outstanding, the fill carries another line, or
       the read was issued before the last reset

The model also checks that every read taken by the L2 is held by it or offered
as a fill, so none is lost, and that the map byte, lowered by every value still
in the cache, the write-back register and the L2 queue, equals the minimum of
all merged values. From every state a state with no read and no write-back in
flight must be reachable (a rumur liveness property), and rumur's deadlock
check is on. The model allows one reset. Because a reset empties the block,
the liveness property has force after that reset, whose states include every
state of the block side reachable before it.

Size: two miss entries, two texture lines, one feedback map line of two bytes
with the values 0, 1 and 0xFF, and an L2 write-back queue of two.

T1 to T3 pipeline
=================

``murphi/pipeline.m`` follows the lookup path of one set cycle by cycle. One
firing of a ``clk`` rule is one clock cycle, and the inputs of the cycle are
chosen freely: a new pass of one or two lines or none, the busy miss entry
whose fill completes (at most one per cycle), the ready deferred pass that
replays, and the data stage (free, stalled by a fill row, or given to an aged
replay ahead of the all-hit pass at T3). The state holds both port copies of
the tag word, the pending tag write of each port, the valid bits, the
pseudo-LRU bit, the pin counts, the miss entries, the line held by each way of
the data banks, the deferred table indexed by slot with its wait masks, the
slots, and the T1, T2 and T3 registers.

At T1 the line-reuse filter compares each line with the pass at T2, and the
remaining lines take port A and then port B. T1 reads the tag macro of each
port that it uses in every cycle in which it holds a pass, and a port that T1
does not read takes its pending write. T2 compares the held tags, overlaid by
the pending write, with the valid bits, matches the miss entries, and chooses
a victim by pseudo-LRU among the ways that are neither pinned nor excluded,
together with a free miss entry. A pass waits at T2 when a victim or an entry
is missing or when T3 does not move, and it commits its allocations, tag word,
pins and pseudo-LRU update only in the cycle in which it moves on. At T3 a pass
with an empty mask reads the banks, and any other pass enters the deferred
table. A ready deferred pass replays in a cycle in which T3 reads no bank. A
completed fill writes its line into its way, sets the valid bit, frees its
entry and clears its bit in every wait mask.

.. list-table::
   :header-rows: 1

   * - Check
     - Form in the model
   * - ownership
     - a fill never writes a way that a pass at T3 or in the deferred table
       holds for another line
   * - data
     - every bank read, at T3 or on replay, finds the line that the pass
       looked up
   * - order
     - every pass uses the data stage once, a quad is never returned twice,
       and every busy slot is held by exactly one stage
   * - deadlock
     - rumur's deadlock check, and every wait bit names a busy miss entry
   * - consistency
     - pin counts equal the passes holding each way, and no line is held in
       two ways

A pass that could never leave T2 also holds T1, so no new pass enters and the
model reaches a state from which every cycle leads back to itself, which the
deadlock check reports. A deferred pass waits only for busy entries, and a busy
entry can always complete, so no pass waits for ever in the table. The
liveness form of the order check (every quad is eventually returned) was run
once and took 376 s with 8 threads, past the limit, so it is not part of the
model.

Size: one set, two ways with a one-bit pseudo-LRU, two miss entries, three
slots, three lines, and passes of one or two lines.

Runs
====

The runs below are from ``make model`` with rumur 2025.02.02 (Debian package),
GCC 12.4 and 4 verifier threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - ``l2_messages``
     - 1,837,080
     - 62 s
     - no error
   * - ``pipeline``
     - 1,048,048
     - 149 s
     - no error

``make -C murphi faults`` runs on one thread. Each fix switched off gives the
error below after the number of steps shown (rule firings, which are clock
cycles in the pipeline model), and the following section describes each
trace.

.. list-table::
   :header-rows: 1

   * - Constant set false
     - Covers
     - Error reported
     - States
     - Steps
   * - ``FAR_END_RESET``
     - LM-2
     - fill for an entry with no read outstanding
     - 744
     - 6
   * - ``L2_BYTE_MINIMUM``
     - feedback merge
     - write-backs keep the minimum
     - 4,505
     - 8
   * - ``PORT_B_EXCLUDES_PORT_A``
     - OP-1
     - fill overwrites a pinned line
     - 848
     - 4
   * - ``MASK_AND_ON_ENTRY``
     - OP-2
     - every wait bit names a busy miss entry
     - 171
     - 4
   * - ``REPLAY_IN_IDLE_DATA_CYCLE``
     - OP-3
     - pass uses the data stage twice
     - 12,827
     - 6
   * - ``HIT_WAYS_EXCLUDED``
     - R2-1
     - fill overwrites a pinned line
     - 31,444
     - 6
   * - ``REUSED_MISS_WAYS_EXCLUDED``
     - R2-1, reused misses
     - fill overwrites a pinned line
     - 114,846
     - 7
   * - ``HELD_TAGS_UPDATED``
     - R2-2
     - no line is held in two ways
     - 10,274
     - 6

Rules settled for the models
============================

The models needed these rules, which the RTL must follow:

- A way that a pass takes through the line-reuse filter is excluded from both
  ports' victim choice whether the reused result was a hit or a miss. The
  reused miss case is a counterexample of its own (below).
- The tag word of an allocation is built from the tags that the compare used
  in that cycle, the held tags overlaid by the pending write. A word built
  from the macro after that cycle's pending write has reached it loses the
  earlier tag.
- A pass waiting at T2 commits nothing. Its allocations, pins, pseudo-LRU
  update and tag write take effect in the cycle in which it moves to T3, and it
  is evaluated again in full in every cycle that it waits.
- A lookup also waits at T2 when no miss entry is free.
- T1 reads the tags of each port that it uses in every cycle in which it holds
  a pass, and the tags for T2 are captured in flip-flops as the pass enters T2.
  A port takes its pending write only in a cycle without a T1 read. Tags read
  once and held at T1 would need the same update as those held at T2.
- A reused result is the one that the pass ahead commits in the cycle in which
  both move.
- At most one fill completes per cycle, and a fill is reported complete no
  earlier than the cycle in which a bank read of its line returns the new rows,
  because the mask rule of OP-2 can send a pass on to read in that cycle.
- A wait bit can name an entry that completed and was allocated again to
  another line while the pass waited at T2 with a reused miss. The pass then
  also waits for that fill. This delays it but loses nothing, so the model
  checks only that every wait bit names a busy entry.
- The order of replays among ready passes is free, and the aged replay may take
  the data stage in any cycle, so correctness does not depend on the 16-cycle
  limit.
- Write-backs that the L2 has taken before ``rst_n`` is asserted are still
  applied. The block takes one fill at a time (``l2_fill_ready`` is low while
  the fill buffer holds a line).

Counterexamples and testbench cases
===================================

The testbench cases use texture base 0 and ``tau_pitch`` 4. A pixel at (64k +
12, 0) reads rows 0 and 1 of line Xk = 128k + 5 (byte address 0x140 + 0x2000k),
a pixel at (64k + 12, 2) reads rows 2 and 3 of that line, and every Xk is in
set 5. A pixel at (64j, 8) reads rows 0 and 1 of line 128j + 8 in set 8. A
holder of Xk is a quad with pixel 0 at (64k + 12, 0) and pixel 1 on a line of
set 8 not used before, which the L2 answers after 400 clocks, so the holder
waits in the deferred table with the way of Xk pinned. Each case checks every
returned quad against the reference model in ``model/`` and ends with a flush
that must complete.

**Two misses in one pass (OP-1).** Both lines of a new pass miss in the empty
set, and with port B free to take port A's victim both take way 0, so the first
fill overwrites the line that the pass holds for port B. Testbench case
``same_set_two_misses``: after reset, one quad with pixel 0 at (12, 0) and
pixel 1 at (76, 2) puts X0 and X1 in one pass. The L2 answers after 40 and 41
clocks, and in a second trial in the opposite order.

**Port A evicts port B's hit (R2-1).** Line X is valid in way 0, and line Y has
just been allocated way 1, so the pseudo-LRU bit points at way 0. A pass misses
line Z on port A and hits X on port B, port A takes way 0 as its victim, and
the fill of Z overwrites X. Testbench cases ``same_set_hit_and_miss`` and
``port_a_evicts_port_b_hit``: load X0 to X3, start holders of X1, X2 and X3,
and send a quad with one pixel at (12, 0) and one at (268, 2), so that X0 hits,
X4 misses with an L2 latency of 40, and the only unpinned way holds the hit
line. The two cases send the two pixels in opposite orders. The quad must wait
at T2 until a holder finishes.

**Reused miss evicted while waiting at T2.** Pass P1 misses line X and takes
way 1. Pass P2 behind it takes X through the filter as a miss and also misses
line Z, and it waits at T2 because both ways are pinned (way 0 by an earlier
pass that waits for its own fill). X's fill completes, P1 reads and unpins way
1, and P2 then takes way 1 as Z's victim, so Z's fill overwrites X. The
exclusion of reused hits alone does not prevent this. It needs a testbench case
of its own, ``stalled_reuse_of_miss`` in the ``hazards`` run: load X0 to X3,
start holders of X1 to X3, send a quad with one pixel at (268, 0) (X4, L2
latency 20), and directly behind it a quad with pixel 0 at (268, 0) and pixel 1
at (332, 2) (X5, L2 latency 40).

**Stalled lookup and refilled way (R2-2).** Pass P1 allocates line X in way 0.
Pass P2, also on X, reads the tags while that tag write is still pending and
then waits at T2 behind a fill-row stall at T3. With no T1 read the pending
write reaches the macro, and P2, now comparing its stale held tags, misses X
although X is present and loads it into way 1 as well. With the duplicate check
removed, the same model reaches the stale hit after 8 cycles (465,269 states,
86 s on one thread). There a lookup waiting at T2 matches the old tag on port B
in a way that has been refilled with another line, and it reads that line's
texels. Testbench case ``stalled_lookup_refill``: load X0 to X3, start holders
of X1 to X3, send a quad with one pixel at (268, 0) (X4, L2 latency 20), which
takes the way of X0, and directly behind it a quad with one pixel at (12, 0).
That lookup misses against the pending write, waits at T2 for a free way, and
must return the texels of X0 after the fill of X4.

**Fill completes as its entry is matched (OP-2).** Without the mask rule a pass
enters the deferred table waiting for an entry whose fill completed in the same
cycle, and the bit then clears only if that entry is allocated and filled
again. The model shows it with the allocating pass and a fill one clock after
allocation. Testbench case ``fill_at_secondary_lookup``: a quad on X0 with an
L2 latency of 40, and a second quad on X0 sent d clocks later for each d from
30 to 60, with a flush between trials so that X0 misses again. Each d is run
once with the second quad directly behind a quad on X0 (reused result) and once
after a gap. One value of d puts the lookup at T2 in the cycle of the
completion.

**Deferred pass reads twice (OP-3).** Without the idle-cycle rule a deferred
pass takes the data stage on entry to the table and again on replay. The ports
show this only as a lower rate, so it is covered by the workload figure
(``quads_per_clock`` at least 0.8) and by testbench case
``replay_single_data_cycle``, which alternates quads that miss a new line (L2
latency 40) with quads that hit, one per clock, and checks every quad.

**Fill from before a reset (LM-2).** Entry 1 reads a line, the L2 takes the
read and offers its fill, and ``rst_n`` is asserted. If the far end keeps the
fill, the block takes it after the reset while entry 1 is free. Testbench case
``clk_reset_reads_outstanding``: quads miss on X0 and X1 with an L2 latency of
200, ``rst_n`` is asserted for 16 clocks in the cycle in which the L2 model
offers the first fill, and after the reload quads on X2 and X3 reuse the entry
ids. The L2 model drops its reads at the reset and reports a read whose id it
still holds as an error.

**Two write-backs of one map line.** One map byte is merged to 0x00 and its
line evicted, the line is allocated again at 0xFF, merged to 0x01 and evicted,
and the L2 applies the two write-backs in order. A plain masked write leaves
0x01, and the byte minimum leaves 0x00. Testbench ``feedback`` run, merge
against eviction: region R with mip 0x10, region R + 1024 (same cache line
index, other tag) to evict it, region R with mip 0x20, and region R + 1024
again. The map byte of R must read 0x10 after the flush, with the L2 model
applying the two write-backs in either order.

What the models leave out
=========================

The message model leaves out the data of a fill (a fill carries the identity of
its line), all addresses beyond two lines and one map line, the ``ctl_clk``
side, enable, the counters, the register sequence of a flush (an eviction may
happen in any state), all latencies, and more than one reset.

The pipeline model leaves out:

- more than one set, and the four ways with their three-bit pseudo-LRU tree
- passes of three or four lines, quads split into several passes, and slot
  reassembly
- T0 and T4 to T9, and the feedback path (a feedback quad is a bubble at T2 and
  T3)
- the row-by-row fill (a fill completes in one cycle, at any latency from one
  clock, and the row-priority stall is a free choice)
- the depth of the pending tag write queue (each port keeps only its newest
  word, which contains all earlier ones), so a full queue is not modelled
- the 16-cycle replay age (the aged replay is a free choice)
- other pseudo-LRU policies (the bit is updated by port lookups only, port A
  first, and not by reused lines)
- the L2 port, which is in the message model, and resets, flush,
  invalidation and enable
