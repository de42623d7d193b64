# ============================================================================
# transmit.py: replay window and idle insertion and deletion
# ============================================================================

from collections import deque

from model import line

WINDOW              = 24
SEQUENCE_MODULUS    = 32
REPLAY_LIMIT        = 5
DEBT_PER_REPLAY     = 50
IDLE_GAP_CHARACTERS = 4

ACCEPTED = "accepted"
IGNORED  = "ignored"
REFUSED  = "refused"


# ----------------------------------------------------------------------------
# Replay window
# ----------------------------------------------------------------------------

class ReplayWindow:
    """Sequence numbers, retransmit window and replay debt of one transmitter."""

    def __init__(self):
        self.started  = 0
        self.debt     = 0
        self.pending  = deque()
        self.replayed = 0
        self.ignored  = 0
        self.refused  = 0

    @property
    def outstanding(self):
        return -(-self.debt // DEBT_PER_REPLAY)

    def in_window(self, sequence):
        """The last 24 new codewords, counting the one still being written."""
        for age in range(min(WINDOW, self.started)):
            if (self.started - 1 - age) % SEQUENCE_MODULUS == sequence:
                return True
        return False

    def request(self, sequence):
        # The window is checked first, so a request outside it is ignored
        # even when the limit is reached.
        if not self.in_window(sequence):
            self.ignored += 1
            return IGNORED
        if self.outstanding >= REPLAY_LIMIT:
            self.refused += 1
            return REFUSED
        self.debt += DEBT_PER_REPLAY
        self.replayed += 1
        self.pending.append(sequence)
        return ACCEPTED

    def next_codeword(self):
        """Return (sequence, is_replay) for the codeword that starts now."""
        if self.pending:
            return self.pending.popleft(), True
        sequence = self.started % SEQUENCE_MODULUS
        self.started += 1
        return sequence, False

    def idle_deleted(self):
        self.debt = max(0, self.debt - 1)


# ----------------------------------------------------------------------------
# Block positions
# ----------------------------------------------------------------------------

class QueuedBlock:
    def __init__(self, block, arrival):
        self.block   = block
        self.arrival = arrival


class BlockScheduler:
    """Rules applied at each block position of a transmitted codeword."""

    def __init__(self, forward_delay, delete_margin=6):
        self.forward_delay = forward_delay
        self.delete_margin = delete_margin
        self.packet_open   = False
        self.idle_since_terminate = 8 * line.BLOCKS_PER_CODEWORD
        self.inserted  = 0
        self.deleted   = 0
        self.underruns = 0

    def _due(self, entry, now):
        return now - entry.arrival >= self.forward_delay

    def _late(self, entry, now):
        return now - entry.arrival - self.forward_delay > self.delete_margin

    def _send(self, block):
        if line.is_start(block):
            self.packet_open = True
        elif line.is_terminate(block):
            self.packet_open = False
            self.idle_since_terminate = line.idle_characters_after_terminate(block)
        elif line.is_error(block):
            self.packet_open = False
        elif line.is_idle(block):
            self.idle_since_terminate += 8
        return block

    def position(self, queue, now, window=None):
        """Choose the block sent at one position; queue is a deque."""

        # Rule 1: inside a packet
        if self.packet_open:
            if queue:
                return self._send(queue.popleft().block)
            self.underruns += 1
            return self._send(line.ERROR_BLOCK)

        # Rule 2: late idle blocks, at most two per position
        for _ in range(2):
            if not queue:
                break
            head = queue[0]
            deletable = (line.is_idle(head.block)
                         and self.idle_since_terminate >= IDLE_GAP_CHARACTERS
                         and self._late(head, now))
            if not deletable:
                break
            queue.popleft()
            self.deleted += 1
            if window is not None:
                window.idle_deleted()

        # Rule 3: nothing due between packets
        if not queue or not self._due(queue[0], now):
            self.inserted += 1
            return self._send(line.IDLE_BLOCK)

        # Rule 4
        return self._send(queue.popleft().block)
