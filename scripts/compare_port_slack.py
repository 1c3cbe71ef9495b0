#!/usr/bin/env python3
"""Worst port slacks under the project's constraints and under the hand-off's, side by side."""

import argparse
import re
import sys


def slacks(path):
    """{(side, ports, check): slack or None} from one session's list."""
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(from|to) (\{[^}]*\}|\S+) (max|min) (\S+)$", line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            side, ports, delay, slack = match.groups()
            check = "setup" if delay == "max" else "hold"
            found[(side, ports.strip("{}"), check)] = None if slack == "none" else float(slack)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of slack_project_CORNER.txt and slack_handoff_CORNER.txt")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    print(f"{'corner':8} {'ports':24} {'check':6} {'project':>9} {'hand-off':>9} {'difference':>10}")
    for corner in arguments.corners:
        project = slacks(f"{arguments.folder}/slack_project_{corner}.txt")
        handoff = slacks(f"{arguments.folder}/slack_handoff_{corner}.txt")
        if project.keys() != handoff.keys():
            print(f"{corner}: the two sessions report different port groups")
            return 1
        for (side, ports, check), slack in project.items():
            other = handoff[(side, ports, check)]
            if slack is None and other is None:
                continue
            if slack is None or other is None:
                print(f"{corner:8} {ports:24} {check:6} {slack!s:>9} {other!s:>9} {'untimed':>10}")
                continue
            print(f"{corner:8} {ports:24} {check:6} {slack:9.2f} {other:9.2f} {other - slack:+10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
