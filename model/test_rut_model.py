"""Tests of the transaction-level model against the rules of doc/interface.rst."""

import random

import pytest

from rut_model import (FREE, LISTED, RECLAIMING, Model, band_of, better)


def opened(units, count=262144, epoch=0):
    model = Model()
    for unit in units:
        model.open(unit, count, epoch)
    return model


def test_band_function():
    assert band_of(262144, 262144) == 31
    assert band_of(300000, 262144) == 31
    assert band_of(253951, 262144) == 30
    assert band_of(8191, 262144) == 0
    assert band_of(8192, 262144) == 1


def test_decrement_saturates_and_counts_underflow():
    model = opened([5], count=3)
    model.decrement(5, 5)
    model.decrement(5, 1)
    assert model.count[5] == 0
    assert model.counters["underflow"] == 3
    assert model.status.underflow


def test_decrements_commute():
    rng = random.Random(3)
    amounts = [rng.randint(0, 31) for _ in range(40)]
    results = set()
    for _ in range(20):
        model = opened([9], count=400)
        rng.shuffle(amounts)
        for amount in amounts:
            model.decrement(9, amount)
        results.add((model.count[9], model.counters["underflow"]))
    assert len(results) == 1


def test_open_after_older_decrement():
    model = opened([3], count=1000)
    model.decrement(3, 5)
    model.open(3, 262144)
    assert model.count[3] == 262144


def test_reopen_same_band_keeps_list():
    model = opened([1, 2, 3])
    before = [list(members) for members in model.lists]
    model.open(2, 262000)
    assert model.lists == before
    assert model.status.reopen
    model.check()


def test_reopen_other_band_moves():
    model = opened([1, 2, 3])
    model.open(2, 1000)
    assert model.lists[31] == [1, 3]
    assert model.lists[band_of(1000, 262144)] == [2]
    model.check()


def test_close_of_reclaiming_unit_leaves_lists():
    model = opened([10, 11, 12], count=100)
    assert model.select()[3] == 10
    assert model.select()[3] == 11
    model.close(10)
    assert model.state[10] == FREE
    assert model.lists[0] == [12]
    assert model.select()[3] == 12
    assert model.select() == (1, 0, 0, 0)
    model.check()


def test_score_rules():
    cap = 1000
    assert better((0, 0), (1, 8000), cap)
    assert not better((0, 5), (0, 9), cap)
    assert better((10, 1), (2000, 8000), cap)
    assert not better((1000, 50), (1500, 50), cap)
    assert better((100, 20), (100, 10), cap)
    assert not better((100, 10), (100, 10), cap)


def test_tie_goes_to_lower_band():
    model = Model(cap=3200)
    model.open(7, 150, 0)
    model.open(8, 150, 0)
    model.open(9, 250, 0)
    model.epoch_now = 10
    assert model.select()[3] == 7


def test_selection_takes_only_16_lowest_bands():
    model = Model(cap=32 * 100)
    for band in range(20):
        model.open(band, band * 100 + 50, 0)
    model.open(100, 1950, 4000)
    model.epoch_now = 5000
    # unit 100 is in band 19 (17th non-empty band counting from 0), never a candidate
    assert 100 not in model.candidates()
    assert len(model.candidates()) == 16


def test_fatal_answers_error_and_drops_events():
    model = opened([1, 2])
    model.fail()
    assert model.select() == (0, 1, 0, 0)
    model.close(1)
    assert model.status.ev_dropped
    assert model.state[1] == LISTED


def test_capacity_write_refused_while_listed():
    model = opened([4])
    assert not model.write_cap(1000)
    assert model.status.cap_refused
    model.close(4)
    assert model.write_cap(1000)
    assert not model.write_cap(0)


def test_random_operations_keep_lists_consistent():
    rng = random.Random(11)
    model = Model(cap=640)
    for _ in range(5000):
        unit = rng.randrange(64)
        op = rng.random()
        if op < 0.6:
            model.decrement(unit, rng.randint(0, 31))
        elif op < 0.75:
            model.open(unit, rng.randint(0, 700), rng.randrange(8192))
        elif op < 0.85:
            model.close(unit)
        else:
            model.epoch_now = (model.epoch_now + rng.randint(0, 50)) % 8192
            none, error, _, unit = model.select()
            assert error == 0
            if not none:
                assert model.state[unit] == RECLAIMING
        model.check()


def test_check_fails_on_corrupt_list():
    model = opened([1, 2])
    model.lists[31].append(2)
    with pytest.raises(AssertionError):
        model.check()
