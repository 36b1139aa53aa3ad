#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time

CONFIG = "signoff/hilltop_tc.toml"

# items of the floorplan check that the global placement cannot meet before legalization, each by
# its whole name, the one kind of problem line that its row in signoff/pending stands for, and the row
KNOWN_MISSES = [
    (r"notch empty and blocked \(placed\)", r"\S+ lies in the notch", "floorplan-notch-placed"),
    (r"crossbar keep-out of \d+ um2 at the bend holding \d+ cells \(placed\)",
     r"\S+ lies inside the crossbar region", "floorplan-crossbar-placed"),
    (r"macro halos free of cells", r"\S+ lies in the halo of \S+", "floorplan-halos-placed"),
]
PROBLEM_INDENT = "     "
SHOWN_PROBLEMS = 10

# coverage and mutants repeat the bench runs many times, about eleven minutes at four cores
RTL_CHECKS = "lock,design,bench,coverage,mutants"

STEPS = [
    ("rtl sign-off", ["signoff", "run", CONFIG, "-j", "4", "--only", RTL_CHECKS, "--out", "build/signoff/ci"]),
    ("flow through global placement", ["make", "global-place"]),
    ("early sign-off", ["signoff", "run", CONFIG, "--early", "build/flow/4_1_global.odb"]),
    ("floorplan check", ["make", "check-floorplan-global"]),
]


def pending_keys():
    keys = set()
    with open("signoff/pending") as rows:
        for row in rows:
            if row.strip():
                keys.add(row.split()[0])
    return keys


def read_floorplan(output):
    items = []
    summary = None
    unparsed = []
    for line in output.splitlines():
        if summary is not None:
            continue
        counts = re.fullmatch(r"(\d+) passed, (\d+) failed", line)
        if line.startswith(("pass ", "FAIL ")):
            items.append((line[:4], line[5:], []))
        elif line.startswith(PROBLEM_INDENT) and items and items[-1][0] == "FAIL":
            items[-1][2].append(line[len(PROBLEM_INDENT):])
        elif counts:
            summary = (int(counts.group(1)), int(counts.group(2)))
        elif items:
            unparsed.append(line)
    return items, summary, unparsed


def known_miss(item):
    for name, problem, key in KNOWN_MISSES:
        if re.fullmatch(name, item):
            return problem, key
    return None, None


# lines before the first item are make's and those after the summary its exit, but anything
# else between them is a line the check did not mean to print, and fails
def floorplan_verdict(output):
    try:
        keys = pending_keys()
    except OSError as error:
        print(f"floorplan check: cannot read the pending rows ({error})")
        return False
    items, summary, unparsed = read_floorplan(output)
    passed = sum(1 for status, _, _ in items if status == "pass")
    verdict = True
    if not passed:
        print("floorplan check: no item passed")
        verdict = False
    if summary is None:
        print("floorplan check: no line of passed and failed items")
        verdict = False
    elif summary != (passed, len(items) - passed):
        print(f"floorplan check: {summary[0]} passed, {summary[1]} failed by the summary, "
              f"{passed} and {len(items) - passed} by the items")
        verdict = False
    for line in unparsed:
        print(f"floorplan check: unparsed line: {line}")
        verdict = False

    for status, item, problems in items:
        if status == "pass":
            continue
        pattern, key = known_miss(item)
        if key is not None and key not in keys:
            print(f"floorplan check: no row {key} in signoff/pending")
        if key in keys:
            uncovered = [problem for problem in problems if not re.fullmatch(pattern, problem)]
        else:
            uncovered = problems
        if not problems:
            print(f"floorplan check: unlisted failure: {item}: no problem line")
        for problem in uncovered[:SHOWN_PROBLEMS]:
            print(f"floorplan check: unlisted failure: {item}: {problem}")
        if len(uncovered) > SHOWN_PROBLEMS:
            print(f"floorplan check: unlisted failure: {item}: "
                  f"and {len(uncovered) - SHOWN_PROBLEMS} more lines that no row covers")
        if problems and not uncovered:
            count = f"{len(problems)} problem line{'' if len(problems) == 1 else 's'}"
            print(f"floorplan check: open, listed as {key}: {item}, {count}")
        else:
            verdict = False
    return verdict


def run(name, command):
    start = time.time()
    print(f"== {name}: {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"{name}: cannot run ({error})")
        return False
    shown = result.stdout.splitlines()
    if name == "floorplan check":
        shown = [line for line in shown if not line.startswith(PROBLEM_INDENT)]
    print("\n".join(shown[-40:]))
    verdict = result.returncode == 0
    # signoff exits 0 on PARTIAL and OPEN; only those and PASS count
    if command[0] == "signoff":
        last = result.stdout.strip().splitlines()[-1:] or [""]
        verdict = verdict and last[0].startswith(("SIGNOFF PASS", "SIGNOFF PARTIAL", "SIGNOFF OPEN"))
    if name == "floorplan check":
        verdict = floorplan_verdict(result.stdout)
    print(f"== {name}: {'pass' if verdict else 'FAIL'} in {time.time() - start:.0f} s", flush=True)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-verdict", metavar="OUTPUT",
                        help="judge a saved output of make check-floorplan-global instead of running ci")
    arguments = parser.parse_args()

    if arguments.floorplan_verdict is not None:
        try:
            with open(arguments.floorplan_verdict) as stream:
                output = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            print(f"floorplan check: cannot read {arguments.floorplan_verdict} ({error})")
            verdict = False
        else:
            verdict = floorplan_verdict(output)
        print(f"floorplan check: {'pass' if verdict else 'FAIL'}")
        return 0 if verdict else 1

    passed = 0
    failed = 0
    for name, command in STEPS:
        if run(name, command):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
