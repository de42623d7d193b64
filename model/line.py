# ============================================================================
# line.py: codeword bits, scrambler, 65-bit blocks and OAM field
# ============================================================================

from model import rs_code

CODEWORD_BITS       = 3600
BLOCK_BITS          = 65
BLOCKS_PER_CODEWORD = 50
OAM_FIRST_BIT       = 3250
WORD_BITS           = 32

# ----------------------------------------------------------------------------
# Block types
# ----------------------------------------------------------------------------

TYPE_IDLE_OR_ERROR = 0x1E
TYPE_START_0       = 0x78
TYPE_START_4       = 0x33
ERROR_CHARACTER    = 0x1E

# Terminate type, data octets before T, idle characters after T
TERMINATE_TYPES = {
    0x87: 0,
    0x99: 1,
    0xAA: 2,
    0xB4: 3,
    0xCC: 4,
    0xD2: 5,
    0xE1: 6,
    0xFF: 7,
}
TERMINATE_BY_LENGTH = {length: kind for kind, length in TERMINATE_TYPES.items()}

IDLE_BLOCK  = 1 | (TYPE_IDLE_OR_ERROR << 1)
ERROR_BLOCK = IDLE_BLOCK
for _character in range(8):
    ERROR_BLOCK |= ERROR_CHARACTER << (9 + 7 * _character)


def is_control(block):
    return block & 1 == 1


def block_type(block):
    return (block >> 1) & 0xFF if is_control(block) else None


def is_idle(block):
    return block == IDLE_BLOCK


def is_error(block):
    return block == ERROR_BLOCK


def is_start(block):
    return block_type(block) in (TYPE_START_0, TYPE_START_4)


def is_terminate(block):
    return block_type(block) in TERMINATE_TYPES


def idle_characters_after_terminate(block):
    return 7 - TERMINATE_TYPES[block_type(block)]


def data_block(octets):
    block = 0
    for k, octet in enumerate(octets):
        block |= octet << (8 * k + 1)
    return block


def control_block(kind, payload):
    """Control block from its type and the 56 bits b[9] to b[64]."""
    return 1 | (kind << 1) | (payload << 9)


def start_block(octets, lane):
    """Start block with S in lane 0 (seven octets) or lane 4 (three)."""
    if lane == 0:
        payload = 0
        for k, octet in enumerate(octets):
            payload |= octet << (8 * k)
        return control_block(TYPE_START_0, payload)
    payload = 0
    for k, octet in enumerate(octets):
        payload |= octet << (32 + 8 * k)
    return control_block(TYPE_START_4, payload)


def terminate_block(octets):
    """Terminate block after 0 to 7 last data octets; idle characters are 0."""
    payload = 0
    for k, octet in enumerate(octets):
        payload |= octet << (8 * k)
    return control_block(TERMINATE_BY_LENGTH[len(octets)], payload)


# ----------------------------------------------------------------------------
# Message bits and symbols
# ----------------------------------------------------------------------------

def message_symbols(blocks, oam):
    """Pack 50 blocks and the OAM field into 326 message symbols."""
    if len(blocks) != BLOCKS_PER_CODEWORD:
        raise ValueError("a codeword carries %d blocks" % BLOCKS_PER_CODEWORD)
    value = 0
    for j, block in enumerate(blocks):
        value |= block << (BLOCK_BITS * j)
    value |= oam << OAM_FIRST_BIT
    return [(value >> (10 * k)) & 0x3FF for k in range(rs_code.MESSAGE_LENGTH)]


def unpack_message(symbols):
    """Return the 50 blocks and the OAM field of a codeword."""
    value = 0
    for k in range(rs_code.MESSAGE_LENGTH):
        value |= symbols[k] << (10 * k)
    mask = (1 << BLOCK_BITS) - 1
    blocks = [(value >> (BLOCK_BITS * j)) & mask for j in range(BLOCKS_PER_CODEWORD)]
    oam = (value >> OAM_FIRST_BIT) & 0x3FF
    return blocks, oam


def oam_field(sequence, character):
    return (sequence & 0x1F) | ((character & 0x1F) << 5)


def codeword_bits(symbols):
    return [(symbols[n // 10] >> (n % 10)) & 1 for n in range(CODEWORD_BITS)]


def bits_to_symbols(bits):
    symbols = []
    for k in range(rs_code.CODE_LENGTH):
        symbol = 0
        for j in range(10):
            symbol |= bits[10 * k + j] << j
        symbols.append(symbol)
    return symbols


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------

def _scrambler_sequence():
    sequence = [1] * 58
    for n in range(58, CODEWORD_BITS):
        sequence.append(sequence[n - 39] ^ sequence[n - 58])
    return sequence


SCRAMBLER = _scrambler_sequence()


def scramble(bits):
    """Additive, restarted at every codeword, so it is its own inverse."""
    return [bit ^ mask for bit, mask in zip(bits, SCRAMBLER)]


# ----------------------------------------------------------------------------
# Line words
# ----------------------------------------------------------------------------

def line_bits(codewords):
    """Scrambled line bits of codewords sent back to back."""
    bits = []
    for symbols in codewords:
        bits.extend(scramble(codeword_bits(symbols)))
    return bits


def pack_words(bits):
    """32-bit words, bit 0 first in time; the last word is padded with 0."""
    words = []
    for start in range(0, len(bits), WORD_BITS):
        word = 0
        for i, bit in enumerate(bits[start:start + WORD_BITS]):
            word |= bit << i
        words.append(word)
    return words


def unpack_words(words):
    bits = []
    for word in words:
        bits.extend((word >> i) & 1 for i in range(WORD_BITS))
    return bits


def receive_codeword(bits, boundary):
    """Descrambled symbols of the codeword that starts at a bit boundary."""
    chunk = bits[boundary:boundary + CODEWORD_BITS]
    if len(chunk) < CODEWORD_BITS:
        return None
    return bits_to_symbols(scramble(chunk))
