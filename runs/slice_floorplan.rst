Slice floorplan
===============

The slice is a portrait rectangle of 104.436 x 135.810 um (height over
width 1.3004), with the core 1.08 um inside the die on every side. Way 0's
two macros stand in a column on the west edge, mirrored (MY) so that their
pins face east, and way 1's on the east edge unmirrored, pins facing west.
In each column the 256x128 entry macro sits on the south edge and the
256x64 TM macro on the north edge. The 64x256 output buffer is centred on
the north edge between the columns. All 687 signal pins are on the south
edge, alternating between M5 and M3, in the order steering, clock and
reset, credit, merge, ring, test and scan, from west to east, between the
columns' keep-outs.

Keep-outs face the logic: 4 um on the pin side of each macro and 2 um on
its other logic-facing sides. A way column is keep-out from edge to edge,
since rows between its two macros made a slot of cells that reached the die
edge (run P7, below). The power grid has M1 and M2 rails, M5 straps of 0.12
um and M6 straps of 0.288 um on a 5.4 um pitch, with the supply pins on M6;
the M5 straps cross the macros and connect to their M4 supply bars.

Utilization
-----------

Utilization is the standard-cell area over the core less the macros and
their keep-outs, measured on the floorplan with the scan netlist (taps
left out). We size the outline for 52% at 1:1.3 and keep the macro
arrangement.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Outline (um)
     - Cells on the floorplan (um2)
     - Free area (um2)
     - Utilization
   * - P1
     - S1
     - 101.520 x 132.030
     - 2,895
     - 5,566
     - 52.0%
   * - P4
     - S3
     - 101.520 x 132.030
     - 3,177
     - 5,499
     - 57.8%
   * - P5
     - S3
     - 103.950 x 135.000
     - 3,177
     - 6,106
     - 52.0%
   * - P9
     - S6
     - 104.436 x 135.810
     - 3,178
     - 6,108
     - 52.0%
   * - P10
     - S7
     - 104.436 x 135.810
     - 3,183
     - 6,108
     - 52.1%

The free area is counted from the rows that remain after the cuts, and by
the floorplan check from the macro and keep-out boxes; the two agree to
0.1 point. For S6 the core is 13,669 um2, the macros take 5,770 um2 and
the keep-outs another 1,782 um2. The outline follows synthesis until the
RTL is frozen, and is set again from the frozen netlist.

The columns did not limit the outline: at 1:1.3 the slice is 135.8 um tall
and a column needs 126 um, so the arrangement was not changed.

Run P1 to P2: slivers over the columns
--------------------------------------

In P1 the TM macros stood 1.08 um above the entry macros, which left rows
1.29 um tall between the top of each column and the core edge, outside
any keep-out. The picture showed them as thin bands of cells over the
columns. From P2 on the TM macros sit flush with the north edge.

Run P7 to P8: a slot between the column macros
----------------------------------------------

With the macros flush with both edges, the gap between them (6.8 um at
135 um of height, less two 2 um keep-outs) kept rows that reached from the
die edge to the logic, and the placer put cells there. From P8 on,
``flow/slice/tapcell.tcl`` cuts every row across a column's x range before
the taps go in. The floorplan check counts the column as keep-out from edge
to edge, and it found none of the cells or taps there afterwards.

The check
---------

``make slice-check`` runs ``scripts/check_slice_floorplan.py`` on the
placed DEF, the floorplan DEF and the flow settings. On P10 it passed every
item: outline, macro places and orientation, no cell in a keep-out, pins on
the south edge on vertical layers, supply pins on M6, routing layers M2 to
M6, 5,347 scan flops and no plain one, and 52.0% starting utilization
(3,183 um2 of cells over 6,118 um2). ``make slice-check-bad`` turns way 0's
entry macro by 90 degrees in a copy of the DEF, and the check then failed
on three items (P9; P10 gave the same three):

::

  FAIL  macro u_table.g_way[0].u_entry.u_macro is not turned by 90 degrees (E)
  FAIL  way 0 macro u_table.g_way[0].u_entry.u_macro on the west edge, mirrored so that its pins face east (E)
  FAIL  no cell in a macro keep-out (3372 found: ...)
  3 failed

Not checked yet: scan chains (they are not stitched), and the placement of
the chains' ends.
