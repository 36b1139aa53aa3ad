#!/usr/bin/env python3
"""Every gap on a metal layer below the layer's minimum spacing, whatever the length of its edges.

The kit's design rules give a minimum spacing between any two edges of a layer (M1.S.1 to M3.S.1:
18 nm; M4, M5: 24 nm; M6, M7: 32 nm; M8, M9: 40 nm), and larger ones where edges are short. The
flow's KLayout deck drops every M1 to M3 marker that touches an edge of 36 nm or less, and judges
M4 to M9 in one direction or on long edges only, so a line end closer than the minimum to another
shape is never reported. This check measures all of them on the whole die, flat, with the
Euclidean metric of the deck's own space checks and no edge filter, and fails on any.

Run with $PYTHON_EXE (it has the klayout module):
    metal_spacing.py GDS [--top hilltop_tc] [--layers M1,M2,M3] [--explain 20] [--out DIR]
It prints one line a layer and exits 1 on any gap, on a missing layer or an unreadable file.
"""
import argparse
import collections
import os
import sys

import klayout.db as db

# GDS layer and minimum spacing in nm, from the kit's design rules and the platform's layer map
LAYERS = {
    "M1": ((19, 0), 18), "M2": ((20, 0), 18), "M3": ((30, 0), 18),
    "M4": ((40, 0), 24), "M5": ((50, 0), 24),
    "M6": ((60, 0), 32), "M7": ((70, 0), 32),
    "M8": ((80, 0), 40), "M9": ((90, 0), 40),
}


def owners(layout, top, layer, box):
    """Where the shapes that touch box come from: 'top' for the top cell's own, else instance/master."""
    found = set()
    it = top.begin_shapes_rec_touching(layer, box)
    while not it.at_end():
        path = it.path()
        if not path:
            found.add("top")
        else:
            first = path[0].inst()
            name = first.property("name") or first.cell.name
            master = first.cell.name
            # DEF vias stream as cells named VIA_*: those are the top's wiring
            found.add(f"via {master}" if master.startswith("VIA") else f"{name} ({master})")
        it.next()
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="hilltop_tc")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9")
    parser.add_argument("--explain", type=int, default=10, help="markers a layer whose shapes are named")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("SPACING_THREADS", "4")))
    parser.add_argument("--out", help="folder for NAME.txt with every marker (layer, box in um)")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"metal_spacing: cannot read {args.gds}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"metal_spacing: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    names = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in LAYERS]
    if unknown or not names:
        print(f"metal_spacing: unknown layers {unknown or names}")
        return 1

    store = db.DeepShapeStore()
    store.threads = args.threads
    failed = False
    lines = []
    for name in names:
        (number, datatype), spacing_nm = LAYERS[name]
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"{name}: no layer {number}/{datatype} in the GDS")
            failed = True
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        shapes = region.count()
        if shapes == 0:
            print(f"{name}: no shapes on layer {number}/{datatype}")
            failed = True
            continue
        distance = int(round(spacing_nm * 1e-3 / dbu))
        pairs = region.space_check(distance, False, db.Metrics.Euclidian).flatten()
        markers = [pair for pair in pairs.each()]
        gaps = collections.Counter()
        for pair in markers:
            gaps[int(round(pair.distance() * dbu * 1e3))] += 1
        text = ", ".join(f"{gap} nm x {count}" for gap, count in sorted(gaps.items()))
        print(f"{name}: {len(markers)} gaps under {spacing_nm} nm ({text or 'none'}); {shapes} shapes")
        if markers:
            failed = True
        for pair in markers[:args.explain]:
            box = pair.bbox()
            centre = box.center()
            who = owners(layout, top, index, box.enlarged(1, 1))
            print(f"  {name} {pair.distance() * dbu * 1e3:.0f} nm at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um: "
                  + "; ".join(who))
        for pair in markers:
            box = pair.bbox()
            lines.append(f"{name} {pair.distance() * dbu * 1e3:.0f} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                         f"{box.right * dbu:.3f} {box.top * dbu:.3f}\n")
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "markers.txt"), "w") as handle:
            handle.writelines(lines)
    print("metal_spacing: FAIL" if failed else "metal_spacing: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
