Slice scan chains
=================

The scan flops are swapped in after the floorplan, and the chains are
stitched by location after global placement (``flow/slice/scan_stitch.tcl``,
run P11 onwards). Each chain holds the flops of one clock domain, found by
tracing every flop's clock pin back through the clock gates to its port.
The ``clk`` flops are cut into six strips of equal count from west to east,
and the ``ring_clk`` flops form the seventh chain. Within a strip a chain
runs north along the west half and back south along the east half, so that
both of its ends lie near the scan pins on the south edge. SDFH has only an
inverted output, so every flop inverts the shifted data and a chain of odd
length leaves the pattern inverted.

.. list-table:: Chains of run P11 and later
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0 to 5
     - ``clk``
     - 840 each
     - true
   * - 6
     - ``ring_clk``
     - 307
     - inverted

The four reset synchronizer flops have an asynchronous reset, have no scan
twin and stay out of the chains, so the chains hold 5,347 of the 5,351
flops. No chain ends on a synchronizer's first stage; the stitching script
stops with an error if one would.

The scan outputs leave synthesis tied low on one shared net. The stitching
gives each its own net, driven through a port buffer by an AND of the last
flop of its chain and ``scan_en``. Up to R8 a plain buffer drove it, and
the top's workload on the final netlist then stopped at once (``BENCH FAIL
scan_out not 0 at cycle 1``), since the bench holds every slice's
``scan_out`` to the RTL's constant 0 outside shift. With the AND the port
stays low in the func mode, as in the RTL, and the top sees no chain
toggling there. In
the first stitched runs the tie net kept the name of ``scan_out[0]``, since
it also feeds SRAM inputs, and the netlist writer then joined the tie cell
and the chain's buffer on one net (RSZ-9360 in global routing, and chain 0
read ``z`` in the shift simulation). The tie net is now renamed.

The flow times its own mode, func with ``scan_en`` left free, so that the
shift paths between neighbouring flops get hold repair; sign-off holds
``scan_en`` by case analysis in each of its modes.

Shift simulation
----------------

``make slice-scan`` simulates the final netlist with the kit's cell models
(the RVT models, renamed at run time for LVT and SLVT) and the SRAM
models, in the shift mode: ``test_mode`` and ``scan_en`` high, both resets
inactive and both clock ports on one 10 ns clock. Each chain gets a
pseudo-random pattern 256 bits longer than the longest chain, and every bit
that has passed the chain is compared with the pattern, inverted for the
chains of odd length. ``make slice-scan-bad`` ties the scan input of the
middle flop of chain 3 low in a copy of the netlist, and passes only if the
simulation then fails.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Run
     - Result
   * - placed, P11, first stitching
     - ``slice-scan``
     - chain 0 read ``z`` (256 of 2,325 bits wrong), the tie net fault above
   * - placed, P11
     - ``slice-scan``
     - 7 chains, 2,325 bits checked, all right
   * - placed, P11, chain 3 broken
     - ``slice-scan-bad``
     - 133 of 2,325 bits wrong, as it must
   * - final, R8
     - ``slice-scan``
     - 7 chains, 2,325 bits checked, all right
   * - final, R8, chain 3 broken
     - ``slice-scan-bad``
     - 133 of 2,325 bits wrong, as it must
   * - final, R9 (gated scan outputs)
     - ``slice-scan``
     - 7 chains, 2,325 bits checked, all right
   * - final, R9, chain 3 broken
     - ``slice-scan-bad``
     - 133 of 2,325 bits wrong, as it must

The simulation runs without timing (no SDF), so it shows the connection
and the order of every chain but not shift timing, which sign-off checks in
the shift mode (hold at FF met).
