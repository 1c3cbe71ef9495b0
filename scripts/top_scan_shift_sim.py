#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the top netlist and its slices, in the simulator."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift_sim import cell_models, read_chains

HUB_CHAINS = 6
SLICE_CHAINS = 7
SLICES = 8
SLICE_MODULE = "pts_slice"
BROKEN_SLICE_MODULE = "pts_slice_broken"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
TOKENS = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b(.*?)(?=;|\)\s*;|\binput\b|\boutput\b|\binout\b)", re.S)


def fail(message):
    raise SystemExit(f"top_scan_shift_sim: {message}")


def plain_name(name):
    """Instance name as the stitching reports write it, without escapes."""
    return name.lstrip("\\").replace("\\", "")


# netlist reader

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def read_netlist(path):
    """Structural Verilog as the layout tool writes it: declarations and cell instances only."""
    tokens = [token for token in TOKENS.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: expected '{token}' at '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"'{digit}" for digit in digits[-int(constant.group(1)):]]
        if token[0].isdigit():
            fail(f"{path}: unsupported constant {token}")
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            expect("(")
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.port_order.append(tokens[position])
                position += 1
            position += 1
            expect(";")
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            fail(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if bus:
                        module.ranges[name] = bus
                    if token != "wire":
                        module.directions[name] = token
                position += 1
            position += 1
        elif token in ("assign", "always", "initial", "reg", "parameter", "localparam"):
            fail(f"{path}: '{token}' in module {module.name}, which holds only cell instances")
        else:
            master, name = token, tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = expression()
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            module.instances.append(Instance(master, name, pins))
    return modules


def model_outputs(paths):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in PORT_DECLARATION.finditer(match.group(2)):
                if declaration.group(1) != "output":
                    continue
                body = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg|signed)\b", " ", declaration.group(2))
                names.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


# chain tracing

class Tracer:
    """Walks a module's scan paths backwards from a net, through buffers, inverters and the scan_en gate."""

    def __init__(self, module, outputs):
        self.module = module
        self.drivers = {}
        for instance in module.instances:
            if instance.master not in outputs:
                fail(f"no model of {instance.master} (instance {instance.name} in {module.name})")
            for pin, bits in instance.pins.items():
                if pin in outputs[instance.master]:
                    for offset, bit in enumerate(bits):
                        if bit in self.drivers:
                            fail(f"{module.name}: net {bit} has two drivers")
                        self.drivers[bit] = (instance, pin, len(bits) - 1 - offset)
        self.scan_enable = set()
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for bit in bits:
                    self.loads.setdefault(bit, []).append((instance, pin))
        frontier = list(module.bits("scan_en")) if "scan_en" in module.directions else []
        while frontier:
            net = frontier.pop()
            if net in self.scan_enable:
                continue
            self.scan_enable.add(net)
            for instance, pin in self.loads.get(net, []):
                if pin == "A" and PASS_THROUGH.match(instance.master) and not INVERTING.match(instance.master):
                    frontier.append(instance.pins["Y"][0])

    def source(self, net):
        """The cell pin or port that drives a net, seen through buffers: (kind, instance, pin, bit, inversions)."""
        inversions = 0
        for _ in range(256):
            if net.startswith("'"):
                return ("constant", None, net, 0, inversions)
            if net not in self.drivers:
                name = net.split("[")[0]
                if self.module.directions.get(name) == "input":
                    return ("port", None, net, 0, inversions)
                return ("undriven", None, net, 0, inversions)
            instance, pin, bit = self.drivers[net]
            if PASS_THROUGH.match(instance.master):
                inversions += 1 if INVERTING.match(instance.master) else 0
                net = instance.pins["A"][0]
            elif instance.master.startswith("AND2"):
                inputs = [instance.pins["A"][0], instance.pins["B"][0]]
                data = [candidate for candidate in inputs if candidate not in self.scan_enable]
                if len(data) != 1:
                    return ("cell", instance, pin, bit, inversions)
                net = data[0]
            else:
                return ("cell", instance, pin, bit, inversions)
        fail(f"{self.module.name}: no driver found within 256 buffers of {net}")

    def chain(self, scan_out, blocks):
        """Segments of the chain that ends on an output bit, walked back to where it starts.

        A segment is ('flops', [names]) for the module's own flops or ('block', instance, bit) for a
        chain inside a hardened block; the walk ends on a port bit, a constant or an undriven net.
        """
        segments = []
        inversions = 0
        net = scan_out
        seen = set()
        while True:
            kind, instance, pin, bit, extra = self.source(net)
            inversions += extra
            if kind != "cell":
                return segments, inversions, f"{kind} {pin}"
            if instance.name in seen:
                return segments, inversions, f"loop at {instance.name}"
            seen.add(instance.name)
            if SCAN_FLOP.match(instance.master) and pin == "QN":
                if not segments or segments[-1][0] != "flops":
                    segments.append(("flops", []))
                segments[-1][1].append(plain_name(instance.name))
                inversions += 1
                net = instance.pins["SI"][0]
            elif instance.master in blocks and pin == "scan_out":
                segments.append(("block", instance, bit))
                scan_in = instance.pins["scan_in"]
                net = scan_in[len(scan_in) - 1 - bit]
            else:
                return segments, inversions, f"{instance.master} {plain_name(instance.name)} pin {pin}"


def chain_flops(segments):
    """The module's own flops of a traced chain, from its scan input on."""
    return [flop for segment in reversed(segments) if segment[0] == "flops" for flop in reversed(segment[1])]


def compare(traced, reported):
    """First difference between a traced flop order and the report's, or None."""
    if traced == reported:
        return None
    lengths = f"{len(traced)} flops in the netlist, " if len(traced) != len(reported) else ""
    for position, (left, right) in enumerate(zip(traced, reported)):
        if left != right:
            return f"{lengths}flop {position} is {left} in the netlist, {right} in the report"
    return f"{len(traced)} flops in the netlist, {len(reported)} in the report"


def slice_findings(modules, outputs, slice_chains):
    """Each slice module's own chains traced against the slice report: module -> (problem, flops) by chain."""
    findings = {}
    for name in (SLICE_MODULE, BROKEN_SLICE_MODULE):
        if name not in modules:
            continue
        tracer = Tracer(modules[name], outputs)
        scan_out = modules[name].bits("scan_out")
        if len(scan_out) != len(slice_chains):
            fail(f"{name} has {len(scan_out)} scan_out bits for {len(slice_chains)} reported chains")
        problems = []
        for index, chain in enumerate(slice_chains):
            segments, inversions, start = tracer.chain(scan_out[len(scan_out) - 1 - index], set())
            flops = chain_flops(segments)
            if start != f"port scan_in[{index}]":
                issue = f"starts at {start}, {len(flops)} flops before scan_out"
            elif inversions % 2 != chain["inverted"]:
                issue = "parity differs from the report"
            else:
                issue = compare(flops, [plain_name(flop) for flop in chain["flops"]])
            problems.append((issue, flops))
        findings[name] = problems
    return findings


def trace_top(top, modules, outputs, hub_chains, slice_chains):
    """Expected length, parity, label and structural problem of every top chain, in port order."""
    tracer = Tracer(top, outputs)
    slice_problems = slice_findings(modules, outputs, slice_chains)
    blocks = {SLICE_MODULE, BROKEN_SLICE_MODULE}
    scan_out = top.bits("scan_out")
    slice_names = [f"\\g_slice[{index}].u_slice" for index in range(SLICES)]
    chains = []
    for port in range(len(scan_out)):
        segments, inversions, start = tracer.chain(scan_out[len(scan_out) - 1 - port], blocks)
        issue = None if start == f"port scan_in[{port}]" else f"starts at {start}"
        if port < HUB_CHAINS:
            reported = hub_chains[port]
            label = f"hub chain {port} ({reported['clock']})"
            flops = chain_flops(segments)
            if issue:
                issue += f", {len(flops)} flops before scan_out"
            elif any(segment[0] != "flops" for segment in segments):
                issue = "the chain passes a slice"
            else:
                issue = compare(flops, [plain_name(flop) for flop in reported["flops"]])
            wire_inversions = inversions - len(flops)
            traced = flops
        else:
            slice_index, chain_index = divmod(port - HUB_CHAINS, SLICE_CHAINS)
            reported = slice_chains[chain_index]
            label = f"slice {slice_index} chain {chain_index} ({reported['clock']})"
            wire_inversions = inversions
            traced = None
            if issue is None and (len(segments) != 1 or segments[0][0] != "block"):
                issue = "the chain is not one slice chain"
            elif issue is None:
                instance, bit = segments[0][1], segments[0][2]
                if instance.name != slice_names[slice_index] or bit != chain_index:
                    issue = f"reaches {plain_name(instance.name)} chain {bit}"
                elif slice_problems[instance.master][chain_index][0]:
                    issue = f"inside the slice, {slice_problems[instance.master][chain_index][0]}"
        chains.append({"label": f"{label}, {reported['length']} flops, {'inverted' if reported['inverted'] else 'true'}",
                       "length": reported["length"],
                       "inverted": (reported["inverted"] + wire_inversions) % 2 == 1,
                       "issue": issue, "clock": reported["clock"], "traced": traced})
    return chains, slice_problems


def trace_design(netlists, model_pins, hub_chains, slice_chains):
    """Read the netlists and trace every top chain."""
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    if "madtom_pts" not in modules or SLICE_MODULE not in modules:
        fail("the netlists hold no madtom_pts or no pts_slice")
    outputs = dict(model_pins)
    for name, module in modules.items():
        outputs[name] = {port for port, direction in module.directions.items() if direction == "output"}
    top = modules["madtom_pts"]
    if len(top.bits("scan_in")) != HUB_CHAINS + SLICES * SLICE_CHAINS:
        fail(f"madtom_pts has {len(top.bits('scan_in'))} scan_in bits")
    chains, slice_traces = trace_top(top, modules, outputs, hub_chains, slice_chains)
    return top, chains, slice_traces


def write_traced_chains(chains, path):
    """The hub chains as traced, in the stitching report's format."""
    lines = []
    for index, chain in enumerate(chains[:HUB_CHAINS]):
        parity = "inverted" if len(chain["traced"]) % 2 else "true"
        lines.append(f"chain {index} {chain['clock']} {len(chain['traced'])} {parity}")
        lines += ["  " + flop.replace("[", "\\[").replace("]", "\\]") for flop in chain["traced"]]
    Path(path).write_text("\n".join(lines) + "\n")


# bad inputs

def tie_scan_input(text, flop, where):
    """Text of a netlist with the scan input of one flop tied low."""
    name = plain_name(flop)
    name = "\\" + name + " " if re.search(r"[^\w$]", name) else name + " "
    start = text.find(name)
    if start < 0:
        fail(f"no instance {flop} in {where}")
    end = text.find(";", start)
    broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"{flop} has no scan input in {where}")
    return text[:start] + broken + text[end:]


def break_netlists(top_path, slice_path, out_dir, hub_flop, slice_index, slice_flop):
    """Copies with one hub chain broken and one chain broken in one slice instance only."""
    top_text = tie_scan_input(Path(top_path).read_text(), hub_flop, top_path)
    instance = f"{SLICE_MODULE} \\g_slice[{slice_index}].u_slice "
    if top_text.count(instance) != 1:
        fail(f"no single instance g_slice[{slice_index}] in {top_path}")
    top_text = top_text.replace(instance, f"{BROKEN_SLICE_MODULE} \\g_slice[{slice_index}].u_slice ")
    slice_text, count = re.subn(rf"^module {SLICE_MODULE} ", f"module {BROKEN_SLICE_MODULE} ",
                                Path(slice_path).read_text(), flags=re.M)
    if count != 1:
        fail(f"no module {SLICE_MODULE} in {slice_path}")
    slice_text = tie_scan_input(slice_text, slice_flop, slice_path)
    top_copy = out_dir / "broken_top.v"
    slice_copy = out_dir / "broken_slice.v"
    top_copy.write_text(top_text)
    slice_copy.write_text(slice_text)
    return str(top_copy), str(slice_copy)


# testbench

def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def testbench(top, chains, cycles, seed):
    """Shift mode: both clocks carry the 10 ns scan clock, scan_en and test_mode high, resets inactive."""
    held = {"clk": "clk", "ring_clk": "clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
            "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in top.port_order:
        if port in held:
            connections.append(f".{port}({held[port]})")
        elif top.directions[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))
    width = max(len(chain["label"]) for chain in chains)
    labels = ",\n    ".join(sv_string(chain["label"].ljust(width)) for chain in chains)
    issues = ",\n    ".join(sv_string(chain["issue"] or "") for chain in chains)
    ports = ",\n    ".join(connections)
    return f"""`timescale 1ns/10ps
module top_scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};
  localparam string LABEL [CHAINS] = '{{
    {labels}}};
  localparam string ISSUE [CHAINS] = '{{
    {issues}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int wrong [CHAINS];
  int checked [CHAINS];

  always #5 clk = ~clk;

  madtom_pts dut (
    {ports}
  );

  // A bit driven in cycle k leaves chain c after LENGTH[c] rising edges.
  initial begin
    int state;
    int failed;
    int total_wrong;
    int total_checked;
    state = {seed};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state * 1103515245 + 12345;
        pattern[cycle][chain] = state[16];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    failed = 0;
    total_wrong = 0;
    total_checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_wrong += wrong[chain];
      total_checked += checked[chain];
      if (wrong[chain] != 0 || ISSUE[chain] != "" || checked[chain] == 0) begin
        failed++;
        $display("chain %2d  %s  FAIL  %0d of %0d bits wrong%s%s", chain, LABEL[chain], wrong[chain],
                 checked[chain], ISSUE[chain] == "" ? "" : ", netlist: ", ISSUE[chain]);
      end else begin
        $display("chain %2d  %s  pass  %0d bits", chain, LABEL[chain], checked[chain]);
      end
    end
    if (failed != 0) begin
      $error("top scan shift: FAIL, %0d of %0d chains wrong, %0d of %0d bits wrong", failed, CHAINS,
             total_wrong, total_checked);
    end else begin
      $display("top scan shift: PASS, %0d chains, %0d bits checked, all right", CHAINS, total_checked);
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top netlist with the hub chains stitched")
    parser.add_argument("--top-chains", required=True, help="chain report of the top's stitching")
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--slice-chains", required=True, help="chain report of the slice's stitching")
    parser.add_argument("--cells", action="append", required=True, help="kit cell model (RVT)")
    parser.add_argument("--macros", action="append", required=True, help="SRAM model")
    parser.add_argument("--out", required=True, help="folder for the testbench and file list")
    parser.add_argument("--break-hub", type=int, help="tie the scan input of this hub chain's middle flop low")
    parser.add_argument("--break-slice", help="SLICE:CHAIN, the same inside one slice instance only")
    parser.add_argument("--traced-chains", help="write the hub chains as traced in the netlist to this file")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    hub_chains = read_chains(args.top_chains)
    slice_chains = read_chains(args.slice_chains)
    if len(hub_chains) != HUB_CHAINS or len(slice_chains) != SLICE_CHAINS:
        fail(f"{len(hub_chains)} hub and {len(slice_chains)} slice chains, {HUB_CHAINS} and {SLICE_CHAINS} expected")

    models = cell_models(args.cells, out_dir)
    macros = [str(Path(macro).resolve()) for macro in args.macros]
    model_pins = model_outputs(models + macros)
    netlists = [str(Path(args.slice).resolve()), str(Path(args.top).resolve())]
    top, chains, slice_traces = trace_design(netlists, model_pins, hub_chains, slice_chains)

    # The flops to break are taken from the netlist's own chains, so that a
    # stale report cannot move the break into another chain.
    if (args.break_hub is None) != (args.break_slice is None):
        fail("--break-hub and --break-slice go together")
    if args.break_hub is not None:
        slice_index, chain_index = (int(field) for field in args.break_slice.split(":"))
        hub_flops = chains[args.break_hub]["traced"]
        slice_flops = slice_traces[SLICE_MODULE][chain_index][1]
        if not hub_flops or not slice_flops:
            fail("no flops traced in a chain to break")
        broken_top, broken_slice = break_netlists(netlists[1], netlists[0], out_dir, hub_flops[len(hub_flops) // 2],
                                                  slice_index, slice_flops[len(slice_flops) // 2])
        netlists = [netlists[0], broken_slice, broken_top]
        top, chains, slice_traces = trace_design(netlists, model_pins, hub_chains, slice_chains)
    if args.traced_chains:
        write_traced_chains(chains, args.traced_chains)

    bench = out_dir / "top_scan_shift_tb.sv"
    bench.write_text(testbench(top, chains, max(chain["length"] for chain in chains) + 256, args.seed))
    (out_dir / "files.f").write_text("\n".join(models + macros + netlists + [str(bench)]) + "\n")
    lines = [f"scan_in[{port}] {chain['label']}: {chain['issue'] or 'traced as reported'}"
             for port, chain in enumerate(chains)]
    (out_dir / "trace.txt").write_text("\n".join(lines) + "\n")
    differing = sum(1 for chain in chains if chain["issue"])
    print(f"top_scan_shift_sim: {len(chains)} chains traced, {differing} differ from the reports, files in {out_dir}")


if __name__ == "__main__":
    sys.exit(main())
