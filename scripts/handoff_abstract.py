#!/usr/bin/env python3
"""Cuts a block abstract's obstructions back from its bounding box to the die outline of its DEF."""

import argparse
import re
import sys


def die_outline(def_path):
    """The DIEAREA polygon in microns, as a list of (x, y) corners."""
    with open(def_path) as layout:
        text = layout.read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not area:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return corners


def slabs(corners):
    """Rectangles that tile a rectilinear polygon, one band between each two corner heights."""
    edges = [(a, b) for a, b in zip(corners, corners[1:] + corners[:1]) if a[0] == b[0]]
    heights = sorted({y for _, y in corners})
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the block, for its DIEAREA")
    parser.add_argument("abstract", help="LEF abstract written with bloated obstructions")
    parser.add_argument("output")
    arguments = parser.parse_args()

    corners = die_outline(arguments.layout)
    rectangles = slabs(corners)
    with open(arguments.abstract) as abstract:
        text = abstract.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        print(f"FAIL {arguments.abstract}: no SIZE")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    obstructions = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not obstructions:
        print(f"FAIL {arguments.abstract}: no OBS section")
        return 1
    box = re.compile(r"^(\s*)RECT\s+0(?:\.0*)?\s+0(?:\.0*)?\s+([\d.]+)\s+([\d.]+)\s*;$", re.M)
    count = 0

    def cut(match):
        nonlocal count
        indent, right, top = match.groups()
        if abs(float(right) - width) > 1e-3 or abs(float(top) - height) > 1e-3:
            return match.group(0)
        count += 1
        return "\n".join(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in rectangles)

    section = box.sub(cut, obstructions.group(0))
    if not count:
        print(f"FAIL {arguments.abstract}: no obstruction covers the bounding box")
        return 1
    with open(arguments.output, "w") as output:
        output.write(text[:obstructions.start()] + section + text[obstructions.end():])
    print(f"{arguments.output}: {count} layers cut back to {len(rectangles)} rectangles of the die outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
