Top-level placement and the spine
=================================

These runs took the top level through global placement, detailed placement
and one round of timing repair (``make -f flow/top.mk top-place``, then
``top-timing``). Timing is at SS in the func mode with 5% OCV, 27 ps of setup
uncertainty and ideal clocks, on wires estimated from the placement. The timer
takes the slices' clock insertion (the clock-tree-path arcs of their view,
about 240 ps at SS) as balanced by the top's tree, which is how the clock plan
delays the hub's tree. The slice clock pins therefore show an ideal latency of
-132 to -176 ps in the reports. Hold is at SS with ideal clocks, and the fast
corner was not run. Every run used 4 threads on CPUs 5 to 8.

What the spine needed
---------------------

The stock steps did not give a usable spine. Four things were found by
reading the worst paths and the cells' places, and each is now a step of the
flow.

1. The slices leave no rows between the channels of the vertical arm, and the
   repairs strung small buffers wherever rows happened to be free. A TM path
   went from the north edge down to the hub, into the strip, back up into
   channel 1 and down again. ``flow/top/place.tcl`` fences the hub's logic
   into the elbow square during global placement.

2. Synthesis builds each bit of a merge bus as one OR4 of the arm's four
   slices, so all four slices' outputs would run down the arm: some 1,000
   wires over slice 0 on M7 where the plan has 257. ``flow/top/merge.tcl``
   rebuilds each bit as a chain of three OR2 gates (514 chains, 1,542 gates)
   before the floorplan, and ``flow/top/spine.tcl`` puts each gate at its
   slice's stop, at the x of that slice's merge pin.

3. ``flow/top/spine.tcl`` gives every net that runs along an arm a repeater
   (BUFx12f) at each channel or strip stop that it passes, straight under the
   slice pins that it feeds. The same bit of every slice has its pin at the
   same x, so a steering bit runs up one M7 track with its repeaters right
   below its pins. A hop of 147 um then costs about 61 ps at SS.

4. Legalized together with the unplaced repair buffers, the repeaters were
   pulled off their channels by 160 um on average (TP1: average displacement
   90 um). They are now put on free sites of their stop's rows from the start
   and fixed, and legalization moves the rest by about 1 um on average.
   Fixing them before they stood on the site grid failed the legalizer's
   check (TP6, "Site aligned check failed (2779)").

Smaller steps followed. Port buffers are moved to their pins, so that the
long way to or from a port starts at the die's edge. The stretches between
repeaters, merge gates and slice pins are kept from the long-wire repair,
which had strung BUFx2 cells between repeaters (four of them took 590 ps
between two repeaters of one steering path in TP2). The last stretch of a
chain, into the hub's own logic, is left to the repairs (TP14). The merge
gates are kept as LVT OR2x6, since the repair had turned them into RVT cells
on paths that then missed after global route. The rows of the lane beside the
vertical arm's slices are taken out (TP15, see the global route record).

Two constraints changed on the way. The reset assertion of ``rst_n`` reaches
every register's synchronous reset inside a slice through its synchronizer,
which took 697 ps inside the slice view alone (TP4), so its bound is now two clk
periods, while ``ring_rst_n`` keeps one ring_clk period. The scan ports, which
carry nothing in the func mode, first had 400 ps outside and failed from the
far slices' chain ends (-132 ps in TP9), so they now have a nominal 100 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - TP0
     - throwaway view (no arcs), stock placement and repair
     - -340.6
     - n/a
     - TM input to the intake
   * - TP1
     - first slice view, repeaters legalized with everything
     - -1,583.4
     - -546,581
     - slice 2 merge output to the capture register
   * - TP2
     - repeaters legalized on their own
     - -1,274.1
     - -119,394
     - ``rst_n`` to ``tm_ready``, through repair buffers
   * - TP3
     - merge gates at their stops, chains kept from repair
     - -146.1
     - -1,933
     - ``rst_n`` to ``tm_ready``
   * - TP4
     - legs straight from their driver
     - -140.6
     - -938
     - ``rst_n`` to slice 7's reset pin
   * - TP5
     - ``rst_n`` bound to two periods
     - -153.6
     - -309
     - port reset synchronizer to ``tm_ready``
   * - TP6
     - repeaters fixed
     - failed
     - failed
     - legalizer check: repeaters off the site grid
   * - TP7
     - repeaters on the site grid, then fixed
     - -82.6
     - -731
     - ``tm_valid`` to the intake
   * - TP8
     - merge gates kept, first port stretch kept
     - -46.7
     - -273
     - ``tm_valid`` to the intake
   * - TP9
     - legs under the slice pins
     - -132.0
     - -1,520
     - slice 3 scan output to ``scan_out``
   * - TP10
     - scan ports without outside delay
     - -31.5
     - -74
     - port reset synchronizer to ``tm_ready``
   * - TP11
     - notch blockage flush but at the pins
     - -30.7
     - -60
     - port reset synchronizer to ``tm_ready``
   * - TP12
     - 6 um lane along the vertical arm's inner edge
     - -42.3
     - -262
     - ``tm_valid`` to the intake
   * - TP13
     - scan ports at 100 ps, synthesized again
     - -50.4
     - -255
     - ``tm_valid`` to the intake
   * - TP14
     - the last stretch of a chain left to the repairs
     - -13.5
     - -14
     - ``tm_valid`` to the intake
   * - TP15
     - no rows in the lane
     - -32.8
     - -200
     - ``tm_data[48]`` to the intake

Hold at SS was met by 13 to 19 ps from TP7 on. TP15 is the current layout,
shown as a density map in doc/images/madtom_pts_placed.png (``make -f
flow/top.mk top-picture``). It holds 17,869 standard cells (the spine's repeaters and the 1,542 merge gates among
them) with 2,952 um2 of cell area, and 8,066 taps. The netlist has 10,614
cells before layout.

The spine paths of TP15, at placement:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - steering: hub launch register to a slice's ``st_*`` pin
     - +93.0
   * - grants: hub grant register to ``mg_grant``
     - +178.7
   * - merge: a slice's ``mg_*`` output through the OR chain to the hub
     - -11.5 (slice 3 to the arm capture register, 2 ends)
   * - credits and clear flags: ``cr_*`` to the hub
     - +6.3

The worst path is the TM bus, which runs 600 um from the north edge to the
hub within its 356 ps budget. In TP12, for example::

  356.0  356.0 v input external delay
   28.4  389.3 v input510/Y (BUFx12f_ASAP7_75t_L)
   61.3  450.6 v spine_repeater2192/Y (BUFx12f_ASAP7_75t_L)
   61.8  512.4 v spine_repeater2191/Y (BUFx12f_ASAP7_75t_L)
   61.7  574.1 v spine_repeater2190/Y (BUFx12f_ASAP7_75t_L)
   62.6  636.7 v spine_repeater2189/Y (BUFx12f_ASAP7_75t_L)
  102.1  738.8 v _14032_/Y (OA33x2_ASAP7_75t_L)
  ...
         893.9   data arrival time, 851.6 required, -42.3 slack

The wire takes 280 ps and the intake logic behind it about 250 ps, where the
plan's 470 ps of path leaves the intake some 190. The run of ``tm_ready`` back
to the north edge is close for the same reason. Both are the paths that the
planned ECO removes by moving the TM pins to the elbow. Between runs that
differ little the worst slack moves by up to 37 ps (TP10 to TP15), so single
runs are not compared closer than that.

Open
----

- Timing on the global routes is worse than at placement by 70 to 165 ps on
  the long nets (see the global route record).
- No clock tree, no scan swap or stitching and no fast-corner hold repair
  have been run at this level.
