import random
from math import prod

import pytest

import bcu_model as model

# even, so that a value can lie exactly halfway between two multiples of P
EVEN_SOURCE = (1 << 27) + 2


# the rest of the accelerator forms (a_j P^-1 - r_j) mod q_j from the unit's r_j
def mod_down(constants, value, outputs):
    whole = constants.source_product
    return [
        (value % target * pow(whole, -1, target) - result) % target
        for target, result in zip(constants.targets, outputs)
    ]


def nearest(constants, value):
    whole = constants.source_product
    quotient = (2 * value + whole) // (2 * whole)
    return [quotient % target for target in constants.targets]


def floor_quotient(constants, value):
    quotient = value // constants.source_product
    return [quotient % target for target in constants.targets]


def rounded(constants, value):
    source_residues, redundant_residue = model.rounding_residues(constants, value)
    conversion = model.convert(constants, source_residues, redundant_residue, round_enable=True)
    return mod_down(constants, value, conversion.outputs)


def truncated(constants, value):
    source_residues, redundant_residue = model.residues(constants, value % constants.source_product)
    conversion = model.convert(constants, source_residues, redundant_residue)
    return mod_down(constants, value, conversion.outputs)


def coefficient_limit(constants):
    return constants.source_product * prod(constants.targets)


def edge_coefficients(constants, rng):
    whole = constants.source_product
    shift = model.rounding_shift(constants.sources)
    limit = coefficient_limit(constants)
    quotients = [0, 1, rng.randrange(limit // whole), limit // whole - 1]
    offsets = [0, 1, shift - 1, shift, shift + 1, whole - 1 - shift, whole - shift, whole - 2, whole - 1]
    values = {quotient * whole + offset for quotient in quotients for offset in offsets}
    return sorted(value for value in values if 0 <= value < limit)


def random_coefficients(constants, count, rng):
    return [rng.randrange(coefficient_limit(constants)) for _ in range(count)]


@pytest.mark.parametrize("k", range(1, 9))
@pytest.mark.parametrize("n_t", [1, 2, 13, 36])
def test_round_to_nearest(k, n_t):
    rng = random.Random(300 + 40 * k + n_t)
    constants = model.make_constants(k, n_t, rng, rounding=True)
    assert constants.init == model.rounding_init(constants.sources, constants.targets)
    values = edge_coefficients(constants, rng) + random_coefficients(constants, 30, rng)
    for value in values:
        assert rounded(constants, value) == nearest(constants, value)
        assert truncated(constants, value) == floor_quotient(constants, value)


def test_round_shifted_edges():
    rng = random.Random(17)
    for k in range(1, 9):
        constants = model.make_constants(k, 36, rng, rounding=True)
        whole = constants.source_product
        shift = model.rounding_shift(constants.sources)

        # shifted unit inputs x' = 0 and x' = P - 1, and the last value below halfway
        for offset, unit_input in ((whole - shift, 0), (whole - 1 - shift, whole - 1), (shift, whole - 1)):
            value = 5 * whole + offset
            source_residues, _ = model.rounding_residues(constants, value)
            assert source_residues == [unit_input % prime for prime in constants.sources]
            assert rounded(constants, value) == nearest(constants, value)
        assert nearest(constants, 5 * whole + shift) == floor_quotient(constants, 5 * whole)
        assert nearest(constants, 5 * whole + shift + 1) == floor_quotient(constants, 6 * whole)


@pytest.mark.parametrize("k", [1, 3, 8])
def test_round_exact_half(k):
    rng = random.Random(50 + k)
    constants = model.make_constants(k, 36, rng, sources=[EVEN_SOURCE], rounding=True)
    whole = constants.source_product
    assert whole % 2 == 0
    limit = coefficient_limit(constants)
    quotients = [0, 1, rng.randrange(limit // whole - 1)]
    for quotient in quotients:
        half = quotient * whole + whole // 2
        assert rounded(constants, half) == floor_quotient(constants, half + whole)
        assert rounded(constants, half - 1) == floor_quotient(constants, half)
        assert truncated(constants, half) == floor_quotient(constants, half)


def test_round_clear_ignores_init():
    rng = random.Random(23)
    constants = model.make_constants(4, 24, rng, rounding=True)
    for value in edge_coefficients(constants, rng) + random_coefficients(constants, 20, rng):
        assert truncated(constants, value) == floor_quotient(constants, value)
        unit_input = value % constants.source_product
        assert model.convert_checked(constants, unit_input).outputs == model.direct(constants, unit_input)


@pytest.mark.parametrize("wrong", ["sign", "ceiling", "zero"])
def test_round_detects_wrong_init(wrong):
    rng = random.Random(29)
    constants = model.make_constants(3, 8, rng, rounding=True)
    whole = constants.source_product
    shift = model.rounding_shift(constants.sources)
    offsets = {
        "sign": shift,
        "ceiling": -(shift + 1),
        "zero": 0,
    }
    constants.init = [offsets[wrong] * pow(whole, -1, target) % target for target in constants.targets]
    values = edge_coefficients(constants, rng) + random_coefficients(constants, 10, rng)
    assert any(rounded(constants, value) != nearest(constants, value) for value in values)


def test_round_bank_word_and_register():
    rng = random.Random(31)
    constants = model.make_constants(8, 36, rng, rounding=True)
    bank0, bank1 = model.bank_images(constants, rng)
    assert bank0[model.BANK0_INIT:model.BANK0_INIT + 36] == constants.init
    assert all(0 <= word < target for word, target in zip(constants.init, constants.targets))

    writes = model.register_writes(constants, bank0, bank1, 2)
    assert (model.TILE_CONFIG, 0) in writes
    writes = model.register_writes(constants, bank0, bank1, 2, round_enable=True)
    assert (model.TILE_CONFIG, model.TILE_CONFIG_ROUND) in writes
    assert model.TILE_CONFIG_ROUND == 1


# the source base, redundant modulus and target of the worked case at k = 2
WORKED_MODULI = [134217757, 134217773, 264241223, 251658263]


@pytest.mark.parametrize("k", [2, 8])
def test_round_redundant_residue(k):
    rng = random.Random(60 + k)
    if k == 2:
        constants = model.make_constants(2, 1, rng, sources=WORKED_MODULI, rounding=True)
    else:
        constants = model.make_constants(8, 36, rng, rounding=True)
    whole = constants.source_product
    shift = model.rounding_shift(constants.sources)
    redundant = constants.redundant

    for unit_input in (shift + 1, whole - 1):
        value = 7 * whole + unit_input
        shifted = (value + shift) % whole
        source_residues, redundant_residue = model.rounding_residues(constants, value)
        assert redundant_residue == shifted % redundant
        assert rounded(constants, value) == nearest(constants, value)
        if k == 2:
            assert nearest(constants, value) == [8]

        # x + h >= P here, so adding h to x_r misses x'_r by P mod m_r
        added = (unit_input % redundant + shift) % redundant
        assert added == (redundant_residue + whole) % redundant
        assert added != redundant_residue

        # at x = P - 1 the unit then truncates
        if unit_input == whole - 1:
            wrong = model.convert(constants, source_residues, added, round_enable=True)
            assert mod_down(constants, value, wrong.outputs) == floor_quotient(constants, value)
