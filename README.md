# Madtom-PTS

Madtom-PTS is the packet trace stitcher of one packet pipe. It joins the
ingress, traffic-manager and egress telemetry records of each packet, keyed by
the 32-bit packet ID, into one 256-bit stitched record for the flow-telemetry
exporter. The block is a hierarchical ASAP7 design at 1.125 GHz: the top level
`madtom_pts` holds the hub (intake, CRC-32C hash, steering and output merge)
and eight hardened `pts_slice` partitions, each with a two-way, 256-set join
table in five SRAM macros.

![routed top level, run TR29](doc/images/madtom_pts_routed.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

Figures come from the commits named in each row; the run names refer to the
run table in [runs/README.rst](runs/README.rst). The RTL is frozen again at
commit 255acf1, after the register stages on the three input streams
(reason: TR13's sign-off, where the TM bus missed its budget by 101.4 ps).
A later RTL change needs its reason from a report, a review or a failing
test, written in its commit.

`pts_slice` is signed off. A whole sign-off run on its frozen layout (run R9)
with the current RTL's bench gives SIGNOFF PASS under the limits that split
the IR budget 0.6% and 2.4% between the levels (commit 2863a61, `signoff run
signoff/pts_slice.toml --record`).

The top level `madtom_pts` is not signed off. Since commit 2bc2923 (with
two passes from the following commit) the flow ends its routing with useful
skew judged by sign-off's own extraction of the routed layout: the flow's
earlier timing had read the arm's coupled M7 stretches 60% faster than
sign-off, which is why TR29's arm captures missed by 168 ps at sign-off
while the flow saw 9 ps ([runs/top_route_skew.rst](runs/top_route_skew.rst)).
Run TR37, this flow on TR29's routed layout, by sign-off's slack, clocks
and electrical checks:

- setup at SS misses by 50.8 ps on 27 of 12,516 endpoints (0.467 ns in all,
  from 9.293 ns): the six grants (-50.8 ps) and the TM stage's second slot
  (-44.6 ps), both registers on port paths, which the port-skew check holds
  within 44.4 ps of the mean arrival, and a capture-valid flag (-24.2 ps)
  and an arm capture (-0.5 ps). The other 165 arm captures and
  `scan_out[28]` meet.
- hold, port skew (35.8 ps against 44.4 ps) and electrical pass; the clock-pin
  slew fails at 65.5 ps against 60 ps at TT on 18 pins of the TM stage's first
  slot, whose leaves of 23 to 33 registers the second pass drove with BUFx6f
  cells. Commit 4b11162 gives such leaves BUFx12f cells.

TR29 (flow of commit 465007c) was the layout of record before; a `make
signoff` of that flow from a clean checkout (commit 09e01bb) gave SIGNOFF
PASS for the slice and reproduced TR29's figures to the last digit; it was
stopped during the top's DRC to make room for these runs.

The ECO revision (TM pins on the west edge beside the elbow) now judges its
moves by sign-off's extraction too. On TR34 (run TE6) it misses setup by 30.3
ps on 7 endpoints, the grants as in the base; the TM paths meet their 462
ps, and ir (1.75%), clocks and electrical pass ([runs/eco.rst](runs/eco.rst)).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Input rate, workload | at least 99.9% | 100.000% | bench `workload`, 255acf1 |
| Output rate, workload | at least 99.9% | 99.975% | bench `workload`, 255acf1 |
| Latency without contention | at most 14 cycles | 12 cycles (14 behind two evicting sweep steps) | bench `latency`, 255acf1 |
| Input rate, records of a packet 12 and 10 cycles apart | at least 99.9% (outside the stated traffic) | 98.72%, open | `make bench-short-lags`, 4340feb |
| Slice setup at SS, 0.888 ns | slack at least 0 | +15.4 ps | slice sign-off, 2863a61 |
| Slice hold at FF | slack at least 0 | +9.5 ps | slice sign-off, 2863a61 |
| Top setup at SS, routed | slack at least 0 | -50.8 ps on 27 endpoints (grants and the TM stage's second slot, port registers), open | TR37, sign-off's slack, flow of the commit after 2bc2923 |
| Top output budgets at SS | slack at least 0 | met | TR37, sign-off's slack |
| Top clocks | clock-pin slew at most 60 ps, port registers within 44.4 ps of the mean | latency 532 ps, skew 112 ps with the useful skew, port skew 32.0 ps, clock-pin slew 37.9 ps | top TR29 sign-off |
| Top setup at TT and FF, hold at FF | slack at least 0 | +20.7 ps, +84.1 ps, +9.6 ps | top TR29 sign-off |
| Flat timing across the hierarchy | slack at least 0 | func setup at SS -79.4 ps on the TM slots and grants, open; func hold at FF met | `make flat-timing`, TR34 |
| Slice cells | at most 44,000 | 23,529 placed | slice R9 |
| Top's own cells | at most 28,000 (synthesis, 1.5 times allowed) | 11,879 synthesized, 29,835 placed; 218,067 placed in all | top TR29 sign-off |
| SLVT share | at most 25% a level | slice 5.94%, top 0% | `make vt-share`, slice R9, top TR29 |
| Slice outline and starting utilization | 1:1.3, 52%, die at most 14,184 um2 | 104.436 x 135.810 um, 52.0%, 14,183 um2 | slice P10, slice sign-off |
| Top die | L inside 579.744 x 780.300 um, at most 452,375 um2 | 452,374 um2 | top TR29 sign-off |
| Channels between slices | at most 12 um | 11.61 to 11.88 um | `make top-check`, TR29 |
| Static IR drop, each slice at its own run's power | slice 0.6%, top 2.4% | slice 0.34%; top 1.90% | slice and TR29 sign-off |
| Scan chains shift | every chain | 62 chains at the top, 7 in the slice | `make top-scan`, TR29; `make slice-scan` |
| Slice DRC and LVS | clean | clean | slice sign-off |
| Top DRC and LVS | clean | LVS clean (no untapped well); DRC of TR29 not finished (stopped at 235 of the 917 sampled windows for the session's end); TR16, with the same grid, passes DRC | top TR29 and TR16 sign-off |
| ECO revision | 1,500 cells added or moved, clock tree frozen, equivalent | 421 added or moved (1,093 disturbed), clock network unchanged, equivalent | `make eco-check`, TE2 |
| Mutants caught | 85% and 70% | top 100% and 100%; slice 86.7% and 90% | sign-off of both levels |
| Coverage of lines and branches | 90% | slice 100% and 100%; top 100% and 100% | sign-off of both levels |

Open work: the grants and the TM stage's slots. Both are registers on port
paths, so useful skew can move them only within the port-skew limit; the
grants' path from the far slices' counts and the TM run down the arm need
about 50 ps more by another means (a faster arbiter path, or the TM stage
nearer its pins, whose channel placement did not route). The top's DRC has
not been judged on any layout since TR16.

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
sign-off of both levels. It took 17 minutes in a fresh clone with an empty `HOME` (commit
42da727). `make help` lists the other targets. `make model` runs the Murphi
models (outside CI).

`make signoff` rebuilds every level from a clean checkout: the slice's flow
and views, its scan shift simulation and the sign-off command on it; the
top's flow, hand-off views and floorplan check, the project's own checks
(scan shift through all 62 chains, SLVT share, flat timing across the
hierarchy, each with its bad input) and the sign-off command on the top; the
ECO revision (`make eco`), its own checks (clock network unchanged, cells
disturbed, equivalence, each with its bad input) and its sign-off; and the
hand-off views of both revisions (`make handoff`). The slice's sign-off runs
beside the top's layout, and once the top is routed its checks and sign-off,
the ECO revision and the hand-off views run side by side; each part logs to
`build/logs/signoff/`, runs even if another fails, and the target fails if
any does. The command's DRC of the top alone takes 50 to 110 minutes on four
to nine cores.

Make `build/` a link to a folder with room (for example under `/var/cache`)
before the first run.
