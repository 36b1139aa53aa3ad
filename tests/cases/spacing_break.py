#!/usr/bin/env python3
"""Draw small GDS files for the metal spacing check, one with gaps at short edges and one without.

    $PYTHON_EXE tests/cases/spacing_break.py build/cases/spacing

writes broken.gds, where scripts/metal_spacing.py must fail on M1 and M3, and clean.gds, where it
must pass with --layers M1,M3. Each file has one top cell, hilltop_tc.

broken.gds, M1: the 18 nm wide end of a wire 12 nm from the side of a long wire (an end-to-side
gap), and two 18 nm wide wire ends 10 nm apart (an end-to-end gap). M3: the end of a vertical
wire 14 nm from the 18 nm wide end of a horizontal stub. clean.gds draws the same shapes with each
gap at the 18 nm minimum.
"""
import os
import sys

import klayout.db as db

NM = 1  # the layout's unit is 1 nm


def draw(path, gaps):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hilltop_tc")
    m1 = layout.layer(19, 0)
    m3 = layout.layer(30, 0)
    end_side, end_end, m3_gap = gaps
    # M1: a long horizontal wire, and a vertical wire whose 18 nm end points at its side
    top.shapes(m1).insert(db.Box(0, 0, 2000 * NM, 18 * NM))
    top.shapes(m1).insert(db.Box(500 * NM, 18 * NM + end_side, 518 * NM, 400 * NM))
    # M1: two horizontal wires end to end
    top.shapes(m1).insert(db.Box(0, 200 * NM, 300 * NM, 218 * NM))
    top.shapes(m1).insert(db.Box(300 * NM + end_end, 200 * NM, 800 * NM, 218 * NM))
    # M3: a vertical wire that ends at the end of a short horizontal stub
    top.shapes(m3).insert(db.Box(1000 * NM, 0, 1018 * NM, 500 * NM))
    top.shapes(m3).insert(db.Box(1018 * NM + m3_gap, 482 * NM, 1100 * NM, 500 * NM))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    draw(os.path.join(folder, "broken.gds"), (12, 10, 14))
    draw(os.path.join(folder, "clean.gds"), (18, 18, 18))
    print(f"spacing_break: wrote broken.gds and clean.gds in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
