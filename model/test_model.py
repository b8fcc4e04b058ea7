import random
import unittest
from collections import defaultdict

import make_cases
from reedling_tma_model import (
    BYTE_LIMIT, COUNTER_INDEX, FAMILY_IPV4, FAMILY_IPV6, IDENTITY, LAST_LEVEL,
    MASK64, REGISTER_REVISION, PACKET_LIMIT, QUEUE_WORDS, REG_CONTROL, REG_DRAIN_INTERVAL,
    REG_IDENTITY, REG_STATUS, REG_TIME_PRESCALE, REG_TIMESTAMP, REG_WRITE_HIGH,
    SPACE_REGISTER, SPACE_TABLE, SPACE_TRIE, STATUS_SPILL_LOST, UNRESOLVED_ID,
    ReedlingTma, StreamHeld, crc8, decode_export, entry_fields, entry_word,
    expected_totals, export_totals, ipv4_field, leaf_word, merge_totals,
    node_word, read_packet, table_address, traffic_packet, trie_address,
    write_packet,
)


def crc8_bytes(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def flat_trie_packets():
    """Root bank 0 holds leaves only: an IPv4 address resolves to its top six
    bits and an IPv6 address to 0x100 plus them."""
    packets = [write_packet(SPACE_REGISTER, REG_WRITE_HIGH, leaf_word(0) >> 64)]
    for top in range(64):
        packets.append(write_packet(SPACE_TRIE, trie_address(0, top), top))
        packets.append(write_packet(SPACE_TRIE, trie_address(0, 64 + top), 0x100 | top))
    return packets


def flat_model(ways=4):
    model = ReedlingTma(ways)
    for packet in flat_trie_packets():
        model.accept(packet)
    return model


def address(top):
    return top << 42


PAIRS_BY_SET = defaultdict(list)
for source_top in range(64):
    for destination_top in range(64):
        PAIRS_BY_SET[crc8(source_top << 16 | destination_top)].append((source_top, destination_top))


def send(model, pair, length=100, family=FAMILY_IPV4):
    return model.descriptor(family, address(pair[0]), address(pair[1]), length)


def records_of(model, record_type):
    return [record for record in decode_export(model.exported()) if record["type"] == record_type]


def assert_conserved(test, model, packets):
    # an idle slot sends a spill still held for pairing
    model.advance(2)
    test.assertEqual(merge_totals(export_totals(model.exported()), model.table_totals()),
                     expected_totals(packets, model.ways))


class HashTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(crc8_bytes(b"123456789"), 0xF4)

    def test_key_bits_from_31_down(self):
        generator = random.Random(1)
        keys = [0, 0xFFFFFFFF] + [1 << bit for bit in range(32)]
        keys += [generator.getrandbits(32) for _ in range(500)]
        for key in keys:
            self.assertEqual(crc8(key), crc8_bytes(key.to_bytes(4, "big")))


class TrieTest(unittest.TestCase):

    def setUp(self):
        self.model = ReedlingTma()
        write = self.model.write_trie

        # ipv4 root 1: node with runs at 0, 10 and 40
        write(0, 1, node_word(1 | 1 << 10 | 1 << 40, 5))
        write(1, 5, leaf_word(0x0A00))
        write(1, 6, node_word(1 << 3 | 1 << 63, 20))
        write(1, 7, leaf_word(0x0A02))
        write(2, 20, node_word(1, 30))
        write(2, 21, leaf_word(0x0A21))
        write(3, 30, leaf_word(0x0A30))

        # ipv4 root 2: empty, type 11, leaf 0xffff at level 1
        write(0, 2, node_word(1 | 1 << 8 | 1 << 16, 100))
        write(1, 100, 0)
        write(1, 101, 3 << 126 | 0x1234)
        write(1, 102, leaf_word(UNRESOLVED_ID))

        # ipv4 root 3: bases near 255
        write(0, 3, node_word(sum(1 << (6 * run) for run in range(10)), 250))
        for index in range(250, 256):
            write(1, index, leaf_word(0x0B00 + index))
        write(0, 4, node_word(1 | 1 << 16 | 1 << 32 | 1 << 48, 252))

        # ipv4 root 5: node at level 3
        write(0, 5, node_word(1, 40))
        write(1, 40, node_word(1, 40))
        write(2, 40, node_word(1, 40))
        write(3, 40, node_word(1, 40))
        write(4, 40, leaf_word(0x0C04))

        # ipv6 root 9: one run down to level 7, leaf or node there
        write(0, 64 + 9, node_word(1, 60))
        for level in range(1, 7):
            write(level, 60, node_word(1 | 1 << 32, 60))
        write(7, 60, leaf_word(0x0D07))
        write(7, 61, node_word(1, 0))

        # root bank 1
        write(0, 128 + 1, leaf_word(0x0E01))

    def lookup(self, family, value):
        return self.model.lookup(family, value)

    def test_resolve_levels(self):
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x04000000)).aggregate, 0x0A00)
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x049FFFFF)).aggregate, 0x0A00)
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x04AFC000)), (0x0A21, False, 2, "leaf"))
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x04A0C000)), (0x0A30, False, 3, "leaf"))
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x04BF0000)).aggregate, 0x0A30)
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x04FFFFFF)).aggregate, 0x0A21)
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x06800000)).aggregate, 0x0A02)
        self.assertEqual(self.lookup(FAMILY_IPV6, 9 << 42), (0x0D07, False, 7, "leaf"))

    def test_ipv4_low_bits_ignored(self):
        value = ipv4_field(0x04A0C000)
        for low in (0x0000, 0x1234, 0xFFFF):
            self.assertEqual(self.lookup(FAMILY_IPV4, value | low).aggregate, 0x0A30)

    def test_unresolved_cases(self):
        cases = [
            (FAMILY_IPV4, ipv4_field(0x08000000), "empty", 1),
            (FAMILY_IPV4, ipv4_field(0x08800000), "empty", 1),
            (FAMILY_IPV4, ipv4_field(0x00000000), "empty", 0),
            (FAMILY_IPV4, ipv4_field(0x04A00000), "zero_count", 1),
            (FAMILY_IPV4, ipv4_field(0x0F000000), "base_overflow", 0),
            (FAMILY_IPV4, ipv4_field(0x14000000), "last_level_node", 3),
            (FAMILY_IPV6, 9 << 42 | 1 << 5, "last_level_node", 7),
        ]
        for family, value, reason, level in cases:
            self.assertEqual(self.lookup(family, value), (UNRESOLVED_ID, True, level, reason))

    def test_leaf_holding_unresolved_id(self):
        self.assertEqual(self.lookup(FAMILY_IPV4, ipv4_field(0x09000000)), (UNRESOLVED_ID, False, 1, "leaf"))

    def test_base_near_255(self):
        # base 250 with ten runs: runs 0 to 5 land on 250 to 255
        for run in range(10):
            result = self.lookup(FAMILY_IPV4, ipv4_field(0x0C000000 | (6 * run) << 20))
            if run < 6:
                self.assertEqual(result.aggregate, 0x0B00 + 250 + run)
            else:
                self.assertEqual(result.reason, "base_overflow")

        # base 252 with four runs ends exactly at 255
        for run in range(4):
            result = self.lookup(FAMILY_IPV4, ipv4_field(0x10000000 | (16 * run) << 20))
            self.assertEqual(result.aggregate, 0x0B00 + 252 + run)

    def test_unresolved_counter(self):
        model = self.model
        model.descriptor(FAMILY_IPV4, ipv4_field(0x08000000), ipv4_field(0x0F000000), 64)
        model.descriptor(FAMILY_IPV4, ipv4_field(0x04000000), ipv4_field(0x09000000), 64)
        model.descriptor(FAMILY_IPV6, 9 << 42, 9 << 42 | 1 << 5, 64)
        self.assertEqual(model.read_register(COUNTER_INDEX["unresolved_count"]), 3)
        self.assertEqual(model.read_register(COUNTER_INDEX["descriptor_count"]), 3)
        self.assertEqual(model.table_totals(), {
            0xFFFFFFFF: (1, 64), 0x0A00FFFF: (1, 64), 0x0D07FFFF: (1, 64)})

    def test_root_bank(self):
        value = ipv4_field(0x04000000)
        self.assertEqual(self.model.descriptor(FAMILY_IPV4, value, value, 1).key, 0x0A000A00)
        self.model.write_register(REG_CONTROL, 1)
        self.assertEqual(self.model.descriptor(FAMILY_IPV4, value, value, 1).key, 0x0E010E01)
        self.assertEqual(self.model.read_register(REG_CONTROL), 1)


class CaseFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.trie = make_cases.build_image()
        cls.vectors = make_cases.lookup_vectors(cls.trie)
        cls.model = ReedlingTma()
        cls.model.load_trie(cls.trie)

    def test_vector_fields(self):
        for vector in self.vectors:
            self.assertEqual(vector >> 66, 0)
            family = (vector >> 65) & 1
            result = self.model.lookup(family, vector & ((1 << 48) - 1))
            self.assertEqual((vector >> 48) & 0xFFFF, result.aggregate)
            self.assertEqual((vector >> 64) & 1, int(result.unresolved))

    def test_every_case_present(self):
        seen = set()
        for vector in self.vectors:
            family = (vector >> 65) & 1
            result = self.model.lookup(family, vector & ((1 << 48) - 1))
            seen.add((family, result.reason, result.level if result.reason == "leaf" else None))
            if result.reason == "leaf" and result.aggregate == UNRESOLVED_ID:
                seen.add((family, "unresolved_leaf", None))
        for family in (FAMILY_IPV4, FAMILY_IPV6):
            for level in range(LAST_LEVEL[family] + 1):
                self.assertIn((family, "leaf", level), seen)
            for reason in ("empty", "last_level_node", "zero_count", "base_overflow", "unresolved_leaf"):
                self.assertIn((family, reason, None), seen)
        self.assertLess(len(self.vectors), 1000)

    def test_image_limits(self):
        high_bases = {(level, (word >> 64) & 0xFF) for level in range(8) for word in self.trie[level]
                      if word >> 126 == 1 and (word >> 64) & 0xFF >= 250}
        self.assertTrue({(0, 253), (1, 250), (2, 255), (6, 250)} <= high_bases)
        self.assertEqual(self.trie[7][255] >> 126, 1)
        for index in range(128, 256):
            self.assertEqual(self.trie[0][index], leaf_word(0x8000 | index))


class TableTest(unittest.TestCase):

    def test_hit_and_time(self):
        model = flat_model()
        pair = (3, 7)
        self.assertEqual(send(model, pair, 100).action, "allocate")
        model.advance(1100 * 5)
        outcome = send(model, pair, 50)
        self.assertEqual(outcome.action, "hit")
        fields = entry_fields(model.read_entry(outcome.set, outcome.way))
        self.assertEqual((fields["packet_count"], fields["byte_count"], fields["time"]), (2, 150, 5))
        self.assertEqual(fields["key"], 3 << 16 | 7)
        self.assertEqual(model.read_register(REG_TIMESTAMP), 5)

    def test_rotating_allocation(self):
        model = flat_model()
        first, second = sorted(PAIRS_BY_SET)[:2]
        ways = [send(model, pair).way for pair in PAIRS_BY_SET[first][:3]]
        self.assertEqual(ways, [0, 1, 2])
        self.assertEqual(send(model, PAIRS_BY_SET[second][0]).way, 3)
        self.assertEqual(send(model, PAIRS_BY_SET[second][1]).way, 0)
        self.assertEqual(send(model, PAIRS_BY_SET[first][3]).way, 3)
        self.assertEqual(send(model, PAIRS_BY_SET[first][4]).action, "spill")

    def test_free_way_at_or_after_pointer(self):
        model = flat_model()
        target = PAIRS_BY_SET[17]
        for pair in target[:4]:
            send(model, pair)
        model.write_entry(17, 2, 0)
        model.write_entry(17, 0, 0)
        self.assertEqual(send(model, target[4]).way, 0)
        self.assertEqual(send(model, target[5]).way, 2)

    def test_spill_record_and_packing(self):
        model = flat_model()
        pairs = PAIRS_BY_SET[40]
        for pair in pairs[:4]:
            send(model, pair, 10)
        extra = pairs[4:7]
        keys = [source << 16 | destination for source, destination in extra]

        # two spills in consecutive slots share a word
        send(model, extra[0], 300)
        self.assertEqual(model.exported(), [])
        send(model, extra[1], 301)
        words = model.exported()
        self.assertEqual(len(words), 1)
        self.assertEqual(words[0] >> 64, 2 << 61 | 40 << 48 | 300 << 32 | keys[0])
        self.assertEqual(words[0] & MASK64, 2 << 61 | 40 << 48 | 301 << 32 | keys[1])

        # a spill whose next slot brings none goes alone
        send(model, extra[2], 302)
        send(model, pairs[0], 10)
        words = model.exported()
        self.assertEqual(len(words), 2)
        self.assertEqual(words[1], (2 << 61 | 40 << 48 | 302 << 32 | keys[2]) << 64)

        # an idle slot also closes a held spill
        send(model, extra[0], 303)
        model.advance(2)
        self.assertEqual(len(model.exported()), 3)
        self.assertEqual(model.counters["spill_count"], 4)

    def test_response_ahead_of_held_spill(self):
        model = flat_model()
        pairs = PAIRS_BY_SET[41]
        for pair in pairs[:4]:
            send(model, pair, 10)
        send(model, pairs[4], 20)
        model.read_register(REG_TIME_PRESCALE, tag=7)
        records = decode_export(model.exported())
        self.assertEqual([record["type"] for record in records], ["response", "spill"])
        self.assertFalse(records[1]["shared"])

    def test_ways_parameter(self):
        for ways in (2, 3, 4):
            model = flat_model(ways)
            self.assertEqual(model.read_register(REG_IDENTITY), IDENTITY | REGISTER_REVISION << 4 | ways)
            pairs = PAIRS_BY_SET[99]
            actions = [send(model, pair).action for pair in pairs[:ways + 1]]
            self.assertEqual(actions, ["allocate"] * ways + ["spill"])
            model.read_entry(99, ways)
            model.read_entry(99, ways - 1)
            responses = records_of(model, "response")
            self.assertEqual([response["status"] for response in responses], [0, 1, 0])
            self.assertEqual(model.counters["bad_packet_count"], 1)

    def test_ordering_with_configuration(self):
        model = flat_model()
        outcome = send(model, (5, 6), 40)
        self.assertEqual(entry_fields(model.read_entry(outcome.set, outcome.way))["packet_count"], 1)
        model.write_entry(outcome.set, outcome.way, entry_word(5 << 16 | 6, 1000, 10, 0))
        send(model, (5, 6), 40)
        fields = entry_fields(model.read_entry(outcome.set, outcome.way))
        self.assertEqual((fields["packet_count"], fields["byte_count"]), (11, 1040))


class OverflowTest(unittest.TestCase):

    def preset(self, model, byte_count, packet_count, epoch=0, saturated=0):
        outcome = send(model, (9, 9), 1)
        entry = entry_word(9 << 16 | 9, byte_count, packet_count, 77, epoch, saturated)
        model.write_entry(outcome.set, outcome.way, entry)
        return outcome, entry

    def test_packet_count_overflow(self):
        model = flat_model()
        outcome, entry = self.preset(model, 5000, PACKET_LIMIT)
        model.advance(1100)
        self.assertEqual(send(model, (9, 9), 64).action, "overflow")
        overflow = [word for word in model.exported() if word >> 125 == 3]
        self.assertEqual(overflow, [3 << 125 | (entry & ((1 << 124) - 1))])
        fields = entry_fields(model.read_entry(outcome.set, outcome.way))
        self.assertEqual((fields["packet_count"], fields["byte_count"], fields["time"]), (1, 64, 1))
        self.assertEqual(model.counters["overflow_count"], 1)

    def test_byte_count_limit(self):
        model = flat_model()
        self.preset(model, BYTE_LIMIT - 64, 10)
        self.assertEqual(send(model, (9, 9), 64).action, "hit")
        self.assertEqual(send(model, (9, 9), 1).action, "overflow")
        record = records_of(model, "overflow")[0]
        self.assertEqual((record["byte_count"], record["packet_count"]), (BYTE_LIMIT, 11))

    def test_overflow_during_drain(self):
        model = flat_model()
        outcome, _ = self.preset(model, 0, PACKET_LIMIT)
        self.assertGreater(outcome.set, 0)
        model.start_drain()
        self.assertEqual(send(model, (9, 9), 8).action, "overflow")
        self.assertEqual(entry_fields(model.read_entry(outcome.set, outcome.way))["epoch"], 0)
        model.finish_drain()
        drains = records_of(model, "drain")
        self.assertEqual([(d["key"], d["packet_count"], d["byte_count"]) for d in drains],
                         [(9 << 16 | 9, 1, 8)])

    def test_saturation_with_queue_full(self):
        model = flat_model()
        outcome, _ = self.preset(model, BYTE_LIMIT - 10, PACKET_LIMIT - 1)
        model.set_host_ready(False)
        while model.room() >= 2:
            model.read_register(REG_IDENTITY)
        self.assertEqual(model.room(), 0)

        # packet count reaches its limit normally, then both saturate
        self.assertEqual(send(model, (9, 9), 5).action, "hit")
        self.assertEqual(send(model, (9, 9), 100).action, "saturate")
        fields = entry_fields(model.table[outcome.way][outcome.set])
        self.assertEqual((fields["packet_count"], fields["byte_count"], fields["saturated"]),
                         (PACKET_LIMIT, BYTE_LIMIT, 1))
        self.assertEqual(model.counters["saturate_count"], 1)
        self.assertEqual(model.counters["overflow_count"], 0)

        # with room again the saturated entry leaves as an overflow record
        model.set_host_ready(True)
        self.assertEqual(send(model, (9, 9), 7).action, "overflow")
        record = records_of(model, "overflow")[0]
        self.assertEqual((record["saturated"], record["packet_count"]), (1, PACKET_LIMIT))
        fields = entry_fields(model.read_entry(outcome.set, outcome.way))
        self.assertEqual((fields["saturated"], fields["packet_count"], fields["byte_count"]), (0, 1, 7))

    def test_saturate_one_count(self):
        model = flat_model()
        outcome, _ = self.preset(model, BYTE_LIMIT - 10, 20)
        model.set_host_ready(False)
        while model.room() >= 2:
            model.read_register(REG_IDENTITY)
        self.assertEqual(send(model, (9, 9), 100).action, "saturate")
        fields = entry_fields(model.table[outcome.way][outcome.set])
        self.assertEqual((fields["packet_count"], fields["byte_count"]), (21, BYTE_LIMIT))


class ConfigurationTest(unittest.TestCase):

    def test_overwrite_with_fewer_ones(self):
        model = flat_model()
        all_ones = (1 << 128) - 1
        fewer = 0x8000_0000_0000_0001_0000_0000_0000_0002
        model.write_trie(5, 200, all_ones)
        model.write_trie(5, 200, fewer)
        self.assertEqual(model.read_trie(5, 200), fewer)
        model.write_entry(12, 3, all_ones)
        model.write_entry(12, 3, fewer)
        self.assertEqual(model.read_entry(12, 3), fewer)
        model.write_entry(12, 3, 0)
        self.assertEqual(model.read_entry(12, 3), 0)

    def test_write_high_kept(self):
        model = ReedlingTma()
        model.write_register(REG_WRITE_HIGH, 0x1234)
        model.accept(write_packet(SPACE_TRIE, trie_address(2, 9), 5))
        model.accept(write_packet(SPACE_TRIE, trie_address(2, 10), 6))
        self.assertEqual(model.read_trie(2, 9), 0x1234 << 64 | 5)
        self.assertEqual(model.read_trie(2, 10), 0x1234 << 64 | 6)
        self.assertEqual(model.read_register(REG_WRITE_HIGH), 0x1234)

    def test_response_format(self):
        model = ReedlingTma()
        model.write_trie(7, 255, 0xABCD << 100 | 0x55)
        model.accept(read_packet(SPACE_TRIE, trie_address(7, 255), tag=0xBEEF))
        model.accept(read_packet(SPACE_REGISTER, REG_TIME_PRESCALE, tag=0x0102))
        words = model.exported()
        self.assertEqual(words, [
            4 << 125 | 1 << 112 | 0x07FF << 96 | 0xBEEF << 80, 0xABCD << 100 | 0x55,
            4 << 125 | 0 << 112 | 0x0003 << 96 | 0x0102 << 80, 1099,
        ])

    def test_registers(self):
        model = ReedlingTma()
        self.assertEqual(model.read_register(REG_TIME_PRESCALE), 1099)
        model.write_register(REG_CONTROL, 0xFFFF_FFFF_FFFF_FFFD)
        self.assertEqual(model.read_register(REG_CONTROL), 1)
        model.write_register(REG_DRAIN_INTERVAL, MASK64)
        self.assertEqual(model.read_register(REG_DRAIN_INTERVAL), (1 << 24) - 1)
        model.write_register(REG_TIME_PRESCALE, MASK64)
        self.assertEqual(model.read_register(REG_TIME_PRESCALE), 0xFFFF)

        # read-only and unlisted indices
        for index in (REG_IDENTITY, REG_TIMESTAMP, REG_STATUS, 0x07, 0x08, 0x14, 0x15, 0xFF):
            before = model.read_register(index)
            model.write_register(index, 0x5A5A)
            self.assertEqual(model.read_register(index), before)
        self.assertEqual(model.read_register(0x07), 0)
        self.assertEqual(model.read_register(0x80), 0)
        self.assertEqual(model.counters["bad_packet_count"], 0)
        self.assertTrue(all(record["status"] == 0 for record in records_of(model, "response")))

    def test_bad_addresses(self):
        model = ReedlingTma(ways=3)
        bad = [
            (SPACE_REGISTER, 0x0100),
            (SPACE_TRIE, 0x0800),
            (SPACE_TABLE, 0x0400),
            (SPACE_TABLE, table_address(4, 3)),
            (3, 0x0000),
        ]
        for space, value in bad:
            model.accept(write_packet(space, value, MASK64))
            self.assertIsNone(model.accept(read_packet(space, value, tag=value)))
        model.accept(3 << 126 | 12345)
        self.assertEqual(model.counters["bad_packet_count"], 2 * len(bad) + 1)
        responses = records_of(model, "response")
        self.assertEqual([(r["status"], r["space"], r["address"], r["tag"], r["data"]) for r in responses],
                         [(1, space, value, value, 0) for space, value in bad])
        self.assertTrue(all(word == 0 for row in model.table for word in row))
        self.assertEqual(model.read_register(REG_CONTROL), 0)


class ReadReservationTest(unittest.TestCase):

    def test_back_to_back_reads_with_host_stalled(self):
        model = flat_model()
        model.write_trie(3, 3, 0x3333)
        model.set_host_ready(False)
        tags = []
        for tag in range(QUEUE_WORDS // 2):
            model.accept(read_packet(SPACE_TRIE, trie_address(3, 3), tag))
            tags.append(tag)
        packet = read_packet(SPACE_TRIE, trie_address(3, 3), 100)
        self.assertFalse(model.can_accept(packet))
        with self.assertRaises(StreamHeld):
            model.accept(packet)

        # one word taken is not enough, two are
        model.host_take(1)
        self.assertFalse(model.can_accept(packet))
        model.host_take(1)
        model.accept(packet)
        tags.append(100)
        model.set_host_ready(True)
        responses = decode_export(model.exported())
        self.assertEqual([response["tag"] for response in responses], tags)
        self.assertTrue(all(response["data"] == 0x3333 for response in responses))

    def test_spill_takes_last_word(self):
        model = flat_model()
        pairs = PAIRS_BY_SET[77]
        for pair in pairs[:4]:
            send(model, pair)
        model.set_host_ready(False)
        for count in range(QUEUE_WORDS - 1):
            send(model, pairs[4], 1)
            model.advance(2)
        self.assertEqual(model.room(), 1)
        self.assertFalse(model.can_accept(read_packet(SPACE_REGISTER, 0)))
        self.assertEqual(send(model, pairs[5], 2).action, "spill")
        self.assertEqual(send(model, pairs[5], 3).action, "spill")
        self.assertEqual(send(model, pairs[5], 4).action, "drop")
        self.assertEqual(model.counters["spill_drop_count"], 1)
        model.set_host_ready(True)
        self.assertEqual(len(model.exported()), QUEUE_WORDS)


class SpillLostTest(unittest.TestCase):

    def full_queue(self, model, set_index):
        pairs = PAIRS_BY_SET[set_index]
        for pair in pairs[:4]:
            send(model, pair)
        model.set_host_ready(False)
        for count in range(QUEUE_WORDS):
            send(model, pairs[4], 1)
            model.advance(2)
        self.assertEqual(model.room(), 0)
        return pairs

    def lost(self, model):
        return model.read_register(REG_STATUS) >> STATUS_SPILL_LOST & 1

    def test_identity(self):
        self.assertEqual(ReedlingTma().read_register(REG_IDENTITY), 0x524D_5441_0000_0014)

    def test_set_by_one_loss(self):
        model = flat_model()
        self.assertEqual(self.lost(model), 0)
        pairs = self.full_queue(model, 77)
        self.assertEqual(send(model, pairs[5], 2).action, "drop")
        model.set_host_ready(True)
        self.assertEqual(model.counters["spill_drop_count"], 1)
        self.assertEqual(self.lost(model), 1)

    def test_spills_not_lost(self):
        model = flat_model()
        pairs = PAIRS_BY_SET[77]
        for pair in pairs[:4]:
            send(model, pair)
        for length in range(1, 9):
            self.assertEqual(send(model, pairs[5], length).action, "spill")
        self.assertEqual(self.lost(model), 0)

    def test_held_until_cleared(self):
        model = flat_model()
        pairs = self.full_queue(model, 77)
        send(model, pairs[5], 2)
        model.set_host_ready(True)

        # traffic, a drain and writes that do not set control bit 2
        for pair in pairs[:4]:
            send(model, pair)
        model.write_register(REG_WRITE_HIGH, 1 << 2)
        model.write_register(REG_STATUS, MASK64)
        model.write_register(REG_CONTROL, 0)
        model.start_drain()
        model.finish_drain()
        self.assertEqual(self.lost(model), 1)

        # the clearing write loads root_bank, and bit 2 reads 0
        for bank in (1, 0):
            model.write_register(REG_CONTROL, 1 << 2 | bank)
            self.assertEqual(model.read_register(REG_CONTROL), bank)
            self.assertEqual(self.lost(model), 0)

    def test_core_reset(self):
        model = flat_model()
        pairs = self.full_queue(model, 77)
        send(model, pairs[5], 2)
        model.set_host_ready(True)
        self.assertEqual(self.lost(model), 1)
        model.reset()
        self.assertEqual(self.lost(model), 0)
        self.assertEqual(model.counters["spill_drop_count"], 0)


class DrainTest(unittest.TestCase):

    def populate(self, model, count, generator):
        packets = []
        for _ in range(count):
            pair = (generator.randrange(64), generator.randrange(64))
            length = generator.randrange(40, 1500)
            packet = traffic_packet(FAMILY_IPV4, address(pair[0]), address(pair[1]), length)
            model.accept(packet)
            packets.append(packet)
        return packets

    def test_plain_drain(self):
        model = flat_model()
        packets = flat_trie_packets() + self.populate(model, 300, random.Random(2))
        entries = sum(1 for row in model.table for word in row if word >> 127)
        model.advance(1100 * 3)
        model.start_drain()
        status = model.read_register(REG_STATUS)
        self.assertEqual(status & 3, 3)
        model.finish_drain()
        records = decode_export(model.exported())
        drains = [record for record in records if record["type"] == "drain"]
        markers = [record for record in records if record["type"] == "marker"]
        self.assertEqual(len(drains), entries)
        self.assertEqual(records[-1]["type"], "marker")
        self.assertEqual(markers, [{"type": "marker", "epoch": 0, "drain_number": 1,
                                    "records": entries, "time": 3}])
        self.assertEqual(model.table_totals(), {})
        self.assertEqual(model.read_register(REG_STATUS) & 3, 2)
        assert_conserved(self, model, packets)

    def test_old_frozen_free(self):
        model = flat_model()
        pairs = PAIRS_BY_SET[10]
        for pair in pairs[:4]:
            send(model, pair, 10)
        model.start_drain()

        # above the pointer an old entry hits and keeps its epoch
        outcome = send(model, pairs[0], 5)
        self.assertEqual(outcome.action, "hit")
        self.assertEqual(entry_fields(model.table[outcome.way][10])["epoch"], 0)
        for _ in range(10):
            model.walker_step()
        self.assertEqual(model.walker_set, 10)

        # at the pointer an old entry is frozen, and a full set spills
        self.assertEqual(send(model, pairs[1], 7).action, "spill")
        model.write_entry(10, 3, 0)
        outcome = send(model, pairs[1], 9)
        self.assertEqual((outcome.action, outcome.way), ("allocate", 3))
        self.assertEqual(entry_fields(model.table[3][10])["epoch"], 1)
        self.assertEqual(send(model, pairs[1], 1).action, "hit")
        model.walker_step()
        drains = records_of(model, "drain")
        self.assertEqual(sorted((d["key"], d["packet_count"], d["byte_count"]) for d in drains),
                         sorted([(pairs[0][0] << 16 | pairs[0][1], 2, 15),
                                 (pairs[1][0] << 16 | pairs[1][1], 1, 10),
                                 (pairs[2][0] << 16 | pairs[2][1], 1, 10)]))
        self.assertEqual(entry_fields(model.table[3][10])["packet_count"], 2)

        # below the pointer an old entry is free
        model.write_entry(10, 0, entry_word(0x00AA00AA, 1, 1, 0, epoch=0))
        model.write_entry(10, 1, entry_word(0x00BB00BB, 1, 1, 0, epoch=1))
        model.write_entry(10, 2, entry_word(0x00CC00CC, 1, 1, 0, epoch=1))
        self.assertEqual(send(model, pairs[4], 3).way, 0)

    def test_hot_key_during_drain(self):
        model = flat_model()
        generator = random.Random(3)
        packets = flat_trie_packets() + self.populate(model, 500, generator)
        hot = PAIRS_BY_SET[128][0]
        hot_packet = traffic_packet(FAMILY_IPV4, address(hot[0]), address(hot[1]), 1000)
        model.accept(hot_packet)
        packets.append(hot_packet)
        model.start_drain()

        # hot key every slot, and on the walker's next set
        while model.drain_running:
            for _ in range(3 if 126 <= model.walker_set <= 130 else 1):
                model.accept(hot_packet)
                packets.append(hot_packet)
            model.walker_step()
        markers = records_of(model, "marker")
        self.assertEqual(len(markers), 1)
        self.assertEqual(markers[0]["records"], len(records_of(model, "drain")))
        hot_key = hot[0] << 16 | hot[1]
        self.assertIn(hot_key, [record["key"] for record in records_of(model, "drain")])
        self.assertEqual(entry_fields(next(row[128] for row in model.table
                                           if (row[128] >> 92) & 0xFFFFFFFF == hot_key))["epoch"], 1)
        assert_conserved(self, model, packets)

    def test_full_table_during_drain(self):
        model = flat_model()
        packets = flat_trie_packets()
        for set_index in range(256):
            for pair in PAIRS_BY_SET[set_index][:4]:
                packet = traffic_packet(FAMILY_IPV4, address(pair[0]), address(pair[1]), 64)
                model.accept(packet)
                packets.append(packet)
        self.assertEqual(sum(1 for row in model.table for word in row if word >> 127), 1024)
        model.start_drain()
        generator = random.Random(4)
        spills_at_pointer = 0
        while model.drain_running:
            for _ in range(4):
                pair = generator.choice(PAIRS_BY_SET[generator.randrange(256)][:4])
                packet = traffic_packet(FAMILY_IPV4, address(pair[0]), address(pair[1]), 64)
                outcome = model.accept(packet)
                packets.append(packet)
                if outcome.action == "spill":
                    self.assertEqual(outcome.set, model.walker_set)
                    spills_at_pointer += 1
            model.walker_step()
        self.assertEqual(model.counters["spill_drop_count"], 0)
        self.assertEqual(model.counters["spill_count"], spills_at_pointer)
        self.assertEqual(records_of(model, "marker")[0]["records"], 1024)
        assert_conserved(self, model, packets)

    def test_drain_overrun(self):
        model = flat_model()
        generator = random.Random(5)
        packets = flat_trie_packets() + self.populate(model, 100, generator)
        model.start_drain()
        for _ in range(100):
            model.walker_step()
        packets += self.populate(model, 100, generator)
        model.start_drain()
        model.start_drain()
        self.assertEqual(model.counters["drain_overrun_count"], 2)
        for _ in range(156):
            model.walker_step()
        self.assertEqual(len(records_of(model, "marker")), 1)
        self.assertTrue(model.drain_running)
        self.assertEqual(model.epoch, 0)
        packets += self.populate(model, 100, generator)
        model.finish_drain()
        markers = records_of(model, "marker")
        self.assertEqual([(m["drain_number"], m["epoch"]) for m in markers], [(1, 0), (2, 1)])
        self.assertEqual(model.counters["drain_count"], 2)
        self.assertEqual(sum(m["records"] for m in markers), len(records_of(model, "drain")))
        assert_conserved(self, model, packets)

    def test_drain_words_leave_sixteen_free(self):
        model = flat_model()
        pairs = PAIRS_BY_SET[0]
        for pair in pairs[:4]:
            send(model, pair)
        model.set_host_ready(False)
        for _ in range(QUEUE_WORDS - 16):
            send(model, pairs[4], 1)
            model.advance(2)
        model.start_drain()
        self.assertFalse(model.walker_step())
        self.assertEqual(model.walker_set, 0)
        model.host_take(1)
        self.assertFalse(model.walker_step())
        self.assertEqual(model.room(), 16)
        self.assertEqual(model.walker_set, 0)
        self.assertEqual(len(model.queue), QUEUE_WORDS - 16)
        model.host_take(3)
        self.assertTrue(model.walker_step())
        self.assertEqual(model.walker_set, 1)
        for _ in range(254):
            self.assertTrue(model.walker_step())
        self.assertFalse(model.walker_step())
        self.assertTrue(model.drain_running)
        model.host_take(1)
        self.assertTrue(model.walker_step())
        self.assertFalse(model.drain_running)
        self.assertEqual(model.room(), 16)

    def test_interval_timer(self):
        model = flat_model()
        model.write_register(REG_TIME_PRESCALE, 9)
        model.write_register(REG_DRAIN_INTERVAL, 3)
        model.advance(29)
        self.assertFalse(model.drain_running)
        model.advance(1)
        self.assertTrue(model.drain_running)
        model.advance(100)
        self.assertEqual(model.counters["drain_overrun_count"], 0)
        model.finish_drain()
        model.advance(29)
        self.assertFalse(model.drain_running)
        model.advance(1)
        self.assertTrue(model.drain_running)
        self.assertEqual(model.read_register(REG_TIMESTAMP), 16)

    def test_host_reset_discards(self):
        model = flat_model()
        self.populate(model, 200, random.Random(6))
        empty = next(set_index for set_index in range(256)
                     if not any(row[set_index] for row in model.table))
        pairs = PAIRS_BY_SET[empty]
        for pair in pairs[:4]:
            self.assertEqual(send(model, pair).action, "allocate")
        entries = sum(1 for row in model.table for word in row if word >> 127)
        model.set_host_ready(False)
        send(model, pairs[4], 1)
        send(model, pairs[4], 1)
        send(model, pairs[4], 1)
        model.read_register(REG_IDENTITY)
        self.assertEqual(len(model.queue), 4)
        model.start_drain()

        # records made while the host side is down are counted by type
        model.host_reset(True)
        self.assertEqual(model.queue, [])
        self.assertEqual(model.read_register(REG_STATUS) >> 16 & 1, 1)
        send(model, pairs[4], 1)
        send(model, pairs[4], 1)
        model.finish_drain()
        model.host_reset(False)
        self.assertEqual(model.counters["discard_drain_count"], entries)
        self.assertEqual(model.counters["discard_marker_count"], 1)
        self.assertEqual(model.counters["discard_spill_count"], 2)
        self.assertEqual(model.counters["discard_response_count"], 1)
        self.assertEqual(model.counters["spill_count"], 5)
        self.assertEqual(model.exported(), [])

        model.set_host_ready(True)
        self.assertEqual(model.read_register(REG_STATUS) >> 16 & 1, 0)
        self.assertEqual(len(model.exported()), 2)

    def test_core_reset(self):
        model = flat_model()
        self.populate(model, 50, random.Random(7))
        model.write_register(REG_TIME_PRESCALE, 5)
        model.write_register(REG_CONTROL, 3)
        model.reset()
        self.assertEqual(model.table_totals(), {})
        self.assertEqual(model.read_register(REG_TIME_PRESCALE), 1099)
        self.assertEqual(model.read_register(REG_CONTROL), 0)
        self.assertEqual(model.read_register(REG_STATUS), 0)
        self.assertEqual(model.counters["descriptor_count"], 0)
        self.assertEqual(model.lookup(FAMILY_IPV6, address(5)).aggregate, 0x105)


class ConservationTest(unittest.TestCase):

    def test_random_traffic(self):
        for seed in range(6):
            ways = 2 + seed % 3
            generator = random.Random(100 + seed)
            model = flat_model(ways)
            packets = flat_trie_packets()
            tops = generator.sample(range(64), 24)
            for _ in range(3000):
                choice = generator.random()
                if choice < 0.8:
                    family = generator.randrange(2)
                    packet = traffic_packet(family, address(generator.choice(tops)),
                                            address(generator.choice(tops)), generator.randrange(1, 9001))
                elif choice < 0.82:
                    packet = write_packet(SPACE_REGISTER, REG_CONTROL, 2)
                elif choice < 0.84:
                    packet = read_packet(SPACE_TABLE, table_address(generator.randrange(256),
                                                                    generator.randrange(ways)))
                else:
                    for _ in range(generator.randrange(1, 8)):
                        model.walker_step()
                    continue
                model.accept(packet)
                packets.append(packet)
            model.finish_drain()
            self.assertEqual(model.counters["spill_drop_count"], 0)
            assert_conserved(self, model, packets)
            markers = records_of(model, "marker")
            self.assertEqual(len(markers), model.counters["drain_count"])
            self.assertEqual([m["drain_number"] for m in markers], list(range(1, len(markers) + 1)))

    def test_totals_from_trie_packets(self):
        packets = flat_trie_packets()
        packets.append(traffic_packet(FAMILY_IPV6, address(1), address(2), 10))
        packets.append(traffic_packet(FAMILY_IPV6, address(1), address(2), 20))
        packets.append(traffic_packet(FAMILY_IPV4, address(1), address(2), 30))
        self.assertEqual(expected_totals(packets), {0x01010102: (2, 30), 0x00010002: (1, 30)})


if __name__ == "__main__":
    unittest.main()
