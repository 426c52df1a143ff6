# Tests of the interrupt rule, run with pytest from the project root

import itertools

import pytest

import interrupt as ir


def both():
    return ir.Fabric(slot_done=True, last_err=True, irq_en=True, err_irq_en=True, irq=True)


def test_reset_state():
    assert ir.edge(both(), fabric_reset=True) == ir.Fabric()
    assert not ir.Fabric().irq


def test_error_with_and_without_enable():
    levels, _ = ir.play([{"ctrl": ir.ERR_IRQ_EN}, {"error": True}, {}])
    assert levels == [False, True, True]
    levels, state = ir.play([{"ctrl": ir.IRQ_EN}, {"error": True}, {}])
    assert levels == [False, False, False]
    assert state.last_err


def test_enable_written_while_flag_set():
    levels, _ = ir.play([{"error": True}, {"ctrl": ir.ERR_IRQ_EN}, {}, {"ctrl": 0}, {}])
    assert levels == [False, True, True, False, False]


@pytest.mark.parametrize("written, raised", [(ir.ERR_IRQ_EN, True), (0, False)])
def test_enable_written_at_the_event_edge(written, raised):
    state = ir.Fabric(err_irq_en=not written)
    state = ir.edge(state, error=True, ctrl=written)
    assert state.irq == raised and state.last_err


def test_event_wins_over_w1c():
    # the flag was clear: it is set and raises the line at that edge
    state = ir.edge(ir.Fabric(err_irq_en=True), error=True, status=ir.LAST_ERR)
    assert state.last_err and state.irq
    # the flag was already set: it stays set and the line stays high
    state = ir.edge(ir.Fabric(last_err=True, err_irq_en=True, irq=True), error=True, status=ir.LAST_ERR)
    assert state.last_err and state.irq
    state = ir.edge(ir.Fabric(irq_en=True), done=True, status=ir.SLOT_DONE)
    assert state.slot_done and state.irq


def test_w1c_one_edge_before_and_after_the_event():
    state = ir.Fabric(last_err=True, err_irq_en=True, irq=True)
    levels, state = ir.play([{"status": ir.LAST_ERR}, {"error": True}], state)
    assert levels == [False, True] and state.last_err
    levels, state = ir.play([{"error": True}, {"status": ir.LAST_ERR}], ir.Fabric(err_irq_en=True))
    assert levels == [True, False] and not state.last_err


@pytest.mark.parametrize("first, second", [(ir.SLOT_DONE, ir.LAST_ERR), (ir.LAST_ERR, ir.SLOT_DONE)])
def test_both_sources(first, second):
    levels, state = ir.play([{"status": first}, {"status": second}], both())
    assert levels == [True, False]
    assert not state.slot_done and not state.last_err


def test_other_flag_without_its_enable():
    state = ir.Fabric(slot_done=True, last_err=True, irq_en=True, irq=True)
    levels, _ = ir.play([{"status": ir.SLOT_DONE}], state)
    assert levels == [False]


def test_release_1_3_has_no_error_term():
    state = ir.edge(ir.Fabric(), ctrl=ir.IRQ_EN | ir.ERR_IRQ_EN, err_irq_en=False)
    assert state.irq_en and not state.err_irq_en
    state = ir.edge(state, error=True, err_irq_en=False)
    assert state.last_err and not state.irq


@pytest.mark.parametrize("offset, size, covers", [
    (0, 0, True), (1, 0, False), (2, 0, False), (3, 0, False),
    (0, 1, True), (2, 1, False), (0, 2, True),
])
def test_byte_lanes(offset, size, covers):
    assert ir.includes_byte0(offset, size) == covers


def test_every_edge_against_the_rule():
    # the line is high exactly when some flag is set after the edge with its enable set after it
    for bits in itertools.product((False, True), repeat=4):
        state = ir.Fabric(*bits)
        for done, error, status, ctrl in itertools.product((False, True), (False, True), (None, 1, 2, 3),
                                                           (None, 0, 2, 4, 6)):
            after = ir.edge(state, done=done, error=error, status=status, ctrl=ctrl)
            flags = (after.slot_done, after.last_err)
            enables = (after.irq_en, after.err_irq_en)
            assert after.irq == any(f and e for f, e in zip(flags, enables))
            assert after.last_err == (error or (state.last_err and not (status or 0) & 2))
            assert after.err_irq_en == (bool(ctrl & 4) if ctrl is not None else state.err_irq_en)
