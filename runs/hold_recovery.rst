Hold buffer recovery
====================

Both levels of Madtom-PTS carry hold buffers that the layout flow put in.
In release 1.0 the slice has 4,865 of them (388.0 um2, a tenth of its
standard-cell area) and the top's own cells 10,318 (878.2 um2, 16%). We want
back the area and power of the ones that sign-off's timing does not need.

Release 1.0: count and diagnosis
--------------------------------

Every figure in this section is from the release run of commit dd1829c (see
Release 1.0: make signoff of commit dd1829c), read from its build folder
(``$RELEASE`` below) by ``scripts/hold_buffers.py``. A hold buffer is a cell
whose name starts with ``hold``, which at the top includes the 33
``hold_pad_`` cells (HB4xp67). Area is from the ASAP7 Liberty. Power is
sign-off's per-instance table, which is at TT with the activity of sign-off's
functional bench, so that buffers on scan paths show almost none.

How it was measured
~~~~~~~~~~~~~~~~~~~

A chain is a hold buffer whose driver is no hold buffer, with every hold
buffer behind it. The chain is classed by the first sink pin at its far end,
and all its buffers with it. A scan input is split by the clock-gate branch of
its launch and capture flops (the nearest ICG above the clock pin through
buffers and inverters), and at the top by the clocked-apart groups of
``TOP_ROUTE_SKEW_REGISTERS`` (``u_hub.u_output.g_capture*``,
``u_hub.u_output.capture_valid*``, ``u_hub.clear_done*``,
``u_hub.u_arbiter.grant*``, ``u_hub.u_tm_stage.g_slot*``). A D pin is split
by what starts the logic cone in front of the chain. Sinks of other cells are
named by cell type, with the name prefix of the sink cell where it has one
(``merge_mg_data``, ``input``, ``load_slew``).

The census of each level::

  python3 scripts/hold_buffers.py $RELEASE/slice/final/pts_slice.v \
      --power $RELEASE/signoff/pts_slice/power/instances.tsv \
      --def $RELEASE/slice/final/pts_slice.def \
      --timing shift_FF=slice_shift_FF.tsv ... --timing func_SS=slice_func_SS.tsv
  python3 scripts/hold_buffers.py $RELEASE/top/final/madtom_pts.v \
      --lib $RELEASE/slice/views/pts_slice_fast.lib \
      --power $RELEASE/signoff/madtom_pts/power/instances.tsv \
      --def $RELEASE/top/final/madtom_pts.def \
      --apart 'u_hub.u_output.g_capture*' --apart 'u_hub.u_output.capture_valid*' \
      --apart 'u_hub.clear_done*' --apart 'u_hub.u_arbiter.grant*' \
      --apart 'u_hub.u_tm_stage.g_slot*' \
      --timing shift_FF=top_shift_FF.tsv ... --timing func_SS=top_func_SS.tsv

Each ``--timing`` file comes from one timer run for a level, mode (shift,
func) and corner (FF, TT, SS), six per level. The timer script is written by
the census script itself, and it reads the final netlist, the Liberty list of
sign-off's own timing script for that mode and corner (with the top's slice
view from ``$RELEASE/slice/views``), the constraints as sign-off's timer held
them (``effective.sdc``) and sign-off's SPEF::

  python3 scripts/hold_buffers.py --tcl hold_timing.tcl
  HB_LIBS=libs_slice_shift_FF.txt HB_NETLIST=$RELEASE/slice/final/pts_slice.v \
  HB_TOP=pts_slice HB_SDC=$RELEASE/signoff/pts_slice/timing/shift/FF/effective.sdc \
  HB_SPEF=$RELEASE/signoff/pts_slice/parasitics/FF.spef HB_OUT=slice_shift_FF.tsv \
      taskset -c 0-1 sta -threads 2 -no_splash -exit hold_timing.tcl

These runs give exactly sign-off's worst hold slack in all twelve:

.. list-table::
   :header-rows: 1

   * - Level
     - FF (ps)
     - TT (ps)
     - SS (ps)
   * - pts_slice, shift and func
     - 9.5
     - 16.3
     - 28.6
   * - madtom_pts, shift and func
     - 12.3
     - 19.3
     - 34.7

The chain's delay is the earliest arrival at the output of its last buffer
minus that at the input of its first, and its slack is the hold slack through
that output. Slack minus delay is then what the path would have without the
chain. A chain is counted as needed when this falls below the margin (0 or
5 ps, on top of the 8 ps hold uncertainty) in any of the six runs, and the
tables give its chains and all the buffers in them.

Cause
~~~~~

Sign-off needs well under half of the hold buffers. In the slice 1,980 of
4,865 buffers sit in chains that some run needs at 0 ps, and 2,965 with 5 ps
of margin. At the top it is 5,773 and 6,924 of 10,318. A needed chain is
often longer than its shortfall. Estimated from the mean delay per buffer of
each chain at FF, about 1,051 buffers would cover the slice's shortfall at
0 ps (2,049 at 5 ps) and 2,794 the top's (3,712 at 5 ps). The two modes give the same
counts at every corner, and FF needs the most in every class but the merge
OR gates at the top, which only SS and TT need.

In release 1.0 the layout flow repairs hold with 10 ps of margin over the
same 8 ps of uncertainty (``HOLD_SLACK_MARGIN`` in both levels' settings,
``TOP_ROUTE_SKEW_HOLD_MARGIN`` in the top's repair on the routed layout). The
slice's repair after clock tree synthesis and the top's first one read wires
estimated from the placement, and the slice's runs in the layout mode with
``scan_en`` free. The count does not tell how much of the surplus each of
these gives.

Scan paths hold two fifths of the slice's hold buffers and nearly two thirds
of the top's. In the slice, chains into a scan input across
clock-gate branches are nearly all one buffer long (1,886 buffers in 1,849
chains), and 192 of them are needed at 0 ps, 728 at 5 ps. At the top the
same class has 3,910 buffers, of which 1,362 are in needed chains at 0 ps.
Links into or out of the top's clocked-apart groups are the long chains
(76.8 ps on average at FF), and most of them are needed (2,145 of 2,323
buffers at 0 ps). The slice's D pins behind the steering inputs (``st_*``,
whose minimum input delay is 0) are needed as constrained, and so are the
top's chains between the ``ig_data`` and ``eg_data`` ports and their input
buffers (``BUF input (input)`` and ``HB1 input (input)``). None of the top's
212 chains from a partition output to a D pin is needed, and 188 of its 198
chains in front of the merge OR gates are not needed at 0 ps.

pts_slice, per slice:

.. list-table::
   :header-rows: 1

   * - Class of the chain's first sink
     - Chains
     - Buffers
     - Area (um2)
     - Power (mW)
     - Needed, 0 ps
     - Needed, 5 ps
   * - SI, across clock-gate branches
     - 1,849
     - 1,886
     - 142.7
     - 0.032
     - 192 / 228
     - 728 / 765
   * - D, launched by ports
     - 312
     - 968
     - 81.8
     - 0.223
     - 297 / 953
     - 297 / 953
   * - SRAM input (mostly ``wd_in``)
     - 355
     - 844
     - 66.7
     - 0.256
     - 99 / 399
     - 139 / 546
   * - AND2 input (in front of the way macros)
     - 151
     - 448
     - 39.1
     - 0.116
     - 77 / 272
     - 78 / 275
   * - D, launched by flops and ports
     - 294
     - 297
     - 22.3
     - 0.027
     - 5 / 8
     - 264 / 267
   * - INV input (rebuffer)
     - 63
     - 151
     - 13.1
     - 0.029
     - 0 / 0
     - 1 / 3
   * - INV input
     - 24
     - 71
     - 5.9
     - 0.017
     - 7 / 27
     - 13 / 40
   * - AO33 input
     - 21
     - 55
     - 4.5
     - 0.017
     - 4 / 13
     - 9 / 28
   * - BUF input (input)
     - 22
     - 51
     - 4.6
     - 0.012
     - 21 / 50
     - 21 / 50
   * - D, launched by flops
     - 28
     - 28
     - 2.0
     - 0.004
     - 0 / 0
     - 0 / 0
   * - SI, launched by a port
     - 7
     - 27
     - 2.3
     - 0.000
     - 7 / 27
     - 7 / 27
   * - other (11 classes)
     - 31
     - 39
     - 3.0
     - 0.012
     - 1 / 3
     - 8 / 11
   * - total
     - 3,157
     - 4,865
     - 388.0
     - 0.746
     - 710 / 1,980
     - 1,565 / 2,965

madtom_pts, the top's own cells:

.. list-table::
   :header-rows: 1

   * - Class of the chain's first sink
     - Chains
     - Buffers
     - Area (um2)
     - Power (mW)
     - Needed, 0 ps
     - Needed, 5 ps
   * - SI, across clock-gate branches
     - 2,089
     - 3,910
     - 331.2
     - 0.685
     - 421 / 1,362
     - 942 / 2,379
   * - SI, into or out of a clocked-apart group
     - 421
     - 2,323
     - 201.2
     - 0.585
     - 280 / 2,145
     - 291 / 2,167
   * - BUF input (input)
     - 185
     - 842
     - 72.1
     - 0.288
     - 168 / 798
     - 172 / 810
   * - D, launched by flops
     - 369
     - 766
     - 66.1
     - 0.334
     - 151 / 498
     - 167 / 533
   * - OR2 input (merge_mg_data)
     - 198
     - 704
     - 60.4
     - 0.074
     - 10 / 94
     - 12 / 112
   * - D, launched by macro outputs
     - 212
     - 511
     - 41.5
     - 0.130
     - 0 / 0
     - 0 / 0
   * - D, launched by ports
     - 151
     - 296
     - 24.8
     - 0.060
     - 37 / 176
     - 38 / 179
   * - INV input
     - 107
     - 295
     - 24.9
     - 0.114
     - 67 / 235
     - 81 / 263
   * - HB1 input (input)
     - 55
     - 272
     - 22.8
     - 0.104
     - 55 / 272
     - 55 / 272
   * - SI, launched by a BUF output (load_slew)
     - 67
     - 212
     - 17.8
     - 0.066
     - 25 / 163
     - 27 / 167
   * - SI, same clock-gate branch
     - 61
     - 69
     - 5.7
     - 0.014
     - 2 / 6
     - 6 / 14
   * - BUF input (load_slew)
     - 23
     - 51
     - 4.0
     - 0.012
     - 0 / 0
     - 0 / 0
   * - SI, launched by a port
     - 4
     - 19
     - 1.8
     - 0.000
     - 4 / 19
     - 4 / 19
   * - BUF input (rebuffer)
     - 11
     - 19
     - 1.6
     - 0.005
     - 0 / 0
     - 0 / 0
   * - other (12 classes)
     - 27
     - 29
     - 2.4
     - 0.001
     - 5 / 5
     - 9 / 9
   * - total
     - 3,980
     - 10,318
     - 878.2
     - 2.472
     - 1,225 / 5,773
     - 1,804 / 6,924

"Needed" gives chains and the buffers in them. By cell, the slice's hold
buffers are 3,713 BUFx2, 1,135 BUFx4 and 17 BUFx3, and the top's 5,982 BUFx2,
4,274 BUFx4, 33 HB4xp67 and 29 BUFx3. Their power is 0.746 of the slice's
6.123 mW and 2.472 of the top's 31.639 mW (standard cells only). Chains
whose buffers also reach sinks of another class hold 41 buffers in 22 chains
in the slice and 125 buffers in 91 chains at the top. The longest chain has
5 buffers in the slice and 16 at the top.

Worst hold paths
~~~~~~~~~~~~~~~~

The ten worst hold paths of the slice in the shift mode at FF (``report_checks
-path_delay min -group_path_count 10 -format full_clock_expanded`` in the FF
shift run above) are scan links from a QN straight into the next flop's SI,
with no hold buffer. The launch and capture flops are in different clock-gate
branches (the ICGs of ``u_counters.g_count[*]``, ``u_queue.g_entry[*]`` and
``u_issue``), and the capture clock arrives 20 to 25 ps after the launch clock.
The two clocks share only the root tree down to ``clkbuf_0_clk`` or one of its
leaf buffers, so pessimism removal gives back only 5 to 11 ps. The rest is
the 5% derating on the unshared ICG branches and their real skew, which the
report does not separate. Against a clock-to-QN of 37 to 40 ps this leaves
9.5 to 10.6 ps.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Launch clock (ps)
     - Capture clock (ps)
     - Pessimism removed (ps)
     - Hold time (ps)
     - Slack (ps)
   * - ``u_counters.g_count[1].count[20]``
     - ``u_counters.g_count[5].count[19]``
     - 115.3
     - 135.6
     - 4.8
     - 5.1
     - 9.5
   * - ``u_queue.g_entry[21].stored[93]``
     - ``u_queue.g_entry[17].stored[14]``
     - 124.0
     - 149.3
     - 10.0
     - 6.9
     - 9.7
   * - ``u_queue.g_entry[19].stored[8]``
     - ``u_issue.compare_fields[31]``
     - 124.2
     - 143.9
     - 4.8
     - 6.4
     - 9.8
   * - ``u_queue.g_entry[7].stored[103]``
     - ``u_queue.g_entry[8].stored[102]``
     - 121.6
     - 146.0
     - 10.9
     - 6.6
     - 10.0
   * - ``u_queue.g_entry[10].stored[92]``
     - ``u_queue.g_entry[9].stored[92]``
     - 119.3
     - 143.9
     - 10.9
     - 7.2
     - 10.1
   * - ``u_queue.g_entry[12].stored[64]``
     - ``u_queue.g_entry[14].stored[64]``
     - 119.8
     - 144.9
     - 10.4
     - 6.3
     - 10.4
   * - ``u_queue.g_entry[19].stored[104]``
     - ``u_queue.g_entry[20].stored[108]``
     - 125.9
     - 149.3
     - 10.0
     - 6.3
     - 10.5
   * - ``u_queue.g_entry[2].stored[109]``
     - ``u_queue.g_entry[4].stored[105]``
     - 125.0
     - 147.3
     - 10.8
     - 7.1
     - 10.5
   * - ``u_queue.g_entry[5].stored[37]``
     - ``u_queue.g_entry[4].stored[37]``
     - 122.8
     - 145.3
     - 10.8
     - 6.6
     - 10.5
   * - ``u_queue.g_entry[8].stored[40]``
     - ``u_queue.g_entry[9].stored[40]``
     - 123.0
     - 145.6
     - 10.9
     - 7.5
     - 10.6

The clock times are at the flops' CLK pins. At the top the worst hold paths
(12.3 ps at FF) are scan links between ``head_record`` flops of one
``u_hub.u_intake.g_stream[*]`` branch, also without hold buffers. There the
capture clock is about 41 ps later and pessimism removal gives back about
41 ps of it.

The record[130] capture at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path at SS in the func mode (+9.2 ps) runs from
``g_slice[3].u_slice/mg_data[130]`` through ``merge_mg_data_130_slice2``,
``_slice1`` and ``_slice0`` (OR2x6) to
``u_hub.u_output.g_capture[0].record[130]``. Between the last OR gate and the
D pin it passes four BUFx2 hold buffers (``hold20990``, ``hold20991``,
``hold22206``, ``hold22207``), which take 155.0 ps of it at SS.

These buffers serve a shorter path. The worst hold path into the same D pin
at FF starts at ``g_slice[0].u_slice/mg_data[130]`` and enters the merge
chain at the B input of ``merge_mg_data_130_slice0``, so it shares only the
last OR gate and the four buffers with slice 3's path. Its hold slack is
96.2 ps with the chain, whose delay is 55.3 ps, which leaves about 41 ps
without it. The slack minus delay is about 45 ps at TT and 48 ps at SS, so
no sign-off run needs this chain. The paths from slices 1, 2 and 3 have 216.5,
294.2 and 429.5 ps of hold slack at FF.

The load_slew buffers and other named buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the hold buffers, the census counts every buffer name prefix with
more than 500 cells, and ``load_slew`` in both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Prefix
     - Buffers
     - Area (um2)
     - Power (mW)
     - Mean fanout
     - Median span (um)
     - Longest span (um)
   * - pts_slice
     - load_slew
     - 9
     - 0.7
     - 0.018
     - 2.2
     - 66.0
     - 76.0
   * - pts_slice
     - rebuffer
     - 875
     - 87.8
     - 0.315
     - 23.2
     - 26.1
     - 112.2
   * - madtom_pts
     - load_slew
     - 4,010
     - 378.3
     - 3.519
     - 2.2
     - 46.3
     - 143.0
   * - madtom_pts
     - spine_repeater
     - 5,019
     - 1,317.2
     - 11.191
     - 1.3
     - 125.7
     - 243.6

The span is the half perimeter of the buffer's and its sinks' placements in
the final DEF, with partition and SRAM pins left out. At the top the
``load_slew`` buffers are mostly BUFx3 (1,851) and BUFx2 (1,631), with 181
BUFx6f and 127 BUFx16f among the rest. 3,089 of them drive a single pin, and
1,757 are driven by another ``load_slew`` buffer, so most of them form
repeater strings. Of their 8,889 sink pins, 2,266 are AO32 inputs, 1,756
other ``load_slew`` buffers, 765 spine repeaters, 719 OAI22, 612 OA22 and 507
AO221 inputs, 362 D pins and 273 output port buffers. Most sinks are unnamed
top-level cells from synthesis (4,949 pins), and the named ones are in
``u_hub.u_output`` (240), ``u_hub.u_intake`` (134) and the partition inputs
of slices 0 (127) and 4 (115).

What was not checked
~~~~~~~~~~~~~~~~~~~~

Slack minus chain delay leaves out the change in load and slew when a chain
is taken out, so every removal needs a timing run of its own. The chain delay
takes the earliest arrival of either edge, and the slack through a chain's
output covers every path through it. Sign-off's three SPEF files of each
level are one extraction (identical files), so the corners differ by
Liberty only. Power was read at one corner and activity, so scan shift power
was not measured. The ECO revision (``madtom_pts_eco``) was not counted. Why
the flow put in the buffers that sign-off does not need was not traced to a
single step.

The slice: chain order, hold cells and the SRAM clock
-----------------------------------------------------

Runs R10 to R29 rebuilt the slice from synthesis with the changes below, one
or two at a time. Area is the standard-cell area of the final netlist without
taps and fill, the hold buffers are the cells named ``hold``, and WNS and hold
are the flow's own figures on its extraction of the routed layout at SS and
FF, except where sign-off is named. R10 to R19 ran on 4 threads and R20 to
R29 on the flow's 6, so their placements differ a little.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Hold area (um2)
     - Area (um2)
     - WNS (ps)
     - Hold (ps)
   * - R9 (1.0)
     - chains by location, buffers, 10 ps margin
     - 4,865
     - 388.0
     - 3,850.5
     - +15.4
     - +10.2
   * - R10
     - chains by leaf clock arrival, hold cells at the tree's repair
     - 2,165
     - 163.2
     - 3,632.9
     - +17.5
     - +10.5
   * - R11
     - as R10, 3 ps margin
     - 2,103
     - 160.4
     - 3,630.1
     - +15.6
     - +8.5
   * - R12
     - chains by location, hold cells, 3 ps margin
     - 3,051
     - 216.9
     - 3,681.8
     - +18.1
     - +5.9
   * - R13
     - chains by gate branch, then leaf, hold cells at both repairs
     - 2,205
     - 154.6
     - 3,614.6
     - +15.9
     - +10.4
   * - R14
     - as R13, 3 ps margin
     - 2,148
     - 151.6
     - 3,612.8
     - +15.5
     - +8.5
   * - R18
     - as R13, SRAM clocks fed one tree level higher
     - 1,900
     - 130.6
     - 3,588.6
     - +15.7
     - +10.3
   * - R19
     - as R13, SRAM clocks two levels higher
     - 1,886
     - 123.0
     - 3,578.5
     - +10.6
     - +10.1
   * - R20
     - as R18, 6 ps margin
     - 1,873
     - 127.1
     - 3,585.0
     - +9.6
     - +8.7
   * - R21
     - as R20, the SRAM buffers beside the upper buffer
     - 1,949
     - 137.7
     - 3,594.6
     - +18.7
     - +8.5
   * - R22
     - as R21, each SRAM buffer 12 um from the upper buffer towards its SRAM
     - 1,938
     - 133.3
     - 3,593.6
     - +20.5
     - +8.7
   * - R23
     - as R22, the SRAM buffers 6 um clear of the macros
     - 1,922
     - 138.0
     - 3,598.8
     - +10.3 (sign-off)
     - +9.2 (sign-off)
   * - R27
     - as R23, the merge gate in LVT instead of a later clock
     - 1,213
     - 95.1
     - 3,551.0
     - +5.2
     - +8.6
   * - R28
     - as R27, chains end near their scan outputs, larger buffers left to the hold repair
     - 1,235
     - 96.4
     - 3,560.6
     - +6.2
     - +8.5
   * - R29
     - as R28, the merge gate clocked later again (no faster threshold)
     - 1,923
     - 139.4
     - 3,609.4
     - +13.8
     - +8.0

Chain order. The chains were stitched by location after global placement,
before the tree, so a chain crossed from one clock-gate branch to another
every few flops, and sign-off's worst hold paths were such links (above). In
R10 each chain keeps its flops but is ordered again after the tree, its leaf
clock nets from the latest mean arrival to the earliest, so that each link
runs into an earlier clock, within 5 ps. The scan-input hold chains fell from
1,858 to 357. The ones left were links between leaves of different gates,
where the clock paths share only the root, so that the timer's pessimism
(about 10 ps) is not given back. R13 orders the chains by gate branch first
and by leaf within each branch, and 125 such chains remain. The chains'
link wire grows from about 1.2 mm to 2.0 to 3.1 mm each, and R12 (the old
order with the other changes) shows what the order alone is worth: 3,051
against 2,205 hold buffers.

Hold cells. The repairs used BUFx2 and BUFx4. The kit's hold cells
(HB1xp67 to HB4xp67) give 21 to 49 ps at FF for 0.058 to 0.102 um2, about
twice the delay per area of a buffer, but the platform's ``*xp*`` pattern
bars them. The flow now repairs setup first with every buffer, then hold with
the buffers barred and the hold cells allowed (``flow/hold_repair.tcl``, at
both the tree's repair and the one after global routing). From R13 on nearly
every hold buffer is a hold cell.

Margin. R11 and R14 repaired to 3 ps instead of 10 and saved only 60
buffers, since a hold cell adds 20 ps or more in one step, so most padded
ends sit well above either margin. To set the margin we timed every register
and SRAM input of R11's final layout at FF with the placement estimate, with
the global-route estimate and with sign-off's extraction
(``scripts/hold_margin.tcl``). Of the 5,200 ends that sign-off reads under
30 ps, the estimates read hold higher than sign-off by at most 5.6 and 5.8 ps
at the 99.9th percentile (p99 2.3 and 3.1 ps, median 0.1 and 0.4 ps). The
larger differences, up to 18.8 ps, are the scan input links from the
``scan_in`` ports, which sign-off reads at 13.9 ps and more. The flow's
margin is 6 ps from R20 on. Sign-off read R11's hold at +8.0 ps at FF and
R14's at +7.9 ps, both repaired to 3 ps.

SRAM clock. What was left after R13 was mostly the D pins of ``mg_data``
behind the merge gate, which its enable's useful skew clocks one buffer
later (753 chains), the ``st_*`` inputs (about 300, which their minimum input
delay of 0 needs) and the SRAMs' write data and address (about 560). An SRAM
needs 50 ps of hold at its inputs, and its clock came 14 to 32 ps after the
registers' mean arrival at SS. R18 feeds each SRAM's clock buffer from one
tree level above the nearest leaf buffer, which brings the clocks to 8 to
33 ps ahead of the mean (R21, at SS), and the hold buffers fall by 300. Two levels
(R19) saved another 10 um2 but cost 5 ps of setup. In R20 the SRAM buffers
stood by the SRAMs, so the upper level's net took their 50 um wires, and
clkbuf_2_1_0_clk went from 5.2 to 21.7 fF. That made the whole ``u_output``
branch 19 ps later, and with it ``mg_count`` (+16 ps) and ``mg_data`` at the
slice's pins. R21 puts each SRAM buffer by the upper buffer, so that the net
takes one pin and the long wire is the SRAM's own. There the five BUFx12f
stood side by side, and sign-off read the static drop at 0.69% (VDD) and
0.63% (VSS) at ``clkbuf_macro_2``, against the slice's 0.6% (R9: 0.34%). R22
puts each of them 12 um from the upper buffer towards its SRAM, so that they
stand apart and the upper net still takes only short wires. Against R9 the
slice's ``mg_count`` outputs then move by -8 to +5 ps and ``mg_data`` by
+5.7 ps on average at SS (R20: +16 and +7 ps).

R22's sign-off still read 0.68% at ``clkbuf_macro_1``, at the end of a row
beside the output SRAM's keep-out, where the rail is fed from one side. R23
moves each SRAM buffer 6 um clear of every macro: sign-off reads the drop
within its limit and the area at 3,598.8 um2, but the power at 25.823 mW,
23 uW over the goal (``--only power,ir,goals,slack,placement``), with setup
+10.3 ps and hold +9.2 ps. R24 (10 um clear) and R25 and R26 (other leaf
orders) gave 3,599.1, 3,600.4 and 3,609.3 um2, so run-to-run changes of
about 10 um2 come with any small change of the tree's repair.

Merge gate. The largest class left in R23 were the 753 chains into
``mg_data`` behind the merge gate, whose enable came 12 to 14 ps short at the
tree and took a buffer later clock for it, so that the whole merge branch
sat 21 to 29 ps after its launching registers. R27 first gives the gate the
faster threshold (ICGx5 in LVT, about 14 ps less setup time), which leaves
its enable at +2.5 ps on the placement, and adds the buffer only where that
is not enough. The hold buffers fall to 1,213 and the area to 3,551.0 um2.
The slice's ``mg_grant`` input then needs 15 ps more setup and its
``mg_count`` outputs come 10 to 19 ps later than in R9, both on the top's
grant paths.

Chain ends. With the new order a chain ended wherever its earliest branch
lay, up to 57 ps later at ``scan_out`` than in R9 (the top's sign-off of
TR48 then read ``scan_out[31]`` at -4.9 ps in the func mode). From R28 the
last branch of a chain is walked back from its scan output, so that the
chain ends near its pin (``scan_out`` then -31 to +41 ps against R9).

The whole sign-off of R28 (``signoff run signoff/pts_slice.toml``) passed 28
checks and failed only ``record``, whose file still held R9's cell area and
wire length: cell area 3,560.6 um2 (goal 3,600), power 25.795 mW (goal 25.8),
setup +9.0 ps at SS and hold +7.7 ps at FF, static drop 0.43% and 0.39%, DRC
and LVS clean. The record was then renewed with ``--only placement,routing
--record``, and the whole sign-off, run again on R28's layout with the
repository at commit 06d3196, gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels
and faults not applicable), with the same figures. Setup is 6.4 ps and hold
1.8 ps below release 1.0's (+15.4 and
+9.5 ps). Setup goes to the merge gate's enable, which now meets with the
faster threshold rather than a later clock (+2.5 ps at the tree), and hold to
the 6 ps margin, under which sign-off reads the ends that the repair padded
at 7.7 ps and more.

Runs that decided nothing new: R15 and R16 tried the stock power recovery
after global routing (``RECOVER_POWER`` 50 and 100). The stock step reports
power first, which stops with two corners loaded (STA-0103), and with the
report left out (R16) the recovery changed no cell. R17 took the merge gate's
useful-skew buffer out, to spare the 753 ``mg_data`` hold chains, and the
tree's setup repair then left the gate's enable at -10.3 ps, so it was
stopped.

The top: chain order, hold cells, late paths and slow edges
-----------------------------------------------------------

The top takes the same two changes as the slice: its hub chains are put in
order of clock arrival after the tree (``clock_match.tcl``), the registers that
the routed layout clocks later for pin timing first, and every hold repair
pads with the hold cells (at the tree, after global routing and in the
useful-skew passes on the routed layout). The hub's chain wire grows from
about 2.0 to 4.1 to 4.6 mm a chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Hold buffers
     - Hold area (um2)
     - Own cells (um2)
     - Setup at SS, sign-off (ps)
   * - TR44 (1.0)
     - R9
     - 10,318
     - 878.2
     - 5,506.1
     - +9.2
   * - TR45
     - R9 to the tree, R20 after
     - 3,225
     - 225.6
     - 4,877.3
     - -36.2
   * - TR46
     - R21
     - 2,614
     - 168.8
     - 4,901.4
     - -26.3
   * - TR47
     - R22
     - 2,578
     - 174.0
     - 4,792.4
     - -37.4
   * - TR48
     - R22
     - 2,378
     - 158.3
     - 4,936.9
     - -18.3
   * - TR49
     - R28
     - 2,560
     - 169.8
     - 4,739.1
     - -62.4
   * - TR51
     - R29
     - not counted
     - not counted
     - 4,807.8
     - -43.0

In TR46 the tree's hold repair added 766 cells (3,721 in TR44), the one after
global routing 781 (1,821) and the two useful-skew passes 862 and 190 (4,265
and a few). The scan-input classes fell from 6,533 buffers (TR44) to 231 (TR46) and 216 (TR47).

Both runs missed setup at SS on a grant (``sign-off --only
slack,clocks,electrical,placement``): slice 3's ``mg_count[1]`` to
``u_hub.u_arbiter.grant[3]``, -26.3 ps in TR46. Three hold cells
(``hold8672`` to ``hold8674``, by then resized to BUFx3) sat between the OR5
and the OR3 in front of the grant's D pin and took 60 ps of the path. The
tree's hold repair had put them there, for a short path through the same OR5,
while the grants were clocked less late, and the useful skew on the routed
layout then made the long path the critical one. The useful-skew passes now
take out the hold cells in the groups' data cones whose paths have less setup
slack than the groups aim for (15 ps), before the groups' clocks move, and the
hold that they covered is padded again on the short branches, as for the arm
captures.

TR47 has both changes. Four and five hold cells came off the groups' late
paths in its two passes, the grants met, and the flow's own figure after the
second pass was -46.2 ps against TR44's -48.4 ps. Sign-off read setup at
-37.4 ps at SS on eight paths from the hub's ``u_launch`` registers to the
far slices' ``st_*`` inputs (slices 3 and 7). Each runs through a string of
buffers in the middle of a spine hop: two ``slow_edge_buffer`` cells of the
repair on the routed layout, a ``sharp_edge`` buffer of the useful-skew pass
and up to four ``load_slew`` buffers, several of them sized down to BUFx2,
about 300 ps where a hop takes about 95 ps. Timed with R9's slice views the
same layout reads -79.4 ps there, so the slice's views are not the cause.
TR48 orders each gate branch's leaves by place alone (as a test of how much
the hub's chain wire matters) and misses by -18.3 ps on slice 3's
``mg_count[1]`` to ``grant[5]``, with ``scan_out[31]`` at -4.9 ps in the
func mode and two spine repeaters' inputs at 340 and 328 ps, so the
spread between runs of one flow is some 20 ps here. That change was not
kept. The spine strings were not traced further in this round.

TR49 is the flow of R28 at both levels, and TR50 the same layout after the
detailed route with the useful-skew passes' setup repair kept from adding
buffers (it added one in TR49). Both read -81.0 ps by the flow and TR49 -62.4
ps at sign-off, on slice 3's ``mg_count[1]`` to ``grant[0]`` (six ends,
``scan_out[30]`` -4.6 ps in the func mode, one spine repeater's input at
336 ps). R27's merge gate makes the slice's ``mg_count`` 10 to 19 ps later and
asks 15 ps more setup at ``mg_grant``, both on the grants' paths over the arm,
so the slice's area and the top's grant paths now pull against each other.
R29 is R28 with the merge gate as before (a later clock): 3,609.4 um2, 9.4
over the goal, with ``mg_count`` and ``mg_grant`` within 8 ps of R9. In R28
``mg_count[1]`` leaves ``u_output.stage_count[1]``, whose QN drives five loads
(5.9 fF) where R29's drives two (1.7 fF), which costs 25 ps of clock to
output. The slice's own setup repair chose that fanout, so the next step is to
keep the count outputs' own path short in the slice, rather than give back
the merge gate.

TR51 takes R29's slice, whose count and grant pins time within 8 ps of R9,
through the same top flow. The flow read -48.0 ps after the second pass
(TR44: -48.4 ps), and sign-off -43.0 ps at SS on slice 3's ``mg_count[0]`` to
``grant[6]`` (five ends), ``tm_ready`` -14.3 ps at the port from the TM
stage's reset synchronizer, and five pins over the slew limit (a merge OR
gate's input at 376 ps, spine repeaters at up to 339 ps). The grant path has
no hold cell. Its register is clocked five buffers later (three at the tree,
two on the routed layout), and the arbitration logic after the spine takes
216 ps. So the top's own flow, not the slice, leaves the grants short. A first
difference shows at the tree: TR44 clocked its eight grants as one leaf group
two buffers later, with 59.1 ps left on the paths that leave them, while
TR51's tree split them into two groups of four, with 43.9 and 43.1 ps left,
so the useful skew on the routed layout, which keeps 15 ps on those paths,
has 16 ps less room to move them. The next round has to trace the paths that
leave the grants and compare the grant path with TR44's stage by stage.

The reordered chains shift at both levels: ``make top-scan`` on TR49's final
netlists with R28's slice passed all 62 chains (24,093 bits), and
``make top-scan-bad`` failed exactly chains 2 and 44, as it must. The slice's
own ``make slice-scan`` passed on R20 to R28 and its bad case failed each
time.

TR45 and TR46 also broke the 320 ps slew limit at up to eight spine repeaters'
inputs (386 ps at sign-off). Each of these nets runs from a ``sharp_edge``
buffer that the useful-skew pass had put beside the net's driver, a BUFx12f as
strong as the buffer itself, so the long wire stayed. Such a buffer now goes
halfway along a net with one load, unless that point lies over a slice.

The ``load_slew`` buffers (4,114 in TR46, 4,010 in TR44) come from the
design repair after placement and after global routing. Its report names the
cause: after global routing 28 slew and 580 long-wire violations, and 2,925
nets into or over the slices that the repair gives sharper edges against
coupling, which no limit of ours asks for. The repair has no setting that
leaves those nets alone, so they were not changed.

The top keeps its 10 ps margins. Timed the same way on TR46 (sign-off's FF
extraction), the placement and global-route estimates read hold above
sign-off by 5.6 and 3.9 ps at the 99th percentile but by 18.5 and 14.4 ps at
the 99.9th, on the long wires of the hub's registers (``u_hub.u_registers``),
so the top's first two repairs need the margin. The last repair, in the
useful-skew passes, reads an extraction like sign-off's, where a smaller
margin would do. It was left at 10 ps, since the ends that it pads are few
(25 and 2 in TR46's two passes).

The top after TR51: chain heads, slow edges and the grants
-----------------------------------------------------------

TR52 to TR60 start from TR49's placement (R28's slice) and build the tree and
the routes again, or only the repairs on TR52's detailed route; TR61 runs the
committed flow from synthesis, as ``make signoff`` does, and its synthesis and
placement came out byte for byte as TR49's. Each was timed with ``signoff run
--only slack,clocks,electrical,placement`` unless it was stopped earlier.

.. list-table::
   :header-rows: 1

   * - Run
     - From
     - Change
     - Setup at SS, sign-off (ps)
     - tm_ready (ps)
     - Slew, pins over
     - Clocks
     - Own cells (um2)
   * - TR52
     - the tree
     - chains start on an ordinary register; no buffer stacked beside a strong driver
     - -13.5 (grant[0], 4 ends)
     - -37.0
     - 5 (merge stretches, up to 335 ps)
     - 16 of 16
     - 4,831.7
   * - TR53
     - the tree
     - all of ``grant*`` (16 registers) on one leaf (stopped)
     - -130 by the flow after the first useful-skew pass
     - n/a
     - n/a
     - 92.7 ps at the grants' clock pins by the flow
     - n/a
   * - TR54
     - TR52's routed layout
     - the last repair: slow stretches routed again with twice the spacing
     - -13.5
     - -37.0
     - 0
     - 16 of 16
     - 4,831.7
   * - TR55
     - TR52's tree
     - twice the spacing on 22 count, grant and tm_ready nets from the first route; the routes' layers and reserves in the later sessions
     - -64.2 (grant[0], 6 ends)
     - -18.6
     - 7 (slice 7's st_eg inputs, up to 433 ps)
     - 16 of 16
     - 4,853.9
   * - TR56
     - TR52's detailed route
     - the repairs again with the later sessions' layers, a leaf's registers moved on their own, the last repair
     - -11.3 (grant[6], 2 ends)
     - -36.3
     - 0
     - 16 of 16
     - 4,837.6
   * - TR57
     - TR52's tree
     - twice the width and spacing on 57 such nets in both arms (stopped)
     - -185 by the flow before the useful skew (TR52: -97)
     - n/a
     - n/a
     - n/a
     - n/a
   * - TR58
     - TR52's tree
     - TR56 with twice the spacing on tm_ready alone from the first route (stopped)
     - -89.5 by the flow after the second useful-skew pass
     - n/a
     - n/a
     - n/a
     - n/a
   * - TR59
     - TR52's detailed route
     - TR56 with threshold swaps on the groups' short paths
     - -6.6 (grant[7], 1 end)
     - -36.5
     - 0
     - 16 of 16
     - 4,829.6
   * - TR60
     - TR52's detailed route
     - TR59 with the last repair on the short output paths: repair buffers out, their stretches spaced
     - -8.9 (grant[7], 1 end)
     - met
     - 0
     - 16 of 16
     - 4,831.0
   * - TR61
     - synthesis (a clean run of commit b508c61)
     - the flow as committed
     - -21.0 (grant[6], 2 ends)
     - met
     - 0
     - 16 of 16
     - 4,851.7
   * - TR62
     - TR61's detailed route
     - the last repair also takes repair buffers that drive only a buffer off short register paths, within 20 um (none qualified; not kept)
     - not run (the flow read the same as TR61)
     - n/a
     - n/a
     - n/a
     - n/a
   * - TR63
     - TR61's detailed route
     - larger drives on the paths out that hold a group's move back, after the threshold swaps
     - +3.1 (39 of 39 slack items)
     - met
     - 2 (slice 7's st_eg_fields inputs, 325.6 and 331.5 ps)
     - 16 of 16
     - 4,851.9
   * - TR64
     - TR61's detailed route
     - TR63 with the last repair's check again after each reroute, two rounds, at 300 ps
     - +3.0 (39 of 39 slack items)
     - met
     - 1 (slice 7's st_eg_fields[3], 331.3 ps)
     - not run
     - not run
   * - TR65
     - TR61's detailed route
     - TR64 with up to four rounds (the flow of commit 68f2b31 after the detailed route)
     - +3.0 (39 of 39 slack items)
     - met
     - 0 (13 of 13 electrical items)
     - 16 of 16
     - 4,851.9

Port registers at the chain heads. TR49 and TR51 failed sign-off's port skew
(``clear_done`` 107 ps and an arm capture 58 ps after the mean arrival of the
port registers, against 44.4 ps): each hub chain began on the later-clocked
registers, and a chain's first flop takes its scan input from a port. The
chain now starts on the ordinary register of latest arrival, and the later
groups follow it; the one link into them gets its hold delay from the repair.
Every run from TR52 on passes all 16 clocks items.

Slow edges. Each pin over the slew limit in TR49 and TR51 sat behind two to
four BUFx12f that the repairs had stacked beside a driver as strong, where a
buffer gains nothing, since the edge is the wire's: TR51's ``spine_net2636``
ran on a track 16 um off its straight line with 41 um of M4 jogs (49.5 fF
against TR44's 31.9 fF, 339 against 160 ps). Such a buffer is no longer put
in. TR52's five misses were merge-chain stretches of 146 um over a slice
(320 to 335 ps), which no buffer can split. The last repair on the routed
layout (``route_last.tcl``) routes such nets again with twice the spacing on
M7: the five came to 87 to 146 ps, and TR54, TR56 and TR59 pass every
electrical item.

The grants. Traced stage by stage, TR49's grant paths differ from TR44's in
four places: the registers (TR44's ``grant[0]`` an LVT SDFHx2, TR49's an RVT
SDFHx1: setup 36.5 against 24.2 ps, clock to output 102.7 against 79.3 ps);
the tree's two leaves for the eight grants, which the useful skew clocked
64 ps apart, so that the hold repair put four hold cells (280 ps at SS) on
``grant[0]`` to ``grant[2]`` and left ``grant[0]`` 6.5 ps for its paths out
(TR44: one leaf, 65.5 ps); the logic after the spine, which synthesis maps
against the slice's view (275 ps against 230 ps, 53 of them hold buffers); and
the slice (``mg_count[1]`` 24 ps later, ``mg_grant`` 15 ps more setup, R28
against R9). Summed over a grant's path in and its path out, which the useful
skew can only trade against each other, TR44 kept +34 to +218 ps and TR49
-56 to +32 ps.

One leaf for all of ``grant*`` (TR53) brought 92.7 ps of clock slew and a
worse first pass, and was not kept. The useful skew on the routed layout
clocked each leaf as a whole, so the register with the least room out held
the others back (TR52: ``grant[6]`` to slice 6 kept 18.9 ps while ``grant[0]``
at -13.5 ps in had 56.9 ps out). A leaf that cannot move as a whole now moves
those of its registers whose own inputs are short and whose own paths out
allow the next buffer (TR56). Before the moves, the groups' paths with under
60 ps, and during them the paths out that hold a move back, take LVT cells
for RVT ones, which changes no outline and no wire: in TR59 ``grant[6]`` to
slice 6 went from 19.5 to 52.1 ps with an inverter and a BUFx3 swapped.

The route of the spine decides much of it. Over the vertical arm only M7 is
free, and a stretch's load depends on its neighbours and on the track that the
router finds: the four stretches of slice 3's count took 302 ps in TR44, 310
in TR49 and 373 in TR53. The spacing rule on the count, grant and tm_ready
nets from the first route (TR55, TR57, TR58) changed every other net's route
too, and each time the grants came out later, by 50 to 100 ps, so the rule is
kept for the last repair, on the stretches of the output paths still short.
The later sessions' incremental routes now take the first route's layers and
reserves (they took the tool's defaults). A run meant to try a smaller M7
reserve did not get the setting (the flow does not pass the variable) and was
stopped unrecorded.

tm_ready, the TM stage's ready output 600 um down the arm, missed by 36 to
37 ps without the spacing rule: its stretches took 97 to 114 ps against 65
to 68 ps in TR44, and three repair buffers after the spine's last repeater
took 70 ps for 21 fF. The last repair now takes such buffers (a repair
buffer that drives only another buffer) off the output paths still short and
routes their stretches over the arm again with twice the spacing: TR60 and
TR61 meet at every output. Spacing all 16 stretches of the paths that the
repair's session reads short, the scan outputs among them, left three router
markers that two starts did not clear, so the scan outputs are left out; that
session reads them some 60 ps under sign-off (and ``tm_ready`` 28 ps under),
for a cause not traced.

TR61, the committed flow from synthesis, misses only at ``grant[6]`` and
``grant[7]`` (-21.0 and -13.8 ps), whose paths out have 33.0 and 22.8 ps: a
clock buffer (about 21 ps) would leave their paths out under the 15 ps that
the useful skew keeps. Their path in runs through a ``load_slew`` BUFx6f that
drives only a ``rebuffer`` BUFx6f (60 ps for 8.1 fF) behind the count's last
stretch; taking such pairs out where both stand within 20 um of their
neighbours (TR62) took out none on these paths, and which condition kept the
grants' pair in was not traced. TR61 holds 2,518 hold buffers (169.0 um2;
216 of them end at scan inputs) in 4,851.7 um2 of own cells
(``scripts/hold_buffers.py`` on its final netlist). The top's scan shift on
TR61 passes all 62 chains (24,093 bits), and the bad case fails exactly chains
2 and 44.

TR63 runs the repairs again on TR61's detailed route, with one more step in
the useful skew: a path out that still holds a group back after its threshold
swaps takes the next larger drive of each of its cells where the path's end
gains and hold keeps its margin. ``grant[6]`` to slice 6 went from 31.4 to
62.8 ps out (an inverter and two ``load_slew`` buffers one size up), the
grants' group moved one buffer further (in -7.5 ps by the flow, against
-31.3 ps in TR61), and sign-off passes every slack item, setup and hold, at
every corner and in both modes: setup +3.1 ps at SS, hold +12.6 ps, own cells
4,851.9 um2, every clocks item passed. Two of slice 7's inputs came out over the
slew limit (325.6 and 331.5 ps against 319.8 ps), nets that the last repair
had read under its 310 ps limit before it routed eleven others again; whether
that reroute pushed them was not checked. With a check after each round of
rerouting, two rounds, at 300 ps (TR64), the first round spaced 14 nets, the
second one more, and a third net was left at 331.3 ps, which sign-off read
the same (``signoff run --only slack,electrical``: 39 of 39 slack items, one
pin over), so the rounds push neighbours over the limit and the session reads
slews as sign-off does. The last repair now takes up to four rounds. In
TR65 the third round left no net over 300 ps, and sign-off passes every
placement, electrical, slack and clocks item on it. TR65's repairs are those
of commit 68f2b31 on TR61's detailed route. TR66, a build of 68f2b31 from
synthesis in an empty build folder, gave the same detailed route and a final
DEF byte for byte equal to TR65's, so TR65 is the layout that the committed
flow builds.

The ECO revision on the new base. ``make eco`` of 68f2b31 on TR65 (TE15)
moved the TM pins and closed the TM paths by the ECO's own timing (TM inputs
+35.3 ps, ``tm_ready`` +190.1 ps at SS), but ``out_ready``'s path to the
output head's clock gate stays short: -57.4 ps by the ECO's report and
-56.7 ps at sign-off (``--only slack,clocks,electrical,placement``: two ends;
hold +6.3 ps, electrical, placement and clocks passed, own cells 4,770.2 um2), the path that TE13 and TE14 mended on 1.0's
base by placing its cells again and by moves on the routed layout. The ECO's
own incremental routes do not take the first route's layers and reserves yet.

The whole sign-off of TR65 (``signoff run`` of the top's configuration on
that layout, started with the repository at 19adffc) had passed 26 checks when
this record was written: lock, size, structure, design, placement, equiv,
crossings, grid, parasitics, electrical, slack, corners, macros, bench,
coverage, rtl, power, constrained, clocks, exceptions, sdc, lvs, ir (static
drop 1.87% on VDD and 1.70% on VSS), routing, gatesim and mutants. Its DRC,
goals and record checks had not finished after 100 minutes, so they are not
judged here; the record check compares against the 1.0 figures in
``runs/signoff.csv`` and is expected to fail until they are renewed. The
top's own instances draw 29.51 mW in sign-off's instance power table
(``power/instances.tsv``, slices at 0 there; 1.0: 31.6 mW), which with each
slice at its own run's 25.79 mW sums to 235.8 mW against the 237.0 mW goal
(our sum, not sign-off's goals check).

The top and the ECO revision closed: port paths and the ECO's repair
--------------------------------------------------------------------

``make signoff`` of commit a36d115 ran in an empty clone from 20:49 UTC on
2026-12-27. Its top-level layout has TR65's sign-off figures (setup +3.0 ps
at SS, hold +12.6 ps, own cells 4,851.9 um2). The slice's sign-off gave
SIGNOFF PASS (28 checks; lock not applicable, since the clone had no lock to
compare). The top's whole sign-off passed 28 checks, its DRC (2,247 s) and
its goals among them (block power 235.86 mW against 237.0 mW), and failed
only its record: cell area 4,851.9 against 5,490.9 um2 and power 235.86
against 241.72 mW, the figures of 1.0 in ``runs/signoff.csv``. The top's own
checks passed but for flat timing: out_ready to the output head's clock gate
at -7.81 ps at SS. Flat timing counts the port budgets from the mean clock
arrival over all registers, the slices' among them, and its reference
register (in slice 0, clocked at 596.3 ps) was 35 ps later than the one that
the top's constraints take in OpenROAD on the top alone (in the hub's
intake, 561.3 ps). The ECO revision's layout repeated TE15 (exporter
ready -57.4 ps by its own report); its sign-off was stopped unjudged, as
that miss was known.

Both misses sit on one path: out_ready, its port buffer, an HB3 hold cell
(86 ps at SS in flat timing, 103 ps in the ECO), an AND2, an OR2 and an
OA21 into the gate's enable. The hold cell serves the grants behind the AND2,
whose hold slack is 11.5 ps; the gate's own hold has 153 ps. The ECO's
repair judged each move on the gate's slack over all paths, which the output
head's own register held at -70.7 ps once the relocation had moved the
path's cells, so it saw no gain from any move on the path from out_ready.

- The repair moved to ``flow/top/path_repair.tcl`` (commit f13259d), shared
  by the ECO and the top flow. A move is judged on the repaired paths to the
  endpoint, with the endpoint's slack over all paths kept from falling; a
  cell may be copied for the path alone in another size, or with its path
  input fed from the net ahead of the hold delay cells that drive it.
- TE16 (that repair, without the slices' inputs, on the build of a36d115):
  exporter ready +14.6 ps by the ECO's report; sign-off ``--only slack``
  failed only g_slice[3]'s mg_grant, -6.0 ps. Its data path was unchanged;
  slice 3's clock came earlier once the TM bus and its 672 repeaters left the
  vertical arm (required time 1,210.2 ps on the base against 1,191.1 ps
  after the ECO, by OpenROAD on the ECO's extraction).
- TE17 added the slices' inputs to the repaired paths. Its report read the
  slices' row from one path group only (fixed in f13259d: each row takes the
  worst over all path groups), and it was not signed off.
- The top flow's last repair stage now ends with the port paths
  (``route_ports.tcl``, commit 71cb1ea): paths from out_ready under 50 ps
  take the same moves. On the build of a36d115 it copied the AND2 for the
  gate's branch and fed it ahead of the hold cell (26.8 to 107.8 ps by its
  own reading; out_ready's worst path 65.9 ps after routing) and sized one
  grant's hold pad up (36.1 to 80.7 ps, hold kept). That layout is TR67.
  Flat timing on TR67 passes (func setup +5.57 ps at SS, hold +8.52 ps at
  FF); sign-off ``--only slack,clocks,electrical,placement`` passes (setup
  +3.0 ps, hold +12.6 ps, own cells 4,852 um2).
- TE18, the ECO on TR67: sign-off slack failed twice. The relocation,
  started by the gate's path at +11.0 ps (under the 15 ps margin), moved the
  AND2 copy away from the reset synchronizer's path into the same gate,
  which missed by 34.9 ps. A delay cell on TM slot 0's bit 110 moved slot 1's
  load on the same port net, which missed hold at SS by 3.1 ps. Frozen,
  electrical and placement passed; 1,287 cells disturbed of 1,500.
- The ECO now places again only a path that fails, and mends TM hold a
  second time on the routed layout as sign-off extracts it (commit f13259d).
  TE19, the ECO on TR67: sign-off ``--only
  slack,clocks,electrical,placement,frozen`` passes all five (setup +3.4 ps
  at SS, hold +8.4 ps, clocks 16 of 16, own cells 4,770.3 um2); the second
  hold round added 3 delay cells (slot 1's bit 110 from -2.1 to +28.0 ps by
  the ECO's reading); slice 3's grant +3.2 ps by the ECO's report.
