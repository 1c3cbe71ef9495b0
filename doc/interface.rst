Madtom-PTS interface
====================

Madtom-PTS takes the ingress, traffic-manager (TM) and egress telemetry
records of one packet pipe on three 128-bit valid/ready streams, and sends
stitched 256-bit records to the flow-telemetry exporter on one valid/ready
stream. Its configuration and status are reached through a register ring that
runs on a clock of its own. Everything below can be seen at the ports and
registers. The join table and the pipelines behind them are described in the
Madtom-PTS specification, which also gives the port budgets in picoseconds
(section Timing budgets).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ig_valid``, ``ig_data``
     - in
     - 1, 128
     - ``clk``
     - ingress records
   * - ``tm_valid``, ``tm_data``
     - in
     - 1, 128
     - ``clk``
     - TM records
   * - ``eg_valid``, ``eg_data``
     - in
     - 1, 128
     - ``clk``
     - egress records, one for each copy of a packet
   * - ``ig_ready``, ``tm_ready``, ``eg_ready``
     - out
     - 1 each
     - ``clk``
     - one shared ready for the three input streams
   * - ``out_valid``, ``out_data``
     - out
     - 1, 256
     - ``clk``
     - stitched records to the exporter
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the exporter takes a record
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_node``,
       ``ring_in_addr``, ``ring_in_data``, ``ring_in_done``
     - in
     - 1, 1, 4, 4, 32, 1
     - ``ring_clk``
     - ring frame in
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_node``,
       ``ring_out_addr``, ``ring_out_data``, ``ring_out_done``
     - out
     - 1, 1, 4, 4, 32, 1
     - ``ring_clk``
     - ring frame out
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - 0 in the functional mode, 1 in the shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 62 each
     - shift clock
     - scan chains

Input streams
-------------

A record is taken at a rising edge of ``clk`` at which its stream's valid and
the shared ready are both 1. ``ig_ready``, ``tm_ready`` and ``eg_ready`` are
one signal on three ports and are equal in every cycle, so the streams are
taken together or not at all. The records taken at one edge form a group.

.. list-table::
   :header-rows: 1

   * - Rule
     - Behaviour
   * - ready source
     - Ready comes from registers through the reset gate. It never depends
       on a valid or data input in the same cycle.
   * - valid
     - The block sets no rule on the senders. A sender may raise or drop
       valid and change its data in any cycle, and nothing is taken while
       ready is 0.
   * - reset and table clear
     - Ready falls within a few gate delays of ``rst_n`` falling and stays 0
       while the tables are cleared after release. It rises no later than 300
       ``clk`` cycles after ``rst_n`` rises. ``ring_rst_n`` has no effect on
       it.
   * - back-pressure
     - Every cycle with ready at 1 counts as a group, with or without
       records, so ready falls once the port stages and the intake are full
       and none can move on, because a slice's queue has no room for its part
       of the oldest group or because the output is held back. While the
       intake's head waits, ready is 0 in every other cycle even when no
       record is offered. One full slice holds back all three streams.
   * - rate
     - With evenly spread IDs, ``out_ready`` held at 1 and no entry evicted
       or timed out, the block takes a record on every stream, and offers
       one at the output, in at least 99.9% of cycles when a packet's TM
       record trails its ingress record by 300 cycles and its egress record
       trails the TM record by 200 (worst of 8 runs: 99.979% in, 99.975%
       out). When a packet's records follow each other within a few hundred
       cycles, both rates fall below 99.9%: with lags of 100 and 100 cycles
       to 99.80% on average and 99.71% at worst (8 runs), with 12 and 10
       cycles to 98.66% and 98.44% (16 runs) (runs of 150,000 cycles with
       one copy a packet, ``make bench-short-lags``, commit 551aa93;
       specification, section Throughput). A run of egress copies of one
       packet loads one slice too and lowers the rates. Each record that an
       eviction or a timeout makes takes an output cycle on top of the
       egress stream's one a cycle, so the input rate falls by their
       share.

Records of one packet are applied in the order in which they were taken.
Records taken at the same edge are applied in the order ingress, TM, egress.
Because the ready is shared, back-pressure cannot change that order.

Output stream
-------------

A stitched record leaves at a rising edge of ``clk`` at which ``out_valid``
and ``out_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Rule
     - Behaviour
   * - valid source
     - ``out_valid`` comes from a register through the reset gate and never
       depends on ``out_ready`` in the same cycle.
   * - holding
     - Once ``out_valid`` is 1 it stays 1, and ``out_data`` stays unchanged,
       until the record is taken. The one exception is ``rst_n`` falling,
       which withdraws the record at once.
   * - ready
     - The exporter may drive any value on ``out_ready`` in any cycle, and
       may make it depend on ``out_valid``.
   * - data
     - ``out_data`` carries no meaning while ``out_valid`` is 0, and may be
       unknown in a four-state simulation.
   * - order
     - The records made by one slice leave in the order they were made.
       Records of different slices interleave in any order. All records of a
       packet come from one slice, the one given by bits [2:0] of the CRC-32C
       of its ID (specification, section Hash, slice and set).
   * - latency
     - as given in the specification, section Latency

Input records
-------------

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
     - the stream's 64 field bits, stored or forwarded
   * - [31:28]
     - type code
     - 1 on ingress, 2 on TM, 3 on egress
   * - [27:22]
     - copies
     - TM: egress copies expected, 1 to 63. Ingress and egress: 0
   * - [21:1]
     - reserved
     - 0
   * - [0]
     - parity
     - even: the exclusive OR of all 128 bits is 0

A record that breaks any rule of the table (wrong type code for its stream,
copies out of range, a reserved bit set or odd parity) is malformed. It is
taken like any other record, then dropped in the hub and counted in the
malformed counter of its stream. It makes no output record and never reaches
the join table.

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

The rules that decide which record each input makes are the join-table
operations of the specification (section Operations). The table below gives
the contents of each kind. "Entry" is the join-table entry that the record
found or evicted, and "record" is the input record that made the output.

.. list-table:: Contents by reason
   :header-rows: 1

   * - Reason
     - Made by
     - Packet ID
     - Ingress
     - TM
     - Egress
     - Copies expected, seen
   * - 0 stitched
     - egress, hit with TM present
     - record
     - entry
     - entry
     - record
     - entry, entry's count plus this copy
   * - 1 orphan
     - egress, miss
     - record
     - absent
     - absent
     - record
     - 0, 0
   * - 2 evicted
     - ingress or TM, miss in a full set
     - entry
     - entry
     - entry
     - absent
     - entry, entry
   * - 3 timed out
     - sweep step
     - entry
     - entry
     - entry
     - absent
     - entry, entry
   * - 4 egress before TM
     - egress, hit without TM
     - record
     - entry
     - absent
     - record
     - 0, 0

"Entry" under a field means its present bit and its fields as the entry holds
them, which is 0 and zero fields when the entry never received that record.

Register ring
-------------

The ring carries one frame a cycle at most and has no back-pressure. Every
field is sampled at a rising edge of ``ring_clk``. A frame that is on
``ring_in_*`` in one cycle is on ``ring_out_*`` 10 cycles later, unless a ring
reset comes in between. ``ring_out_valid`` is 0 in a cycle without a frame,
and the other ``ring_out_*`` fields then carry no meaning.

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

The frame visits the hub node, slices 0 to 3 and slices 4 to 7 in that order.
A node executes a valid frame whose ``done`` is 0 and whose ``node`` is 0. A
read replaces ``data`` with the register's value, a write stores ``data``, and
both set ``done``. A valid frame with ``done`` 0 and ``node`` above 0 leaves
the node with ``node`` less one. Other frames, including frames with ``valid``
0, pass unchanged. An executed frame therefore leaves with ``node`` 0 and
``done`` 1, and a frame whose ``node`` was 9 or more leaves with ``done`` 0 and
``node`` less 9. A read of an unused address returns 0, and a write to a
read-only or unused address changes nothing but still sets ``done``.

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
     - 0 on ``rst_n``
   * - 2
     - malformed TM records
     - read
     - 0 on ``rst_n``
   * - 3
     - malformed egress records
     - read
     - 0 on ``rst_n``
   * - 4
     - stitched records sent, one for every record taken at the output
       port whatever its reason
     - read
     - 0 on ``rst_n``
   * - 5
     - scratch, 32 bits
     - read and write
     - 0 on ``ring_rst_n``
   * - 6 to 15
     - unused
     -
     -

.. list-table:: Slice node (nodes 1 to 8)
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0
     - timeout in ticks, bits [16:0]. A write of more than 65,536, judged
       on all 32 data bits, stores 65,536. Bits [31:17] read 0
     - read and write
     - 65,536 on ``ring_rst_n``
   * - 1
     - prescaler, bits [15:0]: a tick every prescaler + 1 cycles of ``clk``.
       A write stores data bits [15:0], and bits [31:16] read 0. The phase
       of the ticks is free
     - read and write
     - 1,023 on ``ring_rst_n``
   * - 2
     - stitched records made (reason 0)
     - read
     - 0 on ``rst_n``
   * - 3
     - orphan records made (reason 1)
     - read
     - 0 on ``rst_n``
   * - 4
     - records evicted from a full set (reason 2)
     - read
     - 0 on ``rst_n``
   * - 5
     - records timed out (reason 3)
     - read
     - 0 on ``rst_n``
   * - 6
     - duplicate ingress and TM records dropped
     - read
     - 0 on ``rst_n``
   * - 7
     - egress records that found no TM (reason 4)
     - read
     - 0 on ``rst_n``
   * - 8 to 15
     - unused
     -
     -

The status counters are 32 bits wide and wrap. A slice counts a record when it
makes it, not when the record leaves the block, and only ``rst_n`` clears the
counters. A read returns a snapshot of the count taken no more than 8
``ring_clk`` cycles before the node executes the read. From the fall of
either reset until 8 ``ring_clk`` cycles after both are released, a read may
instead return 0 or the value from before the reset. Outside those windows, a
read never returns an older snapshot than an earlier read of the same
counter.

A written timeout or prescaler takes effect in the ``clk`` domain no later
than 8 ``ring_clk`` cycles after the node executes the write. Until then the
old value is used, and a value never takes effect in part. A read of the
register returns the new value at once.

Resets
------

Each reset is asserted asynchronously and must be held for at least 20 ns (4
cycles of ``ring_clk``) with both clocks running. The edges below are counted
from the first rising edge of the domain's clock after the reset pin rises,
when the release meets the synchronizer's recovery time. A release that does
not meet it counts from one edge later.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - The ready ports and ``out_valid`` are 0 from the moment the pin
       falls. Every record inside the block and the record on offer at the
       output are lost. The ring goes on working, and configuration writes
       are kept.
     - The tables are cleared, and ready rises no later than 300 ``clk``
       cycles after ``rst_n`` rises. The first transfer is at the first edge
       at which ready is 1. The status counters start from 0, and the
       configuration in force is the one held in the ring.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0 from the moment the pin falls. Frames inside
       the ring and frames on ``ring_in`` are lost. Record traffic goes on,
       and while ``ring_rst_n`` is low the ``clk`` domain keeps the
       configuration values it holds.
     - Frames on ``ring_in`` at the first two edges are dropped, and a frame
       at the third edge or later is taken. The configuration registers
       and the scratch register hold their reset values, and the defaults
       take effect in the ``clk`` domain between the release and 8
       ``ring_clk`` cycles after it.
   * - both
     - both of the above
     - both of the above, with the tables cleared and the default
       configuration in force

In ``test_mode`` the reset synchronizers are bypassed, and the reset pins
act on the logic directly. A frame on ``ring_in`` at the first ``ring_clk``
edge after ``ring_rst_n`` rises is then executed, where the functional mode
drops the frames at the first two edges.

Contention
----------

The table lists every place where two requests can meet, with the outcome or
a note that the order between them is free.

.. list-table::
   :header-rows: 1

   * - Where
     - Requests
     - Outcome
   * - one entry
     - ingress, TM and egress of one packet taken at the same edge
     - Applied in the order ingress, TM, egress. For a new packet with one
       copy expected, the ingress record allocates, the TM record merges,
       and the egress record makes a stitched record (present bits 111,
       copies 1 and 1) and frees the entry.
   * - one entry
     - records of one packet taken at different edges
     - Applied in the order taken, whatever back-pressure came between them.
   * - one set
     - egress copies of one packet on consecutive edges
     - Each copy sees the count that the one before it left. With two copies
       expected, the first record has copies seen 1, the second has 2 and
       frees the entry, and a third copy is an orphan (reason 1).
   * - one set
     - records of different packets for one set on consecutive edges
     - Each is applied to the set as the one before it left it.
   * - one set
     - an allocating ingress or TM record when ways are free
     - The lowest-numbered free way is taken.
   * - one set
     - two allocating records of different packets for one full set, on
       consecutive edges
     - The first evicts the way with the oldest stamp (the lowest-numbered
       way on equal stamps) with reason 2 and takes it. The second evicts
       the oldest way of the set as the first left it. With A in way 0 at
       stamp 100, B in way 1 at stamp 104 and the stamp at 110, the first
       evicts A and the second evicts B. When A, B and the current stamp are
       all equal, the first evicts A, the second evicts the first record's
       new entry from way 0, and B stays.
   * - one entry
     - a sweep step and a record of the same packet
     - Applied in the order the slice issues them, each seeing the other's
       result. A record that reaches an expired entry may find it (a hit) or
       find it already swept (a miss). The choice is free. An entry whose age
       does not exceed the timeout is never swept.
   * - one entry
     - an expired entry in a full set, the sweep and an allocating record
     - The entry leaves once, with reason 2 or reason 3. The choice is free.
   * - one queue
     - three records for one slice taken at one edge
     - They enter the slice's queue in the order ingress, TM, egress, and the
       group waits until the queue has room for all three. All streams wait
       with it.
   * - one queue
     - a slice's queue is full
     - Its records wait in the hub, and all three streams wait once the
       intake and the port registers are full. Nothing is reordered or lost.
   * - output
     - two or more slices hold records
     - The slices are granted in round-robin order. The order between
       slices is free, and the records of one slice keep their order.
   * - output
     - the exporter holds ``out_ready`` at 0
     - Records wait in the block, the slices stop, and the input ready
       falls. Nothing is lost. The sweep stops too, so a stall longer than
       53,248 ticks can let an expired entry's age wrap (specification,
       section Age stamps, timeout and sweep).
   * - register
     - a ring write and the configuration crossing to ``clk``
     - The ``clk`` domain uses the old value until the new one takes
       effect, whole, within 8 ``ring_clk`` cycles. Of two writes close
       together, the first value may never take effect.
   * - register
     - a timeout or prescaler change and live entries
     - Each sweep step uses the timeout in force in the ``clk`` domain, and
       steps near the change may use either value. The tick in progress
       ends after at most the larger of the old and the new period.
   * - register
     - a ring read and a counter increment
     - The read returns the count at some ``clk`` edge in the 8
       ``ring_clk`` cycles before the node executes it, so an increment in
       that window may or may not be included. Reads of two counters may
       come from different snapshots.
   * - register
     - two frames for one register
     - Executed in ring order. A read after a write returns the written
       value.

A reset meets each of these as follows.

.. list-table::
   :header-rows: 1

   * - Activity
     - ``rst_n`` falls
     - ``ring_rst_n`` falls
   * - input transfer
     - Ready falls with the pin. A record taken in the cycle in which the pin
       falls, or earlier, and not yet out, is lost.
     - no effect
   * - output transfer
     - ``out_valid`` falls with the pin and the record on offer is lost.
     - no effect
   * - ring frame
     - Executed as usual. A status read may return 0 or the value from
       before the reset.
     - ``ring_out_valid`` falls with the pin. Frames inside the ring and
       on ``ring_in`` are lost.
   * - configuration crossing
     - The ``clk`` side restarts, and values written during the reset are
       in force before ready rises.
     - The registers return to their defaults. While ``ring_rst_n`` is low,
       the ``clk`` domain keeps the values it holds, and the defaults take
       effect there between the release and 8 ``ring_clk`` cycles after it.
   * - counter snapshot
     - The counters clear. Reads may return 0 or the value from before the
       reset until 8 ``ring_clk`` cycles after release.
     - The counters go on. Reads may return 0 or the value from before the
       reset until 8 ``ring_clk`` cycles after release.
   * - table clear
     - The clear starts again after release.
     - no effect
   * - join table and sweep
     - Everything is lost with the tables.
     - no effect, with the old configuration until the defaults arrive

Test ports
----------

In the functional mode ``test_mode`` and ``scan_en`` are 0. In the shift mode
both are 1, both clock ports carry the 10 ns shift clock, both reset pins are
held at 1, and each ``scan_in`` bit shifts into one chain whose end is on the
same bit of ``scan_out``. Bits 0 to 5 are the hub's six chains (five ``clk``
chains and one ``ring_clk`` chain). Each next group of seven belongs to the
next slice, from slice 0 (bits 6 to 12) to slice 7 (bits 55 to 61), and holds
its six ``clk`` chains and one ``ring_clk`` chain. Each chain holds the flops
of one clock domain. The chains are stitched in the layout, so the RTL
ties ``scan_out`` to 0. In the shift mode the ready ports, ``out_valid`` and
``ring_out_valid`` carry no meaning.

With ``test_mode`` at 1 and ``scan_en`` at 0, the block works as in the
functional mode, except that the reset pins act directly (see Resets).
