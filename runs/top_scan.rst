Top-level scan shift simulation
===============================

The top level has 62 chains. Bits 0 to 5 of ``scan_in`` and ``scan_out``
are the hub's own chains, stitched by the top's layout flow, and each next
group of seven belongs to one slice, from slice 0 to slice 7. ``make
top-scan`` (``flow/top_scan.mk``, ``scripts/top_scan_shift_sim.py``)
simulates the top's final netlist together with the slice's final netlist,
the kit's cell models and the SRAM models. The cell models are handled as
for the slice's own check: the RVT models are renamed at run time for LVT
and SLVT, and the physical cells are empty modules.

Before the simulation, the script walks every ``scan_out`` bit of the
netlist back through buffers, inverters, the slices' ``scan_out`` gates and
the flops' ``SI`` pins to the ``scan_in`` bit where the chain starts. Each
chain must start on the ``scan_in`` bit of its own index, hold the flops
that the stitching report lists in the same order (the hub's report for
bits 0 to 5, the slice's report inside each slice), and for the slice
chains pass through the slice and chain that the port order gives. The
result is written to ``trace.txt`` beside the testbench.

The testbench holds ``test_mode``, ``scan_en`` and both resets high, runs
both clock ports on one 10 ns clock, and drives a pseudo-random pattern
into all 62 ``scan_in`` bits for 256 cycles more than the longest chain.
Each bit that has passed its chain is compared with the pattern, inverted
where the report says the chain is inverted. A chain passes when none of
its bits is wrong and its trace agrees with the reports. The log has one
line for each chain and ends with one verdict line::

  chain  0  hub chain 0 (clk), 741 flops, inverted           pass  355 bits
  ...
  chain 61  slice 7 chain 6 (ring_clk), 307 flops, inverted  pass  789 bits
  top scan shift: PASS, 62 chains, 21220 bits checked, all right

``make top-scan-bad`` ties low the scan input of the middle flop of hub
chain 2, and of chain 3 in slice 5 alone. For the slice, a copy of the
slice module under another name holds the break, and only ``g_slice[5]``
instantiates it, so the other seven slices are left as they are. The flops
are taken from the netlist's own chains. The target also simulates the
unbroken inputs and passes only if the broken run fails on exactly the
chains that the unbroken run fails on plus top chains 2 and 44, with wrong
bits in the simulation on both.

Each run took 2 threads on CPUs 2 and 3 (``THREADS=2 CPU_SET=2-3``).

Runs
----

On TR7 (the top's final files of 19:43, with the chain report of its own
placement) and slice R9, every chain passes::

  chain  0  hub chain 0 (clk), 739 flops, inverted           pass  357 bits
  chain  5  hub chain 5 (ring_clk), 249 flops, inverted      pass  847 bits
  chain 12  slice 0 chain 6 (ring_clk), 307 flops, inverted  pass  789 bits
  top scan shift: PASS, 62 chains, 21229 bits checked, all right

and the bad run fails on the two broken chains alone::

  chain  2  hub chain 2 (clk), 739 flops, inverted           FAIL  184 of 357 bits wrong, netlist: starts at constant '0, 370 flops before scan_out
  chain 44  slice 5 chain 3 (clk), 840 flops, true           FAIL  128 of 256 bits wrong, netlist: inside the slice, starts at constant '0, 420 flops before scan_out
  top scan shift: FAIL, 2 of 62 chains wrong, 312 of 21229 bits wrong
  top-scan-bad: chains failed: 2 44

TR7's hub chains hold 739, 740, 739, 740, 740 and 249 flops.

The check was built on TR3's final netlist, with slice R9. TR3's chain
report, however, had been replaced by that of TR5's placement, which was
synthesized from later RTL, so it names a flop that TR3 does not have
(``ready_flag_tm``) and lacks eight that it has (``credit[40]`` to
``credit[47]``). TR3's hub chains hold 741, 741, 742, 741, 742 and 249
flops, where the report gives 740 for each ``clk`` chain. The check fails
the hub chains on that, as it must::

  chain  0  hub chain 0 (clk), 740 flops, true               FAIL  188 of 356 bits wrong, netlist: 741 flops in the netlist, flop 0 is ...
  chain  5  hub chain 5 (ring_clk), 249 flops, inverted      FAIL  0 of 847 bits wrong, netlist: flop 0 is u_hub.u_registers.u_snapshot.dst_data[119]$_DFFE_PP_ in the netlist, ...
  top scan shift: FAIL, 6 of 62 chains wrong, 932 of 21227 bits wrong

Chain 5 shifts correctly but holds its flops in another order than the
report, which the simulation alone cannot see. To check the simulation on
a consistent pair, the hub chains as traced in TR3 were written out in the
report's format (``--traced-chains``) and used in place of the report.

.. list-table::
   :header-rows: 1

   * - Top netlist and hub report
     - Target
     - Result
     - Time
   * - TR7, its own report
     - ``top-scan``
     - PASS, 62 chains, 21,229 bits checked
     - 6.3 s
   * - TR7, its own report
     - ``top-scan-bad``
     - fails on chains 2 and 44 only; target passes
     - 16.8 s
   * - TR3, report of TR5's placement
     - ``top-scan``
     - FAIL, hub chains 0 to 5 (above), all 56 slice chains pass
     - 4.8 s
   * - TR3, report of TR5's placement
     - ``top-scan-bad``
     - fails on chains 0 to 5 and 44, as expected with this report; target passes
     - 12.0 s
   * - TR3, chains traced in TR3
     - ``top-scan``
     - PASS, 62 chains, 21,220 bits checked
     - 4.8 s
   * - TR3, chains traced in TR3
     - ``top-scan-bad``
     - fails on chains 2 and 44 only; target passes
     - 10.2 s
   * - TR3 with ``scan_in[6]`` and ``scan_in[7]`` swapped at their input buffers
     - ``top-scan``
     - FAIL, chains 6 and 7, 139 of 256 bits wrong each, trace ``starts at port scan_in[7]`` and ``[6]``
     - 4.8 s

What is not checked
-------------------

The simulation runs without timing (no SDF), so it shows the connection,
length and polarity of every chain but not shift timing, which sign-off
checks in the shift mode. The order of the flops within a chain is checked
by the trace alone. Only 256 bits leave each of the longest chains. Where a
chain already fails in the unbroken run, as with a stale report, the bad
run shows its break only in the chain's trace line, not in the list of
failing chains. The capture cycle, with ``scan_en`` low, is not simulated.
