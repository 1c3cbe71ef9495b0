Signed-off build of the new flow: make signoff of commit 8737694
================================================================

``make signoff`` (12 processes for each sign-off run) ran once in a fresh
clone of commit 8737694 with an empty build folder (``build`` a link to a
folder of its own, the locked limits beside the clone for the lock check),
started at 22:30:41 UTC on 2026-12-27. The clone's top-level final DEF is
byte for byte TR67's and its ECO revision's final DEF TE19's
(``cmp`` against the development runs' files).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - slice layout, floorplan check, scan shift and its bad case
     - pass (22:30:41 to 22:33:01)
   * - slice sign-off
     - SIGNOFF PASS (29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults), 22:33:01 to 23:01:28: cell area 3,560.6
       um2, power 25.795 mW, setup +9.0 ps at SS, hold +7.7 ps
   * - top layout (TR67), views, floorplan check
     - pass (22:33:01 to 22:58:04)
   * - top's own checks
     - pass (22:58:04 to 23:27:29): the floorplan check and its two bad
       cases; scan shift through all 62 chains (24,093 bits) and its broken
       chains 2 and 44; SLVT share (slice 5.83%, top 0%) and its three bad
       cases; flat timing (func setup +5.57 ps at SS, hold +8.52 ps at FF,
       shift hold +8.52 ps) and its bad cases
   * - ECO layout (TE19), its own checks and their bad cases
     - pass (22:58:04 to 23:03:27): clock network unchanged; 1,286 cells
       disturbed of 1,500; equivalent to the frozen netlist; each check fails
       on its damaged copy
   * - hand-off views of both revisions and the SDC check's bad case
     - pass (23:03:10 to 23:05:17)
   * - top sign-off
     - SIGNOFF PASS (30 checks passed; not applicable: frozen, antenna,
       rebuilt, faults), 23:01:44 to 23:42:37
   * - ECO sign-off
     - SIGNOFF PASS (31 checks passed; not applicable: antenna, rebuilt,
       faults), 23:42:37 to 00:20:00

The top's sign-off in the run (``build/logs/signoff/top.log``):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  drc          3 of 3 items passed, 2448 s
           note: the deck ran on 917 of the die's 4582 windows; --seed draws others
           note: 356345 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS madtom_pts: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures (``report.json``): setup +3.0 ps at SS (g_slice[3]'s mg_count to
grant 7) and +106.4 ps at TT, hold +12.6 ps, clock latency 521.2 ps, skew
213.0 ps, port skew 31.7 ps, clock-pin slew 49.5 ps, own cells 4,852.0 um2
(goal 4,950), power 235.86 mW for the block with each slice at 25.79 mW
(goal 237.0), IR 1.87% on VDD and 1.70% on VSS, mutants 100% and 100%,
11,875 synthesized cells (11,867 logic cells against 21,000).

The ECO revision's sign-off in the run (``build/logs/signoff/eco.log``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 624 s
   PASS  ir           2 of 2 items passed, 654 s
   PASS  drc          3 of 3 items passed, 2237 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS madtom_pts_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup +3.4 ps at SS (grant 3 to g_slice[3]'s mg_grant), +150.7
ps at TT and +202.0 ps at FF, hold +8.4 ps (+9.0 ps at SS, tm_data[110] to
slot 0), clock latency 521.5 ps, skew 212.4 ps, port skew 31.9 ps, clock-pin
slew 49.9 ps, own cells 4,770.3 um2, power 233.62 mW, IR 1.87% and 1.70%,
mutants 100% and 100%, 12,903 logic cells in the starting netlist; frozen:
cells_added 604, cells_removed 672, cells_resized 10, cells_moved 5.

The whole target took 109 minutes and every part passed:

.. code-block:: text

   signoff: slice-layout pass
   signoff: slice pass
   signoff: top-layout pass
   signoff: top-checks pass
   signoff: top pass
   signoff: eco-layout pass
   signoff: eco-checks pass
   signoff: eco pass
   signoff: handoff pass
   SIGNOFF PASS pts_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS madtom_pts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS madtom_pts_eco: 31 passed; not applicable: antenna, rebuilt, faults


Release 1.0: make signoff of commit dd1829c
===========================================

``make signoff`` (its default of 12 processes for each sign-off run) ran
once in a fresh clone of commit dd1829c with an empty build folder
(``build`` a link to a folder of its own), started at 19:19:19 UTC. Since
commit fb1ee11 the target runs the top's sign-off once the slice's has
ended and the ECO revision's after the top's, each DRC alone. The clone's
slice DEF, the top's final DEF (run TR44) and the ECO revision's final DEF
(run TE14) are byte for byte the files of the development runs that the run
records name. Later commits change documents only.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - slice layout, floorplan check, scan shift and its bad case
     - pass (19:19:19 to 19:23:40)
   * - slice sign-off
     - SIGNOFF PASS (29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults), 19:23:40 to 20:10:54
   * - top layout, views, floorplan check
     - pass (19:23:40 to 19:58:35)
   * - top's own checks (floorplan bad cases, scan shift of 62 chains and
       its bad case, SLVT share and its bad cases, flat timing and its bad
       cases)
     - pass (19:58:35 to 20:44:35): the floorplan check fails its two bad
       cases; scan shift passes through all 62 chains and fails its broken
       chain; SLVT share 5.94% in the slice and 0% at the top, failing its
       three bad cases; flat timing passes (func setup +1.71 ps at SS, hold
       +10.21 ps at FF in the slices and +12.33 ps at the top) and fails its
       bad cases
   * - ECO layout (TE14), its own checks and their bad cases
     - pass (19:58:35 to 20:07:35): clock network unchanged; 580 cells
       added or moved, 1,244 disturbed of 1,500; equivalent to the frozen
       netlist; each check fails on its damaged copy (clock gate moved,
       2,744 cells disturbed, not equivalent)
   * - hand-off views of both revisions and the SDC check's bad case
     - pass (20:07:10 to 20:10:28)
   * - top sign-off
     - SIGNOFF PASS, 30 checks passed (not applicable: frozen, antenna,
       rebuilt, faults), 20:10:55 to 21:25:42
   * - ECO sign-off
     - SIGNOFF PASS, 31 checks passed (not applicable: antenna, rebuilt,
       faults), 21:25:42 to 22:42

The top's sign-off in the run (``build/logs/signoff/top.log``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  ir           2 of 2 items passed, 935 s
   PASS  lvs          7 of 7 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 4479 s
           note: the deck ran on 917 of the die's 4582 windows; --seed draws others
           note: 359954 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS madtom_pts: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures (``report.json``) are those of the earlier candidate's run on the
same layout: setup +9.2 ps at SS, +91.4 ps at TT and +134.3 ps at FF, hold
+12.3 ps at FF, clock latency 544.9 ps, skew 254.8 ps, port skew 41.6 ps,
clock-pin slew 49.7 ps, power 241.8 mW, IR 1.90%, mutants 100% and 100%. The
slice's run: setup +15.4 ps, hold +9.5 ps, IR 0.34%, mutants 86.7% and 95%,
power 26.3 mW.

The ECO revision's sign-off in the run (``build/logs/signoff/eco.log``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  frozen       6 of 6 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  lvs          7 of 7 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 4580 s
           note: the deck ran on 917 of the die's 4582 windows; --seed draws others
           note: 360771 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS madtom_pts_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup +16.1 ps at SS and hold +7.5 ps at FF, clock latency
545.1 ps, skew 254.8 ps, port skew 41.7 ps, clock-pin slew 50.2 ps, power
239.5 mW, IR 1.90% on VDD and 1.73% on VSS, mutants 100% and 100%;
frozen: cells_added 575, cells_removed 662, cells_resized 6, cells_moved 5.
The record check compared the ECO's figures with TE13's record in
``runs/signoff.csv`` (setup +14.8 ps), which it accepts within its bounds;
the record was not renewed for TE14.

The whole target took 203 minutes and ended with exit status 0:

.. code-block:: text

   signoff: slice-layout pass
   signoff: slice pass
   signoff: top-layout pass
   signoff: top-checks pass
   signoff: top pass
   signoff: eco-layout pass
   signoff: eco-checks pass
   signoff: eco pass
   signoff: handoff pass
   SIGNOFF PASS pts_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS madtom_pts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS madtom_pts_eco: 31 passed; not applicable: antenna, rebuilt, faults

Earlier release candidate: make signoff of commit e1c430f
---------------------------------------------------------

``make signoff SIGNOFF_JOBS=6`` ran once in a fresh clone of commit e1c430f
with an empty build folder (``build`` a link to a folder of its own),
started at 15:41:54 UTC. The clone's slice DEF, the top's final DEF (run
TR44) and the ECO revision's final DEF (run TE13) are byte for byte the
files of the development runs that the run records name.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - slice layout, floorplan check, scan shift and its bad case
     - pass (15:41:54 to 15:45:42)
   * - slice sign-off
     - SIGNOFF PASS (29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults), 16:29:34
   * - top layout, views, floorplan check
     - pass (15:45:42 to 16:15:14)
   * - top's own checks (floorplan bad cases, scan shift of 62 chains and
       its bad case, SLVT share and its bad cases, flat timing and its bad
       cases)
     - pass: the floorplan check and its two bad cases, scan shift through
       all 62 chains and its broken chain, SLVT share (slice 5.94%, top 0%)
       and its three bad cases, flat timing (func setup +1.7 ps at SS, hold
       +10.2 ps at FF) and its bad cases
   * - ECO layout (TE13), its own checks and their bad cases
     - pass (16:15:14 to 16:23:10): clock network unchanged; 579 cells
       added or moved, 1,243 disturbed of 1,500; equivalent to the frozen
       netlist; each check fails on its damaged copy
   * - hand-off views of both revisions and the SDC check's bad case
     - pass (16:22:45 to 16:26:23)
   * - top sign-off, in the make target
     - 27 checks passed before it was stopped at 16:58:47 during its DRC
       and mutants: lock, size, structure, placement, design, crossings,
       equiv, grid, parasitics, electrical, slack, corners, macros, rtl,
       coverage, bench, clocks, constrained, exceptions, sdc, power,
       routing, gatesim, lvs, ir (rebuilt, frozen and antenna not
       applicable)
   * - ECO sign-off, in the make target
     - 28 checks passed before it was stopped at 16:58:47 during its DRC
       and mutants: lock, size, structure, design, placement, equiv,
       frozen, parasitics, electrical, slack, corners, crossings, grid,
       macros, rtl, power, bench, clocks, exceptions, constrained, sdc,
       coverage, gatesim, routing, ir, lvs (rebuilt and antenna not
       applicable); IR 1.90% on VDD and 1.73% on VSS. Its DRC, mutants,
       levels, goals, faults and record were not judged
   * - top sign-off, whole, again in the same clone
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and faults
       not applicable), 18:05, 63 minutes

Why the sign-off runs were stopped: at 16:58 the two DRCs, side by side on
six processes each beside the mutants, had done 40 and 33 of their 917
windows in about twelve minutes, which put them past 21:00. The top's
whole sign-off then ran again alone in the same clone, ``signoff run
signoff/madtom_pts.toml -j 13 --out build/signoff/madtom_pts`` (the make
target's command with more processes), started at 16:58:56.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 506 s
   PASS  ir           2 of 2 items passed, 944 s
   PASS  lvs          7 of 7 items passed, 1051 s
   PASS  mutants      2 of 2 items passed, 652 s
   PASS  drc          3 of 3 items passed, 3757 s
           note: the deck ran on 917 of the die's 4582 windows; --seed draws others
           note: 359954 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS madtom_pts: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of that run (``report.json``): setup +9.2 ps and hold +12.3 ps,
clock latency 544.9 ps, skew 254.8 ps, port skew 41.6 ps, clock-pin slew
49.7 ps, power 241.8 mW with each slice at its own run's power, IR 1.90%,
mutants 100% and 100%, no DRC violation. The slice's run: setup +15.4 ps,
hold +9.5 ps, IR 0.34%, mutants 86.7% and 95%, no DRC violation.

The ECO revision's sign-off (TE13) then ran alone in the same clone,
``signoff run signoff/madtom_pts_eco.toml -j 13 --out
build/signoff/madtom_pts_eco``, from 18:28. Its checks passed up to its
DRC: lock, size, structure, placement, crossings, equiv, design, bench,
parasitics, electrical, slack, coverage, corners, frozen, grid, macros, rtl,
gatesim, clocks, constrained, exceptions, power, sdc, mutants, routing, ir
and lvs. It was stopped at 19:09 with 193 of the DRC's 917 windows done,
since the hand-off comparison had by then shown TE13's ``out_valid`` 34.7
ps short under the hand-off constraints, and TE14 took its place (run
record *I/O ECO revision*). TE13's DRC, levels, goals and record were not
judged.

Earlier release candidate: make signoff of commit c8dfd1b
---------------------------------------------------------

``make signoff`` ran once in a fresh clone of commit c8dfd1b with an empty
build folder (``build`` a link to a folder of its own), started at 08:54 UTC
with the flows on CPUs 0 to 5 and the sign-off runs unpinned. The flow of
that commit is TR38's (run record *Useful skew on the routed layout*): the
top's final DEF of the clone is byte for byte TR38's.

What the run gave
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - slice layout, floorplan check, scan shift and its bad case
     - pass (08:54 to 08:59)
   * - slice sign-off
     - SIGNOFF PASS (29 checks passed; DRC, LVS, mutants, gatesim, record
       among them), 10:00
   * - top layout, views, floorplan check
     - pass (08:59 to 09:36)
   * - top's own checks (floorplan bad cases, scan shift of 62 chains and
       its bad case, SLVT share, flat timing)
     - see below
   * - top sign-off
     - every check that reported before it was stopped passes but slack,
       which is open on the pending list: lock, size, structure, design,
       placement, crossings, equiv, parasitics, electrical, corners, grid,
       macros, rtl, coverage, exceptions, clocks, constrained, sdc, bench,
       lvs, ir, routing, gatesim. It was stopped at 10:10 during its DRC
       and mutants (below).
   * - ECO layout, its own checks and bad cases
     - pass (09:36 to 09:50)
   * - hand-off views of both revisions and the SDC check's bad case
     - pass (09:50 to 09:57)
   * - ECO sign-off
     - see below

Slack at SS, the open item of both revisions:

.. code-block:: text

   top: fail setup/func/SS: -0.050807 ns (at least 0), g_slice[3].u_slice/mg_count[1]
        to u_hub.u_arbiter.grant[6]$_DFF_P_/D; 32 of 12516 endpoints miss, by 0.5796 ns in all
   ECO: fail setup/func/SS: -0.029629 ns (at least 0), g_slice[3].u_slice/mg_count[1]
        to u_hub.u_arbiter.grant[6]$_DFF_P_/D; 6 of 12516 endpoints miss, by 0.0939 ns in all

The top's own checks in the run: the floorplan check passes and fails its two
bad cases (chain clocks swapped, a TM stage cell moved out of its box); the
scan shift passes through all 62 chains (24,093 bits) and fails its broken
chain; the SLVT share is 5.94% in the slice and 0% at the top, and the check
fails its three bad cases; flat timing fails as before:

.. code-block:: text

   timing: func slow setup WNS -62.60 ps, TNS -1314.58 ps, 66 endpoints,
           worst tm_data[18] -> u_hub.u_tm_stage.g_slot[1].slot_record[18]$_DFF_P_
   worst hold, func fast: slices 10.21 ps at g_slice[6].u_slice/u_counters...;
           top 12.33 ps at u_hub.u_intake.g_stream[1].head_record[75]$_DFF_P_/SI
   FLAT TIMING FAIL

The ECO revision (TE7) in the run: the script's own report on sign-off's
extraction has the TM inputs at +83.4 ps, ``tm_ready`` at +238.1 ps, the
exporter's outputs at +13.0 ps and ``out_ready`` at -21.0 ps (sign-off meets
it); the clock network is unchanged, 407 cells are added or moved and 1,070
disturbed (398 logic cells added, 652 removed, 20 resized and 9 moved), and
the equivalence checker proves it equal to the frozen netlist. Each of the
three checks fails on its damaged copy. Its sign-off passed every check that
reported but slack (lock, size, structure, design, placement, equiv,
crossings, frozen, coverage, parasitics, electrical, corners, bench, power,
grid, rtl, macros, clocks, constrained, exceptions, sdc, routing, lvs,
gatesim, ir) before it was stopped at 10:22 during its DRC and mutants.

An ordering fault in the make target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target started the top's and the ECO's sign-off as soon as their layouts
were done, beside the slice's sign-off, which then still ran its mutants.
Their power checks therefore found no report of the slice and counted each
slice at 0 mW, so that their power and IR figures leave the slices out, and
their levels check would have found no judged slice GDS. Commit 6f62c00 makes
both wait for the slice's sign-off. In the same clone, once the slice's sign-off had passed,
``signoff run ... --only power,ir,levels`` ran again for both revisions
(``build/signoff/madtom_pts_after_slice`` and ``..._eco_after_slice``);
their figures are below.

DRC
~~~

The top's DRC under the release run read about 21 MB of window GDS a minute
on five processes beside the other runs, which put the 917 windows (4.9 GB)
at four hours. The top's sign-off was stopped at 10:10 and its DRC started
alone, ``signoff run signoff/madtom_pts.toml --only drc -j 10``
(``build/signoff/madtom_pts_drc``), which took 86 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5179 s
           note: the deck ran on 917 of the die's 4582 windows; --seed draws others
           note: 360129 markers lie in 17 rules that stock blocks break too, and are not judged

The ECO revision's sign-off was stopped at 10:22 during its DRC, and a DRC
of its own was started and stopped again to leave the processors to the
top's; the ECO's DRC has not been judged. Its layout differs from TR38's in
the TM pins, their port buffers and wires, and 1,070 cells.


The record of figures
~~~~~~~~~~~~~~~~~~~~~

At c8dfd1b ``runs/signoff.csv`` still held the top's figures of TR13, so a
whole top run there would fail its record check. It was renewed on TR38's
layout in this checkout (``signoff run ... --only bench,size,placement,
routing,slack,sdc,constrained,exceptions,power,goals,levels --record``, then
``--only power,levels --record`` once the slice's GDS judged by the clean
run's slice sign-off was in place, for the slices' power: 241.6 mW), and
rows for the ECO revision were added the same way on TE7's layout, whose DEF
is byte for byte the clean run's.
