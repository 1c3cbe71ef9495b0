Routing of the top level
========================

``make -f flow/top.mk top-route`` takes the clock tree step's database through
global routing with repair on its parasitics, detailed routing on M2 to M7
(M8 and M9 carry the grid alone), a repair on the extracted routes and the
fillers. ``top-final`` then writes the final report, the DEF, the netlist and
the GDS, with the slice's layout merged in (``build/top/final/``). Each run used
five threads on CPUs 4 to 8.

Detailed routing
----------------

The first detailed route of run TR1 came down to some 800 markers in six
passes and then stayed there: shorts on M7 between three pairs of spine nets,
each pair on one track over the whole height of slice 0 or 1::

  violation type: Short
      srcs: net:spine_net3274 net:spine_net1904
      bbox = (43.1360, 195.3170) - (43.1680, 195.3710) on Layer M7

In each pair one net runs up the arm and the other down, between repeaters that
stand in the same columns of two channels, so both wires want the same track.
Over a slice M7 is the only layer, so a wire cannot leave its track there, and
the router's passes, which mend a small window at a time, cannot move a wire of
135 um. Taking the do-not-touch mark off the spine nets for routing did not
change this (six pairs). The router's restarts and ``finish_route`` after eight
passes clear them (``flow/top/route_detail_done.tcl``): the route ends with no
marker. The router also reports 516 markers between the exporter's pins and the
notch, which it takes for an obstruction; sign-off's routing check does not
count them.

Sign-off on TR1
---------------

``signoff run signoff/madtom_pts.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,placement,routing --out
build/signoff_top_timing -j 4`` on TR1's DEF::

  PASS  placement    4 of 4 items passed
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 39 pins over; worst merge_mg_data_33_slice6/A 0.4084 ns (at most 0.32)
  FAIL  slack        32 of 39 items passed
        fail output_setup/func/SS: -0.13768 ns, u_hub.u_port_reset_sync.stage_second$_DFF_PN0_/QN to tm_ready
        fail setup/func/SS: -0.17913 ns, tm_valid to u_hub.u_intake.g_stream[1].u_head_gate.u_icg/ENA; 135 of 10940 endpoints miss
        fail setup/func/TT: -0.008907 ns, tm_data[31] to u_hub.u_intake.g_stream[1].head_record[31]$_DFF_P_/D
        fail hold/shift/SS: -0.18392 ns, u_hub.u_registers.u_snapshot.acknowledge$_DFF_P_/QN to ...u_acknowledge_sync.stage_first$_DFF_P_/D
  PASS  clocks       16 of 16 items passed
  FAIL  constrained  17 of 19 items passed
        fail endpoints/func: 56 endpoints are unconstrained: scan_out[10], scan_out[11], ...
  FAIL  exceptions   2 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed

What each failure is, and what followed:

- The slews are the merge outputs of the far slice of the horizontal arm (slice
  7), which drive 116 um of strip to the merge gate at slice 6's stop, and a
  few spine repeaters that slice 7 drives. The spine kept those nets from the
  placement repairs. ``flow/top/route_repair.tcl`` takes the mark off every net
  that a slice drives and repairs on the extracted routes (TR2).
- Setup: the TM intake and ``tm_ready`` (see the clock tree record). Hold in
  the shift mode is a crossing from ring_clk's tree (some 150 ps) to clk's (some
  600 ps) into a synchronizer's data input, which the shift does not capture.
  The shift constraints now leave hold between the two clocks unchecked, as the
  func ones do, with that reason.
- The unconstrained endpoints are the 56 scan outputs of the slices. The
  slice's timing views have no arc to ``scan_out`` (the views warn "pin
  scan_out[6] of pts_slice has no timing group"), so nothing at the top can
  time them. The slice's views must carry those arcs.
- The exceptions item read the shift constraints while they were being edited
  (the line numbers are those of the old file).

Sign-off on TR2 and TR3
-----------------------

TR2 routes again with ``flow/top/route_repair.tcl`` after the detailed route.
It buffered 53 nets whose edges came within 40 ps of the limit by the step's
own extraction. A timing repair on the extracted routes was tried there as
well: its three rounds were all undone for lack of gain (setup -165 ps before,
-160.8 to -181.2 ps after each) and took a quarter of an hour, so it is left
out. Sign-off on TR2::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst slow_edge_buffer16936/A 0.3633 ns (at most 0.32)
  FAIL  slack        35 of 39 items passed
        fail output_setup/func/SS: -0.18745 ns, u_hub.u_port_reset_sync.stage_second$_DFF_PN0_/QN to tm_ready
        fail setup/func/SS: -0.17789 ns, tm_valid to u_hub.u_intake.g_stream[1].u_head_gate.u_icg/ENA; 117 of 10940 endpoints miss
  FAIL  constrained  16 of 19 items passed
        fail port_hold: 10 ports are timed against a clock for setup, with hold cut: scan_in[12], scan_in[19], ...
  PASS  placement, clocks, sdc, routing, exceptions

Sign-off reads slower edges than the step's estimate, and one buffer put where
a 240 um leg turns left the stretch ahead of it at 0.36 ns. The ring_clk chains'
scan ports were timed on clk in the shift constraints, so the new hold cut
between the clocks also cut their hold; they are now timed on ring_clk, as in
the func constraints. TR3 buffers at 70 ps from the limit and in two passes,
the second halfway along a stretch that the first left slow.

TR3 passes placement, electrical, clocks, sdc, exceptions and routing. Its
remaining misses are all TM paths and the slices' unconstrained scan outputs
(``constrained``). The worst, at SS, by sign-off::

  clock_trunk_hub_root, leaf, u_hub.u_intake.g_stream[1].u_head_gate.u_icg/CLK   0.350 (edge 0.214 before the registers' mean)
  tm_valid (input external delay 0.356 from the mean, 0.564)                      0.920
  input510 and four spine repeaters (BUFx12f), 600 um                             0.215
  two buffers, INVx3, NAND2x1, OA332x2, AND2x6 (the intake's accept)              0.181
  u_head_gate.u_icg/ENA                                                          1.316 arrival, 1.139 required, -0.178 slack

The wire runs at some 360 ps/mm, close to the best of these layers. What cannot
fit is the accept decision behind the wire and the gate's early edge: the
enable of the intake's clock gates is formed from ``tm_valid`` in the same
cycle. This is for the RTL (an intake whose record registers are not gated by
a decision formed from the port) or the ECO, which brings the TM pins to the
elbow.

TR4 gave the merge count and credit nets (82 of them, from each slice pin
along its repeaters) twice the spacing on M4 to M7, since sign-off's
extraction read their M7 hops at 75 to 100 ps, against 45 to 60 ps estimated,
and plain OpenSTA on sign-off's parasitics had the arbiter's grants missing by
up to 103 ps. The detailed route did not close: 18,305 markers after four
passes and 22,473 after the finishing step, with the spaced nets on the full
columns over the slices. The rule was taken out again, and the flow now stops
where markers are left.

Results
-------

Sign-off figures at SS in the func mode; hold is the worst of all modes and
corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing ends
     - Hold WNS (ps)
     - Router markers
     - Slew violations
   * - TR1
     - first route
     - -179.1
     - -5,896
     - 135
     - -183.9 (shift)
     - 0
     - 39
   * - TR2
     - slow edges buffered on the routes, shift hold constraints
     - -187.4
     - -5,061
     - 117
     - +6.7
     - 0
     - 1
   * - TR3
     - buffering at 70 ps from the limit, in two passes; ring chains'
       scan ports on ring_clk in the shift constraints
     - -194.4
     - -4,994
     - 117
     - +6.7
     - 0
     - 0
   * - TR4
     - merge count and credit nets at twice the spacing
     - not timed
     - not timed
     - not timed
     - not timed
     - 22,473
     - not checked

TR3 is the layout in ``build/top/final/`` (27,167 cells, 4,557 um2, 1.147 m of
wire, 428,448 vias). It passes placement, electrical, clocks, sdc, exceptions
and routing. It fails slack (TM intake and ``tm_ready``, 117 ends; plain
OpenSTA on sign-off's parasitics also has grants 4 to 7 from slice 3's merge
count missing by 75 to 103 ps) and constrained (the 56 scan outputs of the
slices). Hold is met everywhere by 6.7 ps. Sign-off's clock figures: latency
525 ps at SS, skew 50 ps, port skew 25 ps, clock-pin slew 25.3 ps at TT.

TR5 takes the RTL in which the intake's clock gate enables no longer come from
the valid ports and ``tm_ready`` has a flag and reset synchronizer of its own
(synthesis TS4, 10,619 cells) through the same flow from the floorplan on. After
the tree step the worst slack is -46.4 ps (``tm_valid`` to an intake valid
register) with hold met by 10.0 ps, and on the global routes -74.8 ps
(``tm_ready``) with no overflow. Its detailed route ended with 8 markers that
the finishing step could not mend, in channel 0 near (42.9, 190.0) where the
spine enters the arm, so the flow stopped there and TR5 has no final files.
``build/top/final/`` still holds TR3, made from the earlier RTL.

Metal density fill was not run, for which the platform has no rules. The
top's fill is filler cells.

Runs TR6 to TR12
----------------

TR6 takes commit 4340feb (ready no longer formed from the valid ports,
``tm_ready``'s gate without the test bypass) and slice views written in the
layout mode, which keep the arcs to ``scan_out``. After the tree the worst
path is ``tm_valid`` to the intake's ``head_valid`` at -21 ps (placement
parasitics): the TM run ends at the hub's north-west corner, and the intake's
registers stood in the hub's middle, 180 um further on. Its detailed route
ended with 23,324 markers (41,891 after the first pass, against 2,297 in TR5)
and was dropped.

TR7 takes commit 92ffc59, in which the head and spare valid flags are ORs of
the stream valid bits, and seeds the TM stream's registers, valid bits, ready
flag and port reset synchronizer in a box at the hub's north-west corner. It
routes with no marker. Sign-off on it (timing groups, then a whole run that
was stopped in DRC after 96 of 917 windows in 23 minutes) showed these
classes:

- setup at SS -157 ps, ``g_slice[3].u_slice/mg_count[1]`` to the arbiter's
  grants: 336 ps of wire up the arm and 314 ps in six gate levels;
- the TM data registers, -139 ps at SS: each of the four 147 um M7 stretches
  of the arm reads 88 to 118 ps from sign-off's extraction (about 40 fF, most
  of it to the neighbouring spine wires), against about 61 ps estimated;
- 120 scan-enable pins of the TM intake at 355 ps slew (75 pins under one
  leaf buffer);
- a final netlist that sign-off's netlist reader refused (each merge OR gate
  and its output net had one name), which stopped rtl, structure, crossings,
  equiv, power, IR and gate-level simulation, and left 1,028 nets without
  parasitics;
- the own IR check at 3.55% on VDD, where the intake's clock buffers stood
  at the west edge, 16 um from the first VDD strap.

TR8 adds the arbiter of commit 866630a, leaves of at most 32 pins in the
scan-enable tree, VDD as the first M7 strap, and a rule that keeps one free
track beside each wire of the TM bus and the vertical arm's merge counts (806
nets). Global routing then repaired at -494 ps and the detailed route ended
with 32,440 markers: the rule takes nearly all of M7 over the arm. TR9 drops
the rule; its detailed route diverged (44,004 markers after the first pass,
13,805 M7 shorts between x = 100 and 125 um), since the shifted M7 pattern put
a VDD strap into the 6 um lane along the arm's east edge. TR10 restores the
M7 pattern and moves the TM box to x = 12 to 60 um, between the first straps.
It routes with no marker.

Sign-off on TR10 (everything but DRC) passed placement, grid, structure, rtl,
equiv, macros, corners, parasitics, clocks, constrained, exceptions, sdc,
routing, bench, coverage and mutants. It failed:

- crossings: the test-mode bypasses of the port synchronizers were
  glitch-covered OA222 gates, whose cover term keeps the raw reset in the
  fan-in (86 flops and clock-gate enables); the slice flow's rewrite to the
  equivalent OA22 now runs at the top as well, and the reset and snapshot
  crossings are listed;
- gatesim, and with it power and IR: the hub's six chains drove ``scan_out``
  straight from their last flops, and the bench checks that it stays low in
  the functional mode; each chain now ends in an AND with ``scan_en``;
- lvs: 2,448 n-wells without a tap, 306 in each slice, all inside the
  slices (see the pending list);
- levels (no slice run on the current RTL yet) and record (no row yet).

TR11 took the reset bypass rewrite and was stopped for the scan output fix.
TR12 takes both (commits 5b05c68 and 34f113a) and routes with no marker. Its
timing on sign-off's parasitics (``--only`` timing groups, commit d4b5f65):
crossings, electrical and parasitics pass; setup at SS misses by 77.7 ps on
the TM data, with 90 of 10,922 endpoints missing by 2.249 ns in all: 78 TM
intake registers, six arbiter grants (to -54 ps), three captures of the
merge bus (to -30 ps) and three steering inputs of slice 3 (to -24 ps).
Hold is met at every corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS (ps)
     - Failing ends
     - Router markers
   * - TR6
     - ready without the valid ports, ``tm_ready`` gate without bypass
     - -21 (placement estimate, after the tree)
     - not timed
     - 23,324
   * - TR7
     - valid flags from the stream bits, TM intake seeded at the corner
     - -157 (sign-off)
     - 110
     - 0
   * - TR8
     - arbiter, scan-enable leaves, VDD-first M7, spacing rule on 806 nets
     - -494 (global-route estimate)
     - not timed
     - 32,440
   * - TR9
     - TR8 without the spacing rule
     - not timed
     - not timed
     - about 66,000 when stopped
   * - TR10
     - original M7 pattern, TM box at x = 12 to 60 um
     - -127 (sign-off)
     - 146
     - 0
   * - TR11
     - reset bypass rewrite
     - stopped in detailed routing
     - not timed
     - not finished
   * - TR12
     - hub chains gated by ``scan_en``
     - -77.7 (sign-off)
     - 90
     - 0
   * - TR13
     - V6 arrays of the grid's M2 to M7 stacks at a 0.078 um pitch
     - -101.4 (sign-off)
     - 100
     - 0

What cannot close in this floorplan is the TM data: 600 um of M7 over the
vertical arm takes about 440 ps by sign-off's extraction, and 888 ps less the
356 ps budget, 27 ps of uncertainty, setup and 5% derates on some 550 ps of
clock latency leave less than that. A free track beside each TM wire takes
nearly all of M7 over the arm (TR8). The grants, the merge captures and the
steering of slice 3 cross the same arm and miss by up to 54 ps.
