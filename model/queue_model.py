#!/usr/bin/env python3
"""Cycle model of the hub's port stages and launch pipeline, the slice queues and the output merge, for sizing QUEUE_DEPTH."""

import argparse
import random
import statistics
import sys
from collections import Counter, deque
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass

SLICES = 8
STREAMS = 3
STAGE_GROUPS = 2
SKID_GROUPS = 2
SWEEP_FORCE_CYCLES = 16
OUTPUT_BUFFER = 4
OUTPUT_FIFO = 64

# The slice raises a forced step this many cycles after the last step, two early, because a
# write in flight can hold the port for two more cycles.
FORCE_AFTER = SWEEP_FORCE_CYCLES - 3


@dataclass(frozen=True)
class Config:
    depth: int = 40
    per_stream: bool = False
    cycles: int = 200_000
    warmup: int = 2_000
    seed: int = 1
    return_delay: int = 2
    out_ready: float = 1.0
    same_slice: bool = False
    independent: bool = False
    tm_lag: int = 12
    egress_lag: int = 10


@dataclass
class Result:
    config: Config
    accepted: list
    delivered: int
    measured: int
    stall_cycles: int
    stall_output_full: int
    max_sweep_gap: int
    max_queue: int
    min_latency: int
    busy_cycles: int
    issued_records: int
    lost_write: int
    lost_forced: int
    idle_steps: int
    forced_steps: int
    queue_at_stall: Counter

    @property
    def input_rate(self):
        return min(self.accepted) / self.measured

    @property
    def output_rate(self):
        return self.delivered / self.measured


class Traffic:
    """Slices of the records offered on the three inputs, one group a cycle.

    In the workload a packet's TM record trails its ingress record by tm_lag groups and its
    egress record trails the TM record by egress_lag, so the three streams carry the same
    slice sequence shifted in time. With independent set, every record picks its own slice.
    """

    def __init__(self, rng, config):
        self.rng = rng
        self.config = config
        self.history = deque(rng.getrandbits(3) for _ in range(config.tm_lag + config.egress_lag + 1))

    def next(self):
        rng = self.rng
        if self.config.same_slice:
            return (rng.getrandbits(3),) * STREAMS
        if self.config.independent:
            return (rng.getrandbits(3), rng.getrandbits(3), rng.getrandbits(3))
        history = self.history
        history.popleft()
        history.append(rng.getrandbits(3))
        return (history[-1], history[-1 - self.config.tm_lag], history[0])


class PortStages:
    """The three port stages, which hold equal state in every cycle.

    They count a group in every cycle in which their shared ready is high, and
    hand their oldest group on in every cycle in which the intake's ready is
    high. Ready is a register, high after the table clear while fewer than two
    groups are held.
    """

    def __init__(self):
        self.groups = deque()
        self.ready = True

    def step(self, intake_ready, offered):
        """One cycle. Returns the group handed to the intake, or None."""
        handed = self.groups.popleft() if intake_ready and self.groups else None
        if self.ready:
            self.groups.append(offered)
        self.ready = len(self.groups) < STAGE_GROUPS
        return handed


class Intake:
    """The intake skid buffer, a head register and a spare.

    While the head is held, the ready register falls for one cycle after each
    cycle in which it was high, and rises once the spare is known to be empty.
    """

    def __init__(self):
        self.groups = deque()
        self.ready = True

    def step(self, hash_free, incoming):
        """One cycle. hash_free says that the hash stage is empty or launches.
        Returns the head group moved into the hash stage, or None."""
        pop = hash_free and bool(self.groups)
        held = bool(self.groups) and not pop
        ready_next = not (held and (len(self.groups) == SKID_GROUPS or self.ready))
        head = self.groups.popleft() if pop else None
        if self.ready and incoming is not None:
            self.groups.append(incoming)
        if len(self.groups) > SKID_GROUPS:
            raise AssertionError("intake overflow")
        self.ready = ready_next
        return head


def simulate(config):
    """Run one case. Records carry their acceptance cycle so that latency can be checked."""
    rng = random.Random(config.seed)
    depth = config.depth
    per_stream = config.per_stream

    # A shared queue below three entries can never take a group whose records all go to one slice.
    if depth < (1 if per_stream else STREAMS):
        raise ValueError(f"queue depth {depth} deadlocks the launch rule")
    queue_count = STREAMS if per_stream else 1
    delay = config.return_delay
    room_limit = OUTPUT_FIFO - 3

    # hub port stages, intake, hash and launch
    traffic = Traffic(rng, config)
    offered = traffic.next()
    stages = PortStages()
    intake = Intake()
    hash_group = None
    launch_group = None
    credits = [[depth] * queue_count for _ in range(SLICES)]
    returns = [[[0] * queue_count for _ in range(SLICES)] for _ in range(delay + 1)]

    # slices: queue, table pipeline, output storage
    queues = [[deque() for _ in range(queue_count)] for _ in range(SLICES)]
    writes_1 = [False] * SLICES
    writes_2 = [False] * SLICES
    egress_1 = [-1] * SLICES
    egress_2 = [-1] * SLICES
    sweep_wait = [0] * SLICES
    last_sweep = [0] * SLICES
    stores = [deque() for _ in range(SLICES)]
    held = [0] * SLICES
    room = [True] * SLICES
    granted_before = [False] * SLICES

    # output merge
    grant = -1
    bus = -1
    capture = -1
    buffer = deque()
    pointer = 0

    accepted = [0] * STREAMS
    delivered = 0
    stall_cycles = 0
    stall_output_full = 0
    max_sweep_gap = 0
    max_queue = 0
    min_latency = None
    always_ready = config.out_ready >= 1.0
    busy_cycles = 0
    issued_records = 0
    lost_write = 0
    lost_forced = 0
    idle_steps = 0
    forced_steps = 0
    queue_at_stall = Counter()

    for cycle in range(config.cycles):
        measuring = cycle >= config.warmup

        # output buffer and grant
        leaving = bool(buffer) and (always_ready or rng.random() < config.out_ready)
        in_flight = (grant >= 0) + (bus >= 0) + (capture >= 0)
        chosen = -1
        if OUTPUT_BUFFER - len(buffer) + leaving > in_flight:
            for step in range(SLICES):
                candidate = (pointer + step) % SLICES
                if min(len(stores[candidate]), 2) - (grant == candidate) > 0:
                    chosen = candidate
                    break
        if leaving:
            latency = cycle - buffer.popleft()
            if measuring:
                delivered += 1
                min_latency = latency if min_latency is None else min(min_latency, latency)
        if capture >= 0:
            buffer.append(capture)
        capture = bus
        popped = grant
        grant = chosen
        if chosen >= 0:
            pointer = (chosen + 1) % SLICES

        # slice issue
        # A write in the W stage holds the single-ported macros, so only an operation that
        # writes blocks the issue two cycles later. Records all write (allocate, merge, stitch),
        # and sweep steps find nothing expired and write nothing.
        for index in range(SLICES):
            lanes = queues[index]
            port_free = not writes_2[index] and room[index]
            forced = sweep_wait[index] >= FORCE_AFTER
            oldest = -1
            if per_stream:
                for lane in range(STREAMS):
                    if lanes[lane] and (oldest < 0 or lanes[lane][0] < lanes[oldest][0]):
                        oldest = lane
            elif lanes[0]:
                oldest = 0
            writes = False
            egress = -1
            if measuring and oldest >= 0:
                busy_cycles += 1
                if writes_2[index]:
                    lost_write += 1
                elif room[index] and forced:
                    lost_forced += 1
            if port_free and (forced or oldest < 0):
                gap = cycle - last_sweep[index]
                last_sweep[index] = cycle
                sweep_wait[index] = 0
                if measuring:
                    max_sweep_gap = max(max_sweep_gap, gap)
                    if forced:
                        forced_steps += 1
                    else:
                        idle_steps += 1
            else:
                if not forced:
                    sweep_wait[index] += 1
                if port_free:
                    head = lanes[oldest].popleft()
                    writes = True
                    stream = head & 3
                    returns[(cycle + delay) % (delay + 1)][index][stream if per_stream else 0] += 1
                    if measuring:
                        issued_records += 1
                    if stream == 2:
                        egress = head >> 2
            recorded = egress_2[index] >= 0
            if recorded:
                stores[index].append(egress_2[index])
            held[index] += recorded - granted_before[index]
            room[index] = held[index] <= room_limit
            granted_before[index] = popped == index
            writes_2[index] = writes_1[index]
            writes_1[index] = writes
            egress_2[index] = egress_1[index]
            egress_1[index] = egress
        bus = stores[popped].popleft() if popped >= 0 else -1

        # credits back at the hub
        arrived = returns[cycle % (delay + 1)]
        for index in range(SLICES):
            for lane in range(queue_count):
                credits[index][lane] += arrived[index][lane]
                arrived[index][lane] = 0

        # launch register onto the steering buses
        if launch_group is not None:
            taken, targets = launch_group
            for stream, target in enumerate(targets):
                queues[target][stream if per_stream else 0].append((taken << 2) | stream)

        # hash stage launch
        launched = None
        if hash_group is not None:
            need = {}
            for stream, target in enumerate(hash_group[1]):
                key = (target, stream if per_stream else 0)
                need[key] = need.get(key, 0) + 1
            if all(credits[target][lane] >= count for (target, lane), count in need.items()):
                for (target, lane), count in need.items():
                    credits[target][lane] -= count
                launched = hash_group
                hash_group = None
            elif measuring:
                stall_cycles += 1
                short = [target for (target, lane), count in need.items() if credits[target][lane] < count]
                if any(not room[target] for target in short):
                    stall_output_full += 1
                for target in short:
                    queue_at_stall[sum(len(lane) for lane in queues[target])] += 1
        launch_group = launched

        # port stages and intake
        taking = stages.ready
        handed = stages.step(intake.ready, (cycle, offered))
        head = intake.step(hash_group is None, handed)
        if head is not None:
            hash_group = head
        if taking:
            offered = traffic.next()
            if measuring:
                for stream in range(STREAMS):
                    accepted[stream] += 1

        if measuring:
            for index in range(SLICES):
                held_entries = sum(len(lane) for lane in queues[index])
                if held_entries > max_queue:
                    max_queue = held_entries

    return Result(config, accepted, delivered, config.cycles - config.warmup,
                  stall_cycles, stall_output_full, max_sweep_gap, max_queue,
                  min_latency or 0, busy_cycles, issued_records, lost_write, lost_forced,
                  idle_steps, forced_steps, queue_at_stall)


def run_all(configs, threads):
    if threads <= 1:
        return [simulate(config) for config in configs]
    with ProcessPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(simulate, configs))


def summarize(label, results):
    rates = [100.0 * result.input_rate for result in results]
    outputs = [100.0 * result.output_rate for result in results]
    stalls = sum(result.stall_cycles for result in results)
    output_full = sum(result.stall_output_full for result in results)
    busy = sum(result.busy_cycles for result in results)
    issued = sum(result.issued_records for result in results)
    forced = sum(result.lost_forced for result in results)
    at_stall = sum((result.queue_at_stall for result in results), Counter())
    typical = at_stall.most_common(1)[0][0] if at_stall else 0
    return (label, f"{statistics.mean(rates):.3f}", f"{min(rates):.3f}",
            f"{statistics.mean(outputs):.3f}", f"{stalls / len(results):.0f}",
            f"{output_full / len(results):.0f}",
            f"{issued / busy:.3f}" if busy else "-", f"{forced / busy:.3f}" if busy else "-",
            str(typical),
            str(max(result.max_queue for result in results)),
            str(max(result.max_sweep_gap for result in results)),
            str(min(result.min_latency for result in results)))


def print_table(rows):
    header = ("Queue", "Input rate (%)", "Worst seed (%)", "Output rate (%)",
              "Stall cycles", "Of them output full", "Issue when busy", "Lost to forced steps",
              "Queue at stall", "Peak queue", "Longest sweep gap", "Least latency")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=[24, 28, 32, 36, 40, 44, 48],
                        help="shared queue depths to run")
    parser.add_argument("--per-stream", type=int, nargs="*", default=[], metavar="DEPTH",
                        help="also run three queues a slice, one per stream, of these depths")
    parser.add_argument("--seeds", type=int, default=4, help="number of seeds a case")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=200_000)
    parser.add_argument("--warmup", type=int, default=2_000)
    parser.add_argument("--return-delay", type=int, default=2,
                        help="cycles from issue to the first launch that may use the credit")
    parser.add_argument("--tm-lag", type=int, default=12,
                        help="groups by which a packet's TM record trails its ingress record")
    parser.add_argument("--egress-lag", type=int, default=10,
                        help="groups by which a packet's egress record trails its TM record")
    parser.add_argument("--independent", action="store_true",
                        help="let every record pick its slice on its own, with no packet behind it")
    parser.add_argument("--out-ready", type=float, default=1.0,
                        help="probability that out_ready is high in a cycle")
    parser.add_argument("--same-slice", action="store_true",
                        help="send the three records of one cycle to one slice, as for one packet")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args(argv)

    cases = [(f"shared {depth}", depth, False) for depth in args.depths]
    cases += [(f"3 x {depth} per stream", depth, True) for depth in args.per_stream]
    configs = [Config(depth=depth, per_stream=per_stream, cycles=args.cycles, warmup=args.warmup,
                      seed=args.first_seed + seed, return_delay=args.return_delay,
                      out_ready=args.out_ready, same_slice=args.same_slice,
                      independent=args.independent, tm_lag=args.tm_lag, egress_lag=args.egress_lag)
               for label, depth, per_stream in cases for seed in range(args.seeds)]
    results = run_all(configs, args.threads)

    rows = []
    for position, (label, depth, per_stream) in enumerate(cases):
        rows.append(summarize(label, results[position * args.seeds:(position + 1) * args.seeds]))
    last_seed = args.first_seed + args.seeds - 1
    print(f"{args.cycles} cycles, {args.warmup} of warm-up, seeds {args.first_seed} to {last_seed}, "
          f"credit return {args.return_delay} cycles, out_ready {args.out_ready}, "
          + ("one slice a cycle" if args.same_slice else
             "independent records" if args.independent else
             f"TM lag {args.tm_lag}, egress lag {args.egress_lag}"))
    print_table(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
