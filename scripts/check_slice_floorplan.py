#!/usr/bin/env python3
"""Hold the placed slice and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

ASPECT = 1.3
ASPECT_TOLERANCE = 0.005
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
TOP_LAYER = "M6"
MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"}
WAY_MACROS = {"fakeram_256x128", "fakeram_256x64"}
BUFFER_MACRO = "fakeram7_64x256"
UPRIGHT = {"N", "FN", "S", "FS"}
SCAN_CHAINS = 7
SCAN_CLOCKS = ["clk"] * 6 + ["ring_clk"]
MAX_CHAIN_FLOPS = 1000
PLAIN_FLOPS = re.compile(r"^(DFFHQN|DFFHQx|DFFLQN|DFFLQx)")
SCAN_FLOPS = re.compile(r"^SDF")
# Macros are put with their pins on the routing tracks, which moves them by
# less than one M4 track pitch from the edge they are placed against.
TRACK_SNAP = 0.048
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def area(self):
        return max(0, self.x2 - self.x1) * max(0, self.y2 - self.y1)

    def overlap(self, other):
        return Box(max(self.x1, other.x1), max(self.y1, other.y1),
                   min(self.x2, other.x2), min(self.y2, other.y2)) \
            if self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2 \
            else None


def union_area(boxes):
    """Area covered by boxes, on the grid of their own edges."""
    xs = sorted({v for b in boxes for v in (b.x1, b.x2)})
    ys = sorted({v for b in boxes for v in (b.y1, b.y2)})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(b.x1 <= x1 and x2 <= b.x2 and b.y1 <= y1 and y2 <= b.y2 for b in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def read_config(path):
    """Assignments of a make include, with $(NAME) expanded from the same file."""
    values = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    for _ in range(5):
        for name, value in values.items():
            values[name] = re.sub(r"\$\(([A-Z0-9_]+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": int(x), "y": int(y), "orient": orient})
        elif entry.strip().startswith("-"):
            components.append({"name": entry.split()[1], "master": entry.split()[2], "status": "UNPLACED"})
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";"):
        if not entry.strip().startswith("-"):
            continue
        name = entry.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        # lowest edge of the first shape; pins here are placed N or S
        bottom = None
        if layer and place:
            y1, y2 = int(layer.group(3)), int(layer.group(5))
            offset = min(y1, y2) if place.group(3) in ("N", "FN") else -max(y1, y2)
            bottom = int(place.group(2)) + offset
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) if place else None, "y": bottom})
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1))) if special else set()
    return units, Box(*die), components, pins, special_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF of the slice")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with the scan netlist")
    parser.add_argument("--config", required=True, help="the slice's flow settings")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    units, die, components, pins, special_layers = read_def(args.placed)
    margin = float(config["SLICE_MARGIN"]) * units
    core = Box(die.x1 + margin, die.y1 + margin, die.x2 - margin, die.y2 - margin)
    halo_x = float(config["SLICE_HALO_PIN_SIDE"]) * units
    halo_y = float(config["SLICE_HALO"]) * units

    def box_of(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return Box(component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)

    # outline
    aspect = (die.y2 - die.y1) / (die.x2 - die.x1)
    check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"outline {(die.x2 - die.x1) / units:.3f} x {(die.y2 - die.y1) / units:.3f} um, height over width {aspect:.4f} (target {ASPECT})")

    # macros
    macros = [c for c in components if c["master"] in MACROS]
    check(len(macros) == 5, f"{len(macros)} SRAM macros placed (5 expected with two ways)")
    for macro in macros:
        name = macro["name"].replace("\\", "")
        if macro["status"] == "UNPLACED":
            check(False, f"macro {name} is placed")
            continue
        box = box_of(macro)
        check(macro["orient"] in UPRIGHT, f"macro {name} is not turned by 90 degrees ({macro['orient']})")
        check(macro["status"] == "FIXED", f"macro {name} is fixed ({macro['status']})")
        if macro["master"] in WAY_MACROS:
            way = re.search(r"way\[?_?(\d+)", name)
            if not way:
                check(False, f"macro {name} names its way")
                continue
            if way.group(1) == "0":
                check(box.x1 == core.x1 and macro["orient"] == "FN",
                      f"way 0 macro {name} on the west edge, mirrored so that its pins face east ({macro['orient']})")
            else:
                check(box.x2 == core.x2 and macro["orient"] == "N",
                      f"way {way.group(1)} macro {name} on the east edge, pins facing west ({macro['orient']})")
        else:
            check(abs(box.y2 - core.y2) <= TRACK_SNAP * units, f"output buffer {name} on the north edge")

    # keep-outs
    # A way column is keep-out from the south edge to the north edge.
    keepouts = []
    for macro in macros:
        if macro["status"] == "UNPLACED":
            continue
        box = box_of(macro)
        if macro["master"] in WAY_MACROS:
            keepouts.append((macro["name"], Box(box.x1 - halo_x, core.y1, box.x2 + halo_x, core.y2)))
        else:
            keepouts.append((macro["name"], Box(box.x1 - halo_x, box.y1 - halo_y, box.x2 + halo_x, box.y2 + halo_y)))
    intruders = []
    for component in components:
        if component["master"] in MACROS or component["status"] == "UNPLACED" or component["master"] not in sizes:
            continue
        box = box_of(component)
        for name, keepout in keepouts:
            if keepout.overlap(box):
                intruders.append(f"{component['name']} in the keep-out of {name}")
                break
    check(not intruders, f"no cell in a macro keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # pins
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    off_edge = [p["name"] for p in signal_pins if p["y"] is None or p["y"] != die.y1]
    check(signal_pins and not off_edge,
          f"{len(signal_pins)} signal pins on the south edge ({len(off_edge)} elsewhere{': ' + off_edge[0] if off_edge else ''})")
    not_vertical = [p["name"] for p in signal_pins if p["layer"] not in VERTICAL_LAYERS]
    check(not not_vertical, f"signal pins on vertical layers ({len(not_vertical)} not{': ' + not_vertical[0] if not_vertical else ''})")
    supply_pins = [p for p in pins if p["use"] in ("POWER", "GROUND")]
    check(supply_pins and all(p["layer"] == TOP_LAYER for p in supply_pins),
          f"supply pins on {TOP_LAYER} ({sorted({str(p['layer']) for p in supply_pins})})")

    # routing layers
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    check(low in LAYER_ORDER and high == TOP_LAYER and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high),
          f"routing layers {low} to {high} (M1 to {TOP_LAYER} allowed)")
    above = [layer for layer in special_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    check(special_layers and not above, f"power grid on {', '.join(sorted(special_layers))}")

    # scan
    plain = [c["name"] for c in components if PLAIN_FLOPS.match(c["master"])]
    scan = [c for c in components if SCAN_FLOPS.match(c["master"])]
    check(scan and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops{': ' + plain[0] if plain else ''}")
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        match = re.match(r"^chain (\d+) (\S+) (\d+) (true|inverted)$", line)
        if match:
            chains.append((match.group(2), int(match.group(3))))
        elif not line.startswith("  ") and line.strip():
            raise ValueError(f"unparsed line in {args.chains}: {line}")
    clocks = config.get("SCAN_CHAIN_CLOCKS", "").split()
    check(len(chains) == SCAN_CHAINS and [clock for clock, _ in chains] == SCAN_CLOCKS and clocks == SCAN_CLOCKS,
          f"{len(chains)} chains on {' '.join(clock for clock, _ in chains)} (settings: {' '.join(clocks)})")
    longest = max((length for _, length in chains), default=0)
    check(chains and longest <= MAX_CHAIN_FLOPS, f"longest chain {longest} flops (at most {MAX_CHAIN_FLOPS})")
    check(sum(length for _, length in chains) == len(scan),
          f"{sum(length for _, length in chains)} flops in the chains, {len(scan)} scan flops placed")

    # starting utilization on the floorplan
    units_fp, die_fp, components_fp, _, _ = read_def(args.floorplan)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components_fp
                    if c["master"] in sizes and c["master"] not in MACROS and not c["master"].startswith("TAPCELL"))
    margin_fp = float(config["SLICE_MARGIN"])
    core_fp = Box(die_fp.x1 / units_fp + margin_fp, die_fp.y1 / units_fp + margin_fp,
                  die_fp.x2 / units_fp - margin_fp, die_fp.y2 / units_fp - margin_fp)
    blocked = []
    for component in components_fp:
        if component["master"] not in MACROS:
            continue
        x = component["x"] / units_fp
        y = component["y"] / units_fp
        width, height = sizes[component["master"]]
        if component["master"] in WAY_MACROS:
            keepout = Box(x - halo_x / units, core_fp.y1, x + width + halo_x / units, core_fp.y2)
        else:
            keepout = Box(x - halo_x / units, y - halo_y / units, x + width + halo_x / units, y + height + halo_y / units)
        clipped = keepout.overlap(core_fp)
        if clipped:
            blocked.append(clipped)
    free = core_fp.area() - union_area(blocked)
    utilization = 100.0 * cell_area / free
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2 of core less macros and keep-outs, target {UTILIZATION_PCT}%)")
    check(not any(PLAIN_FLOPS.match(c["master"]) for c in components_fp), "the floorplan holds the scan netlist")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(2)
