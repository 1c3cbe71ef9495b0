Sign-off of the top level
=========================

The top level was judged by the sign-off command on four layouts. DRC is run
on its own, since at the top it is split into 917 windows and takes about 50
minutes on nine cores; the other checks take about 19 minutes on four.

TR7 (whole run, stopped in DRC)
-------------------------------

``signoff run signoff/madtom_pts.toml --out build/signoff_top_whole -j 4``
was stopped after 96 of 917 DRC windows in 23 minutes. Its final netlist
had a cell and a net of one name for every merge OR gate, which the
command's netlist reader refuses, so rtl, structure, crossings, equiv,
power, IR and gate-level simulation could not run and 1,028 nets had no
parasitics. The merge chain's nets are now named apart (commit 273bb63).

TR10 (everything but DRC)
-------------------------

Twenty checks passed. The failures and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Change
   * - crossings
     - 244 unlisted crossings; with the reset and snapshot crossings
       listed, 86 remain, from rst_n and ring_rst_n through the
       glitch-covered OA222 bypass gates of three port synchronizers
     - bypass rewrite at the top too (5b05c68), crossings listed (d4b5f65)
   * - gatesim, power, IR
     - every gate-level run fails at cycle 1: the hub's chains drive
       ``scan_out`` from their last flops, and the bench checks it low
     - hub chains end in an AND with ``scan_en`` (34f113a)
   * - slack
     - -126.6 ps at SS, grants of slice 3's reports, TM data
     - none in this round
   * - lvs
     - 2,448 n-wells without a tap, all inside the slices
     - listed as a tool limitation
   * - levels, record
     - no slice run on the current RTL, no row in the run table
     - slice rerun, ``--record``

TR12 (everything but DRC), commit d4b5f65
-----------------------------------------

``signoff run signoff/madtom_pts.toml --only <all but drc> --record --out
build/signoff/madtom_pts -j 4``, 18.5 minutes::

  PASS  lock, design, size, structure, placement, crossings, equiv, rtl,
        grid, macros, electrical, parasitics, corners, bench, coverage,
        power, constrained, exceptions, sdc, routing, gatesim, mutants, goals
  FAIL  lvs     fail wells: 2448 n-wells reach no tap (fill every row):
                292.842,81.27 um, ...
  FAIL  slack   fail setup/func/SS: -0.077696 ns (at least 0), tm_data[101] to
                u_hub.u_intake.g_stream[1].head_record[101]$_DFF_P_/D; 90 of
                10922 endpoints miss, by 2.249 ns in all
  FAIL  clocks  fail port_skew/func/SS/clk: 0.066551 ns (at most 0.0444),
                u_hub.u_intake.g_stream[0].spare_record[36]$_DFF_P_/CLK at
                0.5978, mean 0.5313; 256 of 1051 port registers over
  FAIL  ir      fail drop/VDD: 2.3979 % (at most 2), 16.8 mV at
                spine_repeater2061 (51.03, 336.69)
                fail drop/VSS: 3.5813 % (at most 2), 25.1 mV at
                load_slew12254 (111.078, 337.5)
  FAIL  levels  fail pts_slice: no run of its own has judged this GDS

The levels check ran while the slice's own run on the same GDS was being
written; ``--only levels`` on the same files passes. Figures of the run:
setup slack -77.7 ps at SS, +21.4 ps at TT, +80.3 ps at FF; hold +10.5 ps
(FF); clock latency 531 ps, skew 87 ps, clock-pin slew 26.0 ps; 28,347
placed cells (10,696 logic cells); power 28.7 mW for the hub alone;
coverage 99.6% of lines and branches; mutants 100% and 100%.

Sign-off's IR drop is worse than the project's own check gave (VDD 1.95%, VSS
1.51%): its worst points are spine repeaters and buffers in channel 1 of the
vertical arm, the VSS one at the arm's east edge, 18 um from the nearest VSS
strap on M7. This record said at first that sign-off takes the slices' power
from their views, which carry none. That is not how sign-off works. For a
hardened block it takes the power of the block's own sign-off run, and in
TR12 no such run had judged the slice's GDS yet (the levels failure above), so
the power check noted "the power of pts_slice is only what Liberty and
power.macro_mw state" and gave 28.7 mW, the hub alone. TR13's sign-off report
notes "each pts_slice counts with the 26.27 mW of its own run", gives 210.2 mW
of macro power out of 237.7 mW, and its IR runs load each slice instance with
26.27 mW. From TR13 on, sign-off's drop includes the slices' power, and the
project's own check with the slices' power was removed. The drop itself is
local to the channels' rails (see `Static IR drop of the top <top_ir.rst>`_).

DRC of TR12
-----------

``signoff run signoff/madtom_pts.toml --only drc --out build/signoff_top_drc
-j 8``, 51 minutes on nine cores. The deck ran on 917 of the die's 4,582
windows. Three of the four items pass; one rule fails::

  fail rule/V6.S.1-2-3: 45084 of 'Min. spacing between V6 : 45nm' at
  (405.73, 39.15) in madtom_pts, ...; stock blocks have none (in the grid's
  via arrays, give add_pdn_connect a wider -cut_pitch)
  note: 420256 markers lie in 16 rules that stock blocks break too, and are
  not judged

The markers stand under the M7 straps, in the V6 arrays of the stacks from
the M2 rails to M7, in the hub, the strip and the channels; none lies over a
slice, whose M6 to M7 arrays already keep a pitch of 0.078 um. The core
grid's M2 to M7 stacks now keep the same pitch (TR13).

TR13 (everything but DRC), commit 7180146
-----------------------------------------

TR13 is TR12 with the grid's M2 to M7 stacks at a V6 pitch of 0.078 um.
``signoff run signoff/madtom_pts.toml --only <all but drc> --record --out
build/signoff/madtom_pts -j 4``, 19.2 minutes: 24 checks pass, clocks among
them (port skew 13.5 ps, skew 30 ps, latency 527 ps at SS, clock-pin slew
24.6 ps). Fails::

  FAIL  slack   fail setup/func/SS: -0.10138 ns (at least 0), tm_data[125] to
                u_hub.u_intake.g_stream[1].head_record[125]$_DFF_P_/D; 100 of
                10922 endpoints miss, by 2.595 ns in all
                fail setup/func/TT: -0.006414 ns (at least 0), tm_data[125] ...;
                1 of 10922 endpoints miss
  OPEN  ir      fail drop/VDD: 3.4617 % (at most 2), 24.2 mV at
                clock_trunk_stop_slice17987 (51.894, 337.77)
                fail drop/VSS: 4.7683 % (at most 2), 33.4 mV at load_slew11302
                (110.754, 337.5)
  OPEN  lvs     fail wells: 2448 n-wells reach no tap (fill every row)

The clocks item failed only because the pending row of TR12's port skew had
nothing left under it; the row is gone. Setup +50.3 ps at FF, hold +8.5 ps
at FF, shift setup +4.95 ns; 26,617 placed cells (10,696 logic cells);
power 237.7 mW with each slice at its own run's power; coverage 99.6% of
lines and branches; mutants 100% and 100%. The coarser V6 arrays raised the
drop in channel 1 from 2.40% and 3.58% (TR12) to 3.46% and 4.77%: the
channels take their supply from the M2 rails through those stacks.

DRC of TR13
-----------

``signoff run signoff/madtom_pts.toml --only drc --out build/signoff_top_drc13
-j 8``, 48 minutes::

  PASS  drc          3 of 3 items passed, 2864 s
        note: the deck ran on 917 of the die's 4582 windows; --seed draws others
        note: 352183 markers lie in 16 rules that stock blocks break too, and are not judged

Taps and the wells item (TR14 to TR16)
--------------------------------------

The slice's rows carry ``TAPCELL_ASAP7_75t_L``, while the top placed the
platform's tap for its primary Vt, the RVT one. Sign-off's wells item looks for
taps among the masters that the top's database uses, so it took the slices'
2,448 n-wells for untapped. From TR14 on the top places the LVT tap as well
(``TAP_CELL_NAME`` in the top's flow configuration), and the slice is
unchanged. The flow's fillers and decaps then take their LVT masters too. On
TR14 and on TR16, ``--only placement,grid,routing,antenna,power,ir,lvs``::

  PASS  lvs          7 of 7 items passed
  lvs pass wells 0 n-wells reach no tap (fill every row)
  PASS  placement    4 of 4 items passed

The tap change alone moves nothing else: TR15, TR13's flow with the LVT tap,
has TR13's cells in TR13's places and TR13's slack.

A clean checkout
----------------

``make signoff`` in a fresh clone of commit 0653df2 (own build folder, six
cores) rebuilt the slice and ran its whole sign-off: SIGNOFF PASS, 28 checks,
the run table's record among them. It then rebuilt the top through the
final GDS, whose DEF is the same file as TR12's (equal SHA-256), and passed
the top's scan shift, SLVT and IR checks with their bad inputs. It was
stopped in the flat timing check, 42 minutes in, before the sign-off
command on the top, for the time its DRC takes.

Sign-off of the slice, commit d4b5f65
-------------------------------------

``signoff run signoff/pts_slice.toml -j 6 --record --out
build/signoff/pts_slice``, on run R9's layout rebuilt bit for bit from the
frozen RTL: SIGNOFF PASS, 27 checks passed, 16.5 minutes. Setup +15.4 ps at
SS, hold +9.5 ps at FF, clock skew 35.6 ps, latency 255 ps, IR 0.34%,
power 26.3 mW, coverage 100% and 100%.
