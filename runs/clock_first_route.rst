Clock nets routed ahead of the signals (run p5)
===============================================

After extraction the port registers of the fourth pass fell out of the 5% band because the
first levels of the tree were routed round the crossbar's overflow (run record Clock arrivals from
the tree stage to extraction). The global router already takes the clock nets above the leaf level
first, but its congestion iterations rip them up again with the signals around them. The fifth
pass's hold database (run p5, the RTL of commit 558ddfb with the flow of commit f43adec) was
routed globally twice with ``scripts/clock_stage_arrivals.tcl`` (``GRT=1``, 3 and 6 threads, SS
only, global-route parasitics), once as the flow routed it and once with those nets first.

Cause
-----

In the route as the flow ran it, the longest clock nets were two to three times their pin box::

  net                                  pins  pin box um  routed um
  clknet_0_clk                            3        69.7      177.3
  clknet_0_clk_regs                       3        69.7      242.8
  net46847                                3        94.4      233.1
  clknet_0_u_miss.deferred[23].entry_clk  3        81.3      231.4

The 3,290 clock nets above the leaf level (1,488 tree nets and 1,802 nets between trim buffers)
took 55.1 mm of global route.

Change
------

``flow/clock_route.tcl`` routes those nets alone on an empty grid, held to M6 and M7, writes
their segments, and lays a one-track obstruction along each segment (10,077 of them). The signals
are then routed with the obstructions in place, the obstructions are removed, and both segment
sets are read back so that the router holds every net. Guides stay in the database for both sets,
which the stage checks. The nets are passed to the router as database nets, because
``set_nets_to_route`` looks names up in the timer and missed every escaped bus name
(``STA-0361 net 'bank_data\[183\]' not found``), which left those nets without a route on the
first try.

Alone, the same four nets were routed 70.1, 69.0, 94.6 and 81.5 um long, and the 3,290 nets
44.0 mm. On the empty grid within the clock range of M5 to M7 the router put 7,775 of 77,118
units of demand on M4 and nearly every vertical run on M5, so that 221 nets had less than 90% of
their length on M5 to M7. A first route held to M6 and M7 (on ``5_1_grt.odb``, first route only)
put 49,173 units on M6 and 28,893 on M7 and nothing elsewhere, with 44.5 mm in all. M7 is the
least used layer after the signal route (27%), and the plan puts the branches there, so the stage
holds the first route to M6 and M7.

Results
-------

Both routes started from ``4_hold.odb`` of run p5 with pin access. The clock-first route here ran
its first route on M5 to M7, before the hold to M6 and M7 was added.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - M6 overflow
     - Wire
     - Setup WNS / TNS
     - Register arrivals of ``clk``
     - Port registers outside 46.9 ps
   * - as in the flow
     - 76,165
     - 24,976
     - 2,496,831 um
     - -468.7 ps / -375.3 ns
     - mean 775.0 ps, spread 226.5 ps (135.5 ps 1st to 99th)
     - 851 of 3,497, -62.1 to +97.9 ps
   * - clock nets first
     - 61,645
     - 15,959
     - 2,432,229 um and 49,701 um of clock
     - -438.6 ps / -273.9 ns
     - mean 662.8 ps, spread 109.4 ps (66.1 ps 1st to 99th)
     - 0 of 3,497, -44.5 to +37.9 ps

The overflow of the second row counts the signal route, with the clock's tracks taken out of the
capacity, and the clock route left none. Every unit's registers were clocked earlier, by 86 to
124 ps and by 167 ps in the control unit. The flow's own global route of run p5 (8 threads, both
corners) gave 76,065 of overflow and -502.8 ps.

Unchecked
---------

- These are global-route figures. Run p5cf took the change through the detailed route and
  extraction: ``clknet_0_clk_regs`` was routed 70.4 um long against 239.1 um on run p5, and 152 of
  3,497 port registers were outside the band against 736 (run record Fifth full pass).
- During the signal route the timer printed EST-0026 (missing route to a pin) for signal nets
  over 1,000 times while the router ordered its nets by slack; the cause was not traced.
- CUGR (``scripts/grt_probe.tcl`` with ``PROBE_CUGR=1`` on run ena12's hold database, no timing)
  reported 397,396 of wire overflow and 2,884,933 um against FastRoute's 94,157 and 2,522,054 um
  on the same database. The two count overflow differently, and CUGR was not taken further.
