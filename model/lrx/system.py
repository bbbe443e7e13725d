# One link column, far end to switch

from collections import deque

from .constants import DESKEW_DEPTH, IDENTITY_MAP, WORDS_PER_BEAT
from .ebuf import ElasticBuffer
from .farend import Channel, FarEnd
from .link import Link
from .sequencer import RUN, STATE_NAMES, LinkStatus, Sequencer
from .top import RxBuffer, SwitchPort, beat_words

PHY_TRAIN_DELAY = 6


class Switch:
    def __init__(self, ready=None, credit_delay=4):
        self.ready = ready or (lambda cycle: True)
        self.credit_delay = credit_delay
        self.owed = deque()
        self.cycle = 0

    def inputs(self):
        ready = self.ready(self.cycle)
        credit = bool(self.owed) and self.owed[0] <= self.cycle
        if credit:
            self.owed.popleft()
        return ready, credit

    def took(self, beat):
        if beat is not None:
            self.owed.append(self.cycle + self.credit_delay)
        self.cycle += 1


class Column:
    def __init__(self, deskew_depth=DESKEW_DEPTH, lane_map=IDENTITY_MAP, skew=None, shift=None,
                 lag=2, sod_periods=1, seed=0, dbi="random", switch=None, auto=True):
        self.farend = FarEnd(lane_map, sod_periods=sod_periods, seed=seed, dbi=dbi)
        self.channel = Channel(skew, shift)
        self.train_pipe = deque([False] * PHY_TRAIN_DELAY, maxlen=PHY_TRAIN_DELAY)
        self.ebuf = ElasticBuffer(self._phy_word, lag=lag)
        self.link = Link(deskew_depth)
        self.sequencer = Sequencer(deskew_depth, auto=auto)
        self.sequencer.staged = list(lane_map)
        self.rxbuf = RxBuffer()
        self.port = SwitchPort(self.rxbuf.take_beat)
        self.switch = switch or Switch()
        self.cycle = 0
        self.phy_reset = 0
        self.writes = {}
        self.beats = []

    def _phy_word(self):
        return self.channel.transmit(self.farend.next_word(self.train_pipe[0]))

    def status(self):
        link = self.link
        return LinkStatus(self.ebuf.ok, self.ebuf.err, list(link.locked), list(link.offset),
                          list(link.phase), link.train_ok, link.running)

    def _apply_cfg(self):
        cfg = self.link.cfg
        sequencer = self.sequencer
        cfg.sel = list(sequencer.sel)
        cfg.bitoff = list(sequencer.bitoff)
        cfg.delay = list(sequencer.delay)
        cfg.train = sequencer.train
        cfg.run = sequencer.run
        cfg.clear = sequencer.clear
        if sequencer.clear:
            self.ebuf.clear()

    def step(self):
        # lclk_d4 edge: sequencer, then the configuration it drives
        if self.cycle % 4 == 0:
            self.sequencer.step(self.status())
            self._apply_cfg()

        self.train_pipe.append(self.link.cfg.train)
        writes = self.writes.get(self.cycle, 1)
        word, valid = self.ebuf.step(writes, phy_reset=self.phy_reset > 0)
        if self.phy_reset:
            self.phy_reset -= 1
        row = self.link.step(word, valid)

        # lclk_d2 edge: receive buffer; lclk_d4 edge: switch port
        if row is not None:
            port_edge = self.cycle % 4 == 3
            self.rxbuf.write(*row, beat_valid=port_edge and self.rxbuf.waiting())
            if port_edge:
                ready, credit = self.switch.inputs()
                beat = self.port.step(ready, credit)
                self.switch.took(beat)
                if beat is not None:
                    self.beats.append(beat)
                self.rxbuf.port_edge()
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit):
        for _ in range(limit):
            if condition():
                return True
            self.step()
        return condition()

    def train_to_run(self, limit=4000):
        return self.run_until(lambda: self.sequencer.state == RUN, limit)

    def state_name(self):
        return STATE_NAMES[self.sequencer.state]

    def words_out(self):
        return [word for beat in self.beats for word in beat_words(beat)]


def beats_whole(beats, farend, run=None):
    # every beat holds four consecutive data words starting at a multiple of four
    index = {word: (r, i) for r, i, word in farend.sent}
    for beat in beats:
        places = [index.get(word) for word in beat_words(beat)]
        if None in places:
            return False
        first_run, first = places[0]
        if first % WORDS_PER_BEAT:
            return False
        if places != [(first_run, first + k) for k in range(WORDS_PER_BEAT)]:
            return False
        if run is not None and first_run != run:
            return False
    return True

