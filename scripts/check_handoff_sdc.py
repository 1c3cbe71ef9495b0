#!/usr/bin/env python3
"""Checks that a hand-off SDC stands alone and constrains every port of the block's netlist."""

import argparse
import fnmatch
import re
import sys

# Commands a stand-alone constraint file may hold. Anything else (source, a Tcl variable, a
# procedure of some other tool) is an unparsed line and fails the check.
CONSTRAINTS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_timing_derate", "set_case_analysis", "set_driving_cell", "set_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_clock_groups", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "set_disable_timing", "set_units",
}
OBJECTS = {"get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "all_inputs",
           "all_outputs", "all_clocks", "all_registers"}


def netlist_ports(path, module):
    """Port bits of the module as {name: direction}, from its declarations."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);", line)
            if declaration:
                direction, high, low, names = declaration.groups()
                for name in (part.strip() for part in names.split(",")):
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule|[A-Za-z_]\w*\s+[\\A-Za-z_])", line) and ports:
                break
    return ports


def netlist_pins(path, module):
    """Connected pins of the module's instances as {instance: {pin}}."""
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        return {}
    pins = {}
    statement = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for instance in statement.finditer(body.group(1)):
        name = instance.group(1).lstrip("\\")
        pins[name] = set(re.findall(r"\.(\w+)\s*\(", instance.group(2)))
    return pins


def words(text):
    """Splits one command into Tcl words, keeping braces and bracketed commands whole."""
    result, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(text):
            char = text[index]
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
                if depth < 0:
                    raise ValueError(f"unbalanced '{char}'")
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth:
            raise ValueError("unbalanced braces or brackets")
        result.append(text[start:index])
    return result


def commands(path):
    """(line number, text) of each command, with continuation lines joined."""
    pending, first = "", 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            stripped = line.strip()
            if not pending and (not stripped or stripped.startswith("#")):
                continue
            if not pending:
                first = number
            if stripped.endswith("\\"):
                pending += stripped[:-1] + " "
                continue
            yield first, pending + stripped
            pending = ""
    if pending:
        yield first, pending


def object_patterns(word):
    """(command, patterns) of a bracketed object query, else None."""
    if not (word.startswith("[") and word.endswith("]")):
        return None
    inner = words(word[1:-1])
    if not inner or inner[0] not in OBJECTS:
        raise ValueError(f"unknown query {word}")
    patterns = []
    for item in inner[1:]:
        if item.startswith("-"):
            continue
        patterns += words(item[1:-1]) if item.startswith("{") else [item]
    return inner[0], patterns


def check(path, ports, pins):
    failures = []
    clocks = set()
    cases = set()
    delays = {}

    def expand(kind, patterns, line):
        if kind == "all_inputs":
            return [port for port, direction in ports.items() if direction != "output"]
        if kind == "all_outputs":
            return [port for port, direction in ports.items() if direction != "input"]
        found = []
        for pattern in patterns:
            matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))]
            if not matched:
                failures.append(f"line {line}: {pattern} matches no port")
            found += matched
        return found

    def find_pins(patterns, line):
        for pattern in patterns:
            instance, _, pin = pattern.rpartition("/")
            if pin not in pins.get(instance, ()):
                failures.append(f"line {line}: {pattern} is no pin of the netlist")

    for line, text in commands(path):
        # A dollar sign inside braces is part of a name, as in the registers' $_DFF_P_.
        if "$" in re.sub(r"\{[^{}]*\}", "", text):
            failures.append(f"line {line}: a variable: {text[:80]}")
            continue
        if re.search(r"(^|[\s{\"])/[A-Za-z]", text):
            failures.append(f"line {line}: a file path: {text[:80]}")
        try:
            parts = words(text)
        except ValueError as error:
            failures.append(f"line {line}: {error}: {text[:80]}")
            continue
        name = parts[0]
        if name not in CONSTRAINTS:
            failures.append(f"line {line}: not a constraint: {text[:80]}")
            continue
        targets = []
        for part in parts[1:]:
            try:
                query = object_patterns(part)
            except ValueError as error:
                failures.append(f"line {line}: {error}")
                continue
            if query and query[0] in ("get_ports", "all_inputs", "all_outputs"):
                targets.append(expand(query[0], query[1], line))
            elif query and query[0] == "get_pins":
                find_pins(query[1], line)
        flags = set(part for part in parts if part.startswith("-"))
        if name == "create_clock" and targets:
            clocks.update(targets[-1])
        elif name == "set_case_analysis" and targets:
            cases.update(targets[-1])
        elif name in ("set_input_delay", "set_output_delay") and targets:
            sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
            for port in targets[-1]:
                delays.setdefault((name, port), set()).update(sides)

    for port, direction in sorted(ports.items()):
        if port in clocks or port in cases:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        missing = {"max", "min"} - delays.get((command, port), set())
        if missing:
            failures.append(f"{port}: no {' or '.join(sorted(missing))} {command}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the block")
    parser.add_argument("--module", default="madtom_pts")
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist, arguments.module)
    pins = netlist_pins(arguments.netlist, arguments.module)
    if not ports or not pins:
        print(f"FAIL {arguments.netlist}: no ports or instances of {arguments.module}")
        return 1
    status = 0
    for path in arguments.sdc:
        failures = check(path, ports, pins)
        for failure in failures[:20]:
            print(f"FAIL {path}: {failure}")
        if len(failures) > 20:
            print(f"FAIL {path}: {len(failures) - 20} more")
        if failures:
            status = 1
        else:
            print(f"PASS {path}: stands alone, {len(ports)} port bits constrained")
    return status


if __name__ == "__main__":
    sys.exit(main())
