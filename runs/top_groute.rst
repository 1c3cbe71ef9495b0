Global route of the top level
=============================

The design review of the plan asked for the first top-level global route to
be recorded with its overflow and the track use over the vertical arm and in
the spine strip. ``make -f flow/top.mk top-groute`` routes the placed top with
the platform's layer adjustment (0.25 on M2 to M7), signals on M2 to M7 and
the long nets kept to the upper layers, writes the guides and the congestion
report, and times the design on the global routes. ``flow/top/track_usage.py``
then counts the nets whose guides cross a cut line: across the vertical arm
over the middle of each slice, where M7 is the only layer, and across the
strip under the middle of each slice of the horizontal arm, on the three
layers that carry its east-west runs. Free tracks are the tracks less those
under supply straps.

Track use
---------

Run TG9, on placement TP15 (see the placement record):

.. list-table::
   :header-rows: 1

   * - Cut
     - Layer
     - Nets
     - Free tracks
     - Use of free tracks
   * - over slice 0
     - M7
     - 765
     - 1,665
     - 46%
   * - over slice 1
     - M7
     - 775
     - 1,665
     - 47%
   * - over slice 2
     - M7
     - 766
     - 1,665
     - 46%
   * - over slice 3 (the TM bus alone)
     - M7
     - 130
     - 1,665
     - 8%
   * - strip under slice 4
     - M2, M4, M6
     - 52, 549, 388
     - 1,260, 945, 709
     - 4%, 58%, 55%
   * - strip under slice 5
     - M2, M4, M6
     - 43, 544, 377
     - 1,260, 945, 709
     - 3%, 58%, 53%
   * - strip under slice 6
     - M2, M4, M6
     - 215, 591, 312
     - 1,260, 945, 709
     - 17%, 63%, 44%
   * - strip under slice 7
     - M2, M4, M6
     - 0, 222, 155
     - 1,260, 945, 709
     - 0%, 23%, 22%

Over the vertical arm the spine takes 46 to 47% of the free M7 tracks, about
62% of what the layer adjustment leaves, close to the plan's 53% of raw tracks
and 70% after adjustment. In the strip M4 carries up to 63% and M6 up to 55%,
and M2 is nearly free, so the strip has room.

Overflow
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow (gcell edges)
     - Die above 100%
     - Tightest spot (um)
     - WNS on global routes (ps)
     - TNS (ps)
   * - TG1
     - TP7
     - 3,889
     - 1.4%
     - 144% at (102.6, 343.1), the lane beside slice 1
     - -304.6
     - -39,216
   * - TG2
     - TP8
     - 20,120
     - 1.3%
     - 401% at (59.3, 490.2), slice 2's pin field
     - -322.3
     - -43,112
   * - TG3
     - TP9
     - 6,361
     - 0.5%
     - 121% at (108.3, 323.8), the lane beside slice 0
     - -213.1
     - -5,076
   * - TG4
     - TP10
     - 7,045
     - 0.4%
     - 122% at (108.3, 245.1), the lane beside slice 0
     - -102.3
     - -1,164
   * - TG5
     - TP11
     - 7,114
     - 0.4%
     - 121% at (108.3, 196.1), the lane beside slice 0
     - -170.3
     - -2,132
   * - TG6
     - TP12
     - 607
     - 0.5%
     - 114% at (39.9, 343.1), channel 1
     - -81.1
     - -597
   * - TG7
     - TP13
     - 32
     - 0.3%
     - 111% at (66.1, 343.1), channel 1
     - -101.3
     - -2,953
   * - TG8
     - TP14
     - 2,186
     - 0.0%
     - 115% at (103.7, 194.9), the lane beside slice 0
     - -178.4
     - -9,958
   * - TG9
     - TP15
     - 37
     - 0.4%
     - 112% at (28.5, 490.2), slice 2's pin field
     - -133.4
     - -4,721

Hold on the global routes was met by 12 to 17 ps in every run.

TG2 packed all merge gates and repeaters of a stop around the middle of its
channel, where the slice's pins come down, and the channels overflowed on M2,
M4 and M6 (17,595 of the 20,120 overflows lay in the vertical arm's
channels). Lining the repeaters and merge gates up under the pins they feed
(TP9) took that away. From TG3 to TG5 nearly all overflow lay in the 2 um lane
between the vertical arm's slices and the notch (6,910 of 7,045 in TG4), on M3,
M5 and M7, and a flush notch blockage (TG5) did not change it. A 6 um lane (TG6)
cut the overflow to 607, and TG8 showed what was left: repair buffers placed
on the lane's rows drew their wires along it (2,055 of 2,186). With the lane
free of rows, TG9 has 37 overflows, on M6 (17), M7 (11) and the others, spread
over 0.4% of the die at up to 112%.

TG9 by layer::

  Layer    Resource    Demand   Usage   Max H / Max V / Total
  M2        1676403     76405   4.56%       0 /  0 /   0
  M3        2058920    102076   4.96%       0 /  1 /   3
  M4        1586873    435588  27.45%       1 /  0 /   2
  M5        1526499    276547  18.12%       0 /  1 /   4
  M6        1045733    299920  28.68%       1 /  0 /  17
  M7        2989320    823583  27.55%       0 /  1 /  11
  Total    10883748   2014119  18.51%       2 /  3 /  37

20,866 nets, 1,225,300 um of wire and 280,344 vias.

Timing on the global routes
---------------------------

On the global routes the worst slack comes out 70 to 165 ps below the
placement estimate, and TG9's worst slack is -133.4 ps (TNS -4,721 ps) against
-32.8 ps at placement. The worst paths by register:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Wire delay (ps)
     - Length (um)
     - Wire ps/mm (best)
   * - ``tm_data`` to the intake
     - -133.4
     - 208
     - 769
     - 741 (348)
   * - hub launch register to slice 3 ``st_eg_id``
     - -107.5
     - 275
     - 634
     - 1,084 (349)
   * - slice 3 ``mg_count`` to the arbiter's grant
     - -94.3
     - 234
     - 646
     - 771 (347)
   * - slice 3 ``cr_clear_done`` to the hub
     - -90.0
     - 236
     - 800
     - 846 (348)
   * - slice 3 ``mg_data`` to the arm capture register
     - -81.5
     - 471
     - 642
     - 858 (348)

The wires run at two to three times the delay per millimetre that the best
wiring on these layers would give, so the repeaters and the layer choice on the
global routes, not the distance, set these paths. They are the next work: a
repair on the global routes with wider spacing for the spine's nets, and the
place of the hub's capture and intake registers next to the arms.

Closing the global routes
-------------------------

Run TG10 is on placement TP16, which holds four changes decided from TG9's
worst paths and congestion report, and the scan flops (see the clock tree
and routing records).

1. A spine leg now gets a repeater at every stop that it passes, also at the
   first stop beside its driver and at the last stop before its farthest load.
   In TG9 the rule left out a stop within 20 um of either end, so a TM bit was
   driven by the channel 1 repeater over 160 um into the hub, where the repairs
   strung four small buffers (two BUFx3, a BUFx2, a BUFx3) through the lane and
   back. A launch register's inverter at the top of the hub likewise drove the
   145 um to channel 1 through an HB1xp67 that alone took 158 ps.
2. Global routing keeps 10% of M6 and M7 and 15% of M3 to M5 (25% of M2), in
   ``flow/top/fastroute.tcl``, where the platform keeps 25% of every layer.
   With 25% of M7 held back, spine nets left their straight track for jogs on
   M2 and M4 in the channels: one hop of 147 um took 134 ps with a 27 um jog on
   M2. The reported overflow of TG9 was over the reserve alone ("all have free
   tracks").
3. Soft placement blockages 1.35 um deep under each slice's pin field, so that
   the placer keeps logic out of the rows where the slices' pins come down. A
   hard blockage failed the legalizer's check on the taps in those rows.
4. The stop above slice 3 gets no repeater for a load at the die's edge (TP17):
   in TP16 ``tm_ready`` passed a repeater 3 um from its port buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow (gcell edges)
     - WNS on global routes (ps)
     - TNS (ps)
     - Failing registers and ports
   * - TG9
     - TP15
     - 37
     - -133.4
     - -4,721
     - 18
   * - TG10
     - TP16, changes 1 to 3
     - 0
     - -116.5
     - -142.3
     - 3 (``tm_ready``, two intake valid registers from ``tm_valid``)
   * - TG11
     - TP17, change 4
     - 0
     - -122.8
     - -122.8
     - 1 (``tm_ready``)

TG11 by layer::

  Layer    Resource    Demand   Usage   Max H / Max V / Total
  M2        1653796     66416   4.02%       0 /  0 /   0
  M3        2237497    117838   5.27%       0 /  0 /   0
  M4        1770029    426607  24.10%       0 /  0 /   0
  M5        1697389    242853  14.31%       0 /  0 /   0
  M6        1374692    301596  21.94%       0 /  0 /   0
  M7        3918016    834726  21.30%       0 /  0 /   0

On TG11's global routes the worst spine paths keep 54.6 ps (steering), 5.1 ps
(merge), 134.9 ps (credits and clear flags) and 223.4 ps (grants), with ideal
clocks as before. Hold is met by 13.0 ps.

The one failing end is the ready output to the TM's pins at the north end of
the arm::

  stage_second$_DFF_PN0_/QN (DFFASRHQNx1)     59.6
  rebuffer (BUFx3), _13302_ (OA222x2)          75.4
  rebuffer (BUFx6f), _13307_ (NOR2x2)          45.1
  two buffers, five spine repeaters (BUFx12f)  ~330 for 878 um
  output869 (BUFx12f) to tm_ready              20.7
  621.5 arrival, 505.0 required, -122.8 slack

The wire runs at about 380 ps/mm, close to the best of these layers (350
ps/mm), so the miss is the gating logic between the port reset synchronizer,
the ready flag and the port (about 150 ps with its buffers) in front of 880
um of wire within the port's 430 ps. This is a path of the hub's RTL: the ready
is formed after the register, not in it. The TM pins' move to the elbow
removes the wire.

What was not run on these routes: extraction and any check of the routes
themselves.
