Madtom-PTS design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it, and reviewed again after its first fixes. The revision that moves the
three input streams in lock-step groups with one shared ready, and gives each
slice one shared queue with one credit counter, changed the architecture and
was reviewed the same way, by working concrete cases through it. Those cases
follow the table.

Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
The status is planned where the test does not exist yet, written where it
exists but no result is recorded, and open where the fix waits for a decision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - TM record X for slice 5 waits for a credit. TM record T of packet P
       (slice 2) waits behind it, and P's egress copy E, taken a cycle later,
       launches to slice 2 first. P gives an orphan and later a timed-out
       partial record instead of one stitched record.
     - high
     - The three streams move in lock-step groups with one ready, so records
       leave the hub in the order taken and E cannot pass T.
     - ``ordering``, model/murphi ``hub_order``
     - written
   * - DR-2
     - One record in slice 3. Its flag is seen in cycle 7 and granted in
       cycle 8, but the flag is still up and the slice is granted again. It
       drives zeros, and an all-zero record is offered in cycle 12.
     - high
     - Slices report none, one, or two and more records. The arbiter
       subtracts grants in flight, the merge bus has a valid bit, and the
       hub drops empty captures.
     - ``isolated``
     - written
   * - DR-3
     - At full rate ``rst_n`` falls 0.3 ns before an edge. Ready stays 1 to
       that edge, the senders complete, and the same edge clears the skid
       buffer. Up to three records are lost at each reset.
     - medium
     - The ready ports are gated by the asynchronously asserted synchronizer
       output and fall with ``rst_n``.
     - ``core_reset``
     - written
   * - DR-4
     - 3,000 malformed records in 1,000 cycles. A ring-domain counter can
       change at most 178 times in that time.
     - medium
     - Counters count in the ``clk`` domain, and a ring read takes a
       snapshot that crosses by a second handshake.
     - ``counters``
     - written
   * - DR-5
     - With a stamp that ticks every cycle and a timeout of 130,000, a sweep
       that only takes idle slots misses entries in the 1,072 cycles before
       the wrap, and a full set evicts the younger way.
     - medium
     - Stamps tick on a prescaler, the timeout is capped at 2^16 ticks, and
       a sweep step is forced after 16 cycles without one, so a pass takes
       at most 4,096 cycles.
     - ``sweep``
     - written
   * - DR-6
     - At 100 x 130 um the macros take 5,770 of 13,000 um2, and about 3,200
       um2 of cells start at 44%. The way column keeps the outline from
       shrinking.
     - medium
     - Utilization is defined over the core less the macros and halos, the
       outline is sized from the first synthesis, and the macro arrangement
       changes if the slice would start below 52%.
     - run record: placed slice floorplan check
     - planned
   * - DR-7
     - About 770 wires in a 30 um strip need 1,093 tracks on M4 and M6, 70%
       full and 94% of what global routing leaves.
     - medium
     - The strip is 45 um and the steering bus carries only the 110 bits a
       stream that a slice uses, about 700 wires on 1,640 tracks.
     - run record: first top-level global route
     - planned
   * - DR-8
     - ``ig_ready`` is low while ``tm_ready`` and ``eg_ready`` are high. TM
       and egress of packet P are taken before P's ingress record, the
       egress makes a stitched record without ingress, and the ingress
       record later times out. Two incomplete records.
     - high
     - The three ready ports are one signal.
     - ``ordering``, ``backpressure``, model/murphi ``hub_order``
     - written
   * - DR-9
     - Records of one slice taken in different cycles and launched together
       lose their port order at the slice, or else cannot launch at full
       rate.
     - high
     - A group launches whole, one group a cycle, in the order taken, and the
       slice writes its records in the order ingress, TM, egress.
     - ``ordering``, ``workload``, model/murphi ``hub_order``
     - written
   * - DR-10
     - Four-entry queues for each stream cannot take one record per cycle on
       each input with hashed IDs.
     - high
     - One shared queue of ``QUEUE_DEPTH`` entries a slice and one credit
       counter, sized with a cycle model (see DR-14).
     - model/queue_model, ``workload``
     - written
   * - DR-11
     - ``rst_n`` falls between edges. Until the next edge the synchronous
       output registers still show a record on ``out_valid`` to an exporter
       that is not in reset. ``ring_out_valid`` has the same fault.
     - medium
     - ``out_valid`` and ``ring_out_valid`` are gated by the asynchronously
       asserted synchronizer output of their domain.
     - ``core_reset``, ``ring_reset``, ``resets_together``
     - written
   * - DR-12
     - Two ways with equal age stamps leave the evicted way undefined.
     - low
     - The lowest-numbered way is evicted on equal stamps, and allocation
       takes the lowest-numbered free way.
     - ``eviction``
     - written
   * - DR-13
     - The lock-step revision itself. Cases A to C below show no ordering or
       hazard fault. Its cost is head-of-line blocking, because one slice
       without credits holds all three streams.
     - none shown
     - None needed. The cost is measured by the input rate (DR-14).
     - ``ordering``, ``eviction``, ``multicast``, model/murphi ``hub_order``,
       model/murphi ``slice_pipeline``
     - written
   * - DR-14
     - With every issue blocking the issue two cycles later, idle sweep steps
       keep the table port in a fixed two-on, two-off pattern. The queue
       model then gives an input rate of 99.868% at ``QUEUE_DEPTH`` 20 (worst
       seed 99.844%), below the 99.9% target.
     - medium
     - The specification now blocks an issue only in a cycle in which the W
       stage writes, as the RTL does, so operations that change nothing leave
       the port free. The queue model still has the old rule and must be run
       with the new one. Failing that, 24 entries give 99.965%.
     - model/queue_model, ``workload``
     - open
   * - DR-15
     - A lone egress record reaches its idle slice in cycle 4 behind two
       sweep steps that evict (case D). It issues in cycle 6 and is offered
       in cycle 13, not 11.
     - low
     - The specification gives 11 cycles with the port free and 13 at most,
       within the limit of 14.
     - ``latency``
     - written
   * - DR-16
     - The exporter holds ``out_ready`` low until a slice's output storage is
       full. An egress record in the W stage then has nowhere to put its
       stitched record, and the specification said nothing.
     - medium
     - A slice issues only while its output storage has room for a record
       from every operation in flight and one more. The queue fills, credits
       run out and the input ready falls.
     - ``backpressure``
     - written
   * - DR-17
     - ``out_ready`` stays low for more than 53,248 ticks (47 us at a
       prescaler of 0). The slices stop issuing, so the sweep stops, and an
       expired entry's age wraps. It looks young, leaves a timeout late, and
       a full set can evict the younger way instead.
     - low
     - None yet. The specification states the limit. Holding the stamp
       counter while the slice waits for output room would remove it.
     - ``sweep``, ``backpressure`` (neither stalls that long)
     - open
   * - DR-18
     - Clear steps that go through the pipeline under the two-cycle issue
       rule take 512 cycles, where the specification says 256.
     - low
     - Clear steps only write, one set a cycle. Ready rises no later than
       300 cycles after ``rst_n`` rises.
     - ``core_reset``
     - written
   * - DR-19
     - Case B with all stamps equal. The second allocation in one tick evicts
       the entry that the first has just made, and the older entry stays.
     - low
     - None. The outcome is defined and checked, and it needs a set that
       overflows within one tick. A smaller prescaler makes ties rarer.
     - ``eviction``
     - written
   * - DR-20
     - Nine nodes that register a frame once give 9 cycles from ``ring_in``
       to ``ring_out``, where the specification says 10.
     - low
     - The hub registers the frame again before ``ring_out``, and a frame
       takes 10 cycles.
     - ``counters``, ``ring_reset``
     - written
   * - DR-21
     - A timeout write of 0x0002_0000 has bits [16:0] at 0. Storing those
       bits sets the timeout to 0, and every entry times out.
     - low
     - The cap is judged on all 32 data bits, so the write stores 65,536.
     - ``sweep``
     - written
   * - DR-22
     - The defaults after ``ring_rst_n`` had to reach ``clk`` "within 8
       cycles" of no stated event, and a status read during a core reset
       had no snapshot to return.
     - low
     - The defaults arrive no later than 8 ``ring_clk`` cycles after
       ``ring_rst_n`` rises. Until 8 cycles after both resets are released a
       read may return 0 or the value from before the reset.
     - ``core_reset``, ``ring_reset``, ``resets_together``
     - written

The queue model figures come from ``python3 model/queue_model.py --depths 20
24 --seeds 4 --threads 1`` (200,000 cycles, 2,000 of warm-up, credit return of
2 cycles, ``out_ready`` held at 1).

Cases worked through the lock-step revision
-------------------------------------------

Case A, an egress copy one cycle after its TM record while a third slice has
no credits. Ingress record X for slice 5 and TM record T of packet P for slice
2 are taken at edge 1, and slice 5 has no credits because the exporter has
held the output back. P's egress copy E is taken at edge 2.

1. In cycle 2 the group {X, T} waits in the hash stage for slice 5, and {E}
   waits in the intake.
2. A third group is taken at edge 3. The intake now holds two groups, and
   ready is 0 from cycle 4.
3. Slice 5 issues in cycle k, and its credit can be used in cycle k + 2.
   {X, T} launches then and {E} one cycle later.
4. Slice 2's queue holds T ahead of E. E issues one cycle after T, takes T's
   entry from the W stage, finds TM present and makes one stitched record.

The outcome is correct. Slice 2 sat idle while slice 5 was full, which is the
cost in DR-13.

Case B, two allocating records for one full set in consecutive cycles. Packet
0x12345678 maps to slice 3, set 190. Way 0 of that set holds A at stamp 100,
way 1 holds B at stamp 104, and the stamp is at 110. Ingress record X of
0x12345678 and TM record Y of another packet in set 190 are taken at one edge.

1. X issues in cycle t, misses in a full set, evicts A (age 10 against 6)
   with reason 2 and allocates way 0 at stamp 110.
2. Y issues in cycle t + 1. Its set matches X's, so in t + 2 it takes way 0
   from the W stage, which holds X at 110 beside B at 104. Y evicts B with
   reason 2 and allocates way 1.
3. Two partial records leave the slice, A and then B.

The outcome is correct. With A, B and the stamp all at 110, X evicts A (way 0
on equal stamps), Y evicts X from way 0 for the same reason, and B stays
(DR-19).

Case C, ingress, TM and egress of a new packet with one copy, taken at one
edge. The group waits until the slice has three credits, and the queue holds
them in the order ingress, TM, egress.

1. The ingress record issues in cycle t and allocates.
2. The TM record issues in t + 1, takes the new entry from the W stage and
   merges.
3. Cycles t + 2 and t + 3 carry the two writes, so the egress record issues
   in t + 4 and reads both from the macros. It makes a stitched record with
   copies 1 of 1 and frees the entry.

Case D, the latency of a lone record. The slice's queue is empty, and the
sweep issues steps in cycles 2 and 3 that both evict. Their writes hold the
port in cycles 4 and 5, so an egress record that reaches the queue in cycle 4
issues in cycle 6 and is offered on ``out_valid`` in cycle 13 (DR-15).

Considered and not shown to fail
--------------------------------

The compare stage (about 800 of 861 ps at SS on the macro's typical-only
view) and the one-cycle spine transfers fit on estimates, and placed timing
must confirm them. The M7 use over the vertical arm (53% raw, 70% after the
global route's adjustment) is tight. The ECO touches about 910 cells counting
removals, against 1,500 added or moved. The four-entry output buffer is just
enough when ``out_ready`` reaches the grant decision in the same cycle.

For the lock-step revision, the shared queue takes three writes a cycle, and
its write enable is the worst path of the first slice synthesis (run
``slice-synth-1``, -3 ps by the synthesis estimate). The output FIFO is a
single-port macro in which a write wins over the refill read, so a slice
drains a backlog at less than one record a cycle, which its one-eighth share
of the output does not need. A run of multicast copies loads one slice and
lowers the input rate for all streams. The rate target is for evenly spread
IDs, and the workload's multicast share shows the effect.
