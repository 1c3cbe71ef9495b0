SLVT share and the top's IR drop
================================

The SLVT share of each level is a target that sign-off does not measure, and
the top's part of the static IR limit needs the slices' power, which their
abstracts do not carry. ``flow/own_checks.mk`` holds a check for each. Both
ran on slice R9 and on two tops: TR3, and the layout that the route after TR5
left in ``build/top/final/`` (called TR6 here). The layout tool ran on two
threads (CPUs 11 and 12).

SLVT share
----------

``make vt-share`` counts the cells of each level's final netlist by the
flavour in the ASAP7 name (``_R``, ``_L``, ``_SL``) and fails when SLVT is over
25%. Macros and the slice instances are not standard cells. Taps, fillers and
decaps are left out of the count, and the script says how many it left out;
the final netlists hold none, while the DEF of the same layout gives the same
shares. A cell name that is neither an ASAP7 flavour nor a listed block fails
the check.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - RVT
     - LVT
     - SLVT
   * - ``pts_slice`` (R9)
     - 23,529
     - 21,125 (89.8%)
     - 1,007 (4.3%)
     - 1,397 (5.9%)
   * - ``madtom_pts`` (TR3, own cells)
     - 27,194
     - 15,567 (57.2%)
     - 11,627 (42.8%)
     - 0
   * - ``madtom_pts`` (TR6, own cells)
     - 27,161
     - 15,671 (57.7%)
     - 11,490 (42.3%)
     - 0

``make vt-share-bad`` shows the check failing three times (on TR6)::

  limit_0.txt:FAIL SLVT share 5.94% is above the limit of 0%
  slvt_buffers.txt:FAIL SLVT share 56.29% is above the limit of 25%
  unknown_flavour.txt:FAIL cell 'INVx2_ASAP7_75t_XL' is neither an ASAP7 R, L or SL cell nor a listed block

The first is the slice at a limit of 0%, the second a copy of the top's
netlist with every buffer renamed to SLVT, and the third a copy with one
inverter of a flavour that the kit does not have.

Static IR drop of the top
-------------------------

The slice's sign-off measures its drop on its own grid (0.34% on R9, within its
1%). At the top the slices are abstracts without power, so ``flow/top/ir.tcl``
gives each slice instance the 26.3 mW of the slice's own sign-off run on the
workload, with its five SRAMs at 4 mW each. The hub's cells draw the timer's
power with the SDC's clocks and the parasitics extracted from the routed top.
The grid is fed at the bump points that ``flow/top/bumps.tcl`` finds on the
same database. ``make ir-check`` reports the worst drop of each rail as a share
of 0.7 V and fails above 2%, the limit in the top's sign-off limits.

Before this, ``make top-ir`` drew 1.5 W/mm2 over each slice's outline on the
placed database of TP15, without a clock tree or wire loads.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Slice load
     - Total power
     - VDD drop
     - VSS drop
   * - estimate
     - TP15 placement
     - 21.3 mW (1.5 W/mm2)
     - 171 mW
     - 6.33 mV (0.90%)
     - 3.21 mV (0.46%)
   * - check
     - TR3 final
     - 26.3 mW
     - 221 mW
     - 13.33 mV (1.91%)
     - 9.20 mV (1.31%)
   * - check
     - TR6 final
     - 26.3 mW
     - 222 mW
     - 24.85 mV (3.55%), fails
     - 8.90 mV (1.27%)

The worst points are the hub's own, not the slices'. With the slices' power
set to nearly zero the worst drops stay the same (13.33 and 9.19 mV on TR3,
24.85 and 8.85 mV on TR6), because each is a local drop along the M1 and M2
rails to the next M7 strap. The slices' own supply nodes drop between 2.8 and
7.8 mV on VDD and between 2.7 and 4.0 mV on VSS in both layouts.

Both VDD hot spots lie in the hub's west edge strip. Over the hub the first M7
strap of VSS is at x = 6.3 um and the first of VDD at x = 17.1 um, so a cell
near the edge reaches VDD only over up to 16 um of rail. On TR3 the worst cell
is the root buffer of the clock trunk (``clock_trunk_root8603``, a BUFx12f at
x = 3.7 um, y = 86.7 um). On TR6 it is the row at y = 135.8 um, where clock
leaf buffers, hold buffers and launch registers stand between x = 0.9 and
8.7 um. The whole segment drops 24.6 to 24.9 mV, and the drop falls to 3.8 mV
at x = 16.4 um, next to the VDD strap. The worst nodes of the voltage file
(instance, x, y, drop in mV)::

  _14228_ 8.6130 135.8100 24.85
  clkbuf_leaf_2__06398_ 6.7500 135.8100 24.63
  u_hub.u_launch.g_arm\[0\].g_stream\[1\].id\[20\]$_DFF_P_ 3.1590 135.8100 24.66

A VDD strap near the west edge (or the M7 pattern started with VDD) would
remove this. The grid script was not changed here.

The current of a slice enters the top's grid over all of its M6 pins: in a
probe run on TR3 with the current file written, the 250 V6 vias over slice 0 carried
37.6 mA together (26.3 mW at 0.7 V), and none more than 0.21 mA.

``make ir-check-bad`` gives every slice ten times its power. On TR3, which
passes at the slices' real power, the check then fails on both rails::

  8 instances of pts_slice at 263.00 mW each
  VDD worst drop 78.27 mV, 11.182% of 0.70 V, at g_slice\[7\].u_slice (525.2580, 112.1370) over 214850 nodes
  VSS worst drop 39.67 mV, 5.667% of 0.70 V, at g_slice\[1\].u_slice (54.3780, 409.2930) over 214850 nodes
  FAIL static IR drop of VDD and VSS above the limit of 2.00%

Open points
-----------

TR6 fails the check on VDD. The specification states the IR limit as 3% of
0.63 V, while the check takes 0.7 V. At 0.63 V (``TOP_IR_SUPPLY=0.63``, the
same power) TR3's VDD drop is 14.82 mV, 2.35%, and it fails too.

The hub's data nets switch at the timer's default activity, not the
workload's, and the figures rest on the SRAMs' typical-only views, so they are
estimates. The slice's 26.3 mW comes from R9 and must follow a new slice run.
Sign-off's own IR check has not been run on the top.

The IR check was later removed. From TR13 on, sign-off's own IR check loads
each slice with the power of the slice's own sign-off run, so it measures the
same thing with the workload's activity in the hub. The figures above stay as
the record of the runs that made them. The top's IR drop is followed in
`Static IR drop of the top <top_ir.rst>`_.
