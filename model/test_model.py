# ============================================================================
# test_model.py: self-tests of the reference model
# ============================================================================

import os
import random
import tempfile
import unittest
from collections import deque

from model import channel, line, make_cases, rs_code, traffic, transmit


def polynomial_remainder(value, value_degree, divisor, divisor_degree):
    for power in range(value_degree, divisor_degree - 1, -1):
        if (value >> power) & 1:
            value ^= divisor << (power - divisor_degree)
    return value


# ----------------------------------------------------------------------------
# Field and code
# ----------------------------------------------------------------------------

class FieldTest(unittest.TestCase):

    def test_tables_match_shift_and_add(self):
        rng = random.Random(1)
        for _ in range(5000):
            a = rng.randrange(1024)
            b = rng.randrange(1024)
            self.assertEqual(rs_code.multiply(a, b), rs_code.multiply_slow(a, b))

    def test_alpha_is_primitive(self):
        powers = {rs_code.alpha_power(i) for i in range(rs_code.FIELD_ORDER)}
        self.assertEqual(len(powers), rs_code.FIELD_ORDER)

    def test_inverse(self):
        for a in range(1, 1024):
            self.assertEqual(rs_code.multiply(a, rs_code.inverse(a)), 1)

    def test_generator_roots(self):
        self.assertEqual(len(rs_code.GENERATOR), rs_code.PARITY_LENGTH + 1)
        for i in range(rs_code.PARITY_LENGTH):
            self.assertEqual(rs_code.evaluate(rs_code.GENERATOR, rs_code.alpha_power(i)), 0)


class CodeTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(2)
        self.message = [self.rng.randrange(1024) for _ in range(rs_code.MESSAGE_LENGTH)]
        self.codeword = rs_code.encode(self.message)

    def corrupt(self, count):
        received = list(self.codeword)
        for position in self.rng.sample(range(rs_code.CODE_LENGTH), count):
            received[position] ^= self.rng.randrange(1, 1024)
        return received

    def test_encoder_is_systematic_with_zero_syndromes(self):
        self.assertEqual(self.codeword[:rs_code.MESSAGE_LENGTH], self.message)
        self.assertFalse(any(rs_code.syndromes(self.codeword)))

    def test_single_error_in_symbol_zero_is_the_highest_power(self):
        received = list(self.codeword)
        received[0] ^= 1
        expected = [rs_code.alpha_power(i * (rs_code.CODE_LENGTH - 1))
                    for i in range(rs_code.PARITY_LENGTH)]
        self.assertEqual(rs_code.syndromes(received), expected)

    def test_corrects_up_to_t(self):
        for trial in range(40):
            count = trial % (rs_code.CORRECTABLE + 1)
            result = rs_code.decode(self.corrupt(count))
            self.assertTrue(result.good)
            self.assertEqual(result.symbols, self.codeword)
            self.assertEqual(result.corrected, count)
            self.assertEqual(result.degree, count)

    def test_heavier_errors_fail(self):
        for count in (18, 20, 40, 360):
            result = rs_code.decode(self.corrupt(count))
            self.assertFalse(result.good)
            self.assertEqual(result.corrected, 0)

    def test_evaluator_matches_definition(self):
        received = self.corrupt(9)
        syndrome = rs_code.syndromes(received)
        locator, _ = rs_code.berlekamp_massey(syndrome)
        omega = rs_code.evaluator(syndrome, locator)
        product = [0] * (2 * rs_code.PARITY_LENGTH + 1)
        for i, s in enumerate(syndrome):
            for j, coefficient in enumerate(locator):
                product[i + j] ^= rs_code.multiply(s, coefficient)
        self.assertEqual(omega, product[:rs_code.PARITY_LENGTH])


# ----------------------------------------------------------------------------
# Line format
# ----------------------------------------------------------------------------

class LineTest(unittest.TestCase):

    def test_scrambler_sequence(self):
        self.assertEqual(line.SCRAMBLER[:58], [1] * 58)
        self.assertEqual(line.SCRAMBLER[58], 0)
        for n in range(58, line.CODEWORD_BITS):
            self.assertEqual(line.SCRAMBLER[n], line.SCRAMBLER[n - 39] ^ line.SCRAMBLER[n - 58])

    def test_scrambler_round_trip(self):
        rng = random.Random(3)
        bits = [rng.randrange(2) for _ in range(line.CODEWORD_BITS)]
        self.assertNotEqual(line.scramble(bits), bits)
        self.assertEqual(line.scramble(line.scramble(bits)), bits)

    def test_oam_is_symbol_325(self):
        symbols = line.message_symbols([line.IDLE_BLOCK] * 50, line.oam_field(0x15, 0x1A))
        self.assertEqual(symbols[325], 0x15 | (0x1A << 5))
        self.assertEqual(line.unpack_message(symbols), ([line.IDLE_BLOCK] * 50, 0x355))

    def test_block_layout(self):
        self.assertEqual(line.IDLE_BLOCK, 0x3D)
        self.assertEqual(line.block_type(line.ERROR_BLOCK), 0x1E)
        self.assertEqual((line.ERROR_BLOCK >> 58) & 0x7F, 0x1E)
        self.assertEqual(line.data_block([0x01] + [0] * 7), 0x2)
        self.assertEqual(line.block_type(line.terminate_block([1, 2, 3])), 0xB4)
        self.assertEqual(line.idle_characters_after_terminate(line.terminate_block([])), 7)

    def test_packet_octets_survive(self):
        rng = random.Random(4)
        octets = traffic.frame(rng, 100)
        blocks = traffic.packet_blocks(octets, 4)
        recovered = [(blocks[0] >> (41 + 8 * k)) & 0xFF for k in range(3)]
        for block in blocks[1:-1]:
            self.assertFalse(line.is_control(block))
            recovered += [(block >> (8 * k + 1)) & 0xFF for k in range(8)]
        last = line.TERMINATE_TYPES[line.block_type(blocks[-1])]
        recovered += [(blocks[-1] >> (9 + 8 * k)) & 0xFF for k in range(last)]
        self.assertEqual(recovered, traffic.PREAMBLE + octets)

    def test_words_round_trip(self):
        rng = random.Random(5)
        bits = [rng.randrange(2) for _ in range(320)]
        self.assertEqual(line.unpack_words(line.pack_words(bits)), bits)
        self.assertEqual(line.pack_words([1] + [0] * 31), [1])


# ----------------------------------------------------------------------------
# Message channel
# ----------------------------------------------------------------------------

class ChannelTest(unittest.TestCase):

    def test_crc_matches_long_division(self):
        rng = random.Random(6)
        for _ in range(200):
            bits = [rng.randrange(2) for _ in range(40)]
            value = int("".join(map(str, bits)), 2) << 6
            self.assertEqual(channel.crc6(bits), polynomial_remainder(value, 45, 0x43, 6))

    def test_crc_examples(self):
        self.assertEqual(channel.packet_crc(channel.TYPE_WRITE, 0x0, 0x00000000), 0x2D)
        self.assertEqual(channel.packet_crc(channel.TYPE_READ, 0x0), 0x35)
        self.assertEqual(channel.packet_crc(channel.TYPE_STATUS, 0x0, 0x00000000), 0x1A)
        self.assertEqual(channel.packet_crc(channel.TYPE_WRITE, 0x1, 0x12345678), 0x29)
        self.assertEqual(channel.packet_crc(channel.TYPE_STATUS, 0x3, 0xDEADBEEF), 0x2D)
        self.assertEqual(channel.crc6([0] * 40), 0)

    def test_crc_residue_is_zero(self):
        bits = channel.packet_bits(channel.TYPE_WRITE, 0xF, 0x5A3C96E1)
        crc = channel.crc6(bits)
        self.assertEqual(channel.crc6(bits + [(crc >> i) & 1 for i in range(5, -1, -1)]), 0)

    def test_parser_and_registers(self):
        unit = channel.ConfigurationUnit()
        characters = (channel.write_message(channel.SCRATCH, 0x12345678)
                      + channel.write_message(channel.SCRATCH, 0x0, crc_error=0x04)
                      + channel.write_message(channel.LOCK, 0x3)[:5]
                      + channel.read_message(channel.SCRATCH))
        for index, character in enumerate(characters):
            unit.codeword(index, line.oam_field(index, character), True)
        self.assertEqual(unit.responses, [(len(characters) - 1, channel.SCRATCH, 0x12345678)])
        self.assertEqual(unit.registers.read(channel.CONFIG_ERRORS), 0x00010001)
        self.assertEqual(unit.registers.read(channel.LOCK), 0x4)

    def test_failed_codeword_abandons_message(self):
        unit = channel.ConfigurationUnit()
        characters = channel.write_message(channel.SCRATCH, 0x1)
        for index, character in enumerate(characters):
            unit.codeword(index, line.oam_field(index, character), index != 3)
        self.assertEqual(unit.registers.read(channel.SCRATCH), 0)
        self.assertEqual(unit.registers.read(channel.UNCORRECTABLE), 1)


# ----------------------------------------------------------------------------
# Transmit rules
# ----------------------------------------------------------------------------

class TransmitTest(unittest.TestCase):

    def test_window_and_limit(self):
        window = transmit.ReplayWindow()
        for _ in range(30):
            window.next_codeword()
        self.assertEqual(window.request(5), transmit.IGNORED)
        self.assertEqual(window.request(6), transmit.ACCEPTED)
        self.assertEqual(window.request(29), transmit.ACCEPTED)
        self.assertEqual(window.request(30), transmit.IGNORED)
        for _ in range(3):
            self.assertEqual(window.request(6), transmit.ACCEPTED)
        self.assertEqual(window.request(7), transmit.REFUSED)
        self.assertEqual([window.next_codeword() for _ in range(6)],
                         [(6, True), (29, True), (6, True), (6, True), (6, True), (30, False)])
        for _ in range(201):
            window.idle_deleted()
        self.assertEqual(window.outstanding, 1)
        self.assertEqual(window.request(8), transmit.ACCEPTED)

    def test_underrun_closes_packet(self):
        scheduler = transmit.BlockScheduler(forward_delay=100)
        queue = deque([transmit.QueuedBlock(line.start_block([0x55] * 7, 0), 0)])
        self.assertTrue(line.is_start(scheduler.position(queue, 100)))
        self.assertTrue(line.is_error(scheduler.position(queue, 106)))
        self.assertEqual(scheduler.underruns, 1)
        self.assertTrue(line.is_idle(scheduler.position(queue, 112)))
        self.assertEqual(scheduler.inserted, 1)

    def test_late_idle_deleted_after_gap(self):
        scheduler = transmit.BlockScheduler(forward_delay=100, delete_margin=6)
        start = line.start_block([0x55] * 7, 0)
        blocks = [line.terminate_block([1, 2, 3, 4, 5]), line.IDLE_BLOCK, line.IDLE_BLOCK, start]
        queue = deque(transmit.QueuedBlock(block, 0) for block in blocks)
        scheduler.packet_open = True
        window = transmit.ReplayWindow()
        window.debt = 50
        self.assertTrue(line.is_terminate(scheduler.position(queue, 200, window)))
        self.assertTrue(line.is_idle(scheduler.position(queue, 200, window)))
        self.assertEqual(scheduler.deleted, 0)
        self.assertTrue(line.is_start(scheduler.position(queue, 200, window)))
        self.assertEqual(scheduler.deleted, 1)
        self.assertEqual(window.debt, 49)

    def test_on_time_idle_is_kept(self):
        scheduler = transmit.BlockScheduler(forward_delay=100, delete_margin=6)
        queue = deque([transmit.QueuedBlock(line.IDLE_BLOCK, 0)])
        self.assertTrue(line.is_idle(scheduler.position(queue, 106)))
        self.assertEqual(scheduler.deleted, 0)
        self.assertEqual(scheduler.inserted, 0)


# ----------------------------------------------------------------------------
# Bench vectors
# ----------------------------------------------------------------------------

class VectorTest(unittest.TestCase):

    def test_lock_after_offset(self):
        rng = random.Random(7)
        blocks = traffic.packet_stream(rng, 16 * 50)
        codewords = traffic.far_end(rng, blocks, [0] * 16, [17] * 16)
        bits = [1, 0, 1] + line.line_bits([codeword.received for codeword in codewords])
        forwarded, slips = make_cases.lock_schedule(bits)
        self.assertEqual(slips, 3)
        self.assertEqual(forwarded[0], 3 + 8 * line.CODEWORD_BITS)

    def test_check_catches_a_corrupted_file(self):
        with tempfile.TemporaryDirectory() as directory:
            make_cases.workload(directory, "sample", 0x55, count=4)
            self.assertEqual(make_cases.check(directory, "sample"), [])

            path = os.path.join(directory, "sample.blocks.memh")
            with open(path) as handle:
                text = handle.readlines()
            text[70] = "%017X\n" % (int(text[70], 16) ^ 0x100)
            with open(path, "w") as handle:
                handle.writelines(text)
            self.assertEqual(make_cases.check(directory, "sample"), ["codeword 1: blocks differ"])


if __name__ == "__main__":
    unittest.main()
