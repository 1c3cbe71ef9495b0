#!/usr/bin/env python3
"""Counts the standard cells of a final netlist or DEF by threshold flavour and holds the SLVT share to a limit."""

import argparse
import fnmatch
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)


class Failure(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_verilog(path):
    """Returns the masters of every instance, with the modules of the file expanded in place."""
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")[1:]
        masters = []
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in VERILOG_KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"{path}: module {name}: unparsed statement '{statement[:80]}'")
            masters.append(instance.group(1))
        modules[name] = masters
    if not modules:
        raise Failure(f"{path}: no module found")

    instantiated = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {tops or 'none'}")

    def expand(name, depth):
        if depth > 64:
            raise Failure(f"{path}: module {name} instantiates itself")
        for master in modules[name]:
            if master in modules:
                yield from expand(master, depth + 1)
            else:
                yield master

    return tops[0], list(expand(tops[0], 0))


def read_def(path):
    design = None
    declared = None
    masters = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise Failure(f"{path}: unparsed component line '{line.strip()}'")
                masters.append(words[2])
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} components, {len(masters)} were read")
    return design, masters


def classify(masters, blocks):
    flavours = {flavour: 0 for flavour in FLAVOURS}
    physical = {}
    macros = {}
    for master in masters:
        if PHYSICAL_CELL.match(master):
            kind = PHYSICAL_CELL.match(master).group(1)
            physical[kind] = physical.get(kind, 0) + 1
            continue
        cell = CELL_NAME.match(master)
        if cell:
            flavours[cell.group(2)] += 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in blocks):
            macros[master] = macros.get(master, 0) + 1
        else:
            raise Failure(f"cell '{master}' is neither an ASAP7 R, L or SL cell nor a listed block")
    return flavours, physical, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("--block", action="append", default=[],
                        help="master (glob) that is a macro or a hardened block, not a standard cell")
    args = parser.parse_args()

    try:
        if args.netlist.endswith(".def"):
            design, masters = read_def(args.netlist)
        elif args.netlist.endswith(".v"):
            design, masters = read_verilog(args.netlist)
        else:
            raise Failure(f"{args.netlist}: neither .v nor .def")
        flavours, physical, macros = classify(masters, args.block)
    except (OSError, ValueError, Failure) as error:
        print(f"FAIL {error}")
        return 1

    total = sum(flavours.values())
    print(f"{design}: {total} standard cells in {args.netlist}")
    if total == 0:
        print("FAIL no standard cell found")
        return 1
    print(f"  {'flavour':8} {'cells':>8} {'share':>8}")
    for flavour, name in FLAVOURS.items():
        print(f"  {name:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:7.2f}%")
    if physical:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items()))
        print(f"  left out: {sum(physical.values())} physical cells ({kinds})")
    else:
        print("  left out: no physical cells in this file")
    if macros:
        print("  not standard cells: " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))

    share = 100.0 * flavours["SL"] / total
    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f}% is above the limit of {args.limit:g}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% is within the limit of {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
