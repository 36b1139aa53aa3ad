#!/usr/bin/env python3
"""Ask the detailed router's own checker about a sample of the metal spacing check's markers.

    router_sample.py tcl MARKERS DB OUT_DIR [--per-layer 3] > sample.tcl
    openroad -exit -no_init sample.tcl
    router_sample.py match MARKERS OUT_DIR [--per-layer 3]

MARKERS is markers.txt from scripts/metal_spacing.py. The sample takes markers spread evenly
through the file, PER_LAYER of each layer. The Tcl script runs drt::check_drc on a box 1 um larger
than each marker on every side and writes OUT_DIR/sample_N.rpt; 'match' prints, for each sampled
marker, the router's violations on the same layer that touch the marker's box, or 'none'. A
measure, with no verdict; a report that is missing or that it cannot read stops it.
"""
import argparse
import os
import re
import sys

BOX = re.compile(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def sample(path, per_layer):
    by_layer = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"router_sample: {path}:{number}: cannot read {line.rstrip()!r}")
            by_layer.setdefault(fields[0], []).append((fields[0], int(fields[1]), *map(float, fields[2:])))
    chosen = []
    for layer in sorted(by_layer):
        markers = by_layer[layer]
        step = max(1, len(markers) // per_layer)
        chosen += markers[step // 2::step][:per_layer]
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("tcl", "match"))
    parser.add_argument("markers")
    parser.add_argument("rest", nargs="+", help="tcl: DB OUT_DIR; match: OUT_DIR")
    parser.add_argument("--per-layer", type=int, default=3)
    args = parser.parse_args()
    chosen = sample(args.markers, args.per_layer)
    if args.action == "tcl":
        db, folder = args.rest
        print(f"read_db {db}")
        print("set_thread_count 1")
        for index, (layer, gap, x1, y1, x2, y2) in enumerate(chosen):
            box = " ".join(str(round(value * 1000)) for value in (x1 - 1, y1 - 1, x2 + 1, y2 + 1))
            print(f"drt::check_drc -box {{{box}}} -output_file {os.path.join(folder, f'sample_{index}.rpt')}")
        return 0
    (folder,) = args.rest
    found_all = 0
    for index, (layer, gap, x1, y1, x2, y2) in enumerate(chosen):
        path = os.path.join(folder, f"sample_{index}.rpt")
        if not os.path.isfile(path):
            sys.exit(f"router_sample: no report {path}")
        kinds = []
        kind = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("violation type:"):
                    kind = line.split(":", 1)[1].strip()
                elif "bbox" in line:
                    found = BOX.match(line)
                    if not found or kind is None:
                        sys.exit(f"router_sample: {path}:{number}: cannot read {line.rstrip()!r}")
                    vx1, vy1, vx2, vy2 = map(float, found.groups()[:4])
                    if found.group(5) == layer and vx1 <= x2 + 0.001 and vx2 >= x1 - 0.001 \
                            and vy1 <= y2 + 0.001 and vy2 >= y1 - 0.001:
                        kinds.append(kind)
        found_all += bool(kinds)
        text = ", ".join(sorted(set(kinds))) or "none"
        print(f"{layer} {gap} nm at ({(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}) um: {text}")
    print(f"{found_all} of {len(chosen)} sampled markers have a router violation on their layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
