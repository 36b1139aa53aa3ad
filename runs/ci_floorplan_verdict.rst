CI's floorplan verdict by item and problem line
================================================

Cause
-----

CI runs the floorplan check on the global placement and let a failed item pass when the item's
name began with a key of ``KNOWN_MISSES`` in ``scripts/ci.py``. The key ``crossbar keep-out`` also
took in the crossbar item of the floorplan stage, and each key let through every problem of its
item. The rows of ``signoff/pending`` cover far less. ``floorplan-notch-placed`` covers cells in the
notch, ``floorplan-crossbar-placed`` cells from outside the crossbar group in its region, and
``floorplan-halos-placed`` cells in macro halos. A crossbar region of the wrong size or type at the
floorplan, or a notch without its blockage after global placement, was printed as open and listed,
and the CI step passed. The check also printed only the first ten problems of an item, so the rest
could not have been read line by line.

Fix
---

``scripts/check_floorplan.py`` now prints every problem of a failed item on a line of its own,
five spaces in. What it checks is unchanged. ``scripts/ci.py`` matches the whole item name, stage
included, and lets a failed item pass only when it has a row in ``signoff/pending`` and each of its
problem lines is of the one form its row covers (``CELL lies in the notch``,
``CELL lies inside the crossbar region``, ``CELL lies in the halo of MACRO``). A failed item without
problem lines, a line of any other form, a line between the items that the check does not print,
or a summary that disagrees with the items fails the step. ``python3 scripts/ci.py
--floorplan-verdict FILE`` gives the verdict on a saved output and exits with 1 on FAIL. The pending
rows already said which cells they cover and are unchanged.

Runs
----

On commit 1e11e37, ``make global-place FLOW_THREADS=2`` took 368 s (synthesis 80 s, global
placement 170 s), and ``make check-floorplan-global`` passed 9 items and failed the three placed
ones with 124, 467 and 713 problem lines. That output is ``tests/cases/floorplan_ci/listed.txt``.
``tests/cases/floorplan_break.py`` then wrote copies of the two databases with the floorplan's
crossbar region cut to 1,900 um2 and made inclusive, and the global placement's hard blockage over
the notch removed. The check on those copies is ``tests/cases/floorplan_ci/broken.txt``. On the
broken output the verdict is::

  floorplan check: unlisted failure: crossbar keep-out of 1900 um2 at the bend holding 13095 cells (floorplan): the region has 1900 um2, less than the planned 2700 um2
  floorplan check: unlisted failure: crossbar keep-out of 1900 um2 at the bend holding 13095 cells (floorplan): the region is INCLUSIVE, not a keep-out
  floorplan check: unlisted failure: crossbar keep-out of 1900 um2 at the bend holding 13095 cells (floorplan): 1872 um2 of cells fill the region beyond its fill of 0.45
  floorplan check: unlisted failure: notch empty and blocked (placed): no hard placement blockage covers the notch
  floorplan check: open, listed as floorplan-crossbar-placed: crossbar keep-out of 4161 um2 at the bend holding 13095 cells (placed), 467 problem lines
  floorplan check: open, listed as floorplan-halos-placed: macro halos free of cells, 713 problem lines
  floorplan check: FAIL

On the real output it is::

  floorplan check: open, listed as floorplan-notch-placed: notch empty and blocked (placed), 124 problem lines
  floorplan check: open, listed as floorplan-crossbar-placed: crossbar keep-out of 4161 um2 at the bend holding 13095 cells (placed), 467 problem lines
  floorplan check: open, listed as floorplan-halos-placed: macro halos free of cells, 713 problem lines
  floorplan check: pass

The verdict of commit 1e11e37 was read from its ``floorplan_verdict`` on the same two files.

.. list-table::
   :header-rows: 1

   * - Output
     - Verdict before
     - Verdict after
   * - ``listed.txt``, the global placement of commit 1e11e37
     - pass, 3 items listed
     - pass, 3 items listed
   * - ``broken.txt``, 1,900 um2 inclusive region and no notch blockage
     - pass, 4 items listed
     - FAIL, 4 unlisted lines

Not run: ``make ci`` as a whole, so neither the RTL sign-off nor the early sign-off, and no legal
placement. The listed output comes from a single global placement, and a placement in which
members of the crossbar group land outside its region would fail CI, since no row covers that line.
