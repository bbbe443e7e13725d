# Training and repair sequencer

from .constants import DESKEW_DEPTH, IDENTITY_MAP, LOG_LANES, MARKER_PERIOD

IDLE, COMMIT, LOCK, SKEW, CLEAN, SOD, RUN, FAIL = range(8)
STATE_NAMES = ("IDLE", "COMMIT", "LOCK", "SKEW", "CLEAN", "SOD", "RUN", "FAIL")

LOCK_ERR = 1 << 4
SKEW_ERR = 1 << 5
CLEAN_ERR = 1 << 6
SOD_ERR = 1 << 7
EBUF_ERR = 1 << 8
RXBUF_OVF = 1 << 9
LINK_DOWN = 1 << 10

LOCK_TIMEOUT = 64
SKEW_WAIT = 2
CLEAN_CYCLES = 16
CLEAN_TIMEOUT = 128
SOD_TIMEOUT = 64
ATTEMPTS = 3


def fold(value, period=MARKER_PERIOD):
    value %= period
    return value - period if value >= period // 2 else value


def skew_delays(phases, depth=DESKEW_DEPTH, period=MARKER_PERIOD):
    # phases relative to logical lane 0, folded, and delayed up to the latest lane
    folded = [fold(phase - phases[0], period) for phase in phases]
    latest = max(folded)
    delays = [latest - own for own in folded]
    return delays, any(delay >= depth for delay in delays)


class LinkStatus:
    def __init__(self, ebuf_ok=False, ebuf_err=False, locked=None, offset=None, phase=None,
                 train_ok=False, run=False):
        self.ebuf_ok = ebuf_ok
        self.ebuf_err = ebuf_err
        self.locked = locked or [False] * LOG_LANES
        self.offset = offset or [0] * LOG_LANES
        self.phase = phase or [0] * LOG_LANES
        self.train_ok = train_ok
        self.run = run


class Sequencer:
    def __init__(self, deskew_depth=DESKEW_DEPTH, auto=True):
        self.depth = deskew_depth
        self.auto = auto
        self.state = COMMIT if auto else IDLE
        self.flags = 0
        self.sticky = 0
        self.attempts = 0
        self.timer = 0
        self.staged = list(IDENTITY_MAP)
        self.sel = list(IDENTITY_MAP)
        self.bitoff = [0] * LOG_LANES
        self.delay = [0] * LOG_LANES
        self.train = False
        self.run = False
        self.clear = False
        self.request = None
        self.clear_request = False
        self.link_down = False
        self.history = []

    def reset(self):
        self.__init__(self.depth)

    @property
    def status(self):
        down = LINK_DOWN if self.link_down else 0
        return self.state | self.flags | self.sticky | down | (min(self.attempts, 3) << 12)

    def lane_setting(self, lane):
        return self.sel[lane] | (self.bitoff[lane] << 5) | (self.delay[lane] << 8)

    def write_ctrl(self, value):
        if value & 1:
            self.request = "train"
        elif value & 2:
            self.request = "stop"
        if value & 4:
            self.clear_request = True
        self.auto = bool(value & 8)

    def _enter(self, state):
        self.state = state
        self.timer = 0

    def _start(self):
        self.attempts = 0
        self._enter(COMMIT)

    def _retry(self, flag):
        self.flags = flag
        self.train = False
        if self.attempts >= ATTEMPTS:
            self.run = False
            self._enter(FAIL)
        else:
            self._enter(COMMIT)

    def step(self, status):
        self.history.append(self.state)

        # LINK_DOWN takes the CLEAR pulse of the cycle that ends on this edge,
        # and a drop on this edge wins over it
        dropped = self.state == RUN and not status.run
        if self.clear:
            self.link_down = False
        if dropped:
            self.link_down = True
        self.clear = False

        # ring writes go first
        if self.clear_request:
            self.clear = True
            self.sticky = 0
            self.clear_request = False
        if self.request == "train":
            self._start()
        elif self.request == "stop":
            self.run = False
            self.train = False
            self._enter(IDLE)
        self.request = None

        if status.ebuf_err and not self.clear:
            self.sticky |= EBUF_ERR
        self.timer += 1

        if self.state == COMMIT:
            self.sel = list(self.staged)
            self.bitoff = [0] * LOG_LANES
            self.delay = [0] * LOG_LANES
            self.run = False
            self.train = True
            self.flags = 0
            self.attempts += 1
            self._enter(LOCK)

        elif self.state == LOCK:
            if status.ebuf_ok and all(status.locked):
                self.bitoff = list(status.offset)
                self._enter(SKEW)
            elif self.timer >= LOCK_TIMEOUT:
                self._retry(LOCK_ERR)

        elif self.state == SKEW:
            if self.timer >= SKEW_WAIT:
                delays, too_large = skew_delays(status.phase, self.depth)
                if too_large:
                    self.flags = SKEW_ERR
                    self.train = False
                    self._enter(FAIL)
                else:
                    self.delay = delays
                    self._enter(CLEAN)
                    self.clean_run = 0

        elif self.state == CLEAN:
            self.clean_run = self.clean_run + 1 if status.train_ok else 0
            if self.clean_run >= CLEAN_CYCLES:
                self.train = False
                self.run = True
                self._enter(SOD)
            elif self.timer >= CLEAN_TIMEOUT:
                self._retry(CLEAN_ERR)

        elif self.state == SOD:
            if status.run:
                self._enter(RUN)
            elif self.timer >= SOD_TIMEOUT:
                self._retry(SOD_ERR)

        elif self.state == RUN:
            if not status.run:
                if self.auto:
                    self._start()
                else:
                    self.run = False
                    self._enter(IDLE)

        return self.state
