#!/usr/bin/env python3
"""The ECO's own reports: the clock network unchanged, and the cells disturbed within the limit."""

import argparse
import sys
from collections import defaultdict

FIELDS = {"instance": 8, "clock_cell": 7, "clock_pin": 3, "clock_port": 7}


def read_dump(path):
    """Rows of one dump by kind; any line that is not understood stops the check."""
    rows = defaultdict(list)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock_net" and len(fields) >= 3:
                rows[kind].append(tuple(fields[1:]))
            elif FIELDS.get(kind) == len(fields):
                rows[kind].append(tuple(fields[1:]))
            else:
                sys.exit(f"FAIL {path}:{number}: unreadable line: {line.strip()[:120]}")
    if not rows["instance"]:
        sys.exit(f"FAIL {path}: no instances")
    return rows


def clock_report(base, eco):
    """Compares the clock cells, their places and pins, each clock net's loads and the clock ports."""
    if not base["clock_cell"] or not base["clock_net"]:
        print("FAIL the start database has no clock network")
        return False
    passed = True
    print(f"{'item':<12} {'start':>8} {'ECO':>8} {'differ':>8}")
    for kind in ("clock_cell", "clock_pin", "clock_net", "clock_port"):
        # a port may have several shapes, so its rows are compared whole
        key = (lambda row: row) if kind == "clock_port" else (lambda row: row[0])
        before = {key(row): row for row in base[kind]}
        after = {key(row): row for row in eco[kind]}
        differ = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
        print(f"{kind:<12} {len(before):>8} {len(after):>8} {len(differ):>8}")
        for name in differ[:10]:
            old = " ".join(before[name][1:]) if name in before else "absent"
            new = " ".join(after[name][1:]) if name in after else "absent"
            print(f"  {kind} {name}: {old} -> {new}")
        passed = passed and not differ
    print("PASS clock network unchanged" if passed else "FAIL clock network changed")
    return passed


def disturbed_report(base, eco, limit, listing):
    """Counts the cells added, removed, resized and moved, apart for logic, slices and physical cells."""
    before = {row[0]: row for row in base["instance"]}
    after = {row[0]: row for row in eco["instance"]}
    changes = {}
    for name in before.keys() | after.keys():
        old, new = before.get(name), after.get(name)
        kind = (new or old)[6]
        if old is None:
            changes[name] = (kind, "added")
        elif new is None:
            changes[name] = (kind, "removed")
        elif old[1] != new[1]:
            changes[name] = (kind, "resized and moved" if old[2:5] != new[2:5] else "resized")
        elif old[2:5] != new[2:5]:
            changes[name] = (kind, "moved")

    counts = defaultdict(int)
    for kind, change in changes.values():
        for word in change.split(" and "):
            counts[kind, word] += 1
    columns = ("added", "removed", "resized", "moved")
    print(f"{'cells':<10}" + "".join(f"{column:>9}" for column in columns))
    for kind in ("logic", "block", "physical"):
        print(f"{kind:<10}" + "".join(f"{counts[kind, column]:>9}" for column in columns))

    if listing:
        with open(listing, "w") as out:
            for name in sorted(changes):
                kind, change = changes[name]
                out.write(f"{change}\t{kind}\t{name}\n")

    passed = True
    slices = [name for name, (kind, _) in changes.items() if kind == "block"]
    if slices:
        print(f"FAIL slices changed: {', '.join(sorted(slices))}")
        passed = False
    disturbed = sum(1 for kind, _ in changes.values() if kind == "logic")
    added_or_moved = sum(1 for kind, change in changes.values()
                         if kind == "logic" and {"added", "moved"} & set(change.split(" and ")))
    print(f"cells added or moved: {added_or_moved}")
    print(f"cells disturbed (added, removed, resized or moved): {disturbed}, limit {limit}")
    if disturbed > limit:
        print(f"FAIL {disturbed} cells disturbed, over the limit of {limit}")
        passed = False
    if passed:
        print("PASS cells disturbed within the limit")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", choices=["clock", "disturbed"])
    parser.add_argument("start", help="dump of the start database")
    parser.add_argument("eco", help="dump of the ECO's database")
    parser.add_argument("--limit", type=int, default=1500)
    parser.add_argument("--list", help="file for the changed cells, one a line")
    args = parser.parse_args()

    base, eco = read_dump(args.start), read_dump(args.eco)
    if args.report == "clock":
        passed = clock_report(base, eco)
    else:
        passed = disturbed_report(base, eco, args.limit, args.list)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
