# Write-combining buffer reference model

from collections import deque
from dataclasses import dataclass, field

LINE_BYTES = 64
LINE_BITS = 512
ADDR_BITS = 34
TAG_BITS = 26
SET_BITS = 6
NUM_BANKS = 4
NUM_SETS = 64
NUM_WAYS = 4
SEQ_BITS = 24
MERGE_LIMIT = 15
DQ_CREDITS = 64
FULL_MASK = (1 << LINE_BYTES) - 1

INVALID = 0
OPEN = 1
SEALED = 2

CRC32C_POLY = 0x1EDC6F41
CRC_MASK = 0xFFFFFFFF


# CRC-32C, bit-serial

def reflect(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


CRC32C_REFLECTED = reflect(CRC32C_POLY, 32)


def crc32c(data):
    crc = CRC_MASK
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC32C_REFLECTED if crc & 1 else 0)
    return crc ^ CRC_MASK


# CRC-32C, matrix form

def companion_matrix():
    # Column j is the register after one shift of the unit vector e_j with input 0.
    return [(1 << j >> 1) ^ (CRC32C_REFLECTED if j == 0 else 0) for j in range(32)]


def apply(matrix, vector):
    result = 0
    for j, column in enumerate(matrix):
        if vector >> j & 1:
            result ^= column
    return result


def multiply(left, right):
    return [apply(left, column) for column in right]


def identity():
    return [1 << j for j in range(32)]


def line_crc_matrix(bits=LINE_BITS):
    # Input bit k enters the register at step k and is then shifted bits-1-k more times,
    # so its column is A^(bits-k) e_0, and the initial value contributes A^bits.
    companion = companion_matrix()
    powers = [identity()]
    for _ in range(bits):
        powers.append(multiply(companion, powers[-1]))
    columns = [powers[bits - k][0] for k in range(bits)]
    constant = apply(powers[bits], CRC_MASK) ^ CRC_MASK
    return columns, constant


def line_crc_rows(bits=LINE_BITS):
    columns, constant = line_crc_matrix(bits)
    rows = [0] * 32
    for k, column in enumerate(columns):
        for i in range(32):
            if column >> i & 1:
                rows[i] |= 1 << k
    return rows, constant


_LINE_MATRIX = None


def line_crc(line_value):
    global _LINE_MATRIX
    if _LINE_MATRIX is None:
        _LINE_MATRIX = line_crc_rows()
    rows, constant = _LINE_MATRIX
    crc = constant
    for i, row in enumerate(rows):
        if bin(row & line_value).count("1") & 1:
            crc ^= 1 << i
    return crc


# Line packing, byte 0 in bits 7:0

def line_to_int(data):
    return int.from_bytes(bytes(data), "little")


def int_to_line(value):
    return bytearray(value.to_bytes(LINE_BYTES, "little"))


def masked_line(data, mask):
    return bytearray(data[i] if mask >> i & 1 else 0 for i in range(LINE_BYTES))


# Address map

def bank_of(address):
    bank = 0
    for shift in (0, 8, 16, 24, 32):
        bank ^= address >> shift & 3
    return bank


def set_of(address):
    return address >> 2 & 0x3F


def tag_of(address):
    return address >> 8


def tag_hash(tag):
    return (tag & 0xFFFF) ^ (tag >> 16)


def line_address(bank, tag, set_index):
    upper = tag << 8 | set_index << 2
    return upper | (bank ^ bank_of(upper))


# Interface records

def seal_record(address, sequence, crc):
    return address | sequence << 34 | crc << 58


def drain_queue_entry(sequence, hash_value, bank, set_index, way):
    return (sequence & 0xFF) << 26 | hash_value << 10 | bank << 8 | set_index << 2 | way


@dataclass
class Way:
    state: int = INVALID
    tag: int = 0
    data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
    mask: int = 0
    count: int = 0
    crc: int = 0


@dataclass
class MediaWrite:
    sequence: int
    address: int
    be: int
    data: bytearray
    crc: int


@dataclass
class Ack:
    address: int
    writes: int
    error: bool


@dataclass
class VerifyEntry:
    sequence: int
    bank: int
    set_index: int
    way: int
    hash_value: int
    address: int = 0
    mask: int = 0
    crc: int = 0
    count: int = 0
    retries: int = 0


@dataclass
class Bank:
    sets: list = field(default_factory=lambda: [[Way() for _ in range(NUM_WAYS)]
                                                for _ in range(NUM_SETS)])
    waiting: deque = field(default_factory=deque)
    head_evicted: bool = False
    credits: int = DQ_CREDITS
    flush_owed: int = 0


class ReferenceBuffer:
    """Transaction-level model of one buffer.

    Every merge is applied whole before the next one, which is what the RTL does when
    two merges to one line are more than one bank slot apart. A merge in the very next
    slot after a line became full joins that line instead, so a checker that cannot see
    slots should use Scoreboard, which accepts either split.
    """

    def __init__(self, num_verify=16, retry_limit=2):
        self.num_verify = num_verify
        self.retry_limit = retry_limit
        self.banks = [Bank() for _ in range(NUM_BANKS)]
        self.sequence = 0
        self.drain_queue = deque()
        self.verify = [None] * num_verify
        self.media_writes = deque()
        self.acks = []
        self.replays = 0
        self.dropped = 0
        self.sequence_gap = False

    # Host side

    def host_write(self, address, be, data):
        bank = self.banks[bank_of(address)]
        bank.waiting.append((address, be, bytearray(data)))
        self._run_bank(bank_of(address))
        self._drain()

    def flush(self):
        # A bank walks once the writes queued at the command have merged.
        for bank_index, bank in enumerate(self.banks):
            bank.flush_owed = len(bank.waiting)
            if not bank.flush_owed:
                self._walk(bank_index)
        self._drain()

    def _walk(self, bank_index):
        bank = self.banks[bank_index]
        for set_index, ways in enumerate(bank.sets):
            for way_index, way in enumerate(ways):
                if way.state == OPEN and bank.credits > 0:
                    self._seal(bank_index, set_index, way_index)

    def _run_bank(self, bank_index):
        bank = self.banks[bank_index]
        while bank.waiting and bank.credits > 0:
            address, be, data = bank.waiting[0]
            if not self._merge(bank_index, address, be, data):
                return
            bank.waiting.popleft()
            bank.head_evicted = False
            if bank.flush_owed:
                bank.flush_owed -= 1
                if not bank.flush_owed:
                    self._walk(bank_index)

    def _merge(self, bank_index, address, be, data):
        bank = self.banks[bank_index]
        set_index = set_of(address)
        tag = tag_of(address)
        ways = bank.sets[set_index]

        # Find the open line or a free way
        target = None
        for way_index, way in enumerate(ways):
            if way.state == OPEN and way.tag == tag:
                target = way_index
        if target is None:
            for way_index, way in enumerate(ways):
                if way.state == INVALID:
                    target = way_index
                    ways[way_index] = Way(state=OPEN, tag=tag)
                    break

        # Evict once, then wait for a release
        if target is None:
            has_sealed = any(way.state == SEALED for way in ways)
            if not bank.head_evicted or not has_sealed:
                for way_index, way in enumerate(ways):
                    if way.state == OPEN:
                        self._seal(bank_index, set_index, way_index)
                        break
            bank.head_evicted = True
            return False

        # Merge bytes and seal a full or counted-out line
        way = ways[target]
        for i in range(LINE_BYTES):
            if be >> i & 1:
                way.data[i] = data[i]
        way.mask |= be
        way.count += 1
        way.crc = crc32c(masked_line(way.data, way.mask))
        if way.mask == FULL_MASK or way.count == MERGE_LIMIT:
            self._seal(bank_index, set_index, target)
        return True

    def _seal(self, bank_index, set_index, way_index):
        bank = self.banks[bank_index]
        way = bank.sets[set_index][way_index]
        assert way.state == OPEN, "seal of a way that is not OPEN"
        assert bank.credits > 0, "seal without a drain queue credit"
        way.state = SEALED
        bank.credits -= 1
        self.drain_queue.append((self.sequence, bank_index, set_index, way_index,
                                 tag_hash(way.tag)))
        self.sequence = (self.sequence + 1) % (1 << SEQ_BITS)

    # Drain and verify

    def _drain(self):
        while self.drain_queue:
            sequence, bank_index, set_index, way_index, hash_value = self.drain_queue[0]
            busy_same = any(entry is not None and (entry.bank, entry.set_index,
                                                   entry.hash_value)
                            == (bank_index, set_index, hash_value)
                            for entry in self.verify)
            if busy_same or None not in self.verify:
                return
            self.drain_queue.popleft()
            self.banks[bank_index].credits += 1
            slot = self.verify.index(None)
            self.verify[slot] = VerifyEntry(sequence, bank_index, set_index, way_index,
                                            hash_value)
            self._send_line(self.verify[slot])
            self._run_bank(bank_index)

    def _send_line(self, entry):
        way = self.banks[entry.bank].sets[entry.set_index][entry.way]
        assert way.state == SEALED, "drain read of a way that is not SEALED"
        entry.address = line_address(entry.bank, way.tag, entry.set_index)
        entry.mask = way.mask
        entry.crc = way.crc
        entry.count = way.count
        self.media_writes.append(MediaWrite(entry.sequence, entry.address, way.mask,
                                            bytearray(way.data), way.crc))

    def readback(self, sequence, address, data):
        slot = next((i for i, entry in enumerate(self.verify)
                     if entry is not None and entry.sequence == sequence), None)
        if slot is None:
            self.dropped += 1
            return None
        entry = self.verify[slot]

        # Compare the masked line with the stored CRC and address
        crc = crc32c(masked_line(data, entry.mask))
        if crc == entry.crc and address == entry.address:
            ack = Ack(entry.address, entry.count, False)
        elif entry.retries < self.retry_limit:
            entry.retries += 1
            self.replays += 1
            self._send_line(entry)
            return None
        else:
            ack = Ack(entry.address, entry.count, True)

        # Acknowledge, release and let waiting writes in
        self.acks.append(ack)
        self.verify[slot] = None
        self._release(entry)
        self._drain()
        return ack

    def _release(self, entry):
        bank = self.banks[entry.bank]
        way = bank.sets[entry.set_index][entry.way]
        assert way.state == SEALED, "release of a way that is not SEALED"
        bank.sets[entry.set_index][entry.way] = Way()
        self._run_bank(entry.bank)

    def empty(self):
        return (not self.drain_queue and all(entry is None for entry in self.verify)
                and all(not bank.waiting for bank in self.banks)
                and all(way.state == INVALID for bank in self.banks
                        for ways in bank.sets for way in ways))


class Media:
    """Byte image of the media, written by byte enable."""

    def __init__(self):
        self.lines = {}

    def write(self, media_write):
        line = self.lines.setdefault(media_write.address, bytearray(LINE_BYTES))
        for i in range(LINE_BYTES):
            if media_write.be >> i & 1:
                line[i] = media_write.data[i]

    def read(self, address):
        return bytearray(self.lines.get(address, bytearray(LINE_BYTES)))


class Scoreboard:
    """Checks acknowledgments against host writes and the media image.

    An acknowledgment covers the oldest unacknowledged writes to its address. For one
    without error, every byte that those writes enabled must hold, on the media, the
    value of the newest of them that wrote the byte.
    """

    def __init__(self):
        self.pending = {}

    def host_write(self, address, be, data):
        self.pending.setdefault(address, deque()).append((be, bytes(data)))

    def ack(self, ack, media_line=None):
        writes = self.pending.get(ack.address, deque())
        if ack.writes == 0 or ack.writes > len(writes):
            raise AssertionError(f"ack of {ack.writes} writes to {ack.address:#x} with "
                                 f"{len(writes)} outstanding")
        covered = [writes.popleft() for _ in range(ack.writes)]
        if ack.error or media_line is None:
            return
        expected = {}
        for be, data in covered:
            for i in range(LINE_BYTES):
                if be >> i & 1:
                    expected[i] = data[i]
        for i, value in expected.items():
            if media_line[i] != value:
                raise AssertionError(f"media byte {i} of {ack.address:#x} is "
                                     f"{media_line[i]:#04x}, acknowledged {value:#04x}")

    def outstanding(self):
        return sum(len(writes) for writes in self.pending.values())
