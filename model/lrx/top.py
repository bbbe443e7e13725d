# Receive buffer and switch port

from .constants import CNT_MAX, RXBUF_ROWS, SW_CREDITS, SW_FLUSH_CYC

ROW_BITS = 256


def beat_words(beat):
    return [(beat >> (128 * k)) & ((1 << 128) - 1) for k in range(4)]


class RxBuffer:
    def __init__(self, rows=RXBUF_ROWS):
        self.size = rows
        self.rows = [None] * rows
        self.committed = 0
        self.read = 0
        self.readable = 0
        self.expect_first = True
        self.admitted = False
        self.first_row = None
        self.tried_read = None
        self.dropped = 0
        self.overflow = False
        self.cut_beats = 0

    def free(self):
        return self.size - (self.committed - self.read)

    def beats(self):
        return (self.committed - self.read) // 2

    def write(self, valid, row, beat_valid=False):
        # a fall of lnk_valid after a first row discards that row
        if not valid:
            if not self.expect_first:
                self.cut_beats += 1
            self.expect_first = True
            return

        if self.expect_first:
            self.expect_first = False
            self.first_row = row
            self.tried_read = None
            self.admitted = self.free() >= 2
            if not self.admitted and beat_valid:
                self.tried_read = self.read
            elif not self.admitted:
                self._drop()
            return

        # A full buffer whose oldest beat was waiting at the port on the first row
        # keeps this beat only if that beat left on the same edge.
        self.expect_first = True
        if self.tried_read is not None:
            self.admitted = self.read != self.tried_read
            if not self.admitted:
                self._drop()

        # second row: commit the whole beat at once
        if self.admitted:
            self.rows[self.committed % self.size] = self.first_row
            self.rows[(self.committed + 1) % self.size] = row
            self.committed += 2

    def _drop(self):
        self.dropped = min(CNT_MAX, self.dropped + 1)
        self.overflow = True

    def pop_beat(self):
        if self.beats() == 0:
            return None
        first = self.rows[self.read % self.size]
        second = self.rows[(self.read + 1) % self.size]
        self.read += 2
        return first | (second << ROW_BITS)

    def waiting(self):
        return self.read < self.readable

    def take_beat(self):
        # Row 0 is read on the lclk_d4 edge before the one that takes the beat, so
        # only beats complete by the last port edge can leave.
        if not self.waiting():
            return None
        return self.pop_beat()

    def port_edge(self):
        self.readable = self.committed

    def clear(self):
        self.dropped = 0
        self.overflow = False


class SwitchPort:
    def __init__(self, source):
        self.source = source
        self.credits = SW_CREDITS
        self.valid = False
        self.data = None
        self.flush_left = 0
        self.transfers = []

    @property
    def flush(self):
        return self.flush_left > 0

    def reset(self, cycles=SW_FLUSH_CYC):
        self.valid = False
        self.data = None
        self.flush_left = cycles

    def step(self, ready, credit):
        # flush holds valid low and ignores credits, then refills them
        if self.flush_left:
            self.flush_left -= 1
            if self.flush_left == 0:
                self.credits = SW_CREDITS
            return None

        transfer = self.valid and ready
        beat = self.data if transfer else None
        if transfer:
            self.transfers.append(beat)
            self.valid = False
            self.data = None

        # a credit in the cycle of a transfer counts, and SW_CREDITS is the ceiling
        self.credits = min(SW_CREDITS, self.credits - int(transfer) + int(credit))

        if not self.valid and self.credits > 0:
            data = self.source()
            if data is not None:
                self.valid = True
                self.data = data
        return beat
