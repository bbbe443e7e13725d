# Link partition word model

from collections import deque
from dataclasses import dataclass, field

from .constants import (
    CNT_MAX,
    DATA_LANES,
    DESKEW_DEPTH,
    DESKEW_DEPTH_MAX,
    DESKEW_DEPTH_MIN,
    IDENTITY_MAP,
    LANE_DBI,
    LANE_PAR,
    LOG_LANES,
    MARKER_PERIOD,
    PHY_LANES,
    SOD_VOTES,
    TRAIN_FILL,
    TRAIN_HOLD,
    TRAIN_MARK,
    TRAIN_SOD,
    WORDS_PER_BEAT,
    WORDS_PER_ROW,
)
from .farend import parity8

CSR_TRAIN_BASE = 0
CSR_PARITY_BASE = 32


@dataclass
class LinkConfig:
    sel: list = field(default_factory=lambda: list(IDENTITY_MAP))
    bitoff: list = field(default_factory=lambda: [0] * LOG_LANES)
    delay: list = field(default_factory=lambda: [0] * LOG_LANES)
    train: bool = False
    run: bool = False
    clear: bool = False


class ErrorCounters:
    def __init__(self):
        self.train = [0] * LOG_LANES
        self.parity = [0] * DATA_LANES

    def clear(self):
        self.train = [0] * LOG_LANES
        self.parity = [0] * DATA_LANES

    def read(self, address):
        if CSR_TRAIN_BASE <= address < CSR_TRAIN_BASE + LOG_LANES:
            return self.train[address - CSR_TRAIN_BASE]
        if CSR_PARITY_BASE <= address < CSR_PARITY_BASE + DATA_LANES:
            return self.parity[address - CSR_PARITY_BASE]
        return 0


def crossbar(word, sel):
    return [word[select] if select < PHY_LANES else 0 for select in sel]


def lane_off(sel):
    used = {select for select in sel if select < PHY_LANES}
    return sum(1 << lane for lane in range(PHY_LANES) if lane not in used)


def decode_word(lanes, counters=None):
    # undo DBI and check byte parity over the byte as sent and its DBI bit
    word = 0
    for j in range(DATA_LANES):
        group, bit = divmod(j, 8)
        sent = lanes[j]
        invert = (lanes[LANE_DBI[group]] >> bit) & 1
        parity = (lanes[LANE_PAR[group]] >> bit) & 1
        if counters is not None and parity8(sent) ^ invert != parity:
            counters.parity[j] = min(CNT_MAX, counters.parity[j] + 1)
        word |= (sent ^ (0xFF if invert else 0x00)) << (8 * j)
    return word


class Link:
    def __init__(self, deskew_depth=DESKEW_DEPTH):
        if not DESKEW_DEPTH_MIN <= deskew_depth <= DESKEW_DEPTH_MAX:
            raise ValueError("DESKEW_DEPTH must be 2 to 6")
        self.depth = deskew_depth
        self.cfg = LinkConfig()
        self.counters = ErrorCounters()
        self.cycle = 0
        self.counter = 0
        self.previous = [0] * LOG_LANES
        self.previous_valid = False
        self.lanes = [deque([(0, False)] * deskew_depth, maxlen=deskew_depth) for _ in range(LOG_LANES)]
        self.train_seen = False
        self.train_hold = 0
        self.clear_seen = False
        self._clear_lock()
        self.running = False
        self.armed = False
        self.run_seen = False
        self.beat_position = 0
        self.gear = []
        self.deskewed = []
        self.setting = [(0, 0)] * LOG_LANES

    def _clear_lock(self):
        self.hunt = [[None] * 8 for _ in range(LOG_LANES)]
        self.locked = [False] * LOG_LANES
        self.offset = [0] * LOG_LANES
        self.phase = [0] * LOG_LANES
        self.last_marker = [None] * LOG_LANES
        self.check_position = [None] * LOG_LANES
        self.error_window = deque(maxlen=MARKER_PERIOD)

    @property
    def train_ok(self):
        return self.cfg.train and not self.train_hold and all(self.locked) and not any(self.error_window)

    @property
    def phy_lane_off(self):
        return lane_off(self.cfg.sel)

    def _hunt(self, lane, window, phase):
        if self.locked[lane]:
            if self.cycle - self.last_marker[lane] != MARKER_PERIOD:
                return
            if (window >> self.offset[lane]) & 0xFF == TRAIN_MARK:
                self.last_marker[lane] = self.cycle
                self.phase[lane] = phase
            else:
                self.locked[lane] = False
                self.hunt[lane] = [None] * 8
            return

        # look for the marker at every offset at once
        for offset in range(8):
            if (window >> offset) & 0xFF != TRAIN_MARK:
                continue
            if self.hunt[lane][offset] == self.cycle - MARKER_PERIOD:
                self.locked[lane] = True
                self.offset[lane] = offset
                self.phase[lane] = phase
                self.last_marker[lane] = self.cycle
            self.hunt[lane][offset] = self.cycle

    def _check(self, lanes):
        error = False
        for lane, value in enumerate(lanes):
            if not self.locked[lane]:
                self.check_position[lane] = None
                continue
            position = self.check_position[lane]
            if position is None:
                if value == TRAIN_MARK:
                    self.check_position[lane] = 1
                continue
            expected = TRAIN_MARK if position == 0 else TRAIN_FILL
            if value != expected:
                error = True
                self.counters.train[lane] = min(CNT_MAX, self.counters.train[lane] + 1)
                if value == TRAIN_MARK:
                    self.check_position[lane] = 1
                    continue
            self.check_position[lane] = (position + 1) % MARKER_PERIOD
        self.error_window.append(error)

    def _cut(self):
        # drop a half-filled row, so the top sees an odd row count only for a cut beat
        self.running = False
        if len(self.gear) % WORDS_PER_ROW:
            self.gear.pop()

    def step(self, word, valid):
        cfg = self.cfg
        self.cycle += 1
        phase = self.counter
        self.counter = (self.counter + 1) % MARKER_PERIOD

        # restart the hunt on a rising cfg_train
        if cfg.train and not self.train_seen:
            self._clear_lock()
            self.train_hold = TRAIN_HOLD
        self.train_seen = cfg.train

        # arm the start-of-data vote on a rising cfg_run
        if cfg.run and not self.run_seen:
            self.armed = True
        if not cfg.run:
            self.armed = False
        self.run_seen = cfg.run

        # crossbar
        lanes = crossbar(word if valid else [0] * PHY_LANES, cfg.sel)

        # word alignment and marker hunt
        aligned_valid = valid and self.previous_valid
        aligned = []
        for lane in range(LOG_LANES):
            window = (lanes[lane] << 8) | self.previous[lane]
            aligned.append((window >> cfg.bitoff[lane]) & 0xFF)
            if cfg.train and aligned_valid:
                self._hunt(lane, window, phase)
        self.previous = lanes
        self.previous_valid = valid

        # deskew, clamped to the last tap
        deskewed = []
        deskewed_valid = True
        for lane in range(LOG_LANES):
            history = self.lanes[lane]
            history.appendleft((aligned[lane], aligned_valid))
            value, lane_valid = history[min(cfg.delay[lane], self.depth - 1)]
            deskewed.append(value)
            deskewed_valid = deskewed_valid and lane_valid
        self.deskewed = deskewed

        # A lane whose offset or delay was just written jumps in its pattern. Restart its
        # check at the next marker, so a clean training leaves the training-error counters at 0.
        setting = list(zip(cfg.bitoff, cfg.delay))
        for lane in range(LOG_LANES):
            if setting[lane] != self.setting[lane]:
                self.check_position[lane] = None
        self.setting = setting

        # Hold the check off for 4 marker periods after train rises. Data words still
        # arrive for a while, and marker bytes 16 words apart among them can lock a lane.
        if self.train_hold:
            self.train_hold -= 1
            self.check_position = [None] * LOG_LANES
        elif cfg.train and deskewed_valid:
            self._check(deskewed)

        # an invalid word disarms the vote, since start of data may have gone with it
        if not deskewed_valid:
            self.armed = False

        # run state
        if self.running:
            if not deskewed_valid:
                self._cut()
            elif not cfg.run and self.beat_position == 0:
                self.running = False
            else:
                self.gear.append(decode_word(deskewed, self.counters))
                self.beat_position = (self.beat_position + 1) % WORDS_PER_BEAT
        elif self.armed and deskewed_valid:
            votes = sum(value == TRAIN_SOD for value in deskewed)
            if votes >= SOD_VOTES:
                self.running = True
                self.armed = False
                self.beat_position = 0

        # clear wins over an error counted in the same cycle
        if cfg.clear and not self.clear_seen:
            self.counters.clear()
        self.clear_seen = cfg.clear

        # gear, one row per lclk_d2 cycle
        if self.cycle % 2:
            return None
        if len(self.gear) >= WORDS_PER_ROW:
            first, second = self.gear[:WORDS_PER_ROW]
            del self.gear[:WORDS_PER_ROW]
            return True, first | (second << 128)
        return False, None
