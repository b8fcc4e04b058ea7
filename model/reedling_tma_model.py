from collections import namedtuple

LEVELS = 8
LEVEL_WORDS = 256
SETS = 256
QUEUE_WORDS = 64
RESPONSE_WORDS = 2
DRAIN_SPARE_WORDS = 16
UNRESOLVED_ID = 0xFFFF

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK124 = (1 << 124) - 1

KIND_TRAFFIC = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_RESERVED = 3

SPACE_REGISTER = 0
SPACE_TRIE = 1
SPACE_TABLE = 2

FAMILY_IPV4 = 0
FAMILY_IPV6 = 1
LAST_LEVEL = {FAMILY_IPV4: 3, FAMILY_IPV6: 7}

WORD_NODE = 1
WORD_LEAF = 2

RECORD_DRAIN = 1
RECORD_SPILL = 2
RECORD_OVERFLOW = 3
RECORD_RESPONSE = 4
RECORD_MARKER = 5

PACKET_LIMIT = (1 << 28) - 1
BYTE_LIMIT = (1 << 40) - 1

IDENTITY = 0x524D_5441_0000_0000
REGISTER_REVISION = 1
TIME_PRESCALE_RESET = 1099

REG_IDENTITY = 0x00
REG_CONTROL = 0x01
REG_DRAIN_INTERVAL = 0x02
REG_TIME_PRESCALE = 0x03
REG_TIMESTAMP = 0x04
REG_WRITE_HIGH = 0x05
REG_STATUS = 0x06

STATUS_SPILL_LOST = 18
CONTROL_CLEAR_LOST = 2

COUNTER_INDEX = {
    "descriptor_count": 0x08,
    "unresolved_count": 0x09,
    "spill_count": 0x0A,
    "spill_drop_count": 0x0B,
    "overflow_count": 0x0C,
    "saturate_count": 0x0D,
    "drain_overrun_count": 0x0E,
    "drain_count": 0x0F,
    "discard_drain_count": 0x10,
    "discard_spill_count": 0x11,
    "discard_response_count": 0x12,
    "discard_marker_count": 0x13,
    "bad_packet_count": 0x14,
}
COUNTER_NAME = {index: name for name, index in COUNTER_INDEX.items()}

Lookup = namedtuple("Lookup", "aggregate unresolved level reason")
Outcome = namedtuple("Outcome", "key set way action")


def crc8(key):
    crc = 0
    for bit in range(31, -1, -1):
        feedback = ((crc >> 7) ^ (key >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def node_word(bitmap, base):
    return (WORD_NODE << 126) | ((base & 0xFF) << 64) | (bitmap & MASK64)


def leaf_word(aggregate):
    return (WORD_LEAF << 126) | (aggregate & MASK16)


def entry_word(key, byte_count, packet_count, time, epoch=0, saturated=0, valid=1):
    return ((valid << 127) | (epoch << 126) | (saturated << 125)
            | ((key & MASK32) << 92) | ((byte_count & BYTE_LIMIT) << 52)
            | ((packet_count & PACKET_LIMIT) << 24) | (time & MASK24))


def entry_fields(word):
    return {
        "valid": (word >> 127) & 1,
        "epoch": (word >> 126) & 1,
        "saturated": (word >> 125) & 1,
        "key": (word >> 92) & MASK32,
        "byte_count": (word >> 52) & BYTE_LIMIT,
        "packet_count": (word >> 24) & PACKET_LIMIT,
        "time": word & MASK24,
    }


def spill_record(set_index, length, key):
    return (RECORD_SPILL << 61) | (set_index << 48) | ((length & MASK16) << 32) | (key & MASK32)


def entry_record(record_type, entry):
    saturated = (entry >> 125) & 1
    return (record_type << 125) | (saturated << 124) | (entry & MASK124)


def response_header(status, space, address, tag):
    return ((RECORD_RESPONSE << 125) | (status << 124) | (space << 112)
            | ((address & MASK16) << 96) | ((tag & MASK16) << 80))


def marker_word(epoch, drain_number, records, time):
    return ((RECORD_MARKER << 125) | (epoch << 80) | ((drain_number & MASK16) << 64)
            | ((records & MASK24) << 24) | (time & MASK24))


def trie_address(level, index):
    return (level << 8) | index


def table_address(set_index, way):
    return (way << 8) | set_index


def ipv4_field(address):
    return (address & MASK32) << 16


# input packets

def traffic_packet(family, source, destination, length):
    return ((KIND_TRAFFIC << 126) | (family << 125) | ((length & MASK16) << 96)
            | ((source & ((1 << 48) - 1)) << 48) | (destination & ((1 << 48) - 1)))


def write_packet(space, address, data, tag=0):
    return ((KIND_WRITE << 126) | (space << 124) | ((address & MASK16) << 96)
            | ((tag & MASK16) << 80) | (data & MASK64))


def read_packet(space, address, tag=0):
    return (KIND_READ << 126) | (space << 124) | ((address & MASK16) << 96) | ((tag & MASK16) << 80)


# export decoding

def decode_export(words):
    """Split an export stream into records. A response data word is taken
    with its header, because its top bits can look like any word type."""
    records = []
    position = 0
    while position < len(words):
        word = words[position]
        word_type = word >> 125
        if word_type == RECORD_RESPONSE:
            if position + 1 >= len(words):
                raise ValueError("response header without its data word")
            records.append({
                "type": "response",
                "status": (word >> 124) & 1,
                "space": (word >> 112) & 3,
                "address": (word >> 96) & MASK16,
                "tag": (word >> 80) & MASK16,
                "data": words[position + 1],
            })
            position += 2
            continue
        if word_type in (RECORD_DRAIN, RECORD_OVERFLOW):
            fields = entry_fields(word)
            del fields["valid"], fields["epoch"]
            fields["saturated"] = (word >> 124) & 1
            fields["type"] = "drain" if word_type == RECORD_DRAIN else "overflow"
            records.append(fields)
        elif word_type == RECORD_SPILL:
            for half in (word >> 64, word & MASK64):
                if half >> 61 == 0:
                    continue
                if half >> 61 != RECORD_SPILL or (half >> 56) & 0x1F:
                    raise ValueError("malformed spill record %016x" % half)
                records.append({
                    "type": "spill",
                    "set": (half >> 48) & 0xFF,
                    "length": (half >> 32) & MASK16,
                    "key": half & MASK32,
                    "shared": (word & MASK64) >> 61 != 0,
                })
        elif word_type == RECORD_MARKER:
            records.append({
                "type": "marker",
                "epoch": (word >> 80) & 1,
                "drain_number": (word >> 64) & MASK16,
                "records": (word >> 24) & MASK24,
                "time": word & MASK24,
            })
        else:
            raise ValueError("unknown export word %032x" % word)
        position += 1
    return records


def add_total(totals, key, packets, byte_count):
    current = totals.get(key, (0, 0))
    totals[key] = (current[0] + packets, current[1] + byte_count)


def export_totals(words):
    totals = {}
    for record in decode_export(words):
        if record["type"] in ("drain", "overflow"):
            add_total(totals, record["key"], record["packet_count"], record["byte_count"])
        elif record["type"] == "spill":
            add_total(totals, record["key"], 1, record["length"])
    return totals


def merge_totals(*parts):
    totals = {}
    for part in parts:
        for key, (packets, byte_count) in part.items():
            add_total(totals, key, packets, byte_count)
    return totals


def expected_totals(packets, ways=4, trie=None):
    """Packets and bytes per key for a list of input packets, as every record
    and the table together must hold them when nothing was dropped,
    saturated or discarded. Configuration packets in the list take effect in
    stream order, so a list that programs the trie first needs no image."""
    model = ReedlingTma(ways)
    if trie is not None:
        model.load_trie(trie)
    totals = {}
    for packet in packets:
        outcome = model.accept(packet)
        if packet >> 126 == KIND_TRAFFIC:
            add_total(totals, outcome.key, 1, (packet >> 96) & MASK16)
    return totals


class StreamHeld(Exception):
    pass


class ReedlingTma:

    def __init__(self, ways=4):
        if not 2 <= ways <= 4:
            raise ValueError("WAYS must be 2 to 4")
        self.ways = ways
        self.trie = [[0] * LEVEL_WORDS for _ in range(LEVELS)]
        self.host_ready = True
        self.host_down = False
        self.taken = []
        self.reset()

    def reset(self):
        """Core reset: registers, counters, table and queue. Trie words and
        the host side's state are kept."""
        self.table = [[0] * SETS for _ in range(self.ways)]
        self.counters = dict.fromkeys(COUNTER_INDEX, 0)
        self.root_bank = 0
        self.drain_interval = 0
        self.time_prescale = TIME_PRESCALE_RESET
        self.prescale_count = 0
        self.timestamp = 0
        self.interval_ticks = 0
        self.write_high = 0
        self.epoch = 0
        self.drain_running = False
        self.drain_held = False
        self.walker_set = 0
        self.drain_records = 0
        self.allocate_next = 0
        self.queue = []
        self.held_spill = None
        self.spill_lost = False

    def load_trie(self, image):
        for level in range(LEVELS):
            self.trie[level] = list(image[level])

    # host side

    def exported(self):
        return list(self.taken)

    def host_take(self, count=None):
        if count is None:
            count = len(self.queue)
        words = self.queue[:count]
        del self.queue[:count]
        self.taken.extend(words)
        return words

    def set_host_ready(self, ready):
        self.host_ready = ready
        if ready:
            self.host_take()

    def host_reset(self, active):
        """Host reset held (True) or released (False). While it is held the
        queue is empty and every record made is discarded and counted."""
        if active and not self.host_down:
            self.queue = []
            if self.held_spill is not None:
                self.held_spill = None
                self._bump("discard_spill_count")
        self.host_down = active

    def room(self):
        """Free queue words that no response has reserved. A spill held for
        pairing already owns one word."""
        if self.host_down:
            return QUEUE_WORDS
        held = 1 if self.held_spill is not None else 0
        return QUEUE_WORDS - len(self.queue) - held

    def _write_queue(self, word):
        self.queue.append(word)
        if self.host_ready:
            self.host_take()

    # counters

    def _bump(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # time

    def advance(self, cycles):
        """Let core cycles pass with no packet. A held spill goes alone once a
        slot has passed."""
        if cycles >= 2:
            self._close_spill()
        total = self.prescale_count + cycles
        period = self.time_prescale + 1
        ticks = total // period
        self.prescale_count = total % period
        for _ in range(ticks):
            self.timestamp = (self.timestamp + 1) & MASK24
            if self.drain_running:
                continue
            self.interval_ticks += 1
            if self.drain_interval and self.interval_ticks >= self.drain_interval:
                self._request_drain()

    # trie

    def lookup(self, family, address):
        address &= (1 << 48) - 1
        index = (self.root_bank << 7) | (family << 6) | (address >> 42)
        for level in range(LEVELS):
            word = self.trie[level][index]
            word_type = word >> 126
            if word_type == WORD_LEAF:
                return Lookup(word & MASK16, False, level, "leaf")
            if word_type != WORD_NODE:
                return Lookup(UNRESOLVED_ID, True, level, "empty")
            if level == LAST_LEVEL[family]:
                return Lookup(UNRESOLVED_ID, True, level, "last_level_node")
            stride = (address >> (36 - 6 * level)) & 0x3F
            bitmap = word & MASK64
            count = bin(bitmap & ((2 << stride) - 1)).count("1")
            if count == 0:
                return Lookup(UNRESOLVED_ID, True, level, "zero_count")
            index = ((word >> 64) & 0xFF) + count - 1
            if index > 255:
                return Lookup(UNRESOLVED_ID, True, level, "base_overflow")
        raise AssertionError("a node at level 7 always resolves")

    # table

    def _entry_state(self, set_index, entry):
        if not entry >> 127:
            return "free"
        old = ((entry >> 126) & 1) != self.epoch
        if not self.drain_running or not old or set_index > self.walker_set:
            return "live"
        if set_index == self.walker_set:
            return "frozen"
        return "free"

    def _count(self, family, source, destination, length):
        source_lookup = self.lookup(family, source)
        destination_lookup = self.lookup(family, destination)
        self._bump("descriptor_count")
        self._bump("unresolved_count", source_lookup.unresolved + destination_lookup.unresolved)
        key = (source_lookup.aggregate << 16) | destination_lookup.aggregate
        set_index = crc8(key)
        states = [self._entry_state(set_index, self.table[way][set_index]) for way in range(self.ways)]

        # hit
        for way in range(self.ways):
            entry = self.table[way][set_index]
            if states[way] == "live" and (entry >> 92) & MASK32 == key:
                self._close_spill()
                action = self._update(way, set_index, entry, length)
                return Outcome(key, set_index, way, action)

        # allocate
        for step in range(self.ways):
            way = (self.allocate_next + step) % self.ways
            if states[way] == "free":
                self._close_spill()
                self.allocate_next = (way + 1) % self.ways
                self.table[way][set_index] = entry_word(key, length, 1, self.timestamp, self.epoch)
                return Outcome(key, set_index, way, "allocate")

        # spill
        self._bump("spill_count")
        record = spill_record(set_index, length, key)
        if self.host_down:
            self._bump("discard_spill_count")
            return Outcome(key, set_index, None, "spill")
        if self.held_spill is not None:
            self._write_queue((self.held_spill << 64) | record)
            self.held_spill = None
            return Outcome(key, set_index, None, "spill")
        if self.room() < 1:
            self._bump("spill_drop_count")
            self.spill_lost = True
            return Outcome(key, set_index, None, "drop")
        self.held_spill = record
        return Outcome(key, set_index, None, "spill")

    def _update(self, way, set_index, entry, length):
        fields = entry_fields(entry)
        packets = fields["packet_count"]
        byte_count = fields["byte_count"]
        would_pass = packets == PACKET_LIMIT or byte_count + length > BYTE_LIMIT
        if not would_pass:
            self.table[way][set_index] = entry_word(
                fields["key"], byte_count + length, packets + 1, self.timestamp,
                fields["epoch"], fields["saturated"])
            return "hit"
        if self.room() >= 1:
            self._bump("overflow_count")
            self._emit_record(entry_record(RECORD_OVERFLOW, entry), "discard_drain_count")
            self.table[way][set_index] = entry_word(
                fields["key"], length, 1, self.timestamp, fields["epoch"])
            return "overflow"
        self._bump("saturate_count")
        self.table[way][set_index] = entry_word(
            fields["key"], min(byte_count + length, BYTE_LIMIT),
            min(packets + 1, PACKET_LIMIT), self.timestamp, fields["epoch"], 1)
        return "saturate"

    def _close_spill(self):
        if self.held_spill is not None:
            self._write_queue(self.held_spill << 64)
            self.held_spill = None

    def _emit_record(self, word, discard_counter):
        if self.host_down:
            self._bump(discard_counter)
        else:
            self._write_queue(word)

    def table_totals(self):
        totals = {}
        for way in range(self.ways):
            for entry in self.table[way]:
                if entry >> 127:
                    fields = entry_fields(entry)
                    add_total(totals, fields["key"], fields["packet_count"], fields["byte_count"])
        return totals

    # drain

    def _request_drain(self):
        if self.drain_running:
            self.drain_held = True
            self._bump("drain_overrun_count")
            return
        self.epoch ^= 1
        self.drain_running = True
        self.walker_set = 0
        self.drain_records = 0

    def walker_step(self):
        """Export the old entries of the walker's set and move to the next
        set, sending the marker after set 255. Returns False when no drain
        runs or when a drain word finds fewer than 17 unreserved free words,
        in which case the walker stays where it is."""
        if not self.drain_running:
            return False
        if self.walker_set < SETS:
            for way in range(self.ways):
                entry = self.table[way][self.walker_set]
                if not entry >> 127 or (entry >> 126) & 1 == self.epoch:
                    continue
                if self.room() <= DRAIN_SPARE_WORDS:
                    return False
                self.drain_records += 1
                self._emit_record(entry_record(RECORD_DRAIN, entry), "discard_drain_count")
                self.table[way][self.walker_set] = 0
            self.walker_set += 1
            if self.walker_set < SETS:
                return True
        if self.room() <= DRAIN_SPARE_WORDS:
            return False
        self._bump("drain_count")
        marker = marker_word(self.epoch ^ 1, self.counters["drain_count"], self.drain_records, self.timestamp)
        self._emit_record(marker, "discard_marker_count")
        self.drain_running = False
        self.walker_set = 0
        self.interval_ticks = 0
        if self.drain_held:
            self.drain_held = False
            self._request_drain()
        return True

    def finish_drain(self):
        """Step the walker to the marker of the running drain and of any held
        start. Raises StreamHeld when the queue has no room for drain words."""
        while self.drain_running:
            if not self.walker_step():
                raise StreamHeld("drain words wait for queue room")

    # configuration

    def _target(self, space, address):
        if space == SPACE_REGISTER and address >> 8 == 0:
            return address
        if space == SPACE_TRIE and address >> 11 == 0:
            return (address >> 8, address & 0xFF)
        if space == SPACE_TABLE and address >> 10 == 0 and address >> 8 < self.ways:
            return (address >> 8, address & 0xFF)
        return None

    def register_value(self, index):
        if index == REG_IDENTITY:
            return IDENTITY | (REGISTER_REVISION << 4) | self.ways
        if index == REG_CONTROL:
            return self.root_bank
        if index == REG_DRAIN_INTERVAL:
            return self.drain_interval
        if index == REG_TIME_PRESCALE:
            return self.time_prescale
        if index == REG_TIMESTAMP:
            return self.timestamp
        if index == REG_WRITE_HIGH:
            return self.write_high
        if index == REG_STATUS:
            walker = min(self.walker_set, SETS - 1)
            return (int(self.drain_running) | (self.epoch << 1) | (walker << 8)
                    | (int(self.host_down) << 16) | (int(self.spill_lost) << STATUS_SPILL_LOST))
        if index in COUNTER_NAME:
            return self.counters[COUNTER_NAME[index]]
        return 0

    def _set_register(self, index, data):
        if index == REG_CONTROL:
            self.root_bank = data & 1
            if (data >> 1) & 1:
                self._request_drain()

            # The block loses a spill at the table's T4, eleven slots after its descriptor's
            # slot starts, and keeps a loss that lands on the edge of the clear. The model
            # takes packets in stream order, so it agrees with the block only for a clear
            # whose slot starts more than eleven slots after that of the last lost spill.
            if (data >> CONTROL_CLEAR_LOST) & 1:
                self.spill_lost = False
        elif index == REG_DRAIN_INTERVAL:
            self.drain_interval = data & MASK24
        elif index == REG_TIME_PRESCALE:
            self.time_prescale = data & MASK16
        elif index == REG_WRITE_HIGH:
            self.write_high = data & MASK64

    def _respond(self, status, space, address, tag, data):
        if self.host_down:
            self._bump("discard_response_count")
            return
        self._write_queue(response_header(status, space, address, tag))
        self._write_queue(data)

    def _configure(self, kind, packet):
        space = (packet >> 124) & 3
        address = (packet >> 96) & MASK16
        tag = (packet >> 80) & MASK16
        data = packet & MASK64
        target = self._target(space, address)
        if target is None:
            self._bump("bad_packet_count")
            if kind == KIND_READ:
                self._respond(1, space, address, tag, 0)
            return None

        # write
        if kind == KIND_WRITE:
            word = (self.write_high << 64) | data
            if space == SPACE_REGISTER:
                self._set_register(target, data)
            elif space == SPACE_TRIE:
                self.trie[target[0]][target[1]] = word
            else:
                self.table[target[0]][target[1]] = word
            return None

        # read
        if space == SPACE_REGISTER:
            value = self.register_value(target)
        elif space == SPACE_TRIE:
            value = self.trie[target[0]][target[1]]
        else:
            value = self.table[target[0]][target[1]]
        self._respond(0, space, address, tag, value)
        return value

    # packets

    def can_accept(self, packet):
        return packet >> 126 != KIND_READ or self.room() >= RESPONSE_WORDS

    def accept(self, packet):
        """Take one 128-bit input packet. A traffic descriptor returns its
        Outcome, a read returns the word read. Raises StreamHeld, with no
        change of state, for a read that finds fewer than two unreserved free
        words, since the block then holds desc_ready low."""
        kind = packet >> 126
        if not self.can_accept(packet):
            raise StreamHeld("configuration read waits for two free words")
        if kind == KIND_TRAFFIC:
            return self._count((packet >> 125) & 1, (packet >> 48) & ((1 << 48) - 1),
                               packet & ((1 << 48) - 1), (packet >> 96) & MASK16)
        if kind == KIND_RESERVED:
            self._close_spill()
            self._bump("bad_packet_count")
            return None

        # a read response goes ahead of a spill held from the slot before,
        # since responses have the first priority at the queue
        result = self._configure(kind, packet)
        self._close_spill()
        return result

    def descriptor(self, family, source, destination, length):
        return self.accept(traffic_packet(family, source, destination, length))

    def write_register(self, index, value):
        self.accept(write_packet(SPACE_REGISTER, index, value))

    def read_register(self, index, tag=0):
        return self.accept(read_packet(SPACE_REGISTER, index, tag))

    def write_trie(self, level, index, word):
        self.write_register(REG_WRITE_HIGH, word >> 64)
        self.accept(write_packet(SPACE_TRIE, trie_address(level, index), word & MASK64))

    def read_trie(self, level, index, tag=0):
        return self.accept(read_packet(SPACE_TRIE, trie_address(level, index), tag))

    def write_entry(self, set_index, way, word):
        self.write_register(REG_WRITE_HIGH, word >> 64)
        self.accept(write_packet(SPACE_TABLE, table_address(set_index, way), word & MASK64))

    def read_entry(self, set_index, way, tag=0):
        return self.accept(read_packet(SPACE_TABLE, table_address(set_index, way), tag))

    def start_drain(self):
        self.write_register(REG_CONTROL, self.root_bank | 2)
