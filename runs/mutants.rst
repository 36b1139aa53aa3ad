Mutants and coverage on the RTL of the staged tag allocations
=============================================================

Coverage and mutants were run by ``signoff run ... -j 4 --only lock,design,bench,coverage,mutants`` on
the RTL of commit 2b65044 (signoff 1.6d, default draw). Both checks need every bench run to pass,
and ``+test=reset_both`` fails on this RTL (case ``resets_together``, see the last section), so the
first run with the full configuration stopped at an error in both checks::

  ERROR coverage     1 of 2 items passed, 66 s
          error run: run test=reset_both of hilltop_tc_tb does not pass
  ERROR mutants      0 of 1 items passed, 107 s

The figures below therefore come from a configuration outside the repository that differs from
``design.json`` only by leaving out ``+test=reset_both``. They are repeated on the full configuration
once that run passes.

The draw
--------

The draw holds 30 mutants over all modules (numbers 0 to 29) and 20 in control logic (90 to 109). On
the bench of commit 2b65044 six of the first and four of the second survived, against bars of 26 and
14. Where a change named one instance of a loop, the mutated netlist was read to find which (a pair
of texel lines, a write table entry), and a case was written from the specification for the
behaviour that the mutant breaks. Each case was first seen to fail on the mutated bench, and all of
them pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Case that catches it
     - Behaviour checked
   * - 2
     - bank conflict of texel lines 6 and 2 (pixels 1 and 0, second row) never seen
     - ``hazards``: ``bank_conflict_passes``
     - lines reused from the pass ahead and a looked-up line that share a bank go to different passes, for every pixel pair
   * - 5
     - the way of the first reused line is excluded as way + 2 from port B's victim choice
     - ``hazards``: ``stalled_reuse_of_miss``
     - the case that *Hilltop-TC design review* names for R2-1, missing from the bench until now, with the reused line's fill completing while the lookup waits on either port
   * - 21
     - a new tag word of port A never merges into write table entry 5
     - ``hazards``: ``queued_tag_words``
     - a line held before a flush misses after four two-miss passes fill the table, and the new lines hit
   * - 24
     - port B takes its victim from ways 2 and 3 whenever the pseudo-LRU bits point at ways 0 and 1
     - ``hazards``: ``port_b_victim_in_free_half``
     - port B never takes a way pinned by a deferred pass, whatever port A hits or misses
   * - 25
     - pitch bit 3 of the incoming quad left out of the reuse filter's texture compare
     - ``edges``: ``reuse_across_textures``
     - back-to-back quads at the same coordinates whose pitch or base differs in one bit
   * - 97
     - the pseudo-LRU bits of set 112 copied from port A's set at every commit
     - ``hazards``: ``recent_line_survives``
     - in a full set, the line hit last survives the next miss, with a hit in another set in between
   * - 104
     - the pseudo-LRU bits of set 61 never updated by port A
     - ``hazards``: ``recent_line_survives``
     - as for 97, over all 128 sets

``tag_write_pressure`` (two-lookup passes over a small pool of lines in eight sets) also catches 24,
and ``flush_write_back_held`` was added for coverage (below).

Results
-------

==========================  ==================  ==================
figure                      bench of 2b65044    bench of 73cbcd5
==========================  ==================  ==================
mutants, all modules        24 of 30            29 of 30
mutants, control logic      16 of 20            18 of 20
lines covered               1331 of 1331        1331 of 1331
branches covered            445 of 446          446 of 446
RTL simulation, 11 runs     4.9 s               12.4 s
bench check                 68 s                105 s
coverage check              73 s                106 s
mutants check               756 s               635 s
whole run                   757 s               637 s
==========================  ==================  ==================

The machine was shared with other runs (load average 8 to 13 during the second run), so the times
are a guide rather than a measure of the new cases alone.

The uncovered branch was the wait in ``SEQUENCE_WRITE_BACK`` of ``tc_ctl_sequencer`` while the last
write-back of a flush is still offered on ``l2_wb_``. ``flush: flush_write_back_held`` holds
``l2_wb_ready`` low through a flush of one to four dirty lines at the top of the feedback index and
checks that the write is not acknowledged until the L2 takes them. No ``[[coverage.exclude]]`` is
needed. The checks overlap, so the whole run lasts about as long as the mutants check. That check is
faster after the change because the former survivors, which ran all eleven runs, are now stopped
in the ``hazards`` or ``edges`` run.

A second draw
-------------

A draw with ``--seed 2`` on the bench of commit 42c60b3 caught 26 of 30 over all modules and 18 of 20
in control logic (one mutant proved equivalent, one set aside by rule). Two of its six survivors
showed gaps in the bench, and two cases were added for them:

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Case that catches it
     - Behaviour checked
   * - 2
     - slot 50 never offered, so the block runs with 63 slots
     - ``backpressure``: ``all_slots_waiting``
     - 80 quads on four lines with fills 400 cycles away take all 64 slots, the request register and its skid (66 quads) before ``tau_ready`` stays low
   * - 93
     - one bit of the second tag lost when both misses of a pass fall in one tag word
     - ``hazards``: ``same_word_allocations``
     - two lines of one pass, with tags apart in a single bit (0 to 22), both hit afterwards

The test lines of the bench all had tag bit 20 set, which is why 93 went unseen. On the bench of
commit 6c0a2b4 the second draw catches 27 of 30 and 19 of 20. Its other survivors leave no trace at
the ports: 14 is the change that survives as 10 in the first draw, 9 only delays the report of a
completed fill, 27 adds bank rows to the reads of one line, which are never used and only split
passes further, and 106 reloads a merge select in cycles in which the merge stage is idle.

A third draw
------------

A draw with ``--seed 3`` on the bench of commit 6c0a2b4 caught 26 of 30 and 19 of 20 (one mutant set
aside by rule). Survivor 24 inverts one bit of a tile row that the reuse filter keeps for the quad
ahead, and ``edges: reuse_near_lines`` (back-to-back quads of one active pixel whose tile column or
row differs in one bit) now catches it. Survivor 16 keeps the fill skid register of the L2 port out
of the ``clk`` reset. ``hazards: fills_while_banks_busy`` fills that register, and
``reset_clk: clk_reset_fill_held`` resets the block while a fill is held there, but the two cycles of
the reset synchronizer let the register drain into the fill buffer before the reset acts, and 16
still survives. The other three leave no trace at the ports: 3 and 29 only change which port drains
a pending tag word and when (lookups compare pending words either way), and 102 clears the reuse
filter's record of the pass ahead while T1 is idle, which only loses reuse. On the bench of commit
73cbcd5 the third draw catches 27 of 30 and 19 of 20. The second draw was not run again after
commit 6c0a2b4.

What remains
------------

Three mutants of the first draw survive, none of which a port sequence within the specification can show.

- 10 keeps the sequencer's holding register loading in every cycle. The transfer register only
  changes at the start of a transfer, which waits until the ``clk`` side has been idle long enough
  for the busy level to cross, so the holding register always holds the value it captured.
- 92 lets one fill buffer entry write one bank only once the row is aged. The row then waits up to
  7 cycles for a bank that is idle, which the specification allows (a fill row waits at most 8
  cycles), and only the latency changes.
- 100 changes when the tag stage takes reused lines from the T3 register rather than from its copy.
  A pass with reused lines never enters an empty T2 queue, and while the head waits the T3 register
  does not change, so both sources agree.

``+test=reset_both`` fails in ``resets_together``, in the repetition in which ``ctl_rst_n`` falls 9 ns
after ``rst_n``. The control side sees the need-configuration level before its own reset acts and
starts a reload with the enable bit still 1. The ``clk`` side takes that reload when its reset ends
and loads enable 1, and no reload with the reset values follows. The block is then enabled with
CONTROL at 0, which *Hilltop-TC interface* excludes in "Resets" ("Both resets" and the table of the
first access after a reset). The check stands and the run is listed as a miss until the RTL changes.

Coverage and mutants were not run on the full configuration, and no draw other than these three was run.

Default draw on the bench of commit a2bc642
-------------------------------------------

The RTL has changed since the runs above, and every one of the twelve runs now passes, so coverage
and mutants run on the full configuration. On the bench of commit a2bc642 the default draw left four
survivors against bars that it already met. Two of them break behaviour that the specification
fixes, and ``hazards`` has a case for each, seen to fail on the mutated netlist and to pass on the
RTL. The other two leave no trace at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Case that catches it
     - Behaviour checked
   * - 5
     - the staged pseudo-LRU touch of port B goes to the set with bit 4 flipped
     - ``hazards``: ``port_b_hit_survives``
     - in a full set, the oldest line, hit on port B while port A looks up another set, survives the next miss in its set
   * - 25
     - the second reused line of deferred table entry 24 does not pin its way when it reads row 3 alone
     - ``hazards``: ``reused_lines_pinned``
     - a deferred pass keeps both lines that it reused from the pass ahead pinned, with the pass placed in each of entries 3 to 44

Every lookup of the LRU checks in the bench went through port A, because a quad of one line looks up
on port A, so a lost touch of port B was never seen. The new case loads four lines into a set, hits
the oldest on port B in a pass whose port A line lies in another set, and checks through
``l2_rd_`` that the next miss in the set does not read that line again. It fails in all 16 sets on
mutant 5.

Bit 2640 of the deferred table lies in entry 24 (106 bits an entry), line 3 (the second reused line)
and row bit 3. The case loads a set with three held lines and a right line whose left neighbour
shares its block. Three deferred passes pin the held lines, up to 41 filler passes wait on the same
miss, and a pass that hits both neighbours is followed by one that reads them at row 3 and misses on
the two lines below, so it enters the table with both neighbours as reused lines. A miss in the
right line's set must then wait for a replay. On mutant 25 it takes the right line's way, the fill
overwrites the line before the deferred pass replays, and that quad returns wrong data::

  ERROR cycle 95148 quad port: tag 111 accepted at cycle 94828 returned wrong data (feedback 0, mask 0011, base 0200fd3, pitch 0)
  CASE reused_lines_pinned FAIL

Mutants without a port trace
----------------------------

11 holds the clock gate of the sequencer's holding register open, so the register copies the
transfer register in every cycle and not at the capture alone. This is the effect that survivor 10
of the first draw had. The holding register is read only between the capture and the acknowledge
(the check, the drain, the write-back wait and the load of the copies). The transfer register is
loaded only when a transfer starts, which needs the request released, the acknowledge seen low,
three settle cycles and the synchronized busy level at 0. The busy level is 1 from the capture until
the acknowledge falls. After a ``ctl_rst_n`` the settle count starts again from 0, and its three
cycles outlast the two stages through which the busy level returns, so a transfer cannot start while
the ``clk`` side is still busy. The two registers therefore agree whenever the holding register is
read, and only the clock power changes.

96 sets ``head_new``, which makes the tag stage take the reused lines of the head pass from the T3
register and not from its own copy, in the cycle after a pass is issued behind a waiting head, and
clears it after a pass enters an empty T2 queue. A pass with reused lines never enters an empty
queue, because the footprint stage drops the reuse when the pass ahead leaves T2 first. While the
head waits nothing commits, so the T3 register still holds the pass ahead from which the copy was
loaded. The two sources then differ only in the pending flag of a reused line whose fill completed
during the wait, which the copy clears and the T3 register keeps. That flag only counts while its
miss entry is busy, and the entry cannot be allocated again before the head commits, since an
allocation needs a commit. A trial variant of ``stalled_reuse_of_miss`` with four more quads queued
behind the waiting pass passed on mutant 96 as on the RTL and was not kept.

Figures
-------

Both columns come from ``signoff run signoff/hilltop_tc.toml -j 4 --only
lock,design,bench,coverage,mutants`` (signoff 1.6d, default draw) on the full configuration, the
second on the bench of commit 01cd74b, whose RTL is that of a2bc642.

==========================  ==================  ==================
figure                      bench of a2bc642    bench of 01cd74b
==========================  ==================  ==================
mutants, all modules        27 of 30            29 of 30
mutants, control logic      19 of 20            19 of 20
survivors                   5, 11, 25, 96       11, 96
lines covered               check passed        1498 of 1498
branches covered            check passed        481 of 481
RTL simulation, 12 runs     9.3 s               9.0 s
``+test=hazards`` alone     3.2 s               3.9 s
bench check                 89 s                82 s
coverage check              103 s               91 s
mutants check               526 s               523 s
==========================  ==================  ==================

The scores of the first run follow from its list of survivors, since the report and
``mutants.csv`` of that run were not kept. In the second run one mutant of the control draw was
proved equivalent and replaced. The simulation times
are the wall times that Verilator reports for the bench check's runs, and the machine carried a
load average of 7 to 10 during both runs, so they vary by more than the new cases add (about
29 us of simulated time in ``hazards``). Of the first run's coverage
check only the pass was read.

Default draw on the RTL of commit 73562dd
-----------------------------------------

The tag stage now looks up pins a cycle ahead, the miss unit chooses its free entries and the
insert target a cycle ahead, the fill path reads the set and way of a fill in the cycle after it is
taken, and the footprint stage splits passes from registers. On this RTL and the bench of commit
73562dd the default draw caught 27 of 30 over all modules and 19 of 20 in control logic, with
survivors 9, 11, 28 and 106. Two of them break behaviour that the specification fixes, and a case
catches each. Both were seen to fail on the mutated netlist and pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Case that catches it
     - Behaviour checked
   * - 106
     - the age of fill buffer entry 1 never advances, so its rows never force their banks
     - ``hazards``: ``fills_starved_by_hits``
     - two or three fills of one bank group taken together under hits that read all eight banks in every cycle, and every quad returned within 100 cycles
   * - 9
     - the pin of line 3 of deferred table entry 30, as port B sees it, lands on way 2 or 3 when the line is in way 0 or 1
     - ``hazards``: ``reused_lines_pinned``
     - as before, in a second sweep with the right line in the first way of its set and the miss looked up on port B

``replay_under_hits`` already holds a fill against hits on every bank, but with one fill at a time
only the first fill buffer entry is used, and the mutated netlist changes entry 1 alone. The new
case sends two or three single-line misses in one bank group, each reading all four rows, ahead of
250 hits on a pair of lines. Each row must take its bank after 8 cycles, one entry per stall cycle,
and each replay goes ahead of the hits after at most 16 cycles, so the last of three deferred
quads is due about 80 cycles after it was taken. The RTL returns it after 64 cycles with two fills
and 80 with three, and the bound is 100. On mutant 106 the second fill waits until the hits end::

  ERROR cycle 16604: 2 fills under hits: 252 quads returned, the slowest after 267 cycles
  CASE fills_starved_by_hits FAIL

Bit 3278 of the deferred table lies in entry 30, line 3 (the second reused line) and way bit 1, and
the mutated netlist applies it to the pin decode of port B only. In the existing sweep the right
line fills the last way of its set and the miss that must wait is looked up alone on port A, so
neither condition held. The second sweep loads the right line first into its empty set and sends the
miss in a quad behind a hit on the left line, which puts it on port B. The fill of the miss then
overwrites the right line before the deferred pass replays::

  ERROR cycle 129942 quad port: tag 79 accepted at cycle 129620 returned wrong data (feedback 0, mask 0011, base 02012f7, pitch 0)
  CASE reused_lines_pinned FAIL

The second sweep doubles the time of ``reused_lines_pinned`` (about 27,000 cycles more).

Survivors without a port trace
------------------------------

11 is the change described under "Mutants without a port trace" above. The sequencer has not changed
since, and the reason stands.

28 inverts the term from which the tag stage finds which port has tag writes waiting, so the first
lookup of a pass goes to port A in nearly every cycle. The specification does not say which port a
lookup takes. Both tag copies give the same outcome, because lookups compare the pending writes,
and the victim of a single lookup does not depend on its port, so the data, the L2 reads and the
order of evictions at the ports are unchanged. What changes is how fast port A drains its writes,
and a head that finds fewer than four free write entries waits. A trial stream of single-line quads
at an L2 latency of 20 cycles, outside the bench and not kept, measured the effect:

==============================  ==========  ==========
new line in                     RTL         mutant 28
==============================  ==========  ==========
every quad                      0.579       0.511
every second quad               1.000       0.731
every third, fourth or eighth   1.000       1.000
==============================  ==========  ==========

The figures are quads per clock. The specification sets no rate for a stream with misses, so a bar
between these figures would be taken from the RTL rather than from the specification, and none was
added. The workload figure is 0.876 on both.

Figures on the RTL of commit 73562dd
------------------------------------

Both columns come from ``signoff run signoff/hilltop_tc.toml -j 2 --only
design,bench,coverage,mutants`` (signoff 1.6d, default draw) on the full configuration and the RTL of
commit 73562dd. The machine carried a load average of 6 to 13 during both runs, so the times vary by
more than the new cases add.

==========================  ==================  ==================
figure                      bench of 73562dd    bench of 1d3a4ad
==========================  ==================  ==================
mutants, all modules        27 of 30            28 of 30
mutants, control logic      19 of 20            20 of 20
survivors                   9, 11, 28, 106      11, 28
lines covered               1672 of 1672        1672 of 1672
branches covered            529 of 529          529 of 529
RTL simulation, 12 runs     9.4 s               12.9 s
``+test=hazards`` alone     3.7 s               5.9 s
bench check                 155 s               170 s
coverage check              163 s               168 s
mutants check               1026 s              977 s
==========================  ==================  ==================

The simulation times are the wall times that Verilator reports for the bench check's runs. Run one
after the other outside signoff, on a load average near 6, the twelve runs of the new bench took
10.3 s together, 3.7 s of them in ``hazards``.

Default draw on the RTL of commit 838464f
-----------------------------------------

The tag stage now chooses the looked-up sets a clock ahead, reads the valid and pseudo-LRU bits with
them, and matches the staged tag words to the pending write table as both are loaded. On this RTL
and the bench of commit 838464f the default draw caught 29 of 30 over all modules and 20 of 20 in
control logic, and only 11 survived.

A default draw on an intermediate version of this tag stage had left survivor 26, which ties
``update_match`` of ``tc_tag`` to 0, so a new tag word never merges into a pending write of the same
set and half and takes a free entry of its own. The draw of 838464f does not contain that change, so
it was applied by hand to a scratch copy of the RTL, which was not kept: once to the whole signal and
once to each of its twelve bits (two staged words against six table entries). Two pending words of
one set and half only do harm when the newer one lies in a lower entry than the older, because the
entries of a half are written lowest first and a lookup corrects its tags with the highest. On the
bench of 838464f only the random pairs of ``tag_write_pressure`` met that case, which fails with the
whole signal tied to 0 and catches three of the twelve bits.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Case that catches it
     - Behaviour checked
   * - 26 (earlier draw)
     - a new tag word never merges with a pending write of the same set and half
     - ``hazards``: ``pending_words_one_half``
     - two misses in one empty set take two ways of one tag word while the first word is pending, and both lines hit afterwards on either port

The case flushes the cache, then sends zero to two passes of two misses in other sets, a pass with a
miss in the test set and then a second, zero to five clocks later, beside a miss or a hit. The test
set's line goes to either side of each pass, and in three quarters of the repetitions four passes of
hits follow the second pass, zero to two clocks after it, so that both tag ports keep reading while
the words wait. Each line allocated is then looked up as the first and as the second line of a pass,
and no L2 read may follow. On the scratch RTL with the whole signal tied to 0 the case fails in 43 of
its 576 repetitions::

  ERROR cycle 166575: rep 1: 1 of the lines just allocated were read again
  CASE pending_words_one_half FAIL

The bits fare as follows on the new bench, where the entry is the one that holds the older word and
the column gives the port of the new word:

=======  ===============================  ===============================
entry    port A word                      port B word
=======  ===============================  ===============================
0        survives                         survives
1        ``pending_words_one_half``       ``pending_words_one_half``
2        both cases                       both cases
3        both cases                       ``pending_words_one_half``
4        ``pending_words_one_half``       ``pending_words_one_half``
5        survives                         survives
=======  ===============================  ===============================

By the same rules entry 0 leaves no trace at the ports. No entry lies below it, so the new word is
always written after the older one and a lookup always takes it. For entry 5 the older word would
have to stay pending while an entry below it drains, with the new word staged before the next free
RAM cycle. The older word only reaches entry 5 while four entries below it are taken, and no
repetition of the sweep reaches that cycle. No reason was found that rules it out, and these two
bits remain open.

Survivors on the RTL of commit 838464f
---------------------------------------

11 is reported as ``u_ctl.u_count_request_sync.reset`` stuck at 1 in ``capture | reset``, because
the sequencer's ``clk`` reset net in ``tc_ctl`` is named after a synchronizer that shares it. The
change is the one described under "Mutants without a port trace": the clock gate of the
sequencer's holding register stays open. The sequencer has changed since, so that a reload that meets ``ctl_rst_n`` ends without
loading the copies, but the holding register, its gate and the start of a transfer have not. The
transfer register is never reset and is loaded only when a transfer starts, which still waits for
three settle cycles and the synchronized busy level at 0, and the reason stands.

28 of the draw on the RTL of 73562dd (the first lookup of a pass sent to port A in nearly every
cycle) is not part of this draw, where number 28 is a write-back change that ``feedback`` catches.
The first port is now registered from the staged valid bits and the drained write entries, but the
specification still says neither which port a lookup takes nor a rate for a stream with misses, so
its reason stands and no case was added.

Figures on the RTL of commit 838464f
------------------------------------

Both columns come from ``signoff run signoff/hilltop_tc.toml -j 2 --only
design,bench,coverage,mutants`` (signoff 1.6d, default draw) on the full configuration and the RTL of
commit 838464f, the second on the bench of commit 0a7e160. Both runs drew the same 50 mutants. The
machine carried a load average of 4 to 12 during both runs, so the times vary by more than the new
case adds.

==========================  ==================  ==================
figure                      bench of 838464f    bench of 0a7e160
==========================  ==================  ==================
mutants, all modules        29 of 30            29 of 30
mutants, control logic      20 of 20            20 of 20
survivors                   11                  11
lines covered               1819 of 1819        1819 of 1819
branches covered            580 of 580          580 of 580
RTL simulation, 12 runs     9.1 s               13.6 s
``+test=hazards`` alone     4.0 s               8.6 s
bench check                 150 s               162 s
coverage check              158 s               170 s
mutants check               794 s               933 s
==========================  ==================  ==================

The new case adds about 161,000 cycles (151 us) to ``hazards``. The simulation times are the wall times
that Verilator reports for the bench check's runs. The change by hand to ``update_match`` was checked
outside signoff only, and its bits at entries 0 and 5 still survive.

Figures on the RTL of commit 95e9dea
------------------------------------

``signoff run signoff/hilltop_tc.toml -j 3 --only design,bench,coverage,mutants`` (signoff 1.6d,
default draw) on the RTL of commit 95e9dea, which holds the kept register copies of the tag stage,
the footprint's block numbers at T1 and the miss unit's registered free entry:

==========================  ==================
figure                      RTL of 95e9dea
==========================  ==================
mutants, all modules        29 of 30
mutants, control logic      20 of 20
survivors                   10
lines covered               2002 of 2002
branches covered            627 of 627
bench check                 125 s
coverage check              137 s
mutants check               779 s
==========================  ==================

Survivor 10 is the sequencer mutant listed above (``rtl/tc_ctl_sequencer.sv`` line 55, the reset
term of the holding register's gate), renumbered because the draw changed with the design.

An intermediate draw on the RTL of commit a02b443 (the miss unit's changes without the footprint's)
had a second survivor: ``u_footprint.block[364]`` stuck at 1 in the footprint's load of the lookup
sets (then line 612 of ``rtl/tc_footprint.sv``). The draw on the RTL before the miss unit's
registered free entry caught it, through ``reset_ctl`` only. The bench therefore catches a stuck
block-number bit of that load by chance and not by a directed case, and this is a weakness of the
bench, listed here. The footprint computes that bit at T1 since commit 8a29d1b, and the draw on
95e9dea holds no mutant there. No case was added for it in this round.

Block-number bits of lookups
----------------------------

``edges: block_number_bits`` is the directed case for the block numbers of lookups. In each quad one
pixel's footprint crosses a 4 KB block edge or the texture edge (x or y at 16383) in x, in y or in
both. The other pixels read the first or the last line of that footprint, or read two lines of
another tile of the block ahead of it, or a quad over rows 2 and 3 of the upper lines goes just
ahead, so that the lower lines are the lookups of the first pass. The block column and row are
0x1FE, 0x1FF or 0, with pitches 0, 8, 15 and others, and the base is chosen so that each line of the
quad takes block 0 and block 0xFFFFFFF in turn. Each group of quads starts after a flush, and each
quad is sent twice. The first send may read only the quad's own lines, each at most once and
exactly once when the line is new since the flush, and the repeat must not read the L2. The quad
port checks the data of every lane against the reference, as in every case.

The case ends by checking that each of the 16 texels of a quad (4 pixels of 4 texels) was the first
of its line with every bit of the block number, of the block row times the pitch (bits 0 to 23)
and of the block column at 0 and at 1. On the first version of the case this check failed with 37
values never sent, mostly block column bits at 0 and the block rows of texel 3, and the block
positions and pitches were changed until it passed. The case sends 1174 quads in 37 groups and
adds 33,161 cycles to ``edges`` (16,726 cycles before, 49,887 after).

Stuck bits were applied to a scratch copy of ``rtl/tc_footprint.sv`` that was not kept. A plusarg
chose the bit and its value, so one build served every run, and each run was ``+test=edges`` of the
new bench. The intermediate draw's survivor (bit 0 of the block number of texel 1 of pixel 3, in
the load of the lookup sets) lies in the second row of the table.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 14 12

   * - Bits stuck at 0 and at 1
     - Runs
     - ``block_number_bits`` fails
     - no other ``edges`` case fails
     - survive
   * - block number of each of the two lookups, formed at T1 (2 x 28 bits)
     - 112
     - 108
     - 0
     - 4
   * - block bit 0 of each texel's line in the sets of a quad's first pass (16)
     - 32
     - 32
     - 10
     - 0
   * - the same bit in the sets of later passes (16)
     - 32
     - 28
     - 7
     - 4
   * - block row times pitch of each pixel and row offset, bits 0 to 23 (8 x 24)
     - 384
     - 384
     - 52
     - 0
   * - block column of each pixel and column offset (8 x 9)
     - 144
     - 144
     - 0
     - 0

The other cases of ``edges`` let 77 of these 704 stuck bits through, the 69 that only the new case
catches and the 8 survivors. Among the 69 are both values of block bit 0 of texel 3 of pixels 1 and
3 in the sets of the first pass, because no earlier quad made that line a lookup of a first pass.
The other eleven runs were not run with these stuck bits. On pixel 1 the new case reports::

  ERROR cycle 30262 quad port: tag 164 accepted at cycle 30236 returned wrong data (feedback 0, mask 1111, base f00fe01, pitch 15)
  ERROR cycle 30271: line 000200000 read 0 times by its first quad (pixel 1 at edge 3, others 3, base f00fe01, pitch 15)
  CASE block_number_bits FAIL

Eight stuck bits survive. Bit 0 of either lookup's block number is not read, because a pass takes
its tag from bits 27:1 and the top bit of its set from the line's block bit 0 formed at T0. The
block bit 0 of texels 0 and 1 of pixel 0 is not used in the sets of later passes, since those two
lines come first in pixel and texel order, lie in different bank groups whenever they differ, and
so always leave with the first pass. No quad within the specification was found that sends either
line to a later pass, and the two bits remain open.

Figures with ``block_number_bits``
----------------------------------

Both columns come from ``signoff run signoff/hilltop_tc.toml -j 2`` (signoff 1.6d, default draw) on
the RTL of commit 4e295ef, which is that of 95e9dea. The first ran ``--only design,bench`` on the
bench of 4e295ef, the second ``--only design,bench,coverage,mutants`` on the bench of commit
e807cb3. The draw of the second run holds no mutant in the block numbers of the footprint stage.

==========================  ==================  ==================
figure                      bench of 4e295ef    bench of e807cb3
==========================  ==================  ==================
bench runs passed           12 of 12            12 of 12
workload figure             0.875               0.875
``edges`` cycles            16,726              49,887
RTL simulation, 12 runs     15.1 s              17.7 s
mutants, all modules        not run             29 of 30
mutants, control logic      not run             20 of 20
survivors                   not run             10
lines covered               not run             2002 of 2002
branches covered            not run             627 of 627
bench check                 83 s                356 s
coverage check              not run             366 s
mutants check               not run             1080 s
==========================  ==================  ==================

Survivor 10 is the sequencer mutant described above (``rtl/tc_ctl_sequencer.sv`` line 55). The
simulation times are the sums of the wall times that Verilator reports for the bench check's runs,
and ``edges`` took 0.43 s and 1.63 s of them. The load average was near 6 during the first run and
16 to 19 during the bench and coverage checks of the second, so the check times of the two runs
are not comparable.

Pass-ahead tile compares of the footprint
-----------------------------------------

The footprint stage now compares the tile column and row of each pixel with those of each pixel of
the quad ahead as the quad enters T0, and the texel offsets that cross into the next tile select
among the results at T0. The default draw on the RTL of commit e0b7a43 left survivor 23::

  rtl/tc_footprint.sv:69: 'first_moves ? order[1] : order[2]' stuck at 1, in the logic of u_footprint.earlier_x

The mutated netlist applies the change to one compare only, that of texel column 1 of pixel 0
against texel column 1 of pixel 0 of the quad ahead. When exactly one of the two footprints crosses
into the next tile column, that compare reports equal tile columns whatever the tiles are.

``edges: reuse_beside_crossing`` sends pairs of back-to-back quads of one active pixel each on one
texture, so the second quad loads beside the first quad's only pass. In each pair exactly one of the
two footprints crosses a tile edge in x (or in y), and the other lies in the same tile row (or
column) and reads the crossing footprint's first line, its second line, or the tile one past it. Both
orders are sent (the quad ahead crossing and the quad behind crossing), for each of the 16 pairs of
pixels, with tile columns 5 to 8 so that some crossings are also 4 KB block edges. Every pair starts
on a block not used before, and each line of the two quads must be read from the L2 exactly once,
whether the second quad reuses the line from the pass ahead or looks it up and finds it. The quad
port checks the data of every lane, as in every case. The case sends 384 quads and adds 7,200 cycles
to ``edges`` (49,887 cycles before, 57,035 after).

The case passes on mutant 23. The mutated compare only counts when both its texels are the first of
their lines in their quads, and a texel of column 1 is the first of its line only when its footprint
crosses into the next tile column. Otherwise it shares the line of texel column 0 of the same pixel,
and the reuse of that line is taken from the compare of column 0. With exactly one footprint
crossing, one of the two texels is therefore never the first of its line, and the false match is
dropped before a lookup or a reused line is chosen. No quad within the specification was found that
makes this mutant visible at the ports, and it is listed as open. This follows from reading the RTL
and the mutated netlist, and it was not proved.

The same fault was applied by hand to a scratch copy of ``rtl/tc_footprint.sv`` that was not kept,
on the compare of texel column 1 of pixel 0 against texel column 0 of pixel 0 ahead, where a single
crossing leaves both texels first of their lines. The new case fails there in x, and the same change
on the tile rows fails it in y::

  ERROR cycle 17778 quad port: tag 38 accepted at cycle 17752 returned wrong data (feedback 0, mask 0001, base 0f008a0, pitch 2)
  ERROR cycle 17787: axis 0 order 1, pixel 0 behind pixel 0, step 0: 1 L2 reads for 2 cold lines
  ERROR cycle 17787: axis 0 order 1, pixel 0 behind pixel 0, step 0: line 03c022816 read 0 times
  CASE reuse_beside_crossing FAIL

Both scratch faults are also caught by other ``edges`` cases (``block_edges`` and
``reuse_near_lines`` in x, ``texture_edges`` and ``address_top`` in y).

The figures come from ``signoff run signoff/hilltop_tc.toml -j 2 --only
design,bench,coverage,mutants`` (signoff 1.6d, default draw) on the RTL of commit 0c90d08 and the
bench of commit 1d6e406. The tag stage changed after e0b7a43, so this draw numbers the same change
24. It still holds the compare of pixel 0 against pixel 0 ahead, and it still survives. The load
average was 7 to 9 during the run.

==========================  ==================
figure                      bench of 1d6e406
==========================  ==================
bench runs passed           12 of 12
workload figure             0.875
``edges`` cycles            57,035
RTL simulation, 12 runs     19.5 s
mutants, all modules        28 of 30
mutants, control logic      20 of 20
survivors                   10, 24
lines covered               2039 of 2039
branches covered            636 of 636
bench check                 317 s
coverage check              330 s
mutants check               1036 s
==========================  ==================

Survivor 10 is the sequencer mutant described above (``rtl/tc_ctl_sequencer.sv`` line 55). The
simulation time is the sum of the wall times that Verilator reports for the bench check's runs, of
which ``edges`` took 1.9 s and ``hazards`` 10.4 s.

Replay pick order
-----------------

The miss unit's replay pick became a two-level round-robin in commit c5dcb89. A mutant run on that
branch that read a mix of two commits (and so is not counted) showed two survivors in it: the enable
of the group-level pointer and the enable of the pointer within a group, each stuck so that the
pick stops rotating. The default draw on the merged RTL does not sample them. No bench case checks
the order in which ready entries are replayed, so such a mutant would survive; this weakness is
listed here and no case was added.

Default draw on the RTL of commit 9d48e28
-----------------------------------------

The slot table now forms the search prefixes of its completion queue in two levels of eight with kept
group flags, the first pass of the footprint stage checks bank conflicts against every earlier active
texel, and the miss unit gathers the pins of the deferred table per table part before the final OR.
On this RTL and its bench the default draw caught 25 of 30 over all modules and 20 of 20 in control
logic, one short of the bar of 26. Survivors 10 and 24 are the sequencer and tile compare mutants
described above. The other three lie in the new code, and each breaks behaviour that the
specification fixes. A case catches each, seen to fail on the mutated netlist and to pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Case that catches it
     - Behaviour checked
   * - 17
     - the search from the restart slot leaves out slot 6 when it looks at slot 2, so slots 2 and 6 can be granted together
     - ``backpressure``: ``late_quad_among_waiting``
     - three hits wait behind a full return register while a quad taken ahead of them completes from a fill, and ``flt_ready`` rises in each cycle around the fill; every quad is returned once
   * - 22
     - bank conflict of texel 2 of pixel 1 with texel 2 of pixel 0 never seen
     - ``hazards``: ``lookup_conflict_passes``
     - two lines looked up in one pass never share a bank, with the pass's other two lines reused from the pass ahead, for every pair of pixels
   * - 28
     - the way 3 pin of table part 5 inverted as line 3 of entry 34 adds its way for port B's set
     - ``hazards``: ``reused_lines_pinned``
     - as before, in a third sweep in which the held lines are pinned by the three entries just below the pass under test

The completion queue restarts its search at the slot whose read was refused, or after the slot read
last, and wraps to slot 0 when nothing waits at or above that point. Mutant 17 leaves slot 6 out of
the flag that tells slot 2 whether anything waits at or above the restart. When slots 2 and 6 are
the only waiting slots, with the restart between them, both are granted, their fields are merged into
one return and one quad is lost. That state needs a late completion. Three slots that wait behind a
full return register take turns, each restart falling on the slot just refused, and a lower slot that
completes later is passed over, so it waits beside slot 6 each time slot 6 comes round. The merged
read is refused as well, and the order of turns changes after it, so it only reaches the port if
``flt_ready`` rises in the one cycle in which it is in flight. The case therefore raises ``flt_ready``
at each of nine cycles around the late fill, 78 to 86 cycles after the quad that fills the return
register is queued, with one to three slow misses taken first and zero to three between the late
quad and the hits (108 repetitions).
A probe of the slot table in a scratch copy of the bench (a wider version of the sweep, not kept)
showed the late quad in slot 2 and the hits in slots 4 to 6 in the repetitions with two slow misses
first and one between. The first repetition that fails on the mutant is of that kind, and the case
stops there::

  ERROR cycle 21804: not idle after 2000 cycles: 0 quads queued, 1 outstanding, 0 reads outstanding
  CASE late_quad_among_waiting FAIL

A pass takes at most two lookups, and the first pass checks each line against every earlier active
texel. Mutant 22 drops the conflict of texel 2 of pixel 1 with texel 2 of pixel 0, so it is only
missed when pixel 0's texel 2 is the only earlier texel of its line, that is, when pixel 0 crosses a
tile edge in x and y and reads four lines, and the two conflicting lines can only share a pass when
the two upper lines of pixel 0 are reused from the pass ahead. ``lookup_conflict_passes`` sends a
quad of one pixel that reads those two upper lines, then the quad under test. Its first pixel reads
column 3 and row 3 of its tile, and the second sits one texel to the right and four rows lower. The
second pixel's upper texels fall in the first pixel's lower right line, which then conflicts with the
upper left line at row 3 and waits, and its lower line lies at row 0 in the bank group of the first
pixel's lower left line. On the RTL the first pass holds the two reused lines and the lower left line.
On mutant 22 the two lower lines of pixels 0 and 1 are looked up together and read bank 4 in one
cycle, and the quad returns wrong data in all three layouts, cold and cached::

  ERROR cycle 31276 quad port: tag 230 accepted at cycle 31241 returned wrong data (feedback 0, mask 0011, base 0d002cb, pitch 0)
  CASE lookup_conflict_passes FAIL

The deferred table is gathered in eight parts of six entries. As read from the mutated netlist,
mutant 28 inverts the way 3 pin that
part 5 (entries 30 to 35) has gathered for port B's set just before line 3 of entry 34 (the second
reused line) adds its own way. This only unpins a way when an earlier line of the same part pins way
3 of that set and line 3 lies in another way. In both sweeps of ``reused_lines_pinned`` the held lines
were pinned from entries 0 to 2 with the fillers above them, and in the first sweep the right line
itself lies in way 3. The third sweep loads the right line into way 0, sends the fillers first, so
that the three held passes sit just below the pass under test, and looks up the miss on port B. With
the pass in entry 34, the held line in way 3 loses its pin, the miss takes way 3, and the held pass in
entry 33 returns wrong data::

  ERROR cycle 162775 quad port: tag 89 accepted at cycle 162479 returned wrong data (feedback 0, mask 1111, base 020166d, pitch 0)
  CASE reused_lines_pinned FAIL

Figures on the RTL of commit 9d48e28
------------------------------------

Both columns come from signoff 1.6d (default draw) on the RTL of commit 9d48e28 and draw the same
mutants. The first is the run that found the survivors, with the lock, design, bench, coverage and
mutants checks on the bench of 9d48e28 (its report does not record the thread count). The second is
``signoff run signoff/hilltop_tc.toml -j 4 --only design,bench,coverage,mutants`` on the bench of
commit 6c09391, with a load average of 3.5 to 7.

==========================  ==================  ==================
figure                      bench of 9d48e28    bench of 6c09391
==========================  ==================  ==================
mutants, all modules        25 of 30            28 of 30
mutants, control logic      20 of 20            20 of 20
survivors                   10, 17, 22, 24, 28  10, 24
lines covered               2137 of 2137        2137 of 2137
branches covered            635 of 635          635 of 635
RTL simulation, 12 runs     26.4 s              30.0 s
``hazards`` cycles          330,175             358,757
``backpressure`` cycles     13,000              28,432
bench check                 159 s               179 s
coverage check              173 s               202 s
mutants check               837 s               770 s
==========================  ==================  ==================

The simulation times are the sums of the wall times that Verilator reports for the bench check's
runs, within the 40 s that the bench is allowed. ``lookup_conflict_passes`` takes 1,189 cycles, the
third sweep of ``reused_lines_pinned`` about 27,300 and ``late_quad_among_waiting`` about 15,400. The
mutants check is shorter after the change because the three former survivors, which ran all twelve
runs, now stop in ``backpressure`` or ``hazards``. Survivors 10 and 24 remain, for the reasons given
above. Each failure quoted above was first seen on the mutated netlist of the first run, built by hand
with the new bench, and the second run repeats it.

The RTL merged to main leaves out the tag changes of commit 9d48e28. On commit e78e02b (that RTL with
the new bench) ``signoff run signoff/hilltop_tc.toml -j 4 --only design,bench,coverage,mutants`` draws
the same 30 and 20 mutants, with other line numbers in ``rtl/tc_tag.sv``. It catches 28 of 30 and 20
of 20, with survivors 10 and 24, and covers 100% of lines and of branches.

The RTL of commit 4afeb84 adds the T3 bank addresses formed after the T3 register and the
lookahead lines on the T3 clock gate. CI's ``signoff run signoff/hilltop_tc.toml -j 4 --only
lock,design,bench,coverage,mutants`` on a clean clone of that commit caught 28 of 30 and 20 of 20
mutants, with survivors 10 and 24 as above, and covered 100% of lines and of branches (bench 183 s,
coverage 190 s, mutants 757 s).

The frozen RTL of commit eec8581 adds a reset register for each of seven units and holds three
handshake ports at 0 through them. ``signoff run signoff/hilltop_tc.toml -j 4 --only
design,bench,coverage,mutants`` on that commit caught 28 of 30 and 20 of 20 mutants, with survivors
10 and 24 as above, and covered 100% of lines and of branches (bench 224 s, coverage 298 s, mutants
821 s). CI's run on a clean clone of commit 45ca49f, the same RTL, passed with the same survivors
(bench 205 s, coverage 223 s, mutants 793 s).
