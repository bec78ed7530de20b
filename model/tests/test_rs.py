import random

import numpy as np
import pytest

from kamancheh import gf64, rs
import independent


@pytest.fixture(scope="module")
def table():
    return independent.ErrorTable()


def random_code_word(generator):
    return rs.encode([generator.randrange(64) for _ in range(rs.DATA_SYMBOLS)])


def add_errors(word, generator, count):
    received = list(word)
    for position in generator.sample(range(rs.LENGTH), count):
        received[position] ^= generator.randrange(1, 64)
    return received


def test_field_tables_match_carryless_multiply():
    for a in range(64):
        for b in range(64):
            assert gf64.mul(a, b) == independent.gf_mul(a, b)
    assert gf64.EXP[:63] == independent.ALPHA
    assert sorted(gf64.EXP[:63]) == list(range(1, 64))


def test_generator_roots():
    for root in range(1, 5):
        x = independent.ALPHA[root]
        value = 0
        for coefficient in reversed(rs.GENERATOR):
            value = independent.gf_mul(value, x) ^ coefficient
        assert value == 0
    assert rs.GENERATOR[-1] == 1 and len(rs.GENERATOR) == 5


def test_round_trip():
    generator = random.Random(11)
    for _ in range(300):
        data = [generator.randrange(64) for _ in range(rs.DATA_SYMBOLS)]
        word = rs.encode(data)
        assert word[:rs.DATA_SYMBOLS] == data
        assert independent.syndrome_key(word) == 0
        result = rs.decode(word)
        assert (result.symbols, result.corrected, result.failed) == (word, 0, False)


def test_every_single_error_corrected():
    word = random_code_word(random.Random(12))
    for position in range(rs.LENGTH):
        for value in range(1, 64):
            received = list(word)
            received[position] ^= value
            result = rs.decode(received)
            assert (result.symbols, result.corrected, result.failed) == (word, 1, False)


def test_random_double_errors_corrected():
    generator = random.Random(13)
    for _ in range(3000):
        word = random_code_word(generator)
        result = rs.decode(add_errors(word, generator, 2))
        assert (result.symbols, result.corrected, result.failed) == (word, 2, False)


@pytest.mark.parametrize("count,trials", [(3, 2000), (4, 600), (5, 300), (8, 200)])
def test_heavy_errors_match_table_decoder(table, count, trials):
    generator = random.Random(100 + count)
    outcomes = {"failed": 0, "miscorrected": 0}
    for _ in range(trials):
        word = random_code_word(generator)
        received = add_errors(word, generator, count)
        result = rs.decode(received)
        expected = table.decode(received)
        if expected is None:
            assert result.failed
            outcomes["failed"] += 1
        else:
            assert not result.failed
            assert (result.symbols, result.corrected) == expected
            assert result.symbols != word
            outcomes["miscorrected"] += 1
    assert outcomes["failed"] > 0 and outcomes["miscorrected"] > 0


def test_garbage_matches_table_decoder(table):
    generator = random.Random(15)
    for _ in range(1500):
        received = [generator.randrange(64) for _ in range(rs.LENGTH)]
        result = rs.decode(received)
        expected = table.decode(received)
        assert (None if result.failed else (result.symbols, result.corrected)) == expected


def test_full_length_chien_is_caught(table, monkeypatch):
    # A Chien search over all 63 degrees accepts roots in the shortened part
    generator = random.Random(16)
    monkeypatch.setattr(rs, "LENGTH", rs.FULL_LENGTH)
    disagreements = 0
    for _ in range(1500):
        received = [generator.randrange(64) for _ in range(42)]
        solved = rs.solve(rs.syndromes(received))
        expected = table.lookup(independent.syndrome_key(received))
        disagreements += solved != expected
    assert disagreements > 0


def test_batch_solver_matches_scalar():
    generator = np.random.default_rng(17)
    frames = 20000
    degrees = np.stack([generator.permutation(rs.LENGTH)[:4] for _ in range(frames)])
    values = generator.integers(1, 64, size=(frames, 4))
    weights = generator.integers(0, 5, size=frames)
    values = np.where(np.arange(4)[None, :] < weights[:, None], values, 0)
    syndrome = rs.error_syndromes(degrees, values)
    syndrome[:2000] = generator.integers(0, 64, size=(2000, 4))

    count, found_degrees, found_values = rs.solve_batch(syndrome)
    for index in range(frames):
        errors = rs.solve([int(s) for s in syndrome[index]])
        if errors is None:
            assert count[index] == -1
        else:
            batch = sorted((int(d), int(v)) for d, v in
                           zip(found_degrees[index], found_values[index]) if d >= 0)
            assert count[index] == len(errors) and batch == sorted(errors)


def test_error_syndromes_match_word_syndromes():
    generator = random.Random(18)
    for _ in range(200):
        degrees = generator.sample(range(rs.LENGTH), 3)
        values = [generator.randrange(1, 64) for _ in degrees]
        word = [0] * rs.LENGTH
        for degree, value in zip(degrees, values):
            word[rs.LENGTH - 1 - degree] = value
        batch = rs.error_syndromes(np.array([degrees]), np.array([values]))[0]
        assert list(batch) == rs.syndromes(word)
