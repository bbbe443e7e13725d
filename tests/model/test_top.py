# Receive buffer and switch port

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from lrx.constants import CNT_MAX, RXBUF_ROWS, SW_CREDITS, SW_FLUSH_CYC
from lrx.system import Column, Switch, beats_whole
from lrx.top import RxBuffer, SwitchPort


def write_beat(buffer, number):
    buffer.write(True, 2 * number)
    buffer.write(True, 2 * number + 1)


def test_whole_beat_admission_and_drop_count():
    buffer = RxBuffer()
    for number in range(RXBUF_ROWS // 2 + 3):
        write_beat(buffer, number)
    assert buffer.beats() == 32
    assert buffer.dropped == 3 and buffer.overflow

    # one beat read frees room for exactly one whole beat
    assert buffer.pop_beat() == 0 | (1 << 256)
    write_beat(buffer, 100)
    write_beat(buffer, 101)
    assert buffer.dropped == 4
    beats = [buffer.pop_beat() for _ in range(32)]
    assert beats[-1] == 200 | (201 << 256)
    assert buffer.pop_beat() is None

    # the overflow flag is sticky until a clear
    assert buffer.overflow
    buffer.clear()
    assert buffer.dropped == 0 and not buffer.overflow


def test_dropped_count_stops_at_limit():
    buffer = RxBuffer()
    for number in range(32):
        write_beat(buffer, number)
    buffer.dropped = CNT_MAX - 1
    for number in range(3):
        write_beat(buffer, number)
    assert buffer.dropped == CNT_MAX


def test_cut_beat_is_never_read():
    buffer = RxBuffer()
    write_beat(buffer, 0)
    buffer.write(True, 50)
    buffer.write(False, None)
    assert buffer.beats() == 1 and buffer.cut_beats == 1
    write_beat(buffer, 1)
    assert [buffer.pop_beat(), buffer.pop_beat()] == [0 | (1 << 256), 2 | (3 << 256)]


def test_credits_after_flush_and_saturation():
    beats = iter(range(1000))
    port = SwitchPort(lambda: next(beats))

    # flush holds valid low and ignores credits, then the count is full
    port.credits = 3
    port.reset()
    for _ in range(SW_FLUSH_CYC):
        assert port.step(True, True) is None
        assert not port.valid
    assert port.credits == SW_CREDITS

    # no credits returned: exactly SW_CREDITS transfers, then valid stays low
    taken = [port.step(True, False) for _ in range(40)]
    assert sum(beat is not None for beat in taken) == SW_CREDITS
    assert port.credits == 0 and not port.valid

    # a credit in the cycle of a transfer counts, and SW_CREDITS is the ceiling
    port.credits = SW_CREDITS
    port.step(True, True)
    port.step(True, True)
    assert port.credits == SW_CREDITS
    port.step(False, True)
    assert port.credits == SW_CREDITS


def test_credit_loop_of_sixteen_cycles_runs_at_full_rate():
    switch = Switch(credit_delay=16)
    column = Column(seed=10, switch=switch, shift=[1] * 22)
    assert column.train_to_run()
    column.run(4 * 40)

    # one transfer in every sw_clk cycle, with the buffer never filling
    start = len(column.beats)
    column.run(4 * 800)
    taken = len(column.beats) - start
    print(f"800 cycles: {taken} transfers, {column.port.credits} credits, dropped {column.rxbuf.dropped}")
    assert taken == 800
    assert column.rxbuf.dropped == 0 and not column.rxbuf.overflow
    assert beats_whole(column.beats, column.farend)


def test_valid_holds_data_until_transfer():
    beats = iter(range(1000))
    port = SwitchPort(lambda: next(beats))
    port.step(False, False)
    held = port.data
    for _ in range(5):
        assert port.step(False, False) is None
        assert port.valid and port.data == held
    assert port.step(True, False) == held


def test_full_buffer_admission_follows_the_oldest_beat():
    buffer = RxBuffer()
    for number in range(RXBUF_ROWS // 2):
        write_beat(buffer, number)
    buffer.port_edge()

    # the oldest beat leaves on the edge of the first row, so the beat is kept
    buffer.write(True, 100, beat_valid=True)
    assert buffer.take_beat() == 0 | (1 << 256)
    buffer.write(True, 101)
    assert buffer.dropped == 0 and buffer.beats() == 32

    # the oldest beat stays, so the beat is dropped at its second row
    buffer.port_edge()
    buffer.write(True, 102, beat_valid=True)
    assert buffer.dropped == 0
    buffer.write(True, 103)
    assert buffer.dropped == 1 and buffer.overflow

    # no beat waiting at the port, so the first row is dropped at once
    buffer.write(True, 104)
    assert buffer.dropped == 2
    buffer.write(True, 105)
    assert buffer.dropped == 2

    beats = [buffer.take_beat() for _ in range(32)]
    assert beats[-1] == 100 | (101 << 256)
    assert buffer.take_beat() is None


def run_phase(skew):
    # lclk cycle, within the lclk_d4 cycle, in which word 0 of the run enters the gear
    column = Column(seed=8, shift=[6] * 22, skew=[skew] * 22)
    assert column.run_until(lambda: column.link.running, 4000)
    return column.cycle % 4


def stalled_column(beats, skew=0):
    stall = set()
    switch = Switch(ready=lambda cycle: cycle not in stall, credit_delay=3)
    column = Column(seed=8, switch=switch, shift=[6] * 22, skew=[skew] * 22)
    assert column.train_to_run()

    # stall the switch once data flows
    column.run(40)
    stall.update(range(switch.cycle, switch.cycle + beats))
    column.run(4 * (beats + 75))
    return column


def test_stall_of_thirty_beats_loses_nothing():
    column = stalled_column(30)
    assert column.rxbuf.dropped == 0 and not column.rxbuf.overflow
    assert beats_whole(column.beats, column.farend)


def test_stall_margin_is_thirty_cycles_at_every_beat_phase():
    # A channel delay of 0 to 3 words moves the run through the four phases.
    phases = {run_phase(skew): skew for skew in range(4)}
    assert sorted(phases) == [0, 1, 2, 3]

    for phase, skew in sorted(phases.items()):
        held = stalled_column(30, skew)
        lost = stalled_column(31, skew)
        print(f"phase {phase}: 30-cycle stall dropped {held.rxbuf.dropped}, 31-cycle stall dropped {lost.rxbuf.dropped}")
        assert held.rxbuf.dropped == 0 and not held.rxbuf.overflow
        assert lost.rxbuf.dropped > 0 and lost.rxbuf.overflow
        assert beats_whole(held.beats, held.farend) and beats_whole(lost.beats, lost.farend)


def test_long_stall_drops_whole_beats_only():
    column = stalled_column(45)
    sent = {word: index for run, index, word in column.farend.sent}
    starts = [sent[beat & ((1 << 128) - 1)] // 4 for beat in column.beats]
    missing = sorted(set(range(starts[-1] + 1)) - set(starts))
    print(f"beats {len(starts)}, dropped {column.rxbuf.dropped}, missing beats {missing}")
    assert beats_whole(column.beats, column.farend)
    assert starts == sorted(starts)
    assert column.rxbuf.dropped == len(missing) > 0
    assert missing == list(range(missing[0], missing[0] + len(missing)))
    assert column.rxbuf.overflow
    assert not column.rxbuf.cut_beats
