# Reference model tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wcb_ref as ref  # noqa: E402

FULL_BE = ref.FULL_MASK


def same_set_addresses(bank, set_index, count):
    return [ref.line_address(bank, 0x1000 + 0x35 * n, set_index) for n in range(count)]


def line_of(value):
    return bytearray([value & 0xFF] * ref.LINE_BYTES)


class Harness:
    """Reference buffer, media image and scoreboard driven together."""

    def __init__(self, **options):
        self.buffer = ref.ReferenceBuffer(**options)
        self.media = ref.Media()
        self.scoreboard = ref.Scoreboard()
        self.written = []

    def write(self, address, be, data):
        self.scoreboard.host_write(address, be, data)
        self.buffer.host_write(address, be, data)
        self.deliver()

    def flush(self):
        self.buffer.flush()
        self.deliver()

    def deliver(self):
        while self.buffer.media_writes:
            media_write = self.buffer.media_writes.popleft()
            self.media.write(media_write)
            self.written.append(media_write)

    def return_line(self, sequence, corrupt=False):
        media_write = next(w for w in reversed(self.written) if w.sequence == sequence)
        data = self.media.read(media_write.address)
        if corrupt:
            data[0] ^= 0x01
        ack = self.buffer.readback(sequence, media_write.address, data)
        if ack is not None:
            self.scoreboard.ack(ack, self.media.read(ack.address))
        self.deliver()
        return ack

    def return_all(self):
        acks = []
        while True:
            busy = [entry for entry in self.buffer.verify if entry is not None]
            if not busy:
                return acks
            for entry in sorted(busy, key=lambda item: item.sequence):
                acks.append(self.return_line(entry.sequence))


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        print("crc: check value of 123456789")
        self.assertEqual(ref.crc32c(b"123456789"), 0xE3069283)

    def test_reflected_polynomial(self):
        self.assertEqual(ref.CRC32C_REFLECTED, 0x82F63B78)

    def test_matrix_equals_bitwise(self):
        print("crc: matrix form against bit-serial on 200 random lines")
        generator = random.Random(11)
        for _ in range(200):
            data = bytearray(generator.getrandbits(8) for _ in range(ref.LINE_BYTES))
            self.assertEqual(ref.line_crc(ref.line_to_int(data)), ref.crc32c(data))

    def test_matrix_single_bits(self):
        print("crc: matrix form on every single-bit line")
        for bit in range(ref.LINE_BITS):
            data = ref.int_to_line(1 << bit)
            self.assertEqual(ref.line_crc(1 << bit), ref.crc32c(data), f"bit {bit}")

    def test_matrix_short_input(self):
        columns, constant = ref.line_crc_matrix(72)
        value = int.from_bytes(b"123456789", "little")
        crc = constant
        for k, column in enumerate(columns):
            if value >> k & 1:
                crc ^= column
        self.assertEqual(crc, 0xE3069283)

    def test_masked_bytes_are_zero(self):
        data = line_of(0xA5)
        mask = 0xFF
        expected = bytearray(ref.LINE_BYTES)
        expected[:8] = data[:8]
        self.assertEqual(ref.crc32c(ref.masked_line(data, mask)), ref.crc32c(expected))


class AddressTest(unittest.TestCase):

    def test_bank_hash(self):
        self.assertEqual(ref.bank_of(0), 0)
        self.assertEqual(ref.bank_of(1), 1)
        self.assertEqual(ref.bank_of(0x100), 1)
        self.assertEqual(ref.bank_of(0x101), 0)
        self.assertEqual(ref.bank_of(3 << 32 | 2 << 24), 1)

    def test_rebuild(self):
        print("address: rebuild from bank, tag and set on 2000 random addresses")
        generator = random.Random(5)
        for _ in range(2000):
            address = generator.getrandbits(ref.ADDR_BITS)
            rebuilt = ref.line_address(ref.bank_of(address), ref.tag_of(address),
                                       ref.set_of(address))
            self.assertEqual(rebuilt, address)

    def test_rebuild_lands_in_bank(self):
        for bank in range(ref.NUM_BANKS):
            for address in same_set_addresses(bank, 17, 8):
                self.assertEqual(ref.bank_of(address), bank)
                self.assertEqual(ref.set_of(address), 17)

    def test_tag_hash(self):
        self.assertEqual(ref.tag_hash(0x3FFFFFF), 0xFFFF ^ 0x3FF)
        self.assertEqual(ref.tag_hash(0x10001), 0)

    def test_records(self):
        self.assertEqual(ref.seal_record(0x3_0000_0001, 5, 0xFFFFFFFF),
                         0x3_0000_0001 | 5 << 34 | 0xFFFFFFFF << 58)
        self.assertEqual(ref.drain_queue_entry(0x1FF, 0xBEEF, 2, 63, 3),
                         0xFF << 26 | 0xBEEF << 10 | 2 << 8 | 63 << 2 | 3)


class TransactionTest(unittest.TestCase):

    def test_full_line_seals_at_once(self):
        print("scenario: full-line write is sealed, written and acknowledged")
        harness = Harness()
        address = ref.line_address(2, 0x123, 9)
        harness.write(address, FULL_BE, line_of(0x5A))
        self.assertEqual(len(harness.written), 1)
        self.assertEqual(harness.written[0].sequence, 0)
        ack = harness.return_line(0)
        self.assertEqual(ack, ref.Ack(address, 1, False))
        self.assertTrue(harness.buffer.empty())

    def test_eight_writes_make_one_line(self):
        print("scenario: eight 8-byte writes merge into one line")
        harness = Harness()
        address = ref.line_address(1, 0x77, 3)
        for part in range(8):
            harness.write(address, 0xFF << 8 * part, line_of(part + 1))
        self.assertEqual(len(harness.written), 1)
        self.assertEqual(harness.written[0].data[63], 8)
        ack = harness.return_line(0)
        self.assertEqual(ack.writes, 8)

    def test_count_limit(self):
        print("scenario: fifteenth merge seals a partial line")
        harness = Harness()
        address = ref.line_address(0, 0x42, 0)
        for n in range(16):
            harness.write(address, 1 << n, line_of(n))
        self.assertEqual(len(harness.written), 1)
        self.assertEqual(harness.written[0].be, (1 << 15) - 1)
        harness.flush()
        acks = harness.return_all()
        self.assertEqual([ack.writes for ack in acks], [15, 1])

    def test_sweep_partial_lines(self):
        print("scenario: bytes 0 to 7 and 8 to 15 sealed by two sweeps")
        harness = Harness()
        address = ref.line_address(3, 0x9, 40)
        harness.write(address, 0xFF, line_of(0x11))
        harness.flush()
        self.assertEqual(harness.written[-1].be, 0xFF)
        harness.return_line(0)
        harness.write(address, 0xFF00, line_of(0x22))
        harness.flush()
        harness.return_line(1)
        line = harness.media.read(address)
        self.assertEqual(line[:16], bytearray([0x11] * 8 + [0x22] * 8))
        self.assertEqual(len(harness.buffer.acks), 2)
        self.assertEqual(harness.scoreboard.outstanding(), 0)

    def test_replay_keeps_version_order(self):
        print("scenario: CRC error on version N while N+1 is sealed")
        harness = Harness()
        address = ref.line_address(0, 0x500, 12)
        harness.write(address, FULL_BE, line_of(1))
        harness.write(address, FULL_BE, line_of(2))
        self.assertEqual([w.sequence for w in harness.written], [0])
        self.assertIsNone(harness.return_line(0, corrupt=True))
        self.assertEqual(harness.buffer.replays, 1)
        self.assertEqual(harness.return_line(0).error, False)
        self.assertEqual([w.sequence for w in harness.written], [0, 0, 1])
        harness.return_line(1)
        self.assertEqual(harness.media.read(address), line_of(2))
        self.assertEqual(harness.scoreboard.outstanding(), 0)

    def test_retry_limit(self):
        print("scenario: retry limit ends in ack_error")
        harness = Harness(retry_limit=2)
        address = ref.line_address(1, 0x66, 1)
        harness.write(address, FULL_BE, line_of(3))
        self.assertIsNone(harness.return_line(0, corrupt=True))
        self.assertIsNone(harness.return_line(0, corrupt=True))
        ack = harness.return_line(0, corrupt=True)
        self.assertEqual(ack, ref.Ack(address, 1, True))
        self.assertEqual(harness.buffer.replays, 2)
        self.assertTrue(harness.buffer.empty())

    def test_eviction_waits_for_release(self):
        print("scenario: fifth line in a set evicts exactly one way")
        harness = Harness()
        addresses = same_set_addresses(2, 5, 5)
        for n, address in enumerate(addresses[:4]):
            harness.write(address, 0x1, line_of(n))
        harness.write(addresses[4], 0x1, line_of(4))
        self.assertEqual(len(harness.written), 1)
        self.assertEqual(harness.written[0].address, addresses[0])
        harness.write(addresses[4], 0x2, line_of(5))
        self.assertEqual(len(harness.written), 1)
        harness.return_line(0)
        ways = harness.buffer.banks[2].sets[5]
        self.assertEqual(ways[0].tag, ref.tag_of(addresses[4]))
        self.assertEqual(ways[0].count, 2)
        harness.flush()
        harness.return_all()
        self.assertEqual(harness.scoreboard.outstanding(), 0)
        self.assertTrue(harness.buffer.empty())

    def test_flush_covers_waiting_write(self):
        print("scenario: one flush seals a write that waited at a full set")
        harness = Harness()
        addresses = same_set_addresses(1, 2, 5)
        for n, address in enumerate(addresses[:4]):
            harness.write(address, FULL_BE, line_of(n))
        harness.write(addresses[4], 0xFF00, line_of(4))
        self.assertEqual(len(harness.buffer.banks[1].waiting), 1)
        harness.flush()
        harness.return_all()
        harness.return_all()
        self.assertEqual(harness.written[-1].address, addresses[4])
        self.assertEqual(harness.scoreboard.outstanding(), 0)
        self.assertTrue(harness.buffer.empty())

    def test_scoreboard_rejects_bad_acks(self):
        print("scoreboard: wrong media byte and too many writes are caught")
        scoreboard = ref.Scoreboard()
        address = ref.line_address(0, 1, 1)
        scoreboard.host_write(address, 0x3, line_of(0x44))
        stale = line_of(0x44)
        stale[1] = 0
        with self.assertRaises(AssertionError):
            scoreboard.ack(ref.Ack(address, 1, False), stale)
        with self.assertRaises(AssertionError):
            scoreboard.ack(ref.Ack(address, 1, False), line_of(0x44))

    def test_unknown_readback_dropped(self):
        harness = Harness()
        self.assertIsNone(harness.buffer.readback(7, 0, bytearray(ref.LINE_BYTES)))
        self.assertEqual(harness.buffer.dropped, 1)

    def test_random_traffic(self):
        print("scenario: random traffic with corrupted readbacks")
        generator = random.Random(3)
        harness = Harness(num_verify=4, retry_limit=1)
        addresses = same_set_addresses(0, 0, 6) + same_set_addresses(1, 7, 3)
        for step in range(3000):
            choice = generator.random()
            if choice < 0.5:
                address = generator.choice(addresses)
                be = generator.getrandbits(ref.LINE_BYTES) | 1
                if generator.random() < 0.2:
                    be = FULL_BE
                data = bytearray(generator.getrandbits(8) for _ in range(ref.LINE_BYTES))
                harness.write(address, be, data)
            elif choice < 0.55:
                harness.flush()
            else:
                busy = [entry for entry in harness.buffer.verify
                        if entry is not None]
                if busy:
                    entry = generator.choice(busy)
                    harness.return_line(entry.sequence,
                                        corrupt=generator.random() < 0.1)
        harness.flush()
        for _ in range(100):
            harness.return_all()
            harness.flush()
        self.assertTrue(harness.buffer.empty())
        self.assertEqual(harness.scoreboard.outstanding(), 0)
        print(f"scenario: {len(harness.buffer.acks)} acknowledgments, "
              f"{harness.buffer.replays} replays")


if __name__ == "__main__":
    unittest.main(verbosity=2)
