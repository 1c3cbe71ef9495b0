Useful skew on the routed layout
================================

TR29's arm captures missed by 168.0 ps at sign-off, while the flow's own
timing of the same routed layout, on the layout tool's extraction, read
-9.4 ps. These runs find the cause and clock the far-reaching registers
later on the routed layout, judged by sign-off's extraction.

The flow's extraction and sign-off's
------------------------------------

TR29's flow was run again from a clean checkout (a fresh ``make
slice-final`` and the top's flow, flow of commit 09e01bb). The slice's DEF is
the same file as the one of the release run's clean clone, byte for byte, and
the top's sign-off slack is TR29's to the last digit (-167.98 ps on 223
endpoints), so TR29 is rebuilt by the committed flow.

The same path, TR29's worst, timed in one session of the layout tool on the
routed database with the layout tool's extraction and then with sign-off's
SPEF (``signoff run --only slack,clocks``, ``parasitics/SS.spef``):

.. list-table:: Path from slice 3's ``mg_data[244]`` to the arm capture, SS
   :header-rows: 1

   * - Stretch
     - Layout tool (ps)
     - Sign-off's SPEF (ps)
   * - clock trunk, slice 0's stop to slice 1's
     - 37.5
     - 63.9
   * - clock trunk, slice 2's stop to slice 3's
     - 36.4
     - 62.3
   * - slice 3's repeater to the merge gate at slice 2
     - 41.0
     - 64.5
   * - merge gate at slice 2 to the one at slice 1
     - 45.3
     - 74.7
   * - merge gate at slice 1 to the one at slice 0
     - 54.6
     - 81.6
   * - slack
     - -9.4
     - -167.9

The wires are not the difference: the stretch from the merge gate at slice 1
to the one at slice 0 (``merge_mg_data_244_chain1``) has 2.78 kOhm and 42.1 fF
in the layout tool's SPEF and 2.80 kOhm and 43.9 fF in sign-off's, of which
36.4 fF is coupling to the spine wires beside it. The delay that the timer
gives the same resistance and capacitance is 60% higher from sign-off's
network. Sign-off runs OpenROAD's extractor with the platform's rules and its
via resistances on the layout; the flow's repairs and the ECO judged the
routed layout by the layout tool's extractor, and so saw neither the merge
chain's miss nor the far slices' clock arriving 66 ps later than the flow
had matched it.

``flow/top/extract.tcl`` now extracts the routed layout as sign-off does
(DEF, OpenROAD's extractor, SPEF read back) for the steps on the routed
layout. In one session of the layout tool, sign-off's SPEF gives the TM
stage -64.4 ps against sign-off's -64.3 ps, when the constraints are read
after the SPEF: the port budgets count from the clock pin nearest the mean
arrival when the constraints are read.

Route skew
----------

``flow/top/route_skew.tcl`` runs after the route repair. Each leaf group of
the arm captures, the capture-valid flags and the clear flag is clocked one
BUFx6f later at a time while its incoming setup slack is under 15 ps and its
outgoing slack stays over 15 ps. The grants (behind ``out_ready``) and the TM
stage's slots (behind the TM pins) are registers on port paths, which
sign-off holds within 44.4 ps of the mean arrival, so they move only while
their mean arrival stays 36 ps after that of the registers on the ports'
paths. The register whose clock pin the port budgets count from keeps its
clock. A setup repair follows; the near slices' merge branches then get
delay cells where the later clock cost hold, the hold repair does the rest,
and the new cells are routed incrementally.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - TR30
     - route skew on TR29's route, every group free, no port window, hold
       repair alone
     - 31 leaf groups 1 to 10 buffers later (up to 210 ps); 3,843 hold
       buffers, most on scan inputs beside the later registers; routed with
       no marker. Sign-off (``--only slack,clocks,electrical``): setup at SS
       -64.3 ps on 68 endpoints, all TM stage; ``scan_out[28]`` -2.2 ps;
       hold met; electrical passes; clocks fail on port skew, 83.6 ps
       against 44.4 ps, on the eight grants
   * - TR31
     - TR30's flow, with the TM bus's 782 nets given twice the spacing on
       M4 to M7 before global routing
     - the detailed route diverged: 311,467 markers before the first pass,
       46,545 after the third, 39,278 left
   * - TR32
     - as TR31, with the rule on M7 alone and on the bus's 520 stretches
       over the arm
     - diverged again: 544,558, 70,247 and 49,482 markers after the first
       three passes; stopped
   * - TR33
     - route skew as committed in 7947168 but for the slow-edge pass: grants
       and TM slots within the port window, the register that the port
       budgets count from kept, setup repair, hold delay cells on the near
       slices' branches
     - captures, their valid flags and the clear flag 1 to 10 buffers later
       (up to 210 ps); grants and five TM slot leaves one buffer (29 to 43
       ps); 31 delay cells on the near branches, 3,910 hold buffers, routed
       with no marker. Sign-off (``--only slack,clocks,electrical``): setup at
       SS -53.7 ps on 42 endpoints, all TM stage; hold met (+12.3 ps at FF);
       port skew 26.2 ps; clock-pin slew 47.4 ps; ``scan_out[28]`` met;
       electrical fails on one merge gate input at 320.3 ps against 320 ps
   * - TR34
     - TR33 with the slow-edge pass (commit 7947168)
     - six nets buffered beside their drivers; sign-off: electrical passes;
       setup at SS -53.6 ps on 48 endpoints, all TM stage
   * - TR35
     - TR34, and the register that the port budgets count from (an arm
       capture, ``g_capture[0].record[84]``, which TR34 left at -49.9 ps)
       joins its group's later clock before the hold repair
     - the capture meets; ``ig_ready`` misses by 90.3 ps: with the reference
       100 ps later in the session, the hold repair read the output budgets
       late and put three hold buffers and a delay cell on its path
   * - TR36
     - the reference joins only after the hold repair, with its own delay
       cells (commit 2bc2923)
     - ``ig_ready`` meets; setup at SS -53.6 ps on 46 endpoints: TM stage
       slots, six grants (-50.8 ps), six arm captures (about -10 ps) and a
       capture-valid flag; electrical passes
   * - TR37
     - two passes of the route skew, the second on the first one's routed
       layout (commit of ``TOP_ROUTE_SKEW_PASSES``)
     - the second pass clocks 15 capture groups one or two buffers later and
       the TM stage's first slot one buffer (-53.7 to -9.4 ps); sign-off:
       setup at SS -50.8 ps on 27 endpoints (0.467 ns in all): the grants
       (-50.8 ps), the TM stage's second slot (-44.6 ps), a capture-valid
       flag (-24.2 ps by the layout tool on sign-off's SPEF) and one arm
       capture (-0.5 ps); electrical passes; port skew 35.8 ps passes; the
       clock-pin slew fails, 65.5 ps at TT on 18 pins of the TM stage's
       first slot, leaves of 23 to 33 registers behind a BUFx6f (commit
       4b11162 gives leaves of more than 20 a BUFx12f)

   * - TR38
     - TR37 with BUFx12f skew cells for leaves of more than 20 registers
       (commit 4b11162); the flow of the release commit
     - sign-off (``--only slack,clocks,electrical``): setup at SS -50.8 ps on
       32 endpoints (0.580 ns in all), the grants and the TM stage's slots;
       hold met; clocks pass (clock-pin slew 53.1 ps at TT, port skew 29.3
       ps); electrical passes
   * - TR40
     - the grants and the TM stage's slots move as freely as the arm
       captures, listed in sign-off's configurations as registers clocked
       apart for pin timing (``[[timing.offset]]``); the register that the
       port budgets count from gets clock buffers of its own where its group
       stays and its setup is short; route from TR38's tree
     - the first pass clocks the grants four buffers later (84.5 ps) and the
       TM slots' leaves one to three (34 to 75 ps). Sign-off (``--only
       slack,clocks,electrical``): setup at SS -5.5 ps on 3 endpoints (7.3 ps
       in all): ``out_ready`` to the head gate's enable, behind a hold buffer
       that the hold repair had put at the pin for the later grants (31 ps),
       and two arm captures (-1.2, -0.6 ps); the grants and the TM slots
       meet; hold +12.3 ps at FF; port skew 27.2 ps on 786 port registers,
       274 listed registers left out; clock-pin slew 45.0 ps; electrical
       passes
   * - TR41
     - TR40, and a hold delay cell on a path from a port or a register goes
       at the first pin along it with the setup slack to spare (the stem of
       ``out_ready`` has none); the detailed route kept as
       ``5_2_detailed.odb``, so that the repairs can start again from it
     - 31 delay cells on the near branches (TR40: 18) and none under the
       margin. Sign-off: setup at SS -2.2 ps on 2 endpoints (2.9 ps in all),
       two arm captures behind five hold buffers, two of which the second
       pass's hold repair (605 buffers from +3.7 ps to the 10 ps margin) had
       added with no setup slack kept in hand; ``out_ready`` meets
   * - TR42
     - TR41, with the hold repair keeping 5 ps of setup slack; from TR41's
       detailed route (``5_2_detailed.odb``)
     - sign-off: setup at SS -0.7 ps on one arm capture
       (``g_capture[0].record[209]``), behind three hold buffers after a
       leaf clocked eleven buffers later
   * - TR43
     - TR42, with the hold repair keeping 10 ps of setup slack
       (``TOP_ROUTE_SKEW_HOLD_SETUP_MARGIN``); from the same detailed route
     - sign-off (``--only slack,clocks,electrical``): setup met at every
       corner, +8.7 ps at SS; hold +12.3 ps at FF; clocks pass; electrical
       passes. The pending row on the top's setup is removed. Flat timing
       (``make flat-timing``) fails: -17.0 ps on 21 endpoints, the TM slots
       and ``out_ready`` to the output head's clock gate enable, since flat
       the port budgets count from a slice register 25 ps after the top's
       reference
   * - TR44
     - TR43, with the TM slots' leaves aiming for 45 ps of incoming slack
       (``TOP_ROUTE_SKEW_WIDE_REGISTERS``) and clock gates whose enable has
       under 40 ps of setup slack in LVT (the output head's, 24.1 to 44.8 ps
       in the flow's view); the flow of the release commit 07c5939
     - sign-off (``--only slack,clocks,electrical``): setup met at every
       corner, +9.2 ps at SS (arm captures from slice 3; TM slots +9.5 ps),
       +91.4 ps at TT, +134.3 ps at FF; hold +12.3 ps at FF; port skew 41.6
       ps against 44.4 ps (the head registers behind the faster gate now
       come 14 ps earlier); clock-pin slew 49.7 ps; electrical passes. Flat
       timing passes: func setup +1.7 ps at SS, hold +10.2 ps at FF

Registers clocked apart for pin timing
--------------------------------------

Sign-off's configuration can list registers on port paths that are clocked
apart from the mean arrival for pin timing (``[[timing.offset]]``, with a
reason); its port-skew check then leaves them out, and every path into and
out of them is still timed with their own clock, the port budgets counting
from the mean arrival as before. A run of the clocks check alone on TR38 with
the grants and the TM stage's slots so listed passed with the note "274
listed registers are not held to the mean arrival". The TM slots' inputs
come 600 um over the arm from the north pins, and the grants take
``out_ready`` together with slice 3's counts; both lists are in
``signoff/madtom_pts.toml`` and ``signoff/madtom_pts_eco.toml`` with their
reason, and the route skew moves them like the arm captures (TR40 on).

TR40 met them and showed two side effects, each mended at its cause: the
hold repair's buffer at ``out_ready``'s pin (TR41: delay cells go where a
short path leaves the paths that need their slack) and hold buffers that
took the last picoseconds of the arm captures' setup (TR42, TR43: the hold
repair keeps 10 ps of setup slack). In TR43's sign-off at SS (``--only
slack,clocks,electrical``, ``timing/func/SS``) the worst setup path is a TM
slot's, from ``tm_data[54]`` (+8.7 ps), then the arm captures from slice 3
(+9.4 ps), the grants (+15.3 ps) and ``out_ready`` to the head gate's
enable (+18.5 ps). Port skew is within its limit with the 274 listed
registers left out.

Sign-off counts the port budgets from the register nearest the mean arrival
at every corner, which is itself part of the layout: on TR43 a TM slot
register (``g_slot[0].slot_record[98]``, 577.6 ps late at SS), on TR44,
whose TM slots moved further, another (``g_slot[1].slot_record[100]``, 595.2
ps). Every input path loses what the reference moves later, which is why
TR44's TM slots gained less than their clock moved, and why the ECO's clock
gate enable (TE12) gained only 1.2 ps net: 20.5 ps of shorter setup time
against 17.6 ps of later reference.

What was left before TR40
-------------------------

Up to TR39 every class that remained sat behind a port: the grants take
``out_ready`` through the output buffer's room, and the TM stage's slots take
the TM pins. Sign-off holds such registers, unless listed, within 44.4 ps (5% of the period) of
the mean clock arrival, and TR30 showed the grants failing that check at
83.6 ps, so the routed useful skew gives them one or two buffers at most.
The grants' path from slice 3's counts runs four spine stretches of 72 to
112 ps and the arbiter's compare and pick; the TM run four stretches of 86
to 114 ps. Three attempts had been made at each (then on the pending list). A third
pass of the route skew on TR38 with a setup repair of 20 passes and no
skipped moves (TR39, ``build/exp12``, not kept) took nothing off the grants:
the repair reported -52.9 ps at ``grant[6]`` before and after and took its
changes back.

Flat timing across the hierarchy on TR34's layout (``make flat-timing``)
reads the same classes, the TM slots 26 ps worse (-79.4 ps) since its mean
clock arrival also counts the slices' registers; hold is met.
