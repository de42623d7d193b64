# ============================================================================
# channel.py: CRC-6, OAM message channel and configuration registers
# ============================================================================

CRC_POLYNOMIAL = 0x03   # x^6 + x + 1 without its x^6 term
CRC_BITS       = 6

TYPE_REPLAY_LOW  = 0x2
TYPE_REPLAY_HIGH = 0x3
TYPE_WRITE       = 0x4
TYPE_READ        = 0x5
TYPE_STATUS      = 0x6

NIBBLES = {
    TYPE_REPLAY_LOW:  1,
    TYPE_REPLAY_HIGH: 1,
    TYPE_WRITE:       11,
    TYPE_READ:        3,
    TYPE_STATUS:      11,
}

START = 0x10
IDLE  = 0x00


# ----------------------------------------------------------------------------
# CRC-6
# ----------------------------------------------------------------------------

def crc6(bits):
    """Serial division, most significant bit first, register starting at 0.

    The shift register feeds the input bit in at its top, so the result is
    the remainder of M(x) x^6 divided by g(x), as in the usual CRC circuit.
    """
    register = 0
    for bit in bits:
        feedback = bit ^ (register >> (CRC_BITS - 1))
        register = (register << 1) & ((1 << CRC_BITS) - 1)
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def packet_bits(kind, address, data=None):
    bits = [(kind >> i) & 1 for i in (3, 2, 1, 0)]
    bits += [(address >> i) & 1 for i in (3, 2, 1, 0)]
    if data is not None:
        bits += [(data >> i) & 1 for i in range(31, -1, -1)]
    return bits


def packet_crc(kind, address, data=None):
    return crc6(packet_bits(kind, address, data))


# ----------------------------------------------------------------------------
# Message characters
# ----------------------------------------------------------------------------

def data_nibbles(data):
    return [(data >> shift) & 0xF for shift in range(28, -1, -4)]


def crc_nibbles(crc):
    return [(crc >> 4) & 0x3, crc & 0xF]


def write_message(address, data, crc_error=0):
    """Characters of a configuration write; crc_error is XORed into the CRC."""
    crc = packet_crc(TYPE_WRITE, address, data) ^ crc_error
    return [START | TYPE_WRITE, address] + data_nibbles(data) + crc_nibbles(crc)


def read_message(address, crc_error=0):
    crc = packet_crc(TYPE_READ, address) ^ crc_error
    return [START | TYPE_READ, address] + crc_nibbles(crc)


def status_message(address, data):
    crc = packet_crc(TYPE_STATUS, address, data)
    return [START | TYPE_STATUS, address] + data_nibbles(data) + crc_nibbles(crc)


def replay_message(sequence):
    kind = TYPE_REPLAY_HIGH if sequence & 0x10 else TYPE_REPLAY_LOW
    return [START | kind, sequence & 0xF]


# ----------------------------------------------------------------------------
# Receive parser
# ----------------------------------------------------------------------------

class Message:
    def __init__(self, kind, nibbles):
        self.kind    = kind
        self.nibbles = nibbles

    @property
    def address(self):
        return self.nibbles[0]

    @property
    def data(self):
        value = 0
        for nibble in self.nibbles[1:9]:
            value = (value << 4) | nibble
        return value

    @property
    def sequence(self):
        return ((self.kind & 1) << 4) | self.nibbles[0]

    @property
    def crc(self):
        return ((self.nibbles[-2] & 0x3) << 4) | self.nibbles[-1]

    @property
    def crc_good(self):
        if self.kind in (TYPE_WRITE, TYPE_STATUS):
            return self.crc == packet_crc(self.kind, self.address, self.data)
        if self.kind == TYPE_READ:
            return self.crc == packet_crc(self.kind, self.address)
        return True


class MessageParser:
    """Assembles messages from the MSG characters of forwarded codewords."""

    def __init__(self):
        self.kind    = None
        self.nibbles = []
        self.dropped = 0

    def abandon(self):
        self.kind    = None
        self.nibbles = []

    def feed(self, character):
        """Take one character; return a completed Message or None."""
        if character & START:
            if self.kind is not None:
                self.dropped += 1
            kind = character & 0xF
            self.abandon()
            if kind in NIBBLES:
                self.kind = kind
            return None
        if self.kind is None:
            return None
        self.nibbles.append(character & 0xF)
        if len(self.nibbles) < NIBBLES[self.kind]:
            return None
        message = Message(self.kind, self.nibbles)
        self.abandon()
        return message


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

CONTROL        = 0x0
LOCK           = 0x1
FORWARD_DELAY  = 0x2
DELETE_MARGIN  = 0x3
STATUS         = 0x4
CORRECTED_A    = 0x5
CORRECTED_B    = 0x6
UNCORRECTABLE  = 0x7
LOCK_LOSS      = 0x8
REPLAYED       = 0x9
REPLAY_REFUSED = 0xA
CONFIG_ERRORS  = 0xB
IDLE_INSERTED  = 0xC
IDLE_DELETED   = 0xD
FAULTS         = 0xE
SCRATCH        = 0xF

# Address, writable mask and reset value of the read-write registers
READ_WRITE = {
    CONTROL:       (0x0000001F, 0x00000000),
    LOCK:          (0x0000000F, 0x00000004),
    FORWARD_DELAY: (0x00000FFF, None),
    DELETE_MARGIN: (0x000000FF, 0x00000006),
    SCRATCH:       (0xFFFFFFFF, 0x00000000),
}

# Counter fields as (low bit, width)
COUNTER_FIELDS = {
    CORRECTED_A:    [(0, 32)],
    CORRECTED_B:    [(0, 32)],
    UNCORRECTABLE:  [(0, 16), (16, 16)],
    LOCK_LOSS:      [(0, 16), (16, 16)],
    REPLAYED:       [(0, 16), (16, 16)],
    REPLAY_REFUSED: [(0, 8), (8, 8), (16, 8), (24, 8)],
    CONFIG_ERRORS:  [(0, 16), (16, 16)],
    IDLE_INSERTED:  [(0, 16), (16, 16)],
    IDLE_DELETED:   [(0, 16), (16, 16)],
    FAULTS:         [(0, 8), (8, 8), (16, 8), (24, 8)],
}


class Registers:
    """Register file as seen through the message channel of port A."""

    def __init__(self, forward_delay=None):
        self.values = {}
        for address, (mask, reset) in READ_WRITE.items():
            self.values[address] = reset
        if forward_delay is not None:
            self.values[FORWARD_DELAY] = forward_delay
        for address in COUNTER_FIELDS:
            self.values[address] = 0
        self.values[STATUS] = None

    def write(self, address, data):
        if address in READ_WRITE:
            self.values[address] = data & READ_WRITE[address][0]
        elif address in COUNTER_FIELDS:
            self.values[address] = 0

    def read(self, address):
        return self.values[address]

    def count(self, address, field=0, amount=1):
        low, width = COUNTER_FIELDS[address][field]
        limit = (1 << width) - 1
        value = self.values[address]
        current = (value >> low) & limit
        updated = min(limit, current + amount)
        self.values[address] = (value & ~(limit << low)) | (updated << low)


# ----------------------------------------------------------------------------
# Configuration unit of port A
# ----------------------------------------------------------------------------

class ConfigurationUnit:
    """Parser and registers of port A, one forwarded codeword at a time.

    A status response occupies transmit A for one new codeword per
    character, so a read is taken only when the previous response has
    left; response_codewords is that time counted in received codewords.
    """

    def __init__(self, response_codewords=14, forward_delay=None):
        self.parser       = MessageParser()
        self.registers    = Registers(forward_delay)
        self.responses    = []
        self.config_error_pulses = 0
        self.response_codewords  = response_codewords
        self.response_busy_until = -1
        self.replay_requests     = []

    def codeword(self, index, oam, good):
        if not good:
            self.registers.count(UNCORRECTABLE, 0)
            self.parser.abandon()
            return
        dropped = self.parser.dropped
        message = self.parser.feed((oam >> 5) & 0x1F)
        if self.parser.dropped != dropped:
            self.registers.count(CONFIG_ERRORS, 1)
        if message is None:
            return

        if message.kind in (TYPE_REPLAY_LOW, TYPE_REPLAY_HIGH):
            self.replay_requests.append((index, message.sequence))
            return
        if message.kind == TYPE_STATUS:
            return
        if not message.crc_good:
            self.registers.count(CONFIG_ERRORS, 0)
            self.config_error_pulses += 1
            return

        if message.kind == TYPE_WRITE:
            self.registers.write(message.address, message.data)
            return
        if index <= self.response_busy_until:
            self.registers.count(CONFIG_ERRORS, 1)
            return
        value = self.registers.read(message.address)
        self.responses.append((index, message.address, value))
        self.response_busy_until = index + self.response_codewords
