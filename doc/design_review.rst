=========================
Hilltop-TC design review
=========================

The specification was reviewed against the requirements before design work
began. Each finding was shown by a concrete failing case worked through the
specification as first written, and the specification was changed as stated
below. The findings fall into ordinary operation (OP), limits, errors and mode
changes (LM), and budgets (BU). R2-1 to R2-6 come from a second reading of the
same text. Testbench cases are given by run and case name (``hazards``:
``same_set_two_misses``). A later change to the architecture is reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - Both ports of one pass miss in set 0 and take way 2 from the same
       pseudo-LRU state, so one fill overwrites the other. With one hit and one
       miss, the hit way can be the victim.
     - serious
     - Port B treats port A's hit way and victim of the same cycle as pinned
       (widened by R2-1).
     - ``hazards``: ``same_set_two_misses``, ``same_set_hit_and_miss``
   * - OP-2
     - Entry 5 completes in the cycle in which pass P matches it at T2. P
       enters the deferred table waiting for entry 5, never replays, and a
       later flush hangs.
     - serious
     - On entry to the deferred table a pass's mask is ANDed with the entries
       still busy after that cycle's completions, and an empty mask sends it on
       as an all-hit pass.
     - pipeline model in *Model check*, ``hazards``:
       ``fill_at_secondary_lookup``
   * - OP-3
     - A deferred pass used the data stage on entry and again on replay, so
       the workload reached about 0.73 quads per clock.
     - serious
     - A replay uses the data stage only in a cycle in which the pass at T3
       reads no bank.
     - ``hazards``: ``replay_single_data_cycle``, workload run
       (``quads_per_clock`` at least 0.8)
   * - OP-4
     - At 40 slots and an L2 of 60 clocks, slot occupancy limits the workload
       to 0.61 to 0.75 quads per clock.
     - serious
     - ``SLOTS`` is 48, the value of the sizing rule, where the workload
       measured 0.876 quads per clock at an L2 of 40 to 60 clocks and 0.832
       at 60 clocks on the sizing run, and 0.869 at 40 to 60 clocks on the
       RTL of commit 37488c4.
     - workload run at ``SLOTS`` = 48, and again at the longest L2 latency of
       the workload (run record *Slot sizing*)
   * - LM-1
     - The pin counters of a set sit behind a closed clock gate through a
       reset, keep their counts, and the first miss in that set after the
       reset waits for ever.
     - serious
     - All clock gates are open while its domain's synchronized reset is
       asserted, and the minimum reset length counts the gate's latch cycle.
     - ``reset_clk``: ``clk_reset_pinned_set``
   * - LM-2
     - The L2 holds the fill for read id 0 through a ``rst_n`` reset. A new
       miss takes entry 0, the old fill arrives, and the quad is returned with
       another line's texels.
     - serious
     - ``rst_n`` also resets the far end of the L2 port, which drops
       outstanding reads and requests not yet taken.
     - ``reset_clk``: ``clk_reset_reads_outstanding``, with the testbench's L2
       model following that rule
   * - LM-3
     - A ``ctl_clk`` reset alone clears the base register while feedback lines
       are dirty, and the next eviction writes to the reset base or a mix of
       old and new bits.
     - serious
     - The ``clk`` domain works from copies of enable and base, loaded by a
       handshake only after a feedback flush, and a ``ctl_clk`` reset alone
       never changes them.
     - ``reset_ctl``: ``ctl_reset_feedback_base``
   * - LM-4
     - A quad with ``tau_mask`` of 0 takes a slot, forms no pass and is never
       returned, and 64 of them stop the block.
     - serious
     - Such a quad goes from T1 straight to the completion queue.
     - ``hazards``: ``zero_mask_quads``
   * - LM-5
     - Counters on ``ctl_clk`` fed by a toggle crossing read 1,000 quads as
       about 94.
     - minor
     - The counters count on ``clk``, and a read returns a snapshot that
       crosses by request and acknowledge.
     - ``registers`` run, counter reads against the testbench's counts
   * - BU-1
     - About 23 clock nets below the branches, routed on M2 to M4, add about
       2,900 um to 1,780 um of trunk and branches, so only about 38 % of the
       clock wire is on M5 to M7 against 90 % required.
     - serious
     - Every clock net above the leaf level is routed on M5 to M7, with about
       4,700 um of those layers budgeted for it.
     - grade report, share of each trunk net on M5 to M7
   * - BU-2
     - The cell target and outline leave out the hold buffers at the 2,816
       macro data inputs and the 8 to 24 % area growth from the scanned netlist
       to routing.
     - serious
     - The outline is computed from the first scanned netlist at 48 %, the
       growth is measured on the first placed trial, the macro clock pins sit
       on the register tree beside their drivers, and the cell target is
       compared with placed cells.
     - the first placed trial's record under ``runs/`` (cell count and area)
   * - BU-3
     - The slot lifetime of OP-4, taken from the budget side, needs more slots
       than the lower end of the allowed range.
     - serious
     - As OP-4.
     - as OP-4
   * - BU-4
     - Four upright slot macros stacked beside the 83 um notch edge need
       124 um, and the bank row overran the west part of the south arm.
     - minor
     - Each notch edge has two mirrored pairs of slot macros in a row of about
       53 by 32 um, a crossbar block of about 2,700 um2 is kept at the bend, and
       the bank row is 198 um.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - BU-5
     - About 130 fill pins per 12 um bank channel meet 125 positions at two M5
       tracks per pin.
     - minor
     - The ``l2_fill_`` pins use M5 and M7, and the channels are 16 um.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - R2-1
     - Base 0, pitch 1, pixel 0 at (0, 0) and pixel 1 at (0, 34) put lines 0
       and 128 in set 0 in one pass. Line 128 is in way 2, unpinned and next in
       pseudo-LRU order. Port A misses line 0 and takes way 2 while port B hits
       it, and the replay returns line 0's rows for pixel 1.
     - serious
     - Every way that a pass hits on either port, and every way that it takes
       through the line-reuse filter (hit or miss, as the pipeline model showed
       for a reused miss whose fill completes while the pass waits), is
       excluded from both ports' victim choice, also while the pass waits at
       T2.
     - ``hazards``: ``port_a_evicts_port_b_hit``, ``stalled_reuse_of_miss``;
       pipeline model in *Model check*
   * - R2-2
     - A lookup waiting at T2 keeps the tags that it read and matches a way
       that has since been refilled with another line.
     - serious
     - Tag writes to the set are applied to the held tags, or the tags are read
       again, before the lookup is evaluated again.
     - ``hazards``: ``stalled_lookup_refill``
   * - R2-3
     - A ``clk`` reset alone clears the base copy while the register still
       shows the old base, so feedback write-backs go to base 0.
     - serious
     - After each ``clk`` reset the ``clk`` side asks for its copies through
       the handshake, and ``tau_ready`` stays 0 until they are loaded.
     - ``reset_clk``: ``clk_reset_reload_copies``
   * - R2-4
     - A ``ctl_clk`` reset alone clears request and data on the same edge while
       the ``clk`` side still sees the request, so it loads a corrupted base.
     - serious
     - The transfer register has no reset and is loaded only when a transfer
       starts, the ``clk`` side captures it when it first sees the request,
       and after a ``ctl_clk`` reset the control side waits for the ``clk``
       side's busy level to fall before a new transfer.
     - ``reset_ctl``: ``ctl_reset_each_transfer_cycle``
   * - R2-5
     - Quads are still taken during a flush or base change, so the wait for an
       empty pipeline lasts as long as traffic goes on.
     - serious
     - ``tau_ready`` is held low from the capture of a flush or base-change
       transfer until its acknowledge.
     - ``flush``: ``base_change_with_traffic``
   * - R2-6
     - The slot floor of 48 (0.8 x 60) left out the 15 clocks of internal
       hold. With every quad waiting for a fill, 64 slots give 64 / 79 = 0.81
       quads per clock at a 64-clock round trip, and the floor at 60 clocks is
       0.8 x 75 = 60.
     - minor
     - The specification gives the rate of a stream in which every quad
       waits, measured by round trip: the internal hold is 21 to 28 clocks, so
       one quad per clock holds only up to a round trip of 12 clocks and the
       rate is 0.708 at 48 clocks. ``SLOTS`` is set to 48 by the sizing rule,
       because the workload, in which most quads hit, measures 0.832 at its
       longest round trip. No queue is added, and the requirement's rate up to
       a round trip of ``SLOTS`` clocks is listed as missed.
     - workload run at the longest L2 latency of the workload, ``hazards``:
       ``round_trip_sweep``
