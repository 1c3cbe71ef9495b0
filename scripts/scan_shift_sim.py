#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a slice netlist, in the simulator, with the kit's cell models."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "SL")
KIT_SUFFIX = "_ASAP7_75t_R"
FILL_PATTERN = re.compile(r"^module\s+(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R\b")


def read_chains(path):
    """Chains of the stitching report: index, clock, length and parity in order."""
    chains = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+) (\S+) (\d+) (true|inverted)$", line)
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2),
                           "length": int(match.group(3)), "inverted": match.group(4) == "inverted",
                           "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            raise SystemExit(f"scan_shift_sim: unparsed line in {path}: {line}")
    if not chains:
        raise SystemExit(f"scan_shift_sim: no chains in {path}")
    for position, chain in enumerate(chains):
        if chain["index"] != position or len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"scan_shift_sim: chain {chain['index']} of {path} is incomplete")
    return chains


def cell_models(kit_models, out_dir):
    """Run-time copies of the kit's RVT models renamed for the other thresholds, and empty physical cells."""
    files = []
    for model in kit_models:
        text = Path(model).read_text()
        files.append(str(Path(model).resolve()))
        for flavour in FLAVOURS:
            copy = out_dir / f"{Path(model).stem}_{flavour}.v"
            renamed = text.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}")
            # The primitives are defined once, in the original file.
            renamed = re.sub(r"`ifdef _udp_def_(\w+)_.*?`endif", "", renamed, flags=re.S)
            copy.write_text(renamed)
            files.append(str(copy))
    physical = []
    for flavour in ("R",) + FLAVOURS:
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            physical.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    empty = out_dir / "physical_cells.v"
    empty.write_text("".join(physical))
    files.append(str(empty))
    return files


def break_chain(netlist, out_dir, flop):
    """Copy of the netlist with the scan input of one flop tied low."""
    text = Path(netlist).read_text()
    flop = flop.replace("\\", "")
    escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop
    start = text.find(escaped)
    if start < 0:
        raise SystemExit(f"scan_shift_sim: no instance {flop} in {netlist}")
    end = text.find(";", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
    if count != 1:
        raise SystemExit(f"scan_shift_sim: {flop} has no scan input in {netlist}")
    copy = out_dir / "broken_netlist.v"
    copy.write_text(text[:start] + broken + text[end:])
    return str(copy)


def testbench(chains, cycles, seed):
    """Shift mode: both clocks carry the 10 ns scan clock, scan_en and test_mode high, resets inactive."""
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))
    return f"""`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int errors = 0;
  int checked = 0;

  always #5 clk = ~clk;

  pts_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .st_ig_valid(1'b0), .st_ig_id('0), .st_ig_fields('0), .st_ig_set('0),
    .st_tm_valid(1'b0), .st_tm_id('0), .st_tm_fields('0), .st_tm_copies('0), .st_tm_set('0),
    .st_eg_valid(1'b0), .st_eg_id('0), .st_eg_fields('0), .st_eg_set('0),
    .mg_grant(1'b0),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_node('0), .ring_in_addr('0),
    .ring_in_data('0), .ring_in_done(1'b0),
    .cr_return(), .cr_clear_done(), .mg_count(), .mg_valid(), .mg_data(),
    .ring_out_valid(), .ring_out_write(), .ring_out_node(), .ring_out_addr(), .ring_out_data(), .ring_out_done()
  );

  // A bit driven in cycle k leaves chain c after LENGTH[c] rising edges,
  // inverted once for each flop.
  initial begin
    int state;
    state = {seed};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state * 1103515245 + 12345;
        pattern[cycle][chain] = state[16];
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain]);
            end
          end
        end
      end
      scan_in = pattern[cycle];
    end
    if (errors != 0) begin
      $error("scan shift: %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("scan shift: %0d chains, %0d bits checked, all right", CHAINS, checked);
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="slice netlist with the stitched chains")
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--cells", action="append", required=True, help="kit cell model (RVT)")
    parser.add_argument("--macros", action="append", required=True, help="SRAM model")
    parser.add_argument("--out", required=True, help="folder for the testbench and file list")
    parser.add_argument("--break-chain", type=int, help="tie the scan input of this chain's middle flop low")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    netlist = str(Path(args.netlist).resolve())
    if args.break_chain is not None:
        chain = chains[args.break_chain]
        netlist = break_chain(netlist, out_dir, chain["flops"][chain["length"] // 2])

    bench = out_dir / "scan_shift_tb.sv"
    bench.write_text(testbench(chains, max(c["length"] for c in chains) + 256, args.seed))
    files = cell_models(args.cells, out_dir) + [str(Path(m).resolve()) for m in args.macros] + [netlist, str(bench)]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift_sim: {len(chains)} chains, lengths {[c['length'] for c in chains]}, files in {out_dir}")


if __name__ == "__main__":
    sys.exit(main())
