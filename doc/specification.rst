Madtom-PTS specification
========================

Madtom-PTS is the packet trace stitcher of one packet pipe. A packet leaves
three telemetry records behind it: one at ingress, one in the traffic manager
(TM) and one at egress for every copy that leaves. Each record type arrives on
its own 128-bit valid/ready stream, keyed by the 32-bit packet ID. The block
joins the three records of a packet and sends one 256-bit stitched record per
egress copy to the flow-telemetry exporter.

The block has two levels. The top level ``madtom_pts`` holds the shared logic,
called the hub, and eight instances of one hardened partition, ``pts_slice``.
The hub takes the records in, hashes the packet ID to pick a slice and a set,
and steers each record to its slice. Each slice owns one eighth of the ID space
and a two-way, 256-set join table for it. The hub merges the slices' stitched
records onto the output stream.

Clocks and targets
------------------

All targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold is also met at the fast corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - ``clk``
     - ``clk``
     - 0.888 ns (1.125 GHz, rounded down to the ps)
     - hub and slice data path, status counters
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - register ring and configuration registers

Setup uncertainty is 27 ps and hold uncertainty 8 ps for every clock in every
mode. In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. In the
``shift`` mode both are 1 and both clock ports carry the 100 MHz scan clock.

Timing budgets
--------------

A path between two registers loses the 27 ps setup uncertainty and the
overheads of its two flops. For the LVT scan flop (SDFHx1) at the slow corner,
with 20 ps slews and a light load, the kit's Liberty gives about 75 ps from
clock to output and 25 ps of setup. That leaves about 760 ps of the 888 ps
period for logic and wire, and the 5% variation derate takes a further 5% of
whatever delay is used.

A port budget is the part of the cycle that the neighbouring block uses,
counted from the mean clock arrival at our registers. An input path inside
the block gets the period less the budget, the uncertainty and the setup time.
An output path gets the period less the budget, the uncertainty and the clock
to output time.

.. list-table:: Time left inside the block (ps)
   :header-rows: 1

   * - Interface
     - Budget
     - Input path
     - Output path
   * - ingress, egress
     - 400
     - 436
     - 386
   * - TM
     - 356
     - 480
     - 430
   * - TM after the ECO
     - 462
     - 374
     - 324
   * - exporter
     - 311
     - 525
     - 475
   * - exporter after the ECO
     - 400
     - 436
     - 386
   * - ring (5,000 ps period)
     - 2,000
     - 2,948
     - 2,898

The ready ports are the output paths of the input interfaces, and
``out_ready`` is the input path of the exporter. In the base layout the TM
pins are at the north end of the vertical arm, about 600 um from the hub, and
after the ECO they sit on the west edge beside the elbow. The TM stream's
port stage stands at the hub's north-west corner, where the TM bus comes down
the arm: about 600 um from the base revision's pins and under 200 um from the
ECO revision's (see TM stage). The tightest port path inside the hub
is ``out_ready``, because it feeds the output buffer and the grant decision in
the same cycle.

A spine transfer between a hub register and a slice register takes one cycle
over up to 500 um of repeated wire, which costs about 35 ps per 100 um at the
slow corner on M4 to M7. We give the wire, the merge OR gates and the repeater
slew 300 ps. The 561 ps left after the uncertainty and the wire are split
evenly, so a slice keeps 280 ps at each spine port for its port buffer, the
wire to its register and the register's setup or clock to output time. The
slice constraints therefore put the outside of each spine port at 581 ps.

Input records
-------------

Every input record is 128 bits. Each bit is stored, forwarded or checked.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [127:96]
     - packet ID
     - hashed, stored as the tag, forwarded
   * - [95:32]
     - fields
     - stored or forwarded as the stream's 64 field bits
   * - [31:28]
     - type code
     - checked: 1 on ingress, 2 on TM, 3 on egress
   * - [27:22]
     - copies
     - TM: egress copies expected, 1 to 63. Ingress and egress: must be 0
   * - [21:1]
     - reserved
     - checked: must be 0
   * - [0]
     - parity
     - checked: the exclusive OR of all 128 bits must be 0 (even parity)

A record that fails any check is malformed. The hub drops it and counts it in
the malformed counter of its stream. It never reaches a slice.

Hash, slice and set
-------------------

The hash is the CRC-32C (polynomial 0x1EDC6F41, reflected, initial value and
final exclusive OR of 0xFFFFFFFF) of the packet ID taken as four bytes, least
significant byte first. Hash bits [2:0] select the slice and bits [10:3] the
set.

.. list-table:: Examples
   :header-rows: 1

   * - Packet ID
     - CRC-32C
     - Slice
     - Set
   * - 0x00000000
     - 0x48674BC7
     - 7
     - 120
   * - 0x00000001
     - 0x9522E17F
     - 7
     - 47
   * - 0x12345678
     - 0xB2131DF3
     - 3
     - 190
   * - 0xDEADBEEF
     - 0x41FE56D3
     - 3
     - 218

Slices 0 to 3 form the vertical arm, with slice 0 next to the hub, and slices
4 to 7 the horizontal arm, with slice 4 next to the hub.

Stitched records
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [255:224]
     - packet ID
   * - [223:192]
     - status word
   * - [191:128]
     - ingress fields (0 when absent)
   * - [127:64]
     - TM fields (0 when absent)
   * - [63:0]
     - egress fields (0 when absent)

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - ingress present
   * - [1]
     - TM present
   * - [2]
     - egress present
   * - [5:3]
     - emit reason: 0 stitched, 1 orphan, 2 evicted from a full set,
       3 timed out, 4 egress before TM
   * - [11:6]
     - copies expected (0 when TM is absent)
   * - [17:12]
     - copies seen, counting this record when it is a stitched copy
   * - [31:18]
     - 0

Join table
----------

Each slice has ``JOIN_WAYS`` ways of 256 sets. ``JOIN_WAYS`` is a package
constant, one to three, set from the first synthesis. Each way has one
256x128 macro for the entry and one 256x64 macro for the TM fields.

.. list-table:: Entry word (256x128 macro)
   :header-rows: 1

   * - Bits
     - Field
   * - [127:96]
     - tag (packet ID)
   * - [95]
     - valid
   * - [94]
     - ingress present
   * - [93]
     - TM present
   * - [92:87]
     - copies expected
   * - [86:81]
     - copies seen
   * - [80:64]
     - age stamp
   * - [63:0]
     - ingress fields

A record hits a way when the way is valid and its tag equals the packet ID.
Tags are unique within a set, so at most one way hits.

Operations
~~~~~~~~~~

Each slice applies its records in the order they were accepted at the
ports, and records accepted in the same cycle in the order ingress, TM,
egress. This holds across packets too, because eviction and allocation in a
set depend on the order of different packets. Every operation makes at most
one output record.

.. list-table::
   :header-rows: 1

   * - Record
     - Table state
     - Outcome
   * - ingress
     - hit, ingress absent
     - store the ingress fields and set ingress present
   * - ingress
     - hit, ingress present
     - duplicate: the record is dropped, the entry is unchanged, the
       duplicate counter counts it
   * - TM
     - hit, TM absent
     - store the TM fields, set TM present and copies expected
   * - TM
     - hit, TM present
     - duplicate, as for ingress
   * - ingress or TM
     - miss, a way free
     - allocate the lowest-numbered free way with the current age stamp
   * - ingress or TM
     - miss, set full
     - evict the way with the oldest stamp (the lowest-numbered way on equal
       stamps) as a partial record with reason 2, then allocate that way
   * - egress
     - hit, TM present
     - emit a stitched record (reason 0) and count the copy. When copies seen
       reaches copies expected the entry is freed
   * - egress
     - hit, TM absent
     - emit a record with reason 4 holding the entry's ingress fields, if
       present, and the egress fields. The entry is unchanged
   * - egress
     - miss
     - emit an orphan record (reason 1) with the egress fields alone
   * - sweep step
     - set at the sweep pointer
     - evict the way with the oldest expired stamp (lowest-numbered on equal
       stamps) as a partial record with reason 3, and free it

An entry's age is the current stamp less its stamp, modulo 2^17. An entry is
expired when its age is greater than the programmed timeout.

Age stamps, timeout and sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice counts ticks in a 17-bit stamp counter. A tick comes every
``prescaler + 1`` cycles of ``clk``. The timeout register is capped at 65,536
ticks (half the stamp range). A write whose 32-bit data is larger than 65,536
stores 65,536, so a write of 0x0002_0000 stores the cap and not 0.

The sweep visits the sets in order, one set per step, and the pointer always
advances. It takes table slots that no record uses, and one step is forced when
no step has come for 16 cycles. A pass over the 256 sets therefore takes at
most 4,096 cycles, and an expired entry leaves within ``JOIN_WAYS`` passes of
its deadline (within one pass when it is the only expired way of its set).
The oldest age that an entry can reach is then 65,536 + 12,288 ticks, below
the wrap at 131,072, so ages do not wrap while the slice can issue.

An expired entry stays in the table until a sweep step, or an allocating
record that finds its set full, removes it. A record of that packet that
reaches the entry in this window may find it, and is then applied as a hit, or
may find it already swept, and is then applied as a miss. Both outcomes are
correct. An entry whose age does not exceed the timeout is never swept, and an
expired entry that an allocating record evicts leaves with reason 2.

The bound above holds only while the table pipeline runs. A slice whose output
storage holds more than 61 records issues nothing (see Data flow and ordering),
so its sweep stops while the stamps go on counting. An exporter stall longer
than 131,072 - 77,824 = 53,248 ticks (47 us at a prescaler of 0, 48 ms at the
default of 1,023) can therefore let an expired entry's age wrap. Such an entry
looks young and is swept only when its age passes the timeout again, and in a
full set the younger way can be evicted in its place.

Table clear
~~~~~~~~~~~

After ``rst_n`` each slice writes every way of every set to 0, one set per
cycle (256 cycles), and then raises its clear-done flag. A clear step writes
without a read, so the issue rule of the table pipeline does not slow it down.
The input ``*_ready`` ports stay low until every slice's flag is set. The
Madtom-PTS interface (section Resets) gives the bound on when they rise.

Data flow and ordering
----------------------

The hub treats the records accepted in one cycle as a group that moves through
its pipeline as one: the port stages (two groups), the intake skid buffer (two
groups), the hash stage and the launch stage. ``ig_ready``, ``tm_ready`` and
``eg_ready`` are one signal: all three streams are accepted together or not at
all. This keeps the port order between streams inside the block, whatever
stalls it: no record can pass an older record of the same packet, whichever
stream stalls. The cost is head-of-line blocking. A group that waits for one
slice's credits holds back all three streams, including records for slices
that have room.

Each stream has a port stage of its own (``u_ig_stage``, ``u_tm_stage`` and
``u_eg_stage``), a buffer of two groups at the hub: the ingress and egress
stages beside their pins, and the TM stage at the hub's north-west corner,
about 600 um from the base revision's TM pins (see TM stage). Its slots load
straight from the pins, with no logic in front of their registers, and it
hands its oldest group on to the intake, so the TM stream's run from its pins
has a cycle of its own. The intake stays the hub's buffer.

The ready ports are registers, so no stall inside the block reaches the ports
in the same cycle, and no valid port reaches them. Each stage holds its own
ready register and computes it from its own registers and from hub registers
alone: the intake's ready, the clear-done flag and the logic reset. A stage
counts a group in every cycle in which its ready is high, whether or not a
record came, and gives its oldest group up in every cycle in which the
intake's ready is high and the stage holds one. With ``n`` groups held, the
stage's ready ``r`` and ``t`` = 1 for a group given up, the next state is

.. code-block:: text

   t  = intake ready and n > 0
   n' = n + r - t
   r' = clear done and n' < 2

A stage whose ready is high holds at most one group, so ``n`` never exceeds 2.
The three stages see the same inputs and are reset together, so their state
is equal in every cycle and the three ready ports are one signal. When the
intake takes a group in every cycle, each stage holds one group and ready
stays high. The table shows a stage while the intake stops for two cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Intake ready
     - ``n``
     - Ready
   * - 1
     - 1
     - 1
     - 1
   * - 2
     - 0
     - 1
     - 1
   * - 3
     - 0
     - 2
     - 0
   * - 4
     - 1
     - 2
     - 0
   * - 5
     - 1
     - 1
     - 1

The intake's ready works in the same way. While its head group is held, it
falls for one cycle after each cycle in which it was high, whether or not a
group came, and rises again once the spare register is known to be empty. A
group counted without a record has no valid bit set, and the intake lets it
pass without taking a place. The valid ports reach only the stages' slot
registers.

A group launches from the hash stage when every slice it targets has a credit
for each of the group's records that goes to it. The launch register drives
each record onto the steering bus of the arm that holds its slice, with a
valid bit for that slice. Each slice writes the records of one cycle into its
queue in the order ingress, TM, egress.

Each slice has one shared queue of ``QUEUE_DEPTH`` entries for all three
streams. A group can send three records to one slice, so the queue needs at
least three entries or such a group never launches. The hub holds one
credit counter for each slice, and the slice returns a credit each time it
issues a queue entry. The hub registers the returned credit and counts it in
the launch decision of the same cycle, so a credit can be spent two cycles
after its entry issued. The table pipeline issues
the queue head, a sweep step or a clear step:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Issue (I)
     - pick a clear step, a forced sweep step, the queue head, or an idle
       sweep step, in that order. Drive the set address to every table macro
   * - Compare (C)
     - read every way, replace a way's data by the W-stage entry when the
       sets match, compare the tags, merge the record into the entry and
       decide the output record
   * - Write (W)
     - write the changed way back, and pass any output record to the output
       buffer

The macros are single-ported, so nothing issues in a cycle in which the W
stage writes. An operation that changes no way (a sweep step that finds no
expired way, a duplicate, an orphan or an egress record that finds no TM)
writes nothing and leaves that cycle free. Two operations can be in flight,
and a slice whose operations all write makes one operation every two cycles.
The forwarding select is a set compare made in the I stage and registered, so
two back-to-back operations on one set see each other. An operation issued two
cycles later reads the macros after the earlier write, so one forwarding path
from the W stage is enough.

A slice issues a queue entry or a sweep step only while its output storage
(the 64-entry FIFO and the two-entry register stage) holds no more than 61
records: the FIFO's 64 less the three records that operations already in
flight can still bring, because an operation in the W stage cannot wait. When the exporter holds the output back, the slices stop issuing, their
queues fill, the hub runs out of credits and the input ready falls. No record
is lost.

Output merge
------------

Each slice writes its output records into a 64x256 macro used as a FIFO behind
a two-entry register stage. It reports on registered flags whether it holds
none, one, or two or more records. The hub grants one slice per cycle in
round-robin order, and subtracts its grant in flight from that slice's report,
so it never grants a slice more records than it holds. The granted slice drives
its record and a valid bit on its merge outputs in the next cycle, and a slice
that is not granted drives zeros. The slices of one arm are ORed onto one
257-bit bus. The hub captures each arm's bus, drops a capture whose valid bit
is 0, and passes the record to a four-entry output buffer. A grant is made
only when the buffer's free entries, plus the entry leaving in this cycle,
exceed the grants in flight.

With the exporter stopped and no other record inside the block, whatever the
join table holds, the block takes 97 records for one slice, each of which makes
an output record, before its inputs stop when their operations write nothing
(orphans, for example), and 96 when they write (evictions, stitched copies).
Records that make no output record (allocations into a free way, merges,
duplicates) do not fill the output storage. Operations that write issue one
every two cycles, so the slice stops with 63 records in its output storage,
against 64 for operations that write nothing (see Data flow and ordering). The
slice's output storage, its queue, and the hub's output buffer, hash stage,
intake and port stages fill in that order. An integrator can rely on these
figures. The bench checks the 97 with orphans for two slices; it does not check
the 96, nor that merges and duplicates are taken while the exporter is stopped.

Throughput
----------

With one record per cycle on each input and evenly spread IDs, each slice
receives 3/8 of a record per cycle. A slice completes one writing operation
every two cycles, so records that all write keep its table port 75% busy.
Sweep steps take the idle slots, and one forced every 16 cycles adds at most
1/16, which brings a fully loaded slice to 7/16 (about 0.44) operations per
cycle against its 1/2. Operations that write nothing leave more room.

The three records of a cycle pick their slices independently, so a given
slice receives two records in one cycle with probability 21/512 (about 4%) and
three with probability 1/512. The shared queue absorbs these bursts. A waiting
group holds all three streams, so the input rate depends on the fullest of the
eight queues. ``QUEUE_DEPTH`` is sized with the queue model, a cycle model of
the intake, the credit loop, the slice issue rule with its sweep steps and the
output merge, against the target of 99.9% of cycles on each input.

The output carries one record per egress record, which in the workload is one
per cycle. Records from evictions and timeouts come on top, so the sustained
rates assume a workload in which every packet completes and no entry is
evicted or times out. All copies of a multicast packet go to one slice. A run
of copies on the egress stream loads that slice with one record per cycle,
twice its rate, and once its queue is full all three inputs wait.

The sustained rates depend on how far apart a packet's records come, as well
as on evenly spread IDs. The workload lets a packet's TM record trail its
ingress record by 300 cycles and its egress record trail the TM record by 200
cycles, and the rates meet the 99.9% target at these lags. Records of one
packet that follow each other closer send the same slice a burst twice, and
both rates fell below the target at lags of 100 and 100 cycles and of 12 and
10. The target is set for evenly spread IDs with no condition on the lags,
so this is a miss of the target, and it is on the sign-off pending list.
Over runs of 150,000 cycles with one copy a packet and nothing evicted
(``make bench-short-lags``, commit 551aa93), the input rate was:

.. list-table::
   :header-rows: 1

   * - Lags (TM after ingress, egress after TM)
     - Runs
     - Input rate, mean (%)
     - Worst run (%)
     - Queue model (%)
   * - 300 and 200 cycles (the workload)
     - 8
     - 99.989
     - 99.979
     - 99.971
   * - 100 and 100 cycles
     - 8
     - 99.799
     - 99.713
     - 99.824
   * - 12 and 10 cycles
     - 16
     - 98.664
     - 98.440
     - 98.666

The output rate was within 0.01% of the input rate in every run. The queue
model's figures are from the run record *Slice queue depth* (section Fix).
Lags between 100 and 300 cycles were not run. At 12 and 10 cycles the target
needs 40 to 44 queue entries (same record).

Latency
-------

From the cycle in which an egress record is accepted to the cycle in which its
stitched record is offered on ``out_valid``, with no contention, is 12 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the record is
   * - 1
     - egress port stage, beside the pins
   * - 2
     - intake skid buffer (hub)
   * - 3
     - hash stage (hub)
   * - 4
     - launch register, on the steering bus
   * - 5
     - slice queue, issued (the macros take the address at the end of the cycle)
   * - 6
     - table read, compare and merge
   * - 7
     - write stage, output record to the slice output stage
   * - 8
     - slice output register, reported as available
   * - 9
     - grant register (hub)
   * - 10
     - slice drives the merge bus
   * - 11
     - arm capture register (hub)
   * - 12
     - output buffer drives ``out_valid``

The table assumes that the record finds the table port free in cycle 5. A
sweep step that evicts a way holds the port in its write cycle, so a record
that arrives behind two such steps waits two cycles, and one behind a forced
step waits one. The longest latency without contention from other records is
therefore 14 cycles, which is the limit.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Each is asserted asynchronously and released
through a two-flop synchronizer in each partition. Logic flops use the
synchronized reset as a synchronous reset. The ``*_ready`` outputs,
``out_valid`` and ``ring_out_valid`` are gated by the asynchronously asserted
synchronizer output of their domain, so they fall as soon as the reset pin
falls. The ingress and egress port stages share one such synchronizer in the
hub, and the TM port stage, at the hub's north-west corner, holds its own.
In ``test_mode`` the synchronizers are bypassed and the reset pins drive the
logic directly (the gate of ``tm_ready`` in the TM port stage keeps its
synchronizer, since it resets no register), so a ring frame at the first
``ring_clk`` edge after ``ring_rst_n`` rises is executed, where the ``func``
mode drops the first two.

The output registers clear only at the first clock edge after the reset pin
falls, and the exporter is not reset with us. Gating ``out_valid`` makes it
fall with ``rst_n``, so the exporter never takes a record while the core is in
reset, and the record that was on offer is lost. ``ring_out_valid`` falls with
``ring_rst_n`` in the same way, and the frame on the ring output is lost. The
other output bits carry no meaning while their valid is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 4 cycles of ``ring_clk`` (20 ns), with both clocks running
     - clears every ``clk``-domain register: records in flight are lost, the
       status counters read 0, and the tables are cleared after release. The
       configuration registers keep their values and are copied to the
       ``clk`` domain again before the table clear ends
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk`` (20 ns), with both clocks running
     - clears the ring: frames in flight are lost, the configuration
       registers return to their defaults and the ``clk`` domain takes the
       defaults no later than 8 ``ring_clk`` cycles after ``ring_rst_n``
       rises. Record traffic and the status counters go on

Register ring
-------------

Configuration and status ride a register ring in the ``ring_clk`` domain. A
frame enters at the hub on ``ring_in_*``, passes the hub node, slices 0 to 3,
slices 4 to 7 and leaves at the hub on ``ring_out_*``. Each node registers the
frame once, and the hub registers it again before ``ring_out``, so a frame that
is on ``ring_in`` in one cycle is on ``ring_out`` 10 ``ring_clk`` cycles later.
A frame can enter in every cycle.

.. list-table:: Frame
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``valid``
     - 1
     - a frame is present
   * - ``write``
     - 1
     - 1 for a write, 0 for a read
   * - ``node``
     - 4
     - hops left to the target node: 0 is the hub, 1 to 4 slices 0 to 3,
       5 to 8 slices 4 to 7
   * - ``addr``
     - 4
     - register address in the node
   * - ``data``
     - 32
     - write data, or read data on the way out
   * - ``done``
     - 1
     - set by the node that executed the frame

A node executes a valid frame whose ``done`` is 0 and whose ``node`` is 0. A
read replaces ``data`` with the register's value, a write stores ``data``, and
both set ``done``. A valid frame with ``done`` 0 and ``node`` above 0 leaves
the node with ``node`` less one. Other frames pass unchanged. A frame that
leaves with ``done`` 0 found no node. A read of an unused address returns 0,
and a write to a read-only or unused address changes nothing but still sets
``done``.

Configuration registers are in the ``ring_clk`` domain, and their values cross
to ``clk`` by a request and acknowledge handshake with held data. A written
value takes effect in the ``clk`` domain no later than 8 ``ring_clk`` cycles
after the node executes the write, and never in part. Of two writes close
together, the first value may never reach the ``clk`` domain. A new prescaler
value applies from the next tick, and no interval between two ticks is longer
than the larger of the old and the new period.

Status counters count in the ``clk`` domain, 32 bits wide, wrapping. Their
values cross to the ring domain by a second handshake that runs continuously:
a read returns a snapshot taken no more than 8 ``ring_clk`` cycles before the
frame reaches the node. From the fall of either reset until 8 ``ring_clk``
cycles after both are released, a read may instead return 0 or the value from
before the reset.

.. list-table:: Hub node (node 0)
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0
     - block identifier, 0x4D505453
     - read
     - constant
   * - 1
     - malformed ingress records
     - read
     - 0
   * - 2
     - malformed TM records
     - read
     - 0
   * - 3
     - malformed egress records
     - read
     - 0
   * - 4
     - stitched records sent (every record accepted at the output port)
     - read
     - 0
   * - 5
     - scratch, 32 bits
     - read and write
     - 0

.. list-table:: Slice node (nodes 1 to 8)
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0
     - timeout in ticks, bits [16:0], capped at 65,536
     - read and write
     - 65,536
   * - 1
     - prescaler, bits [15:0]: a tick every prescaler + 1 cycles
     - read and write
     - 1,023
   * - 2
     - stitched records made (reason 0)
     - read
     - 0
   * - 3
     - orphan records made (reason 1)
     - read
     - 0
   * - 4
     - records evicted from a full set (reason 2)
     - read
     - 0
   * - 5
     - records timed out (reason 3)
     - read
     - 0
   * - 6
     - duplicate ingress and TM records dropped
     - read
     - 0
   * - 7
     - egress records that found no TM (reason 4)
     - read
     - 0

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Budget in ``func``
   * - ``clk``, ``rst_n``
     - in
     - 1
     - reset asynchronous
   * - ``ig_valid``, ``ig_data``, ``ig_ready``
     - in, in, out
     - 1, 128, 1
     - 400 ps
   * - ``tm_valid``, ``tm_data``, ``tm_ready``
     - in, in, out
     - 1, 128, 1
     - 356 ps (462 ps after the ECO)
   * - ``eg_valid``, ``eg_data``, ``eg_ready``
     - in, in, out
     - 1, 128, 1
     - 400 ps
   * - ``out_valid``, ``out_data``, ``out_ready``
     - out, out, in
     - 1, 256, 1
     - 311 ps (400 ps after the ECO)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - reset asynchronous
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_node``,
       ``ring_in_addr``, ``ring_in_data``, ``ring_in_done``
     - in
     - 1, 1, 4, 4, 32, 1
     - 2 ns
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_node``,
       ``ring_out_addr``, ``ring_out_data``, ``ring_out_done``
     - out
     - 1, 1, 4, 4, 32, 1
     - 2 ns
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_CHAINS``
     - shift mode only

An interface's budget applies to both directions, so ``ig_ready`` has 400 ps
and ``out_ready`` 311 ps. Budgets count from the mean clock arrival at the
registers.

Scan chains hold one clock domain each and about 1,000 flops at most. The hub
has ``HUB_SCAN_CHAINS`` chains and each slice ``SLICE_SCAN_CHAINS``; top-level
``scan_in[HUB_SCAN_CHAINS-1:0]`` feed the hub, and the next
``SLICE_SCAN_CHAINS`` bits feed slice 0, then slice 1 and so on. The RTL
declares the ports and ties ``scan_out`` low; the chains are stitched in the
layout.

The layout stitches each chain from the flops of one strip of its level after
global placement and orders it again once the clock tree is built. The new
order walks the chain's clock-gate branches from the latest mean clock arrival
to the earliest, and the leaf nets of each branch likewise, so that a link
between two flops runs into a clock that arrives no later than the launching
one, within 5 ps. A link into a later branch would otherwise need hold delay
in the shift mode, since the gated branches arrive up to 25 ps apart. At the
top the registers that the routed layout clocks later for pin timing (the arm
captures, the grants, the clear flag and the TM stage's slots) open their
chains. The chains keep their flops, so only the order within a chain moves.

Slice partition ports
---------------------

``pts_slice`` has the same ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
``test_mode``, ``scan_en`` and the full ``ring_in_*`` and ``ring_out_*``
frame, with ``scan_in`` and ``scan_out`` of ``SLICE_SCAN_CHAINS`` bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``st_ig_valid``
     - in
     - 1
     - an ingress record for this slice is on the bus
   * - ``st_ig_id``, ``st_ig_fields``, ``st_ig_set``
     - in
     - 32, 64, 8
     - the ingress record
   * - ``st_tm_valid``
     - in
     - 1
     - a TM record for this slice is on the bus
   * - ``st_tm_id``, ``st_tm_fields``, ``st_tm_copies``, ``st_tm_set``
     - in
     - 32, 64, 6, 8
     - the TM record
   * - ``st_eg_valid``
     - in
     - 1
     - an egress record for this slice is on the bus
   * - ``st_eg_id``, ``st_eg_fields``, ``st_eg_set``
     - in
     - 32, 64, 8
     - the egress record
   * - ``cr_return``
     - out
     - 1
     - registered: one queue entry was issued in the previous cycle
   * - ``cr_clear_done``
     - out
     - 1
     - registered: the table clear after reset has finished
   * - ``mg_count``
     - out
     - 2
     - registered: 0 none, 1 one, 2 two or more records held
   * - ``mg_grant``
     - in
     - 1
     - the hub's grant register for this slice
   * - ``mg_valid``, ``mg_data``
     - out
     - 1, 256
     - registered: the granted record, or zeros

Every slice output is driven from a register, and every slice input goes to
registers, so that each spine transfer is one whole cycle of wire.

Package constants
-----------------

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``JOIN_WAYS``
     - 2 (one to three allowed)
   * - ``QUEUE_DEPTH``
     - 24 entries a slice, from the queue model
   * - ``HUB_SCAN_CHAINS``
     - 6 (five ``clk`` chains, one ``ring_clk`` chain)
   * - ``SLICE_SCAN_CHAINS``
     - 7 (six ``clk`` chains, one ``ring_clk`` chain)
   * - ``TOP_SCAN_CHAINS``
     - ``HUB_SCAN_CHAINS + 8 * SLICE_SCAN_CHAINS`` = 62

Floorplan
---------

The block is an L wrapped around the exporter. The hub sits at the elbow in
the south-west corner. Slices 0 to 3 stand north of it in the vertical arm,
slice 0 nearest, and slices 4 to 7 stand east of it in the horizontal arm,
slice 4 nearest. The region inside the L (the notch) belongs to the exporter.
It is blocked for placement and on every layer from M1 to M9.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - slice
     - 104.436 x 135.810, portrait 1:1.3
     - a way column (84 + 42 um of macros) is about 130 um tall with its
       halos, which sets the least height. The outline comes from the first
       synthesis at 52% (run record *Slice floorplan*) and lies on the
       placement grid
   * - vertical arm
     - about 104 x 570
     - four slices on a 142 um pitch, a 12 um channel under each, 2 um
       edges
   * - horizontal arm
     - about 450 x 180
     - four slices on a 112 um pitch with a 12 um channel west of each,
       above a 45 um spine strip along the south edge
   * - hub
     - about 104 x 180
     - the width of the vertical arm by the height of the horizontal arm
   * - outline
     - about 550 x 750 bounding box
     - the notch is about 450 x 570

.. list-table:: Physical targets
   :header-rows: 1

   * - Level
     - Shape
     - Layers
     - Start utilization
     - Static IR share
   * - ``pts_slice``
     - rectangle, 1:1.3
     - M1 to M6
     - 52%
     - 0.6%
   * - ``madtom_pts``
     - L, channels no wider than 12 um
     - M1 to M7 for signals, M8 and M9 for power
     - none
     - 2.4%

The plan's trial estimate was about 22,000 cells a slice and 14,000 of top
logic, about 190,000 placed cells in all. These are the planned sizes that
sign-off holds each level's synthesized netlist to: at most 1.5 times the
plan in logic cells, buffers and ties aside, 33,000 for the slice and 21,000
for the top's own logic at both revisions. The routed runs place 23,529 cells
in each slice (run R9) and 34,771 at the top (run TR44), 223,003 in all,
counted without taps, decaps and fillers. The slice is close to its
estimate. At the top, synthesis gives 11,879 logic cells, below the
estimate, and the layout adds about 22,900 that a logic estimate does not
count: the spine's repeaters in the channels and the strip (about 5,000),
the clock trunks, trees, delay and useful-skew buffers, the scan-enable
tree, slew buffers, and 10,318 hold buffers (TR38: 9,987), counted by name
in the final DEF. Most of the hold buffers sit on the scan inputs of
registers next to the later-clocked groups in their chains, since the arm
captures take their clock up to 250 ps later on the routed layout, and the
grants and TM slots up to about 115 ps (see Clock tree); TR29, before the
routed useful skew, placed 29,835.

SLVT cells are at most 25% of the cells at each level, and LVT is not limited.

Utilization is the standard-cell area over the core less the macros and their
halos, measured on the floorplan with the scan netlist. The five macros of a
slice take 5,770 um2 (two 256x128 of 16.72 x 84 um, two 256x64 of 16.72 x 42
um and one 64x256 of 33.25 x 46.8 um), which at 100 x 130 um leaves roughly
3,000 um2 of cells for 52% once the halos are taken off. If the scan netlist
would start below 52% at the least height, the macro arrangement changes (the
256x64 macros out of the way columns) rather than the target.

Inside a slice, way 0 stands in a column on the west edge, mirrored (MY) so
that its macro pins face east, and way 1 on the east edge, unmirrored (R0),
with its pins facing west. Each column holds the entry macro at the south and
the TM field macro above it. The 64x256 output buffer sits at the middle of
the north edge. The logic fills the middle, with the queue and the output
registers near the pins. Halos face the logic only and are wider on the
macro's pin side. Macros are never rotated by 90 degrees, because the fin
direction is fixed.

Every slice is placed R0, so its pins are on its south edge in both arms. In
the vertical arm they face the channel below the slice, and in the horizontal
arm the spine strip. The hub's area is set by the arms and is larger than its
logic needs, so it also takes the spine's convergence, decap cells and the
port buffers.

.. list-table:: Top-level pins
   :header-rows: 1

   * - Interface
     - Edge
     - Place
   * - scan, ring, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - west
     - beside the hub, south of the ingress pins
   * - ingress
     - west
     - beside the hub, up to the elbow
   * - egress
     - south
     - beside the hub
   * - TM
     - north
     - the north end of the vertical arm (the west edge of the vertical
       arm beside the elbow after the ECO)
   * - exporter
     - the notch's two inner edges
     - within 40 um of the inner corner

TM stage
--------

Over the vertical arm the top can place cells only in the 12 um channels,
which are 147.7 um apart, so a wire there is repeated once a channel. Sign-off
of run TR13 read each such hop of M7 at 89 to 113 ps with a 12-drive buffer
(about 40 fF, most of it to the neighbouring spine wires), or about 0.76 ps/um
with the repeater. From the input path of the table above, a TM register
clocked at the mean arrival leaves for the wire and its repeaters the input
path less the port buffer (about 30 ps) and the 5% early derate of the capture
clock (about 28 ps), all of it late-derated by 5%.

.. list-table:: Reach of the TM pins (TR13's 0.76 ps/um)
   :header-rows: 1

   * - Pins
     - Input path (ps)
     - For the wire (ps)
     - Reach (um)
   * - north end of the vertical arm (base)
     - 480
     - about 400
     - about 520
   * - west edge beside the elbow, y = 188 to 330 um (ECO)
     - 374
     - about 300
     - about 400

Only the channel between slices 0 and 1 is within both reaches, and the TM
stage was placed there first. Its detailed route did not close in any of six
runs (TR17 to TR19 and TR23, 30,000 to 60,000 router markers after the first
pass against about 600 in a run that closes): the stage's 130 drops from M7
and its wiring in the channel, on top of the spine's repeaters, crowded M7
at the arm's east edge and in the channel itself. The stage therefore stands
in the TM box at the hub's north-west corner (x = 12 to 100 um, y = 140 to
182 um), where the TM bus comes down the arm and where TR13's intake
registers routed. Its first registers take ``tm_valid`` and ``tm_data``
straight from the pins, with no logic between, which saves the 56 ps of
TR13's intake multiplexer, and its cells are seeded in bit order and held
through global placement. The base's run is then about 600 um, four hops,
past the reach above, and TR22 missed by 49.6 ps on it. The base meets since
TR40, where the stage's slots are clocked later for pin timing and listed as
such in sign-off's configuration (run record *Useful skew on the routed
layout*). After the ECO the pins are under 200 um from the stage, well within
their reach, and the ECO reroutes the bus to the same registers and moves no
register or clock sink.

Spine wiring
------------

Each arm has one steering bus that its four slices share. It carries only what
a slice uses: for each stream the ID (32 bits), the 64 field bits and the set
index (8), the TM copy count (6), and a valid bit for each slice and stream.
That is about 110 wires a stream and about 340 an arm. The merge bus of an arm
is 257 wires (the record and its valid bit), and each slice adds its grant,
count, credit and clear-done wires, its ring hop and its scan chains. About
700 wires run along each arm, and the base's vertical arm also carries the TM
bus of 130 wires from the north edge down to the TM stage at the hub's
north-west corner, about 830 wires over any one slice. After the ECO the TM
pins are beside the elbow and the bus leaves the arm.

.. list-table:: Spine tracks
   :header-rows: 1

   * - Where
     - Layers
     - Tracks
     - Wires
     - Use
   * - over the vertical arm (100 um)
     - M7 (64 nm pitch)
     - 1,562
     - about 830
     - 53%, about 70% of what global routing allows
   * - horizontal strip (45 um)
     - M4 (48 nm) and M6 (64 nm)
     - 937 + 703 = 1,640
     - about 700
     - 43%

The vertical arm's spine runs on M7 over the slices, because M7 is the only top
layer free there, and drops into each channel. If the first top-level global
route overflows on M7, the ring and scan wires move to a narrow strip on the
vertical arm's west edge. The merge OR gates and the spine repeaters sit in the
channels and the strip. The spine has no flops, because each transfer is one
cycle (see Timing budgets). The grant and arm capture registers in the hub
read the far slices over the arm, and the paths that leave them have over
100 ps to spare (run TR13), so their clock comes a few buffers after the hub's
(useful skew, set by the delay matching).

Clock tree
----------

The core clock enters beside the hub. Its trunk runs from the hub up the
vertical arm through the channels and along the horizontal strip, with a tap
for each slice's clock pin. The taps are delay-matched so that the registers
of every slice see one clock arrival, and the hub's own tree is delayed by a
slice's insertion delay so that the hub's registers see the same arrival. This
matters because spine transfers are one cycle in both directions (steering
and grants out, credits and merge records back), so skew between the hub and a
slice comes straight off one of them. The trunk's buffers sit in the channels
and the strip, since the top cannot place cells over a slice.

The matching is made on the placement's wire estimate, and sign-off's
extraction of the routed arm reads its long M7 stretches, which couple to the
spine wires beside them, about 60% slower (run record *Useful skew on the
routed layout*): the far slices' clock then arrives some 66 ps after the hub's,
which costs the paths from the far slices into the hub as much. The merge
bus's arm captures, their valid flags and the clear flag therefore take their
clock up to about 250 ps later on the routed layout (two passes of one buffer
at a time), judged by sign-off's extraction, since the paths that leave them
have 250 ps and more to spare. The grants and the TM stage's slots are
registers on port paths: the slots take the TM pins' 600 um run down the arm,
and the grants take ``out_ready`` together with the far slices' counts. They
are clocked apart for pin timing, the grants about 85 ps and the slots' leaves
30 to 115 ps after the hub's leaves on the routed layout (run record *Useful
skew on the routed layout*, TR40 on). Sign-off's configurations list them as
such registers with their reason, so that its port-skew check, which holds
the other registers on port paths within 5% of the period of the mean
arrival, leaves them out; every path into and out of them is timed with
their later clock, and the port budgets still count from the mean arrival.
A short path into them from a port or a register gets its delay cells where
it leaves the paths that need their setup slack. The output head's clock gate, clocked
at the hub's root about 200 ps before the mean arrival, takes its enable from
``out_ready`` and is the LVT gate (14 ps less setup time than the RVT one).

``ring_clk`` has a small tree of its own with no matching, because ring
transfers have a whole 5 ns cycle. In ``shift`` both clock ports carry the
scan clock. The ECO adds, moves and resizes no clock cell.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Level
     - Use
   * - M1, M2
     - both
     - rails in the standard-cell rows
   * - M5, M6
     - slice, and the top's vertical arm
     - straps, with the slice's supply pins on M6. The macros' supply pins
       are M4 bars, which the M5 straps passing over them connect to. At the
       top, M5 pairs every 5.4 um between the M7 straps and M6 pairs across
       each channel and the rows north of the last slice carry the channels'
       cells, which the M1 and M2 rails alone left at 3.5 to 4.8% of drop
       (run TR13; Static IR drop of the top, run record)
   * - M7
     - top
     - stitching from the slices' M6 pins and the hub's rails up to M8,
       sparse because the spine needs most of M7 over the vertical arm
   * - M8, M9
     - top
     - straps, fed at bump points on M9

The top is fed at points on M9 that stand for the chip's bumps. Each rail has
bumps on a 43.2 um square pitch, with the VSS bumps offset from the VDD bumps
by half a pitch in x and in y. A bump is a 16 um pad that feeds every M9 strap
of its net under it, and only bumps whose pad lies wholly inside the L are
used.

Static IR drop must stay within 3% of the supply per rail. Sign-off measures
the drop against the kit's nominal 0.7 V, so that is 21 mV. The drops of the
two levels add, so the limit is split as 0.6% (4.2 mV) inside a slice and 2.4%
(16.8 mV) at the top, with each slice drawing its own run's power. Each SRAM macro counts 4 mW. The sign-off configuration
adds to each macro the difference between 4 mW and the power that its Liberty
gives in the workload run. A slice's five macros alone draw 20 mW over
13,000 um2, about 1.5 W/mm2 or 2.4 A/mm2, so the bump pattern and the strap
widths are sized for the top's 2% from the first floorplan on.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 888 ps, ``ring_clk`` 5 ns
   * - ``shift``
     - 1
     - 1
     - both ports carry the 10 ns shift clock

Scan is full. Each chain holds flops of one clock domain and no more than about
1,000 of them. The hub has five ``clk`` chains and one ``ring_clk`` chain, and
each slice six ``clk`` chains and one ``ring_clk`` chain (see Package
constants), which leaves room for 6,000 ``clk`` flops in a slice. The placed
slice of run P10 has 5,347 scan flops in both domains together. Clock gates are ICG cells behind a wrapper
whose test enable is ``scan_en``, so every gate is open during shift. In
``test_mode`` the reset synchronizers are bypassed, and both reset pins are
held high during shift.

ECO
---

The ECO follows the traffic manager's revised floorplan. It moves
``tm_valid``, ``tm_data`` and ``tm_ready`` to the west edge of the vertical
arm beside the elbow. The TM budget becomes 462 ps and the exporter's 400 ps,
in both directions (see Timing budgets for what that leaves inside).

In the base layout the TM bus runs about 600 um from the north edge to the TM
stage at the hub's north-west corner. The ECO deletes the repeaters of that
run (four a wire, about 520) and adds port buffers and wire from the new pins
to the same registers (about 130 cells). The registers, the clock tree and the slices
stay as they are. The output register sits by the output pins, so the
exporter's 400 ps (386 ps left for the register to pin path) needs no new
cells.

The ECO must meet these rules:

- It is a script on the routed top database of the base revision.
- The slices and the entire clock tree are frozen. No clock cell is added,
  moved or resized.
- At most 1,500 top cells are added or moved. We expect about 130 added,
  and about 650 touched when the removals are counted.
- The result is proved equivalent to the frozen netlist.
- The run reports the clock network unchanged and gives the count of
  disturbed cells.

The input side of the exporter does need work: ``out_ready`` reaches the
output head's clock gate, which is clocked at the hub's root, through four
cells, and the 400 ps budget takes 89 ps of that path's slack. The ECO sizes,
swaps like pins of and copies the cells of such paths while no move takes
the hold slack through its cell under the margin, and places the cells of a
path that these moves leave short again between their neighbours on it.
It then extracts the routed layout again and tries the moves once more,
since a cell placed again also moves the load of the nets it shares (run
TE14: 580 cells added or moved, 1,244 disturbed, setup +16.1 ps at SS).

The ECO revision has its own sign-off configuration with the same limits, a
table of frozen objects and its own port targets. Both revisions ship.
