Place of the TM stage
=====================

The RTL of commit c1deb3a puts a register stage on each input stream. The TM
stage was meant for the channel between slices 0 and 1, which both the base's
north pins and the ECO's west pins reach within their budgets (specification,
TM stage). Runs TR17 to TR26 placed it there and at the hub's north-west
corner. Every run starts from the same synthesized netlist.

Channel between slices 0 and 1
------------------------------

The detailed route never closed with the stage in the channel. The router's
count after its first pass, against 656 for TR13 (43,037 before it):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Before the first pass
     - After it
   * - TR17
     - the stage's registers fenced in the channel, its gates left in the
       hub; the slices' halo blockages removed after global placement, so
       that the legalizer stops moving the channel's buffers 160 um away
     - 259,009
     - 61,674 (49,052 left after the finishing pass)
   * - TR18
     - the gates in front of and behind the registers with them, cells
       staggered so that no column of pins forms, nets across one channel
       off the M7-only rule, halos cut back only at that channel
     - 196,329 to 224,126
     - 53,869 to 59,425
   * - TR19
     - the slot select in the channel as well (one wire a bit to the hub),
       the intake's TM registers seeded along the hub's north edge, gates
       ordered by the bits of their registers
     - 157,604 to 271,275
     - 48,667 to 60,201
   * - TR23
     - TR19 with the spine stops kept out of the east lane (below)
     - not kept
     - 77,505

The markers sat on M6, V6 and M7 in the channel and, from TR18 on, mostly on
M7 in the arm's 6 um east lane (x = 100 to 113 um) from the hub up to the
channel. The nets there were spine segments between repeaters that the
spine script had put at the channel's east end, and buffer chains of the
slices' outputs. TR20 took TR13's flow unchanged with the new RTL; the stage
floated to the hub's north-east corner and the run failed the same way
(141,754 before the first pass, 41,433 after it).

Hub's north-west corner
-----------------------

TR21 seeds the stage and its gates in bit order in the TM box at the hub's
north-west corner (x = 12 to 100 um, y = 140 to 182 um), where TR13's intake
routed. It reached 1,210 markers after the finishing pass, and a second start
of the detailed router from that layout cleared them. TR22 also keeps the
vertical arm's spine stops 2 um west of the slices' east edge, out of the
east lane, and runs that second start in the flow: 33,410 before the first
pass, 626 after it, and 0 markers at the end.

Sign-off's timing of TR22 (``signoff run --only slack,clocks,electrical``,
without the supply mesh of TR16):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - TR13 (ps)
     - TR22 (ps)
   * - TM data registers (TM stage in TR22)
     - -101.4
     - -49.6 (39 ends)
   * - arm captures of the merge bus
     - -61
     - -127.6 (138 ends)
   * - capture valid
     - not failing
     - -86.5
   * - grants
     - -64
     - -82.3 (7 ends)
   * - ``clear_done``
     - -24
     - -9.3

The stage took the north band of the hub, where the arm's captures and the
arbiter had stood, so the merge bus and the slices' counts travel further
into the hub. The TM path is four hops of 87 to 117 ps and a port buffer;
its capture clock is the early-derated arrival of a gated branch, 88 ps before
the mean arrival that the budget counts from. ``tm_ready`` keeps 17.5 ps.
The scan-enable pins of the intake's clock gates were at 327 ps of slew
against 320 ps, 31 pins, so the leaves now take 24 pins.

With the supply mesh
--------------------

TR26 adds TR16's supply mesh and LVT taps (commit 771739c), scan-enable
leaves of 24 pins and a useful-skew margin of 150 ps by the estimate, since
sign-off read TR22's merge chain up to 180 ps slower than the placement
estimate. It routes with no marker (34,406 before the first pass). Sign-off
slack: setup at SS -207.9 ps on 202 endpoints. The worst was one steering
bit into slice 1, whose slow-edge buffer the route repair had put over slice
1; the legalizer moved it 140 um into the next channel, and it drove the
slice's pin back across the slice with a 1.1 ns edge. The route repair now
keeps such a buffer by its driver.

TR27 puts a 12-drive repeater beside each merge gate, since the OR2 gates
drive their stretch of the arm in 134 to 171 ps with 100 to 130 ps edges. Its
detailed route diverged (196,057 before the first pass, 59,119 after it), and
the change was taken back.

TR28 is TR26's placement and tree with the new route repair (commit
1224148). It routes with no marker. Sign-off without DRC (``--only`` every
other check): electrical, lvs (no untapped well), ir, routing, equivalence,
crossings, bench, coverage, power and gate-level simulation pass; slack and
clocks fail.

.. list-table:: Setup at SS of TR28 by endpoint group (sign-off's parasitics)
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Count
   * - arm captures of the merge bus
     - -136.3
     - 148
   * - TM stage registers
     - -64.0
     - 41
   * - grants
     - -49.7
     - 6
   * - ``tm_ready`` (output)
     - -19.2
     - 1
   * - capture valid
     - -9.9
     - 1
   * - ``scan_out``
     - -2.2
     - 1

The clocks check failed on 302 clock pins at 78.6 ps of slew at TT against
60 ps: the useful-skew buffers were BUFx2 cells driving leaf groups of up to
two dozen capture registers. TR29 takes BUFx6f for them from TR28's
placement.

TR29, the layout of record
--------------------------

TR29 takes TR28's placement and builds the tree again with BUFx6f cells as
the useful-skew buffers (flow of commit 465007c). It routes with no marker
(35,698 before the first pass, 676 after it). Sign-off, every check but DRC
in one run (``build/signoff_tr29``): slack fails, every other check passes
(ir at 1.90%, lvs with no untapped well, clocks with 37.9 ps of clock-pin
slew and 32.0 ps of port skew). The stronger buffers give less delay, so the
captures lose what TR28 had gained:

.. list-table:: Setup at SS of TR29 by endpoint group
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Count
   * - arm captures of the merge bus
     - -168.0
     - 167
   * - capture valid
     - -62.4
     - 1
   * - TM stage registers
     - -59.4
     - 49
   * - grants
     - -59.4
     - 6
   * - ``scan_out[28]`` (func, output)
     - -7.1
     - 1

TT meets setup by 20.7 ps and FF by 84.1 ps, and hold is met by 9.6 ps. Flat
timing across the hierarchy (``make flat-timing``) gives -165.1 ps at SS in
the func mode on 289 endpoints, the same paths. The DRC run was stopped at
235 of its 917 windows for the session's end and is not judged; TR16, with
the same grid and taps, passed it.

Three attempts at the captures have not closed them: useful skew at the
placement estimate's margin of 50 ps (TR22) and of 150 ps (TR26, TR28, TR29),
and a repeater beside each merge gate (TR27, whose route diverged). The cause
is the OR2 chain: each gate drives 147 um of M7 in 134 to 171 ps, against
about 95 ps for a spine repeater. A faster chain needs room in the channels
that the router can reach.
