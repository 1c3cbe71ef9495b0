Slice queue depth
=================

Each slice takes the records the hub steers to it into one queue shared by
the three streams, and the hub launches a group of records only when every
slice it targets holds a credit for each of them. A slice empties its queue
at most once every two cycles on average, less the forced sweep steps, so it
serves about 0.44 records a cycle against an average load of 0.375 (three
streams spread over eight slices). A short queue runs out of credits in the
bursts, and then the whole intake stalls, because the three ``*_ready``
ports are one signal. We sized ``QUEUE_DEPTH`` with the cycle model in
``model/queue_model.py`` against the target of 99.9% sustained input rate.

The model follows the specification's *Data flow and ordering* and *Output
merge* sections cycle by cycle: the two-group skid buffer (ready while it
holds fewer than two groups), the hash stage, the launch rule on credits, a
credit that comes back two cycles after its entry issues, the slice issue
order (forced sweep step, queue head, idle sweep step) with no issue in a
cycle after one two cycles before, and the round-robin merge with its grant
subtraction, four-entry output buffer and 66 records of slice output storage
(the 64-entry FIFO and its two-entry register stage). Each of the three
inputs offers a record in every cycle, each to a random slice, and every
egress record makes one output record. ``out_ready`` stays high. The least
latency the model measured from acceptance to ``out_valid`` was 11 cycles,
as the specification's latency table gives.

Results
-------

Each row is the mean of four seeds of 1,000,000 cycles after 2,000 cycles of
warm-up, made on two processes in about four minutes by::

    python3 model/queue_model.py --depths 8 12 16 20 24 28 32 --seeds 4 --cycles 1000000 --threads 2

The three inputs move together, so their rates are equal and the column
gives the lowest. Stall cycles are cycles in which the hash stage held a
group for lack of credits, per seed.

.. list-table::
   :header-rows: 1

   * - Queue a slice
     - Input rate (%)
     - Worst seed (%)
     - Stall cycles
     - Peak entries held
   * - 8 shared
     - 92.900
     - 92.864
     - 70,854
     - 8
   * - 12 shared
     - 98.000
     - 97.964
     - 19,965
     - 12
   * - 16 shared
     - 99.475
     - 99.451
     - 5,243
     - 16
   * - 20 shared
     - 99.866
     - 99.859
     - 1,340
     - 20
   * - 24 shared
     - 99.965
     - 99.964
     - 345
     - 24
   * - 28 shared
     - 99.992
     - 99.988
     - 78
     - 28
   * - 32 shared
     - 99.999
     - 99.997
     - 12
     - 32
   * - 3 x 4, one a stream
     - 91.413
     - 91.386
     - 85,703
     - 12

The output rate matched the input rate to within 0.002% in every row, no
stall was caused by a full slice output storage, and the sweep never went
more than 16 cycles without a step. The plan's first shape, three four-entry
queues a slice with a credit counter each, sustains only 91.4%: a burst of
four records from one stream to one slice within the four-cycle credit loop
stalls the intake, though the slice has room for them.

The present package value of 20 misses the target (99.866%). We chose 24,
the smallest depth that meets it with margin: it loses 0.035% of the cycles
against the 0.1% allowed. Short runs, about the length of a testbench
workload, scatter more. Twenty seeds of 100,000 cycles each gave a worst
seed of 99.937% at 24 entries, 99.813% at 20 and 99.978% at 28::

    python3 model/queue_model.py --depths 20 24 28 --per-stream --seeds 20 --first-seed 101 --cycles 100000

Each entry holds about 112 bits (ID, 64 field bits, copies, set and stream),
so the four extra entries cost about 450 flops a slice.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Input rate (%)
     - 100,000-cycle runs, worst (%)
   * - 20 (before)
     - 99.866
     - 99.813
   * - 24 (chosen)
     - 99.965
     - 99.937

Sensitivity
-----------

Both runs below used four seeds of 1,000,000 cycles, as the main table::

    python3 model/queue_model.py --depths 20 24 28 32 --per-stream --seeds 4 --cycles 1000000 --return-delay 3
    python3 model/queue_model.py --depths 24 32 48 64 96 --per-stream --seeds 4 --cycles 1000000 --same-slice

With
the credit taken up one cycle later by the hub (``--return-delay 3``), 20
entries gave 99.844%, 24 gave 99.960% and 28 gave 99.991%.

The traffic pattern matters far more. When the three records of one cycle
all go to one slice (``--same-slice``, as when a packet's ingress, TM and
egress records are sent together), 24 entries give only 94.213%, 48 give
99.595%, 64 give 99.933% and 96 reach 100%. The chosen depth therefore holds
only for workloads whose three streams carry different packets in a cycle.
That is the normal case, because a packet's TM and egress records come well
after its ingress record, and the testbench's workload run must be written
that way.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Credit 3 cycles late (%)
     - One slice a cycle (%)
   * - 20
     - 99.844
     -
   * - 24
     - 99.960
     - 94.213
   * - 28
     - 99.991
     -
   * - 32
     - 99.999
     - 97.545
   * - 48
     -
     - 99.595
   * - 64
     -
     - 99.933
   * - 96
     -
     - 100.000

Not checked
-----------

The model has no join table, so it makes no eviction or timeout records, and
it treats the output FIFO as free to read and write in the same cycle. It
does not model multicast copies, which put runs of egress records for one
slice on the egress stream, nor exporter back-pressure. Its results have not
been compared with the RTL, so the testbench's workload run must confirm the
rate.
