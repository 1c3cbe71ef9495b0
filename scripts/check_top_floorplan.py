#!/usr/bin/env python3
"""Holds the top level's floorplan (DEF), the hub's scan chains and the flow settings to the targets of madtom_pts."""

import argparse
import re
import sys

CHANNEL_LIMIT_UM = 12.0
OUT_REACH_UM = 40.0
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
ALL_LAYERS = [f"M{n}" for n in range(1, 10)]
SLICE_MASTER = "pts_slice"
HUB_CHAIN_CLOCKS = ["clk"] * 5 + ["ring_clk"]
CHAIN_LIMIT = 1000
STAGE_PREFIX = "u_hub.u_tm_stage."
STAGE_LEAST_CELLS = 260
STAGE_SLACK_UM = 10.0


class Failure(Exception):
    pass


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Failure(f"unterminated DEF statement: {' '.join(text)[:80]}")


def read_def(path):
    sections = {}
    header = []
    current = None
    for line in open(path):
        word = line.split()[0] if line.split() else ""
        if current is None and word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            current = word
            sections[current] = []
        elif current is not None and line.strip() == f"END {current}":
            current = None
        elif current is not None:
            sections[current].append(line)
        else:
            header.append(line)
    design = {"header": "".join(header)}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in sections:
            raise Failure(f"DEF has no {name} section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design["header"])
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", design["header"])
    if not units or not die:
        raise Failure("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["scale"] = scale
    design["die"] = points
    design["sections"] = sections
    return design


def lef_size(path, master):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise Failure(f"{path} has no size for {master}")
    return float(match.group(1)), float(match.group(2))


def l_shape(points):
    """Outer box, inner corner and notch of an L die: a polygon of six vertices, or a box whose notch
    the blockages must then cover."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    if len(points) == 2 or len(points) == 4:
        return box, None
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise Failure(f"die is neither a box nor an L: {points}")
    corner = (xs[1], ys[1])
    if (xs[-1], ys[-1]) in points or corner not in points:
        raise Failure("the die's notch is not at the north-east")
    return box, corner


def covers(rectangles, target, step):
    x0, y0, x1, y1 = target
    y = y0 + step / 2
    while y < y1:
        x = x0 + step / 2
        while x < x1:
            if not any(a <= x <= c and b <= y <= d for a, b, c, d in rectangles):
                return False
            x += step
        y += step
    return True


def read_chains(path):
    chains = []
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(true|inverted)\s*$", line)
        if match:
            if int(match.group(1)) != len(chains):
                raise Failure(f"{path}: chain {match.group(1)} out of order")
            chains.append((match.group(2), []))
        elif line.startswith("  ") and chains:
            chains[-1][1].append(line.strip())
        elif line.strip():
            raise Failure(f"{path}: unread line: {line.strip()[:60]}")
    return chains


def check(args):
    problems = []
    settings = read_config(args.config)
    design = read_def(args.def_file)
    scale = design["scale"]
    box, corner = l_shape(design["die"])
    width, height = lef_size(args.slice_lef, SLICE_MASTER)

    # slices
    slices = {}
    for text in statements(design["sections"]["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if not match or match.group(2) != SLICE_MASTER:
            continue
        name, _, status, x, y, orient = match.groups()
        index = re.findall(r"\d+", name)
        if not index:
            problems.append(f"slice {name} has no number")
            continue
        slices[int(index[-1])] = (name, status, orient, int(x) / scale, int(y) / scale)
    if sorted(slices) != list(range(8)):
        raise Failure(f"expected slices 0 to 7, found {sorted(slices)}")
    for index, (name, status, orient, x, y) in sorted(slices.items()):
        if orient != "N":
            problems.append(f"slice {index} ({name}) is {orient}, not R0")
        if status != "FIXED":
            problems.append(f"slice {index} ({name}) is {status}, not fixed")

    if corner is None:
        raise Failure("a box die needs its notch from the slices; this check takes the L die only")
    corner_x, corner_y = corner

    # arms and channels
    vertical = [slices[k][3:] for k in range(4)]
    horizontal = [slices[k][3:] for k in range(4, 8)]
    if any(x + width > corner_x + 1e-3 for x, _ in vertical):
        problems.append("a slice of the vertical arm reaches past the inner corner")
    if any(y + height > corner_y + 1e-3 for _, y in horizontal):
        problems.append("a slice of the horizontal arm reaches past the inner corner")
    gaps = []
    below = corner_y
    for k, (x, y) in enumerate(vertical):
        gaps.append((f"channel below slice {k}", y - below))
        below = y + height
    left = corner_x
    for k, (x, y) in enumerate(horizontal, start=4):
        gaps.append((f"channel west of slice {k}", x - left))
        left = x + width
    for label, gap in gaps:
        if gap > CHANNEL_LIMIT_UM + 1e-3:
            problems.append(f"{label} is {gap:.3f} um wide, over {CHANNEL_LIMIT_UM} um")
        if gap < 0:
            problems.append(f"{label} overlaps ({gap:.3f} um)")

    # pins
    pins = {}
    for text in statements(design["sections"]["PINS"]):
        name = re.match(r"-\s+(\S+)", text).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if not layer or not place:
            problems.append(f"pin {name} is not placed")
            continue
        if place.group(4) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            problems.append(f"pin {name} has orientation {place.group(4)}")
        px, py = int(place.group(2)), int(place.group(3))
        lx0, ly0, lx1, ly1 = (int(v) for v in layer.group(2, 3, 4, 5))
        # pin shapes here are symmetric about their location, so orientation does not move them
        half_x = max(abs(lx0), abs(lx1))
        half_y = max(abs(ly0), abs(ly1))
        if place.group(4) in ("E", "W", "FE", "FW"):
            half_x, half_y = half_y, half_x
        pins[name.replace("\\", "")] = (layer.group(1), (px - half_x) / scale, (py - half_y) / scale,
                                         (px + half_x) / scale, (py + half_y) / scale)

    def side(shape):
        _, x0, y0, x1, y1 = shape
        near = 1e-3
        if abs(x0 - box[0]) < near:
            return "west", (y0 + y1) / 2
        if abs(y0 - box[1]) < near:
            return "south", (x0 + x1) / 2
        if abs(x1 - corner_x) < near and y0 >= corner_y - near:
            return "notch_west", (y0 + y1) / 2
        if abs(y1 - corner_y) < near and x0 >= corner_x - near:
            return "notch_south", (x0 + x1) / 2
        if abs(y1 - box[3]) < near and x1 <= corner_x + near:
            return "north", (x0 + x1) / 2
        if abs(x1 - box[2]) < near:
            return "east", (y0 + y1) / 2
        return None, None

    rules = [
        (r"(ig_|ring_|scan_|clk$|rst_n$|test_mode$)", "west", lambda at: at <= corner_y, "the west edge beside the hub"),
        (r"eg_", "south", lambda at: at <= corner_x, "the south edge beside the hub"),
        (r"tm_", "north", lambda at: True, "the north end of the vertical arm"),
    ]
    for name, shape in sorted(pins.items()):
        if shape[0] not in SIGNAL_LAYERS:
            problems.append(f"pin {name} is on {shape[0]}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        edge, at = side(shape)
        if name.startswith("out_"):
            reach = (at - corner_y) if edge == "notch_west" else (at - corner_x) if edge == "notch_south" else None
            if reach is None or reach > OUT_REACH_UM:
                problems.append(f"pin {name} is not on the notch's inner edges within {OUT_REACH_UM} um of the corner")
            continue
        for pattern, wanted, where, label in rules:
            if re.match(pattern, name):
                if edge != wanted or not where(at):
                    problems.append(f"pin {name} is not on {label} ({edge} at {at})")
                break
        else:
            problems.append(f"pin {name} belongs to no interface that this check knows")

    # notch blocked on every layer, and nothing placed in it
    gap = float(settings.get("TOP_NOTCH_GAP", "0"))
    notch = (corner_x + gap, corner_y + gap, box[2], box[3])
    layers = {}
    placement = []
    for text in statements(design["sections"].get("BLOCKAGES", [])):
        rects = [tuple(int(v) / scale for v in r) for r in
                 re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
        layer = re.match(r"-\s+LAYER\s+(\w+)", text)
        if layer:
            layers.setdefault(layer.group(1), []).extend(rects)
        elif re.match(r"-\s+PLACEMENT", text):
            placement.extend(rects)
    step = min(notch[2] - notch[0], notch[3] - notch[1]) / 20
    for layer in ALL_LAYERS:
        if not covers(layers.get(layer, []), notch, step):
            problems.append(f"the notch is not blocked on {layer}")
    if not covers(placement, notch, step):
        problems.append("the notch has no placement blockage")

    def in_notch(x0, y0, x1, y1):
        return x1 > corner_x + 1e-3 and y1 > corner_y + 1e-3 and max(x0, corner_x) < x1 and max(y0, corner_y) < y1

    for text in statements(design["sections"]["COMPONENTS"]):
        match = re.search(r"\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match and in_notch(int(match.group(1)) / scale + 1e-3, int(match.group(2)) / scale + 1e-3,
                              int(match.group(1)) / scale + 0.01, int(match.group(2)) / scale + 0.01):
            problems.append(f"component {text.split()[1]} lies in the notch")

    # The TM stage stands in its box at the hub's north-west corner once the cells are placed; the
    # legalizer and the repairs may move a cell a few microns.
    box_x0, box_y0, box_x1, box_y1 = (float(v) for v in settings["TOP_TM_BOX"].split())
    stage_low, stage_high = box_y0 - STAGE_SLACK_UM, min(box_y1 + STAGE_SLACK_UM, corner_y)
    stage_left, stage_right = box_x0 - STAGE_SLACK_UM, box_x1 + STAGE_SLACK_UM
    stage_cells = 0
    placed_cells = 0
    for text in statements(design["sections"]["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIRM|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match or match.group(2) == SLICE_MASTER:
            continue
        if not match.group(2).startswith(("TAPCELL", "FILL", "DECAP")):
            placed_cells += 1
        if not match.group(1).replace("\\", "").startswith(STAGE_PREFIX):
            continue
        stage_cells += 1
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        if not (stage_low <= y < stage_high and stage_left <= x < stage_right):
            problems.append(f"TM stage cell {match.group(1)} at ({x:.3f}, {y:.3f}) is outside the TM box "
                            f"({stage_left:.3f}, {stage_low:.3f}) to ({stage_right:.3f}, {stage_high:.3f})")
    if placed_cells > 100 and stage_cells < STAGE_LEAST_CELLS:
        problems.append(f"only {stage_cells} placed cells of the TM stage, expected at least {STAGE_LEAST_CELLS}")
    if stage_cells:
        print(f"{stage_cells} TM stage cells in the TM box")

    # supplies on M8 and M9, signals on M1 to M7
    supply_layers = {}
    for text in statements(design["sections"]["SPECIALNETS"]):
        net = re.match(r"-\s+(\S+)", text).group(1)
        for layer, width_dbu, rest in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(.*?)(?=\bNEW\b|;|$)", text):
            supply_layers.setdefault(net, set()).add(layer)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
            if len(points) == 2:
                (ax, ay), (bx, by) = points
                bx = ax if bx == "*" else bx
                by = ay if by == "*" else by
                half = int(width_dbu) / 2
                xs = sorted((int(ax), int(bx)))
                ys = sorted((int(ay), int(by)))
                if in_notch((xs[0] - half) / scale, (ys[0] - half) / scale, (xs[1] + half) / scale, (ys[1] + half) / scale):
                    problems.append(f"supply net {net} has a {layer} wire in the notch")
    for net in ("VDD", "VSS"):
        for layer in SUPPLY_LAYERS:
            if layer not in supply_layers.get(net, set()):
                problems.append(f"supply net {net} has no straps on {layer}")
    for text in statements(design["sections"].get("NETS", [])):
        for layer in set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text)):
            if layer not in SIGNAL_LAYERS:
                problems.append(f"net {text.split()[1]} is routed on {layer}")

    # flow settings
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        problems.append(f"routing layers are {low} to {high}, not within M1 to M7 up to M7")
    if float(settings.get("TOP_CHANNEL", "99")) > CHANNEL_LIMIT_UM:
        problems.append(f"TOP_CHANNEL is {settings.get('TOP_CHANNEL')}, over {CHANNEL_LIMIT_UM} um")

    # the hub's scan chains: five on clk and one on ring_clk, at most 1,000 flops each
    if args.chains:
        chains = read_chains(args.chains)
        clocks = [clock for clock, _ in chains]
        if clocks != HUB_CHAIN_CLOCKS:
            problems.append(f"hub chains are on {' '.join(clocks)}, not {' '.join(HUB_CHAIN_CLOCKS)}")
        if settings.get("SCAN_CHAIN_CLOCKS", "").split() != HUB_CHAIN_CLOCKS:
            problems.append(f"SCAN_CHAIN_CLOCKS is '{settings.get('SCAN_CHAIN_CLOCKS')}'")
        for index, (clock, flops) in enumerate(chains):
            if not flops or len(flops) > CHAIN_LIMIT:
                problems.append(f"hub chain {index} holds {len(flops)} flops, not 1 to {CHAIN_LIMIT}")
            elif "stage_first" in flops[-1]:
                problems.append(f"hub chain {index} ends on a synchronizer's first stage ({flops[-1]})")
        print(f"{len(chains)} hub chains of {', '.join(str(len(flops)) for _, flops in chains)} flops")

    print(f"die {box[2]:.3f} x {box[3]:.3f} um, inner corner at ({corner_x:.3f}, {corner_y:.3f})")
    print(f"slices {width:.3f} x {height:.3f} um; widest channel {max(g for _, g in gaps):.3f} um")
    print(f"{len(pins)} pins, blocked layers in the notch: {' '.join(sorted(layers))}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--chains", help="the hub's scan chains as the stitching wrote them")
    args = parser.parse_args()
    try:
        problems = check(args)
    except (Failure, OSError, ValueError, AttributeError) as error:
        print(f"FAIL: {error}")
        return 1
    for problem in problems[:50]:
        print(f"FAIL: {problem}")
    if len(problems) > 50:
        print(f"FAIL: {len(problems) - 50} more")
    if problems:
        return 1
    print("PASS: top floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
