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
