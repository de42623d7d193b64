# ============================================================================
# traffic.py: far-end packet traffic, codewords and symbol errors
# ============================================================================

import random
import zlib

from model import line, rs_code

PREAMBLE = [0x55] * 6 + [0xD5]

# Frame lengths in octets and their weights, a mix of short and full frames
FRAME_LENGTHS = [
    (64,   7),
    (128,  1),
    (256,  1),
    (576,  3),
    (1024, 1),
    (1518, 3),
]

MINIMUM_GAP = 12   # idle characters between T and S


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def frame(rng, length):
    """Ethernet frame of the given length with a valid FCS."""
    body = bytes(rng.randrange(256) for _ in range(length - 4))
    fcs = zlib.crc32(body).to_bytes(4, "little")
    return list(body + fcs)


def frame_length(rng):
    if rng.random() < 0.25:
        return rng.randrange(64, 1519)
    lengths, weights = zip(*FRAME_LENGTHS)
    return rng.choices(lengths, weights)[0]


def packet_blocks(octets, lane):
    """Blocks of one packet: start, data and terminate blocks."""
    payload = PREAMBLE + octets
    first = 7 if lane == 0 else 3
    blocks = [line.start_block(payload[:first], lane)]
    rest = payload[first:]
    while len(rest) >= 8:
        blocks.append(line.data_block(rest[:8]))
        rest = rest[8:]
    blocks.append(line.terminate_block(rest))
    return blocks


def packet_stream(rng, count):
    """Exactly count blocks of packets at full load, ending between packets.

    Every packet keeps at least MINIMUM_GAP idle characters after its
    terminate character, which takes one idle block and a start in lane 0
    or lane 4. The stream opens with two idle blocks, and the last frame
    is shortened to fit.
    """
    blocks = [line.IDLE_BLOCK, line.IDLE_BLOCK]
    idle_after = 16
    while True:
        lane = 0 if idle_after >= MINIMUM_GAP else 4
        room = count - len(blocks) - 1
        length = min(frame_length(rng), 8 * room - 16)
        if length < 64:
            break
        packet = packet_blocks(frame(rng, length), lane)
        blocks.extend(packet)
        blocks.append(line.IDLE_BLOCK)
        idle_after = line.idle_characters_after_terminate(packet[-1]) + 8
    blocks.extend([line.IDLE_BLOCK] * (count - len(blocks)))
    return blocks


# ----------------------------------------------------------------------------
# Codewords and errors
# ----------------------------------------------------------------------------

class Codeword:
    """One codeword as the far end sends it, with the errors it meets."""

    def __init__(self, index, blocks, character, errors):
        self.index     = index
        self.blocks    = blocks
        self.character = character
        self.oam       = line.oam_field(index, character)
        self.sent      = rs_code.encode(line.message_symbols(blocks, self.oam))
        self.received  = list(self.sent)
        self.errors    = errors

    def inject(self, rng):
        positions = rng.sample(range(rs_code.CODE_LENGTH), self.errors)
        for position in positions:
            self.received[position] ^= rng.randrange(1, 1024)


def far_end(rng, blocks, characters, error_counts):
    """Codewords numbered from 0, with one MSG character each."""
    codewords = []
    for index, errors in enumerate(error_counts):
        chunk = blocks[line.BLOCKS_PER_CODEWORD * index:line.BLOCKS_PER_CODEWORD * (index + 1)]
        codeword = Codeword(index, chunk, characters[index], errors)
        codeword.inject(rng)
        codewords.append(codeword)
    return codewords
