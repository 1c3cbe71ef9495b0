"""Tests of the reference model and the queue model against the specification's rules and examples."""

import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pts_model as pm  # noqa: E402
import queue_model as qm  # noqa: E402
from pts_model import Frame, OutputRecord, Reason, StitchModel, Stream, make_input  # noqa: E402


def ids_in_one_set(count, start=0x1000):
    """The first packet IDs from start that share one slice and set."""
    buckets = {}
    packet_id = start
    while True:
        bucket = buckets.setdefault(pm.hash_target(packet_id), [])
        bucket.append(packet_id)
        if len(bucket) == count:
            return bucket
        packet_id += 1


def ingress(packet_id, fields=0):
    return make_input(Stream.INGRESS, packet_id, fields)


def tm(packet_id, fields=0, copies=1):
    return make_input(Stream.TM, packet_id, fields, copies=copies)


def egress(packet_id, fields=0):
    return make_input(Stream.EGRESS, packet_id, fields)


def entry_of(model, packet_id):
    slice_index, set_index = pm.hash_target(packet_id)
    return model.slices[slice_index].lookup(packet_id, set_index)


def counters_of(model, packet_id):
    return model.slices[pm.hash_target(packet_id)[0]].counters


# hash

@pytest.mark.parametrize("packet_id, crc, slice_index, set_index", [
    (0x00000000, 0x48674BC7, 7, 120),
    (0x00000001, 0x9522E17F, 7, 47),
    (0x12345678, 0xB2131DF3, 3, 190),
    (0xDEADBEEF, 0x41FE56D3, 3, 218),
])
def test_hash_examples(packet_id, crc, slice_index, set_index):
    assert pm.crc32c(packet_id) == crc
    assert pm.hash_target(packet_id) == (slice_index, set_index)


def test_crc_check_value():
    # CRC-32C of the ASCII string "123456789" is the algorithm's published check value.
    crc = 0xFFFFFFFF
    for byte in b"123456789":
        crc = (crc >> 8) ^ pm._CRC_TABLE[(crc ^ byte) & 0xFF]
    assert crc ^ 0xFFFFFFFF == 0xE3069283


def test_package_constants_match():
    text = (ROOT / "rtl" / "pts_pkg.sv").read_text()
    found = {}
    for name, value in re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        value = value.strip().replace("_", "")
        literal = re.fullmatch(r"(?:\d+)?'([dh])([0-9a-fA-F]+)", value)
        if literal:
            found[name] = int(literal.group(2), 10 if literal.group(1) == "d" else 16)
        elif value.isdigit():
            found[name] = int(value)
    expected = {
        "JOIN_WAYS": pm.JOIN_WAYS, "SLICES": pm.SLICES, "SETS": pm.SETS,
        "STAMP_BITS": pm.STAMP_BITS, "TIMEOUT_CAP": pm.TIMEOUT_CAP,
        "TIMEOUT_RESET": pm.TIMEOUT_RESET, "PRESCALER_RESET": pm.PRESCALER_RESET,
        "SWEEP_FORCE_CYCLES": pm.SWEEP_FORCE_CYCLES, "BLOCK_ID": pm.BLOCK_ID,
        "TYPE_INGRESS": Stream.INGRESS, "TYPE_TM": Stream.TM, "TYPE_EGRESS": Stream.EGRESS,
        "REASON_STITCHED": Reason.STITCHED, "REASON_ORPHAN": Reason.ORPHAN,
        "REASON_EVICTED": Reason.EVICTED, "REASON_TIMEOUT": Reason.TIMEOUT,
        "REASON_NO_TM": Reason.NO_TM,
    }
    for name, value in expected.items():
        assert found[name] == value, name


# header checks

def test_good_records_pass():
    for stream, word in ((Stream.INGRESS, ingress(5, 7)), (Stream.TM, tm(5, 7, 63)),
                         (Stream.EGRESS, egress(5, 7))):
        assert pm.header_faults(stream, word) == []


MALFORMED = [
    ("type", Stream.INGRESS, make_input(Stream.INGRESS, 9, 1, type_code=2)),
    ("type", Stream.TM, make_input(Stream.TM, 9, 1, copies=1, type_code=0)),
    ("type", Stream.EGRESS, make_input(Stream.EGRESS, 9, 1, type_code=15)),
    ("copies", Stream.INGRESS, make_input(Stream.INGRESS, 9, 1, copies=1)),
    ("copies", Stream.TM, make_input(Stream.TM, 9, 1, copies=0)),
    ("copies", Stream.EGRESS, make_input(Stream.EGRESS, 9, 1, copies=63)),
    ("reserved", Stream.INGRESS, make_input(Stream.INGRESS, 9, 1, reserved=1)),
    ("reserved", Stream.TM, make_input(Stream.TM, 9, 1, copies=2, reserved=1 << 20)),
    ("reserved", Stream.EGRESS, make_input(Stream.EGRESS, 9, 1, reserved=0x400)),
    ("parity", Stream.INGRESS, ingress(9, 1) ^ 1),
    ("parity", Stream.TM, tm(9, 1) ^ (1 << 127)),
    ("parity", Stream.EGRESS, egress(9, 1) ^ (1 << 40)),
]


@pytest.mark.parametrize("fault, stream, word", MALFORMED)
def test_malformed_is_counted_on_its_stream_and_dropped(fault, stream, word):
    assert pm.header_faults(stream, word) == [fault]
    model = StitchModel()
    assert model.apply(stream, word) is None
    for other in Stream:
        assert model.malformed[other] == (1 if other == stream else 0)
        assert model.ring_read(0, int(other)).data == model.malformed[other]
    assert all(part.made == [] for part in model.slices)
    assert all(entry is None for part in model.slices for ways in part.table for entry in ways)
    assert all(value == 0 for part in model.slices for value in part.counters.values())


def test_record_with_several_faults_counts_once():
    word = make_input(Stream.EGRESS, 3, 0, copies=5, type_code=1, reserved=3) ^ 1
    assert pm.header_faults(Stream.EGRESS, word) == ["type", "copies", "reserved", "parity"]
    model = StitchModel()
    model.apply(Stream.EGRESS, word)
    assert model.malformed[Stream.EGRESS] == 1


def test_every_reserved_bit_is_checked():
    for bit in range(1, 22):
        word = ingress(1) ^ (1 << bit) ^ 1
        assert pm.header_faults(Stream.INGRESS, word) == ["reserved"], bit


# operations table

def test_ingress_hit_without_ingress_stores_it():
    model = StitchModel()
    model.apply(Stream.TM, tm(10, 0xAA, 2))
    assert model.apply(Stream.INGRESS, ingress(10, 0xBB)) is None
    way, entry = entry_of(model, 10)
    assert entry.ingress_present and entry.ingress_fields == 0xBB
    assert entry.tm_present and entry.tm_fields == 0xAA and entry.copies_expected == 2


def test_ingress_duplicate_is_dropped_and_counted():
    model = StitchModel()
    model.apply(Stream.INGRESS, ingress(10, 0x11))
    before = entry_of(model, 10)[1].word()
    assert model.apply(Stream.INGRESS, ingress(10, 0x22)) is None
    assert entry_of(model, 10)[1].word() == before
    assert counters_of(model, 10)["duplicate"] == 1


def test_tm_hit_without_tm_stores_it():
    model = StitchModel()
    model.apply(Stream.INGRESS, ingress(10, 0x11))
    assert model.apply(Stream.TM, tm(10, 0x33, 5)) is None
    entry = entry_of(model, 10)[1]
    assert entry.tm_present and entry.tm_fields == 0x33 and entry.copies_expected == 5
    assert entry.ingress_fields == 0x11


def test_tm_duplicate_is_dropped_and_counted():
    model = StitchModel()
    model.apply(Stream.TM, tm(10, 0x33, 5))
    assert model.apply(Stream.TM, tm(10, 0x44, 9)) is None
    entry = entry_of(model, 10)[1]
    assert entry.tm_fields == 0x33 and entry.copies_expected == 5
    assert counters_of(model, 10)["duplicate"] == 1


@pytest.mark.parametrize("first", [Stream.INGRESS, Stream.TM])
def test_miss_allocates_lowest_free_way_with_current_stamp(first):
    first_id, second_id, third_id = ids_in_one_set(3)
    model = StitchModel()
    model.advance(5 * 1024)
    model.apply(Stream.INGRESS, ingress(first_id))
    model.apply(Stream.INGRESS, ingress(second_id))
    assert entry_of(model, first_id)[0] == 0 and entry_of(model, second_id)[0] == 1

    # free way 0 by a stitched copy, then the next miss takes it
    model.apply(Stream.TM, tm(first_id, 0, 1))
    model.apply(Stream.EGRESS, egress(first_id))
    assert entry_of(model, first_id) == (None, None)
    model.advance(3 * 1024)
    word = ingress(third_id, 0x5) if first == Stream.INGRESS else tm(third_id, 0x5, 1)
    assert model.apply(first, word) is None
    way, entry = entry_of(model, third_id)
    assert way == 0 and entry.stamp == 8
    assert (entry.ingress_present, entry.tm_present) == (first == Stream.INGRESS, first == Stream.TM)


@pytest.mark.parametrize("stream", [Stream.INGRESS, Stream.TM])
def test_miss_in_full_set_evicts_oldest(stream):
    old_id, young_id, new_id = ids_in_one_set(3)
    model = StitchModel()
    model.apply(Stream.INGRESS, ingress(young_id, 0x1))
    model.advance(1024)
    model.apply(Stream.TM, tm(old_id, 0x2, 3))
    model.apply(Stream.EGRESS, egress(old_id))
    model.apply(Stream.INGRESS, ingress(young_id))

    # way 0 holds young_id with stamp 0, way 1 old_id with stamp 1: way 0 is the older
    model.advance(1024)
    word = ingress(new_id, 0x9) if stream == Stream.INGRESS else tm(new_id, 0x9, 4)
    record = model.apply(stream, word)
    assert record == OutputRecord(young_id, Reason.EVICTED, ingress_present=True, ingress_fields=0x1)
    assert entry_of(model, new_id)[0] == 0
    assert entry_of(model, new_id)[1].stamp == 2

    # next eviction takes old_id, a partial with one copy seen
    record = model.apply(Stream.INGRESS, ingress(young_id, 0x7))
    assert record == OutputRecord(old_id, Reason.EVICTED, tm_present=True, copies_expected=3,
                                  copies_seen=1, tm_fields=0x2)
    assert counters_of(model, old_id)["evicted"] == 2


def test_egress_with_tm_stitches_and_frees_at_count():
    model = StitchModel()
    model.accept(ingress=ingress(77, 0x1), tm=tm(77, 0x2, 2))
    first = model.apply(Stream.EGRESS, egress(77, 0x3))
    assert first == OutputRecord(77, Reason.STITCHED, True, True, True, 2, 1, 0x1, 0x2, 0x3)
    assert entry_of(model, 77)[1].copies_seen == 1
    second = model.apply(Stream.EGRESS, egress(77, 0x4))
    assert second.copies_seen == 2 and second.egress_fields == 0x4
    assert entry_of(model, 77) == (None, None)
    assert counters_of(model, 77)["stitched"] == 2


def test_egress_without_tm_reports_and_keeps_entry():
    model = StitchModel()
    model.apply(Stream.INGRESS, ingress(77, 0x1))
    before = entry_of(model, 77)[1].word()
    record = model.apply(Stream.EGRESS, egress(77, 0x3))
    assert record == OutputRecord(77, Reason.NO_TM, ingress_present=True, egress_present=True,
                                  ingress_fields=0x1, egress_fields=0x3)
    assert entry_of(model, 77)[1].word() == before
    assert counters_of(model, 77)["no_tm"] == 1


def test_egress_miss_is_orphan():
    model = StitchModel()
    record = model.apply(Stream.EGRESS, egress(77, 0x3))
    assert record == OutputRecord(77, Reason.ORPHAN, egress_present=True, egress_fields=0x3)
    assert counters_of(model, 77)["orphan"] == 1
    assert entry_of(model, 77) == (None, None)


def test_egress_miss_after_last_copy_is_orphan():
    model = StitchModel()
    model.apply(Stream.TM, tm(77, 0x2, 1))
    assert model.apply(Stream.EGRESS, egress(77)).reason == Reason.STITCHED
    assert model.apply(Stream.EGRESS, egress(77)).reason == Reason.ORPHAN


def test_same_cycle_order_is_ingress_tm_egress():
    model = StitchModel()
    made = model.accept(ingress=ingress(5, 0x1), tm=tm(5, 0x2, 1), egress=egress(5, 0x3))
    assert made == [OutputRecord(5, Reason.STITCHED, True, True, True, 1, 1, 0x1, 0x2, 0x3)]
    assert entry_of(model, 5) == (None, None)


def test_multicast_63_copies():
    model = StitchModel()
    model.apply(Stream.TM, tm(123, 0xC0FFEE, 63))
    for copy in range(1, 64):
        record = model.apply(Stream.EGRESS, egress(123, copy))
        assert record.reason == Reason.STITCHED
        assert record.copies_seen == copy and record.copies_expected == 63
        assert (entry_of(model, 123) == (None, None)) == (copy == 63)
    assert model.apply(Stream.EGRESS, egress(123)).reason == Reason.ORPHAN
    assert counters_of(model, 123)["stitched"] == 63


# sweep

def test_sweep_evicts_only_expired():
    model = StitchModel()
    packet_id = 42
    slice_index, set_index = pm.hash_target(packet_id)
    model.ring_write(1 + slice_index, 1, 0)
    model.ring_write(1 + slice_index, 0, 10)
    model.apply(Stream.INGRESS, ingress(packet_id, 0x6))
    model.advance(10)
    assert model.sweep(slice_index, set_index) is None
    model.advance(1)
    record = model.sweep(slice_index, set_index)
    assert record == OutputRecord(packet_id, Reason.TIMEOUT, ingress_present=True, ingress_fields=0x6)
    assert entry_of(model, packet_id) == (None, None)
    assert model.slices[slice_index].counters["timed_out"] == 1
    assert model.sweep(slice_index, set_index) is None


def test_sweep_takes_oldest_expired_then_lowest_way():
    first_id, second_id, third_id = ids_in_one_set(3)
    slice_index, set_index = pm.hash_target(first_id)
    model = StitchModel(join_ways=3)
    model.ring_write(1 + slice_index, 1, 0)
    model.ring_write(1 + slice_index, 0, 100)
    model.apply(Stream.INGRESS, ingress(first_id))
    model.advance(5)
    model.apply(Stream.INGRESS, ingress(second_id))
    model.apply(Stream.TM, tm(third_id, 0, 7))
    model.advance(200)
    assert model.sweep(slice_index, set_index).packet_id == first_id
    record = model.sweep(slice_index, set_index)
    assert record.packet_id == second_id
    record = model.sweep(slice_index, set_index)
    assert record == OutputRecord(third_id, Reason.TIMEOUT, tm_present=True, copies_expected=7)
    assert model.sweep(slice_index, set_index) is None


def test_equal_stamps_evict_lowest_way():
    first_id, second_id, third_id = ids_in_one_set(3)
    model = StitchModel()
    model.apply(Stream.INGRESS, ingress(first_id))
    model.apply(Stream.INGRESS, ingress(second_id))
    assert entry_of(model, first_id)[1].stamp == entry_of(model, second_id)[1].stamp
    assert model.apply(Stream.INGRESS, ingress(third_id)).packet_id == first_id
    assert entry_of(model, third_id)[0] == 0


def test_full_set_eviction_across_stamp_wrap():
    old_id, young_id, new_id = ids_in_one_set(3)
    slice_index = pm.hash_target(old_id)[0]
    model = StitchModel()
    model.ring_write(1 + slice_index, 1, 0)
    model.advance(pm.STAMP_RANGE - 3)
    model.apply(Stream.INGRESS, ingress(old_id))
    model.advance(5)
    model.apply(Stream.INGRESS, ingress(young_id))

    # the older entry has the numerically larger stamp
    assert entry_of(model, old_id)[1].stamp == pm.STAMP_RANGE - 3
    assert entry_of(model, young_id)[1].stamp == 2
    model.advance(7)
    assert model.apply(Stream.INGRESS, ingress(new_id)).packet_id == old_id


def test_ages_are_modular_at_the_timeout_cap():
    packet_id = 42
    slice_index, set_index = pm.hash_target(packet_id)
    model = StitchModel()
    part = model.slices[slice_index]
    model.ring_write(1 + slice_index, 1, 0)
    model.advance(pm.STAMP_RANGE - 10)
    model.apply(Stream.INGRESS, ingress(packet_id))
    model.advance(pm.TIMEOUT_CAP)
    assert part.stamp < pm.STAMP_RANGE - 10
    assert part.age(entry_of(model, packet_id)[1]) == pm.TIMEOUT_CAP
    assert model.sweep(slice_index, set_index) is None
    model.advance(1)
    assert model.sweep(slice_index, set_index).reason == Reason.TIMEOUT


def test_prescaler_ticks():
    model = StitchModel()
    part = model.slices[0]
    model.advance(1023)
    assert part.stamp == 0
    model.advance(1)
    assert part.stamp == 1
    model.ring_write(1, 1, 3)
    model.advance(4)
    assert part.stamp == 2
    model.advance(4 * 10)
    assert part.stamp == 12

    # a smaller prescaler takes effect at the next cycle
    model.ring_write(1, 1, 99)
    model.advance(50)
    model.ring_write(1, 1, 9)
    model.advance(1)
    assert part.stamp == 13


def test_expiry_window():
    first_id, second_id, third_id = ids_in_one_set(3)
    slice_index, set_index = pm.hash_target(first_id)
    model = StitchModel()
    model.ring_write(1 + slice_index, 1, 3)
    model.ring_write(1 + slice_index, 0, 100)
    model.advance(2)
    model.apply(Stream.INGRESS, ingress(first_id))
    model.advance(8)
    model.apply(Stream.INGRESS, ingress(second_id))

    # stamps 0 and 2, four cycles a tick: expired at ticks 101 and 103
    items = {item.packet_id: item for item in model.expiry()}
    assert items[first_id].deadline == 404 and items[first_id].latest == 404 + pm.PASS_CYCLES
    assert items[second_id].deadline == 412 and items[second_id].latest == 412 + 2 * pm.PASS_CYCLES
    states = model.expiry_states(405)
    assert states[(slice_index, set_index, 0, first_id)] == "window"
    assert states[(slice_index, set_index, 1, second_id)] == "held"
    assert model.expiry_states(404 + pm.PASS_CYCLES)[(slice_index, set_index, 0, first_id)] == "gone"

    # after the deadline the window holds, and the sweep agrees
    model.advance(500)
    assert model.expiry()[0].deadline == 404
    assert model.sweep(slice_index, set_index).packet_id == first_id

    # a lower timeout counts the window from the write
    model.ring_write(1 + slice_index, 0, 5)
    item = model.expiry()[0]
    assert item.packet_id == second_id and item.deadline == model.cycle
    model.apply(Stream.INGRESS, ingress(third_id))
    assert {item.packet_id for item in model.expiry()} == {second_id, third_id}


# record layouts

def test_status_word_bits():
    record = OutputRecord(0xA5A5A5A5, Reason.NO_TM, True, False, True, 0, 0, 1, 0, 2)
    assert record.status == 0b100_101
    record = OutputRecord(1, Reason.STITCHED, False, True, True, 63, 63)
    assert record.status == (63 << 12) | (63 << 6) | 0b110
    record = OutputRecord(1, Reason.TIMEOUT, True, True, False, 5, 2)
    assert record.status == (2 << 12) | (5 << 6) | (3 << 3) | 0b011
    assert OutputRecord(1, Reason.EVICTED).status == 2 << 3
    assert OutputRecord(1, Reason.ORPHAN, egress_present=True).status == (1 << 3) | 0b100


def test_stitched_word_layout_round_trip():
    record = OutputRecord(0xDEADBEEF, Reason.STITCHED, True, True, True, 3, 2,
                          0x1111111111111111, 0x2222222222222222, 0x3333333333333333)
    word = record.word
    assert word >> 224 == 0xDEADBEEF
    assert (word >> 192) & pm.MASK32 == (2 << 12) | (3 << 6) | 0b111
    assert (word >> 128) & pm.MASK64 == 0x1111111111111111
    assert (word >> 64) & pm.MASK64 == 0x2222222222222222
    assert word & pm.MASK64 == 0x3333333333333333
    assert OutputRecord.from_word(word) == record
    with pytest.raises(ValueError):
        OutputRecord.from_word(word | (1 << (192 + 18)))


def test_entry_word_layout():
    entry = pm.Entry(tag=0x12345678, stamp=0x1ABCD, ingress_present=True, tm_present=True,
                     copies_expected=63, copies_seen=5, ingress_fields=0xFEDCBA9876543210)
    word = entry.word()
    assert word >> 96 == 0x12345678
    assert (word >> 93) & 0x7 == 0b111
    assert (word >> 87) & 0x3F == 63 and (word >> 81) & 0x3F == 5
    assert (word >> 64) & 0x1FFFF == 0x1ABCD
    assert word & pm.MASK64 == 0xFEDCBA9876543210


# register ring

def test_ring_reads_every_node():
    model = StitchModel()
    frame = model.ring_read(0, 0)
    assert frame == Frame(write=False, node=0, addr=0, data=pm.BLOCK_ID, done=True)
    for node in range(1, 9):
        assert model.ring_read(node, 0).data == pm.TIMEOUT_RESET
        assert model.ring_read(node, 1).data == pm.PRESCALER_RESET


def test_ring_hops_reach_one_slice():
    model = StitchModel()
    frame = model.ring_write(6, 1, 0x1234)
    assert frame.done and frame.node == 0 and frame.data == 0x1234
    assert [part.prescaler for part in model.slices] == [1023] * 5 + [0x1234] + [1023] * 2


def test_ring_frame_without_target():
    model = StitchModel()
    for node in range(9, 16):
        frame = model.ring_write(node, 1, 5)
        assert not frame.done and frame.node == node - 9
    assert all(part.prescaler == 1023 for part in model.slices)


def test_ring_passes_invalid_and_done_frames():
    model = StitchModel()
    idle = Frame(valid=False, write=True, node=0, addr=5, data=7)
    assert model.ring(idle) == idle
    finished = Frame(write=True, node=0, addr=5, data=7, done=True)
    assert model.ring(finished) == finished
    assert model.scratch == 0


def test_ring_unused_and_read_only_addresses():
    model = StitchModel()
    for addr in range(6, 16):
        assert model.ring_read(0, addr).data == 0
    for addr in range(8, 16):
        assert model.ring_read(3, addr).data == 0
    model.apply(Stream.EGRESS, egress(0x12345678))
    for addr in (0, 1, 4, 9):
        frame = model.ring_write(0, addr, 0xFFFF)
        assert frame.done and frame.data == 0xFFFF
    assert model.ring_read(0, 0).data == pm.BLOCK_ID
    assert model.ring_read(0, 1).data == 0
    slice_node = 1 + pm.hash_target(0x12345678)[0]
    model.ring_write(slice_node, 3, 0)
    assert model.ring_read(slice_node, 3).data == 1


def test_ring_scratch_and_caps():
    model = StitchModel()
    model.ring_write(0, 5, 0xCAFEF00D)
    assert model.ring_read(0, 5).data == 0xCAFEF00D
    model.ring_write(2, 0, 65537)
    assert model.ring_read(2, 0).data == 65536
    model.ring_write(2, 0, 0xFFFFFFFF)
    assert model.ring_read(2, 0).data == 65536
    model.ring_write(2, 0, 65535)
    assert model.ring_read(2, 0).data == 65535
    model.ring_write(2, 1, 0xABCD1234)
    assert model.ring_read(2, 1).data == 0x1234


def test_ring_counters():
    model = StitchModel()
    model.apply(Stream.TM, make_input(Stream.TM, 1, 0, copies=0))
    model.apply(Stream.TM, tm(50, 0, 1))
    model.apply(Stream.TM, tm(50, 0, 1))
    model.apply(Stream.EGRESS, egress(50))
    model.note_sent(3)
    node = 1 + pm.hash_target(50)[0]
    assert model.ring_read(0, 2).data == 1
    assert model.ring_read(0, 4).data == 3
    assert [model.ring_read(node, addr).data for addr in range(2, 8)] == [1, 0, 0, 0, 1, 0]


def test_counters_wrap():
    model = StitchModel()
    model.malformed[Stream.TM] = pm.MASK32
    model.apply(Stream.TM, make_input(Stream.TM, 1, 0, copies=0))
    assert model.ring_read(0, 2).data == 0


# resets

def test_core_reset_keeps_configuration():
    model = StitchModel()
    model.ring_write(0, 5, 9)
    model.ring_write(1, 0, 300)
    model.apply(Stream.INGRESS, ingress(1) ^ 1)
    model.apply(Stream.INGRESS, ingress(1))
    model.apply(Stream.EGRESS, egress(99))
    model.advance(5000)
    model.core_reset()
    assert model.ring_read(0, 1).data == 0
    assert model.ring_read(0, 5).data == 9
    assert model.ring_read(1, 0).data == 300
    assert entry_of(model, 1) == (None, None)
    assert all(part.stamp == 0 and not any(part.counters.values()) for part in model.slices)


def test_ring_reset_keeps_traffic_and_counters():
    model = StitchModel()
    model.ring_write(0, 5, 9)
    model.ring_write(4, 0, 300)
    model.ring_write(4, 1, 2)
    model.apply(Stream.INGRESS, ingress(1))
    model.apply(Stream.EGRESS, egress(99))
    model.ring_reset()
    assert model.ring_read(0, 5).data == 0
    assert model.ring_read(4, 0).data == pm.TIMEOUT_RESET
    assert model.ring_read(4, 1).data == pm.PRESCALER_RESET
    assert entry_of(model, 1)[1] is not None
    assert sum(part.counters["orphan"] for part in model.slices) == 1


# queue model: port stages, intake and latency

def test_port_stages_follow_the_worked_stall():
    stages = qm.PortStages()
    stages.step(True, "before")
    seen = []
    for intake_ready in (True, False, False, True, True):
        seen.append((len(stages.groups), stages.ready))
        stages.step(intake_ready, "group")
    assert seen == [(1, True), (1, True), (2, False), (2, False), (1, True)]


def test_port_stages_count_a_group_in_every_ready_cycle():
    stages = qm.PortStages()
    handed = [stages.step(True, cycle) for cycle in range(6)]
    assert handed == [None, 0, 1, 2, 3, 4]
    assert len(stages.groups) == 1 and stages.ready


def test_intake_ready_falls_after_each_ready_cycle_while_its_head_is_held():
    intake = qm.Intake()
    readies = []
    for incoming in ("a", "b", "c", "d"):
        readies.append(intake.ready)
        intake.step(False, incoming)
    assert readies == [True, True, False, False]
    assert list(intake.groups) == ["a", "b"]
    assert intake.step(True, "e") == "a"
    assert list(intake.groups) == ["b"] and intake.ready


def test_intake_ready_falls_without_a_group_and_rises_with_an_empty_spare():
    intake = qm.Intake()
    intake.step(False, "head")
    readies = []
    for _ in range(4):
        readies.append(intake.ready)
        intake.step(False, None)
    assert readies == [True, False, True, False]
    assert list(intake.groups) == ["head"]


def test_queue_model_least_latency_is_the_specified_12_cycles():
    result = qm.simulate(qm.Config(depth=24, cycles=4000, warmup=500, independent=True))
    assert result.min_latency == 12
    assert result.input_rate > 0.99
