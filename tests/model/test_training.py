# Training, start of data and repair

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pytest

from lrx.constants import DATA_LANES, IDENTITY_MAP, MARKER_PERIOD, PHY_LANES, TRAIN_MARK, TRAIN_SOD
from lrx.farend import data_word
from lrx.ring import CTRL_AUTO, CTRL_TRAIN
from lrx.sequencer import CLEAN, FAIL, LOCK_ERR, RUN, SKEW_ERR, SOD_ERR, fold, skew_delays
from lrx.system import Column, beats_whole


def first_words(column, count):
    words = column.words_out()[:count]
    sent = {word: (run, index) for run, index, word in column.farend.sent}
    return [sent.get(word) for word in words]


@pytest.fixture(scope="module")
def base_phase():
    # phase of an unskewed lane, used to place skews across the counter wrap
    column = Column()
    assert column.run_until(lambda: all(column.link.locked), 1000)
    return column.link.phase[0]


def test_fold_and_delay_arithmetic():
    assert [fold(value) for value in (0, 7, 8, 15, 16, -1)] == [0, 7, -8, -1, 0, -1]
    delays, too_large = skew_delays([15, 0] + [15] * 18, 4)
    assert delays[:2] == [1, 0] and not too_large
    delays, too_large = skew_delays([2, 14] + [2] * 18, 4)
    assert delays[:2] == [0, 4] and too_large


@pytest.mark.parametrize("depth", range(2, 7))
def test_arithmetic_edge_of_every_depth(depth):
    for start in range(16):
        spread = [(start + offset) % 16 for offset in range(depth + 1)]
        fits = [spread[0]] * 10 + [spread[-2]] * 10
        misses = [spread[0]] * 10 + [spread[-1]] * 10
        assert not skew_delays(fits, depth)[1]
        assert skew_delays(misses, depth)[1]


def skews_across_wrap(base_phase, spread, lane0_latest):
    offset = (15 - base_phase) % 16
    skew = [offset] * PHY_LANES
    if lane0_latest:
        skew[0] = offset + spread
    else:
        for lane in (5, 11, 17):
            skew[lane] = offset + spread
    return skew


@pytest.mark.parametrize("lane0_latest", [False, True])
@pytest.mark.parametrize("depth", range(2, 7))
def test_skew_across_wrap_trains(depth, lane0_latest, base_phase):
    skew = skews_across_wrap(base_phase, depth - 1, lane0_latest)
    shift = [lane % 8 for lane in range(PHY_LANES)]
    column = Column(deskew_depth=depth, skew=skew, shift=shift, seed=depth)
    assert column.train_to_run(), column.state_name()
    phases = set(column.link.phase)
    assert 15 in phases and (depth - 2) % 16 in phases
    print(f"depth {depth}: phases {sorted(phases)} delays {sorted(set(column.sequencer.delay))}")

    column.run(160)
    assert first_words(column, 4) == [(0, 0), (0, 1), (0, 2), (0, 3)]
    assert beats_whole(column.beats, column.farend)
    assert column.link.counters.parity == [0] * 16


@pytest.mark.parametrize("depth", range(2, 7))
def test_skew_of_depth_fails(depth, base_phase):
    skew = skews_across_wrap(base_phase, depth, False)
    column = Column(deskew_depth=depth, skew=skew)
    column.run_until(lambda: column.sequencer.state == FAIL, 2000)
    assert column.sequencer.state == FAIL
    assert column.sequencer.status & SKEW_ERR
    assert not column.link.cfg.train and not column.link.cfg.run


@pytest.mark.parametrize("seed", range(6))
def test_first_data_word_is_word_zero_of_a_beat(seed):
    rng = random.Random(seed)
    skew = [rng.randrange(4) for _ in range(PHY_LANES)]
    shift = [rng.randrange(8) for _ in range(PHY_LANES)]
    column = Column(skew=skew, shift=shift, sod_periods=rng.randrange(8), seed=seed, lag=rng.randint(1, 3))
    assert column.train_to_run()
    column.run(120)
    assert first_words(column, 8) == [(0, index) for index in range(8)]
    assert beats_whole(column.beats, column.farend)


def corrupt_first_sod(column, lanes):
    for lane in lanes:
        hit = {"done": False}

        def fault(time, value, hit=hit):
            if value == TRAIN_SOD and not hit["done"]:
                hit["done"] = True
                return 0x5A
            return value

        column.channel.faults[lane] = fault


def test_start_of_data_with_one_lane_in_error():
    column = Column(seed=3)
    corrupt_first_sod(column, [7])
    assert column.train_to_run()
    column.run(80)
    assert first_words(column, 4) == [(0, 0), (0, 1), (0, 2), (0, 3)]


def test_start_of_data_vote_threshold():
    # nine lanes in error leave 11 votes, which is enough
    column = Column(seed=4)
    corrupt_first_sod(column, range(9))
    assert column.train_to_run()
    assert column.sequencer.attempts == 1

    # ten lanes in error leave 10 votes, so the attempt times out and the retry runs
    column = Column(seed=4)
    corrupt_first_sod(column, range(10))
    seen = []
    column.run_until(lambda: seen.append(column.sequencer.flags) or column.sequencer.state == RUN, 4000)
    assert column.sequencer.state == RUN
    assert SOD_ERR in seen
    assert column.sequencer.attempts == 2
    column.run(80)
    assert first_words(column, 4) == [(1, 0), (1, 1), (1, 2), (1, 3)]


def test_invalid_word_disarms_the_vote():
    def data(run, index):
        if index == 6:
            return sum(TRAIN_SOD << (8 * lane) for lane in range(DATA_LANES))
        return data_word(run, index, 7)

    # lose start of data in a PHY reset, then send a data word that carries its value
    column = Column(seed=7, dbi="none")
    column.farend.data = data
    farend = column.farend
    assert column.run_until(lambda: farend.mode == "finish" and farend.position == 0 and farend.periods_left == 0, 4000)
    column.phy_reset = 2

    # the data word starts no run, so the attempt times out and the retry runs
    seen = []
    column.run_until(lambda: seen.append(column.sequencer.flags) or column.sequencer.state == RUN, 4000)
    print(f"attempts {column.sequencer.attempts}, SOD_ERR seen {SOD_ERR in seen}")
    assert column.sequencer.state == RUN
    assert SOD_ERR in seen and column.sequencer.attempts == 2
    column.run(80)
    assert first_words(column, 4) == [(1, 0), (1, 1), (1, 2), (1, 3)]


def test_marker_bytes_in_data_after_train_rises_count_no_error():
    # put the marker value in every data lane, 16 words apart and at its own place
    def data(run, index):
        word = data_word(run, index, 5)
        lane = index % MARKER_PERIOD
        return word | (TRAIN_MARK << (8 * lane))

    # A channel delay of 12 words keeps the pattern within 16 words of phy_train at
    # the pins, and data words still reach the link for over a marker period.
    column = Column(seed=5, dbi="none", skew=[12] * PHY_LANES)
    column.farend.data = data
    assert column.train_to_run()
    column.run(60)

    # retrain while data flows
    column.sequencer.write_ctrl(CTRL_TRAIN | CTRL_AUTO)
    column.run(8)
    assert column.train_to_run()
    print(f"training errors {column.link.counters.train}")
    assert column.sequencer.attempts == 1
    assert column.link.counters.train == [0] * 20
    column.run(120)
    assert beats_whole(column.beats, column.farend)


def test_repair_through_a_spare():
    def noise(time, value, rng=random.Random(11)):
        return rng.getrandbits(8)

    # a noisy physical lane 5 keeps logical lane 5 from locking
    column = Column()
    column.channel.faults[5] = noise
    column.run_until(lambda: column.sequencer.state == FAIL, 2000)
    assert column.sequencer.status == FAIL | LOCK_ERR | (3 << 12)
    assert not column.link.locked[5] and all(column.link.locked[:5])

    # the same lane with logical lane 5 moved to spare 20 at both ends
    repaired = list(IDENTITY_MAP)
    repaired[5] = 20
    column = Column(lane_map=repaired, shift=[3] * PHY_LANES)
    column.channel.faults[5] = noise
    assert column.train_to_run()
    assert column.link.phy_lane_off == (1 << 5) | (1 << 21)
    column.run(200)
    assert beats_whole(column.beats, column.farend)
    assert first_words(column, 2) == [(0, 0), (0, 1)]
    assert column.link.counters.parity == [0] * 16


@pytest.mark.parametrize("seed", range(4))
def test_training_error_counters(seed):
    rng = random.Random(seed)
    skew = [rng.randrange(4) for _ in range(PHY_LANES)]
    shift = [rng.randrange(8) for _ in range(PHY_LANES)]

    # a clean training counts nothing, even on lanes whose offset and delay were written
    column = Column(skew=skew, shift=shift, seed=seed)
    assert column.train_to_run()
    assert column.link.counters.train == [0] * 20

    # one fill word in error during CLEAN, once the lane's check runs, counts once on its own logical lane
    column = Column(skew=skew, shift=shift, seed=seed)
    column.run_until(lambda: column.sequencer.state == CLEAN and column.link.check_position[7] == 2, 1000)
    hit = column.channel.time + 3
    column.channel.faults[7] = lambda time, value: value ^ 0x10 if time == hit else value
    assert column.train_to_run()
    assert column.link.counters.train == [1 if lane == 7 else 0 for lane in range(20)]
