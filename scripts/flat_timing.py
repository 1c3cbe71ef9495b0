#!/usr/bin/env python3
"""Verdict of the flat timing sessions of madtom_pts."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = {"slow": "setup", "fast": "hold"}
ENDPOINTS = 20000


class Unreadable(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text(errors="replace")


def find(pattern, text, where):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Unreadable(f"{where}: no line matches {pattern!r}")
    return match


def owner(pin):
    """The slice instance that holds a pin, or "top"."""
    parts = re.split(r"(?<!\\)/", pin)
    return parts[0].replace("\\", "") if len(parts) > 2 else "top"


def worst_path(text, where):
    start = find(r"^Startpoint: (\S+)", text, where).group(1)
    end = find(r"^Endpoint: (\S+)", text, where).group(1)
    slack = float(find(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, where).group(1))
    return start, end, slack


def session(folder):
    log = read(folder / "session.log")
    head = find(r"^flat timing: mode (\w+), corner (\w+), (\w+)$", log, folder / "session.log")
    mode, corner, check = head.groups()
    if CHECKS.get(corner) != check:
        raise Unreadable(f"{folder / 'session.log'}: {check} at the {corner} corner")
    side = "max" if check == "setup" else "min"
    errors = re.findall(r"^Error.*$", log, re.MULTILINE)
    if errors:
        raise Unreadable(f"{folder / 'session.log'}: {errors[0]}")
    find(r"^flat timing took (\d+) s$", log, folder / "session.log")
    result = {
        "mode": mode,
        "corner": corner,
        "check": check,
        "wns": float(find(rf"^worst slack {side} (\S+)$", log, folder / "session.log").group(1)),
        "tns": float(find(rf"^tns {side} (\S+)$", log, folder / "session.log").group(1)),
        "seconds": int(find(r"^flat timing took (\d+) s$", log, folder / "session.log").group(1)),
        "slices_read": re.findall(r"^slice parasitics read: (.+)$", log, re.MULTILINE),
        "slices_left_out": re.findall(r"^slice parasitics left out: (.+)$", log, re.MULTILINE),
        "spef_warnings": re.findall(r"^Warning 165\d: .*$", log, re.MULTILINE),
        "period": re.findall(r"^clk period (\S+)$", log, re.MULTILINE),
    }

    violators = read(folder / "violators.rpt")
    result["failing"] = len(re.findall(r"\(VIOLATED\)", violators))

    result["path"] = worst_path(read(folder / "worst.rpt"), folder / "worst.rpt")

    # worst endpoint inside the slices and in the rest of the top, among the worst of each group
    worst = {}
    for line in read(folder / "endpoints.rpt").splitlines():
        match = re.match(r"^(\S+) \(.*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)$", line)
        if match:
            pin, slack = match.group(1), float(match.group(2))
            place = "top" if owner(pin) == "top" else "slices"
            if place not in worst or slack < worst[place][0]:
                worst[place] = (slack, pin)
    result["worst_by_level"] = worst

    listing = read(folder / "unannotated.txt").splitlines()
    if not listing or listing[-1] != "end":
        raise Unreadable(f"{folder / 'unannotated.txt'} is cut short")
    unannotated = {}
    for line in listing[:-1]:
        kind, _, pin = line.partition(" ")
        if kind not in ("none", "partial", "unknown") or not pin:
            raise Unreadable(f"{folder / 'unannotated.txt'}: cannot read {line!r}")
        unannotated.setdefault(owner(pin), []).append(pin)
    result["unannotated"] = unannotated

    # check_setup gives a heading for each kind of hole and then the pins, indented
    unchecked = []
    for line in read(folder / "check_setup.rpt").splitlines():
        if line.strip() and not line.startswith(" "):
            unchecked.append(line.strip())
        elif line.strip() and len(unchecked) and not unchecked[-1].endswith(")"):
            unchecked[-1] += f" (first: {line.strip()})"
    result["unchecked"] = unchecked
    result["inputs"] = re.findall(r"^input (\S+) (\S+) (.+)$", log, re.MULTILINE)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=Path, help="report folders, one per mode and corner")
    parser.add_argument("--subset", action="store_true",
                        help="judge the sessions given without asking for both modes at both corners")
    arguments = parser.parse_args()

    results = []
    failures = []
    for folder in arguments.sessions:
        try:
            results.append(session(folder))
        except (Unreadable, ValueError) as error:
            failures.append(f"cannot run: {error}")

    if not arguments.subset:
        seen = {(result["mode"], result["corner"]) for result in results}
        for mode in MODES:
            for corner in CORNERS:
                if (mode, corner) not in seen:
                    failures.append(f"cannot run: no session for {mode} at {corner}")

    inputs = {}
    for result in results:
        for name, path, stamp in result["inputs"]:
            inputs.setdefault(name, set()).add(f"{path} ({stamp} UTC)")
    for name, paths in sorted(inputs.items()):
        for path in sorted(paths):
            print(f"{name.removeprefix('FLAT_').lower().replace('_', ' ')}: {path}")
    print()

    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8} {'time s':>7}  worst path")
    for result in results:
        start, end, slack = result["path"]
        print(f"{result['mode']:6} {result['corner']:6} {result['check']:6} {result['wns']:9.2f} {result['tns']:11.2f} "
              f"{result['failing']:8d} {result['seconds']:7d}  {start} -> {end} ({slack:.1f})")
    print()
    for result in results:
        parts = []
        for place in ("slices", "top"):
            if place in result["worst_by_level"]:
                slack, pin = result["worst_by_level"][place]
                parts.append(f"{place} {slack:.2f} ps at {pin}")
            else:
                parts.append(f"{place} not among the worst {ENDPOINTS:,} of each group")
        print(f"worst {result['check']}, {result['mode']} {result['corner']}: " + "; ".join(parts))
    print()

    for result in results:
        label = f"{result['mode']} {result['corner']}"
        if result["period"]:
            print(f"note: {label}: clk period changed to {result['period'][0]} ps")
        for path in result["slices_left_out"]:
            failures.append(f"incomplete: {path}: slice parasitics left out ({label})")
        if not result["slices_read"]:
            failures.append(f"incomplete: no slice parasitics read ({label})")
        if result["spef_warnings"]:
            failures.append(f"incomplete: {len(result['spef_warnings'])} SPEF warnings ({label}), "
                            f"first: {result['spef_warnings'][0]}")
        for instance, pins in sorted(result["unannotated"].items()):
            failures.append(f"incomplete: {instance}: {len(pins)} loaded nets without parasitics ({label}), "
                            f"first driver {pins[0]}")
        for line in result["unchecked"]:
            failures.append(f"incomplete: {label}: {line}")
        if result["wns"] < 0 or result["failing"]:
            start, end, slack = result["path"]
            failures.append(f"timing: {label} {result['check']} WNS {result['wns']:.2f} ps, TNS {result['tns']:.2f} ps, "
                            f"{result['failing']} endpoints, worst {start} -> {end}")

    for failure in failures:
        print(failure)
    print("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
