# Madtom-PTS

Madtom-PTS is the packet trace stitcher of one packet pipe. It joins the
ingress, traffic-manager and egress telemetry records of each packet, keyed by
the 32-bit packet ID, into one 256-bit stitched record for the flow-telemetry
exporter. The block is a hierarchical ASAP7 design at 1.125 GHz: the top level
`madtom_pts` holds the hub (intake, CRC-32C hash, steering and output merge)
and eight hardened `pts_slice` partitions, each with a two-way, 256-set join
table in five SRAM macros.

![routed top level, run TR3](doc/images/madtom_pts_routed.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

Figures come from the commits named in each row; the run names refer to the
run table in [runs/README.rst](runs/README.rst). `pts_slice` is signed off: a
whole sign-off run on its routed layout (run R9) gives SIGNOFF PASS at commit
d0ff745 ([runs/signoff_pts_slice.txt](runs/signoff_pts_slice.txt)). The top
level `madtom_pts` is not signed off: it is routed with timing still open,
and the ECO revision is not started.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Input rate, workload | at least 99.9% | 100.000% | bench `workload`, 1afbe30 |
| Output rate, workload | at least 99.9% | 99.975% | bench `workload`, 1afbe30 |
| Latency without contention | at most 14 cycles | 11 cycles | bench `latency`, 1afbe30 |
| Input rate, records of a packet 12 and 10 cycles apart | at least 99.9% (outside the stated traffic) | 98.72%, open | `make bench-short-lags`, 8608e22 |
| Slice setup at SS, 0.888 ns | slack at least 0 | +15.4 ps | slice R9 sign-off, d0ff745 |
| Slice hold at FF | slack at least 0 | +9.5 ps | slice R9 sign-off, d0ff745 |
| Top setup at SS, placed | within 44 ps of the period | -32.8 ps | top TP15, 7155833 |
| Top setup at SS, routed | slack at least 0 | -194 ps (TM intake and `tm_ready`), open | top TR3, on the netlist of 7155833 |
| Slice cells | at most 44,000 | 23,529 placed | slice R9 |
| Top's own cells | at most 28,000 | 10,614 synthesized, 27,069 after routing | top TR1 |
| SLVT share | at most 25% a level | slice 5.9%, top 0% | slice R9, top TR1 |
| Slice outline and starting utilization | 1:1.3, 52% | 104.436 x 135.810 um, 52.0% | slice P10 |
| Channels between slices | at most 12 um | 11.61 to 11.88 um | top floorplan F1 |
| Static IR drop | slice 1%, top 2% | slice 0.34%; top 0.90% by our own estimate | slice R9 sign-off; top `make top-ir` |
| Slice DRC and LVS | clean | clean | slice R9 sign-off |
| Mutants caught | 85% and 70% | top 100% and 100%; slice 86.7% and 90% | top ed8c8ef, slice R9 sign-off |
| Coverage of lines and branches | 90% | 100% and 100% at the slice level | slice R9 sign-off |

Open work: the top level's timing after routing (the TM intake and `tm_ready`
over 600 um: the RTL now keeps the valid ports off the intake clock gates and
gives `tm_ready` its own flag; run TR5 on that RTL places at -9.6 ps but its
detailed route stopped with eight markers),
slews on the far merge outputs, the slices' timing views lacking arcs to
`scan_out`, and a whole sign-off run of the top. The RTL is not frozen. The ECO revision is not started. The list of
what stands open at sign-off is [signoff/pending](signoff/pending).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, constants in `pts_pkg.sv` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Python reference model, queue cycle model, Murphi models |
| `tests/` | model tests, the four-state bench, test inputs |
| `sdc/` | constraints of both levels by mode |
| `flow/` | floorplan, power grid, placement, clock and routing scripts of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | run table and run records |
| `tools/` | tool set-up: synthesis script, make includes, versions ([tools/README.rst](tools/README.rst)) |

## Use

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, the tools named in [tools/README.rst](tools/README.rst)
and the `signoff` command, which is the project's sign-off. The test command,
which CI runs, is

    make test

It runs the model tests, the bench at both levels through `signoff run --only
lock,design,bench` with the mutant check at the top, the four-state check,
the slice flow through global placement with its floorplan, legality and
equivalence checks (each also shown failing on a damaged input), and the early
sign-off of both levels. It took 11.6 minutes in a fresh clone (commit
bda09dc). `make help` lists the other targets. `make model`
runs the Murphi models (outside CI). `make signoff` rebuilds every level from
a clean checkout and runs the sign-off command.

Make `build/` a link to a folder with room (for example under `/var/cache`)
before the first run.
