Slice clock tree
================

The slice builds its own trees for ``clk`` and ``ring_clk`` (``make
slice-cts``). The tree builder is bounded to 20 ps of skew, since it
otherwise spends skew on timing, and aims at 60 ps of slew at the register
clock pins (``CTS_ARGS``). Two hooks surround it:

- ``flow/slice/cts_prepare.tcl`` moves each clock gate to the middle of
  its registers, gives the gates of more than 64 registers the x5 size,
  takes the five SRAM clock pins off the tree and sets the clock wire
  estimate to M5.
- ``flow/slice/cts_repair.tcl`` gives each SRAM a BUFx12f of its own,
  beside the leaf buffer nearest to its clock pin and on that buffer's
  input net, then sources the constraints again with the tree built, so
  that the port budgets count from the mean clock arrival, and repairs
  setup and hold (hold at FF with a 10 ps margin).

The trials below ran on the first stitched placement (P11) and were timed
at SS in the flow's own session, with the platform's estimate of clock
wires (51 ohm/um). Clock-pin slew is the largest at any input pin of the
clock network at TT, buffers included.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold at FF (ps)
     - Clock-pin slew at TT (ps)
   * - C1
     - stock tree, SRAMs on the nearest leaf
     - -35.9
     - +7.6
     - 160.1
   * - C2
     - each SRAM on a BUFx4 of its own at its clock pin
     - -33.1
     - +8.0
     - 53.9
   * - C3
     - clock gates moved among their registers
     - -25.9
     - +9.4
     - 59.9
   * - C4
     - gates of over 64 registers sized x5
     - -19.4
     - +8.8
     - 61.3
   * - C5
     - C4, and the large gates one level down (taken back)
     - -29.9
     - +10.0
     - 92.9
   * - C6
     - C4 with ``-useful_skew 40`` and BUFx12f halfway to the SRAMs (taken back)
     - -21.2
     - +8.8
     - 77.3

In C1 one leaf buffer drove two SRAM clock pins of 25 fF each over 40 um,
and its registers saw 160 ps of slew. The one failing path of C1 to C6 is
the merge grant into the merge register's clock gate::

  Startpoint: mg_grant (input port clocked by clk)
  Endpoint: u_output.u_merge_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
                      581.0  859.4 ^ input external delay
     1   10.8   52.1   18.6  878.0 ^ mg_grant (in)
     3    2.2   11.9   32.5  910.5 ^ input29/Y (BUFx6f_ASAP7_75t_SL)
     1    4.3   14.9   21.8  932.3 ^ remap3649/Y (OR2x6_ASAP7_75t_SL)
                15.7    1.9  934.2 ^ u_output.u_merge_gate.u_icg/ENA (ICGx5_ASAP7_75t_R)
                      888.0  888.0   clock clk (rise edge)
                       58.3  963.5 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_R)
                       42.4 1005.9 ^ clkbuf_leaf_11_clk/Y (BUFx16f_ASAP7_75t_R)
                      -64.4  915.0   library setup time
                             -19.2   slack (VIOLATED)

The gate sits two levels below the root and its registers two levels below
the gate, so its clock pin sees the edge some 160 ps before the registers
do, while the port budget counts from their mean arrival. Moving the gates
and sizing them up gained 16 ps. Driving the leaf buffers from the gate
directly (C5) loaded the gate too much and moved the whole tree later. On
extracted wires the estimate of the clock proved pessimistic, and the same
path met in the routed runs R2 to R6 by a few ps, and missed by 0.3 ps in
R7, which the routing record follows up.

Routed tree
-----------

The SRAM clock buffers were first fed one level above the leaf (R2 and
R3), to clock the SRAMs early against their 50 ps hold time. The long
branch that this hung on the upper net gave 78 ps of slew at the buffer's
input in R3, so from R4 on they are fed at leaf level, and hold at the SRAM
inputs is repaired with buffers instead.

.. list-table:: Sign-off's clock figures on the routed slice (func mode)
   :header-rows: 1

   * - Run
     - Insertion delay at SS (ps)
     - Skew (ps)
     - Port skew (ps)
     - Clock-pin slew at TT (ps)
   * - R2
     - 242.2 (``clk``), 152.6 (``ring_clk``)
     - 28.6
     - 7.2
     - 28.0
   * - R6
     - 235.3 (``clk``), 141.5 (``ring_clk``)
     - 19.9
     - 7.6
     - 29.3
   * - R8
     - 242.4 (``clk``), 142.6 (``ring_clk``)
     - 39.4
     - 29.6
     - 27.5

In R8 the merge gate takes its edge one buffer later (see the routing
record), which moves its 257 registers about 20 ps behind the others. That
is most of R8's skew, and it puts the merge registers, which sit on the
``mg_data`` and ``mg_valid`` port paths, 29.6 ps from the mean arrival,
close to the 30 ps that sign-off allows on ASAP7. The clocks check passed.
