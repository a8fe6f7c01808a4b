import random

import pytest

import bcu_model as model
import make_cases

REVIEW_PRIME = 268369921
REVIEW_VALUE = 227481261
REVIEW_INVERSE = 215356387

EDGE_MODULI = [
    (1 << 27) + 1,
    (1 << 27) + 29,
    (1 << 27) + 1441,
    REVIEW_PRIME,
    (1 << 28) - 57,
    (1 << 28) - 1,
]

# with m = 2^27 + 1441 the estimate falls two short for this value
TWO_SHORT = 1152921381126535881


def edge_values(modulus):
    top = model.SUM_LIMIT - 1
    values = {0, 1, modulus - 1, modulus, 2 * modulus - 1, top, top - (1 << 27) + 1}
    values |= {(1 << 27) - 1, (1 << 33) - 1, (1 << 56) - 1, 9 * (1 << 56) + (1 << 28)}
    values |= {(modulus - 1) ** 2, 8 * (modulus - 1) ** 2, top // modulus * modulus - 1}
    values |= {TWO_SHORT, TWO_SHORT + 1}
    for shift in range(27, 60):
        values.add((1 << shift) - 1)
        values.add((1 << shift) | ((1 << 27) - 1))
    return sorted(value for value in values if value < model.SUM_LIMIT)


def test_barrett_bound_random():
    rng = random.Random(1)
    for _ in range(20000):
        modulus = rng.randrange(model.MODULUS_LOW + 1, model.MODULUS_HIGH)
        factor = model.barrett_factor(modulus)
        value = rng.getrandbits(rng.choice((56, 58, 60)))
        remainder = model.barrett_remainder(value, modulus, factor)
        assert remainder < 3 * modulus
        assert model.barrett_reduce(value, modulus, factor)[0] == value % modulus


def test_barrett_bound_extreme():
    counts = [0, 0, 0]
    for modulus in EDGE_MODULI:
        factor = model.barrett_factor(modulus)
        assert factor >> 32 == 1
        for value in edge_values(modulus):
            result, corrections = model.barrett_reduce(value, modulus, factor)
            assert result == value % modulus
            counts[corrections] += 1

    # the second correction must be reachable, or the bound is not tested
    assert counts[2] > 0


def test_barrett_rejects_wrong_factor():
    modulus = (1 << 27) + 1
    with pytest.raises(AssertionError):
        model.barrett_reduce(model.SUM_LIMIT - 1, modulus, model.barrett_factor(modulus) - (1 << 10))


def test_review_case():
    factor = model.barrett_factor(REVIEW_PRIME)
    value = REVIEW_VALUE * REVIEW_INVERSE
    expected = value % REVIEW_PRIME
    assert model.barrett_remainder(value, REVIEW_PRIME, factor) == expected + REVIEW_PRIME
    result, corrections = model.barrett_reduce(value, REVIEW_PRIME, factor)
    assert result == expected
    assert corrections == 1
    assert result < REVIEW_PRIME


@pytest.mark.parametrize("k", range(1, 9))
@pytest.mark.parametrize("n_t", [1, 2, 5, 24, 36])
def test_conversion_matches_crt(k, n_t):
    rng = random.Random(1000 * k + n_t)
    constants = model.make_constants(k, n_t, rng)
    values = make_cases.edge_values(constants) + model.random_values(constants, 40, rng)
    for value in values:
        for round_enable in (False, True):
            conversion = model.convert_checked(constants, value, round_enable)
            assert all(0 <= result < target for result, target in zip(conversion.outputs, constants.targets))
            assert 0 <= conversion.alpha < k


def test_largest_alpha():
    rng = random.Random(7)
    for k in range(2, 9):
        constants = model.make_constants(k, 3, rng)
        largest = make_cases.edge_values(constants)[3]
        conversion = model.convert_checked(constants, largest)
        assert conversion.alpha == k - 1
        assert conversion.inputs == [prime - 1 for prime in constants.sources]


def test_conversion_detects_bad_constant():
    rng = random.Random(3)
    constants = model.make_constants(3, 4, rng)
    constants.matrix[1][2] = (constants.matrix[1][2] + 1) % constants.targets[2]
    with pytest.raises(AssertionError):
        for value in model.random_values(constants, 4, rng):
            model.convert_checked(constants, value)


def read_factor(bank, address):
    assert bank[address + 1] == 1
    return bank[address] | (bank[address + 1] & 1) << 32


def convert_from_banks(bank0, bank1, k, n_t, source_residues, redundant_residue, round_enable):
    sources = bank0[180:180 + k]
    redundant = bank0[220]
    redundant_factor = read_factor(bank0, 221)
    targets = bank1[144:144 + n_t]

    inputs = []
    for i in range(k):
        value = source_residues[i] * bank0[188 + i]
        inputs.append(model.barrett_reduce(value, sources[i], read_factor(bank0, 204 + 2 * i))[0])

    total = sum(inputs[i] * bank0[196 + i] for i in range(k)) + redundant_residue * bank0[223]
    alpha = model.barrett_reduce(total, redundant, redundant_factor)[0]

    outputs = []
    for j in range(n_t):
        total = bank0[144 + j] if round_enable else 0
        for i in range(k):
            bank = bank0 if i % 2 == 0 else bank1
            total += inputs[i] * bank[36 * (i // 2) + j]
        total += alpha * (targets[j] - 1)
        outputs.append(model.barrett_reduce(total, targets[j], read_factor(bank1, 180 + 2 * j))[0])
    return outputs


def test_full_bank_images_fit_map():
    case = next(case for case in make_cases.CASES if case.name == "full")
    assert (case.k, case.n_t) == (8, 36)
    rng = random.Random(case.seed)
    constants = make_cases.make_case_constants(case, rng)
    bank0, bank1 = model.bank_images(constants, rng)
    assert len(bank0) == len(bank1) == 256
    assert all(0 <= word < (1 << 32) for word in bank0 + bank1)

    # lane 0 uses words 0..223 and lane 1 words 0..251
    for i in range(8):
        bank = bank0 if i % 2 == 0 else bank1
        assert bank[36 * (i // 2):36 * (i // 2) + 36] == constants.matrix[i]
        assert read_factor(bank0, 204 + 2 * i) == model.barrett_factor(constants.sources[i])
    for j in range(36):
        assert read_factor(bank1, 180 + 2 * j) == model.barrett_factor(constants.targets[j])
    assert bank0[144:180] == constants.init
    assert bank0[180:188] == constants.sources
    assert bank0[188:196] == constants.inverses
    assert bank0[196:204] == constants.redundant_weights
    assert bank0[220:224] == [
        constants.redundant,
        model.barrett_factor(constants.redundant) & model.WORD_MASK,
        1,
        constants.redundant - constants.redundant_inverse,
    ]
    assert bank1[144:180] == constants.targets

    # every word differs except the factor high words, which all hold 1
    high0 = [205 + 2 * i for i in range(8)] + [222]
    high1 = [181 + 2 * j for j in range(36)]
    assert all(bank0[address] == 1 for address in high0)
    assert all(bank1[address] == 1 for address in high1)
    others = [word for address, word in enumerate(bank0) if address not in high0]
    others += [word for address, word in enumerate(bank1) if address not in high1]
    assert len(others) == 512 - 45
    assert len(set(others)) == len(others)
    assert 1 not in others

    # the committed case loads exactly these images
    path = make_cases.CASE_DIRECTORY / "full.regs.hex"
    writes = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    expected = [f"{0x0200 + address:04x}{word:08x}" for address, word in enumerate(bank0)]
    expected += [f"{0x0300 + address:04x}{word:08x}" for address, word in enumerate(bank1)]
    assert writes[:512] == expected

    blocks = make_cases.block_values(case, constants, rng)
    for value in blocks[0][:16]:
        source_residues, redundant_residue = model.residues(constants, value)
        for round_enable in (False, True):
            expected = model.direct(constants, value, round_enable)
            actual = convert_from_banks(
                bank0, bank1, 8, 36, source_residues, redundant_residue, round_enable
            )
            assert actual == expected


def test_bank_map_detects_swapped_words():
    rng = random.Random(5)
    constants = model.make_constants(8, 36, rng)
    bank0, bank1 = model.bank_images(constants, rng)
    bank0[0], bank0[36] = bank0[36], bank0[0]
    value = model.random_values(constants, 1, rng)[0]
    source_residues, redundant_residue = model.residues(constants, value)
    actual = convert_from_banks(bank0, bank1, 8, 36, source_residues, redundant_residue, False)
    assert actual != model.direct(constants, value)


def test_register_writes():
    rng = random.Random(9)
    constants = model.make_constants(2, 5, rng)
    bank0, bank1 = model.bank_images(constants, rng)
    writes = model.register_writes(constants, bank0, bank1, 4, round_enable=True)
    assert len(writes) == 515
    assert [address for address, _ in writes[:512]] == list(range(0x0200, 0x0400))
    assert writes[512] == (0x0100, 1)
    assert writes[513] == (0x0001, 0x0502)
    assert writes[514] == (0x0002, 4)


def test_beat_layout():
    rng = random.Random(11)
    constants = model.make_constants(2, 3, rng)
    values = model.random_values(constants, 64, rng)
    inputs = model.input_beats(constants, [values])
    outputs = model.output_beats(constants, [values])
    assert len(inputs) == 8 * 3
    assert len(outputs) == 8 * 3

    # limb 1 beat 5 word 3 is x_1 of coefficient 43
    word = inputs[8 * 1 + 5] >> (32 * 3) & model.WORD_MASK
    assert word == values[43] % constants.sources[1]
    word = inputs[8 * 2 + 7] >> (32 * 7) & model.WORD_MASK
    assert word == values[63] % constants.redundant
    word = outputs[8 * 2 + 0] >> (32 * 6) & model.WORD_MASK
    assert word == model.direct(constants, values[6])[2]


def test_period_bounds():
    assert model.period_bound(4, 24) == 576
    assert 1024 * model.period_bound(4, 24) == 589824
    assert model.period_bound(8, 36) == 1440
    assert model.period_bound(1, 1) == 16
    assert model.period_bound(3, 2) == 48
    for k in range(1, 9):
        for n_t in range(1, 37):
            bounds = model.period_bounds(k, n_t)
            largest = max(bounds.values())
            if n_t >= 4 or (k == 1 and n_t >= 2):
                assert model.mac_binds(k, n_t)
            if bounds["input"] == largest and not model.mac_binds(k, n_t):
                assert (k, n_t) == (1, 1)
            if bounds["reducer"] == largest and not model.mac_binds(k, n_t):
                assert k >= 2 and (n_t < 3 or (k == 3 and n_t == 3))


def test_cases_match_generator(tmp_path):
    make_cases.main([str(tmp_path)])
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in make_cases.CASE_DIRECTORY.glob("*.hex"))
    assert generated == committed
    assert len(generated) == 4 * len(make_cases.CASES)
    total = 0
    for name in generated:
        text = (tmp_path / name).read_text()
        assert text == (make_cases.CASE_DIRECTORY / name).read_text()
        total += len(text)
    assert total < 3 * 1000 * 1000


def test_case_files_consistent():
    for case in make_cases.CASES:
        def lines(suffix):
            path = make_cases.CASE_DIRECTORY / f"{case.name}.{suffix}.hex"
            return [line for line in path.read_text().splitlines() if not line.startswith("//")]

        meta = [int(line, 16) for line in lines("meta")]
        assert len(meta) == 8
        k, n_t, blocks, writes, round_enable, inputs, outputs, period = meta
        assert (k, n_t, blocks, round_enable) == (case.k, case.n_t, case.blocks, int(case.round_enable))
        assert period == model.period_bound(k, n_t)
        assert inputs == blocks * 8 * (k + 1) == len(lines("in"))
        assert outputs == blocks * 8 * n_t == len(lines("out"))
        assert writes == len(lines("regs"))
        assert all(len(line) == 12 for line in lines("regs"))
        assert all(len(line) == 64 for line in lines("in") + lines("out"))
        assert lines("regs")[-3:] == [
            f"0100{round_enable:08x}",
            f"0001{(n_t << 8) | k:08x}",
            f"0002{blocks:08x}",
        ]
