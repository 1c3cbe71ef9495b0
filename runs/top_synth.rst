Synthesis of the top level
==========================

The top level is synthesized with the project's synthesis script (see
tools/README.rst) by ``make -f flow/top.mk top-synth``: the hub's RTL and
``rtl/madtom_pts.sv`` at the SS corner, LVT and RVT cells, the constraints of
``sdc/madtom_pts_func.sdc``, and ``pts_slice`` as a black box given by the
slice's slow timing view. The eight slices are the only macros at this level.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice view and constraints
     - Cells (with the 8 slices)
     - Registers
     - Worst slack by the synthesis estimate
   * - TS0
     - throwaway view without timing arcs
     - 10,597
     - 3,921
     - -86.5 ps, inside the hub (hash stage to the intake's room count)
   * - TS1
     - the slice's first placed view
     - 10,608
     - 3,958
     - -120.2 ps, inside the hub (the hash stage's slice select)
   * - TS2
     - the slice's later view; reset and scan port constraints of the
       placement record
     - 10,614
     - 3,958
     - -182.7 ps, the synchronized reset's fan-out to the status snapshot

The top's own logic is some 10,600 cells against the ceiling of 28,000. The
layout then trades the 514 OR4 merge gates for 1,542 OR2 gates and adds the
spine's repeaters, port buffers and repair buffers. The placement record gives
the placed count.

The worst paths by the estimate lie inside the hub and are not on the spine.
In TS2 it is the synchronized reset's fan-out to some 4,000 registers, which
synthesis leaves unbuffered and placement repairs. In TS0 and TS1 it was the
credit and launch decision of the hash stage, a full-adder count feeding a wide
OR and the slice select, some 950 ps with ideal wires, which the repairs after
placement bring within the period.

TS0 also showed the reset bound against the ring's output budget: with
``set_max_delay`` on ``ring_rst_n`` at one clk period, the path to
``ring_out_valid`` needed 888 - 2000 = -1112 ps, since a port's output delay
counts against the bound. Each reset is now bounded by its own clock's period
(two for ``rst_n``, as the placement record explains).

Early sign-off of the constraints
---------------------------------

``signoff run signoff/madtom_pts.toml --early`` on the netlist of TS2 and on
the placed DEF of TP15 (``--out build/top/signoff_early`` and
``build/top/signoff_early_placed``) passes lock, placement (taps, on the DEF),
constrained and exceptions in both modes, with this note::

  note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n

It fails sdc on items that the configuration has to give, since the locked
limits name only the func mode's record, exporter and ring ports::

  fail input_delay/func: scan_in[10], ... no [[timing.port]] gives input_ns
  fail driver/func: clk, eg_data[0], ... no [[timing.port]] gives its driver
  fail load/func: eg_ready, ig_ready, ... no [[timing.port]] gives load_ff (the SDC has 4)
  fail input_delay/shift: eg_data[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 4] ns)

With three more entries in a scratch configuration that includes
signoff/madtom_pts.toml (scan ports in func at [0.0, 0.1] ns, every port in
shift at [0.0, 4.0] ns, and every port's driver BUFx4_ASAP7_75t_R with a load
of 4 fF), sdc passes all 21 items. A scan port budget of 0 ns was refused
("max above 0"), which is why the SDC gives the scan ports 100 ps in func.

Size against the planned cell counts
------------------------------------

The limits give ``cells`` as the specification's planned sizes, 22,000 for
the slice and 14,000 for the top's own logic (the ECO revision's limits
take the base's). Sign-off's size check allows 1.5 times that in the
netlist that each configuration names as synthesized, buffers and ties
aside. ``signoff run signoff/NAME.toml --only size`` on the builds of
``make signoff`` at commit a36d115 (a clone with an empty build folder):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Netlist read
     - Logic cells
     - All cells
     - Bar
   * - ``pts_slice``
     - the slice's synthesized netlist
     - 15,885
     - 15,894
     - 33,000
   * - ``madtom_pts``
     - the top's synthesized netlist (the slices not counted)
     - 11,867
     - 11,875
     - 21,000
   * - ``madtom_pts_eco``
     - the base's routed netlist, which the ECO starts from
     - 12,902
     - 26,960
     - 21,000

All three pass. The earlier limits gave twice the plan (44,000 and 28,000),
which let the check allow three times the plan.
