First synthesis of pts_slice
============================

Run ``slice-synth-1`` synthesized the full slice RTL with ``JOIN_WAYS`` = 2
at the SS corner (0.63 V, 100 C) in the func mode, from ``make -f
flow/slice.mk slice-synth``. Registers keep their names and polarity, the
clock gates are the ones instantiated in the RTL, and the five SRAM macros
are black boxes with their Liberty views. Cells are LVT and RVT. The tools
and their settings are listed in tools/README.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (with the 5 macros)
     - 15,543
   * - Standard-cell area
     - 2,560 um2 (8,205 um2 with the macros' Liberty area)
   * - Flip-flops
     - 4,690 (4,686 with a scan twin, 4 reset synchronizer flops)
   * - Clock gates
     - 31
   * - Threshold mix
     - 4,135 LVT, 11,403 RVT, 0 SLVT (0%)
   * - Standard-cell area after the scan swap (estimate)
     - 2,902 um2 (SDFHx1 is 0.073 um2 larger than DFFHQNx1)
   * - Worst slack by the synthesis estimate
     - -3 ps, at the queue's write enable from ``st_ig_valid``

The slice is smaller than the trial estimate of 22,000 cells. Taps,
repair buffers and the clock tree will add to the placed count, which
later runs in this folder give.

Later syntheses
---------------

The RTL kept changing while the layout was set up. Each synthesis below is
the same script on the RTL of its time; the cell counts include the five
macros, and the area is standard-cell area without them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL change
     - Cells
     - Flip-flops
     - Area (um2)
     - Estimate
   * - S1
     - first full slice, 20-entry queue
     - 15,543
     - 4,690
     - 2,560
     - -3 ps
   * - S2
     - compare stage reworked
     - 14,958
     - 4,577
     - 2,517
     - -35 ps
   * - S3
     - ``QUEUE_DEPTH`` = 24
     - 17,183
     - 5,033
     - 2,826
     - -6 ps
   * - S4
     - queue, issue and output reworked
     - 18,163
     - 5,033
     - 2,913
     - -54 ps
   * - S5
     - queue takes its arrivals from registers
     - 15,937
     - 5,369
     - 2,810
     - +1 ps
   * - S6
     - small RTL changes; clock ports driven in the constraints
     - 15,828
     - 5,351
     - 2,785
     - +3 ps
   * - S7
     - the RTL as first committed
     - 15,899
     - 5,351
     - 2,789
     - +1 ps

S7 has 38 clock gates and no SLVT cell. With the scan flops and the
floorplan's own resizing it gives 3,183 um2 of standard cells on the
floorplan (run P10).

Critical paths
--------------

The worst paths by the estimate are the input side of the shared queue,
where ``st_ig_valid`` selects the entry that each record is written into
and drives the entry clock gates::

  Path from st_ig_valid to u_queue.g_entry[15].u_entry_gate.u_icg/ENA:
    starts at 567.594, arrives at 766.209, is needed at 763.074, slack -3.135
  Path from st_ig_valid to u_queue.g_entry[3].stored[87]$_DFF_P_/D:
    starts at 567.594, arrives at 840.508, is needed at 838.983, slack -1.525

Next come the 32-bit status counters, whose increment is built as a chain
just fast enough for the clock (slack +10 ps by the estimate), and the queue
occupancy count behind the clear flag (+13 ps). The compare stage is not
among the worst paths before placement.

An earlier try with 150 ps of the cycle left to the slice at its steering
inputs missed the clock by 212 ps on the same queue path, so the
constraints now leave the slice 280 ps at each spine port (see the slice
constraints).
