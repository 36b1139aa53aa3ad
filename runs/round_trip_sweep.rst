Quad rate against the L2 round trip (bench case round_trip_sweep)
=================================================================

The requirements ask for one quad per clock, for quads of at most two lines, while the L2 round
trip stays within the slot count, 48 clocks at ``SLOTS`` = 48. The bench case
``round_trip_sweep``, last in the ``hazards`` run, sends 2,048 texture quads back to back with
``flt_ready`` and ``l2_rd_ready`` held at 1: quad k at pitch 4, mask 0xF, comp 4, pixels at
(k/2, 1), (k/2 + 1, 1), (k/2, 2) and (k/2 + 1, 2) from a fresh base. Every quad touches one or two
lines of one row of tiles in distinct banks, so it forms one pass, and a new line starts every
eight quads, so every quad meets a line whose fill is pending. The L2 model answers each read
exactly R clocks after it is taken. Cycles count from the first take to the last, and the time
in flight from the take to the filter's take, at the ports.

Run at commit c324cf2 (the RTL of commit 558ddfb less an unused module) with
``signoff run signoff/hilltop_tc.toml --only lock,design,bench -j 2``: bench 16 of 16 items,
``bench_quads_per_clock`` 0.869 unchanged, the hazards run 8.91 s against 8.35 s before.

.. list-table::
   :header-rows: 1

   * - Round trip (clocks)
     - Cycles
     - Quads per clock
     - Clocks in flight
   * - 4
     - 2,048
     - 1.000
     - 27.9
   * - 12
     - 2,048
     - 1.000
     - 34.0
   * - 20
     - 2,110
     - 0.971
     - 48.0
   * - 28
     - 2,087
     - 0.981
     - 49.0
   * - 33
     - 2,306
     - 0.888
     - 54.4
   * - 40
     - 2,591
     - 0.790
     - 61.4
   * - 48
     - 2,894
     - 0.708
     - 68.9
   * - 40 to 60
     - 3,092
     - 0.662
     - 73.9

A quad holds its slot from T1 until it is returned, here the round trip plus 21 to 28 clocks, where
the specification had assumed about 15. Where the rate falls, rate times time in flight is 47 to
49, so the 48 slots bound it. No queue decouples a slot from the wait for its fill, and the RTL is
frozen, so the requirement is listed as missed (``quad-rate-round-trip`` in ``signoff/pending``)
and the Sizing section of the specification gives the measured rates. The rate is not monotonic:
R = 20 loses more than R = 28.

The case fails below one quad per clock at round trips up to 12 clocks and prints the rest. With
the bar raised to round trips up to 20 for one run (not committed), it failed as expected::

    ERROR cycle 364987: sweep at a round trip of 20 took 2048 quads in 2110 cycles
    CASE round_trip_sweep FAIL
    BENCH FAIL (1 errors, 1 cases failed)

Not checked: the exact round trip assumes ``l2_fill_ready`` stays 1, which the case does not
assert (with one read every eight clocks fills do not collide); the 40 to 60 run returns fills in
order; the time in flight starts at the take, about one clock before the slot is allocated.
Coverage and mutants were not run on this change.
