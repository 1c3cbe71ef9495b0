Slice routing and sign-off
==========================

The slice is routed on M2 to M6 by the stock flow's global and detailed
routing steps, filled, and streamed to GDS with the fakeram macros as empty
cells, since the kit has no layout for them (``make slice-route``). The
database, DEF, GDS and final netlist go to ``build/slice/final``, and
``make slice-views`` writes the views for the top from the routed database
into ``build/slice/views``: the abstract ``pts_slice.lef``, one Liberty
model for each of the slow, typical and fast corners, each written in a
session of its own from the constraints without driving cells, the SPEF and
the netlist.

Timing below is on wires extracted from the routed layout with propagated
clocks, in the func mode, setup at SS and hold at FF, from the flow's own
report (``flow/slice/report_stage.tcl``) unless sign-off is named. Figures
on paths through the SRAMs rest on their typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
     - Router violations
     - WNS (ps)
     - Hold (ps)
     - Cell area (um2)
   * - R1
     - first route
     - 15 edges
     - 344
     - not read
     - not read
     - not read
   * - R2
     - pins on M3 at 18 nm, channel blockage, routing reserve
     - 0
     - 0
     - +1.4 (sign-off)
     - +8.1 (sign-off)
     - 3,801
   * - R3
     - port buffers kept by the repairs
     - 3 edges
     - 0
     - +4.8
     - +7.5
     - 3,836
   * - R4
     - SRAM clock buffers fed at leaf level
     - 1 edge
     - 0
     - +6.5
     - +8.9
     - 3,825
   * - R5
     - global routing keeps 5% on M3, 10% above
     - 0, then 1 edge after repair
     - 0
     - +6.0
     - +9.8
     - 3,826
   * - R6
     - no reserve on M3, 5% on M5
     - 0
     - 0
     - +4.5 (sign-off)
     - +9.2 (sign-off)
     - 3,824
   * - R7
     - reset bypass without glitch cover
     - 0
     - 0
     - -0.3
     - +9.5
     - 3,809
   * - R8
     - merge gate clocked one buffer later
     - 0
     - 0
     - +24.3 (sign-off +25.5)
     - +10.0 (sign-off +9.6)
     - 3,836
   * - R9
     - scan outputs gated by ``scan_en``
     - 0
     - 0
     - +15.4
     - +10.2
     - 3,850

Before R1, two attempts stopped early. The router found no access to
1,333 SRAM pins, because the macros were placed by coordinates and their
pins lay between tracks (DRT-0073); they are now placed with
``place_macro``, which puts the pins on the tracks, and the output buffer
stands 6 nm above the core edge as a result. Then the scan outputs' tie net
clashed with the chain buffers (RSZ-9360, see the scan chains record).

R1 to R2: pins and congestion
-----------------------------

All 344 violations of R1 were the M3 width table at the south edge::

  violation type: Width Table
        srcs: net:st_ig_id[0]
        bbox = (21.9210, 0.0000) - (21.9450, 0.1000) on Layer M3

The pins were 24 nm wide on both layers, and M3 allows only its own
widths, so the M3 pins are now 18 nm wide. The tightest area of global
routing lay in the channel between way 0's TM macro and the output
buffer, whose data pins face each other there. A soft blockage now keeps
the global placement out of that channel, and the routing reserve is set
by layer: the placer sees 25% on M2, 10% on M3 and 15% above, and global
routing alone keeps no reserve on M3, 5% on M5 and 10% on M4 and M6
(from R6), since the detailed router closed every run without a violation.
R6 and later runs route with no overflow; R9::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              193763         34824           17.97%             0 /  0 /  0
  M3              392402        117642           29.98%             0 /  0 /  0
  M4              244050         75485           30.93%             0 /  0 /  0
  M5              430169         91975           21.38%             0 /  0 /  0
  M6              286906         47144           16.43%             0 /  0 /  0
  Total          1547290        367070           23.72%             0 /  0 /  0

R2 to R3: port buffers
----------------------

Sign-off's timing checks on R2 passed but for one item::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The timing repairs had removed the buffer of ``rst_n``, which drives only
the reset synchronizer and the bypass gate. The repairs now keep buffers
(``SKIP_BUFFER_REMOVAL``).

R6 to R7: the reset bypass
--------------------------

The crossing check found the raw ``rst_n`` in the fan-in of 1,078 ``clk``
registers in the func mode, where ``test_mode`` is held at 0. Synthesis
builds the bypass ``test_mode ? rst_n : synchronized reset`` as a
glitch-free OA222, whose third term ``(~rst_n | synchronized)`` repeats the
other two and keeps ``rst_n`` in the path whatever ``test_mode`` is. A
floorplan hook now turns that gate into an OA22 of its first two terms,
the same function, and the crossing and structure checks pass.

R7 to R8: the merge gate
------------------------

The one failing path of R7 ran from ``mg_grant`` into the enable of the
merge register's clock gate, whose clock pin sees the edge some 150 ps
before the registers' mean arrival, from which the port budget counts::

                      581.0  842.8 ^ input external delay
     1   10.3   50.6   18.5  861.2 ^ mg_grant (in)
     2    2.6   12.1   27.7  889.0 ^ input1/Y (BUFx6f_ASAP7_75t_SL)
     1    3.9   14.8   21.7  910.6 ^ remap2987/Y (OR2x6_ASAP7_75t_SL)
                15.1    1.3  911.9 ^ u_output.u_merge_gate.u_icg/ENA (ICGx5_ASAP7_75t_R)
                      114.9 1002.9   clock network delay (propagated)
                      -64.4  911.6   library setup time
                              -0.3   slack (VIOLATED)

After the tree, a gate whose enable is within 10 ps of missing now takes
its edge one buffer later (``flow/slice/cts_repair.tcl``). Only the merge
gate qualifies. Its 257 registers move with it, and they drive the
``mg_data`` and ``mg_valid`` ports, which had 41 ps to spare.

R8 to R9: scan outputs
----------------------

The first whole sign-off run, on R8, could not run the workload, since the
bench did not build at the time. Once it did, the workload on the final
netlist stopped at once (``BENCH FAIL scan_out not 0 at cycle 1``): the
bench holds every slice's ``scan_out`` to the RTL's constant 0, and the
stitched chains drove the ports in the func mode too. From R9 each scan
output is an AND of its chain's last flop and ``scan_en``, behind a port
buffer (see the scan chains record).

Sign-off
--------

Whole runs (``signoff run signoff/pts_slice.toml --out build/signoff/pts_slice
-j 6``, on 6 threads of cores 9 to 14). The timing checks alone
(``--only slack,electrical,clocks,sdc,constrained,exceptions``) passed on R6,
R8 and R9 before them.

.. list-table::
   :header-rows: 1

   * - Run
     - Passed
     - Failed
     - Cause
   * - R8
     - 20
     - bench, coverage, mutants, gatesim, power, ir, rtl, record
     - the bench did not build (``tb/madtom_pts_tb.sv:1811``, a variable
       named ``before``), which stopped the first six; rtl found 2,607
       register next states that differ, all through ``u_queue``'s
       registers; runs/signoff.csv had no row yet
   * - R9
     - 26
     - mutants
     - the bench caught 25 of 30 mutants (83.3%, at least 85% needed)

R9's run wrote the figures to ``runs/signoff.csv`` (``--record``). Its rtl
check passed on the same slice RTL, and R9's netlist differs from R8's
only at the scan outputs, which rtl does not compare. The RTL package was
rewritten while R8's run read it, which may explain R8's failure, but the
cause was not confirmed. The mutants that survive R9 are all
in the bench's reach and none in the layout::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
          survivor 3 (all): rtl/pts_slice_table.sv:29: bit 5 of the value after 'address = write_set;' inverted ...
          survivor 9 (all): rtl/pts_sync.sv:15: u_registers.u_configuration_crossing.u_acknowledge_sync.rst_n stuck at 1 ...
          survivor 10 (all): rtl/pts_handshake.sv:45: u_registers.u_configuration_crossing.request stuck at 0 ...

.. list-table:: Figures of R9's whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS, func)
     - +15.4 ps
   * - Hold slack (FF, func and shift)
     - +9.5 ps
   * - Setup slack in shift (SS)
     - +662 ps
   * - Clock insertion delay at SS
     - 255 ps (``clk``), 146 ps (``ring_clk``)
   * - Clock skew, port skew
     - 35.6 ps, 28.2 ps
   * - Clock-pin slew at TT
     - 27.2 ps
   * - Placed cells, cell area
     - 23,529, 3,851 um2
   * - Signal wire (M2 to M6)
     - 213,606 um
   * - Router and DRC violations
     - 0 and 0 (20,920 markers of rules that stock blocks break, not judged)
   * - Power in the workload
     - 25.9 mW, of which 20.1 mW in the SRAMs (4 mW each)
   * - Static IR drop
     - 0.34% (2.4 mV), limit 1%

The SRAM figures rest on the macros' typical-only views, so slack through
them, power and IR drop are estimates. The first power run on R9 added
the full 4 mW to each SRAM's Liberty power and read 41.8 mW and 0.42% of
drop; the configuration now adds the difference to 4 mW instead.
