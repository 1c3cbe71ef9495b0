Madtom-PTS design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it, and reviewed again after its first fixes. The revision that moves the
three input streams in lock-step groups with one shared ready, and gives each
slice one shared queue with one credit counter, changed the architecture and
was reviewed the same way, by working concrete cases through it. Those cases
follow the table. The register stages on the three input streams were
reviewed by a reviewer who got only the specification and the change, with
bounded proofs of order and rate, about 220,000 random cycles with resets on
each of three seeds, and the bench (rows PS-1 to PS-5).

Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
The status is passing when that test or run passes, and accepted when the
case stays as a limit that the specification states. No case is open but
DR-25, a rate miss that stays on the sign-off pending list.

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
     - ``ordering``, Murphi ``hub_two_packets``, ``hub_three_packets``
     - passing
   * - DR-2
     - One record in slice 3. Its flag is seen in cycle 7 and granted in
       cycle 8, but the flag is still up and the slice is granted again. It
       drives zeros, and an all-zero record is offered in cycle 12.
     - high
     - Slices report none, one, or two and more records. The arbiter
       subtracts grants in flight, the merge bus has a valid bit, and the
       hub drops empty captures.
     - ``isolated``
     - passing
   * - DR-3
     - At full rate ``rst_n`` falls 0.3 ns before an edge. Ready stays 1 to
       that edge, the senders complete, and the same edge clears the skid
       buffer. Up to three records are lost at each reset.
     - medium
     - The ready ports are gated by the asynchronously asserted synchronizer
       output and fall with ``rst_n``.
     - ``core_reset``
     - passing
   * - DR-4
     - 3,000 malformed records in 1,000 cycles. A ring-domain counter can
       change at most 178 times in that time.
     - medium
     - Counters count in the ``clk`` domain, and a ring read takes a
       snapshot that crosses by a second handshake.
     - ``counters``
     - passing
   * - DR-5
     - With a stamp that ticks every cycle and a timeout of 130,000, a sweep
       that only takes idle slots misses entries in the 1,072 cycles before
       the wrap, and a full set evicts the younger way.
     - medium
     - Stamps tick on a prescaler, the timeout is capped at 2^16 ticks, and
       a sweep step is forced after 16 cycles without one, so a pass takes
       at most 4,096 cycles.
     - ``sweep``
     - passing
   * - DR-6
     - At 100 x 130 um the macros take 5,770 of 13,000 um2, and about 3,200
       um2 of cells start at 44%. The way column keeps the outline from
       shrinking.
     - medium
     - Utilization is defined over the core less the macros and halos, and
       the outline is sized from synthesis. At 104.436 x 135.810 um the
       columns do not limit it, so the macro arrangement stays.
     - ``make slice-check`` on run P10 (52.0%, aspect 1.300)
     - passing
   * - DR-7
     - About 770 wires in a 30 um strip need 1,093 tracks on M4 and M6, 70%
       full and 94% of what global routing leaves.
     - medium
     - The strip is 45 um and the steering bus carries only the 110 bits a
       stream that a slice uses. Run TG9 uses at most 63% of the strip's
       free M4 tracks and 47% of M7 over the vertical arm.
     - first top-level global route (runs TG9, and TG11 with no overflow)
     - passing
   * - DR-8
     - ``ig_ready`` is low while ``tm_ready`` and ``eg_ready`` are high. TM
       and egress of packet P are taken before P's ingress record, the
       egress makes a stitched record without ingress, and the ingress
       record later times out. Two incomplete records.
     - high
     - The three ready ports are one signal.
     - ``ordering``, ``backpressure`` (every run checks that the three are
       equal)
     - passing
   * - DR-9
     - The plan's per-stream hub reorders one slice. Egress A copy 2 waits
       for the egress credit, and TM B, taken a cycle later, waits behind
       it. Both launch in one cycle, and the slice applies TM B first.
     - high
     - A group launches whole, one group a cycle, in the order taken, and the
       slice writes its records in the order ingress, TM, egress.
     - ``ordering``, ``workload``, Murphi ``hub_plan`` (stops on this case)
       and ``hub_two_packets``
     - passing
   * - DR-10
     - Four-entry queues for each stream cannot take one record per cycle on
       each input with hashed IDs (91.4% in the queue model).
     - high
     - One shared queue of 24 entries a slice and one credit counter, sized
       with the queue model for the traffic of section Throughput of the
       specification (see DR-14 and DR-25).
     - queue model, ``workload``
     - passing
   * - DR-11
     - ``rst_n`` falls between edges. Until the next edge the synchronous
       output registers still show a record on ``out_valid`` to an exporter
       that is not in reset. ``ring_out_valid`` has the same fault.
     - medium
     - ``out_valid`` and ``ring_out_valid`` are gated by the asynchronously
       asserted synchronizer output of their domain.
     - ``core_reset``, ``ring_reset``, ``resets``
     - passing
   * - DR-12
     - Two ways with equal age stamps leave the evicted way undefined.
     - low
     - The lowest-numbered way is evicted on equal stamps, and allocation
       takes the lowest-numbered free way.
     - ``eviction``
     - passing
   * - DR-13
     - The lock-step revision itself. Cases A to C below show no ordering or
       hazard fault. Its cost is head-of-line blocking, because one slice
       without credits holds all three streams.
     - none shown
     - None needed. The cost is measured by the input rate (DR-14).
     - ``ordering``, ``eviction``, ``multicast``, Murphi
       ``hub_three_packets`` and ``slice``
     - passing
   * - DR-14
     - With every issue blocking the issue two cycles later, idle sweep steps
       keep the table port busy, and the queue model gave 99.866% at
       ``QUEUE_DEPTH`` 20, below the 99.9% target.
     - medium
     - An issue is blocked only after an operation that writes, as in the
       RTL, and the queue model now follows that rule. ``QUEUE_DEPTH`` stays
       24, which gives 99.971% in the model (worst seed 99.952%).
     - queue model, ``workload``
     - passing
   * - DR-15
     - A lone egress record reaches its idle slice in cycle 4 behind two
       sweep steps that evict (case D). It issues in cycle 6 and is offered
       in cycle 13, not 11.
     - low
     - The specification gives 11 cycles with the port free and 13 at most,
       within the limit of 14.
     - ``latency`` (11 cycles)
     - passing
   * - DR-16
     - The exporter holds ``out_ready`` low until a slice's output storage is
       full. An egress record in the W stage then has nowhere to put its
       stitched record, and the specification said nothing.
     - medium
     - The issue rule (specification, section Data flow and ordering)
       stops a slice while its output storage still has room for the records
       of the operations in flight. The queue fills, credits run out and the
       input ready falls.
     - ``backpressure``
     - passing
   * - DR-17
     - ``out_ready`` stays low for more than 53,248 ticks (47 us at a
       prescaler of 0). The slices stop issuing, so the sweep stops, and an
       expired entry's age wraps. It looks young, leaves a timeout late, and
       a full set can evict the younger way instead.
     - low
     - None. The specification states the limit. Holding the stamp counter
       while the slice waits for output room would remove it.
     - ``sweep``, ``backpressure`` (neither stalls that long)
     - accepted
   * - DR-18
     - Clear steps that go through the pipeline under the two-cycle issue
       rule take 512 cycles, where the specification says 256.
     - low
     - Clear steps only write, one set a cycle. Ready rises no later than
       300 cycles after ``rst_n`` rises.
     - ``core_reset``
     - passing
   * - DR-19
     - Case B with all stamps equal. The second allocation in one tick evicts
       the entry that the first has just made, and the older entry stays.
     - low
     - None. The outcome is defined and checked, and it needs a set that
       overflows within one tick. A smaller prescaler makes ties rarer.
     - ``eviction``
     - passing
   * - DR-20
     - Nine nodes that register a frame once give 9 cycles from ``ring_in``
       to ``ring_out``, where the specification says 10.
     - low
     - The hub registers the frame again before ``ring_out``, and a frame
       takes 10 cycles.
     - ``counters``, ``ring_reset``
     - passing
   * - DR-21
     - A timeout write of 0x0002_0000 has bits [16:0] at 0. Storing those
       bits sets the timeout to 0, and every entry times out.
     - low
     - The cap is judged on all 32 data bits, so the write stores 65,536.
     - ``sweep``
     - passing
   * - DR-22
     - The defaults after ``ring_rst_n`` had to reach ``clk`` "within 8
       cycles" of no stated event, and a status read during a core reset
       had no snapshot to return.
     - low
     - The defaults arrive no later than 8 ``ring_clk`` cycles after
       ``ring_rst_n`` rises. Until 8 cycles after both resets are released a
       read may return 0 or the value from before the reset.
     - ``core_reset``, ``ring_reset``, ``resets``
     - passing
   * - DR-23
     - The three records of a group for one slice, with only two credits.
       The group never launches, and the ports stay blocked.
     - high
     - ``QUEUE_DEPTH`` must be at least 3, as the specification states.
     - Murphi ``hub_shallow_queue`` (stops on deadlock), ``ordering``
     - passing
   * - DR-24
     - Without W-to-C forwarding, a second ingress record of packet A issued
       right behind the first reads the macros before the write, misses and
       allocates again instead of being dropped as a duplicate.
     - high
     - The W-stage way replaces the macro data in the C stage when the sets
       match.
     - Murphi ``slice`` and ``slice_no_forward`` (stops on this case)
     - passing
   * - DR-25
     - A packet's records follow each other within a few hundred cycles.
       One slice gets the packet's records in bursts, and the input rate
       falls below 99.9%: 99.80% on average (99.71% at worst) with lags of
       100 and 100 cycles, 98.66% (98.44%) with 12 and 10 cycles.
     - medium
     - None beyond the two-cycle credit loop (commit 8387b83). The miss is
       listed, with these figures, in the specification, the interface and
       the sign-off pending list; 40 to 44 entries would be needed at 12 and
       10 cycles.
     - ``make bench-short-lags`` (8 and 16 runs of 150,000 cycles, commit
       551aa93)
     - accepted

   * - PS-1
     - The port stages hold two more groups, so 97 records of one slice
       wait in the block with the exporter stopped, and the bench still
       expected 95.
     - medium
     - The bench takes 97 records that write nothing (orphans), the
       specification's figure for such records.
     - bench ``ordering``
     - passing
   * - PS-2
     - The TM stage's cells were named in no placement rule, while the
       rule for the removed TM flag still matched the intake's cells, so the
       stage could land anywhere in the hub.
     - medium
     - The stage's registers and gates are seeded in the TM box at the
       hub's north-west corner, and the floorplan check fails a placement
       with a stage cell outside it.
     - ``make top-check``, ``make top-check-bad``
     - passing
   * - PS-3
     - Timing budgets and ECO still put the TM registers in the hub with the
       old counts, and the TM stage section placed the stage in a channel.
     - medium
     - Both sections and TM stage now describe the stage at the hub's
       north-west corner, where the base's run is 600 um and the ECO's under
       200 um.
     - specification, TM stage
     - passing
   * - PS-4
     - The interface said ready falls when the stages and the intake hold
       two groups each. Every ready cycle counts as a group, so with the
       intake's head held ready is 0 in every other cycle with idle senders.
     - low
     - The back-pressure row states this.
     - formal check ``formal/check.sh`` (ready after a take)
     - passing
   * - PS-5
     - A comment put the TM stage 200 um from the hub.
     - low
     - Comment corrected.
     - none needed
     - passing

Every bench run named in the table is a run of the self-checking top-level
testbench. All twelve runs (``workload``, ``latency``, ``multicast``,
``eviction``, ``sweep``, ``ordering``, ``isolated``, ``core_reset``,
``ring_reset``, ``resets``, ``counters`` and ``backpressure``) pass the
sign-off command's bench check on commit 8608e22::

    signoff run signoff/madtom_pts.toml --only lock,design,bench

In that check the workload run, with lags of 300 and 200 cycles between a
packet's records, took a record on every input in 100.000% of its measured cycles and
offered an output record in 99.975%. The latency run's longest latency was 11
cycles. The sign-off command's mutant check, with the bench of commit 8608e22
on the RTL of commit 8387b83, caught 30 of 30 general and 20 of 20 control
mutants and left no survivor.

The Murphi runs are those of ``make model``, which passes (record *Protocol
models*, section Results). The queue model figures are from the run record
*Slice queue depth*: 91.4% and 99.866% from section Results, made with the
old issue rule, and 99.971% from section Fix, with the RTL's issue rule and
credit loop and lags of 300 and 200 cycles. The figures of DR-25 are the
workload run with one copy a packet at lags of 100 and 100 and of 12 and 10
cycles (``make bench-short-lags``, commit 551aa93), and are listed as pending
at sign-off. The floorplan figures of DR-6 are from the run record *Slice
floorplan* (section The check), and the track use of DR-7 from the run record
*Global route of the top level* (section Track use).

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
view) and the one-cycle spine transfers were estimates at review. The routed
slice meets setup by 15.4 ps (run R9, with the same typical-only view), and
on the first top-level global routes every spine path keeps at least 5.1 ps
with ideal clocks (run TG11). The M7 use over the vertical arm, 53% of the
raw tracks in the plan, came out at 46 to 47% of the free tracks (run TG9).
The ECO touches about 910 cells counting removals, against 1,500 added or
moved. The four-entry output buffer is just enough when ``out_ready`` reaches
the grant decision in the same cycle.

For the lock-step revision, the shared queue takes three writes a cycle, and
its write enable is the worst path of the first slice synthesis (run
``slice-synth-1``, -3 ps by the synthesis estimate). The output FIFO is a
single-port macro in which a write wins over the refill read, so a slice
drains a backlog at less than one record a cycle, which its one-eighth share
of the output does not need. A run of multicast copies loads one slice and
lowers the input rate for all streams. The workload run of the bench check
above carries 293 multicast packets among 21,501 and was never stalled.
