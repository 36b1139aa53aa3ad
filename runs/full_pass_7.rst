Seventh full pass: three routing iterations and metal gaps at wire ends
=======================================================================

Run p7 took the flow of commit 787212f (commit 16d0b5c with a route stage of three detailed-routing
iterations) from an empty build folder to a GDS with ``make gds FLOW_THREADS=12``, and measured every
metal gap under the kit's minimum spacing on the whole die with the new check, ``make spacing``
(``scripts/metal_spacing.py``). Its earlier stages ran the flow of commit 16d0b5c unchanged, but do
not repeat run p6's figures on this machine: synthesis gives 106,210 cells against 106,212, and the
global routes overflow by 79,826 against 68,077.

Why the check
-------------

The kit's design rules set a minimum spacing between any two edges of a metal layer: 18 nm on M1 to
M3 (M1.S.1 to M3.S.1), 24 nm on M4 and M5, 32 nm on M6 and M7, 40 nm on M8 and M9. The sign-off's
drc check runs the flow's KLayout deck on a fifth of the die's 10 um windows (171 of 851). The
deck's M1.S.1 to M3.S.1 take each space marker under 18 nm as a polygon and keep only those that
touch no edge of the layer of 36 nm or less, so a marker that touches any short edge is dropped,
and every end of an 18 nm wire is such an edge. The rules for short edges on M2 and M3 (S.2 to S.5) drop a marker that also
touches an edge over 24 or 36 nm, so a wire end under 18 nm from the side of a long shape is
reported by none of them. On M1 the short-edge rules (M1.S.2, M1.S.4-5, M1.S.6) are among those
that the sign-off does not judge, since stock blocks break them. This was read from the deck and
not tried on it. The check measures each layer merged, with the Euclidean metric of the deck's
space checks and no filter on edge length, on the whole GDS.

The check failed on its bad input, drawn by ``tests/cases/spacing_break.py``
(``$PYTHON_EXE scripts/metal_spacing.py build/cases/spacing/broken.gds --layers M1,M3``)::

  M1: 2 gaps under 18 nm (10 nm x 1, 12 nm x 1); 4 shapes
  M3: 1 gaps under 18 nm (14 nm x 1); 2 shapes
  metal_spacing: FAIL

and passed on ``clean.gds``, the same shapes with each gap at 18 nm. ``make spacing
CHECK_GDS=build/cases/spacing/broken.gds``, on all nine layers, fails with the same gaps and a line
for each layer that the file lacks. It also fails on a file that it cannot read (seen).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Other figures
     - Time
   * - synthesis and scan
     -
     -
     - 106,210 cells
     - 106 s and 10 s
   * - placement, then repair
     - -41.9 ps / -0.6 ns after repair
     - 27.2 ps
     -
     - 1,925 s and 421 s
   * - tree
     - -396.0 ps / -91.9 ns
     - -159.7 ps / -399.5 ns
     - clk arrivals 643.9 to 819.0 ps (spread 175.0 ps, 87.0 ps from the 1st to the 99th
       percentile); port registers up to 85.2 ps from the mean
     - 1,173 s
   * - stitch, hold
     - -216.8 ps / -107.7 ns
     - -60.3 ps / -33.1 ns
     -
     - 265 s and 2,005 s
   * - global route
     - -395.5 ps / -334.9 ns
     - -52.7 ps / -21.8 ns
     - overflow 79,826 (M4 19,369, M6 18,305), 2,507,072 um
     - 952 s
   * - detailed route
     -
     -
     - three iterations: 429,139, 364,625 and 378,556 violations (31, 32 and 34 minutes);
       2,188,550 um of wire (M2 280,312, M3 541,798, M4 438,607, M5 394,277, M6 331,796,
       M7 201,758 um); 33.1 GB peak
     - 6,552 s
   * - final (extracted)
     - -542.0 ps / -498.4 ns
     - -90.8 ps / -29.6 ns
     -
     - 460 s
   * - GDS
     -
     -
     - 197 cells
     - 28 s

The third iteration ended with more violations than the second (378,556 against 364,625); the router
keeps the last iteration's routes.

Gaps under the minimum spacing
------------------------------

``make spacing`` on the final GDS (about eight minutes at 4 threads), and the same check on the
router's database after its first iteration (``route_iterations/drt_iter0.odb``, written to DEF and
streamed by ``flow/gds.py``), which stands for a route of one iteration as the flow ran it before:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - After the first iteration
     - Final (three iterations)
     - Most common gaps, final
   * - M1
     - 18 nm
     - 740
     - 647
     - 17 nm x 646
   * - M2
     - 18 nm
     - 8,217
     - 6,293
     - 8 nm x 5,954
   * - M3
     - 18 nm
     - 20,639
     - 18,156
     - 8 nm x 5,800, 15 nm x 5,287, 3 nm x 3,554, 14 nm x 2,593
   * - M4
     - 24 nm
     - 8,041
     - 6,462
     - 2 nm x 1,380, 18 nm x 1,068, 12 nm x 1,066
   * - M5
     - 24 nm
     - 2,802
     - 3,553
     - 2 nm x 2,060, 10 nm x 1,053
   * - M6
     - 32 nm
     - 3,522
     - 2,501
     - 2 nm x 772
   * - M7
     - 32 nm
     - 372
     - 666
     - 10 nm x 666
   * - M8, M9
     - 40 nm
     - 0
     - 0
     -
   * - all
     -
     - 44,333
     - 38,278
     -

Every gap found is the detailed router's own unresolved marker. ``scripts/router_sample.py`` took
three markers of each layer from the final check, spread through its list, and ran the router's
checker (``drt::check_drc``) on a box 1 um larger than each, on ``6_final.odb``: all 21 have a
router violation on their layer (Metal Spacing, with end-of-line rules beside it on M2, M3, M5, M6
and M7). Seven markers of the second iteration's database (``drt_iter1.odb``), one on M1 and the
commonest kinds on M2, M3, M4 and M7, were asked the same way, with the same result.

What the gaps are, from the markers named by the check and from the pictures below:

- M1: 718 of the 740 after the first iteration lie at the pins of ``OAI22x1`` cells (14 more at
  ``AOI22x1``). The router lands a V1 on an input pin's 18 nm bar at an M2 track that is not the bar's
  centre, so the via's M1 pad hangs 11 nm below the bar, and an M1 shape of the router's extends it 8 nm
  further. That end then runs 1 nm alongside the next pin, 17 nm away (``runs/gap_m1_p7.png``, M1 and
  V1, the two gaps in black).
- M3: a router wire on the track next to a supply via stack (the 1 x 3 VIA23 and 1 x 2 VIA34 arrays
  that join the M2 rails to each M5 strap), 15 nm from its M3 pad, and wire ends 8 nm apart on one
  track
  (``runs/gap_m3_p7.png``, M3, V2 and V3).
- M2 and M7: the markers that the check names are mostly between the pads of two vias, 8 nm (M2) or
  10 nm (M7) apart.

.. image:: gap_m1_p7.png
   :width: 45%

.. image:: gap_m3_p7.png
   :width: 45%

The three places named for this commit's earlier layout (an M1 gap at (5.679, 206.110) and M3 gaps
at (2.492, 150.636) and (3.465, 183.501) um) have no marker on run p7, whose routes differ: the
nearest M3 markers lie 2.8 and 6.3 um away and the nearest M1 marker 65 um away. After the first
iteration, p7 had gaps of the same kind nearby: M1 gaps of 17 nm at ``OAI22x1`` pins at (3.412,
204.291) and (6.112, 205.641) um, and 58 M3 gaps west of x = 4 um.

Sign-off drc
------------

``signoff run signoff/hilltop_tc.toml --only drc --seed 1 -j 8`` on run p7's final database and GDS
(1,180 s) ran the deck on 171 of the die's 851 windows and ends OPEN on the pending drc row: the GDS
matches the database (gds/wires, gds/cells) and 17 rules fail with 28,750 markers, among them
M4.S.2 9,239, M5.S.2 5,297, V4.S.1-2-3 3,689, M4.AUX.3 2,254, M4.S.1 1,782 and M6.S.2 1,728;
213,509 more markers lie in the 18 rules that it does not judge. M1.S.1 and M3.S.1 are not among
the failing rules, while ``make spacing`` finds 647 M1 and 18,156 M3 gaps under 18 nm on the same
GDS; the one M3 spacing rule reported is M3.S.6 (one corner-to-corner marker).

Result
------

Three iterations took the gaps from 44,333 to 38,278 and the router's violations from 429,139 to
378,556, for 66 more minutes of routing. The gaps are the router's, and they stay while the global
routes overflow (79,826 here): the layout breaks the kit's minimum spacing 38,278 times, listed as
a miss (``metal-gaps`` in ``signoff/pending``).

Not done:

- Iterations beyond the third were not run; the third did not lower the router's count.
- The ``OAI22x1`` pin access (an M1 extension of the via pad) was not changed, for example by
  barring the cell or by steering the access points; either changes synthesis or the router's pin
  access and needs a whole pass.
- The router's whole report is not a list of every gap: it holds at most 10,000 markers of each kind,
  so only a sample was matched.
