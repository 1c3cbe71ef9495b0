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
    parser.add_argument("folder", help="folder of slack_project_SESSION.txt and slack_handoff_SESSION.txt")
    parser.add_argument("sessions", nargs="+", help="MODE_CORNER, as func_slow")
    arguments = parser.parse_args()

    print(f"{'mode':6} {'corner':8} {'ports':24} {'check':6} {'project':>9} {'hand-off':>9} {'difference':>10}")
    worst = {}
    for session in arguments.sessions:
        mode, corner = session.split("_", 1)
        project = slacks(f"{arguments.folder}/slack_project_{session}.txt")
        handoff = slacks(f"{arguments.folder}/slack_handoff_{session}.txt")
        if project.keys() != handoff.keys():
            print(f"{session}: the two sessions report different port groups")
            return 1
        for (side, ports, check), slack in project.items():
            other = handoff[(side, ports, check)]
            if slack is None and other is None:
                continue
            if slack is None or other is None:
                print(f"{mode:6} {corner:8} {ports:24} {check:6} {slack!s:>9} {other!s:>9} {'untimed':>10}")
                continue
            print(f"{mode:6} {corner:8} {ports:24} {check:6} {slack:9.2f} {other:9.2f} {other - slack:+10.2f}")
            for name, value in (("project", slack), ("hand-off", other)):
                key = (mode, corner, check, name)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, ports)

    print()
    print(f"{'mode':6} {'corner':8} {'check':6} {'worst project':>14} {'worst hand-off':>15}  ports of the hand-off's worst")
    for session in arguments.sessions:
        mode, corner = session.split("_", 1)
        for check in ("setup", "hold"):
            project = worst.get((mode, corner, check, "project"))
            handoff = worst.get((mode, corner, check, "hand-off"))
            if project and handoff:
                print(f"{mode:6} {corner:8} {check:6} {project[0]:14.2f} {handoff[0]:15.2f}  {handoff[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
