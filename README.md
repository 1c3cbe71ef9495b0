# Madtom-PTS

Madtom-PTS is the packet trace stitcher of one packet pipe. It joins the
ingress, traffic-manager and egress telemetry records of each packet, keyed by
the 32-bit packet ID, into one 256-bit stitched record for the flow-telemetry
exporter. The block is a hierarchical ASAP7 design at 1.125 GHz: the top level
`madtom_pts` holds the hub (intake, CRC-32C hash, steering and output merge)
and eight hardened `pts_slice` partitions, each with a two-way, 256-set join
table in five SRAM macros.

![routed top level, run TR67](doc/images/madtom_pts_routed.png)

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

Release 1.0 is commit dd1829c. Its `make signoff` from a clean clone
([runs/release.rst](runs/release.rst)) built every level and both
revisions, and gave SIGNOFF PASS for `pts_slice`, `madtom_pts` and the ECO
revision `madtom_pts_eco` under the limits of that time; the project's own
checks pass and each fails its bad input. It stays buildable from its
commit. Commit e1c430f, the earlier candidate, left the ECO revision's DRC
unjudged.

The flow after dd1829c recovers hold-buffer area and power for the goals
that the locked limits now add (slice at most 3,600 um2 and 25.8 mW, the
top's own cells at most 4,950 um2, the block at most 237.0 mW), which 1.0
misses at both levels. It orders the scan chains by clock arrival once the
tree is built, pads hold with the kit's hold cells, repairs the slice's hold
to a margin measured against sign-off's extraction, clocks the slice's SRAMs
one tree level earlier and gives its merge gate the faster threshold; at the
top it ends its routing with useful skew, slow edges routed again with twice
the spacing, threshold swaps and a last repair of the port paths from
`out_ready`, and the ECO revision's repair mends the exporter's paths and the
paths into the slices on the routed layout
([runs/hold_recovery.rst](runs/hold_recovery.rst)). `make signoff` of commit
8737694 from a clean clone ([runs/release.rst](runs/release.rst)) built
`pts_slice` (with R28's figures), `madtom_pts` (TR67, its final DEF byte for
byte) and `madtom_pts_eco` (TE19, likewise), and gave SIGNOFF PASS for all
three (29, 30 and 31 checks, the area and power goals among them), with the
project's own checks passing and each failing its bad input, in 109 minutes.
The integration notes still describe release 1.0's layouts (TR44, TE14); the
hand-off views that `make handoff` builds at this commit are TR67's and
TE19's.

| Hold-buffer recovery | 1.0 (R9, TR44, TE14) | Now | Run |
|---|---|---|---|
| Slice hold buffers | 4,865 (388.0 um2) | 1,235 (96.4 um2) | R28 |
| Slice cell area | 3,850.5 um2 | 3,560.6 um2 | R28 |
| Slice power | 26.27 mW | 25.795 mW | sign-off of R28 |
| Slice setup and hold | +15.4 and +9.5 ps | +9.0 and +7.7 ps | sign-off of R28 |
| Slice scan-input hold buffers | 1,922 | 161 | R9, R28 |
| Top hold buffers | 10,318 (878.2 um2) | 2,518 (169.0 um2) | TR61 |
| Top's own cell area | 5,506.1 um2 | 4,852.0 um2 | sign-off of TR67, `make signoff` of 8737694 |
| Top setup and hold | +9.2 and +12.3 ps | +3.0 and +12.6 ps (TR65 and TR67; -8.9 to -64.2 ps on TR47 to TR61) | sign-off of TR67, `make signoff` of 8737694 |
| Flat timing, setup and hold | +1.7 and +10.2 ps | +5.6 and +8.5 ps | `make flat-timing` on TR67, `make signoff` of 8737694 |
| Block power | 241.8 mW | 235.86 mW | sign-off of TR67 |
| ECO revision setup and hold | +16.1 and +7.5 ps | +3.4 and +8.4 ps | sign-off of TE19 |
| Top scan-input hold buffers | 6,533 | 216 | TR44, TR61 |

In release 1.0 `pts_slice` is signed off on run R9, which the flow of
commit dd1829c rebuilds byte for byte, and its whole sign-off gave SIGNOFF
PASS.

In release 1.0 the top level `madtom_pts` is signed off on its layout of
record, run TR44 (the flow of commits 07c5939 to dd1829c). Two changes closed it
([runs/top_route_skew.rst](runs/top_route_skew.rst)): since commit 7947168
the flow ends its routing with useful skew judged by sign-off's own
extraction of the routed layout, and since commit 6814329 the grants and
the TM stage's slots, registers on port paths behind the far slices' counts
and the TM pins' 600 um run, are clocked later for pin timing and listed as
such in the sign-off configurations, so that the port-skew check leaves
them out. Flat timing across the hierarchy passes too (commit 07c5939).

In release 1.0 the ECO revision (TM pins on the west edge beside the elbow,
run TE14) is signed off and keeps its own checks (clock network unchanged, cells within
1,500, proved equivalent). `out_ready`'s path to the output head's clock
gate, which the ECO's 400 ps budget had left 7.1 ps short, meets once the
ECO places that path's cells again between their neighbours (commit
dc9a80a), and a last round of moves on the routed layout mends `out_valid`,
which that placement had slowed to -34.7 ps under the hand-off constraints
(commit 172b7cc, [runs/eco.rst](runs/eco.rst)).

The table gives release 1.0's figures and, where the new flow differs or a
goal is new, the figures of `make signoff` of commit 8737694 (TR67, TE19).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Input rate, workload | at least 99.9% | 100.000% | bench `workload`, 255acf1 |
| Output rate, workload | at least 99.9% | 99.975% | bench `workload`, 255acf1 |
| Latency without contention | at most 14 cycles | 12 cycles (14 behind two evicting sweep steps) | bench `latency`, 255acf1 |
| Input rate, workload lags with one copy a packet, 8 runs of 150,000 cycles | at least 99.9% | 99.989% mean, 99.979% worst (output 99.975% worst) | `make bench-short-lags`, 551aa93 |
| Input rate, a packet's TM record 100 cycles after its ingress record and its egress record 100 after the TM record, 8 runs of 150,000 cycles | at least 99.9% | 99.799% mean, 99.713% worst (output the same within 0.01%), missed, open | `make bench-short-lags`, 551aa93 |
| Input rate, a packet's TM record 12 cycles after its ingress record and its egress record 10 after the TM record, 16 runs of 150,000 cycles | at least 99.9% | 98.664% mean, 98.440% worst (output the same within 0.01%), missed, open | `make bench-short-lags`, 551aa93 |
| Slice setup at SS, 0.888 ns | slack at least 0 | +15.4 ps | slice sign-off, 2863a61; `make signoff` of dd1829c |
| Slice hold at FF | slack at least 0 | +9.5 ps | slice sign-off, 2863a61; `make signoff` of dd1829c |
| Top setup at SS, TT, FF, routed | slack at least 0 | 1.0: +9.2 ps, +91.4 ps, +134.3 ps; new flow: +3.0 ps at SS, +106.4 ps at TT (TR67) | TR44, 07c5939; `make signoff` of dd1829c and of 8737694 |
| Top hold | slack at least 0 | 1.0: +12.3 ps; new flow: +12.6 ps (TR67) | `make signoff` of dd1829c and of 8737694 |
| Top clocks | clock-pin slew at most 60 ps, port registers within 44.4 ps of the mean but those listed | 1.0: latency 545 ps, skew 255 ps with the useful skew, port skew 41.6 ps (274 registers listed as clocked apart), clock-pin slew 49.7 ps; new flow: latency 521 ps, skew 213 ps, port skew 31.7 ps, clock-pin slew 49.5 ps (TR67) | TR44, 07c5939; `make signoff` of 8737694 |
| Flat timing across the hierarchy | slack at least 0 | 1.0: func setup at SS +1.7 ps, hold at FF +10.2 ps; new flow: +5.6 ps and +8.5 ps (TR67) | `make flat-timing`, TR44, 07c5939; `make signoff` of 8737694 |
| Slice cells | at most 33,000 synthesized logic cells, buffers and ties aside (1.5 times the planned 22,000) | 15,885 (15,894 with buffers and ties); 23,529 placed in R9 | sign-off `--only size`, a36d115; `make signoff` of 8737694 |
| Top's own cells | at most 21,000 synthesized logic cells, buffers and ties aside (1.5 times the planned 14,000) | 11,867 (11,875 with buffers and ties); 1.0: 11,879 synthesized, 34,771 placed (10,318 of them hold buffers), 223,003 placed in all (TR44) | sign-off `--only size`, a36d115; `make signoff` of 8737694 |
| ECO revision's own cells | at most 21,000 logic cells, buffers and ties aside, in the base's routed netlist that the ECO starts from | 12,903 (26,961 with buffers and ties) | sign-off of TE19, `make signoff` of 8737694 |
| SLVT share | at most 25% a level | 1.0: slice 5.94%, top 0%; new flow: slice 5.83%, top 0% | `make vt-share`, `make signoff` of dd1829c and of 8737694 |
| Slice outline and starting utilization | 1:1.3, 52%, die at most 14,184 um2 | 104.436 x 135.810 um, 52.0%, 14,183 um2 | slice P10, slice sign-off |
| Top die | L inside 579.744 x 780.300 um, at most 452,375 um2 | 452,374 um2 | TR44 |
| Channels between slices | at most 12 um | widest 11.88 um | `make top-check`, `make signoff` of dd1829c |
| Slice cell area (1.1 goal) | at most 3,600 um2 | 1.0: 3,850.5 um2, missed; 3,560.6 um2 (R28), met | `make signoff` of dd1829c; `make signoff` of 8737694 |
| Slice power (1.1 goal) | at most 25.8 mW | 1.0: 26.27 mW, missed; 25.795 mW (R28), met | `make signoff` of 8737694 |
| Top's own cell area (1.1 goal) | at most 4,950 um2 | 1.0: 5,506.1 um2, missed; 4,852.0 um2 (TR67), met | TR44; `make signoff` of 8737694 |
| Block power (1.1 goal) | at most 237.0 mW | 1.0: 241.8 mW, missed; 235.86 mW (TR67), met | `make signoff` of dd1829c; `make signoff` of 8737694 |
| Static IR drop, each slice at its own run's power | slice 0.6%, top 2.4% | slice 0.34%; top 1.90% (VDD) and 1.73% (VSS), ECO the same; new flow: top 1.87% and 1.70% (TR67) | slice sign-off; `make signoff` of dd1829c and of 8737694 |
| Scan chains shift | every chain | 62 chains at the top (24,093 bits), 7 in the slice | `make top-scan` and `make slice-scan`, `make signoff` of dd1829c |
| Slice DRC and LVS | clean | clean | slice sign-off, `make signoff` of dd1829c |
| Top DRC and LVS | clean | clean: DRC on 917 of 4,582 windows (the command's sample), LVS with no untapped well | `make signoff` of dd1829c |
| ECO revision | 1,500 cells added or moved, clock tree frozen, equivalent | 580 added or moved (1,244 disturbed), clock network unchanged, equivalent; SIGNOFF PASS: setup +16.1 ps at SS, hold +7.5 ps, IR 1.90% and 1.73%, DRC and LVS clean | `make eco-check` and sign-off, TE14, 172b7cc; `make signoff` of dd1829c |
| ECO revision, new flow | the same | TE19: 1,286 disturbed of 1,500, clock network unchanged, equivalent; SIGNOFF PASS: setup +3.4 ps at SS, hold +8.4 ps, IR 1.87% and 1.70%, DRC and LVS clean | `make eco-check` and sign-off, `make signoff` of 8737694 |
| Mutants caught | 85% and 70% | top 100% and 100%; slice 86.7% and 95% | sign-off of both levels, `make signoff` of dd1829c |
| Coverage of lines and branches | 90% | slice 100% and 100%; top 100% and 100% | sign-off of both levels |

Open: the input and output rates miss the 99.9% target when a packet's
records follow each other within a few hundred cycles (the rows above, lags
of 100 and 100 and of 12 and 10 cycles; at 300 and 200 they meet it), on the
pending list with these figures. The new flow's layouts are not yet named a
release: the integration notes describe release 1.0's layouts and hand-off
figures. The slice's power meets its goal by 5 uW only (R28), and the top's
setup at SS (+3.0 ps) is 6.2 ps below 1.0's.
The hand-off constraints now count each port budget from sign-off's reference
register, and under OpenROAD every port of both revisions meets in both modes
at every corner (TR44, TE14); the layout tool still reads four of the base's
and one of the ECO's ``scan_out`` bits short in the func mode at SS, where
they carry no data ([doc/integration.rst](doc/integration.rst), Constraints).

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
beside the top's layout; once the top is routed, its own checks, the ECO
revision, the ECO's checks and the hand-off views run side by side, and the
sign-off command runs on the top once the slice's has ended, then on the ECO
revision, each alone on `SIGNOFF_JOBS` processes (12 unless set). Each part
logs to `build/logs/signoff/`, runs even if another fails, and the target
fails if any does. The command's DRC of the top alone took 75 minutes on 12
processes (release run); two sign-offs side by side beside the mutants went
at about a quarter of that pace each, which is why they follow each other.

Make `build/` a link to a folder with room (for example under `/var/cache`)
before the first run.
