# Compares two files of scripts/clock_stage_arrivals.tcl for one tree: the delay of each stage (a
# clock cell and the net that feeds it) in each, and how much each stage moved, weighted by the
# register and macro pins below it. Where both have their .registers file, it also gives the shift of
# the register arrivals by unit, and the port registers of each that lie further from the mean register
# arrival than 5% of the clock period. Fails when the files share no stage.
# Run as: python3 scripts/clock_stage_shift.py BEFORE AFTER [ROWS]
import collections
import os
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit(f"{path}: unread line: {line.strip()}")
            inst, parent, arrival, net, loads, box, x, y, master = fields
            rows[inst] = dict(parent=parent, arrival=float(arrival), net=net, loads=int(loads),
                              box=float(box), x=float(x), y=float(y), master=master)
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def stage_delays(rows):
    delays = {}
    for inst, row in rows.items():
        parent = rows.get(row["parent"])
        delays[inst] = row["arrival"] - (parent["arrival"] if parent else 0.0)
    return delays


def sinks_below(rows):
    children = collections.defaultdict(list)
    for inst, row in rows.items():
        children[row["parent"]].append(inst)
    below = {}

    def count(inst):
        if inst in below:
            return below[inst]
        total = rows[inst]["loads"] - len(children[inst])
        for child in children[inst]:
            total += count(child)
        below[inst] = total
        return total

    sys.setrecursionlimit(10000)
    for inst in rows:
        count(inst)
    return below


def kind(inst, master):
    if master.startswith("ICG"):
        return "clock gate"
    for prefix, name in (("clock_delay", "trim buffer"), ("clkbuf", "tree buffer"),
                         ("wire", "repair buffer"), ("max_length", "repair buffer"),
                         ("load_slew", "repair buffer"), ("macro_clock", "macro copy"),
                         ("enable_buffer", "enable buffer")):
        if inst.startswith(prefix):
            return name
    return "other"


def main():
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    limit = int(sys.argv[3]) if len(sys.argv) > 3 else 25
    common = [inst for inst in before if inst in after]
    if not common:
        sys.exit("the files share no clock cell")
    delay_before = stage_delays(before)
    delay_after = stage_delays(after)
    below = sinks_below(after)
    shifts = []
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst in common:
        shift = delay_after[inst] - delay_before[inst]
        row = after[inst]
        shifts.append((shift * below[inst], shift, inst, row))
        entry = by_kind[kind(inst, row["master"])]
        entry[0] += 1
        entry[1] += shift
        entry[2] += shift * below[inst]
    print(f"{len(common)} clock cells in both ({len(before)} and {len(after)})")
    print(f"{'kind':14s} {'cells':>6s} {'mean shift ps':>14s} {'pin-weighted ps':>16s}")
    total_weight = sum(abs(item[0]) for item in shifts) or 1.0
    for name, (cells, total, weighted) in sorted(by_kind.items(), key=lambda item: -item[1][2]):
        print(f"{name:14s} {cells:6d} {total / cells:14.1f} {weighted / total_weight:15.1%}")
    print(f"\nstages by shift times pins below (first {limit})")
    print(f"{'shift ps':>9s} {'before':>7s} {'after':>7s} {'pins':>6s} {'box um':>7s} {'x':>6s} {'y':>6s}  cell, master, net")
    for weighted, shift, inst, row in sorted(shifts, key=lambda item: -item[0])[:limit]:
        print(f"{shift:9.1f} {delay_before[inst]:7.1f} {delay_after[inst]:7.1f} {below[inst]:6d} "
              f"{row['box']:7.1f} {row['x']:6.1f} {row['y']:6.1f}  {inst} {row['master']} {row['net']}")
    if os.path.exists(sys.argv[1] + ".registers") and os.path.exists(sys.argv[2] + ".registers"):
        compare_registers(sys.argv[1] + ".registers", sys.argv[2] + ".registers")


def read_registers(path):
    period = None
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "period" and len(fields) == 2:
                period = float(fields[1])
            elif len(fields) == 3:
                rows[fields[0]] = (float(fields[1]), fields[2] == "1")
            else:
                sys.exit(f"{path}: unread line: {line.strip()}")
    if period is None or not rows:
        sys.exit(f"{path}: no period or no registers")
    return period, rows


def port_band(period, rows):
    mean = sum(arrival for arrival, _ in rows.values()) / len(rows)
    offsets = [arrival - mean for arrival, port in rows.values() if port]
    band = 0.05 * period
    return mean, len(offsets), sum(abs(offset) > band for offset in offsets), min(offsets), max(offsets)


def compare_registers(before_path, after_path):
    period, before = read_registers(before_path)
    _, after = read_registers(after_path)
    common = [pin for pin in before if pin in after]
    if not common:
        sys.exit("the register files share no pin")
    print(f"\nregister arrivals of clk, {len(common)} pins in both; port registers against "
          f"+-{0.05 * period:.1f} ps of the mean")
    for name, rows in (("before", before), ("after", after)):
        mean, ports, over, low, high = port_band(period, rows)
        ordered = sorted(arrival for arrival, _ in rows.values())
        low_pct = ordered[int(0.01 * (len(ordered) - 1))]
        high_pct = ordered[int(0.99 * (len(ordered) - 1))]
        print(f"  {name:6s} mean {mean:6.1f} ps, spread {ordered[-1] - ordered[0]:5.1f} ps "
              f"({high_pct - low_pct:5.1f} ps 1st to 99th), port registers {over} of {ports} outside, "
              f"{low:+.1f} to {high:+.1f} ps")
    units = collections.defaultdict(list)
    for pin in common:
        unit = pin.split(".")[0] if "." in pin else "top"
        units[unit].append(after[pin][0] - before[pin][0])
    print(f"  {'unit':24s} {'pins':>6s} {'mean shift ps':>14s}")
    for unit, shifts in sorted(units.items(), key=lambda item: -sum(item[1]) / len(item[1])):
        if len(shifts) >= 10:
            print(f"  {unit:24s} {len(shifts):6d} {sum(shifts) / len(shifts):14.1f}")


if __name__ == "__main__":
    main()
