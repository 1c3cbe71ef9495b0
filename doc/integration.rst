Madtom-PTS integration
======================

``madtom_pts`` is a hard block in ASAP7, an L whose bounding box is 579.744 x
780.300 um, wrapped round the flow-telemetry exporter, which sits in the notch
inside the L. The hub is at the elbow in the south-west corner, four slices
stand north of it in the vertical arm and four east of it in the horizontal
arm. The block ships in two revisions. The base revision has the TM pins at
the north end of the vertical arm. The ECO revision moves them to the west
edge beside the elbow and relaxes the TM and exporter budgets. Everything else
at the boundary is the same in both.

The behaviour at the ports is given in the Madtom-PTS interface, and the
budgets, floorplan and grid are derived in the Madtom-PTS specification.

.. note::

   The top level is not signed off. Its layout of record is run TR29, with
   the register stage of the TM stream at the hub's north-west corner and the
   supply mesh in the vertical arm's channels. Figures that name TR13 come
   from the earlier layout, before the stage and the mesh, and were not
   measured again on TR29. The hand-off views are built by ``make handoff``
   from whichever layout the build holds.

Placement
---------

The die outline in the DEF is the L itself, with the inner corner at
(112.752, 183.6) um. The notch belongs to the exporter and is blocked inside
the block for placement and on every layer (Madtom-PTS specification, section
Floorplan). The block is placed R0 and uses M1 to M7 for signals and M8 and M9
for its supply, so the chip can route nothing over it. The abstract's
``SIZE`` is the bounding box, but its obstructions follow the L, so the notch
is free on every layer. A placer that treats a block's whole box as taken must
be told that the exporter overlaps the notch.

Ports
-----

Each interface's budget is the part of the ``clk`` cycle that the neighbour
uses, counted from the mean clock arrival at our registers, and it applies to
both directions of the interface (Madtom-PTS specification, section Timing
budgets). Pins are 0.4 um long and half a track wide, on the tracks of the
layers named.

.. list-table:: Ports by interface
   :header-rows: 1

   * - Interface
     - Ports
     - Base revision: place, layers
     - ECO revision: place
     - Budget, base
     - Budget, ECO
   * - ingress
     - ``ig_valid``, ``ig_data[127:0]``, ``ig_ready``
     - west edge, y = 96.3 to 179.3 um, M4 and M6
     - unchanged
     - 400 ps
     - 400 ps
   * - traffic manager
     - ``tm_valid``, ``tm_data[127:0]``, ``tm_ready``
     - north edge, x = 4.4 to 108.4 um, M5 and M7
     - west edge beside the elbow, y = 188 to 330 um
     - 356 ps
     - 462 ps
   * - egress
     - ``eg_valid``, ``eg_data[127:0]``, ``eg_ready``
     - south edge, x = 4.4 to 108.4 um, M5 and M7
     - unchanged
     - 400 ps
     - 400 ps
   * - exporter
     - ``out_valid``, ``out_data[255:0]``, ``out_ready``
     - the notch's two edges, within 12 um of the inner corner. ``out_valid``
       and ``out_data[127:0]`` are on its west edge (M4, M6), and
       ``out_data[255:128]`` and ``out_ready`` on its south edge (M5, M7)
     - unchanged
     - 311 ps
     - 400 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*`` (43 bits each way), ``ring_clk``,
       ``ring_rst_n``
     - west edge, y = 54.1 to 83.9 um, M4 and M6
     - unchanged
     - 2,000 ps of the 5,000 ps ``ring_clk`` period
     - 2,000 ps
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - west edge, y = 86.7 to 91.3 um, M4 and M6
     - unchanged
     - see Clocks and resets
     -
   * - scan
     - ``scan_in[61:0]``, ``scan_out[61:0]``
     - west edge, y = 4.2 to 49.8 um, M4 and M6
     - unchanged
     - 100 ps in ``func`` (nominal), 4,000 ps in ``shift``
     - as base

The layers and exact shapes of the ECO revision's TM pins will come with its
abstract once the ECO layout exists. In the ``shift`` mode every port has
4,000 ps, 40% of the shift period.

Every input, the clock ports included, is timed as driven by the kit's
``BUFx4_ASAP7_75t_R``, and every output as loaded by 4 fF. These are the
limits that sign-off holds the block to, and the chip should drive and load
the pins no harder. The timing models give each pin's capacitance, which is
0.4 to 2.8 fF on the data inputs, 0.8 to 5.4 fF on the resets and test
controls, up to 12.8 fF on ``scan_in``, and 2.5 and 2.6 fF on ``clk`` and
``ring_clk``. Each output has a port buffer and accepts at least 23 fF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 888 ps (1.125 GHz)
     - 10 ns, the scan clock
     - 544.9 / 388.7 / 298.5 ps
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns, the same scan clock as ``clk``
     - 212.4 / 162.5 / 134.6 ps

The arrivals are sign-off's mean arrivals at the hub's registers on run
TR44, the flow of commit 07c5939 (``--only slack,clocks,electrical``). The chip's clock tree should launch the
neighbours' data at these arrivals, because the budgets count from the
register nearest to them. Inside the block the ``clk`` tree has 255 ps of
skew with the useful skew; the registers on port paths lie within 41.6
ps of the mean and the clock-pin slew is 49.7 ps at most. Two groups of
registers on port paths are clocked later than the mean on purpose, and
sign-off's configurations list them as such (registers clocked apart for pin
timing): the TM stage's slots, about 30 to 115 ps later, so that the 600 um
from the base revision's north TM pins fit in the cycle, and the grants,
about 85 ps later, which take ``out_ready`` together with the far slices'
counts. The timing models carry this: a TM input's setup time at the pin is
shorter and its hold time longer than a register at the mean would give.
Setup uncertainty is 27 ps and hold uncertainty 8 ps for both clocks in both
modes.

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers in each partition. Each must be held for at least
20 ns (4 ``ring_clk`` cycles) with both clocks running (Madtom-PTS
specification, section Resets). The constraints give ``rst_n`` two ``clk``
periods (1,776 ps) and ``ring_rst_n`` one ``ring_clk`` period (5,000 ps) from
the pin to every register, and check no hold on either. The input ready
rises no later than 300 ``clk`` cycles after ``rst_n`` rises (Madtom-PTS
interface, section Resets).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no other domain. Its own
grid ends in straps on M8 and M9, 1.6 um wide, with each net's straps 8.64 um
apart and the other net's halfway between. The M9 straps run north to south
and are the block's supply pins, and the chip feeds them from its bumps.

The grid was sized for bumps on a 43.2 um square pitch for each rail, with the
``VSS`` bumps offset from the ``VDD`` bumps by half a pitch in x and in y, the
first ``VDD`` bump at (10.8, 10.8) um and the first ``VSS`` bump at
(32.4, 32.4) um. Each bump is a 16 um pad that feeds every M9 strap of its net
under it, and only pads that lie wholly inside the L are used. On TR13 that is
104 ``VDD`` and 80 ``VSS`` bumps. Sign-off feeds the grid at points 4 um apart
along each strap under a pad, 746 on ``VDD`` and 636 on ``VSS``, and the chip's
bump map should match this plan or be checked again.

Static IR drop may reach 3% per rail. The top's grid takes 2.4% of it and each
slice 0.6%, and the two add. The block draws 237.7 mW in the workload, with
each slice at the 26.3 mW of its own sign-off run (sign-off of TR13).

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``pts_slice``
     - 0.6%
     - 0.34%
     - slice sign-off, commit d4b5f65
   * - ``madtom_pts``, each slice at its own run's power
     - 2.4%
     - within the share; 1.90% on ``VDD`` and 1.73% on ``VSS`` with the same
       grid on TR16
     - sign-off of TR29 and of TR16

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - ``func``
     - 0
     - 0
     - ``clk`` 888 ps, ``ring_clk`` 5 ns
   * - ``shift``
     - 1
     - 1
     - both clock ports carry the 10 ns scan clock, both resets held at 1

Scan is full, and every chain holds flops of one clock. ``scan_in[n]`` feeds
the chain whose end is ``scan_out[n]``. The table gives the chains of TR13
with their lengths and polarity, as the scan shift simulation of the final
netlists found them (``make top-scan``, TR13). An inverted chain shifts out the
complement of what went in.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops
     - Polarity
   * - 0 to 4
     - the hub's
     - ``clk``
     - 739, 740, 739, 740, 740
     - bits 0 and 2 inverted, 1, 3 and 4 true
   * - 5
     - the hub's
     - ``ring_clk``
     - 249
     - inverted
   * - 6 + 7k to 11 + 7k
     - chains 0 to 5 of slice k (k = 0 to 7)
     - ``clk``
     - 840 each
     - true
   * - 12 + 7k
     - chain 6 of slice k
     - ``ring_clk``
     - 307
     - inverted

The longest chain has 840 flops, so a full load takes 840 shift cycles, or
8.4 us at 10 ns. The clock gates are open whenever ``scan_en`` is 1, and the
reset synchronizers are bypassed in ``test_mode``. No capture mode is
constrained.

Hand-off views
--------------

``make handoff`` builds each revision's views into ``build/handoff/base`` and
``build/handoff/eco``, at the slow, typical and fast corners (the kit's SS, TT
and FF). The layout tool writes the views in one session a corner, since a
session with several corners loaded gives every view the slow corner's
delays. It writes the timing model from constraints without driving cells,
because the model would otherwise count the clock port's driver into every
arc.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``madtom_pts.odb``
     - the routed database
     - the top's final step, copied. OpenROAD can't read the layout tool's
       database, so other tools take the DEF
   * - ``madtom_pts.def``
     - the same layout, with the L as its die outline
     - the top's final step
   * - ``madtom_pts.gds``
     - the layout with the slices' GDS merged in
     - the top's final step (KLayout)
   * - ``madtom_pts.lef``
     - the abstract: pins, supply straps and obstructions over the L
     - the layout tool at the slow corner, its obstructions then cut back from
       the bounding box to the L
   * - ``madtom_pts.v``
     - the netlist, with the taps, decaps and fillers
     - the layout tool at the slow corner
   * - ``madtom_pts_slow.lib``, ``_typical``, ``_fast``
     - timing models of the ``func`` mode, in ps and fF
     - the layout tool, one session a corner
   * - ``madtom_pts_slow.spef``, ``_typical``, ``_fast``
     - parasitics of the top's nets
     - OpenROAD's extraction from the DEF. The kit has one set of extraction
       rules, so the three files are the same
   * - ``madtom_pts_func_CORNER.sdc``, ``madtom_pts_shift_CORNER.sdc``
     - stand-alone constraints of each mode at each corner
     - the project's constraints, written back with the port budgets resolved
       to numbers
   * - ``pts_slice.lef``, ``pts_slice_CORNER.lib``
     - the slice's abstract and models (run R9), which the top's netlist and
       DEF instantiate
     - the slice's views, copied
   * - ``SHA256SUMS``
     - a checksum of each file above
     -

The parasitics come from OpenROAD rather than from the layout tool's own
extraction. On the spine's long M7 nets OpenROAD's agree with sign-off's,
where the layout tool's read the TM bus's repeater stages at about 80 ps
against sign-off's 113 ps. In the same session on the layout tool's own
extraction, the TM inputs met setup at SS by 5.7 ps under the project's
constraints, while sign-off fails them by 101.4 ps. With OpenROAD's, they fail
by 101.5 ps, as in sign-off.

The timing models leave out exceptions given with ``-through`` or ``-to``, so
they may be a little tight on the crossings between ``clk`` and ``ring_clk``.

Constraints
~~~~~~~~~~~

The project's constraints count each budget from the mean clock arrival
through a helper of the sign-off command, which the hand-off files do not
source. Each port delay in them is a number counted from the edge at the
clock port. An input delay is the budget plus the mean arrival, and an output
delay is the budget less it. The mean arrival differs by corner, so each
corner has a file of its own. At SS, for example, the ingress ports of the
base revision got, with TR44's mean arrival of 545.04 ps (run of the earlier
release candidate, commit e1c430f),

.. code-block:: tcl

   set_input_delay -clock clk -max 945.04 [get_ports {ig_valid ig_data[*]}]
   set_input_delay -clock clk -min 545.04 [get_ports {ig_valid ig_data[*]}]
   set_output_delay -clock clk -max -145.04 [get_ports {ig_ready}]
   set_output_delay -clock clk -min -545.04 [get_ports {ig_ready}]

The ECO revision's files carry its TM budget of 462 ps and exporter budget of
400 ps in place of 356 and 311. Each file holds the clocks with
``set_propagated_clock``, the derates, case analysis, drivers and loads, the
reset bounds and the crossings of the project's constraints, with their
comments. ``make handoff`` passes a revision only if every one of its files
sources nothing, holds nothing but constraints, names no port that the
netlist lacks, and constrains every one of the netlist's 864 port bits. The
check fails on a copy that sources the helper and on one without
``out_ready`` (``make handoff-check-bad``).

Sign-off reads a budget differently. It counts from the clock arrival at one
register near the mean, with the on-chip variation derate applied to that
register's clock path, so it takes the late arrival for setup and the early
one for hold. Input paths are therefore tighter in sign-off than under the
hand-off file, and output paths launched in the hub a little looser. ``make
handoff-compare-base`` and ``make handoff-compare-eco`` time each revision's
ports under its project constraints and under its hand-off files, with the
same parasitics, in the layout tool with the slices' timing views. The
change from the first to the second, base revision (TR44, run of the earlier
release candidate, commit e1c430f):

.. list-table:: Hand-off constraints against the project's, worst slack change (ps), TR44
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``clk`` inputs, setup
     - +50.5
     - +30.9
     - +20.2
   * - ``clk`` inputs, hold
     - +32.9
     - +23.6
     - +20.1
   * - ``ring_in_*``, setup and hold
     - +16.0
     - +11.8
     - +9.3 to +9.7
   * - ``*_ready``, ``out_valid``, ``out_data``, setup
     - -12.3
     - -7.3
     - -2.7
   * - ``*_ready``, ``out_valid``, ``out_data``, hold
     - +5.3
     - 0.0
     - -2.6
   * - ``ring_out_*``
     - -1.6
     - -1.5 to -1.6
     - -1.4 to -1.8
   * - ``scan_out``, ``func``
     - +28.5 to +46.0
     - +20.8 to +28.1
     - +18.0 to +18.1

The ECO revision (TE14) shows the same changes within 0.3 ps. Worst slack
under the hand-off files, setup at SS and hold at FF, in ps (base: TR44,
run of the earlier release candidate, commit e1c430f; ECO: TE14, ``build/handoff/eco``):

.. list-table:: Port slack under the hand-off constraints
   :header-rows: 1

   * - Ports
     - Base, setup / hold
     - ECO, setup / hold
   * - ``ig_valid``, ``ig_data``
     - +115.1 / +57.2
     - +113.9 / +56.8
   * - ``tm_valid``, ``tm_data``
     - +59.7 / +93.3
     - +84.2 / +27.7
   * - ``eg_valid``, ``eg_data``
     - +136.7 / +57.8
     - +136.6 / +57.9
   * - ``out_ready``
     - +87.9 / +59.9
     - +74.5 / +35.6
   * - ``ig_ready``
     - +138.0 / +65.7
     - +136.5 / +66.4
   * - ``tm_ready``
     - +15.0 / +205.3
     - +204.0 / +52.9
   * - ``eg_ready``
     - +136.5 / +60.1
     - +133.1 / +60.0
   * - ``out_valid``, ``out_data``
     - +84.4 / +40.9
     - +4.5 / +40.2
   * - ``scan_in``
     - +189.0 / +58.1
     - +195.9 / +58.2
   * - ``scan_out``, ``func``
     - -1.0 / +171.2
     - +18.9 / +171.1
   * - ``ring_in_*``, ``ring_out_*``
     - +2,110.7 / +35.1, +2,530.0 / +103.4
     - the same within 0.1

One reading in this table misses where sign-off passes, and one nearly
does; both are outputs at SS, and the cause is how the budget is counted.
The hand-off file counts an output's budget from the mean arrival as a
number (545.0 ps at SS on TR44), while sign-off counts it from the reference
register's clock pin with the late derate (595.3 ps at SS for
``u_hub.u_tm_stage.g_slot[1].slot_record[100]``), which leaves output paths
about 50 ps more at SS. ``scan_out[28]`` in the func mode reads -1.0 ps
under the hand-off file and +49.3 ps under the project's constraints in
OpenROAD on the same extraction, as sign-off reads them (TR44). Its path
starts at slice 3's last scan register, 472 ps from the slice's clock pin to
its ``scan_out[1]`` in the slice's timing view, and runs 435 ps along the
spine to the pin. ``scan_out`` carries data only in the shift mode, at 100
MHz, where sign-off passes it by 5.26 ns (run of the earlier release candidate, commit e1c430f). The
ECO revision's ``out_valid`` and ``out_data`` read +4.5 ps; on TE13, the ECO
before its last step, ``out_valid`` read -34.7 ps under the hand-off file
and +14.8 ps in sign-off (run record *I/O ECO revision*, TE14).

The project column is the layout tool's reading, which on some output paths
is well below OpenROAD's under the same constraints and extraction:
``scan_out[28]`` -29.5 against +49.3 ps (TR44), ``out_valid`` -22.6 against
+14.8 ps (TE13). The cause was not traced. Sign-off's figure is the one the
block is judged by.

Known misses
------------

Every item below is open and is on the sign-off pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - input rate at short lags
     - 98.72% when a packet's TM and egress records follow its ingress record
       by 12 and 10 cycles, outside the traffic that the rate is stated for
     - ``make bench-short-lags``, commit 4340feb

The base revision meets setup and hold at every corner (TR44: setup +9.2 ps
at SS, hold +12.3 ps at FF), and flat timing across the hierarchy passes
(setup +1.7 ps at SS, hold +10.2 ps at FF). The ECO revision meets setup
and hold too (TE14: +16.1 and +7.5 ps). Static IR drop is 1.90% on VDD and 1.73% on VSS with each slice at its own
run's power, within the top's 2.4%, at both revisions; LVS passes at both.
Both revisions' sign-off gives SIGNOFF PASS, each with its DRC on the
sign-off command's sample of 917 of 4,582 windows (release run of commit
dd1829c). Under the hand-off constraints the base revision's
``scan_out[28]`` reads -1.0 ps in the func mode at SS, where the project's
constraints, read as sign-off reads them, leave it +49.3 ps; the cause and
why it does not matter in use are under Constraints above.

The ECO revision
----------------

The ECO follows the traffic manager's revised floorplan. It moves
``tm_valid``, ``tm_data`` and ``tm_ready`` from the north end of the vertical
arm to its west edge beside the elbow, between y = 188 and 330 um, just north
of the ingress pins. Its TM budget becomes 462 ps and the exporter's 400 ps,
in both directions. It is a script on the base revision's routed database that
removes the repeaters of the old TM run and adds port buffers and wire from
the new pins to the same TM stage registers. The slices and the clock tree are
frozen, at most 1,500 cells are added or moved, and the result is proved
equivalent to the frozen netlist (Madtom-PTS specification, section ECO).

For the chip the ECO changes the TM pins, the TM and exporter budgets, and
every view that follows the layout: the database, DEF, GDS, abstract,
netlist, parasitics, timing models and constraints. The outline, the other
pins, the clocks, the supply straps and the scan chains stay as they are.
``make eco`` builds the revision on the base's routed database, and ``make
handoff-eco`` then writes its views. On TR44 the ECO (run TE14, commit
172b7cc) adds or moves 580 cells and disturbs 1,244 of the 1,500 allowed,
leaves the clock network unchanged and is proved equivalent to the frozen
netlist (``make eco-check``). It meets setup at SS by 16.1 ps (``--only
slack``) and hold by 7.5 ps; the TM paths meet their 462 ps, and
``out_ready``'s path to the output head's clock gate, which the 400 ps
budget had left 7.1 ps short (TE12), meets by 24.4 ps once the ECO places
that path's three cells again between their neighbours. The ECO then tries
its moves once more on the routed layout, which copies the NOR2 that drives
``out_valid``: the relocated cells had slowed it to -34.7 ps under the
hand-off constraints (TE13), and it now has +127.6 ps by OpenROAD under the
project's constraints.
