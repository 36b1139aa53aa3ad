========================
Hilltop-TC specification
========================

Hilltop-TC is one of the eight texture caches of the GPU. It accepts quads of
gather4 and sampler-feedback requests from the texture address unit, returns
whole quads of texels to the texture filter in any order, and reads and writes
the L2 through one port. The block is built flat as a single level,
``hilltop_tc``, in ASAP7 at 1.0667 GHz (period 0.9375 ns) at the SS corner
(0.63 V, 100 C) and closes with the derates of a long-life automotive grade. It
is planned at about 50,000 placed cells and 22 SRAM macros on an L-shaped
outline. A flat run of this size completes on one machine in about two hours,
so partitions would add port budgets and flat-timing work without shortening
the schedule.

Everything that can be seen at the ports and registers is specified in
*Hilltop-TC interface*. This document describes the design that implements it.

RTL freeze: the RTL is frozen at commit eec8581. Later changes to ``rtl/`` are
made only for a failing check of the frozen design, each with its reason, and
the outline is fixed at the one that the frozen netlist gives (section
"Measured outline"). One change has been made since. The feedback unit no
longer registers bit 0 of its lowest remaining pixel beside ``remaining[0]``,
whose copy it was. Synthesis merged the two, and the sign-off's
register-by-register comparison with the RTL could not pair them (run record
*The rtl check on the frozen RTL*).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Logic
   * - ``clk``
     - 0.9375 ns
     - 10 ns
     - everything except the control registers
   * - ``ctl_clk``
     - 5.0 ns
     - 10 ns
     - control port, registers and the control side of the crossings

The clock of 1.0667 GHz equals the LPDDR5X-8533 CK, so the memory fabric runs
without a ratio. The two clocks are asynchronous.

Each domain has an active-low reset input (``rst_n`` for ``clk``,
``ctl_rst_n`` for ``ctl_clk``). It passes through a two-flop synchronizer in
that domain (``u_reset_sync``, ``u_ctl_reset_sync``) and is applied as a
synchronous active-high reset to all flip-flops of the domain, because ASAP7
has no scan flip-flop with an asynchronous reset. In the ``clk`` domain the
second stage resets the request, feedback and control units directly and
drives one reset register for each of the other seven units (``g_reset``),
so each of these trees starts among the flip-flops that it resets. Those seven
units enter and leave reset one clock later. Their handshake outputs
``flt_valid``, ``l2_rd_valid`` and ``l2_fill_ready`` are held at 0 by the
unit's reset register from the clock at which it asserts, so these ports are
0 from the same clock as with a direct reset and stay 0 one clock longer at
the end of the reset. The counters, in the
control unit, and the stall count, in the request unit, start on the clock
after the second stage releases. All clock gates are held open
while its domain's synchronized reset is asserted, so that flip-flops behind a
closed gate are cleared as well. The miss entries, for example, sit behind
gates that would otherwise stay closed through the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the length covers
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - two synchronizer stages, a unit's reset register, the latch cycle of
       the clock gates and the clearing edge, with margin
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles, with ``ctl_clk`` running
     - two synchronizer stages and the clearing edge, with margin

``ctl_rst_n`` also passes through a third ``tc_sync``, on ``clk``
(``u_ctl_reset_seen_sync``). The control side can start a reload of the copies
with its old registers in the cycles before its own synchronizer acts. While
the ``clk`` side sees ``ctl_rst_n`` low, it takes no transfer, and a reload that
it has already taken ends without loading the copies, so the need-configuration
level stays set and the control side reloads the reset values once it is out of
reset. Both resets together therefore always leave the block disabled.

``rst_n`` also resets the far end of the L2 port, which then drops this block's
outstanding reads and any request offered but not taken. No fill from before a
reset can therefore reach a miss entry allocated after it. What each reset
alone and both together do at the ports is given in *Hilltop-TC interface*,
section "Resets".

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` 0.9375 ns, ``ctl_clk`` 5.0 ns
   * - ``shift``
     - 1
     - both 10 ns (100 MHz)

The design is full scan with clock gating. Clock gates are ICG cells behind
``tc_icg``, with ``scan_en`` as their test enable. The 16 chains are stitched by
location after placement, in one set per clock domain, and no chain ends on the
first stage of a synchronizer. Before stitching, ``scan_in`` is not read and
``scan_out`` is tied to 0.

Request format and texture layout
=================================

A quad has four pixels. Each pixel carries the coordinates (u, v) of the
top-left texel of its 2x2 footprint, a 3-bit component select, an active bit
and, for a feedback quad, a 24-bit region index and an 8-bit min-mip value. The
quad carries an 8-bit tag, the feedback flag, the texture base (a 4 KB aligned
byte address, bits 39:12) and the log2 of the texture pitch in 4 KB blocks.

Texels are 32 bits. A 64-byte line holds a 4x4-texel tile, and 8x8 tiles form
a 4 KB block in Morton order, so line address bit 0 is tile x bit 0 and bit 1 is
tile y bit 0. Blocks are stored row-major with a power-of-two pitch. The cache
has 128 sets of 4 ways (32 KB). Set bits 6:1 are line address bits 6:1, and set
bit 0 is the XOR of line address bits 1 and 0. Set bit 0 selects the bank group,
so tiles that are horizontal or vertical neighbours always fall in different
groups. Row r of a line in set s and way w is stored at word ``{s[6:1], w}`` of
data bank ``4*s[0] + r``. A quad whose footprints fit in a 4x4-texel window
never has a bank conflict, because its rows in one group come from different
tile rows.

The bit-level mapping from (u, v) to line, row and column, and the layout of the
returned data, are given in *Hilltop-TC interface*, section "Address mapping".

Units
=====

The front (T0 to T3) is ``tc_req_in``, ``tc_footprint``, ``tc_tag`` and
``tc_miss``. The back is ``tc_data``, ``tc_xbar``, ``tc_slot`` and ``tc_l2``.
``tc_feedback`` and ``tc_ctl`` sit beside them. Types and parameters are in the
package ``tc_pkg``.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``tc_req_in``
     - request skid register, slot allocation, tag capture
   * - ``tc_footprint``
     - lines of each pixel (up to four), distinct lines of the quad, passes,
       line-reuse filter
   * - ``tc_tag``
     - two-port lookup, valid bits and pseudo-LRU in flops, pins of the T3
       pass, allocation, pending tag writes
   * - ``tc_miss``
     - 32 miss entries (MSHRs) with address match, L2 read issue, deferred-pass
       table and its pins, replay selection
   * - ``tc_data``
     - eight data bank wrappers, fill buffer on the ``l2_fill_`` port, row writes
       into idle banks
   * - ``tc_xbar``
     - bank-to-lane crossbar (8 banks of 4 texels to 16 lanes) and component
       select, two stages
   * - ``tc_slot``
     - slot state, eight slot RAM wrappers, completion queue, return port
   * - ``tc_feedback``
     - feedback write cache, 64 tags in flops, merge loop, eviction and flush
       write-backs
   * - ``tc_l2``
     - L2 read register and skid, write-back port driven from the head of the
       feedback queue, L2 event counts
   * - ``tc_ctl``
     - control registers and port on ``ctl_clk``, crossings, working copies of
       enable and the feedback map base on ``clk``, counters
   * - ``tc_icg``, ``tc_sync``, ``tc_data_ram``, ``tc_tag_ram``,
       ``tc_regfile_ram``
     - wrappers for the clock gate, the synchronizer and each macro type

Pipeline
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - T0
     - request register, with the footprint stage's copy of the texture fields,
       the tiles of both texel offsets, the equal-tile checks between pixels,
       the bank rows and groups, and the texture match and tile order with
       the quad ahead
   * - T1
     - set of each line, distinct lines and the split of a quad's first pass,
       the block rows times the pitch, slot allocation, pass issued from
       registers with the block numbers of its lookups, tag RAM and feedback
       tag reads issued, split of the quad's next pass, pins and miss entries
       of the next T2 sets looked up, their valid and pseudo-LRU bits read
   * - T2
     - tag compare and way select on both ports, allocation, all in one clock
   * - T3
     - pass register and bank command, loaded in ``tc_tag`` at the commit;
       all-hit pass to the data stage, or into the deferred table, bank reads
       issued
   * - T4, T5
     - crossbar (bank, row and column) at T4, component select at T5
   * - T6
     - slot RAM write, lane completion
   * - T7
     - read of a completed slot issued
   * - T8
     - slot RAM data into the return register
   * - T9
     - ``flt_valid`` with the quad

A pass is a group of up to four lines of one quad whose needed rows fall in
distinct banks, of which at most two need a tag lookup (port A and port B). The
footprint stage compares each line with the lines of the pass one cycle ahead
and reuses that result, so a sweep of adjacent quads needs about one lookup per
new line. A reused miss result is checked against the miss entries again.

A quad that enters T1 beside its predecessor's last pass is compared with that
pass. A quad that enters an empty T1 is compared with the last pass issued, and
reuses its lines only while the tag stage holds two passes. That pass is then
not at the head of the queue and cannot commit in the same clock, so the
decision needs nothing from the compare at T2. Otherwise the lines are looked
up again.

The footprint stage keeps its own copy of the texture fields of the request
register, loaded with it. As the quad enters, the stage forms the equal tile
columns and the equal tile rows of every pair of texel offsets of different
pixels, and the bank row and group of each texel. The tiles of texel offset 1
and the same lines (both tiles equal) are formed at T0. The tile checks do
not wait for the increment, because they compare the carries that it would need.
The stage also compares the texture (base and pitch) with that of the quad that
will be in T1 when this quad loads: the quad now in T0 if it loads at the same
edge, otherwise the quad in T1. The tile column and row of each pixel at texel
offset 0 are compared with those of each pixel of that quad, and registered as
equal, one below or one above. For these compares the quad ahead is chosen
before the edge, by whether the quad in T0 is a texture quad, because a texture
quad in T0 is already in T1 or loads at the edge that frees T0, and a feedback
or zero-mask quad never reaches T1. The neighbouring tiles of the quad ahead
are formed from its registers, so the compares on the way in are plain
equalities. At T0 the texel offsets that cross into the next tile select among
the three results. From these registers it finds the distinct
lines, their bank conflicts and the set of each line, and splits the quad's
first pass, so that all of these are in the T1 registers when the quad reaches
T1, together with the pass-ahead line that each reused line takes its result
from and the block rows of both texel offsets of each pixel shifted by the
pitch. A split is held as one-hot picks of the first two lookups and the first
two reused lines. Each later pass of the quad is split in the clock before it
issues, from the lines that remain, so a pass leaves T1 from registers. Only the
block numbers of its two lookups (the sum of the base, the shifted block row and
the tile column of the picked line) and the order of the lookups are formed in
the cycle. The last pass of a quad is the one whose picks take every remaining
line, that is, no remaining line is held back by a bank conflict and at most
two lines are left for the lookups and two for the reused lines. This is
registered with the picks, so the accept that the request register waits on
is formed from registers only.

The first pass checks each distinct line for bank conflicts against every
earlier active texel rather than every earlier distinct line. A texel that
repeats an earlier line has the rows and the bank group of that line, so the
result is the same, and the distinct flags stay off the check. The equal-tile
flags of each pair of pixels are registered once for the lines of each of the
two pixels, and the split and the sets of the next pass are registered behind
clock gates, so that no hold select lies between the split and its registers.

One pass enters T2 per clock. A quad whose footprints touch at most two lines
needs at most two lookups, and it forms a single pass when its rows fall in
distinct banks, as they do for neighbouring tiles, so such quads are taken at
one per clock. A quad that hits and forms a single pass is returned 9 clocks
after it is taken, within the limit of 10. Quads are returned in any order. A
quad with no active pixel takes a slot, forms no pass or merge, and is completed
at T1, so it is still returned once.

Miss handling
=============

A lookup that misses allocates a miss entry and a victim way. The victim is
chosen by pseudo-LRU among the ways of the set that are not pinned. Each way
that the same pass hits on either port, and each way that it takes through the
line-reuse filter, whether that line hit or missed, is excluded from both
ports' victim choice, and port B also excludes port A's
victim of the same cycle. The exclusion lasts as long as the pass waits at T2.
Two lookups of one pass therefore cannot take the same way, and a miss cannot
evict a line that its pass reads.

The allocation clears the victim's valid bit and queues the new tag for both
port copies of the tags. A tag macro word holds two ways (``{way 2h+1, way
2h}``, 32 bits each, tag in bits 26:0), and the macro has no write mask, so a
queued write carries the whole 64-bit word. The word is built from the set's
current tags including earlier pending writes. A queued write is made in the
next cycle in which its port does no lookup, and until then lookups compare the
pending writes too, so a later lookup of the line matches its miss entry and no
second L2 read is issued. When two lookups of one pass reach the same set with
the same tag, port B takes port A's outcome, so the line is allocated and read
from the L2 once.

The valid-bit clear, the tag word and the pseudo-LRU update of a commit are
held in staging registers for one cycle and written at the next edge, which
keeps them out of the compare cycle. The lookup at T2 in that cycle takes the
staged values in place of the stored ones, so every lookup sees the state that
an immediate write would have left. The ways of the staged pseudo-LRU update are
chosen again from the registered compare outcome.

The miss entry of an allocation is written from the same staging registers, one
edge after the commit. The entry counts as taken from the commit on, and a
lookup of its set in the cycle between takes the pending way and the entry from
the staging registers. The entry requests its L2 read once it is written, two
edges after the commit, and reads are issued one per clock in the order in
which their entries were written. The miss unit chooses the two free entries
that a commit may take one cycle ahead, and the two entries on offer are left
out of the next choice, so an entry that a commit takes is never offered again
in the cycle after. The two entries offered in the cycle before come last in
that choice, because the allocation of the same cycle shows whether a commit
took them.

The T3 register, with the lines, their fill state, the all-hit flag and the
bank command of the pass, sits at the output of the tag stage, so that the
outcome of the compare does not cross into the miss unit in its own cycle. The
bank addresses of an all-hit pass are formed from the registered lines after
the register, since they follow the way select. The
lines that a new head reuses from the pass ahead are copied as the head loads,
from that pass's outcome when it commits in the same cycle, else from T3.

Each pass pins its lines at T2, and its data read at T3 unpins them. A pinned
way is not chosen as a victim, so a fill cannot overwrite a line that a
waiting pass will read. When no way of a set is free, the lookup waits at T2.
It holds the tags that it read, and each tag write to its set is applied to
those held tags (or the tags are read again) before it is evaluated again, so a
refilled way cannot match a stale tag. Replays do not pass through the tag
stage, so a lookup waiting for a free way cannot block the replays that unpin
the set.

The pins of the deferred passes and the replay register, and the busy miss
entries of a set, are looked up in the miss unit one cycle before T2 uses them
and held in registers there. The sets to look up are chosen one clock earlier
and held in the tag stage, so no commit condition and no choice of the head
comes before the lookup. The choice assumes that a head with a valid lookup
commits. When at most one pass will be queued, the lookup takes the sets of the
pass that the footprint stage issues in that cycle, which becomes the head at
once if the head commits or the queue is empty. When two passes will be
queued, it takes the sets of the pass behind the head. A head whose last lookup
was of other sets looks up its own sets. A head that stays after a lookup of
other sets (it found no free way, T3 was not free, or the miss entries or tag
write entries that it needs were not free) therefore looks up its own sets in
the next cycle and can commit one cycle after that. The table gives the cycle in
which each change of this state is seen at T2.

The footprint stage registers the sets of its next pass's two lookups in the
order that its split picks them, at the load or issue that forms the pass, so
the lookup of the issued pass starts from registers. The tag stage assigns the
lookups to ports A and B as the pass issues (the first lookup goes to the port
with no tag writes waiting), and swaps the registered lookup results to match.
The held sets are kept in one copy for the miss entries and the replay
register, one for each quarter of the deferred table and one for the valid and
pseudo-LRU read. The choice between the held sets and those of the issued pass
has a copy of its own for each half of the miss entries (the second also serves
the replay register), for each eighth of the deferred table and for the valid
and pseudo-LRU read.

.. list-table::
   :header-rows: 1

   * - Change at an edge
     - First seen at T2
   * - allocation written to its miss entry
     - in the cycle after the edge, because the lookup adds the allocations
       that the staging registers write at that edge
   * - fill completed, entry freed
     - in the cycle after the edge, because the lookup leaves out the entries
       that complete in its own cycle
   * - pass entering the deferred table from T3
     - in the cycle after the edge, from a copy of that pass's lines that the
       tag stage keeps for one cycle
   * - replay read, its lines unpinned
     - one cycle later, in the second cycle after the edge

A pending line is therefore matched to its miss entry in the same cycle as if
it were looked up at T2, and a late unpin can delay a lookup but never frees a
pinned way.

The valid and pseudo-LRU bits of the looked-up sets are read in the same cycle
and registered, with the fill, the valid-bit clear, the invalidation and the
pseudo-LRU update of the coming edge applied, so T2 sees the same state as a
read in its own cycle.

A pass with any missing line is deferred whole, with one wait bit per line. As
it enters the deferred table, a line waits only if its miss entry is still busy
after that cycle's completions, and a pass with no waiting line goes on as an
all-hit pass. No pass can therefore wait for a fill that has already completed.
A wait bit clears when the fill of the line's set and way is written. A set and
way has at most one busy miss entry, because the line is pinned from its
allocation until its pass replays, so that fill is the one that the line waits
for. The deferred table has ``SLOTS`` entries, each holding what the replay
needs to rebuild the bank command and the pins. The entry for the next insert
is chosen a cycle ahead. Each group of eight entries has a registered flag that
is set when the group held a free entry other than the target at the last edge,
or two such entries for the group that now holds the target. The choice takes
the first free entry other than the target in the first flagged group. An entry
emptied by a replay can therefore take a new pass at the second edge after the
replay if its group is already flagged, and at the third edge otherwise. When
the group of the target is the only one with free entries and held only one
besides the target, the table shows no free entry for one cycle after the
insert that takes the target.

.. list-table:: Deferred table entry
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     - entry in use
   * - wait
     - 4
     - one bit per line of the pass
   * - ready
     - 1
     - no wait bit left, registered for the replay choice
   * - line set, way, rows
     - 4 x 13
     - a line is valid when it reads a row
   * - slot
     - 6
     - slot of the quad
   * - lane valid
     - 16
     - lanes served by the pass
   * - bank group, column and row
     - 4 x 5
     - first texel of each pixel, from which the lane selects follow
   * - component
     - 4 x 3
     - component select of each pixel

An entry has 112 bits, 5,376 flip-flops for the 48 entries.

The fill buffer has three entries, which are the registers of the ``l2_fill_``
port. ``l2_fill_ready`` is 1 while an entry is free. The set and way of a fill
are read from its miss entry in the cycle after the fill is taken, and the fill
buffer keeps them until the fill completes. A fill is written row by row into
banks that the data stage leaves idle, from the second cycle after it is taken.
A row that has waited 8 cycles from then takes its bank and stalls the data
stage for that cycle. Once all four rows are written, the line becomes valid and
its miss entry frees. A deferred pass whose mask has cleared replays at T3 in a
cycle in which the pass at T3 reads no bank (a pass entering the table, a
feedback quad or a bubble), so each pass uses the data stage once. A replay that
has waited 16 cycles goes ahead of the next all-hit pass.

Ready entries are replayed in turn at two levels. The deferred table is split
into six groups of eight entries, and each group has a registered flag that is
set while it holds a ready entry. The choice takes the first flagged group
after the group of the previous choice, wrapping round, and within that group the
first ready entry after the group's own previous choice, again wrapping round. An
entry takes part in the choice from the edge at which its last wait bit clears,
but its group is flagged only from the next edge, so an entry alone in its group
is chosen one cycle later than one whose group is already flagged. The choice is
made one cycle ahead of the replay register.

Feedback
========

Feedback quads leave the texture path at T1 for ``tc_feedback``. The mip values
of the four pixels are first reduced to a minimum per region. The feedback
cache holds 64 lines of 16 regions, direct-mapped by region bits 9:4, with a
14-bit tag (region bits 23:10), a valid bit and a 16-bit touched mask per line in
flip-flops. The data sits in two ``fakeregfile_64x64`` macros, region bytes 0 to
7 in macro 0 and 8 to 15 in macro 1.

Each distinct line of a quad takes one cycle of the merge loop. In one clock the
loop reads the line, forwards the value written in the previous cycle to the
same line, takes the minimum per region and writes the result. A newly allocated
line starts at 0xFF in all bytes. A line displaced by another line, and each
dirty line at a flush or base change, is written back as a 16-byte write whose
byte enables are the touched mask. The L2 applies an unsigned byte minimum, so a
line can be evicted and allocated again without losing a lower value. A flush or
base change leaves the feedback cache empty, because the flush scan writes back
and invalidates every valid line. The map is cleared to 0xFF by software before
use. A feedback quad is completed once its merges are done and is returned on
the filter port without texel data.

Write-backs wait in a queue of two entries whose head is the ``l2_wb_`` port
register. A taken write-back leaves the head empty for one cycle, so at most one
write-back is sent every two cycles. ``l2_wb_ready`` is sampled into a register
and the take is seen from it in that empty cycle, so ``l2_wb_valid`` is one gate
after registers. The operation and lookup stages carry the bytes, mips and membership of
the quad's pixels for the line and spread them out into the 16 region values at
the lookup.

Control and clock crossing
==========================

The registers sit on ``ctl_clk``, and the ``clk`` domain works from
copies of enable and the feedback map base. The copies change only through a
four-phase request and acknowledge handshake. The control side loads a transfer
register with enable, base and flush (the register has no reset and is loaded
only when a transfer starts) and then raises the request. The ``clk`` side
synchronizes the request, captures the transfer register into its holding
register when it first sees the request, does the work, raises the
acknowledge, and drops it when the request has fallen. It shows a busy level
from the capture until its acknowledge falls, and the control side starts a
transfer only when the synchronized busy level is 0.

The ``clk`` side clears its accept enable at the capture of every transfer and
loads it from the held enable when it loads the copies. ``tau_ready`` is
registered from the accept enable, so it is low from the edge after the capture
to the edge after the copies are loaded. A transfer with flush 0 and the base of
the ``clk`` copy loads the copies at the end of the check cycle that follows the
capture, so even a transfer that changes nothing holds ``tau_ready`` low for
exactly one cycle. For a flush, or for a base that differs from the ``clk``
copy, the ``clk`` side waits until no quad is in flight (T0 empty and all slots
free), invalidates all texture lines (flush only), writes back all dirty
feedback lines and waits until each write-back has been taken by the L2. Only
then does it load the copies and acknowledge, so ``tau_ready`` stays low until
the edge after the acknowledge rises. Write-backs of lines merged before a base
change therefore use the old base.

After a ``clk`` reset the copies are 0 and the ``clk`` side raises a
need-configuration level. The control side, seeing it, transfers the current
enable and base without flush, and ``tau_ready`` stays 0 until the copies are
loaded. A transfer whose request is still high at the ``clk`` reset is done
again after it. A ``ctl_clk`` reset alone does not change the copies, the caches
or a quad in flight. A transfer that the ``clk`` side has already captured is
completed with the captured data, except a reload, which ends without loading
the copies (section "Clocks, resets and modes"). The control side, once out of
reset, waits 3 ``ctl_clk`` cycles, long enough for its busy synchronizer to show
the state of the ``clk`` side, and then until busy is 0 before it starts a
transfer.

The counters count on ``clk`` and are reset by ``rst_n`` only. A counter read
crosses by a second four-phase handshake, in which the request carries the
counter index and the acknowledge returns a snapshot that is held stable until
the request falls. The ``clk`` side copies the index into its own register at
the first sight of the synchronized request. It registers the low half of the
counter from that copy in the next cycle and the high half in the cycle after,
when the high half already holds any carry that was in flight, and raises the
acknowledge one cycle later. The counter select therefore never depends on a ``ctl_clk``
register, and the only paths between the clocks start at a held register and
end on a synchronizer or on a register loaded under the handshake.

.. list-table:: Signals that cross between the clocks
   :header-rows: 1

   * - Signal
     - Direction
     - Synchronized
     - Data it qualifies
   * - configuration request
     - ``ctl_clk`` to ``clk``
     - ``tc_sync``
     - transfer register (enable, base, flush)
   * - configuration acknowledge
     - ``clk`` to ``ctl_clk``
     - ``tc_sync``
     -
   * - busy
     - ``clk`` to ``ctl_clk``
     - ``tc_sync``
     -
   * - need configuration
     - ``clk`` to ``ctl_clk``
     - ``tc_sync``
     -
   * - counter request
     - ``ctl_clk`` to ``clk``
     - ``tc_sync``
     - counter index
   * - counter acknowledge
     - ``clk`` to ``ctl_clk``
     - ``tc_sync``
     - 32-bit snapshot
   * - ``ctl_rst_n``
     - pin to ``clk``
     - ``tc_sync``
     -

No other signal crosses. The qualified data is stable from before its request
or acknowledge rises until that signal falls again.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Organization
   * - texel data
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - bank ``4g + r`` holds row r of the lines of group g
   * - tags
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - one copy per lookup port, ways 0-1 and ways 2-3
   * - slot table
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - a 512-bit row per slot, pixel p in macros 2p and 2p+1
   * - feedback
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 64 lines of 16 regions of 8 bits

The macros block M1 to M4 and have all their pins on the left edge on M4. The
register file's ``wclk`` and ``rclk`` are both tied to ``clk``. The kit ships
an empty model for ``fakeram7_128x64`` and a model with other ports for the
register file, so the project writes a simulation model for each macro type.
No slot RAM reads and writes one address in the same cycle. With 48 slots, rows
48 to 63 of the slot macros are never addressed.

The flow finds the macros by these instance paths, taken before flattening:

.. list-table::
   :header-rows: 1

   * - Use
     - Master
     - Instance path
   * - data bank b (0 to 7)
     - ``fakeram_256x128``
     - ``u_data.bank[b].u_ram.u_macro``
   * - tags of port p (0 = A, 1 = B), ways 2h and 2h+1 (h = 0, 1)
     - ``fakeram7_128x64``
     - ``u_tag.port[p].half[h].u_ram.u_macro``
   * - slot macro m (0 to 7), pixel m/2, texels 2(m%2) and 2(m%2)+1
     - ``fakeregfile_64x64``
     - ``u_slot.ram[m].u_ram.u_macro``
   * - feedback macro k (0, 1)
     - ``fakeregfile_64x64``
     - ``u_feedback.ram[k].u_ram.u_macro``

Ports
=====

Each port is registered inside the block. Every output comes from flip-flops,
except ``flt_valid``, ``l2_rd_valid`` and ``l2_fill_ready``, which are each a
flip-flop ANDed with the unit's reset register, and ``l2_wb_valid``, which is
the head flag of the write-back queue masked by the sampled take. These four are
one gate after flip-flops, and no output depends on an input in the same cycle.
The signals are listed in *Hilltop-TC interface*, section "Ports".

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge
     - Pins
   * - texture address unit
     - ``tau_``
     - west
     - 299
   * - control
     - ``ctl_``
     - west
     - 85
   * - clock, reset and scan
     -
     - west
     - 35
   * - texture filter
     - ``flt_``
     - both inner edges of the notch
     - 527
   * - L2 read
     - ``l2_rd_``
     - south
     - 41
   * - L2 fill
     - ``l2_fill_``
     - south
     - 519
   * - L2 write-back
     - ``l2_wb_``
     - south
     - 182
   * - total
     -
     -
     - 1,688

Floorplan
=========

Outline
-------

The outline is an L. Its bounding box has an aspect ratio of 1.6, and a notch of
40 % of the width by 45 % of the height is cut from the northeast corner, so the
L covers 82 % of the box. The texture filter sits in the notch, and the return
bus uses the notch's two inner edges. Utilization counts cells and macros over
the L. The sizes below are the planning estimate, derived from an estimated
standard-cell area of 6,500 um2 and a starting utilization of 48 %.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Planning estimate
   * - standard cells
     - first synthesis, estimated
     - 6,500 um2
   * - macros
     - 8 x 1,404.5 + 4 x 361.2 + 10 x 234.1
     - 15,021 um2
   * - L
     - (6,500 + 15,021) / 0.48
     - 44,800 um2
   * - bounding box
     - 44,800 / 0.82, aspect 1.6
     - 296 x 185 um
   * - notch
     - 0.40 x 296 by 0.45 x 185
     - 118 x 83 um
   * - south arm
     - 296 by 185 - 83
     - 296 x 102 um
   * - west arm
     - 296 - 118 by 185
     - 178 x 185 um
   * - data bank row
     - 4 x (16.72 + 16 + 16.72)
     - 198 um
   * - slot macros per notch edge
     - two mirrored pairs in a row
     - 53 x 32 um
   * - crossbar block at the bend
     - kept free for the crossbar
     - 2,700 um2

Scan, the clock tree, timing repair and the hold buffers at the 2,816 data
inputs of the macros (all macro inputs except the clocks) add an estimated
15 to 30 % of cell area after the first scanned netlist. The die is the L
polygon where all tools of the flow accept it, and otherwise the bounding box
with the notch blocked for placement and routing on all layers. The project's
floorplan check measures utilization over the L.

Measured outline
----------------

The outline is recomputed by the derivation above from the cell area of the
scanned netlist at 48 %. The RTL is frozen at commit eec8581, and the outline
that its scanned netlist gives is fixed (``fixed_die_height`` in the flow's
configuration). The floorplan stage solves the height 229.35 um for it, which
rounds to 229.50 um on the 0.54 um grid, the height that the reset rework just
before the freeze (commit 3ca8ce5, run rst11_3ca8ce5) had given (run
frz11_eec8581):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Frozen netlist
   * - standard cells after scan
     - 106,172 cells, 16,878.2 um2
   * - macros
     - 15,021.2 um2
   * - bounding box (die)
     - 367.20 x 229.50 um
   * - notch
     - 146.88 x 103.14 um (northeast corner)
   * - L (die)
     - 69,123.2 um2
   * - core of the L (2.16 um inside every edge)
     - 66,564.1 um2
   * - utilization at the start of placement
     - 47.9 %

The standard-cell area is 2.6 times the planning estimate of 6,500 um2, so the
box is 24 % wider and taller than the planned 296 x 185 um. The sizes in the
table above stand as the planning estimate.

Placement
---------

The south arm is the long arm. The eight data banks stand upright in a row along
the south edge from the west end of the arm, as four mirrored pairs with their
pins facing a 16 um channel. The row is 198 um long, so its east end lies under
the notch. The fill registers sit in those channels over the ``l2_fill_`` pins.
The crossbar sits north of the bank row at the bend, where the south arm meets
the upper part of the west arm, and its 1,024 input bits rise over the banks on
M5 and M7. Its 512 output bits split by pixel pair to the four slot macros
beside each inner edge of the notch, with the return registers next to their
pins. Four slot macros stacked along the 83 um edge would need about 124 um,
which is why each edge has two mirrored pairs in a row. The tag macros, the
request registers and the feedback cache sit in the upper west part next to the
``tau_`` pins. The L2 read and write-back logic sits in the south arm east of the
banks, and the control registers sit at the west edge.

.. list-table:: Pins per edge (planning estimate)
   :header-rows: 1

   * - Edge
     - Length
     - Pins
     - Edge length per pin
   * - west
     - 185 um
     - 419
     - 0.44 um
   * - inner edges of the notch
     - 118 + 83 = 201 um
     - 527
     - 0.38 um
   * - south
     - 296 um
     - 742
     - 0.40 um

The ``l2_rd_`` and ``l2_wb_`` pins are packed at 0.40 um per pin from the
east end of the bank row, which keeps the write-back pins close to the feedback
cache. The fill pins meet the bank channels at about 130 pins per channel. A 16 um
channel mouth offers 166 pin positions on M5 (pitch 48 nm) and 125 on M7 (pitch
64 nm) at two tracks per pin, so the ``l2_fill_`` pins use M5 and M7. A 12 um
channel would offer only 125 positions on M5.

Power grid
----------

Signals are routed on M1 to M7. M8 and M9 carry only the power grid, whose
block pins are on M9. The grid has M1 and M2 rails, M5 and M6 straps over the
logic, a grid on M5 and M6 over the M4 pins of each macro, and straps on M7 to
M9. The static IR drop is held to 3 % per rail. The macro powers for the IR
analysis are 5 mW per data bank, 1.5 mW per tag macro, 2.5 mW per slot macro
and 2 mW per feedback macro. The sign-off configuration assigns power by
macro master, so the feedback macros are analysed at the slot macros' 2.5 mW.

Clock tree
----------

The ``clk`` pin is on the west edge at the height of the bend. The trunk runs
east along the bend on M6 and branches north and south on M7. The trunk and
branches come to about 1,780 um, and the 23 or more nets below the branches
that drive some 400 leaf buffers add about 2,900 um. All of these are routed on
M5 to M7, which is about 4,700 um of clock wire on those layers, so that each
trunk keeps at least 90 % of its length there. Only the leaf nets to the
registers and macros use the lower layers. Each SRAM clock pin hangs on the
register tree next to the registers that drive its inputs, so that its hold
paths need few buffers.

Timing
======

Both corners of each mode carry the derates of the grade. Setup uses a late
derate of 1.12 on all cells (5 % variation and 7 % aging) and 1.05 on nets,
with early derates of 0.95. The clock cells carry the same late 1.12, which
covers the 1.08 that hold needs on the capture clock (5 % variation and the 3 %
added by the grade). The macros have typical views only, so they carry 0.90
early and 1.17 late, and any figure that rests on them is an estimate.
Uncertainty is 28 ps for setup and 8 ps for hold. The maximum transition is
60 ps on data nets and 40 ps on clock nets, clock skew stays within 80 ps, and
SLVT cells stay below 35 % of the cells.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
     - Left inside the block
   * - ``tau_``
     - ``clk``
     - 420 ps
     - 489.5 ps
   * - ``flt_``
     - ``clk``
     - 330 ps
     - 579.5 ps
   * - ``l2_``
     - ``clk``
     - 515 ps
     - 394.5 ps
   * - ``ctl_``
     - ``ctl_clk``
     - 2.0 ns
     - 2.972 ns

The budget left inside is the period less the external delay and the setup
uncertainty. It covers the port register's clock to output or setup and the
wire to the pin, so each port register sits next to its pins. The L2 port has
the least, which is why the fill
registers sit in the bank channels over the fill pins.

Three loops complete in one clock and cannot be pipelined away. The tag compare
runs from the tag RAM output (218 ps clock to output, 255 ps at the 1.17
derate) through the 27-bit compare to the way select, which leaves 654 ps of
the 909.5 ps after uncertainty for the compare, the select and the setup of the
capturing register. The feedback merge runs from the RAM output through the
forward multiplexer and the 8-bit minimum to the RAM write data. The minimum with
the last write and the plain value are chosen before the macro's data arrives,
and the minimum with the read byte is formed bit by bit from the top, each bit
from the bits above it, so that no single compare result has to reach all eight
bits. The third loop is the path from the banks to the crossbar. At T4 each lane
takes its texel from bank, row and column in one AND-OR over the 32 texels it
can reach, and T5 holds that texel and applies the component select. Each loop
is placed as a tight cluster next to its macros. The worst path of each unit at
synthesis is given in the run record *Back-end unit paths*.

Sizing
======

The sizing parameter is ``SLOTS``, the number of reassembly slots, and the
project sets it to 48. ``MSHRS`` is 32. The deferred-pass table has ``SLOTS``
entries, so each slot costs a slot record and a deferred-pass record.

``SLOTS`` is chosen between 48 and 64 to come nearest 50,000 placed cells, with
the workload at no less than 0.8 quads per clock. At the first synthesis the
design had 117,167 cells at 64 slots, and the first placed trial had 209,064
(run record *Slot sizing*). Every value in the range leaves the design above
50,000 cells, so the smallest value, 48, is the nearest. The workload figure at
each value is given below. The row for 48 is measured on the RTL with the
registered fill path, whose fills reach the banks one clock later, and the
other rows on the RTL of the sizing run.

.. list-table:: Workload rate against ``SLOTS`` (RTL)
   :header-rows: 1

   * - ``SLOTS``
     - L2 of 40 to 60 clocks
     - L2 of 60 clocks
   * - 64
     - 0.995
     - 0.978
   * - 56
     - 0.961
     - 0.924
   * - 48
     - 0.876
     - 0.832
   * - 40
     - 0.812
     - 0.772

A texture quad holds its slot from T1 until it is returned. A quad that waits
for a fill holds it for the L2 round trip plus 21 to 28 clocks, since a replay
can also wait up to 16 cycles for a data-stage cycle that no hit uses. With
every quad waiting, the rate is therefore at most about ``SLOTS / (R + 21)``
quads per clock for a round trip of R clocks, and no queue decouples the slot
from the wait for the fill. The requirement that one quad per clock holds for
quads of at most two lines while the round trip stays within ``SLOTS`` clocks
is not met: it holds up to a round trip of 12 clocks. The table gives the
bench case ``round_trip_sweep`` (run ``hazards``), a cold stream of 2,048
single-pass quads along one row of tiles with a new line every eight quads, so
that every quad meets a line whose fill is pending.

.. list-table:: Quad rate and time in flight against the L2 round trip (48 slots, RTL)
   :header-rows: 1

   * - Round trip
     - Quads per clock
     - Clocks in flight
   * - 4
     - 1.000
     - 27.9
   * - 12
     - 1.000
     - 34.0
   * - 20
     - 0.971
     - 48.0
   * - 28
     - 0.981
     - 49.0
   * - 33
     - 0.888
     - 54.4
   * - 40
     - 0.790
     - 61.4
   * - 48
     - 0.708
     - 68.9
   * - 40 to 60
     - 0.662
     - 73.9

The case holds the rate to one quad per clock up to a round trip of 12 clocks
and prints the rest. The workload meets 0.8 because most of its quads hit. The
32 miss entries bound the rate of new lines separately, at about 32 / R lines
per clock, which is 0.53 at a round trip of 60 clocks.

Model check
===========

The miss handling is the part of the block whose ordering and replay rules
decide correctness, and its protocol is model-checked before its RTL is
written. The models, their sizes, what they leave out and what they found are
described in *Model check*. The rules that had to be settled for them are part
of this specification:

- a pass's wait mask is ANDed with the miss entries still busy after the
  completions of the cycle in which it enters the deferred table, and an empty
  mask sends it on as an all-hit pass
- every way that a pass hits on either port or takes through the line-reuse
  filter, hit or miss, is excluded from both ports' victim choice, also while the pass waits at T2,
  and port B treats port A's victim as pinned
- tag writes to the set of a lookup waiting at T2 are applied to its held tags
  before it is evaluated again
- the unpin of a replay's data read is seen at T2 one cycle late
- replays never pass through the tag stage, and a replay that has waited 16
  cycles goes ahead of the next all-hit pass
- a fill row that has waited 8 cycles takes its bank
- a quad with no active pixel is completed at T1

Each counterexample of the models is kept as a directed testbench case, listed
with the finding that it covers in *Hilltop-TC design review*.

Verification
============

The sign-off configuration has the modes ``func`` and ``shift``. The
self-checking testbench is selected by plusargs, and each case prints
``CASE <name> PASS``. The runs are held to 40 s together on RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=workload``
     - the sustained workload below, printing ``FIGURE quads_per_clock`` for
       its sustained section, which must reach 0.8
   * - ``+test=hazards``
     - ``hit_latency``, ``same_set_two_misses``, ``same_set_hit_and_miss``,
       ``port_a_evicts_port_b_hit``, ``stalled_lookup_refill``,
       ``fill_at_secondary_lookup``, ``zero_mask_quads``,
       ``replay_single_data_cycle``, ``replay_under_hits``,
       ``fills_starved_by_hits``, ``stalled_reuse_of_miss``,
       ``port_b_victim_in_free_half``, ``bank_conflict_passes``,
       ``lookup_conflict_passes``, ``recent_line_survives``,
       ``port_b_hit_survives``, ``reused_lines_pinned``,
       ``tag_write_pressure``, ``queued_tag_words``, ``same_word_allocations``,
       ``pending_words_one_half``, ``fills_while_banks_busy``, and
       ``round_trip_sweep``, which prints the quad rate at each L2 round trip
   * - ``+test=reset_clk``
     - ``clk_reset_mid_traffic``, ``clk_reset_pinned_set``,
       ``clk_reset_reads_outstanding``, ``clk_reset_reload_copies``,
       ``first_cycle_after_clk_reset``
   * - ``+test=reset_ctl``
     - ``ctl_reset_mid_traffic``, ``ctl_reset_feedback_base``,
       ``ctl_reset_each_transfer_cycle``, ``first_cycle_after_ctl_reset``
   * - ``+test=reset_both``
     - ``resets_together``, ``resets_random_start``
   * - ``+test=flush``
     - ``flush_with_traffic``, ``enable_with_traffic``,
       ``base_change_with_traffic``
   * - ``+test=backpressure``
     - random backpressure on all ports, fills out of order at a latency of
       1 and in the hundreds
   * - ``+test=edges``
     - texture and 4 KB block edges, pitch edges, top of the address space
       (base wraps)
   * - ``+test=feedback``
     - feedback quads over four lines, merge against eviction, reduction per
       region
   * - ``+test=registers``
     - register reads and writes, counter reads against the testbench's
       counts
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random mix

The workload sweeps a 64x64-pixel region in tiles of 8x8 quads at about one
texel per pixel, draws twice over the same texture with a new sub-texel offset
per draw, makes one quad in eight a feedback quad, and has an L2 that answers
in 40 to 60 clocks. The figure is measured at the chosen ``SLOTS`` and, with
the plusargs ``+workload_latency_min=60 +workload_latency_max=60``, at the
longest L2 latency of the workload. The reset cases use the minimum reset lengths
given above.
