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

   Release 1.0 (commit dd1829c) is signed off on the base layout TR44 and the
   ECO layout TE14, and the figures below are theirs unless a row names
   another run. The hand-off views are built by ``make handoff`` from
   whichever layout the build holds.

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
under it, and only pads that lie wholly inside the L are used, 104 ``VDD``
and 80 ``VSS`` bumps (the same on every layout since TR13, whose die and grid
are the same). Sign-off feeds the grid at points 4 um apart
along each strap under a pad, 746 on ``VDD`` and 636 on ``VSS``, and the chip's
bump map should match this plan or be checked again.

Static IR drop may reach 3% per rail. The top's grid takes 2.4% of it and each
slice 0.6%, and the two add. The block draws 241.8 mW in the workload, with
each slice at the 26.27 mW of its own sign-off run (sign-off of TR44 in the
``make signoff`` of commit dd1829c).

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``pts_slice``
     - 0.6%
     - 0.34%
     - slice sign-off of R9, ``make signoff`` of commit dd1829c
   * - ``madtom_pts``, each slice at its own run's power
     - 2.4%
     - 1.90% on ``VDD`` and 1.73% on ``VSS``, the ECO revision the same
     - sign-off of TR44 and TE14, ``make signoff`` of commit dd1829c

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
the chain whose end is ``scan_out[n]``. The table gives the chains of TR44
with their lengths and polarity, as the scan shift simulation of the final
netlists found them (``make top-scan`` in the ``make signoff`` of commit
dd1829c). The order of the flops within a chain follows the layout and is
not part of the interface. An inverted chain shifts out the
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
     - 898, 898, 899, 898, 899
     - bits 2 and 4 inverted, 0, 1 and 3 true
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

The longest chain has 899 flops, so a full load takes 899 shift cycles, or
8.99 us at 10 ns. The clock gates are open whenever ``scan_en`` is 1, and the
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
     - the project's constraints, written back to stand alone, each port budget
       counted from its corner's reference register as a ``-reference_pin``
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

The project's constraints count each port budget from a reference register,
through a helper of the sign-off command that the hand-off files do not
source. At each corner the helper takes the hub register whose clock arrival
is nearest the mean and gives its clock pin to every port delay as the
``-reference_pin``. The hand-off files name that pin and keep each budget as
the specification gives it, so the chip's timer counts from the same register
as sign-off. OpenSTA, the timer that sign-off runs, takes the pin's late
arrival for setup and its early arrival for hold, with the derates applied.
At SS the base revision's ingress ports, for example, read

.. code-block:: tcl

   set_input_delay -clock clk -reference_pin [get_pins {u_hub.u_tm_stage.g_slot[1].slot_record[100]$_DFF_P_/CLK}] -max 400 [get_ports {ig_valid ig_data[*]}]
   set_input_delay -clock clk -reference_pin [get_pins {u_hub.u_tm_stage.g_slot[1].slot_record[100]$_DFF_P_/CLK}] -min 0 [get_ports {ig_valid ig_data[*]}]
   set_output_delay -clock clk -reference_pin [get_pins {u_hub.u_tm_stage.g_slot[1].slot_record[100]$_DFF_P_/CLK}] -max 400 [get_ports {ig_ready}]
   set_output_delay -clock clk -reference_pin [get_pins {u_hub.u_tm_stage.g_slot[1].slot_record[100]$_DFF_P_/CLK}] -min 0 [get_ports {ig_ready}]

The register may change with the corner, so each corner has a file of its
own. The hand-off's arrival session picks the same registers as sign-off, at
every corner and in both modes of both revisions (TR44 and TE14, this
change). It ranks the registers by the layout tool's arrivals, so on a new
layout its pick should be compared with the pins in sign-off's constraints as
read.

.. list-table:: Reference registers of the hand-off files, TR44 and TE14
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``ring_clk``
   * - SS
     - ``u_hub.u_tm_stage.g_slot[1].slot_record[100]``
     - ``u_hub.u_registers.u_node.out_data[7]``
   * - TT and FF
     - ``u_hub.u_output.g_capture[1].record[111]``
     - ``u_hub.u_registers.u_snapshot.dst_data[4]``

The ECO revision's files carry its TM budget of 462 ps and exporter budget of
400 ps in place of 356 and 311. Each file holds the clocks with
``set_propagated_clock``, the derates, case analysis, drivers and loads, the
reset bounds and the crossings of the project's constraints, with their
comments. ``make handoff`` passes a revision only if every one of its files
sources nothing, holds nothing but constraints, names no port or pin that the
netlist lacks, and constrains every one of the netlist's 864 port bits. The
check fails on a copy that sources the helper, on one without ``out_ready``
and on one whose reference register is renamed (``make handoff-check-bad``).
The port delays do not enter the timing models, which are the same as with
the earlier files.

The earlier files wrote each delay as a number counted from the mean arrival
at the clock port (545.0 ps at SS on TR44). Sign-off counts from the reference
register's late arrival, 595.2 ps at SS, so those files left input paths about
50 ps looser than sign-off and output paths about 50 ps tighter.
``scan_out[28]`` read -1.0 ps in the func mode at SS, where sign-off leaves it
+49.3 ps.

``make handoff-compare-base`` and ``make handoff-compare-eco`` time each
revision's ports in both modes at every corner, under its project constraints
and under its hand-off files, with the same parasitics, in the layout tool
with the slices' timing views. On TR44 and TE14 the two readings are the same
to 0.01 ps for every group of ports (this change). The hand-off files were
also timed in OpenROAD on the DEF, the same parasitics and the same timing
views, which reads a reference pin as sign-off does. Every port meets there,
in both modes at every corner of both revisions.

.. list-table:: Worst port slack under the hand-off constraints in OpenROAD, setup / hold (ps), TR44 and TE14, this change
   :header-rows: 1

   * - Revision, mode
     - SS
     - TT
     - FF
   * - base, ``func``
     - +9.5 / +60.9
     - +91.4 / +39.3
     - +134.3 / +25.5
   * - base, ``shift``
     - +5,026.0 / +54.7
     - +5,228.0 / +39.5
     - +5,347.1 / +28.7
   * - ECO, ``func``
     - +24.4 / +10.4
     - +159.2 / +12.0
     - +225.1 / +7.5
   * - ECO, ``shift``
     - +5,069.1 / +54.8
     - +5,271.4 / +39.6
     - +5,388.9 / +28.8

The ECO revision's worst ports are the ones that sign-off of TE14 names,
``out_ready`` in setup at SS (24.4 ps) and the TM inputs in hold at FF
(7.5 ps). In the ``shift`` mode OpenROAD finds no timed path from or to the
four interfaces or from the resets under the mode's case analysis, so only
the ring and scan ports count there. By group of ports, in the ``func`` mode:

.. list-table:: Port slack under the hand-off constraints in OpenROAD, setup at SS / hold at FF (ps), TR44 and TE14, this change
   :header-rows: 1

   * - Ports
     - Base
     - ECO
   * - ``ig_valid``, ``ig_data``
     - +64.7 / +37.2
     - +63.7 / +36.7
   * - ``tm_valid``, ``tm_data``
     - +9.5 / +73.3
     - +34.2 / +7.5
   * - ``eg_valid``, ``eg_data``
     - +86.4 / +37.7
     - +86.5 / +37.7
   * - ``out_ready``
     - +37.7 / +39.9
     - +24.4 / +15.4
   * - ``ig_ready``
     - +188.3 / +85.8
     - +186.5 / +86.6
   * - ``tm_ready``
     - +65.4 / +225.4
     - +254.2 / +73.0
   * - ``eg_ready``
     - +186.2 / +80.2
     - +182.6 / +80.2
   * - ``out_valid``, ``out_data``
     - +134.7 / +61.0
     - +54.9 / +60.4
   * - ``scan_in``
     - +138.8 / +38.0
     - +145.9 / +38.0
   * - ``scan_out``
     - +49.3 / +191.3
     - +68.9 / +191.3
   * - ``ring_in_*``, ``ring_out_*``
     - +2,094.8 / +25.5, +2,545.9 / +113.1
     - the same within 0.1

The layout tool reads a reference pin on an output the other way round. It
treats the pin as the capturing clock, taking its early arrival for setup and
its late arrival for hold, and credits the clock path that the launching
register shares with it. In the ``func`` mode the data inputs read within
0.3 ps in the two tools. The
``clk`` outputs launched in the hub read 38 ps lower at SS and 17 ps lower at
FF, in setup and in hold, and ``ring_out_*`` 14 and 8 ps lower. ``scan_out``
is launched in the slices, whose clock path leaves the hub's at
the root, so it earns almost no credit and reads 79 ps lower at SS. For
``scan_out[28]`` on TR44 the layout tool counts the required time from
512.1 ps plus 4.4 ps of credit, where OpenROAD counts it from 595.2 ps. A
chip timer that reads reference pins as the layout tool does will therefore
show misses on the ``scan_out`` bits of slice 3's chains in the ``func`` mode
at SS.

.. list-table:: Hand-off port misses in the layout tool's reading, TR44 and TE14, this change
   :header-rows: 1

   * - Revision
     - Port
     - Layout tool
     - OpenROAD
   * - base
     - ``scan_out[28]``, ``[30]``, ``[27]``, ``[31]``, setup at SS, ``func``
     - -29.5, -14.4, -9.1, -3.6 ps
     - +49.3 ps for ``scan_out[28]``
   * - ECO
     - ``scan_out[28]``, setup at SS, ``func``
     - -9.8 ps
     - +68.9 ps

Neither matters in use. In the ``func`` mode each ``scan_out`` is the last
flop of its chain ANDed with ``scan_en`` inside the partition, and ``scan_en``
is held at 0, so the port stays at 0. The slices' timing models can't carry
the case analysis through to the port, which is why the path is timed at all.
The hand-off files keep the project's nominal 100 ps on these ports rather
than a false path, so that they time as sign-off does. In the ``shift`` mode,
where ``scan_out`` carries the chains, it meets setup by more than 5 ns and
hold by more than 53 ps in both tools. Every other port meets in the layout tool's reading too. Its worst
are the base's TM inputs in setup at SS (+9.2 ps) and the ECO's TM inputs in
hold at FF (+7.5 ps), within 0.3 ps of OpenROAD. The reset bounds read 140
to 350 ps more in the layout tool than in OpenROAD and meet by at least
755 ps in both.

Known misses
------------

Every item below is open and is on the sign-off pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - input and output rates when a packet's records follow each other
       within a few hundred cycles
     - below the 99.9% target. When its TM record follows its ingress record
       by 100 cycles, and its egress record follows the TM record by 100:
       input 99.80% on average, 99.71% at worst (8 runs). When its TM record
       follows its ingress record by 12 cycles, and its egress record
       follows the TM record by 10: 98.66% on average, 98.44% at worst (16
       runs). The output rate is within 0.01% of the input rate. At 300 and
       200 cycles the target is met (99.979% at worst, 8 runs)
     - ``make bench-short-lags`` (runs of 150,000 cycles, one copy a
       packet, nothing evicted), commit 551aa93

The base revision meets setup and hold at every corner (TR44: setup +9.2 ps
at SS, hold +12.3 ps at FF), and flat timing across the hierarchy passes
(setup +1.7 ps at SS, hold +10.2 ps at FF). The ECO revision meets setup
and hold too (TE14: +16.1 and +7.5 ps). Static IR drop is 1.90% on VDD and 1.73% on VSS with each slice at its own
run's power, within the top's 2.4%, at both revisions; LVS passes at both.
Both revisions' sign-off gives SIGNOFF PASS, each with its DRC on the
sign-off command's sample of 917 of 4,582 windows (release run of commit
dd1829c). Under the hand-off constraints every port of both revisions meets
in both modes at every corner as sign-off's timer reads them (TR44 and TE14, this
change). A timer that reads reference pins as the layout tool does shows
``scan_out`` short by 29.5 ps (TR44) and 9.8 ps (TE14) in the func mode at
SS, where the ports carry no data. The cause is under Constraints above.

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
