I/O ECO revision
================

The traffic manager's revised floorplan puts its record bus on the west edge
of the vertical arm beside the elbow, and takes more of the cycle: the TM
budget goes from 356 to 462 ps and the exporter's from 311 to 400 ps. The
ECO revision is made by a script on the routed top database of the base
(``make eco``, after the base's ``make top-final``). The base's RTL, scripts
and constraints are not changed, and the ECO changes no RTL and no test, so
it has no patch to apply. Run TE1 is the ECO on TR13 (commit 7180146), made
while the base with the TM register stage was being built, and TE2 the ECO on
that base, TR29.
Every run used three threads on CPUs 4 to 6.

What the ECO does
-----------------

The script traces each TM port through buffers and inverters to its first
cells, so it needs no cell names. On TR13 the inputs reach 258 first cells,
one pin each: 128 spare record registers and 130 gates in front of the head
record registers and the valid flags. ``tm_ready`` comes from a NOR2 of the ready
flag and the port reset, through six buffers.

.. list-table:: Changes of TE1
   :header-rows: 1

   * - Change
     - Cells
     - Where
   * - TM pins moved
     - 130 pins
     - from the north edge to the west edge between y = 188 and 330 um, M4
       and M6 in turn on their tracks, 1.09 um apart
   * - old run removed
     - 655 repeaters
     - each input's port buffer with the four or five spine repeaters of its
       600 um run, and the six buffers before ``tm_ready``
   * - port buffers added
     - 130 (BUFx12f)
     - 124 amid the first cells in the hub, 5 by their pins in channel 1,
       and ``tm_ready``'s beside its driver
   * - hold delay cells added
     - 237 (HB1 to HB4)
     - beside 225 first-cell pins, one or two a pin
   * - exporter cells resized
     - 32
     - output buffers, inverters and slew buffers between the output
       registers and ``out_data``; 14 moved by up to 3.8 um to fit

Only the new and resized cells are legalized, with every other cell locked,
and only their nets and the port nets are routed anew. The router ended each
of its three rounds with no marker.

Three findings shaped the script. With the port buffers by the pins, 61 of
them stood within 22 um of the west end of channel 1, and sign-off's IR check read 6.62%
of VDD drop at ``tm_data_107_port_buffer`` (1.458, 332.91 um). Beside the
first cells, the pin wires are driven from outside and the drop came down to
the base's level. The wires of five pins in the middle of the range detour
round slice 0, and sign-off read edges of up to 0.401 ns at their buffers
(limit 0.32), so a buffer whose edge the layout tool's extraction reads over
250 ps moves to the placeable spot nearest its pin. Last, the old run's
delay had covered hold at the first cells, which are clocked some 46 ps after
the mean at the fast corner. Without it, 197 of the 258 pins missed hold by up
to 70 ps by the layout tool's reading, and the delay cells mend them within
each pin's setup slack (at least 100 ps left at SS by the same reading).

The layout tool's extraction and sign-off's differ on these paths. On TR13
with the new budgets, the tool read the TM inputs at -90.5 ps where sign-off
read -207.4 ps, and the exporter outputs at -16.8 ps where sign-off read
+23.4 ps. The script sizes the exporter paths to a 15 ps margin by the tool's
reading, which is where the 32 resized cells come from.

Timing before and after
-----------------------

Sign-off's slack in the func mode, on TR13's layout with the ECO's
constraints and limits (``build/signoff/base_eco_slack``, ``--only slack``)
and on TE1 (``build/signoff/madtom_pts_eco``). Setup is at SS and hold at FF,
in ps.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, TR13
     - Setup, TE1
     - Hold, TR13
     - Hold, TE1
   * - TM inputs to the first registers
     - -207.4 (``tm_data[125]``)
     - +85.9
     - +88.4
     - +12.7
   * - ``tm_ready``
     - -65.2
     - +245.7
     - +256.1
     - +74.5
   * - ``out_ready`` to the output stage
     - +6.1
     - +5.9
     - +28.2
     - +28.1
   * - registers to ``out_valid``, ``out_data``
     - +23.4
     - +44.5
     - +62.7
     - +62.8
   * - whole design
     - -207.4, 260 endpoints
     - -32.9, 5 endpoints
     - +8.5
     - +8.5

The five endpoints that still miss at SS are arbiter grants fed by slice
3's ``mg_count``, which cross the vertical arm as in the base (the base
pending list's slack row). TR13 missed on seven of them with these
constraints.

Checks of the ECO
-----------------

``make eco-check`` on TE1::

  item            start      ECO   differ
  clock_cell        419      419        0
  clock_pin        1728     1728        0
  clock_net         421      421        0
  clock_port          2        2        0
  PASS clock network unchanged
  cells         added  removed  resized    moved
  logic           367      655       32       14
  block             0        0        0        0
  physical       1973     2178      400        0
  cells added or moved: 381
  cells disturbed (added, removed, resized or moved): 1054, limit 1500
  PASS cells disturbed within the limit

The moved cells are the 14 resized ones. The physical row is fill and decap:
the fillers come out where the new cells go and are filled again, and rows
that the ECO did not touch get back the same fillers. The equivalence checker
proved the ECO's netlist equal to TR13's final netlist, register by register
in every mode, scan included (strict mode, 8 slices compared at their pins).
``make eco-check-bad`` sees each check fail: the clock report on a copy with
one clock gate moved by a site, the disturbed-cell report on a copy with
1,501 more cells moved (2,580 disturbed), and the equivalence check on a
copy whose first TM port buffer is an inverter (not equivalent, exit 1).

Sign-off's frozen check agrees with the project's counts: cells_added 367,
cells_removed 655, cells_resized 32, cells_moved 14, nets_rerouted 1458,
with ports, clock tree, logic, pins (other than TM) and outline unchanged.

Sign-off of TE1
---------------

``signoff run signoff/madtom_pts_eco.toml -j 3 --out build/signoff/madtom_pts_eco``
on TE1, the whole run with DRC, 2 hours 32 minutes on three cores, most of it
in DRC on 917 of the die's 4,582 windows::

  PASS  design, size, structure, placement, equiv, frozen, crossings, grid,
        electrical, parasitics, corners, macros, rtl, coverage, power,
        exceptions, clocks, constrained, sdc, routing, bench, gatesim,
        mutants, drc, goals
  FAIL  slack   fail setup/func/SS: -0.032872 ns (at least 0),
                g_slice[3].u_slice/mg_count[0] to u_hub.u_arbiter.grant[1]$_DFF_P_/D;
                5 of 10922 endpoints miss, by 0.09018 ns in all
  FAIL  lvs     fail wells: 2448 n-wells reach no tap (fill every row): ...
  FAIL  ir      fail drop/VDD: 2.935 % (at most 2.4), 20.5 mV at spine_repeater1874 (49.95, 337.77)
                fail drop/VSS: 2.6739 % (at most 2.4), 18.7 mV at spine_repeater2682 (39.15, 338.58)
  FAIL  levels  fail pts_slice: no run of its own has judged this GDS
  ERROR record  runs/signoff.csv has no row for madtom_pts_eco

Setup slack is -32.9 ps at SS, +143.9 ps at TT and +214.0 ps at FF (TR13
with the ECO's budgets: -207.4, -112.4 and -55.7 ps), hold +8.5 ps at FF.
The clock figures are TR13's, as they must be: latency 527 ps, skew 30 ps,
port skew 13.5 ps, clock-pin slew 24.6 ps. Equiv now compares the scan
chains too, since the frozen netlist has them (``[[inserted]]`` at the
synthesis stage).

The levels row fails because this build folder held a copy of the slice's
GDS and no run of the slice's own sign-off, which ``make signoff`` makes
first. Without that run the slices draw only what their Liberty view gives,
so TE1's power (25.0 mW) and drop leave out the slices' 26.3 mW each and
cannot be set beside TR13's figures. For the same reason the record row has
no entry for TE1.

The other three failures are those of the base. The slack row is the far slices'
grants. The drop is at spine repeaters of channel 1 of the vertical arm
(2.94% and 2.67%, without the slices' power). The wells row is the tool limitation that the base's pending
list gives. None is on the pending list under this configuration's name.

TE2, the ECO on TR29
--------------------

``make eco`` on TR29 (flow of commit 465007c) traces the TM ports to the TM
stage's first registers, which stand at the hub's north-west corner, and
runs the same steps. The layout tool's reading, before and after, with the
ECO's budgets (``build/eco/reports``)::

  group                setup (ps)   failing    hold (ps)   failing
  before: TM inputs         -57.9   130/258         83.7     0/258
  before: TM ready          -52.8       1/1        186.5       0/1
  before: exporter ready    -53.7      1/17         35.8      0/17
  before: exporter outputs  -39.6    33/257         61.5     0/257
  after:  TM inputs         103.4     0/258         10.4     0/258
  after:  TM ready          192.5       0/1         61.8       0/1
  after:  exporter ready    -26.5      1/17         25.2      0/17
  after:  exporter outputs   -3.2     1/257         62.5     0/257

``make eco-check`` on TE2::

  clock_cell, clock_pin, clock_net, clock_port: no difference
  PASS clock network unchanged
  cells         added  removed  resized    moved
  logic           389      652       52       32
  physical       2281     2609      430        0
  cells added or moved: 421
  cells disturbed (added, removed, resized or moved): 1093, limit 1500
  PASS cells disturbed within the limit

The equivalence checker proved TE2's netlist equal to TR29's, and ``make
eco-check-bad`` saw each of the three checks fail on its damaged copy.

Sign-off of TE2, every check but DRC in one run (``build/signoff_eco29``,
three cores): frozen, equiv, lvs, placement, grid, routing, electrical,
parasitics, corners, macros, rtl, bench, coverage, power and gatesim pass.
Three fail::

  FAIL  crossings  reset/rst_n: u_hub.u_tm_port_reset_sync.stage_first, ... matches no crossing
  FAIL  slack      setup/func/SS: -0.1442 ns, g_slice[3].u_slice/mg_data[244] to
                   u_hub.u_output.g_capture[0].record[244]; 105 of 12516 endpoints miss, by 3.686 ns in all
  FAIL  ir         drop/VDD: 2.9914 % (at most 2.4), 20.9 mV at tm_data_123_port_buffer (1.458, 332.91)
                   drop/VSS: 2.4093 % (at most 2.4), 16.9 mV at tm_data_123_port_buffer (1.458, 333.18)

The crossings row named the TM port synchronizer by its name before the port
stages; with the configuration mended, ``--only crossings`` passes 7 of 7
(``build/signoff_eco29_crossings``). The slack row is the base's arm captures
and grants; the TM paths meet their 462 ps budget. The drop is at a port
buffer that the script moved to the placeable spot nearest its pin, at the
west edge of channel 1, outside the channel mesh: TE1's finding, met again
with the base's new grid, which reaches x = 3 um and no further west. Both
stay on the pending list. DRC was not run on TE2 in this session.

TE3, the revised script on TR29
-------------------------------

Two changes to the script followed TE2. The exporter's repair now tries, on
each cell of the worst path, every other size and threshold of its function
(the same-area threshold had been left out), a swap of the path's input pin
with a pin that the cell's truth table takes alike, and a copy of the cell
on the same inputs for the path's next pin alone. On TR29 it made 53
resizes, two copies (the AND and OR gates between ``out_ready`` and the
output stage's clock gate, at (106.65, 81.27) and (81.11, 81.27) um) and a
pin swap on each copy. The port buffers that move to their pins for slow
edges, 29 on TR29, now stand 3 um apart along their channel instead of in
one heap at its west end. Both runs are the script alone on a copy of TR29's
database (``build/tr29``), without the flow's final report and GDS. TE3 is
the committed script, and TE3a its run without the spread, which differs
only in the places of those 29 buffers.

.. list-table:: Sign-off in the func mode (ps), TR29
   :header-rows: 1

   * - Item
     - TE2
     - TE3a
     - TE3
   * - ``out_ready`` to the output stage's clock gate, setup at SS
     - -35.4
     - -5.9
     - -6.9
   * - registers to ``out_data``, setup at SS
     - +40.7
     - +48.5
     - +49.5
   * - TM inputs, setup at SS
     - +93.7
     - +92.1
     - +85.9
   * - TM inputs, hold at FF
     - +15.0
     - +13.0
     - +13.5
   * - drop, VDD and VSS
     - 2.99%, 2.41%
     - 2.92%, 2.24%
     - 1.75%, 1.01%

TE2's drop counts the slices' power and TE3's does not, but the worst point
of TE2 and TE3a is the heap of port buffers at (1.458, 332.91 um), and TE3's
is a clock trunk buffer at (3.672, 86.67 um) in the hub. Equiv and frozen
pass on TE3a and TE3, electrical on both. The clock report and the
equivalence checker pass on TE3 too: 536 clock cells, 2,208 clock pins and
538 clock nets unchanged, and 386 cells added, 652 removed, 53 resized and
31 moved (1,091 disturbed, limit 1,500). The whole-design setup slack is
-147.0 ps on 106 endpoints (TE2: -144.2 ps on 105), the arm's merge captures
and grants as in the base, and the clock gate path above. DRC, LVS and the
other checks were not run on TE3.

TE4 to TE6: the script on sign-off's extraction
------------------------------------------------

TE4 is ``make eco`` with TE3's script on TR29 rebuilt from a clean checkout
(commit 09e01bb, a ``make signoff`` run stopped during its DRC): its sign-off
read slack -147.0 ps on 106 endpoints, the base's captures and grants, and
ir passed, so the pending row on the ECO's drop was out of date.

The script now judges its moves on the layout as sign-off extracts it
(``flow/top/extract.tcl``), with the constraints read once after the first
parasitics (commit 8020766). TE5 is the ECO on TR33 and TE6 on TR34 (run
record *Useful skew on the routed layout*). The script's own report of TE6,
on sign-off's extraction:

.. code-block:: text

   After the ECO: slow corner setup, fast corner hold, extracted wires
   group                setup (ps)   failing    hold (ps)   failing
   TM inputs                 100.4     0/258          9.6     0/258
   TM ready                  214.0       0/1         54.8       0/1
   exporter ready            -12.5      1/17         37.0      0/17
   exporter outputs           16.2     0/257         49.2     0/257

Sign-off of TE5 (``--only slack,electrical,frozen,ir``) and TE6 (``--only
slack,electrical,ir,clocks``): frozen passes (TE5), electrical passes, ir
passes at 1.75% on VDD and 1.01% on VSS (TE6), clocks pass (TE6). Setup at SS
misses by 30.3 ps on 7 endpoints (TE6; TE5 29.7 ps), the grants from slice
3's counts, which the base misses too; the ``out_ready`` path to the clock
gate meets by sign-off's reading, though the script reads -12.5 ps on it.

TE8 to TE11: on the base with the grants and TM slots clocked later
--------------------------------------------------------------------

From TR40 on the base clocks the grants and the TM stage's slots later for
pin timing (run record *Useful skew on the routed layout*); the ECO keeps
that clock tree. Sign-off of each (``--only slack``, TE8 also clocks):

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Sign-off at SS
   * - TE8
     - TR40
     - setup -22.3 ps on one endpoint, ``out_ready`` to the head gate's
       enable; the grants and the TM paths meet; clocks pass
   * - TE9
     - TR41
     - setup -10.1 ps, the same path; hold -2.6 ps at SS (func and shift) at
       ``grant[6]`` from ``out_ready``: the exporter repair had made a hold
       delay cell before the later-clocked grants a buffer (HB4xp67 to
       BUFx4) for 33 ps of setup, and the script judged hold at the fast
       corner only
   * - TE10
     - TR42
     - with no exporter move allowed to take the hold slack through its cell
       under the 10 ps margin or under what it was (``try_moves``): hold met
       (+10.1 ps); setup -14.9 ps on the head gate's enable, which the
       script read as -7.7 ps and on which no size, swap or copy gained
   * - TE11
     - TR43
     - setup -8.3 ps on the head gate's enable alone (the script read -8.4
       ps, and no move gained), hold +9.2 ps; the grants and the TM paths
       meet
   * - TE12
     - TR44
     - the base's head gate in LVT (20.5 ps less setup time), but the port
       budgets now count from a register 17.6 ps later (run record *Useful
       skew on the routed layout*): setup -7.1 ps on the head gate's enable
       (the script read -7.2 ps), hold +7.5 ps; the grants and the TM paths
       meet
   * - TE13
     - TR44
     - the cells of the worst exporter path that no move mended placed again
       between their neighbours on it (``ECO_RELOCATE_PATHS``, commit
       dc9a80a): the AND2 copy, the OR2 copy and the OA21 before the head
       gate, which sat 90 um from the input buffer and 44 um from the gate.
       Sign-off: setup +14.8 ps at SS (the gate's enable +24.4 ps, and
       ``out_valid``, whose net the AND2 copy shares, +14.8 ps), hold
       +7.5 ps; the pending row on the ECO's setup is removed. The script's
       own report reads the exporter outputs at -22.6 ps, against sign-off's
       +14.8 ps; sign-off decides
   * - TE14
     - TR44
     - after the relocation the routed layout is extracted again and the
       exporter moves are tried once more (commit 172b7cc). In TE13 the AND2
       copy, moved towards the head gate, had put 15 fF more on the NOR2
       (``_14489_``) that drives ``out_valid``: its edge slowed from 58 to
       260 ps, and ``out_valid`` fell from +114.9 ps on the base to +14.8 ps
       with the ECO's budgets (OpenROAD on the hand-off extraction, the
       project's constraints). Under the hand-off constraints, which count
       the budget from the mean arrival as a number, it missed by 34.7 ps
       at SS (``make handoff-compare-eco`` on TE13). The script read it at
       -22.6 ps and now copies the NOR2 for ``out_valid`` alone. Sign-off
       (``build/signoff_te14``, ``--only
       slack,clocks,electrical,frozen,equiv,corners``): setup +16.1 ps at SS
       (``grant[2]`` to slice 2, a base path), hold +7.5 ps at FF, clocks,
       electrical, frozen and equiv pass; ``out_valid`` +127.6 ps by
       OpenROAD as above. The script's own report: exporter outputs +16.5
       ps. Hand-off constraints at SS: exporter outputs +4.5 ps, exporter
       ready +74.5 ps, TM inputs +84.2 ps. 580 cells added or moved, 1,244
       disturbed, clock network unchanged, equivalent (``make eco-check``);
       sign-off's frozen check: cells_added 575, cells_removed 662,
       cells_resized 6, cells_moved 5, nets_rerouted 1,811, ports, clock
       tree, logic, pins and outline unchanged

Up to TE12 the head gate's enable path was the ECO's one open class: ``out_ready``
reaches the clock gate of the output head through four cells, and the gate
is clocked at the hub's root, about 200 ps before the mean arrival, with a 74 ps
setup time; the ECO's budget of 400 ps against the base's 311 ps takes 89 ps
of its slack, and the script may not touch a clock cell. TE13 closes it by
placement.

Open items
----------

- None on timing since TE13, and none under the hand-off constraints since
  TE14. TE14's whole sign-off, in the release run of commit dd1829c, gives
  SIGNOFF PASS with 31 checks passed, DRC (917 of 4,582 windows), mutants,
  levels, goals and record among them (run record *Release 1.0*). The ECO of record comes from the release's ``make signoff``; its
  figures are in the README and in the release record.
- The script's own reading of the exporter outputs differed from
  sign-off's by 37 ps on TE13 (-22.6 against +14.8 ps), while OpenROAD on
  the same kind of extraction with the same constraints read +14.8 ps as
  sign-off did; the cause in the script's session was not traced.
