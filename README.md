# Madtom-PTS

Madtom-PTS is the packet trace stitcher of one packet pipe. It joins the
ingress, traffic-manager and egress telemetry records of each packet, keyed by
the 32-bit packet ID, into one 256-bit stitched record for the flow-telemetry
exporter. The block is a hierarchical ASAP7 design at 1.125 GHz: the top level
`madtom_pts` holds the hub (intake, CRC-32C hash, steering and output merge)
and eight hardened `pts_slice` partitions, each with a two-way, 256-set join
table in five SRAM macros.

![routed top level, run TR38](doc/images/madtom_pts_routed.png)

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

`pts_slice` is signed off. A whole sign-off run on its layout (run R9, rebuilt
byte for byte by the committed flow) gives SIGNOFF PASS, last in the `make
signoff` run of commit c8dfd1b from a clean checkout
([runs/release.rst](runs/release.rst)).

The top level `madtom_pts` and its ECO revision are not signed off, and no
release is named. The layout of record is run TR38, the committed flow of
commit c8dfd1b: since commit 7947168 the flow ends its routing with useful
skew judged by sign-off's own extraction of the routed layout, since the
flow's earlier timing had read the arm's coupled M7 stretches 60% faster
than sign-off. That is why TR29's arm captures missed by 168 ps at sign-off
while the flow saw 9 ps ([runs/top_route_skew.rst](runs/top_route_skew.rst)).

The `make signoff` run of commit c8dfd1b from a clean checkout
([runs/release.rst](runs/release.rst)):

- slice: SIGNOFF PASS.
- top (TR38): every check that reported passes but slack, which is open:
  setup at SS misses by 50.8 ps on 32 of 12,516 endpoints (0.580 ns in all),
  the six grants behind the far slices' counts and `out_ready`, and the TM
  stage's slots behind 600 um of M7. Both are registers on port paths,
  which the port-skew check holds within 44.4 ps of the mean arrival, so
  useful skew moves them by one or two buffers only. Clocks (clock-pin slew,
  port skew), hold, electrical, LVS, equivalence, the bench and gate-level
  simulation pass. The run was stopped during its DRC and mutants; the DRC
  then ran on its own in the same clone and passes (917 of the die's 4,582
  windows, the command's sample; 86 minutes on ten processes).
- ECO revision (run TE7, TM pins on the west edge beside the elbow): its own
  checks pass (clock network unchanged, 1,070 cells disturbed of 1,500,
  proved equivalent); sign-off misses setup by 29.6 ps on 6 endpoints, the
  grants as in the base (the TM paths meet their 462 ps); every other check
  that reported passes. Stopped during its DRC and mutants.
- hand-off views of both revisions: built, and the SDC check fails its bad
  case as it should.
- the project's own checks: floorplan, scan shift through all 62 chains, SLVT
  share pass, each failing on its bad input; flat timing fails (func setup
  at SS -62.6 ps on 66 endpoints, the same two classes).

The make target then started the top's and the ECO's sign-off beside the
slice's, so their power and IR checks counted the slices at 0 mW; run again
in the same clone once the slice's sign-off had passed, IR is 1.90% on VDD
and 1.73% on VSS (limit 2.4%) at both revisions and the levels check passes.
Commit 6f62c00 makes the target wait for the slice. The release needs one
`make signoff` of such a commit with its DRC done, which takes over an hour
alone; it is the next step.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Input rate, workload | at least 99.9% | 100.000% | bench `workload`, 255acf1 |
| Output rate, workload | at least 99.9% | 99.975% | bench `workload`, 255acf1 |
| Latency without contention | at most 14 cycles | 12 cycles (14 behind two evicting sweep steps) | bench `latency`, 255acf1 |
| Input rate, records of a packet 12 and 10 cycles apart | at least 99.9% (outside the stated traffic) | 98.72%, open | `make bench-short-lags`, 4340feb |
| Slice setup at SS, 0.888 ns | slack at least 0 | +15.4 ps | slice sign-off, 2863a61; again in the `make signoff` run of c8dfd1b |
| Slice hold at FF | slack at least 0 | +9.5 ps | slice sign-off, 2863a61; again in the `make signoff` run of c8dfd1b |
| Top setup at SS, routed | slack at least 0 | -50.8 ps on 32 endpoints (0.580 ns in all): grants and TM stage slots, registers on port paths; open | TR38, `make signoff` of c8dfd1b |
| Top output budgets at SS | slack at least 0 | +40.4 ps (`scan_out[28]` in func) | TR38, sign-off of the same layout in this checkout |
| Top clocks | clock-pin slew at most 60 ps, port registers within 44.4 ps of the mean | latency 542 ps, skew 270 ps with the useful skew, port skew 29.3 ps, clock-pin slew 53.1 ps | TR38, sign-off of the same layout in this checkout |
| Top setup at TT and FF, hold at FF | slack at least 0 | +43.9 ps, +89.5 ps, +12.3 ps | TR38, sign-off of the same layout in this checkout |
| Flat timing across the hierarchy | slack at least 0 | func setup at SS -62.6 ps on 66 endpoints (TM slots and grants), open; func and shift hold at FF +10.2 ps | `make flat-timing`, TR38, `make signoff` of c8dfd1b |
| Slice cells | at most 44,000 | 23,529 placed | slice R9 |
| Top's own cells | at most 28,000 (synthesis, 1.5 times allowed) | 11,879 synthesized, 34,410 placed (about 3,900 of them hold buffers after the useful skew); 222,642 placed in all | TR38, sign-off of the same layout in this checkout |
| SLVT share | at most 25% a level | slice 5.94%, top 0% | `make vt-share`, `make signoff` of c8dfd1b |
| Slice outline and starting utilization | 1:1.3, 52%, die at most 14,184 um2 | 104.436 x 135.810 um, 52.0%, 14,183 um2 | slice P10, slice sign-off |
| Top die | L inside 579.744 x 780.300 um, at most 452,375 um2 | 452,374 um2 | TR38, `make signoff` of c8dfd1b |
| Channels between slices | at most 12 um | widest 11.88 um | `make top-check`, `make signoff` of c8dfd1b |
| Static IR drop, each slice at its own run's power | slice 0.6%, top 2.4% | slice 0.34%; top 1.90% (VDD) and 1.73% (VSS), ECO the same | slice sign-off; `--only power,ir,levels` after the slice in the clone of c8dfd1b |
| Scan chains shift | every chain | 62 chains at the top (24,093 bits), 7 in the slice | `make top-scan` and `make slice-scan`, `make signoff` of c8dfd1b |
| Slice DRC and LVS | clean | clean | slice sign-off |
| Top DRC and LVS | clean | clean: DRC on 917 of 4,582 windows (the command's sample), LVS with no untapped well | TR38: `make signoff` of c8dfd1b, its DRC run on its own in the same clone |
| ECO revision | 1,500 cells added or moved, clock tree frozen, equivalent | 407 added or moved (1,070 disturbed), clock network unchanged, equivalent; setup at SS -29.6 ps on 6 endpoints (grants), open | `make eco-check` and sign-off, TE7 in the `make signoff` of c8dfd1b |
| Mutants caught | 85% and 70% | top 100% and 100% (TR38 in this checkout); slice 86.7% and 95% (`make signoff` of c8dfd1b) | sign-off of both levels |
| Coverage of lines and branches | 90% | slice 100% and 100%; top 100% and 100% | sign-off of both levels |

Open work: the grants and the TM stage's slots. Both are registers on port
paths, so useful skew can move them only within the port-skew limit; the
grants' path from the far slices' counts and the TM run down the arm need
about 50 ps more by another means (a faster arbiter path, or the TM stage
nearer its pins, whose channel placement did not route). The ECO
revision's DRC has not been run, and release 1.0 waits for one `make
signoff` run of a commit with the slice-first ordering (6f62c00 on).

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
