#!/usr/bin/env python3
import argparse
import os
import random
import sys

# GALOIS FIELD

POLYNOMIAL = 0x11D
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
for power in range(255, 512):
    EXP[power] = EXP[power - 255]

N = 255
K = 223
PARITY = N - K
DATA_WORDS = 28
MAX_ERASURES = 27
FULL_BLOCKS = 27


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return EXP[255 - LOG[a]]


def power(a, n):
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % 255]


def locator(position):
    return EXP[(254 - position) % 255]


def poly_eval(coefficients, x):
    # coefficients[i] multiplies x^i
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result


def poly_multiply(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        for j, bj in enumerate(b):
            result[i + j] ^= multiply(ai, bj)
    return result


# ENCODER

GENERATOR = [1]
for root in range(PARITY):
    GENERATOR = poly_multiply(GENERATOR, [EXP[root], 1])


def encode(data):
    # Symbol k multiplies x^(254-k), so the data are the high powers.
    remainder = [0] * PARITY
    for symbol in data:
        feedback = symbol ^ remainder[PARITY - 1]
        for i in range(PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ multiply(feedback, GENERATOR[i])
        remainder[0] = multiply(feedback, GENERATOR[0])
    return list(data) + remainder[::-1]


def syndromes(word):
    result = []
    for i in range(PARITY):
        x = EXP[i]
        total = 0
        for symbol in word:
            total = multiply(total, x) ^ symbol
        result.append(total)
    return result


# SHORTENED CODEWORDS
# A codeword of k data blocks holds data in symbols 0 to ceil(65k/8) - 1, the
# last of them in part, and zeros from there to the parity. The search covers
# only its data and parity symbols. A full codeword is searched everywhere.

def data_symbols(blocks):
    return K if blocks >= FULL_BLOCKS else (65 * blocks + 7) // 8


def searched(position, blocks):
    return position >= K or position < data_symbols(blocks)


def zero_positions(blocks):
    return list(range(data_symbols(blocks), K))


def line_mask(position, blocks):
    # bits of a symbol that the line carries
    if blocks >= FULL_BLOCKS or position >= K:
        return 0xFF
    bits = 65 * blocks - 8 * position
    if bits <= 0:
        return 0
    return 0xFF if bits >= 8 else (1 << bits) - 1


def error_value(rng, position, blocks):
    mask = line_mask(position, blocks)
    while True:
        value = rng.randrange(1, 256) & mask
        if value:
            return value


# REFERENCE DECODER

def berlekamp_massey(syndrome, erasure_positions):
    """Errors-and-erasures BM with inversion. Returns the locator and its length."""
    rho = len(erasure_positions)
    erasure_locator = [1]
    for position in erasure_positions:
        erasure_locator = poly_multiply(erasure_locator, [1, locator(position)])
    connection = list(erasure_locator) + [0] * (PARITY + 1)
    previous = list(erasure_locator) + [0] * (PARITY + 1)
    length = rho
    shift = 1
    previous_discrepancy = 1
    for r in range(rho, PARITY):
        discrepancy = 0
        for j in range(0, r + 1):
            if j < len(connection):
                discrepancy ^= multiply(connection[j], syndrome[r - j])
        if discrepancy == 0:
            shift += 1
            continue
        scale = multiply(discrepancy, inverse(previous_discrepancy))
        updated = list(connection)
        for j in range(len(previous)):
            if j + shift < len(updated):
                updated[j + shift] ^= multiply(scale, previous[j])
        if 2 * (length - rho) <= r - rho:
            previous = connection
            previous_discrepancy = discrepancy
            length = r + 1 + rho - length
            shift = 1
        else:
            shift += 1
        connection = updated
    return connection[:PARITY + 1], length


def reference_decode(syndrome, erasure_positions, blocks=FULL_BLOCKS):
    rho = len(erasure_positions)
    connection, length = berlekamp_massey(syndrome, erasure_positions)
    evaluator = poly_multiply(connection, syndrome)[:PARITY]
    derivative = [connection[j] if j % 2 == 1 else 0 for j in range(len(connection))]
    derivative = derivative[1:]
    corrections = {}
    roots = 0
    for k in range(N):
        if not searched(k, blocks):
            continue
        x = locator(k)
        x_inverse = inverse(x)
        if poly_eval(connection, x_inverse) != 0:
            continue
        roots += 1
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            continue
        value = multiply(multiply(x, poly_eval(evaluator, x_inverse)), inverse(denominator))
        if value != 0:
            corrections[k] = value
    uncorrectable = roots != length or 2 * length - rho > PARITY
    if uncorrectable:
        corrections = {}
    return uncorrectable, corrections, length, roots


# MODEL OF THE HARDWARE SOLVER
# Reformulated inversionless BM on 65 elements with the erasure steps first. It is
# run on every vector, so a wrong derivation fails here before any simulation.

ELEMENTS = 65


def hardware_decode(syndrome, erasure_positions, blocks=FULL_BLOCKS):
    rho = len(erasure_positions)
    delta = [0] * (ELEMENTS + 1)
    delta[:PARITY] = syndrome
    delta[ELEMENTS - 1] = 1
    theta = [0] * ELEMENTS
    gamma = 1
    k = 0
    for r in range(PARITY):
        erasure_step = r < rho
        theta_is_delta = r <= rho
        current_theta = delta[:ELEMENTS] if theta_is_delta else theta
        if erasure_step:
            broadcast = locator(erasure_positions[r])
            partner = delta[:ELEMENTS]
        else:
            broadcast = delta[0]
            partner = current_theta
        update = (not erasure_step) and delta[0] != 0 and k >= 0
        new_delta = [multiply(gamma, delta[i + 1]) ^ multiply(broadcast, partner[i])
                     for i in range(ELEMENTS)] + [0]
        if update:
            theta = delta[1:ELEMENTS + 1]
            gamma = delta[0]
            k = -k - 1
        else:
            theta = list(current_theta)
            if not erasure_step:
                k = k + 1
        delta = new_delta
    lam = delta[PARITY:PARITY + 33]
    omega = delta[:PARITY]
    length = (PARITY + rho - k) // 2
    roots = 0
    corrections = {}
    for position in range(N):
        if not searched(position, blocks):
            continue
        x = EXP[position + 1]
        even = 0
        odd = 0
        for j, coefficient in enumerate(lam):
            term = multiply(coefficient, power(x, j))
            if j % 2:
                odd ^= term
            else:
                even ^= term
        if even != odd:
            continue
        roots += 1
        scaled = 0
        for i, coefficient in enumerate(omega):
            scaled ^= multiply(coefficient, power(x, i + 32))
        if odd != 0:
            value = multiply(scaled, inverse(odd))
            if value:
                corrections[position] = value
    uncorrectable = roots != length or k < 0
    if uncorrectable:
        corrections = {}
    return uncorrectable, corrections, length, roots


# CASES

def make_case(rng, errors, erasures, erased_errors=None, error_positions=None):
    """errors: errors outside the erasures; erasures: erased symbols, of which
    erased_errors also carry an error value."""
    data = [rng.randrange(256) for _ in range(K)]
    word = encode(data)
    erasure_positions = rng.sample(range(K), erasures)
    if erased_errors is None:
        erased_errors = rng.randint(0, erasures)
    free = [k for k in range(N) if k not in erasure_positions]
    if error_positions is None:
        error_positions = rng.sample(free, errors)
    received = list(word)
    for position in error_positions + erasure_positions[:erased_errors]:
        received[position] ^= rng.randrange(1, 256)
    return word, received, erasure_positions, FULL_BLOCKS


def shortened_word(rng, blocks):
    data = [rng.randrange(256) & line_mask(k, blocks) for k in range(K)]
    return encode(data)


def make_shortened(rng, blocks, errors, erasures, erased_errors=None, error_positions=None,
                   erasure_positions=None, zero_errors=()):
    """As make_case for a codeword of k data blocks. Errors and erasures fall on
    the bits that the line carries. zero_errors puts errors at zero positions,
    which no received word holds but whose syndromes give the locator a root
    there."""
    word = shortened_word(rng, blocks)
    data = list(range(data_symbols(blocks)))
    if erasure_positions is None:
        erasure_positions = rng.sample(data, erasures)
    if erased_errors is None:
        erased_errors = rng.randint(0, len(erasure_positions))
    free = [k for k in data + list(range(K, N)) if k not in erasure_positions]
    if error_positions is None:
        error_positions = rng.sample(free, errors)
    received = list(word)
    for position in list(error_positions) + erasure_positions[:erased_errors]:
        received[position] ^= error_value(rng, position, blocks)
    for position in zero_errors:
        received[position] ^= rng.randrange(1, 256)
    return word, received, erasure_positions, blocks


def span_miscorrection(rng, blocks, first):
    """A received word of k data blocks that lies within 16 symbols of the
    codeword c + g(x) x^j, whose span of 33 symbols from first = 222 - j
    overlaps the zero positions. Decoded at full length it is corrected towards
    that codeword with corrections at zero positions."""
    word = shortened_word(rng, blocks)
    other = list(word)
    for i in range(PARITY + 1):
        other[first + i] ^= GENERATOR[PARITY - i]
    span = range(first, first + PARITY + 1)
    settable = [k for k in span if line_mask(k, blocks) == 0xFF]
    if len(settable) < 17:
        return None
    received = list(word)
    for position in rng.sample(settable, rng.randint(17, len(settable))):
        received[position] = other[position]
    return word, received, [], blocks


def zero_root(case):
    """Decoded at full length the case is corrected, with a correction at a
    zero position, so only the restricted search can reject it."""
    word, received, erasure_positions, blocks = case
    uncorrectable, corrections, _, _ = reference_decode(syndromes(received), erasure_positions)
    return not uncorrectable and any(not searched(k, blocks) for k in corrections)


def zero_root_case(rng, blocks, first):
    case = span_miscorrection(rng, blocks, first)
    if case is None or not zero_root(case):
        return None
    return case


def record(tag, word, received, erasure_positions, blocks, schedule, checks):
    syndrome = syndromes(received)
    uncorrectable, corrections, length, roots = reference_decode(syndrome, erasure_positions, blocks)
    model = hardware_decode(syndrome, erasure_positions, blocks)
    if model[:2] != (uncorrectable, corrections):
        sys.exit("solver model disagrees with the reference decoder")
    decoded = list(received)
    for position, value in corrections.items():
        decoded[position] ^= value
    if not uncorrectable and syndromes(decoded) != [0] * PARITY:
        sys.exit("reference decoder left a non-zero syndrome")
    masks = [0] * DATA_WORDS
    for position, value in corrections.items():
        if position < K:
            masks[position // 8] |= value << (8 * (position % 8))
    erasure_field = 0
    for n, position in enumerate(erasure_positions):
        erasure_field |= position << (8 * n)
    syndrome_field = 0
    for i, s in enumerate(syndrome):
        syndrome_field |= s << (8 * i)
    mask_field = 0
    for j, mask in enumerate(masks):
        mask_field |= mask << (64 * j)
    gap, hold, done = schedule
    fields = [
        (blocks, 8),
        (checks, 4),
        (gap, 16),
        (hold, 16),
        (done, 16),
        (tag, 4),
        (1 if uncorrectable else 0, 4),
        (0 if uncorrectable else len(corrections), 8),
        (len(erasure_positions), 8),
        (erasure_field, 216),
        (syndrome_field, 256),
        (mask_field, 1792),
    ]
    packed = 0
    for value, width in fields:
        packed = (packed << width) | (value & ((1 << width) - 1))
    return "%0*x" % (RECORD_BITS // 4, packed), uncorrectable, word == decoded


RECORD_BITS = 2348


def build(seed):
    rng = random.Random(seed)
    cases = []

    # checks: bit 0 latency, bit 1 start interval, bit 2 list kept past the next one
    def add(errors, erasures, erased_errors=None, schedule=(20, 0, 0), checks=1,
            error_positions=None):
        cases.append((make_case(rng, errors, erasures, erased_errors, error_positions),
                      schedule, checks))

    # Errors only, each weight several times, positions at the ends of both regions
    for errors in range(17):
        for _ in range(4):
            add(errors, 0)
    add(4, 0, error_positions=[0, 222, 223, 254])
    add(2, 0, error_positions=[7, 216])
    add(16, 0, error_positions=list(range(239, 255)))
    add(8, 0, error_positions=list(range(216, 224)))

    # Errors and erasures at 2e + rho = 32 and below
    for erasures in range(1, MAX_ERASURES + 1):
        errors = (32 - erasures) // 2
        add(errors, erasures)
        add(errors, erasures, erased_errors=erasures)
        add(rng.randint(0, errors), erasures)
    add(0, 27, erased_errors=0)
    add(0, 27, erased_errors=27)
    add(2, 27, erased_errors=13)
    add(16, 0)
    add(15, 2, erased_errors=2)

    # Erasures whose symbols are correct
    for erasures in (1, 5, 9, 18, 27):
        add(rng.randint(0, (32 - erasures) // 2), erasures, erased_errors=0)

    # Beyond the bound: 2e + rho = 33, 17 errors and heavier damage
    for erasures in range(1, MAX_ERASURES + 1, 2):
        add((33 - erasures) // 2, erasures, erased_errors=erasures)
    for _ in range(8):
        add(17, 0)
    for _ in range(8):
        add(rng.randint(18, 60), rng.randint(0, MAX_ERASURES))

    # Miscorrections. With 26 erasures the remaining six syndromes decode up to
    # three errors, so four errors reach another codeword about one time in eight.
    found = 0
    while found < 3:
        case = make_case(rng, 4, 26, erased_errors=26)
        if not reference_decode(syndromes(case[1]), case[2])[0]:
            cases.append((case, (20, 0, 0), 1))
            found += 1

    # Back to back, results taken at once
    for _ in range(40):
        add(rng.randint(0, 16), 0, schedule=(0, 0, rng.randint(0, 2)), checks=2)
    for _ in range(20):
        erasures = rng.randint(1, MAX_ERASURES)
        add(rng.randint(0, (32 - erasures) // 2), erasures, schedule=(0, 0, 0), checks=2)

    # Back to back with the head list freed a little later each time, so that a
    # verdict meets the release of the head list
    for done in range(12):
        for _ in range(3):
            add(rng.randint(0, 16), 0, schedule=(0, 0, done), checks=0)

    # Back to back with the results held back
    for _ in range(30):
        erasures = rng.choice([0, 0, 9, 27])
        add(rng.randint(0, (32 - erasures) // 2), erasures,
            schedule=(0, rng.choice([0, 5, 40, 120]), rng.choice([0, 30, 90])), checks=0)

    # Random mix
    for _ in range(60):
        erasures = rng.randint(0, MAX_ERASURES)
        errors = rng.randint(0, (34 - erasures) // 2)
        add(errors, erasures, schedule=(rng.randint(0, 40), rng.randint(0, 50), rng.randint(0, 50)),
            checks=0)

    # Back to back with every other list kept until the next one is freed, so
    # that lists are freed out of turn and hand-offs take them out of turn
    for index in range(40):
        erasures = rng.choice([0, 0, 9, 27])
        add(rng.randint(0, (32 - erasures) // 2), erasures,
            schedule=(0, 0, rng.randint(0, 2)), checks=4 if index % 2 == 0 else 0)

    def add_shortened(blocks, errors, erasures, schedule=(20, 0, 0), checks=1, **options):
        case = make_shortened(rng, blocks, errors, erasures, **options)
        if options.get("zero_errors") and not zero_root(case):
            sys.exit("a case with errors at zero positions decodes at full length without them")
        cases.append((case, schedule, checks))

    # Shortened codewords of every length. Errors and erasures up to the bound,
    # at the first and last data symbol and both ends of the parity. The first
    # waits until the lists kept above have drained, so its latency is the
    # engine's own.
    for blocks in range(1, FULL_BLOCKS):
        last = data_symbols(blocks) - 1
        erasures = rng.randint(0, min(data_symbols(blocks), 27))
        add_shortened(blocks, rng.randint(0, (32 - erasures) // 2), erasures,
                      schedule=(400 if blocks == 1 else 20, 0, 0))
        add_shortened(blocks, 16, 0)
        ends = [0, last, K, N - 1]
        add_shortened(blocks, 0, 0, error_positions=ends + rng.sample(range(K + 1, N - 1), rng.randint(0, 8)))
        add_shortened(blocks, 15, 0, erasure_positions=[last, 0], erased_errors=2)

    # Beyond the bound in shortened codewords
    for blocks in range(1, FULL_BLOCKS, 3):
        add_shortened(blocks, 17, 0)
        add_shortened(blocks, rng.randint(18, 40), 0)

    # Roots at zero positions: the syndromes of an error there, with real
    # errors and erasures beside it, at the first and last zero position and
    # between. Each is within the bound, so only the search can reject it.
    for blocks in range(1, FULL_BLOCKS):
        zeros = zero_positions(blocks)
        room = data_symbols(blocks)
        add_shortened(blocks, rng.randint(0, 8), 0, zero_errors=[zeros[0]])
        add_shortened(blocks, rng.randint(0, 8), 0, zero_errors=[zeros[-1]])
        erasures = rng.randint(1, min(room, 12))
        picked = rng.sample(zeros, min(len(zeros), rng.randint(1, 3)))
        add_shortened(blocks, rng.randint(0, (32 - erasures) // 2 - len(picked)), erasures,
                      zero_errors=picked)
        add_shortened(blocks, 0, 0, zero_errors=[rng.choice(zeros)])

    # Roots at zero positions from received words: 17 or more symbol errors
    # that decoding at full length turns into a codeword that differs from the
    # sent one at one to three zero positions, at the start of the zero run or
    # where it meets the parity.
    for blocks in range(1, FULL_BLOCKS):
        for overlap in (1, 2, 3):
            starts = [K - overlap]
            if data_symbols(blocks) >= PARITY + 1:
                starts.append(data_symbols(blocks) - (PARITY + 1) + overlap)
            for first in starts:
                for _ in range(20):
                    case = zero_root_case(rng, blocks, first)
                    if case is not None:
                        cases.append((case, (20, 0, 0), 1))
                        break

    # Back to back, shortened and full codewords mixed, so that each search
    # takes the block count given at its own start
    for index in range(60):
        blocks = rng.choice([1, 2, 8, 9, 13, 16, 17, 24, 25, 26, 27, 27])
        if blocks == FULL_BLOCKS:
            add(rng.randint(0, 16), 0, schedule=(0, 0, rng.randint(0, 2)), checks=2)
        elif index % 3 == 0:
            add_shortened(blocks, rng.randint(0, 6), 0, schedule=(0, 0, rng.randint(0, 2)), checks=2,
                          zero_errors=[rng.choice(zero_positions(blocks))])
        else:
            erasures = rng.randint(0, min(data_symbols(blocks), 12))
            add_shortened(blocks, rng.randint(0, (32 - erasures) // 2), erasures,
                          schedule=(0, 0, rng.randint(0, 2)), checks=2)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    cases = build(arguments.seed)
    lines = []
    corrected = uncorrectable = miscorrected = 0
    shortened = zero_rejected = 0
    for tag, ((word, received, erasure_positions, blocks), schedule, checks) in enumerate(cases):
        line, failed, restored = record(tag % 16, word, received, erasure_positions, blocks,
                                        schedule, checks)
        lines.append(line)
        if blocks < FULL_BLOCKS:
            shortened += 1
            if zero_root((word, received, erasure_positions, blocks)):
                zero_rejected += 1
        if failed:
            uncorrectable += 1
        elif restored:
            corrected += 1
        else:
            miscorrected += 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("vectors %d: restored %d, uncorrectable %d, miscorrected %d"
          % (len(lines), corrected, uncorrectable, miscorrected))
    print("shortened %d, of which %d have a locator root at a zero position"
          % (shortened, zero_rejected))


if __name__ == "__main__":
    main()
