#!/usr/bin/env python3
"""Netlist copy and job file of one eqcheck run."""

import argparse
import re
import sys
from pathlib import Path


def remove_outputs(source, target, ports):
    """Copy a netlist with the named outputs turned into internal wires."""
    text = Path(source).read_text()
    for port in ports:
        header = re.compile(r"(module\s+\S+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_job.py: {source} has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:match.start(2)] + kept + text[match.end(2):]

        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job.py: no output declaration of {port} in {source}")
    Path(target).write_text(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    # Two gate netlists with the same registers are compared register by register. A reference from
    # gatesyn ref holds word cells and comes with its black boxes.
    if args.paired:
        inputs = [[args.reference], [args.netlist]]
        claim = ["registers: paired"]
    else:
        boxes = args.reference + ".boxes"
        inputs = [[args.reference, boxes], [args.netlist, boxes]]
        claim = ["mode: replace", "golden_x: free", "coarse_cells: true"]
    lines = [
        "input_paths:",
        *(f"  - {quoted(files)}" for files in inputs),
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        *claim,
        f"clock: {quoted(args.clock)}",
    ]
    # Clock and reset glitches are out of reach with two clocks, so the
    # control rule is off whenever there is more than one.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist without some outputs")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--remove-port", action="append", default=[])

    job = commands.add_parser("job", help="write the job file")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--paired", action="store_true", help="two gate netlists, register by register")
    job.add_argument("--threads", type=int, default=2)
    job.add_argument("--wall", type=int, required=True)
    job.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    if args.command == "netlist":
        remove_outputs(args.source, args.target, args.remove_port)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
