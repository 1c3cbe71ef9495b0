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

RTL against the model
---------------------

The testbench's workload run on the RTL at 24 entries gave 98.625% (seed
1), and 98.49% on average over seeds 1 to 12 (97.75% to 99.15%), against the
99.965% above. We put a probe around the bench (hierarchical references in a
wrapper, with the bench itself unchanged) that counts, per slice and cycle,
the queue head, the issue, the reason a waiting head did not issue, the sweep
steps, the credit counters and the output side. Seed 1, 20,000 measured
cycles, all eight slices::

    PERF cycles 20000 launch_stall 275 ready_low 275 grants 19726 (0.986/cycle)
    PERF all nonempty 107499 pops 59171 pop/nonempty 0.5504 lost_write 42971 lost_forced 5357 lost_room 0 idle 36100 forced 5563 writes 59166/100833 sweep_writes 0
    PERF short-slice real queue at stall: 18:1 19:3 20:15 21:79 22:158 23:19
    PERF outstanding credits at stall: 22:14 23:118 24:143
    PERF output room low slice-cycles 0 fifo mean 0.244 max 6 stage mean 0.928

Every record writes (allocate, merge, stitch), so a busy slice issues 0.55
records a cycle, and forced sweep steps take 5% of its busy cycles. No sweep
step wrote and the output storage never ran short, so the output merge plays
no part. At a stall the short slice held 21 to 23 records in its queue and
landing registers, so the queue is really full and the credit loop hides only
one or two entries.

The cause is the traffic. The model let every record pick its slice on its
own, while the workload sends a packet's TM record 12 groups after its
ingress record and its egress record 10 groups after that, to the same
slice. A burst of ingress records to one slice therefore comes back twice
within 22 cycles, and at 80% table load the queue needs far more room.
Stretching both lags to 400 cycles on the same RTL
(``+tm_lag=400 +egress_lag=400``) gave 100% at 24 entries, with no stall at
all, and lags of 60 and 150 cycles gave about 99.4% and 99.96%. The old model
also differed from the RTL in three smaller ways: it blocked the issue after
every operation, idle sweep steps included, where the RTL blocks only after a
write; it forced a sweep step after 16 cycles where the RTL raises it after
14 to stay within 16; and it let a credit be spent two cycles after the
issue where the hub needed three (the slice's ``cr_return`` register, the
hub's spine register and the registered credit flags).

The model now follows the RTL on all four points. Its traffic is the
workload's by default (``--tm-lag 12 --egress-lag 10``), and
``--independent`` gives the old traffic. Over twelve seeds of 20,000 cycles
it gives 98.55% at 24 entries with the old credit loop, against the RTL's
98.49%, and 100% with independent records, as the RTL gave with long lags.

Fix
---

We shortened the credit loop by one cycle. The hub now counts a credit in
the cycle its spine register returns it, with one AND-OR gate per flag beside
the registered flags (``pts_hub_launch.sv``), so a credit can be spent two
cycles after its issue. Taken alone this is worth about one entry (98.63%
against 98.52% over seeds 1 to 6 of the short-lag workload).

``QUEUE_DEPTH`` stays at 24. At the time we took the lags of 12 and 10
cycles as outside the traffic that the target is stated for, since in the
switch a packet's TM record trails its ingress record by the ingress pipeline
and its egress record trails by the time the packet waits in the traffic
manager, both hundreds of cycles, and the workload took lags of 300 and 200
cycles. The target sets no lag, so that reading was withdrawn: short lags are
a miss of the target, listed as such (section *Rates by lag on the RTL*). The model with the RTL's credit
loop, four seeds of 200,000 cycles at 24 entries::

    python3 model/queue_model.py --depths 24 --seeds 4 --cycles 200000 --tm-lag L1 --egress-lag L2 --threads 3

.. list-table::
   :header-rows: 1

   * - Traffic
     - Input rate (%)
     - Worst seed (%)
   * - independent records (``--independent``)
     - 99.999
     - 99.998
   * - lags of 300 and 200 cycles (the workload)
     - 99.971
     - 99.952
   * - lags of 100 and 100 cycles
     - 99.824
     - 99.753
   * - lags of 12 and 10 cycles
     - 98.666
     - 98.524

Short lags stay a known limit of the design, and the workload run measures
it as a second figure. A deeper queue is the only large lever for them. With
the short lags the RTL gave, over seeds 1 to 12 of the bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload run, seeds 1 to 12 (%)
     - Worst seed (%)
     - Model, same seeds (%)
     - Model, 4 x 200,000 cycles (%)
   * - 24 entries, credit in 3 cycles (before)
     - 98.49
     - 97.75
     - 98.55
     - 98.56
   * - 40 entries, credit in 2 cycles
     - 99.88
     - 99.57
     - 99.90
     - 99.90
   * - 44 entries, credit in 2 cycles
     - 99.93
     - 99.67
     - 99.96
     - 99.95

The RTL rows came from the bench built with Verilator 5, one build a row,
and ``+test=workload +seed=N`` for N from 1 to 12, with the bench's lags of
12 and 10 cycles at that time. The model rows came from::

    python3 model/queue_model.py --depths 24 --return-delay 3 --seeds 12 --cycles 21500 --warmup 1500
    python3 model/queue_model.py --depths 40 44 --seeds 12 --cycles 21500 --warmup 1500
    python3 model/queue_model.py --depths 24 40 44 --seeds 4 --cycles 200000

Each extra entry holds 112 bits, so 40 entries would cost 1,792 flops a
slice and 14,336 over the eight slices, for traffic that the switch does not
make. We did not take that step.

Rates by lag on the RTL
-----------------------

``make bench-short-lags`` at commit 551aa93 runs the bench's workload on the
RTL (Verilator 5) with one copy a packet (``+multicast_permille=0``),
``out_ready`` at 1 and a new packet every cycle whose random ID is drawn again
while its set holds ``JOIN_WAYS`` live packets, so that nothing is evicted.
Each run measures 150,000 cycles after 1,500 of warm-up; seeds 1 to 16 at
lags of 12 and 10 cycles, 1 to 8 at the others. It took 74 s on four
processes. Before this commit the target ran one seed of 20,000 cycles with
multicast, which gave 98.72% (seed 1, commit 4340feb).

.. list-table::
   :header-rows: 1

   * - Lags (TM after ingress, egress after TM)
     - Runs
     - Input mean (%)
     - Input worst (%)
     - Input best (%)
     - Output mean (%)
     - Output worst (%)
   * - 12 and 10 cycles
     - 16
     - 98.664
     - 98.440
     - 98.898
     - 98.664
     - 98.443
   * - 100 and 100 cycles
     - 8
     - 99.799
     - 99.713
     - 99.865
     - 99.796
     - 99.713
   * - 300 and 200 cycles (the workload)
     - 8
     - 99.989
     - 99.979
     - 100.000
     - 99.984
     - 99.975

The means sit within 0.03% of the model's figures in section Fix (98.666%,
99.824% and 99.971%). The target is met at 300 and 200 cycles and missed at
100 and 100 and at 12 and 10, in the input and the output rate alike; lags
between 100 and 300 cycles were not run. The target fails while any pair
misses, and the miss is on the sign-off pending list.

Not checked
-----------

The model has no join table, so it makes no eviction or timeout records and
takes every record as writing, and it treats the output FIFO as free to read
and write in the same cycle. It does not model multicast copies, which put
runs of egress records for one slice on the egress stream, nor exporter
back-pressure. The tables above the section *RTL against the model* were
made with the old model and traffic, and were not run again. The timing of
the deeper queue and of the credit check has not been run through synthesis
or placement.
