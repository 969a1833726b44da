"""Throughput model: the chosen sizes meet the rates the specification asks for."""

from throughput import rate


def test_distinct_banks_four_per_cycle():
    measured, _ = rate(8, 2, 8, 262144, "distinct", False, warm=1000, window=3000)
    assert measured >= 4000


def test_random_three_per_cycle_with_victims():
    measured, _ = rate(8, 2, 8, 262144, "random", True, warm=1000, window=3000)
    assert measured >= 3000


def test_one_enqueue_per_bank_is_marginal():
    one, _ = rate(8, 1, 8, 262144, "random", True, warm=1000, window=3000)
    two, _ = rate(8, 2, 8, 262144, "random", True, warm=1000, window=3000)
    assert two > one + 400


def test_small_capacity_is_limited_by_list_moves():
    measured, busy = rate(8, 2, 8, 2048, "distinct", False, warm=1000, window=3000)
    assert measured < 4000
    assert busy > 0.9
