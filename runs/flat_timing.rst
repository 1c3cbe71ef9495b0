Flat timing across the hierarchy
================================

Sign-off times the top with each slice seen through its timing view. The flat
check times the whole block at once: the top's final netlist with the eight
``pts_slice`` instances read as the slice's routed netlist, each instance
annotated with the slice's own SPEF by its instance path, and the top's wires
extracted from its final DEF with OpenROAD and the platform's RC rules (after
``setRC.tcl``, as for the slice's views). OpenSTA then reads the committed
constraints of one mode at one corner per session, with propagated clocks and
the 10% derate on the SRAM macros that the slice's own constraints give their
typical-only view. Setup is checked at SS and hold at FF, in func and shift.
The check passes only when every slack is at least 0 and every loaded net of
every instance carries parasitics. The SRAM timing is typical-only, so the
figures below are estimates.

::

  make -j2 flat-timing        # four sessions, two side by side on CPUs 0 and 1
  make -j2 flat-timing-bad    # the two runs that must fail

The layouts come from ``TOP_FINAL`` and ``SLICE_VIEWS``. Reports are in
``build/flat_timing/MODE_CORNER/`` and the verdict in
``build/flat_timing/verdict.txt``. The extraction takes half a minute, and
each session 4 to 5.5 minutes and 2.1 GB with one thread, so the four take
about 10 minutes and the failing runs 5 more.

Results
-------

Figures in ps, on the top's runs TR3, TR7 and TR12 (runs/README.rst), each
with the slice's views of run R9.
"TR3, merge nets renamed" is a one-off run in which the clashing names (see
below) were changed in a copy before extraction, to show what they hid.

.. list-table::
   :header-rows: 1

   * - Layout
     - func setup at SS: WNS, TNS, failing ends
     - func hold at FF
     - shift setup at SS
     - shift hold at FF
     - Nets without parasitics
   * - TR3
     - -218.8, -11,475, 193
     - 7.4
     - 4,944
     - 7.4
     - 1,026
   * - TR3, merge nets renamed
     - -218.8, -11,774, 212
     - 7.4
     - 4,944
     - 7.4
     - 0
   * - TR7
     - -165.2, -8,072, 168
     - 10.2
     - 5,036
     - 10.2
     - 1,028
   * - TR12
     - -90.7, -3,397, 117
     - 10.2
     - 5,090
     - 10.2
     - 0

On TR12 the check fails on setup in func alone::

  func   slow   setup     -90.69    -3396.52      117     276  tm_data[101] -> u_hub.u_intake.g_stream[1].head_record[101]$_DFF_P_ (-90.7)
  worst setup, func slow: slices -26.27 ps at g_slice[3].u_slice/u_queue.egress_fields[30]$_DFF_P_/D; top -90.69 ps at u_hub.u_intake.g_stream[1].head_record[101]$_DFF_P_/D
  worst hold, func fast: slices 10.21 ps at g_slice[6].u_slice/u_counters.g_count[5].count[19]$_SDFF_PP0_/SI; top 10.47 ps at u_hub.u_registers.g_counter[3].u_counter.count[24]$_DFFE_PP_/SI

The 117 ends are 105 TM intake registers, six arbiter grants, three captures
of the merge bus and three steering registers inside slice 3, the same classes
as sign-off found on TR12 through the slice views (-77.7 ps, 90 ends). Hold
inside the slices is 10.2 ps flat, against 9.5 ps for the slice alone in its
own sign-off (the worst over its modes and corners), so the 4 to 6 ps loss
that was expected flat did not show here.

Merge gate names
----------------

On TR3 and TR7 each merge OR gate and its output net had one name
(``merge_mg_data_157_slice1``). A SPEF node ``name:116`` is then read as pin
116 of the gate rather than node 116 of the net, so OpenSTA dropped the
resistors and coupling of 1,026 nets (178,000 warnings). The check reported
them as incomplete::

  incomplete: top: 1026 loaded nets without parasitics (func slow), first driver merge_mg_data_0_slice1/Y

With the names changed in a copy, 19 more captures of the vertical arm's merge
bus fail on TR3, the worst by 73 ps (``u_output.g_capture[0].record[194]``).
The top flow now names the chain nets apart, and TR12 reads complete.

Clock gates in the shift mode
-----------------------------

The first shift runs left 49,492 endpoints unconstrained, 40,513 of them scan
inputs. The ICG cells' rising arc from CLK to GCLK has no condition, and one
falling arc has ``ENA + !ENA * SE``. With ``scan_en`` held at 1 that condition
is constant, and this OpenSTA then turns off the unconditional arc of the same
pins, so every gated clock kept only its falling edge. The check now reads
copies of the kit's sequential Liberty, made in ``build/flat_timing/liberty/``,
without that condition. The shift runs then have no unconstrained endpoint,
and shift hold moved from 10.8 ps (within slice 6) to 7.4 ps (within the hub)
on TR3. The func mode is not affected, since there the condition follows
``ENA``. Any other script that times the shift mode in OpenSTA with the kit's
Liberty has the same hole.

Port budgets flat
-----------------

The constraints count each port budget from the mean clock arrival at the
registers. Flat, that mean covers the slices' registers as well: on TR12 at
SS the reference register is ``g_slice[3].u_slice/u_queue.egress_id[30]`` at
583 ps, where sign-off, which sees the hub's registers alone, measures 531
ps. Every input path here therefore has 52 ps less than in sign-off, and
every output path 52 ps more.

Failing runs
------------

``make flat-timing-bad`` on TR12 runs the func mode at SS twice. With slice 3's
parasitics left out the check finds its nets bare, and also the top nets
that reach into it::

  incomplete: g_slice[3].u_slice: 24188 loaded nets without parasitics (func slow), first driver g_slice\[3\].u_slice/_16261_/Y
  incomplete: top: 378 loaded nets without parasitics (func slow), first driver clock_trunk_tap_slice37986/Y

With ``clk`` made 20% faster (740 ps) through ``FLAT_SPEEDUP``, the SDC
unchanged::

  timing: func slow setup WNS -238.69 ps, TNS -140679.30 ps, 2686 endpoints, worst tm_data[101] -> u_hub.u_intake.g_stream[1].head_record[101]$_DFF_P_

Not checked
-----------

Setup at FF, hold at SS and the typical corner were not run, nor slew,
capacitance and pulse width. One SPEF serves both corners, since ASAP7 has one
set of RC rules. The SRAM macros are timed by their typical view with the
10% derate. Sign-off itself was not run.

TR13
----

``make -j2 flat-timing`` on TR13 (commit 7180146), 19 minutes::

  func   slow   setup    -131.86    -5655.11      155  tm_data[125] -> u_hub.u_intake.g_stream[1].head_record[125]
  func   fast   hold       10.21        0.00        0
  shift  slow   setup    5020.38        0.00        0
  shift  fast   hold       10.21        0.00        0

Inside the slices setup keeps 17.0 ps and hold 10.2 ps. The top's own run
reads -101.4 ps on the same layout; the flat check's mean clock arrival also
counts the slices' registers, which gives every input path less time.

TR29
----

``make flat-timing`` on TR29 (the layout of record, with the TM stage and
the supply mesh), sessions on CPUs 12 to 14::

  mode   corner check     WNS ps      TNS ps  failing
  func   slow   setup    -165.12   -11398.14      289
  func   fast   hold        9.62        0.00        0
  shift  slow   setup    4943.39        0.00        0
  shift  fast   hold        9.62        0.00        0

The failing paths are the arm captures of the merge bus from slice 3, as in
the top's own sign-off (-168.0 ps). Inside the slices setup keeps 20.2 ps and
hold 10.2 ps. ``make flat-timing-bad`` failed both of its damaged runs.
