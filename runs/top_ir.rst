Static IR drop of the top
=========================

The top's share of the static IR limit is 2.4% of 0.7 V per rail (16.8 mV),
judged by sign-off's ir check on the routed layout. That check draws every
hub cell at its power in the workload run, loads each slice instance with the
26.27 mW of the slice's own sign-off run, and feeds each rail at the bump points
of the sign-off configuration. TR13 dropped 3.46% on VDD and 4.77% on VSS.
TR16 drops 1.90% and 1.73%, and its worst points are now the slices' own
supply nodes, which the change did not touch.

Cause
-----

Sign-off's voltage map of TR13 puts the worst points in the middle rows of the
vertical arm's channels, where the spine repeaters stand. The lines of the map
(drop 24.2 and 33.4 mV)::

  Instance,Terminal,Layer,X location,Y location,Voltage
  clock_trunk_stop_slice17987,VDD,M1,51.8940,337.7700,0.675768
  spine_repeater1922,VDD,M1,51.0300,337.7700,0.675770
  load_slew11302,VSS,M1,110.7540,337.5000,0.033378
  FILLER_743_2042,VSS,M1,111.4020,337.5000,0.033376

Along the VDD rail at y = 337.77 um in channel 1 the drop rises and falls
between the M7 straps of VDD (x = 17.1, 38.7, 60.3, 81.9 and 103.5 um):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 17.0
     - 30.5
     - 38.6
     - 50.5
     - 60.2
     - 68.1
     - 82.3
     - 91.0
     - 103.4
   * - VDD drop (mV)
     - 2.2
     - 16.3
     - 7.0
     - 24.2
     - 6.5
     - 12.7
     - 2.8
     - 5.7
     - 1.5

So the drop is local to the rails. The spine takes most of M7 over the arm,
so the grid's M2 to M7 stacks stand only under the sparse M7 straps, 21.6 um
apart for each net, and a channel cell reaches its net's nearest strap along
the M1 and M2 rails, up to 10.8 um away. The two 18 nm rails together have
about 28 ohm/um with the kit's sheet resistances. The repeater rows of a
channel draw 0.15 to 0.27 mW each over some 60 um, and channel 1 draws
2.7 mW in all. At the VSS point the nearest VSS strap is 18 um away, since
the lane along the arm's east edge must stay free of M7 supply (TR9).

The slices' power barely reaches these points. A study of the grid on TR13's
database (see below) moved the worst drop by under 1 mV with the slices at no
power. The slices' supply nodes themselves drop 11 to 13 mV.

Grid study
----------

We rebuilt the grid on TR13's routed database and solved it with the layout
tool's grid analysis, with each instance at the power of TR13's sign-off run,
each slice at 26.27 mW, the kit's sheet and via resistances and the same bump
points. On TR13's own grid this gave 3.50% and 5.00%, against sign-off's
3.46% and 4.77%, which is close enough to compare grids. The study's script
is not part of the project, and its figures are estimates; only sign-off's
figures below judge a layout.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (estimate)
     - VSS (estimate)
   * - TR13
     - 3.50%
     - 5.00%
   * - TR13, slices at no power
     - 3.39%
     - 4.81%
   * - M5 pairs every 5.4 um from x = 1.2 um, M6 pairs in the channels
     - 16.2%
     - 5.2%
   * - M5 pairs midway between the M7 straps, every 5.4 um, M6 pairs in the
       channels (TR14)
     - 1.57%
     - 1.25%
   * - as TR14, M5 pairs every 10.8 um
     - 1.69%
     - 2.58%
   * - as TR14, without the M6 pairs
     - 1.70%
     - 1.70%

The third grid put a pair on every M7 strap, where the other net's M5 strap
blocks the M2 to M7 stack, and the hub lost most of its stacks. With pairs
only every 10.8 um the east edge of each channel stayed 18 um from a VSS
connection.

Channel mesh
------------

``flow/top/pdn.tcl`` adds the slice's own mesh pattern, whose DRC passes in
the slice's sign-off, to the vertical arm:

- M5 pairs (0.12 um straps, 72 nm apart) every 5.4 um, each 2.7 um from an M7
  strap, from x = 8.9 to 106.2 um, tied to the M1 and M2 rails by a stack at
  every rail they cross;
- M6 pairs (0.288 um straps, 96 nm apart) across each channel, two per
  channel 2.0 and 7.4 um above the slice below it, and one in the rows north
  of slice 3, tied to the M5 pairs and to the M7 straps (V6 cuts at 0.078 um,
  as elsewhere in the grid).

Both are cut away over the slices, whose abstract blocks M1 to M6. The M7,
M8 and M9 straps, the lane along the arm's east edge and the bump points are
unchanged. pdngen's own channel repair, which drew M7 straps in the horizontal
arm's channels and short M7 pieces at the corners of the east lane, now draws
them on M5.

TR14 had the M5 pairs run on through the hub. TR16 takes them out below
channel 0 after pdngen (``flow/top/pdn_hub.tcl``), so the hub's grid is TR13's
shape for shape, and its cells keep their routing room. The hub's own drop was
within the limit before the change (12.4 and 9.5 mV).

Runs
----

Each run took TR13's synthesized netlist and the slice's views through the
flow from the floorplan on, with four threads on CPUs 0 to 3, in 9 to 11
minutes. Each detailed route left 516 markers between the exporter's pins and
the notch, as TR13 did, and none after the finishing pass. Sign-off ran with
``--only placement,grid,routing,antenna,power,ir,lvs -j 4`` on a copy of the
configuration whose files point to the run's build, in 11 minutes, and with
``--only slack,clocks`` in 6 minutes.

- TR14: the channel mesh with the M5 pairs through the hub, and the slice's
  LVT tap at the top (see the sign-off record).
- TR15: TR13's grid with the LVT tap, as a control. It gave TR13's cells in
  TR13's places, the fillers and decaps now LVT, and TR13's timing to the
  picosecond (-101.4 ps at SS on 100 endpoints).
- TR16: TR14 with the M5 pairs taken out of the hub.

TR16's sign-off::

  PASS  placement    4 of 4 items passed, 37 s
  PASS  grid         7 of 7 items passed, 264 s
  PASS  power        4 of 4 items passed, 318 s
        note: each pts_slice counts with the 26.27 mW of its own run
  PASS  lvs          7 of 7 items passed, 415 s
  PASS  routing      6 of 6 items passed, 548 s
  PASS  ir           2 of 2 items passed, 674 s
  ir pass drop/VDD 1.9017 % (at most 2.4), 13.3 mV at g_slice[7].u_slice (525.258, 112.137)
  ir pass drop/VSS 1.7314 % (at most 2.4), 12.1 mV at g_slice[6].u_slice (409.05, 111.753)

The same places in TR16's voltage map as in TR13's above, and the worst of
channel 1::

  clock_trunk_stop_slice17964,VDD,M1,51.8940,337.7700,0.692738
  spine_repeater1879,VDD,M1,49.9500,337.7700,0.692382
  load_slew11207,VSS,M1,110.8620,337.5000,0.004231
  spine_repeater2043,VSS,M1,44.5500,339.1200,0.007264

Worst drop of each region in sign-off's voltage maps (mV):

.. list-table::
   :header-rows: 1

   * - Region
     - VDD TR13
     - VDD TR14
     - VDD TR16
     - VSS TR13
     - VSS TR14
     - VSS TR16
   * - hub
     - 12.4
     - 6.0
     - 12.0
     - 9.5
     - 5.7
     - 9.9
   * - strip and horizontal arm
     - 9.3
     - 11.5
     - 8.0
     - 7.3
     - 7.6
     - 7.2
   * - channel 0
     - 16.0
     - 5.0
     - 5.0
     - 21.5
     - 6.1
     - 7.0
   * - channel 1
     - 24.2
     - 7.0
     - 7.6
     - 33.4
     - 6.9
     - 7.3
   * - channel 2
     - 22.4
     - 6.4
     - 6.4
     - 20.7
     - 7.0
     - 7.0
   * - channel 3
     - 18.3
     - 4.6
     - 4.5
     - 23.6
     - 4.4
     - 4.5
   * - rows north of slice 3
     - 10.9
     - 3.4
     - 3.4
     - 10.9
     - 3.2
     - 3.3
   * - slices' supply nodes
     - 13.3
     - 13.3
     - 13.3
     - 12.1
     - 12.1
     - 12.1
   * - whole die
     - 24.2 (3.46%)
     - 13.3 (1.90%)
     - 13.3 (1.90%)
     - 33.4 (4.77%)
     - 12.1 (1.73%)
     - 12.1 (1.73%)

.. image:: ../doc/images/madtom_pts_ir_channel1.png

Channel 1 and the edges of the slices around it (x = 0 to 112.75 um, y = 329.5
to 344.7 um), drawn from sign-off's voltage maps: VDD of TR13 and of TR16,
then VSS of TR13 and of TR16. The colour runs from 0 (dark blue) to 35 mV
(red), with a tick every 5 mV. Grey is the slices, whose inside the map does
not give.

Routing and timing
------------------

The routes stay clean on both runs: no router marker after the finishing pass,
and sign-off's routing check passes. TR16 has 1.147 m of signal wire and
404,170 vias against TR13's 1.141 m and 394,536. The spine's nets keep their
M7 length within 0.3% of TR15's and take 3.5% more vias.

The new grid changes the global placement, and with it the repairs and the
clock gates' useful skew, so the timing moves by tens of picoseconds either
way. The control TR15 shows that the tap change alone moves nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Failing ends
     - Setup at TT (ps)
     - Hold (ps)
     - Port skew at SS (ps)
   * - TR13, TR15
     - -101.4
     - 100
     - -6.4
     - +8.5
     - 13.5
   * - TR14
     - -121.0 (grants)
     - 78
     - +8.1
     - +0.9
     - 62.4, fails
   * - TR16
     - -77.1 (grants)
     - 58
     - +24.6
     - -0.5 (two ``eg_data`` bits at FF), fails
     - 48.1, fails

The port skew of TR14 and TR16 fails on the 128 ``spare_record`` registers
of the TM intake's stream 1, which capture the ``tm_data`` ports. The clock
matching step's useful skew put buffers in front of that stream's spare gate,
three in TR14 and two in TR16 (``clock_match: ... g_stream[1].u_spare_gate.u_icg
clocked 2 buffers later, enable slack -33.0 ps before``). In TR13 the step
delayed only stream 2's head gate, by one buffer. The step should leave alone
the gates whose registers capture ports. That is a matter of the clock step,
not of the grid, and it is not changed here.

Not checked
-----------

- DRC of TR16 has not finished (see the sign-off record). The new shapes are
  the slice's M5 and M6 pattern with its default V2 to V5 arrays, and V6 at
  the grid's 0.078 um pitch.
- Only the checks named above ran on TR14 and TR16; the rest of sign-off
  (bench, equivalence, parasitics, electrical and so on) did not.
- The slices' supply nodes are now the worst points, at 1.90% and 1.73%, as
  in TR13. Where their drop arises was not looked into.
