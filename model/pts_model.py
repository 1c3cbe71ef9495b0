"""Reference model of the Madtom-PTS outcomes: records in, stitched records and registers out."""

from dataclasses import dataclass, field, replace
from enum import IntEnum

SLICES = 8
SETS = 256
JOIN_WAYS = 2
STAMP_BITS = 17
STAMP_RANGE = 1 << STAMP_BITS
TIMEOUT_CAP = 65536
TIMEOUT_RESET = 65536
PRESCALER_RESET = 1023
SWEEP_FORCE_CYCLES = 16
PASS_CYCLES = SETS * SWEEP_FORCE_CYCLES
MAX_COPIES = 63
BLOCK_ID = 0x4D505453
RING_NODES = 1 + SLICES

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


class Stream(IntEnum):
    INGRESS = 1
    TM = 2
    EGRESS = 3


class Reason(IntEnum):
    STITCHED = 0
    ORPHAN = 1
    EVICTED = 2
    TIMEOUT = 3
    NO_TM = 4


# CRC-32C

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32c(packet_id):
    crc = MASK32
    for shift in (0, 8, 16, 24):
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ (packet_id >> shift)) & 0xFF]
    return crc ^ MASK32


def hash_target(packet_id):
    """Return (slice, set) for a packet ID."""
    crc = crc32c(packet_id)
    return crc & 0x7, (crc >> 3) & 0xFF


# input records

def _parity(word):
    return bin(word).count("1") & 1


def make_input(stream, packet_id, fields, copies=0, type_code=None, reserved=0):
    """Build a 128-bit input record with even parity."""
    code = int(stream) if type_code is None else type_code
    word = ((packet_id & MASK32) << 96) | ((fields & MASK64) << 32)
    word |= (code & 0xF) << 28
    word |= (copies & 0x3F) << 22
    word |= (reserved & 0x1FFFFF) << 1
    return word | _parity(word)


@dataclass(frozen=True)
class InputRecord:
    packet_id: int
    fields: int
    type_code: int
    copies: int
    reserved: int


def decode_input(word):
    return InputRecord(
        packet_id=(word >> 96) & MASK32,
        fields=(word >> 32) & MASK64,
        type_code=(word >> 28) & 0xF,
        copies=(word >> 22) & 0x3F,
        reserved=(word >> 1) & 0x1FFFFF,
    )


def header_faults(stream, word):
    """List every header check that the record fails on its stream."""
    record = decode_input(word)
    faults = []
    if record.type_code != int(stream):
        faults.append("type")
    if stream == Stream.TM:
        if not 1 <= record.copies <= MAX_COPIES:
            faults.append("copies")
    elif record.copies != 0:
        faults.append("copies")
    if record.reserved:
        faults.append("reserved")
    if _parity(word):
        faults.append("parity")
    return faults


# stitched records

@dataclass(frozen=True)
class OutputRecord:
    packet_id: int
    reason: Reason
    ingress_present: bool = False
    tm_present: bool = False
    egress_present: bool = False
    copies_expected: int = 0
    copies_seen: int = 0
    ingress_fields: int = 0
    tm_fields: int = 0
    egress_fields: int = 0
    slice_index: int = field(default=0, compare=False)

    @property
    def status(self):
        word = int(self.ingress_present)
        word |= int(self.tm_present) << 1
        word |= int(self.egress_present) << 2
        word |= int(self.reason) << 3
        word |= self.copies_expected << 6
        word |= self.copies_seen << 12
        return word

    @property
    def word(self):
        value = self.packet_id << 224
        value |= self.status << 192
        value |= self.ingress_fields << 128
        value |= self.tm_fields << 64
        return value | self.egress_fields

    @classmethod
    def from_word(cls, value, slice_index=0):
        status = (value >> 192) & MASK32
        if status >> 18:
            raise ValueError(f"status word bits [31:18] not zero: {status:#010x}")
        return cls(
            packet_id=(value >> 224) & MASK32,
            reason=Reason((status >> 3) & 0x7),
            ingress_present=bool(status & 1),
            tm_present=bool(status & 2),
            egress_present=bool(status & 4),
            copies_expected=(status >> 6) & 0x3F,
            copies_seen=(status >> 12) & 0x3F,
            ingress_fields=(value >> 128) & MASK64,
            tm_fields=(value >> 64) & MASK64,
            egress_fields=value & MASK64,
            slice_index=slice_index,
        )


# join table

@dataclass
class Entry:
    tag: int
    stamp: int
    ingress_present: bool = False
    tm_present: bool = False
    copies_expected: int = 0
    copies_seen: int = 0
    ingress_fields: int = 0
    tm_fields: int = 0

    def word(self):
        """The 256x128 macro word of this valid entry."""
        value = self.tag << 96
        value |= 1 << 95
        value |= int(self.ingress_present) << 94
        value |= int(self.tm_present) << 93
        value |= self.copies_expected << 87
        value |= self.copies_seen << 81
        value |= self.stamp << 64
        return value | self.ingress_fields


@dataclass(frozen=True)
class Expiry:
    slice_index: int
    set_index: int
    way: int
    packet_id: int
    deadline: int
    latest: int

    def state(self, cycle):
        """'held' before the deadline, 'window' while the sweep may or may not have taken it, then 'gone'."""
        if cycle < self.deadline:
            return "held"
        if cycle < self.latest:
            return "window"
        return "gone"


SLICE_COUNTERS = ("stitched", "orphan", "evicted", "timed_out", "duplicate", "no_tm")
_REASON_COUNTER = {
    Reason.STITCHED: "stitched",
    Reason.ORPHAN: "orphan",
    Reason.EVICTED: "evicted",
    Reason.TIMEOUT: "timed_out",
    Reason.NO_TM: "no_tm",
}


class Slice:
    def __init__(self, index, join_ways=JOIN_WAYS):
        if not 1 <= join_ways <= 3:
            raise ValueError("JOIN_WAYS must be 1 to 3")
        self.index = index
        self.join_ways = join_ways
        self.timeout = TIMEOUT_RESET
        self.prescaler = PRESCALER_RESET
        self.config_cycle = 0
        self.core_reset()

    def core_reset(self):
        self.table = [[None] * self.join_ways for _ in range(SETS)]
        self.stamp = 0
        self.phase = 0
        self.counters = dict.fromkeys(SLICE_COUNTERS, 0)
        self.made = []

    # time

    def advance(self, cycles=1):
        period = self.prescaler + 1
        if self.phase >= period:
            self.phase = period - 1
        total = self.phase + cycles
        self.stamp = (self.stamp + total // period) % STAMP_RANGE
        self.phase = total % period

    def age(self, entry):
        return (self.stamp - entry.stamp) % STAMP_RANGE

    def expired(self, entry):
        return self.age(entry) > self.timeout

    # table access

    def lookup(self, packet_id, set_index):
        for way, entry in enumerate(self.table[set_index]):
            if entry is not None and entry.tag == packet_id:
                return way, entry
        return None, None

    def _oldest(self, set_index, candidates):
        # Ages never wrap while the sweep keeps its bound, so the largest age is the oldest stamp.
        best = None
        for way in candidates:
            entry = self.table[set_index][way]
            if best is None or self.age(entry) > self.age(self.table[set_index][best]):
                best = way
        return best

    def _partial(self, entry, reason):
        return OutputRecord(
            packet_id=entry.tag,
            reason=reason,
            ingress_present=entry.ingress_present,
            tm_present=entry.tm_present,
            copies_expected=entry.copies_expected if entry.tm_present else 0,
            copies_seen=entry.copies_seen,
            ingress_fields=entry.ingress_fields if entry.ingress_present else 0,
            tm_fields=entry.tm_fields if entry.tm_present else 0,
            slice_index=self.index,
        )

    def _emit(self, record):
        if record is not None:
            name = _REASON_COUNTER[record.reason]
            self.counters[name] = (self.counters[name] + 1) & MASK32
            self.made.append(record)
        return record

    def _allocate(self, packet_id, set_index):
        ways = self.table[set_index]
        evicted = None
        free = [way for way, entry in enumerate(ways) if entry is None]
        if free:
            way = free[0]
        else:
            way = self._oldest(set_index, range(self.join_ways))
            evicted = self._partial(ways[way], Reason.EVICTED)
        ways[way] = Entry(tag=packet_id, stamp=self.stamp)
        return ways[way], evicted

    # operations

    def ingress(self, packet_id, set_index, fields):
        way, entry = self.lookup(packet_id, set_index)
        evicted = None
        if entry is None:
            entry, evicted = self._allocate(packet_id, set_index)
        elif entry.ingress_present:
            self.counters["duplicate"] = (self.counters["duplicate"] + 1) & MASK32
            return None
        entry.ingress_present = True
        entry.ingress_fields = fields
        return self._emit(evicted)

    def tm(self, packet_id, set_index, fields, copies):
        way, entry = self.lookup(packet_id, set_index)
        evicted = None
        if entry is None:
            entry, evicted = self._allocate(packet_id, set_index)
        elif entry.tm_present:
            self.counters["duplicate"] = (self.counters["duplicate"] + 1) & MASK32
            return None
        entry.tm_present = True
        entry.tm_fields = fields
        entry.copies_expected = copies
        return self._emit(evicted)

    def egress(self, packet_id, set_index, fields):
        way, entry = self.lookup(packet_id, set_index)
        if entry is None:
            return self._emit(OutputRecord(
                packet_id=packet_id, reason=Reason.ORPHAN, egress_present=True,
                egress_fields=fields, slice_index=self.index))
        if not entry.tm_present:
            return self._emit(OutputRecord(
                packet_id=packet_id, reason=Reason.NO_TM,
                ingress_present=entry.ingress_present, egress_present=True,
                ingress_fields=entry.ingress_fields if entry.ingress_present else 0,
                egress_fields=fields, slice_index=self.index))
        entry.copies_seen += 1
        record = OutputRecord(
            packet_id=packet_id, reason=Reason.STITCHED,
            ingress_present=entry.ingress_present, tm_present=True, egress_present=True,
            copies_expected=entry.copies_expected, copies_seen=entry.copies_seen,
            ingress_fields=entry.ingress_fields if entry.ingress_present else 0,
            tm_fields=entry.tm_fields, egress_fields=fields, slice_index=self.index)
        if entry.copies_seen >= entry.copies_expected:
            self.table[set_index][way] = None
        return self._emit(record)

    def sweep(self, set_index):
        ways = self.table[set_index]
        expired = [way for way, entry in enumerate(ways) if entry is not None and self.expired(entry)]
        if not expired:
            return None
        way = self._oldest(set_index, expired)
        record = self._partial(ways[way], Reason.TIMEOUT)
        ways[way] = None
        return self._emit(record)

    # timeout window

    def expiry(self, cycle_now):
        """Deadline and latest leaving cycle of every valid entry, at the present timeout and prescaler."""
        period = self.prescaler + 1
        last_tick = cycle_now - min(self.phase, period - 1)
        result = []
        for set_index, ways in enumerate(self.table):
            valid = [way for way, entry in enumerate(ways) if entry is not None]
            for way in valid:
                entry = ways[way]
                ticks = self.timeout + 1 - self.age(entry)
                deadline = last_tick + ticks * period

                # An entry that a timeout or prescaler write made expired counts from that write.
                if ticks <= 0:
                    deadline = max(deadline, self.config_cycle)

                # Ways with an older stamp, or an equal stamp and a lower number, leave first.
                ahead = sum(
                    1 for other in valid
                    if other != way and (
                        self.age(ways[other]) > self.age(entry)
                        or (self.age(ways[other]) == self.age(entry) and other < way)))
                latest = deadline + (1 + ahead) * PASS_CYCLES
                result.append(Expiry(self.index, set_index, way, entry.tag, deadline, latest))
        return result

    # registers

    def read(self, address):
        if address == 0:
            return self.timeout
        if address == 1:
            return self.prescaler
        if 2 <= address <= 7:
            return self.counters[SLICE_COUNTERS[address - 2]]
        return 0

    def write(self, address, data, cycle=0):
        if address == 0:
            self.timeout = min(data & MASK32, TIMEOUT_CAP)
            self.config_cycle = cycle
        elif address == 1:
            self.prescaler = data & 0xFFFF
            self.config_cycle = cycle

    def ring_reset(self, cycle=0):
        self.timeout = TIMEOUT_RESET
        self.prescaler = PRESCALER_RESET
        self.config_cycle = cycle


# register ring

@dataclass(frozen=True)
class Frame:
    valid: bool = True
    write: bool = False
    node: int = 0
    addr: int = 0
    data: int = 0
    done: bool = False


# block

class StitchModel:
    """The block as seen at its ports, with explicit time and sweep steps."""

    def __init__(self, join_ways=JOIN_WAYS):
        self.join_ways = join_ways
        self.slices = [Slice(index, join_ways) for index in range(SLICES)]
        self.cycle = 0
        self.scratch = 0
        self.malformed = dict.fromkeys(Stream, 0)
        self.sent = 0

    def advance(self, cycles=1):
        self.cycle += cycles
        for part in self.slices:
            part.advance(cycles)

    def apply(self, stream, word):
        stream = Stream(stream)
        if header_faults(stream, word):
            self.malformed[stream] = (self.malformed[stream] + 1) & MASK32
            return None
        record = decode_input(word)
        slice_index, set_index = hash_target(record.packet_id)
        part = self.slices[slice_index]
        if stream == Stream.INGRESS:
            return part.ingress(record.packet_id, set_index, record.fields)
        if stream == Stream.TM:
            return part.tm(record.packet_id, set_index, record.fields, record.copies)
        return part.egress(record.packet_id, set_index, record.fields)

    def accept(self, ingress=None, tm=None, egress=None):
        """Apply the records accepted in one cycle, in the order ingress, TM, egress."""
        made = []
        for stream, word in ((Stream.INGRESS, ingress), (Stream.TM, tm), (Stream.EGRESS, egress)):
            if word is not None:
                record = self.apply(stream, word)
                if record is not None:
                    made.append(record)
        return made

    def sweep(self, slice_index, set_index):
        return self.slices[slice_index].sweep(set_index)

    def expiry(self):
        return [item for part in self.slices for item in part.expiry(self.cycle)]

    def expiry_states(self, cycle):
        """Map (slice, set, way, packet ID) of every valid entry to 'held', 'window' or 'gone' at cycle."""
        return {(item.slice_index, item.set_index, item.way, item.packet_id): item.state(cycle)
                for item in self.expiry()}

    def note_sent(self, count=1):
        self.sent = (self.sent + count) & MASK32

    def core_reset(self):
        for part in self.slices:
            part.core_reset()
        self.malformed = dict.fromkeys(Stream, 0)
        self.sent = 0

    def ring_reset(self):
        self.scratch = 0
        for part in self.slices:
            part.ring_reset(self.cycle)

    # hub registers

    def hub_read(self, address):
        values = {
            0: BLOCK_ID,
            1: self.malformed[Stream.INGRESS],
            2: self.malformed[Stream.TM],
            3: self.malformed[Stream.EGRESS],
            4: self.sent,
            5: self.scratch,
        }
        return values.get(address, 0)

    def hub_write(self, address, data):
        if address == 5:
            self.scratch = data & MASK32

    # ring

    def node_step(self, position, frame):
        """One ring node: position 0 is the hub, 1 to 8 are slices 0 to 7."""
        if not frame.valid or frame.done:
            return frame
        if frame.node:
            return replace(frame, node=frame.node - 1)
        if frame.write:
            if position == 0:
                self.hub_write(frame.addr, frame.data)
            else:
                self.slices[position - 1].write(frame.addr, frame.data, self.cycle)
            return replace(frame, done=True)
        if position == 0:
            value = self.hub_read(frame.addr)
        else:
            value = self.slices[position - 1].read(frame.addr)
        return replace(frame, data=value, done=True)

    def ring(self, frame):
        """Pass a frame from ring_in through every node to ring_out."""
        frame = replace(frame, node=frame.node & 0xF, addr=frame.addr & 0xF, data=frame.data & MASK32)
        for position in range(RING_NODES):
            frame = self.node_step(position, frame)
        return frame

    def ring_read(self, node, addr):
        return self.ring(Frame(write=False, node=node, addr=addr))

    def ring_write(self, node, addr, data):
        return self.ring(Frame(write=True, node=node, addr=addr, data=data))
