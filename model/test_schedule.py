# ============================================================================
# test_schedule.py
# Schedule figures, bank capacity and BIST length
# ============================================================================

from model.schedule import (
    BIST_BOUND,
    COMPRESSION_BOUND,
    IMAGE_WORDS,
    PRODUCT_CYCLES_BOUND,
    bank_words,
    bist_cycles,
    compression_cycles,
    lanes_fit,
    product_times,
    round_times,
)


def test_three_lanes():
    steps = round_times(3)
    assert len(steps) == 1 + 8 + 57 + 1
    assert steps[0] == 1 and steps[-1] == 1
    assert set(steps[1:5] + steps[62:66]) == {6}
    assert set(steps[5:62]) == {4}
    assert sum(steps) == 278
    assert compression_cycles(278, PRODUCT_CYCLES_BOUND) < COMPRESSION_BOUND


def test_four_lanes_gain_nothing():
    assert product_times(4) == product_times(3)
    assert round_times(4)[5] == 4


def test_two_lanes_capacity():
    assert IMAGE_WORDS == 3088
    assert bank_words(2) < IMAGE_WORDS
    assert not lanes_fit(2)
    assert lanes_fit(3) and lanes_fit(4)


def test_list_bound_below_sequenced():
    for lanes in (2, 3, 4):
        assert product_times(lanes, overlap_rounds=True) <= product_times(lanes)


def test_bist_length():
    assert bist_cycles() == 10_240
    assert bist_cycles() <= BIST_BOUND
