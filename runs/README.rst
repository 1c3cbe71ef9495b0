Runs
====

Each run of a level is listed here with the last stage it reached. Timing
is at SS (0.63 V, 100 C) in the func mode with 5% OCV (10% on the SRAM
macros, which have a typical view only), 27 ps of setup and 8 ps of hold
uncertainty, ideal clocks and wires estimated from the placement. From C1
on the clocks are propagated through the built tree, and from R1 on the
wires are extracted from the routed layout. Hold is at FF. Figures that rest on the SRAMs' typical-only view are estimates.
Area is standard-cell area without taps and macros. The records named in
the last column say what a run decided.

pts_slice
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S0
     - synthesis
     - -212 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,591
     - `First synthesis <slice_synth.rst>`_
   * - S1
     - synthesis
     - -3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,560
     - `First synthesis <slice_synth.rst>`_
   * - S2
     - synthesis
     - -35 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,517
     - `First synthesis <slice_synth.rst>`_
   * - S3
     - synthesis
     - -6 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,826
     - `First synthesis <slice_synth.rst>`_
   * - S4
     - synthesis
     - -54 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,913
     - `First synthesis <slice_synth.rst>`_
   * - S5
     - synthesis
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,810
     - `First synthesis <slice_synth.rst>`_
   * - S6
     - synthesis
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,785
     - `First synthesis <slice_synth.rst>`_
   * - S7
     - synthesis
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,789
     - `First synthesis <slice_synth.rst>`_
   * - P1
     - placement
     - -45.6
     - -48,242
     - not run
     - not routed
     - not routed
     - 3,040
     - `Slice floorplan <slice_floorplan.rst>`_
   * - P2
     - placement
     - -70.6
     - -56,516
     - not run
     - not routed
     - not routed
     - 2,990
     - `Slice placement <slice_place.rst>`_
   * - P3
     - placement and repair
     - -29.7
     - -25,669
     - not run
     - not routed
     - not routed
     - 2,982
     - `Slice placement <slice_place.rst>`_
   * - P4
     - placement and repair
     - -56.9
     - -91,218
     - not run
     - not routed
     - not routed
     - 3,382
     - `Slice floorplan <slice_floorplan.rst>`_
   * - P5
     - placement and repair
     - -62.9
     - -90,472
     - not run
     - not routed
     - not routed
     - 3,353
     - `Slice placement <slice_place.rst>`_
   * - P6
     - placement and repair
     - -35.2
     - -26,877
     - not run
     - not routed
     - not routed
     - 3,353
     - `Slice placement <slice_place.rst>`_
   * - P7
     - placement and repair
     - -14.6
     - -958
     - -3.5
     - not routed
     - not routed
     - 3,453
     - `Slice placement <slice_place.rst>`_
   * - P8
     - placement and repair
     - +23.8
     - 0
     - +5.6
     - not routed
     - not routed
     - 3,407
     - `Slice floorplan <slice_floorplan.rst>`_
   * - P9
     - placement and repair
     - +20.7
     - 0
     - +2.6
     - not routed
     - not routed
     - 3,395
     - `Slice placement <slice_place.rst>`_
   * - P10
     - placement and repair
     - +25.8
     - 0
     - +2.3
     - not routed
     - not routed
     - 3,373
     - `Slice placement <slice_place.rst>`_
   * - P11
     - placement, chains stitched
     - +23.4
     - 0
     - -8.4
     - not routed
     - not routed
     - 3,365
     - `Slice scan chains <slice_scan.rst>`_
   * - C1
     - clock tree
     - -35.9
     - -35.9
     - +7.6
     - not routed
     - not routed
     - n/a
     - `Slice clock tree <slice_cts.rst>`_
   * - C2
     - clock tree
     - -33.1
     - -33.1
     - +8.0
     - not routed
     - not routed
     - n/a
     - `Slice clock tree <slice_cts.rst>`_
   * - C3
     - clock tree
     - -25.9
     - -25.9
     - +9.4
     - not routed
     - not routed
     - n/a
     - `Slice clock tree <slice_cts.rst>`_
   * - C4
     - clock tree
     - -19.4
     - -25.5
     - +8.8
     - not routed
     - not routed
     - n/a
     - `Slice clock tree <slice_cts.rst>`_
   * - C5
     - clock tree
     - -29.9
     - -29.9
     - +10.0
     - not routed
     - not routed
     - n/a
     - `Slice clock tree <slice_cts.rst>`_
   * - C6
     - clock tree
     - -21.2
     - -21.2
     - +8.8
     - not routed
     - not routed
     - n/a
     - `Slice clock tree <slice_cts.rst>`_
   * - R1
     - routed, GDS
     - not read
     - not read
     - not read
     - 15 edges
     - 344
     - not read
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R2
     - routed, GDS
     - +1.4
     - 0
     - +8.1
     - 0
     - 0
     - 3,801
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R3
     - routed, GDS
     - +4.8
     - 0
     - +7.5
     - 3 edges
     - 0
     - 3,836
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R4
     - routed, GDS
     - +6.5
     - 0
     - +8.9
     - 1 edge
     - 0
     - 3,825
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R5
     - routed, GDS
     - +6.0
     - 0
     - +9.8
     - 1 edge
     - 0
     - 3,826
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R6
     - routed, GDS
     - +4.5
     - 0
     - +9.2
     - 0
     - 0
     - 3,824
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R7
     - routed, GDS
     - -0.3
     - -0.3
     - +9.5
     - 0
     - 0
     - 3,809
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R8
     - routed, GDS
     - +24.3
     - 0
     - +10.0
     - 0
     - 0
     - 3,836
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R9
     - routed, GDS
     - +15.4
     - 0
     - +10.2
     - 0
     - 0
     - 3,850
     - `Slice routing and sign-off <slice_route.rst>`_
   * - R10
     - routed, GDS
     - +17.5
     - 0
     - +10.5
     - 0
     - 0
     - 3,633
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R11
     - routed, GDS
     - +15.6 (sign-off +18.1)
     - 0
     - +8.5 (sign-off +8.0)
     - 0
     - 0
     - 3,630
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R12
     - routed, GDS
     - +18.1
     - 0
     - +5.9
     - 0
     - 0
     - 3,682
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R13
     - routed, GDS
     - +15.9
     - 0
     - +10.4
     - 0
     - 0
     - 3,615
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R14
     - routed, GDS
     - +15.5 (sign-off +15.4)
     - 0
     - +8.5 (sign-off +7.9)
     - 0
     - 0
     - 3,613
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R15, R16
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R17
     - tree (stopped)
     - -10.3 (enable)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R18
     - routed, GDS
     - +15.7
     - 0
     - +10.3
     - 0
     - 0
     - 3,589
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R19
     - routed, GDS
     - +10.6
     - 0
     - +10.1
     - 0
     - 0
     - 3,579
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R20
     - routed, views
     - +9.6
     - 0
     - +8.7
     - 0
     - 0
     - 3,585
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R21
     - routed, views
     - +18.7
     - 0
     - +8.5
     - 0
     - 0
     - 3,595
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R22
     - routed, views
     - +20.5
     - 0
     - +8.7
     - 0
     - 0
     - 3,594
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R23
     - routed, views
     - +8.8 (sign-off +10.3)
     - 0
     - +9.9 (sign-off +9.2)
     - 0
     - 0
     - 3,599
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R24
     - routed, views
     - n/a
     - 0
     - +9.7
     - 0
     - 0
     - 3,599
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R25, R26
     - routed, views
     - +11.3, +13.5
     - 0
     - +6.4, +8.1
     - 0
     - 0
     - 3,600, 3,609
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R27
     - routed, views
     - +5.2
     - 0
     - +8.6
     - 0
     - 0
     - 3,551
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R28
     - routed, views; sign-off, whole again with the repository at 06d3196: SIGNOFF PASS, 29 checks
     - +9.0 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 3,561
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - R29
     - routed, views
     - +13.8
     - 0
     - +8.0
     - 0
     - 0
     - 3,609
     - `Hold buffer recovery <hold_recovery.rst>`_

The RTL changed under several of these runs: S0 to P3 have a 20-entry
queue, P4 on a 24-entry queue, P7 a reworked queue, issue and output
stage, and P8 on a queue that takes its arrivals from registers. The
records give the netlist of each run.

The early sign-off runs on P9's and P10's DEF (``signoff run signoff/pts_slice.toml
--early build/slice/place.def --out build/signoff_early_slice``) passed
lock, placement (taps), constrained and exceptions, and failed sdc only
because the configuration has no ``[[timing.port]]`` entries yet for the
slice's port budgets, drivers and loads.

The C runs tried the clock tree on the first stitched placement and are
not carried further. The R runs place, build the tree and route anew;
P11's figures are those of R7 and R8, whose placement is the same. R2 and
R6 give sign-off's figures, the others the flow's own report. R9 is the
slice that the views for the top come from, and the routing record gives
the sign-off runs on R8 and R9.

madtom_pts
----------

The top level is timed in the same way, with the slices by their slow view.
Overflow is the global router's count of gcell edges over capacity, and area
is the standard-cell area of the placed top without taps and slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - TS2
     - synthesis
     - -182.7 (estimate)
     - -29,400
     - n/a
     - n/a
     - n/a
     - n/a
     - `Synthesis of the top level <top_synth.rst>`_
   * - TF1
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Top-level floorplan <top_floorplan.rst>`_
   * - TP7
     - placement and repair
     - -82.6
     - -731
     - +13.7
     - 3,889 (TG1)
     - not routed
     - 3,168
     - `Top-level placement <top_place.rst>`_
   * - TP8
     - placement and repair
     - -46.7
     - -273
     - +13.6
     - 20,120 (TG2)
     - not routed
     - 3,202
     - `Top-level placement <top_place.rst>`_
   * - TP10
     - placement and repair
     - -31.5
     - -74
     - +18.7
     - 7,045 (TG4)
     - not routed
     - 3,149
     - `Top-level placement <top_place.rst>`_
   * - TP12
     - placement and repair
     - -42.3
     - -262
     - +15.9
     - 607 (TG6)
     - not routed
     - 3,134
     - `Global route <top_groute.rst>`_
   * - TP14
     - placement and repair
     - -13.5
     - -14
     - +13.5
     - 2,186 (TG8)
     - not routed
     - 3,151
     - `Top-level placement <top_place.rst>`_
   * - TP15
     - placement and repair, global route
     - -32.8 (-133.4 on global routes)
     - -200 (-4,721)
     - +13.1 (+12.7)
     - 37 (TG9)
     - not routed
     - 2,952
     - `Global route <top_groute.rst>`_
   * - TS3
     - synthesis, RTL with the 44-entry queue and the early credit
     - -151.4 (estimate)
     - -33,274
     - n/a
     - n/a
     - n/a
     - n/a
     - `Synthesis of the top level <top_synth.rst>`_
   * - TP16
     - placement and repair, scan flops, global route
     - -73.5 (-116.5 on global routes)
     - -218 (-142)
     - +19.8
     - 0 (TG10)
     - not routed
     - 3,879
     - `Global route <top_groute.rst>`_
   * - TP17
     - placement and repair, global route
     - -87.0 (-122.8 on global routes)
     - -94 (-123)
     - +19.8 (+13.0)
     - 0 (TG11)
     - not routed
     - 3,763
     - `Global route <top_groute.rst>`_
   * - TC1
     - clock tree and repair
     - -232.9
     - n/a
     - -14.3
     - n/a
     - not routed
     - n/a
     - `Clock trees <top_clock.rst>`_
   * - TC3
     - clock tree and repair
     - -221.8
     - n/a
     - -324.8
     - n/a
     - not routed
     - n/a
     - `Clock trees <top_clock.rst>`_
   * - TC5
     - clock tree and repair, global route (TG12)
     - -254.9 (-215.0 on global routes)
     - n/a (-2,129)
     - +10.0 (+7.9)
     - 0
     - not routed
     - 4,090 (4,534)
     - `Clock trees <top_clock.rst>`_
   * - TR1
     - detailed route, sign-off timing
     - -179.1
     - -5,896
     - func met, shift -183.9
     - 0
     - 0
     - 4,534
     - `Routing <top_route.rst>`_
   * - TR2
     - detailed route, repair on the routes, sign-off timing
     - -187.4
     - -5,061
     - +6.7
     - 0
     - 0
     - 4,550
     - `Routing <top_route.rst>`_
   * - TR3
     - detailed route, repair on the routes, GDS, sign-off timing
     - -194.4
     - -4,994
     - +6.7
     - 0
     - 0
     - 4,557
     - `Routing <top_route.rst>`_
   * - TR4
     - detailed route, failed (22,473 markers)
     - not timed
     - not timed
     - not timed
     - 0
     - 22,473
     - n/a
     - `Routing <top_route.rst>`_
   * - TR5
     - new RTL (TS4, 10,619 cells): clock tree, global route; detailed
       route stopped on 8 markers
     - -46.4 after the tree (-74.8 on global routes)
     - n/a
     - +10.0 after the tree
     - 0
     - 8
     - n/a
     - `Routing <top_route.rst>`_
   * - TR6
     - ready without the valid ports; detailed route failed
     - -33.5 after the tree (flow's estimate)
     - n/a
     - +10.0 after the tree
     - 0
     - 23,324
     - n/a
     - `Routing <top_route.rst>`_
   * - TR7
     - TM intake seeded at the hub's corner; sign-off timing, whole run
       stopped in DRC
     - -157.1
     - n/a
     - met
     - 0
     - 0
     - n/a
     - `Routing <top_route.rst>`_
   * - TR8
     - spacing rule on 806 TM and merge-count nets; detailed route failed
     - -494 on global routes (flow's estimate)
     - n/a
     - n/a
     - 0
     - 32,440
     - n/a
     - `Routing <top_route.rst>`_
   * - TR9
     - VDD-first M7 pattern; detailed route diverged, stopped
     - not timed
     - n/a
     - n/a
     - 0
     - about 66,000
     - n/a
     - `Routing <top_route.rst>`_
   * - TR10
     - original M7 pattern, TM box off the west edge; sign-off but DRC
     - -126.6
     - n/a
     - met
     - 0
     - 0
     - 4,546
     - `Routing <top_route.rst>`_
   * - TR11
     - reset bypass rewrite; stopped in detailed route for the next fix
     - not timed
     - n/a
     - n/a
     - 0
     - not finished
     - n/a
     - `Routing <top_route.rst>`_
   * - TR12
     - hub chains gated by scan_en; sign-off
     - -77.7
     - -2,249
     - +10.5
     - 0
     - 0
     - 4,808
     - `Routing <top_route.rst>`_
   * - TR13
     - V6 arrays of the grid's stacks at the kit's pitch; sign-off
     - -101.4
     - -2,595
     - +8.5
     - 0
     - 0
     - 4,536
     - `Sign-off of the top <top_signoff.rst>`_
   * - TR14
     - M5 and M6 mesh in the vertical arm and through the hub, LVT taps;
       sign-off ir, lvs, routing, slack
     - -121.0
     - -2,879
     - +0.9
     - 8
     - 0
     - 4,557
     - `Static IR drop of the top <top_ir.rst>`_
   * - TR15
     - TR13's grid with LVT taps (control); sign-off slack
     - -101.4
     - -2,595
     - +8.5
     - 2
     - 0
     - 4,536
     - `Static IR drop of the top <top_ir.rst>`_
   * - TR16
     - TR14's mesh kept out of the hub; sign-off ir, lvs, routing, slack
     - -77.1
     - -1,428
     - -0.5
     - 0
     - 0
     - 4,464
     - `Static IR drop of the top <top_ir.rst>`_

   * - TR17
     - port stages (c1deb3a), TM stage's registers in the channel between slices 0 and 1; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - 49,052
     - n/a
     - `Place of the TM stage <top_stage.rst>`_
   * - TR18
     - stage's gates with it, staggered seeds, halos cut at the channel; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - about 54,000 after the first pass, stopped
     - n/a
     - `Place of the TM stage <top_stage.rst>`_
   * - TR19
     - slot select in the channel, intake's TM registers seeded under the arm; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - about 55,000 after the first pass, stopped
     - n/a
     - `Place of the TM stage <top_stage.rst>`_
   * - TR20
     - TR13's flow with the port stages; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - 41,433 after the first pass, stopped
     - n/a
     - `Place of the TM stage <top_stage.rst>`_
   * - TR21
     - TM stage seeded at the hub's north-west corner; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - 1,210 (0 after a second start)
     - n/a
     - `Place of the TM stage <top_stage.rst>`_
   * - TR22
     - spine stops out of the east lane, second router start; sign-off slack
     - -127.6
     - -7,475
     - met
     - 0
     - 0
     - not kept
     - `Place of the TM stage <top_stage.rst>`_
   * - TR23
     - TR19 with TR22's spine stops; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - 77,505 after the first pass, stopped
     - n/a
     - `Place of the TM stage <top_stage.rst>`_
   * - TR26
     - TR22 with TR16's supply mesh and LVT taps, scan-enable leaves of 24, useful skew from the extracted merge chain; sign-off slack
     - -207.9
     - -8,773
     - not timed
     - 0
     - 0
     - not kept
     - `Place of the TM stage <top_stage.rst>`_
   * - TR27
     - TR26 with a repeater beside each merge gate; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - about 39,000 after the first pass, stopped
     - n/a
     - `Place of the TM stage <top_stage.rst>`_

   * - TR28
     - TR26's tree with the route repair that keeps buffers off the slices;
       sign-off but DRC
     - -136.3
     - -8,237
     - met
     - 0
     - 0
     - 5,051
     - `Place of the TM stage <top_stage.rst>`_
   * - TR29
     - TR28's placement, useful-skew buffers of 6 drive; sign-off, DRC on its
       own; layout of record
     - -168.0
     - -9,293
     - +9.6
     - 0
     - 0
     - 5,071
     - `Place of the TM stage <top_stage.rst>`_
   * - TR30
     - TR29 rebuilt from a clean checkout, then useful skew on the routed layout by sign-off's extraction; sign-off's slack, clocks, electrical
     - -64.3
     - -1,285
     - +12.3
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR31
     - TR30 with twice the spacing on the TM bus's 782 nets; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - 39,278, stopped
     - n/a
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR32
     - as TR31, on M7 and the 520 stretches over the arm only; detailed route
     - not timed
     - n/a
     - n/a
     - 0
     - 49,482 after the third pass, stopped
     - n/a
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR33
     - route skew with the port window, the reference kept, setup repair and near-branch delay cells
     - -53.7
     - -862
     - +12.3
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR34
     - TR33 with the slow-edge pass
     - -53.6
     - -893
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR35
     - TR34, the reference joins its group before the hold repair
     - -90.3 (ig_ready)
     - n/a
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR36
     - the reference joins after the hold repair
     - -53.6
     - -842
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR37
     - two passes of the route skew; the release's flow
     - -50.8
     - -467
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR38
     - TR37 with BUFx12f cells for large leaves; the release's flow
     - -50.8
     - -580
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR40
     - grants and TM slots listed as clocked apart for pin timing, moved freely; the reference register's own buffers
     - -5.5
     - -7.3
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR41
     - hold delay cells where a short path leaves the paths with no slack to spare
     - -2.2
     - -2.9
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR42
     - hold repair keeping 5 ps of setup slack
     - -0.7
     - -0.7
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR43
     - hold repair keeping 10 ps of setup slack
     - +8.7
     - 0
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR44
     - TM slots aim for 45 ps, tight clock gates in LVT; flat timing passes; the release's flow
     - +9.2
     - 0
     - met
     - 0
     - 0
     - not recorded
     - `Useful skew on the routed layout <top_route_skew.rst>`_
   * - TR45
     - hold cells, chains by clock arrival; slice views R9 to the tree, R20 after
     - -36.2 (sign-off)
     - -163
     - met
     - 0
     - 0
     - 4,877
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR46
     - as TR45 on R21
     - -26.3 (sign-off)
     - -108
     - met
     - 0
     - 0
     - 4,901
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR47
     - hold cells taken off the groups' late paths, slow-edge buffers halfway; R22
     - -37.4 (sign-off)
     - -146
     - met
     - 0
     - 0
     - 4,792
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR48
     - as TR47, leaves of a gate branch ordered by place alone (not kept)
     - -18.3 (sign-off)
     - -39.5
     - met
     - 0
     - 0
     - 4,937
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR49
     - the flow of R28 at both levels
     - -62.4 (sign-off)
     - -273.6
     - met
     - 0
     - 0
     - 4,739
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR50
     - TR49's detailed route, the useful-skew passes' setup repair adds no buffers
     - -81.0 (flow)
     - n/a
     - +13.5
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR51
     - the flow of TR50 with R29's slice
     - -43.0 (sign-off)
     - -121.3
     - met
     - 0
     - 0
     - 4,808
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR52
     - TR49's placement, tree and routes anew: chains start on an ordinary register, no buffer stacked beside a strong driver
     - -37.0 (sign-off)
     - -69.7
     - met
     - 0
     - 0
     - 4,832
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR53
     - TR52 with all of the grants' registers on one leaf at the tree (stopped after the first useful-skew pass)
     - -130 (flow)
     - n/a
     - n/a
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR54
     - TR52's routed layout, the last repair: slow stretches routed again with twice the spacing
     - -37.0 (sign-off)
     - -69.7
     - met
     - 0
     - 0
     - 4,832
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR55
     - TR52's tree, twice the spacing on 22 count, grant and tm_ready nets; first-route layers in the later sessions
     - -64.2 (sign-off)
     - -306.2
     - met
     - 0
     - 0
     - 4,854
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR56
     - TR52's detailed route, repairs again: a leaf's registers moved on their own, the last repair
     - -36.3 (sign-off)
     - -54.6
     - met
     - 0
     - 0
     - 4,838
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR57
     - TR52's tree, twice the width and spacing on 57 nets in both arms (stopped)
     - -185 (flow, before the useful skew)
     - n/a
     - n/a
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR58
     - TR56 from TR52's tree with twice the spacing on tm_ready (stopped)
     - -89.5 (flow)
     - n/a
     - n/a
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR59
     - TR52's detailed route, TR56 with threshold swaps on the groups' short paths
     - -36.5 (sign-off)
     - -43.1
     - met
     - 0
     - 0
     - 4,830
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR60
     - TR52's detailed route, TR59 with the last repair on the short output paths
     - -8.9 (sign-off)
     - -8.9
     - met
     - 0
     - 0
     - 4,831
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR61
     - the committed flow of b508c61 from synthesis
     - -21.0 (sign-off)
     - -34.8
     - met
     - 0
     - 0
     - 4,852
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR62
     - TR61's detailed route, local repair-buffer pairs off short register paths (none taken; not kept)
     - -61.4 (flow, as TR61)
     - n/a
     - n/a
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR63
     - TR61's detailed route, larger drives on the paths out that hold a group back; sign-off slack, clocks, electrical
     - +3.1 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0
     - 4,852
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR64
     - TR63 with the last repair's check after each reroute, two rounds; sign-off slack, electrical
     - +3.0 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR65
     - TR61's detailed route, the repairs of 68f2b31 (last repair up to four rounds); sign-off placement, electrical, slack, clocks all pass; TR66, 68f2b31 built from synthesis, gives the same final DEF byte for byte
     - +3.0 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0
     - 4,852
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TR67
     - the build of ``make signoff`` of a36d115 (sign-off figures equal to TR65's) with the port paths' last repair of 71cb1ea (route_ports.tcl) on its routed layout; flat timing and sign-off slack, clocks, electrical, placement pass
     - +3.0 (sign-off); +5.6 (flat timing)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0
     - 4,852
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TE1
     - I/O ECO on TR13: TM pins on the west edge beside the elbow; sign-off
     - -32.9
     - -90.2
     - +8.5
     - 0
     - 0
     - 4,424
     - `I/O ECO revision <eco.rst>`_
   * - TE2
     - I/O ECO on TR29; its own checks, sign-off but DRC
     - -144.2
     - -3,686
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE3
     - TE2 with the exporter's pin swaps and gate copies and the slow-edge
       buffers spread; script only, own checks, sign-off's slack, IR,
       electrical, frozen and equiv
     - -147.0
     - -3,671
     - +9.6
     - 0
     - 0
     - 4,968
     - `I/O ECO revision <eco.rst>`_
   * - TE4
     - TE3's script by make eco on TR29 rebuilt from a clean checkout; sign-off without its DRC (stopped)
     - -147.0
     - -3,671
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE5
     - ECO on TR33, moves judged on sign-off's extraction; slack, electrical, frozen, ir
     - -29.7
     - -104
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE6
     - ECO on TR34; slack, electrical, ir, clocks
     - -30.3
     - -109
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE7
     - ECO on TR38 in the make signoff run of c8dfd1b; own checks, sign-off stopped during its DRC
     - -29.6
     - -94
     - met
     - 0
     - 0
     - not recorded
     - `Release candidate <release.rst>`_
   * - TE8
     - ECO on TR40; slack, clocks
     - -22.3
     - -22
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE9
     - ECO on TR41; slack
     - -10.1
     - -10
     - -2.6 (SS)
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE10
     - ECO on TR42, no exporter move under the hold margin; slack
     - -14.9
     - -15
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE11
     - ECO on TR43; slack
     - -8.3
     - -8
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE12
     - ECO on TR44; slack
     - -7.1
     - -7
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE13
     - ECO on TR44, the worst exporter path's cells placed again; slack
     - +14.8
     - 0
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE14
     - ECO on TR44, exporter moves tried again on the routed layout; slack
     - +16.1
     - 0
     - met
     - 0
     - 0
     - not recorded
     - `I/O ECO revision <eco.rst>`_
   * - TE15
     - ECO on TR65 (the new base) by ``make eco`` of 68f2b31; sign-off slack, clocks, electrical, placement
     - -56.7 (sign-off)
     - -57.1
     - +6.3 (sign-off)
     - 0
     - 0
     - 4,770
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TE16
     - ECO on the build of a36d115 (TR65's figures), moves judged on the exporter's paths, copies in another size; sign-off slack
     - -6.0 (sign-off, slice 3's grant)
     - -6.0
     - +6.0 (sign-off)
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TE17
     - TE16 with the slices' inputs repaired too; the ECO's report only, not signed off
     - +14.4 (exporter, ECO's report)
     - not read
     - +9.5 (FF)
     - 0
     - 0
     - not counted
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TE18
     - ECO on TR67 (hold cells bypassed, slices' inputs); sign-off slack, clocks, electrical, placement, frozen
     - -34.9 (sign-off, reset path into the head gate)
     - -34.9
     - -3.1 (SS)
     - 0
     - 0
     - 4,770
     - `Hold buffer recovery <hold_recovery.rst>`_
   * - TE19
     - ECO on TR67 by the ECO of f13259d (relocation only of failing paths, TM hold mended again on the routed layout); sign-off slack, clocks, electrical, placement, frozen all pass
     - +3.4 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 4,770
     - `Hold buffer recovery <hold_recovery.rst>`_

The records list every run, failed ones too, and the rows above are those that
decided something. Up to TP17 hold is at SS with ideal clocks. From TC1 on
the clocks are propagated through the built tree and hold is at FF, and TR1's
figures are sign-off's, with the worst of the func and shift modes. TE1 to
TE6 are the ECO revision, timed with its own budgets (TM 462 ps, exporter
400 ps). From TR30 on the useful skew and the ECO judge the routed layout
by sign-off's extraction.
