#!/usr/bin/env python3
"""Track use of the global routes across cut lines of the arms: over each slice of the vertical arm and
across the spine strip under each slice of the horizontal arm, by layer."""

import argparse
import re
from collections import defaultdict

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = {"M3", "M5", "M7"}


def read_guides(path, scale):
    guides = defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(v) / scale for v in words[:4])
            guides[net].append((x0, y0, x1, y1, words[4]))
    return guides


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    slices = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+pts_slice\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", text):
        slices[int(re.findall(r"\d+", name)[-1])] = (int(x) / scale, int(y) / scale)
    die = re.search(r"DIEAREA((?:\s*\(\s*\d+\s+\d+\s*\))+)", text).group(1)
    corner_x = sorted({int(x) for x, _ in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", die)})[1] / scale
    straps = []
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, ax, ay, bx, by in re.findall(
            r"(?:ROUTED|NEW)\s+(M[2-7])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+|\*)\s+(\d+|\*)\s*\)", special):
        bx = ax if bx == "*" else bx
        by = ay if by == "*" else by
        half = int(width) / 2
        straps.append((layer, (min(int(ax), int(bx)) - half) / scale, (min(int(ay), int(by)) - half) / scale,
                       (max(int(ax), int(bx)) + half) / scale, (max(int(ay), int(by)) + half) / scale))
    return scale, slices, straps, corner_x


def crossing(guides, layer_set, vertical_cut, at, low, high):
    """Nets with a guide on one of the layers that crosses the cut line at `at` between low and high."""
    count = defaultdict(int)
    for net, boxes in guides.items():
        seen = set()
        for x0, y0, x1, y1, layer in boxes:
            if layer not in layer_set or layer in seen:
                continue
            if vertical_cut and x0 < at < x1 and y1 > low and y0 < high:
                seen.add(layer)
            if not vertical_cut and y0 < at < y1 and x1 > low and x0 < high:
                seen.add(layer)
        for layer in seen:
            count[layer] += 1
    return count


def capacity(layer, straps, vertical_cut, at, low, high):
    tracks = (high - low) / PITCH[layer]
    blocked = 0.0
    for strap_layer, x0, y0, x1, y1 in straps:
        if strap_layer != layer:
            continue
        if vertical_cut and x0 <= at <= x1:
            blocked += (min(y1, high) - max(y0, low) + 2 * PITCH[layer] * 0.6) / PITCH[layer] if y1 > low and y0 < high else 0
        if not vertical_cut and y0 <= at <= y1:
            blocked += (min(x1, high) - max(x0, low) + 2 * PITCH[layer] * 0.6) / PITCH[layer] if x1 > low and x0 < high else 0
    return tracks, max(blocked, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    scale, slices, straps, arm_width = read_def(args.def_file)
    guides = read_guides(args.guides, scale)
    strip = min(y for index, (x, y) in slices.items() if index >= 4)
    print("cut | layer | nets | tracks | supply tracks | use of free tracks")
    rows = []
    for index in range(4):
        x, y = slices[index]
        at = y + 65.0
        counts = crossing(guides, {"M7"}, False, at, 0.0, arm_width)
        tracks, blocked = capacity("M7", straps, False, at, 0.0, arm_width)
        rows.append((f"over slice {index} (y {at:.0f})", "M7", counts["M7"], tracks, blocked))
    for index in range(4, 8):
        x, y = slices[index]
        at = x + 50.0
        counts = crossing(guides, {"M2", "M4", "M6"}, True, at, 0.0, strip)
        for layer in ("M2", "M4", "M6"):
            tracks, blocked = capacity(layer, straps, True, at, 0.0, strip)
            rows.append((f"strip under slice {index} (x {at:.0f})", layer, counts[layer], tracks, blocked))
    for label, layer, nets, tracks, blocked in rows:
        free = tracks - blocked
        print(f"{label} | {layer} | {nets} | {tracks:.0f} | {blocked:.0f} | {100.0 * nets / free:.0f}%")


if __name__ == "__main__":
    main()
