Top-level floorplan
===================

The top level is an L around the exporter. The hub sits in the elbow square at
the south-west corner, slices 0 to 3 stand north of it in the vertical arm and
slices 4 to 7 east of it in the horizontal arm, every slice R0 so that its
pins face south. Run TF0 was made on a throwaway slice abstract before the
slice's views existed, and TF1, the floorplan under placement TP15, on the
slice's views, both with ``make -f flow/top.mk top-floorplan``. The scripts are in flow/top/ and the
settings in flow/top/config.mk.

Die shape
---------

We tried a rectilinear die first, and it works. ``initialize_floorplan``
takes the six vertices of the L for both die and core ("Initializing floorplan
in polygon mode", "Added 2756 polygon-aware rows"), the rows stop at the
notch, and the supply grid leaves the notch empty (the floorplan check finds
no supply wire there). So the die is the L itself and the notch lies outside
it. We still put a placement blockage and an obstruction on every routing and
cut layer over the notch, because the global router works on gcells of the
bounding box. The obstruction is flush with the inner edges, so that no sliver
outside the die lies open to the router, except along the two stretches that
hold the exporter's pins, where it stands back 0.5 um: where it touched the
pins, all 258 were reported as too near a blockage (PPL-0217).

Sizes
-----

Every size follows from the slice abstract in ``flow/top/outline.tcl``. Slice
origins sit on a 0.432 um grid in x (sites, M3 and M5 tracks) and a 0.54 um
grid in y (pairs of rows), and each channel is rounded down so that it never
exceeds 12 um. With the slice at 104.436 x 135.81 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result (um)
   * - hub width, arm width
     - 2.16 west + 104.436 + 6 east lane, up to the x grid
     - 112.752
   * - spine strip
     - 45, up to the y grid
     - 45.36
   * - hub height
     - 45.36 + 135.81 + 2.16, up to the y grid
     - 183.6
   * - vertical pitch
     - 135.81 + the largest channel under 12 um on the y grid
     - 147.42 (channels 11.61, 11.88 under slice 0)
   * - horizontal pitch
     - 104.436 + the largest channel under 12 um on the x grid
     - 116.208 (channels 11.772, 11.664 west of slice 4)
   * - rows above slice 3
     - at least 6, for the TM port buffers
     - 6.75
   * - die
     - slice 7's east edge + 2.16, slice 3's north edge + 6.75
     - 579.744 x 780.3, an L with its inner corner at (112.752, 183.6)
   * - core
     - the die less 0.864 in x and 1.08 in y
     - an L with its inner corner at (111.888, 182.52)

The east lane started at 2.16 um like the other margins, and the global route
overflowed along it (6,910 of 7,045 overflows in run TG4, see the global route
record). At 6 um it still drew repair buffers onto its rows, whose wires ran
along the lane (2,055 of 2,186 overflows in TG8). It now holds no rows beside
the slices (``flow/top/lanes.tcl``), so it serves wiring alone, and the
overflow fell to 37. The throwaway abstract of TF0 (100.008 x 129.87 um,
687 pins on the south edge on M3 and M5, a full M1 to M6 obstruction, M6
supply stripes) gave a 554.256 x 746.28 um die with a 104.544 x 177.66 um hub,
close to the plan's figures.

Slices and channels
-------------------

.. list-table::
   :header-rows: 1

   * - Slice
     - Origin (um)
     - Pins face
   * - 0, 1, 2, 3
     - (2.16, 195.48), (2.16, 342.9), (2.16, 490.32), (2.16, 637.74)
     - the channel below the slice
   * - 4, 5, 6, 7
     - (124.416, 45.36), (240.624, 45.36), (356.832, 45.36), (473.04, 45.36)
     - the strip

Pins
----

``flow/top/pins.tcl`` places the pins on tracks, alternating between two
layers on each edge, and fixes them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Stretch (um)
     - Layers
   * - scan, ring, clocks, resets, test, ingress
     - west edge beside the hub, in that order from the south
     - 4 to 179.6
     - M4, M6
   * - egress
     - south edge beside the hub
     - 4 to 108.8
     - M5, M7
   * - TM
     - north end of the vertical arm
     - 4 to 108.8
     - M5, M7
   * - ``out_valid``, ``out_data[127:0]``
     - notch edge x = 112.752, at the mouth of the channel under slice 0
     - 184.1 to 195.0
     - M4, M6
   * - ``out_data[255:128]``, ``out_ready``
     - notch edge y = 183.6, at the mouth of the channel west of slice 4
     - 113.3 to 123.9
     - M5, M7

All exporter pins lie within 12 um of the inner corner, inside the 40 um that
the specification allows.

Supply grid and bumps
---------------------

``flow/top/pdn.tcl`` builds M1 and M2 rails in every row, M7 straps (0.544
um, each net every 21.6 um) that meet the rails and the slices' M6 supply
pins, and M8 and M9 straps (1.6 um, each net every 8.64 um). The M7 straps
cover 97 of the 1,762 M7 tracks across the vertical arm, which the spine
needs. The feed points stand for the chip's bumps: each rail has bumps on a
43.2 um square pitch, VSS offset by half a pitch in x and y, and each bump is
a 16 um pad whose points lie on every M9 strap of its net under the pad, 4 um
apart. ``make -f flow/top.mk top-bumps`` writes them as the [power] sources
for sign-off (build/top/bumps/bumps.toml). On TF1 that is 104 VDD bumps with
746 points and 80 VSS bumps with 636 points. From the sign-off notes' data
point (1.3% of drop at 1.6 W/mm2 with 50 um between a rail's bumps and 16 um
pads), this pitch should hold the top's 2% share at about 1.5 W/mm2 over the
slices.

An estimate on the placed grid of TP15 (``make -f flow/top.mk top-ir``) feeds
the same points at 0.7 V, draws 1.5 W/mm2 from each slice's outline (21.3 mW a
slice, the five macros' 4 mW each included) and the hub's cells at their own
power, and takes the extraction rules' resistance for M8 and M9, which the
platform's LEF lacks::

  VDD  Total power 1.71e-01 W  Worstcase IR drop 6.33e-03 V  Percentage drop 0.90 %
  VSS  Total power 1.71e-01 W  Worstcase IR drop 3.21e-03 V  Percentage drop 0.46 %

The worst point is slice 7, at the far end of the horizontal arm. The analysis
puts each slice's load on one node, so it says nothing of the drop inside a
slice, and the hub's power comes from default activity, not the workload.
Sign-off's own IR check has not been run.

Check
-----

``scripts/check_top_floorplan.py`` (``make -f flow/top.mk top-check``) holds
the floorplan and placed DEFs and config.mk to the targets: channels of at
most 12 um, slices R0 and fixed, pin sides by interface, the notch blocked on
M1 to M9 with nothing placed or drawn in it, supplies on M8 and M9, and
signals on M1 to M7. On TF1 and on the final placement::

  die 579.744 x 780.300 um, inner corner at (112.752, 183.600)
  slices 104.436 x 135.810 um; widest channel 11.880 um
  864 pins, blocked layers in the notch: M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V0 ... V9
  PASS: top floorplan

It was seen to fail on a copy of TF0's DEF with slice 5 turned FS, one TM pin
moved off its edge and the M7 obstruction renamed::

  FAIL: slice 5 (g_slice\[5\].u_slice) is FS, not R0
  FAIL: pin tm_data[5] is not on the north end of the vertical arm (None at None)
  FAIL: the notch is not blocked on M7
