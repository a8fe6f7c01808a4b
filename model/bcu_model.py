from dataclasses import dataclass, field
from math import gcd, prod

MODULUS_LOW = 1 << 27
MODULUS_HIGH = 1 << 28
SUM_LIMIT = 1 << 60
WORD_MASK = (1 << 32) - 1

MAX_SOURCES = 8
MAX_TARGETS = 36
BLOCK_SIZE = 64
BEAT_WORDS = 8
BEATS_PER_LIMB = 8
BANK_WORDS = 256

TILE_CONFIG = 0x0100
TILE_CONFIG_ROUND = 1 << 0
OPERATION = 0x0001
BLOCKS = 0x0002
BANK0_BASE = 0x0200
BANK1_BASE = 0x0300

# lane 0 bank
BANK0_INIT = 144
BANK0_SOURCE = 180
BANK0_INVERSE = 188
BANK0_REDUNDANT_WEIGHT = 196
BANK0_SOURCE_FACTOR = 204
BANK0_REDUNDANT = 220
BANK0_REDUNDANT_FACTOR = 221
BANK0_REDUNDANT_SCALE = 223

# lane 1 bank
BANK1_TARGET = 144
BANK1_TARGET_FACTOR = 180


def is_prime(number):
    if number < 2:
        return False
    small = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37)
    for prime in small:
        if number % prime == 0:
            return number == prime

    # deterministic Miller-Rabin below 2^64
    odd = number - 1
    shift = 0
    while odd % 2 == 0:
        odd //= 2
        shift += 1
    for base in small:
        value = pow(base, odd, number)
        if value in (1, number - 1):
            continue
        for _ in range(shift - 1):
            value = value * value % number
            if value == number - 1:
                break
        else:
            return False
    return True


def choose_moduli(count, rng, low=MODULUS_LOW, high=MODULUS_HIGH, exclude=(), accept=None):
    chosen = []
    taken = set(exclude)
    while len(chosen) < count:
        candidate = rng.randrange(low + 1, high) | 1
        if candidate in taken or not is_prime(candidate):
            continue
        if accept is not None and not accept(candidate):
            continue
        chosen.append(candidate)
        taken.add(candidate)
    return chosen


def barrett_factor(modulus):
    return SUM_LIMIT // modulus


def factor_words(factor):
    return factor & WORD_MASK, factor >> 32


def barrett_remainder(value, modulus, factor):
    assert 0 <= value < SUM_LIMIT
    assert MODULUS_LOW < modulus < MODULUS_HIGH
    high = value >> 27
    estimate = (high * factor) >> 33

    # the reducer forms only the low 30 bits, which is exact below 3m
    low_mask = (1 << 30) - 1
    remainder = ((value & low_mask) - (estimate * modulus & low_mask)) & low_mask
    exact = value - estimate * modulus
    assert 0 <= exact < 3 * modulus
    assert remainder == exact
    return remainder


def barrett_reduce(value, modulus, factor):
    remainder = barrett_remainder(value, modulus, factor)
    corrections = 0
    while remainder >= modulus:
        remainder -= modulus
        corrections += 1
    assert remainder == value % modulus
    return remainder, corrections


@dataclass
class Constants:
    sources: list
    redundant: int
    targets: list
    init: list

    inverses: list = field(init=False)
    redundant_weights: list = field(init=False)
    redundant_inverse: int = field(init=False)
    redundant_scale: int = field(init=False)
    matrix: list = field(init=False)
    source_factors: list = field(init=False)
    redundant_factor: int = field(init=False)
    target_factors: list = field(init=False)
    source_product: int = field(init=False)

    def __post_init__(self):
        k = len(self.sources)
        n_t = len(self.targets)
        assert 1 <= k <= MAX_SOURCES and 1 <= n_t <= MAX_TARGETS
        assert len(self.init) == n_t
        moduli = self.sources + [self.redundant] + self.targets
        for modulus in moduli:
            assert MODULUS_LOW < modulus < MODULUS_HIGH
        assert self.redundant > k
        assert all(0 <= value < target for value, target in zip(self.init, self.targets))

        whole = prod(self.sources)
        partial = [whole // prime for prime in self.sources]
        for index, prime in enumerate(self.sources):
            for other in self.sources[index + 1:]:
                assert gcd(prime, other) == 1
        for modulus in [self.redundant] + self.targets:
            assert gcd(modulus, whole) == 1
        self.source_product = whole

        self.inverses = [pow(partial[i] % self.sources[i], -1, self.sources[i]) for i in range(k)]
        self.redundant_inverse = pow(whole, -1, self.redundant)
        self.redundant_weights = [
            (partial[i] % self.redundant) * self.redundant_inverse % self.redundant for i in range(k)
        ]
        self.redundant_scale = self.redundant - self.redundant_inverse
        self.matrix = [
            [partial[i] * pow(whole, -1, target) % target for target in self.targets] for i in range(k)
        ]

        self.source_factors = [barrett_factor(prime) for prime in self.sources]
        self.redundant_factor = barrett_factor(self.redundant)
        self.target_factors = [barrett_factor(target) for target in self.targets]

    @property
    def k(self):
        return len(self.sources)

    @property
    def n_t(self):
        return len(self.targets)


def rounding_shift(sources):
    return prod(sources) // 2


def rounding_init(sources, targets):
    shift = rounding_shift(sources)
    whole = prod(sources)
    return [-shift * pow(whole, -1, target) % target for target in targets]


def make_constants(
    k, n_t, rng, low=MODULUS_LOW, high=MODULUS_HIGH, sources=(), accept=None, rounding=False
):
    fixed = list(sources)
    moduli = fixed + choose_moduli(k + 1 + n_t - len(fixed), rng, low, high, fixed, accept)
    targets = moduli[k + 1:]
    if rounding:
        init = rounding_init(moduli[:k], targets)
    else:
        init = [rng.randrange(target) for target in targets]
    return Constants(moduli[:k], moduli[k], targets, init)


def residues(constants, value):
    assert 0 <= value < constants.source_product
    return [value % prime for prime in constants.sources], value % constants.redundant


# the rest of the accelerator shifts the source residues by floor(P / 2). The
# redundant residue has to be that of the shifted value, which the unit cannot
# check.
def rounding_residues(constants, value):
    assert value >= 0
    shift = rounding_shift(constants.sources)
    shifted = [(value % prime + shift % prime) % prime for prime in constants.sources]
    redundant = (value + shift) % constants.source_product % constants.redundant
    return shifted, redundant


@dataclass
class Conversion:
    outputs: list
    inputs: list
    alpha: int
    corrections: dict


def convert(constants, source_residues, redundant_residue, round_enable=False):
    k = constants.k
    corrections = {"input": [], "redundant": [], "target": []}
    assert all(0 <= x < p for x, p in zip(source_residues, constants.sources))
    assert 0 <= redundant_residue < constants.redundant

    # input stage
    if k == 1:
        inputs = [source_residues[0]]
        assert constants.inverses[0] == 1
    else:
        inputs = []
        for i in range(k):
            value = source_residues[i] * constants.inverses[i]
            result, count = barrett_reduce(value, constants.sources[i], constants.source_factors[i])
            inputs.append(result)
            corrections["input"].append(count)

    # redundant pass
    if k == 1:
        alpha = 0
    else:
        total = sum(y * weight for y, weight in zip(inputs, constants.redundant_weights))
        total += redundant_residue * constants.redundant_scale
        alpha, count = barrett_reduce(total, constants.redundant, constants.redundant_factor)
        corrections["redundant"].append(count)
    assert 0 <= alpha < k

    # target sums
    outputs = []
    for j, target in enumerate(constants.targets):
        total = constants.init[j] if round_enable else 0
        for i in range(k):
            total += inputs[i] * constants.matrix[i][j]
        total += alpha * (target - 1)
        result, count = barrett_reduce(total, target, constants.target_factors[j])
        outputs.append(result)
        corrections["target"].append(count)

    return Conversion(outputs, inputs, alpha, corrections)


def direct(constants, value, round_enable=False):
    outputs = []
    for j, target in enumerate(constants.targets):
        offset = constants.init[j] if round_enable else 0
        outputs.append((offset + value * pow(constants.source_product, -1, target)) % target)
    return outputs


def convert_checked(constants, value, round_enable=False):
    source_residues, redundant_residue = residues(constants, value)
    conversion = convert(constants, source_residues, redundant_residue, round_enable)
    assert conversion.outputs == direct(constants, value, round_enable)
    return conversion


def bank_images(constants, rng):
    k = constants.k
    bank0 = [None] * BANK_WORDS
    bank1 = [None] * BANK_WORDS

    # matrix, even rows in lane 0 and odd rows in lane 1
    for i in range(k):
        bank = bank0 if i % 2 == 0 else bank1
        for j in range(constants.n_t):
            bank[MAX_TARGETS * (i // 2) + j] = constants.matrix[i][j]

    # target constants
    for j, target in enumerate(constants.targets):
        bank0[BANK0_INIT + j] = constants.init[j]
        bank1[BANK1_TARGET + j] = target
        low, high = factor_words(constants.target_factors[j])
        bank1[BANK1_TARGET_FACTOR + 2 * j] = low
        bank1[BANK1_TARGET_FACTOR + 2 * j + 1] = high

    # source constants
    for i, prime in enumerate(constants.sources):
        bank0[BANK0_SOURCE + i] = prime
        bank0[BANK0_INVERSE + i] = constants.inverses[i]
        bank0[BANK0_REDUNDANT_WEIGHT + i] = constants.redundant_weights[i]
        low, high = factor_words(constants.source_factors[i])
        bank0[BANK0_SOURCE_FACTOR + 2 * i] = low
        bank0[BANK0_SOURCE_FACTOR + 2 * i + 1] = high

    # redundant modulus
    bank0[BANK0_REDUNDANT] = constants.redundant
    low, high = factor_words(constants.redundant_factor)
    bank0[BANK0_REDUNDANT_FACTOR] = low
    bank0[BANK0_REDUNDANT_FACTOR + 1] = high
    bank0[BANK0_REDUNDANT_SCALE] = constants.redundant_scale

    # unused words get distinct values that no read should ever return
    taken = {word for word in bank0 + bank1 if word is not None}
    for bank in (bank0, bank1):
        for address in range(BANK_WORDS):
            if bank[address] is None:
                word = rng.getrandbits(32)
                while word in taken:
                    word = rng.getrandbits(32)
                bank[address] = word
                taken.add(word)
    return bank0, bank1


def operation_word(k, n_t):
    return (n_t << 8) | k


def register_writes(constants, bank0, bank1, blocks, round_enable=False):
    assert 1 <= blocks < (1 << 16)
    writes = [(BANK0_BASE + address, word) for address, word in enumerate(bank0)]
    writes += [(BANK1_BASE + address, word) for address, word in enumerate(bank1)]
    writes.append((TILE_CONFIG, TILE_CONFIG_ROUND if round_enable else 0))
    writes.append((OPERATION, operation_word(constants.k, constants.n_t)))
    writes.append((BLOCKS, blocks))
    return writes


def pack_beat(words):
    assert len(words) == BEAT_WORDS
    beat = 0
    for index, word in enumerate(words):
        assert 0 <= word < MODULUS_HIGH
        beat |= word << (32 * index)
    return beat


def input_beats(constants, block_values):
    beats = []
    for values in block_values:
        assert len(values) == BLOCK_SIZE
        limbs = [residues(constants, value) for value in values]
        for limb in range(constants.k + 1):
            for position in range(BEATS_PER_LIMB):
                words = []
                for word in range(BEAT_WORDS):
                    source_residues, redundant_residue = limbs[BEAT_WORDS * position + word]
                    if limb < constants.k:
                        words.append(source_residues[limb])
                    else:
                        words.append(redundant_residue)
                beats.append(pack_beat(words))
    return beats


def output_beats(constants, block_values, round_enable=False):
    beats = []
    for values in block_values:
        results = [convert_checked(constants, value, round_enable).outputs for value in values]
        for j in range(constants.n_t):
            for position in range(BEATS_PER_LIMB):
                words = [results[BEAT_WORDS * position + word][j] for word in range(BEAT_WORDS)]
                beats.append(pack_beat(words))
    return beats


def period_bounds(k, n_t):
    assert 1 <= k <= MAX_SOURCES and 1 <= n_t <= MAX_TARGETS
    steps = (k + 2) // 2
    reducer = 8 * n_t if k == 1 else 8 * (n_t + k + 1)
    return {"mac": 8 * n_t * steps, "input": 8 * (k + 1), "reducer": reducer}


def period_bound(k, n_t):
    return max(period_bounds(k, n_t).values())


def mac_binds(k, n_t):
    bounds = period_bounds(k, n_t)
    return bounds["mac"] == max(bounds.values())


def random_values(constants, count, rng):
    return [rng.randrange(constants.source_product) for _ in range(count)]
