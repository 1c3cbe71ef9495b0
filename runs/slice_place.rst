Slice placement
===============

The slice is placed by the stock flow with our hooks (``make
slice-place``): timing-driven global placement at a density of 0.62,
port buffers, design repair, detailed placement, and then setup repair on
the placed cells (``flow/slice/place.tcl``). Timing is read at SS in the
func mode with the scan flops, the clock gates of the RTL, 5% OCV (10% on
the macros), 27 ps of setup uncertainty and ideal clocks. Hold is read at
FF in a session of its own. The macros have a typical view only, so every
path through them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - P1
     - S1
     - first placement, no repair
     - -45.6
     - -48,242
     - not run
     - 17,085
     - 0%
   * - P2
     - S2
     - new column arrangement
     - -70.6
     - -56,516
     - not run
     - 16,733
     - 0%
   * - P3
     - S2
     - setup repair after detailed placement
     - -29.7
     - -25,669
     - not run
     - 17,128
     - 0%
   * - P5
     - S3
     - 24-entry queue, outline for 52%
     - -62.9
     - -90,472
     - not run
     - 19,112
     - 0%
   * - P6
     - S3
     - SLVT allowed in repair
     - -35.2
     - -26,877
     - not run
     - 19,429
     - 7.1%
   * - P7
     - S4
     - queue, issue and output reworked
     - -14.6
     - -958
     - -3.5
     - 20,455
     - 8.8%
   * - P8
     - S5
     - queue arrivals from registers, columns cut
     - +23.8
     - 0
     - +5.6
     - 18,411
     - 1.8%
   * - P9
     - S6
     - clock ports driven
     - +20.7
     - 0
     - +2.6
     - 18,384
     - 1.8%
   * - P10
     - S7
     - the RTL as first committed
     - +25.8
     - 0
     - +2.3
     - 18,469
     - 3.4%

Cells are placed standard cells without taps. P10 has 3,373 um2 of them,
5,347 scan flops and 38 clock gates.

P2 to P3: setup repair after placement
--------------------------------------

The stock placement step only repairs slew and capacitance. In P2 the
worst path ran from ``mg_grant`` to the 257 merge output registers, where
the placer's buffering left a BUFx5 driving 36 loads with a 110 ps slew::

  581.0  581.0 ^ input external delay
   21.5  602.5 ^ mg_grant (in)
   45.6  648.1 ^ input80/Y (BUFx12f_ASAP7_75t_L)
   ...
  100.1  833.0 v load_slew2406/Y (BUFx5_ASAP7_75t_R)
   52.9  885.9 ^ _20014_/Y (OAI22x1_ASAP7_75t_L)
                -70.6   slack (VIOLATED)

A setup repair after detailed placement rebuilt these trees and took WNS
from -70.6 to -29.7 ps. It stopped where it judged further steps not worth
their area (RSZ-9933).

P5 to P6: SLVT where timing needs it
------------------------------------

With the 24-entry queue every steering valid bit selected the write data of
24 entries of 112 bits straight from the port. With LVT and RVT alone the
repaired slice missed by 62.9 ps on that path. Allowing SLVT in the flow
took it to -35.2 ps with 7.1% SLVT cells. The flow keeps SLVT available,
and the share stays far under the 25% limit (1.8% in P9).

P7 to P8: the queue takes its arrivals from registers
-----------------------------------------------------

Up to P7 the worst paths ran from the steering valid bits to the queue's
entry registers, for example in P7::

  Startpoint: st_tm_valid (input port clocked by clk)
  Endpoint: u_queue.g_entry[2].stored[33]$_DFF_P_
  ...
                -14.6   slack (VIOLATED)

The RTL then moved the arrivals into registers ahead of the queue's write
select, and the slice met timing with 23.8 ps to spare in P8.

Critical paths in P10
---------------------

The worst path is now the merge grant into the output registers, which
selects 257 register inputs from one port within the slice's 280 ps::

  Startpoint: mg_grant (input port clocked by clk)
  Endpoint: u_output.mg_data[19]$_SDFF_PP0_
    581.0  581.0 ^ input external delay
      5.9  586.9 ^ mg_grant (in)
     31.6  618.5 ^ input29/Y (BUFx3_ASAP7_75t_SL)
     35.5  654.0 ^ rebuffer3209/Y (BUFx3_ASAP7_75t_SL)
     34.4  688.4 ^ _20272_/Y (AND3x4_ASAP7_75t_SL)
     17.9  706.3 v rebuffer2804/Y (INVx4_ASAP7_75t_SL)
     34.7  741.0 v rebuffer2776/Y (BUFx12f_ASAP7_75t_SL)
     46.4  787.4 ^ _20295_/Y (OAI22x1_ASAP7_75t_SL)
    -27.0  861.0   clock uncertainty
    -47.7  813.3   library setup time
                25.8   slack (MET)

Note the setup time of the scan flop (48 ps), which the swap adds to every
path. The table pipeline's compare stage, from a 256x128 read through the
forwarding select, tag compare and merge, has 36.7 ps to spare (at
``u_compare.write_tm_enable[0]``), with the macro's clock-to-output at 240
ps after its 10% derate. The queue's head select has 44.2 ps, the issue
stage 196 ps and the status counters 124 ps.

Hold at FF with ideal clocks is met by 2.3 ps; the tightest ends are the
output buffer's SRAM inputs and the queue's arrival registers behind the
steering ports (4.8 ps), whose inputs assume no spine delay. Clock tree, routing and extraction are not run yet, so there
is no overflow or DRC figure, and the figures above will move once the
tree's latency and skew are in.
