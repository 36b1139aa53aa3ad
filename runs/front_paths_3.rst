Footprint paths of the placed trial r5
======================================

After setup repair, placed trial r5 (commit 4b64c49) missed by up to 414 ps inside the footprint
stage and by up to 737 ps on paths that leave it for the tag stage and the miss unit:

.. code-block:: text

   -736.7     1  u_footprint.pass_valid_reg -> u_miss.query_pinned[]_reg
   -512.7     4  u_footprint.tN_earlier_index[]_reg -> u_tag.reuse_match[]_reg
   -413.8    22  u_footprint.tN_tile_x[]_reg -> u_footprint.lookup_pick[]_reg
   -389.1   297  u_footprint.tN_pitch[]_reg -> u_footprint.tN_block[]_reg
   -260.8     5  u_footprint.tN_pitch[]_reg -> u_footprint.reuse_pick[]_reg

At T0 the block number of each line was the pitch shift of the tile row, a carry-save add of base,
row and column and a 28-bit carry chain, all in one clock. The split of a quad's first pass ran from
the T0 tiles through 12-bit tile compares, the distinct lines, their rows and bank conflicts, the
reuse compare with the quad ahead (including a 32-bit compare of base and pitch) and the count of
the first two lines. The hit latency is at 9 of 10 clocks, so no stage was added. The work moved
into the request stage instead, beside the existing tile increment:

- The block row of each pixel is shifted by the pitch as the quad enters T0. The row of texel
  offset 1 adds a registered step of one pitch, less 512 pitches when the block row wraps.
- The block number is summed in carry-select sections of seven bits.
- The equal tiles of every pair of texel offsets of different pixels are registered at T0. They
  come from checks for equal tiles and for tiles one apart at offset 0, which compare the carries
  that the increment would need, and so do not wait for it.
- The bank row of each texel is registered one-hot at T0.
- The texture match with the quad ahead is registered at T0 against the quad that will be in T1 at
  the load.
- The reused line's source in the pass ahead is registered at the load in place of a 4-bit index
  that selected it at T1.
- An inverted copy of ``pass_valid`` drives the stage's own logic, so the port register drives only
  the tag stage.

Unit timing
-----------

``scripts/unit_timing.sh tc_footprint`` at 81d8d8b (before) and d550692 (after):

.. list-table:: Worst setup slack at synthesis, no wires, 937.5 ps
   :header-rows: 1

   * - Group
     - Before
     - After
   * - ``t1_block``
     - 22.7 ps
     - 109.8 ps
   * - ``lookup_pick``
     - 10.1 ps
     - 122.6 ps
   * - ``lookup_valid``
     - -9.4 ps
     - 119.9 ps
   * - ``reuse_pick``
     - 14.6 ps
     - 118.8 ps
   * - ``reuse_valid``
     - 27.9 ps
     - 138.1 ps
   * - ``pass_valid``
     - 97.1 ps
     - 263.4 ps
   * - ``t1_earlier_index``, then ``t1_source``
     - 182.8 ps
     - 401.6 ps
   * - ``remaining``
     - 250.6 ps
     - 202.7 ps
   * - register to register, worst
     - -9.4 ps
     - 109.8 ps
   * - input to register, worst
     - 579.0 ps
     - 388.1 ps
   * - cells
     - 16,004
     - 16,441
   * - flip-flops
     - 1,424
     - 1,670

The input figure is from ``request_next`` at zero delay to the new T0 registers
(``t0_row_step``). ``tc_req_in`` was not changed, and its figures stay at 644.8 ps register to
register and 1,625 cells.

The mapping stretches every path that has slack up to the worst path of the unit, so the groups
stay within about 30 ps of each other and their worst paths still hold 15 or 16 gates. The worst
path of the unit sets the figure for all of them, and each step moved it as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst register to register
   * - start
     - -9.4 ps (``lookup_valid``)
   * - row shift in the request stage, registered reuse source, ``pass_valid`` copy
     - -16.9 ps (``t1_block``)
   * - tile checks between pixels registered
     - 12.7 ps (``lookup_pick``)
   * - equal-tile matrices registered
     - 49.9 ps (``t1_block``)
   * - one-hot bank rows registered
     - -2.1 ps (``t1_block``)
   * - texture match registered
     - 13.5 ps (``t1_block``)
   * - carry-select sections
     - 109.8 ps (``t1_block``)
   * - section carries in parallel, not kept
     - 67.8 ps (``t1_block``)
   * - sections of 4 bits, not kept
     - -21.7 ps (``t1_block``)
   * - sections of 14 bits, not kept
     - -35.2 ps (``lookup_valid``)

The last three rows show that a small change of the sum moves the worst path of the unit by about
100 ps either way, and the section width of the kept step was chosen from these runs. The steps
between -2.1 and 49.9 ps differ by less than this spread, so they are kept for the logic they take
off the T0 clock, not for their figures.

The joint probe (``tests/cases/tc_front_probe.sv`` with the same script) at the same two commits:

.. list-table::
   :header-rows: 1

   * - Group in the probe
     - Before
     - After
   * - ``u_miss.query_pinned``
     - -14.0 ps
     - 43.1 ps
   * - ``u_footprint.t1_block``
     - 29.3 ps
     - 79.0 ps
   * - ``u_footprint.lookup_pick``
     - 16.8 ps
     - 110.1 ps
   * - ``u_footprint.reuse_valid``
     - -6.1 ps
     - 105.2 ps
   * - ``u_tag.reuse_match``
     - 116.5 ps
     - 117.8 ps
   * - register to register, worst
     - -45.9 ps
     - 43.1 ps
   * - cells
     - 73,534
     - 74,374

Results and open points
-----------------------

The bench passed all 16 items after every step, at ``quads_per_clock`` 0.876 as before. At d550692
the design, bench, coverage and mutants groups of the sign-off passed (mutants 2 of 2 items in
1,101 s). Its four surviving mutants are in ``tc_miss``, ``tc_ctl_sequencer``, ``tc_tag`` and
``tc_data``, none in the footprint or the request stage. The goal
of +450 ps for these groups is not met. The worst path of the unit is now the block sum and the
first-pass split, both about 110 to 120 ps. Left open:

- The request stage now holds the row shift, the tile checks and the bank rows beside the tile
  increment, on the ``tau_`` inputs whose placed path to the T0 tiles already missed by 77.6 ps in
  r5. It was not placed again.
- The split still chains the distinct lines, their bank conflicts, the compatible lines and the
  count of the first two in one clock. A further cut needs the conflicts found a stage ahead.
- The paths from the reset synchronizer into the request stage and the footprint (-366 to -200 ps
  in r5) are the fan-out of the synchronized reset, and were not changed.
- ``reuse_pick`` to the request stage's ``idle`` register (-210.0 ps in r5) was not changed.
- The far ends of ``pass_valid`` and of the reused-line source are in the tag stage.
