# Madtom-PTS

Madtom-PTS is the packet trace stitcher of one packet pipe. It joins the
ingress, traffic-manager and egress telemetry records of each packet, keyed by
the 32-bit packet ID, into one 256-bit stitched record for the flow-telemetry
exporter. The block is a hierarchical ASAP7 design at 1.125 GHz: the top level
`madtom_pts` holds the hub (intake, CRC-32C hash, steering and output merge)
and eight hardened `pts_slice` partitions, each with a two-way, 256-set join
table in five SRAM macros.

![routed top level, run TR13](doc/images/madtom_pts_routed.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

Figures come from the commits named in each row; the run names refer to the
run table in [runs/README.rst](runs/README.rst). The RTL is frozen at commit
866630a: a later RTL change needs its reason from a report, a review or a
failing test, written in its commit.

`pts_slice` is signed off. A whole sign-off run on its routed layout gives
SIGNOFF PASS on the frozen RTL (run R9's layout, rebuilt bit for bit, commit
d4b5f65, 16.5 minutes on six cores).

The top level `madtom_pts` is not signed off. Its layout of record is run
TR13 (commit 7180146): routed with no router marker, merged with the slices'
GDS. A whole sign-off run on it (DRC run on its own, see below) leaves these
items, each on the pending list [signoff/pending](signoff/pending)
([runs/top_signoff.rst](runs/top_signoff.rst)):

- slack: setup at SS misses by 101.4 ps on 100 of 10,922 endpoints, and by
  6.4 ps at TT on one. Most are the TM data registers: the TM bus crosses
  600 um of M7 over the vertical arm, which sign-off's extraction reads at
  about 440 ps, more than the 356 ps budget leaves. The rest (grants, merge
  captures and the steering of the far slices) cross the same arm.
- ir: 3.46% on VDD and 4.77% on VSS in a channel of the vertical arm, whose
  cells take their supply from the M2 rails through the grid's stacks.
- lvs: the wells check counts 2,448 n-wells inside the slices as untapped,
  since it does not see the taps inside a hardened block; the slice's own
  run passes it. This row is marked as a tool limitation.

DRC of the top samples 917 of the die's 4,582 windows and takes about 50
minutes on nine cores. On TR12 it failed one rule, the V6 spacing in the
grid's via arrays; TR13 mends it, and its DRC passes. The ECO revision is not
started.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Input rate, workload | at least 99.9% | 100.000% | bench `workload`, 866630a |
| Output rate, workload | at least 99.9% | 99.975% | bench `workload`, 866630a |
| Latency without contention | at most 14 cycles | 11 cycles | bench `latency`, 866630a |
| Input rate, records of a packet 12 and 10 cycles apart | at least 99.9% (outside the stated traffic) | 98.72%, open | `make bench-short-lags`, 4340feb |
| Slice setup at SS, 0.888 ns | slack at least 0 | +15.4 ps | slice sign-off, d4b5f65 |
| Slice hold at FF | slack at least 0 | +9.5 ps | slice sign-off, d4b5f65 |
| Top setup at SS, routed | slack at least 0 | -101.4 ps, open | top TR13 sign-off, 7180146 |
| Top setup at TT and FF, routed | slack at least 0 | -6.4 ps (open), +50.3 ps | top TR13 sign-off |
| Top hold, routed | slack at least 0 | +8.5 ps (FF) | top TR13 sign-off |
| Top clock latency, skew, clock-pin slew | port registers within 44.4 ps of the mean | 527 ps, 30 ps, 24.6 ps; port skew 13.5 ps | top TR13 sign-off |
| Flat timing across the hierarchy | slack at least 0 | func setup at SS -131.9 ps (155 endpoints), open; hold +10.2 ps; shift met | `make flat-timing`, TR13 |
| Slice cells | at most 44,000 | 23,529 placed | slice R9 |
| Top's own cells | at most 28,000 | 10,696 logic cells, 26,617 placed | top TR13 sign-off |
| SLVT share | at most 25% a level | slice 5.94%, top 0% | `make vt-share`, slice R9, top TR13 |
| Slice outline and starting utilization | 1:1.3, 52% | 104.436 x 135.810 um, 52.0% | slice P10 |
| Top die | L of 579.744 x 780.300 um, inner corner at (112.752, 183.6) | as placed | `make top-check`, TR13 |
| Channels between slices | at most 12 um | 11.61 to 11.88 um | `make top-check`, TR13 |
| Static IR drop, each slice at its own run's power | slice 0.6%, top 2.4% | slice 0.34%; top 3.46% (VDD) and 4.77% (VSS), open | slice and TR13 sign-off |
| Scan chains shift | every chain | 62 chains at the top, 7 in the slice | `make top-scan`, `make slice-scan`, TR13 |
| Slice DRC and LVS | clean | clean | slice sign-off, d4b5f65 |
| Top DRC and LVS | clean | DRC clean (917 windows sampled); LVS clean but for the wells item inside the slices | top TR13 sign-off |
| Mutants caught | 85% and 70% | top 100% and 100%; slice 86.7% and 90% | sign-off of both levels |
| Coverage of lines and branches | 90% | slice 100% and 100%; top 99.6% and 99.6% | sign-off of both levels |

Open work: the TM data over the vertical arm needs a decision (a pin-side
staging register in the RTL, a lane of its own for the TM bus, or the ECO's
pin move), the grants, merge captures and steering of the far slices need
some 55 ps more, and the vertical arm's channels need a stronger supply. The
M5 and M6 channel mesh of run TR16 gives it (sign-off's IR drop 1.90% and
1.73%, routes clean, the wells item passing with the slice's LVT tap at the
top), but it moves the top's timing too, and its DRC is not yet judged
([runs/top_ir.rst](runs/top_ir.rst)).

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

It runs the model tests, the bench and its coverage at both levels through
`signoff run --only` with the mutant check at the top, the four-state check,
the slice flow through global placement with its floorplan, legality and
equivalence checks (each also shown failing on a damaged input), and the early
sign-off of both levels. It took 10.6 minutes in a fresh clone (commit
a2fd49d). `make help` lists the other targets. `make model` runs the Murphi
models (outside CI).

`make signoff` rebuilds every level from a clean checkout: the slice's flow
and views, its scan shift simulation and the sign-off command on it, then the
top's flow, hand-off views and floorplan check, the project's own checks
(scan shift through all 62 chains, SLVT share, flat timing across the
hierarchy, each with its bad input) and the sign-off command on the top. The command's DRC of the top alone takes about
50 minutes on nine cores.

Make `build/` a link to a folder with room (for example under `/var/cache`)
before the first run.
