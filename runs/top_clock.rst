Clock trees of the top level
============================

The top builds the clock structure of the plan by script and leaves only the
hub's own trees to the tree builder. ``flow/top/clock_trunk.tcl`` runs ahead of
the tree step (``make -f flow/top.mk top-cts``). For each clock it puts a root
buffer beside the port, one stop in each channel of the vertical arm and one in
the strip under each slice of the horizontal arm, each at the x of its slice's
clock pin, and a tap under every clock pin. A stop drives its tap and the next
stop, so the trunk runs up the arm and along the strip. The root also drives the
hub's root, which drives the hub's clock gates and a second root for the
registers without a gate. The tree builder then builds trees below those two
roots and below each gate, and nothing else. All cells are BUFx12f, the taps
BUFx6f.

``flow/top/clock_match.tcl`` then delays the early branches so that every
register of clk sees one arrival. A slice's registers are taken at its clock
pin's arrival plus the mean of the clock tree path arcs of its slow view (198.6
and 252.8 ps at the sharpest edge). The latest branch, slice 3 at the top of
the arm, sets the target, and BUFx2 cells go in front of each tap, and in front
of the hub root and each of the hub's groups, until a branch comes within 8 ps
of it. ring_clk gets the same trunk without matching to the slices.

Runs
----

Times are at SS on placement estimates after the repairs of the tree step,
hold at FF with a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - TC1
     - first trunk, every group padded on its own
     - -232.9
     - -14.3
     - 37
   * - TC2
     - gates moved to the middle of their registers, ICGx5 above 64
     - -221.4
     - -28.8
     - 35
   * - TC3
     - gates whose enable misses clocked up to 12 buffers later
     - -221.8
     - -324.8
     - 5,529
   * - TC4
     - that only for misses under 60 ps (up to 4 buffers); the hub's common
       delay ahead of its root
     - -254.9
     - +10.0
     - 2,919
   * - TC5
     - trunk, taps and delay cells and their nets kept from the repairs
     - -254.9
     - +10.0
     - 2,919

In TC1 the gated trees took 91 to 231 ps, because the placer had left each gate
with its enable logic rather than with its registers. Moved to their registers
(TC2), the gates' trees take 68 to 134 ps. A gate still sees the edge that much
before its registers, and the intake's gates then miss by about 220 ps: their
enable is the intake's accept decision, which comes from ``tm_valid`` over 600
um of wire and four gates. Clocking them later (TC3) mended the enables, but
their registers also capture the record ports, and hold from the ports then
failed by 325 ps at FF. Only near misses are now clocked later: three gates by
one buffer each.

TC1 to TC3 padded every group in a chain of its own, ten BUFx2 for most. BUFx2
shrinks more from SS to FF than the tree's large buffers do, and the groups
came 30 ps apart at FF, which showed as hold misses between scan neighbours.
From TC4 the common part of the hub's delay (nine BUFx2) sits in front of the
hub root, and the groups get one or two more each.

On TC4's global routes the slice 3 merge path missed by 268 ps: the global
route step's repair had read the trunk's nets as long signal wires and put four
buffers between the stops of channels 0 and 1, and one between the root and
the first stop, which moved slice 3's clock 190 ps later. TC5 marks the trunk's
cells, the delay cells and every net that they drive as not to be touched.

Arrivals
--------

After matching (TC5, placement estimates, SS)::

  where          mean      least   greatest
  hub           601.8      588.9      618.4
  slice0        608.6      581.5      635.7
  slice1        601.9      574.9      629.0
  slice2        596.7      569.7      623.8
  slice3        594.7      567.6      621.8
  slice4        609.8      582.8      636.9
  slice5        593.4      566.3      620.5
  slice6        601.2      574.2      628.3
  slice7        589.9      562.8      617.0

On the global routes of TC5, by ``flow/top/report_clocks.tcl`` (ps; a slice's
spread is that of its view, 54.2 at SS and 36.5 at FF):

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean at SS
     - Least to greatest at SS
     - Mean at FF
     - Least to greatest at FF
   * - hub
     - 582.7
     - 560.4 to 619.7
     - 321.4
     - 307.0 to 345.7
   * - slice 0
     - 589.8
     - 562.7 to 616.8
     - 331.6
     - 313.3 to 349.9
   * - slice 1
     - 578.6
     - 551.5 to 605.6
     - 341.2
     - 322.9 to 359.4
   * - slice 2
     - 567.6
     - 540.6 to 594.7
     - 349.1
     - 330.8 to 367.3
   * - slice 3
     - 558.9
     - 531.8 to 586.0
     - 359.1
     - 340.8 to 377.4
   * - slice 4
     - 596.6
     - 569.5 to 623.7
     - 337.5
     - 319.2 to 355.7
   * - slice 5
     - 596.2
     - 569.1 to 623.3
     - 354.5
     - 336.3 to 372.8
   * - slice 6
     - 613.6
     - 586.5 to 640.7
     - 378.9
     - 360.7 to 397.2
   * - slice 7
     - 596.9
     - 569.9 to 624.0
     - 382.4
     - 364.1 to 400.7

The slice's views were written again while these runs went on (their clock
tree path arcs are now 210.5 and 263.0 ps, 11 ps later than the ones matched
to), and the routing and sign-off runs read the new ones. The matching is made
on placement estimates. On the global routes the
vertical arm's trunk runs on M7 and comes out faster, so slice 3 is 24 ps
early and slice 6 31 ps late against the hub at SS. At FF the slices are 10 to
61 ps later than the hub, since the slices' own trees and the long trunk shrink
less than the hub's BUFx2 padding. Matching again on the routed trunk is open.

On TR3's routes, extracted, with the new views (``flow/top/report_clocks.tcl``
with ``TOP_ROUTED=1``)::

  where    mean SS   least to greatest SS   mean FF   least to greatest FF
  hub        567.4      545.8 to 601.5         310.4     298.3 to 331.0
  slice0     596.4      570.2 to 622.7         330.3     311.2 to 349.5
  slice1     585.4      559.2 to 611.7         339.4     320.2 to 358.6
  slice2     571.3      545.1 to 597.6         346.3     327.1 to 365.4
  slice3     556.8      530.6 to 583.1         351.9     332.8 to 371.1
  slice4     595.5      569.2 to 621.7         332.2     313.0 to 351.4
  slice5     569.7      543.4 to 596.0         328.7     309.5 to 347.8
  slice6     567.9      541.6 to 594.1         336.2     317.0 to 355.4
  slice7     545.9      519.6 to 572.1         334.9     315.7 to 354.0

At SS the slices' means lie 22 ps before to 29 ps after the hub's, at FF 18 to
42 ps after it.

Timing after the tree
---------------------

Every register sees some 600 ps of clock latency at SS, and the 5% derates
apply to all of it that two registers do not share. The port budgets count
from the mean arrival, so a port path loses about 60 ps of derate that it did
not lose with ideal clocks. On TC5's global routes (TG12) 31 ends miss, WNS
-215.0 ps and TNS -2,128.7 ps, hold +7.9 ps:

.. list-table::
   :header-rows: 1

   * - Ends
     - Worst slack (ps)
     - Cause
   * - intake clock gates' enables (head and spare, three streams)
     - -215.0
     - ``tm_valid`` over 600 um, the accept logic, and a gate clocked 130 to
       200 ps ahead of its registers
   * - ``tm_ready``
     - -135.4
     - gating after the register in front of 880 um of wire
   * - intake valid registers, ready flag, a few TM record bits
     - -74.4
     - ``tm_valid`` and ``tm_data`` over 600 um, and the derate on the
       latency
   * - arbiter grants
     - -45.0
     - slice merge counts from the far slices through the grant logic
   * - slice 3 and slice 7 steering bits
     - -24.6
     - far end of the arm

All but the last two rows are TM paths, which the TM pins' move to the elbow
takes off the long wire.
