# STATUS.LINK_DOWN

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pytest

from lrx.ring import CTRL_AUTO, CTRL_CLEAR, CTRL_STOP, CTRL_TRAIN, Frame, RegisterMap, RingNode
from lrx.sequencer import COMMIT, IDLE, LINK_DOWN, RUN, LinkStatus, Sequencer
from lrx.system import Column

UP = LinkStatus(run=True)
DOWN = LinkStatus(run=False)


def running(auto=True):
    sequencer = Sequencer(auto=auto)
    sequencer.state = RUN
    sequencer.run = True
    return sequencer


def status_read(column):
    node = RingNode(RegisterMap([column]))
    return node.handle(Frame(address=0x0001)).data


def drop_phy(column):
    column.phy_reset = 32
    assert column.run_until(lambda: column.sequencer.state != RUN, 200)


def test_run_without_drop_reads_zero():
    column = Column(seed=2)
    assert status_read(column) & LINK_DOWN == 0
    assert column.train_to_run()
    column.run(200)
    assert status_read(column) & LINK_DOWN == 0


def test_set_on_drop_under_auto_and_kept_through_retraining():
    column = Column(seed=3, shift=[2] * 22)
    assert column.train_to_run()
    column.run(100)
    drop_phy(column)
    assert column.sequencer.history[-1] == RUN and column.sequencer.state != IDLE
    assert status_read(column) & LINK_DOWN

    # AUTO trains the link back to RUN, and the bit stays set
    assert column.train_to_run()
    column.run(100)
    status = status_read(column)
    assert status & 0xF == RUN and status & LINK_DOWN


def test_set_on_drop_without_auto():
    column = Column(seed=4)
    assert column.train_to_run()
    RegisterMap([column]).write(0x0000, 0)
    column.run(40)
    drop_phy(column)
    column.run(100)
    status = status_read(column)
    assert status & 0xF == IDLE and status & LINK_DOWN


def test_set_on_each_step_out_of_run():
    # AUTO goes to training, no AUTO to IDLE, the drop is caught either way
    for auto, state in ((True, COMMIT), (False, IDLE)):
        sequencer = running(auto)
        sequencer.step(UP)
        assert not sequencer.link_down
        sequencer.step(DOWN)
        assert sequencer.state == state and sequencer.link_down


@pytest.mark.parametrize("ctrl", [CTRL_TRAIN | CTRL_AUTO, CTRL_STOP | CTRL_AUTO, CTRL_STOP])
def test_host_write_on_the_drop_edge_still_sets(ctrl):
    sequencer = running()
    sequencer.write_ctrl(ctrl)
    sequencer.step(DOWN)
    assert sequencer.state != RUN
    assert sequencer.status & LINK_DOWN


@pytest.mark.parametrize("ctrl", [CTRL_TRAIN | CTRL_AUTO, CTRL_STOP | CTRL_AUTO])
def test_leaving_run_by_host_write_is_no_drop(ctrl):
    sequencer = running()
    sequencer.write_ctrl(ctrl)
    sequencer.step(UP)
    for _ in range(4):
        sequencer.step(DOWN)
    assert not sequencer.link_down


def test_clear_sets_zero_from_the_edge_after_its_write():
    sequencer = running()
    sequencer.step(DOWN)
    sequencer.state = RUN
    sequencer.write_ctrl(CTRL_CLEAR | CTRL_AUTO)

    # edge W takes the write, and the bit is 0 from the edge that ends the pulse
    sequencer.step(UP)
    assert sequencer.clear and sequencer.link_down
    sequencer.step(UP)
    assert not sequencer.link_down
    sequencer.step(UP)
    assert not sequencer.link_down


def test_clear_meeting_a_drop_keeps_it_set():
    sequencer = running()
    sequencer.write_ctrl(CTRL_CLEAR | CTRL_AUTO)
    sequencer.step(UP)
    assert not sequencer.link_down
    sequencer.step(DOWN)
    assert sequencer.status & LINK_DOWN


def test_drop_on_the_clear_write_edge_is_cleared():
    sequencer = running()
    sequencer.write_ctrl(CTRL_CLEAR | CTRL_AUTO)
    sequencer.step(DOWN)
    assert sequencer.link_down
    sequencer.step(DOWN)
    assert not sequencer.link_down


def test_clear_through_the_ring():
    column = Column(seed=5)
    assert column.train_to_run()
    drop_phy(column)
    assert column.train_to_run()
    registers = RegisterMap([column])
    registers.write(0x0000, CTRL_CLEAR | CTRL_AUTO)
    column.run(8)
    status = status_read(column)
    assert status & 0xF == RUN and status & LINK_DOWN == 0


def test_reset_clears_it():
    column = Column(seed=6)
    assert column.train_to_run()
    drop_phy(column)
    assert column.sequencer.link_down
    column.sequencer.reset()
    assert status_read(column) & LINK_DOWN == 0
    assert column.sequencer.auto and column.sequencer.state == COMMIT
