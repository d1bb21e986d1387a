import argparse
import math
import os
import random
import struct
import sys

from fp32 import ONE, EIGHTH, THIRD, fmul, fadd, recip
from nunki_model import LINK_BEATS, compute_site, pack_beats, neighbour

SEED = 20250101
VECTOR_COUNT = 20000

MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
SPECIALS = [
    0x00000000, 0x80000000,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000, 0x80123456,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF, 0x7FA00000,
    ONE, ONE | 0x80000000, MAX_NORMAL, MAX_NORMAL | 0x80000000,
    MIN_NORMAL, MIN_NORMAL | 0x80000000, 0x00800001, 0x80FFFFFF,
    0x3FFFFFFF, 0x3F800001, EIGHTH, THIRD, 0x7F000000, 0x01000000,
]


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def normal(rng, exponent=None, sign=None):
    if exponent is None:
        exponent = rng.randint(1, 254)
    if sign is None:
        sign = rng.getrandbits(1)
    return word(sign, exponent, rng.getrandbits(23))


def subnormal(rng):
    return word(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF))


def special_or_normal(rng):
    if rng.random() < 0.5:
        return rng.choice(SPECIALS)
    return normal(rng)


def significand_with_bits(rng, bits):
    """Significand with its leading one at bit 23 and its lowest set bit at 24 - bits."""
    if bits == 1:
        return 1 << 23
    middle = rng.getrandbits(bits - 2) if bits > 2 else 0
    return ((1 << (bits - 1)) | (middle << 1) | 1) << (24 - bits)


def mul_rest(a, b):
    """Remainder and half weight of the rounding of a normal product, or None."""
    ma = (1 << 23) | (a & 0x7FFFFF)
    mb = (1 << 23) | (b & 0x7FFFFF)
    product = ma * mb
    extra = 24 if product >> 47 else 23
    return product & ((1 << extra) - 1), 1 << (extra - 1)


def add_rest(a, b):
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF
    low = min(ea, eb)
    va = ((1 << 23) | (a & 0x7FFFFF)) << (ea - low)
    vb = ((1 << 23) | (b & 0x7FFFFF)) << (eb - low)
    total = abs((-va if a >> 31 else va) + (-vb if b >> 31 else vb))
    extra = total.bit_length() - 24
    if extra <= 0:
        return None
    return total & ((1 << extra) - 1), 1 << (extra - 1)


def mul_operands(rng):
    pairs = []

    # random exponents, many overflow or underflow
    for _ in range(3000):
        pairs.append((normal(rng), normal(rng)))

    # result exponent in range
    for _ in range(5000):
        ea = rng.randint(1, 254)
        low = max(1, 128 - ea)
        high = min(254, 381 - ea)
        pairs.append((normal(rng, ea), normal(rng, rng.randint(low, high))))

    # exact ties and near ties
    ties = 0
    while ties < 1500:
        bits_a = rng.randint(2, 24)
        bits_b = rng.randint(max(2, 25 - bits_a), min(24, 26 - bits_a))
        ma = significand_with_bits(rng, bits_a)
        mb = significand_with_bits(rng, bits_b)
        ea = rng.randint(64, 190)
        a = word(rng.getrandbits(1), ea, ma & 0x7FFFFF)
        b = word(rng.getrandbits(1), 254 - ea, mb & 0x7FFFFF)
        rest, half = mul_rest(a, b)
        if rest == half:
            pairs.append((a, b))
            ties += 1
            if ties % 3 == 0:
                pairs.append((a, b ^ 1))

    # products just below a power of two, rounding carry
    for _ in range(1500):
        ma = rng.randint(1 << 23, (1 << 24) - 1)
        target = (1 << 47) if rng.getrandbits(1) else (1 << 48) - 1
        mb = -(-target // ma) + rng.randint(-3, 3)
        mb = min(max(mb, 1 << 23), (1 << 24) - 1)
        choice = rng.random()
        if choice < 0.3:
            total = rng.choice([253, 254, 255, 381, 382])
        elif choice < 0.6:
            total = rng.choice([127, 126, 125, 128])
        else:
            total = rng.randint(128, 380)
        ea = rng.randint(max(1, total - 254), min(254, total - 1))
        eb = total - ea
        pairs.append((word(rng.getrandbits(1), ea, ma & 0x7FFFFF),
                      word(rng.getrandbits(1), eb, mb & 0x7FFFFF)))

    # overflow and underflow edges
    for _ in range(1500):
        total = rng.choice([125, 126, 127, 128, 380, 381, 382, 383])
        ea = rng.randint(max(1, total - 254), min(254, total - 1))
        pairs.append((normal(rng, ea), normal(rng, total - ea)))

    # specials against everything
    for a in SPECIALS:
        for b in SPECIALS:
            pairs.append((a, b))
    for _ in range(1500):
        if rng.getrandbits(1):
            pairs.append((special_or_normal(rng), subnormal(rng)))
        else:
            pairs.append((rng.choice(SPECIALS), normal(rng)))

    # exact scalings and the two constants
    for _ in range(800):
        x = normal(rng)
        pairs.append((x, rng.choice([ONE, ONE | 0x80000000, EIGHTH, THIRD,
                                     word(0, rng.randint(100, 154), 0)])))
    for _ in range(400):
        pairs.append((normal(rng, rng.randint(1, 5)), EIGHTH))

    rng.shuffle(pairs)
    while len(pairs) < VECTOR_COUNT:
        ea = rng.randint(64, 190)
        pairs.append((normal(rng, ea), normal(rng, rng.randint(64, 190))))
    return pairs[:VECTOR_COUNT]


def add_operands(rng):
    pairs = []

    # random exponents, one operand mostly dominates
    for _ in range(2500):
        pairs.append((normal(rng), normal(rng)))

    # close exponents
    for _ in range(5000):
        ea = rng.randint(1, 254)
        eb = min(254, max(1, ea + rng.randint(-26, 26)))
        pairs.append((normal(rng, ea), normal(rng, eb)))

    # exact cancellation
    for _ in range(800):
        x = rng.choice([normal(rng), normal(rng, rng.randint(1, 3))])
        pairs.append((x, x ^ 0x80000000))

    # near cancellation
    for _ in range(2000):
        x = normal(rng, rng.choice([rng.randint(1, 254), rng.randint(1, 30)]))
        step = rng.randint(-8, 8)
        y = x + step
        if (y >> 23) & 0xFF != (x >> 23) & 0xFF:
            y = x
        if rng.getrandbits(1):
            exponent = (y >> 23) & 0xFF
            if exponent > 1:
                y = word(y >> 31, exponent - 1, rng.getrandbits(23) | 0x7FFF00)
        pairs.append((x, y ^ 0x80000000))

    # differences near the normal limit
    for _ in range(1000):
        ea = rng.randint(1, 3)
        eb = min(254, max(1, ea + rng.randint(-1, 1)))
        sign = rng.getrandbits(1)
        pairs.append((normal(rng, ea, sign), normal(rng, eb, sign ^ 1)))

    # zeros and subnormals
    zeros = [0x00000000, 0x80000000]
    for _ in range(1500):
        choice = rng.randint(0, 4)
        if choice == 0:
            pairs.append((rng.choice(zeros), rng.choice(zeros)))
        elif choice == 1:
            pairs.append((rng.choice(zeros), normal(rng)))
        elif choice == 2:
            pairs.append((normal(rng), rng.choice(zeros + [subnormal(rng)])))
        elif choice == 3:
            pairs.append((subnormal(rng), rng.choice(zeros + [subnormal(rng), normal(rng)])))
        else:
            pairs.append((rng.choice(zeros + [subnormal(rng)]), subnormal(rng)))

    # specials against everything
    for a in SPECIALS:
        for b in SPECIALS:
            pairs.append((a, b))
    for _ in range(800):
        if rng.getrandbits(1):
            pairs.append((rng.choice(SPECIALS), normal(rng)))
        else:
            pairs.append((normal(rng), rng.choice(SPECIALS)))

    # overflow edge
    for _ in range(1000):
        sign = rng.getrandbits(1)
        ea = rng.randint(252, 254)
        eb = rng.randint(ea - 26, 254)
        a = normal(rng, ea, sign)
        if rng.random() < 0.3:
            a = word(sign, 254, 0x7FFFFF - rng.randint(0, 3))
        pairs.append((a, normal(rng, eb, sign)))
    for exponent in range(228, 232):
        for sign in (0, 1):
            for fraction in (0, 1, 0x7FFFFF):
                pairs.append((word(sign, 254, 0x7FFFFF), word(sign, exponent, fraction)))

    # exact ties and near ties
    ties = 0
    while ties < 2000:
        ea = rng.randint(1, 254)
        a = normal(rng, ea)
        shift = rng.randint(23, 26)
        eb = ea - shift
        if eb < 1:
            continue
        bits = rng.randint(1, 4)
        b = word(rng.getrandbits(1), eb, significand_with_bits(rng, bits) & 0x7FFFFF)
        rounding = add_rest(a, b)
        if rounding is None or rounding[0] != rounding[1]:
            continue
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))
        ties += 1
        if ties % 3 == 0:
            pairs.append((a, b ^ 1))

    rng.shuffle(pairs)
    while len(pairs) < VECTOR_COUNT:
        ea = rng.randint(64, 190)
        pairs.append((normal(rng, ea), normal(rng, ea + rng.randint(-30, 30))))
    return pairs[:VECTOR_COUNT]


def recip_operands(rng):
    values = []

    # seed table boundaries
    for index in range(256):
        start = index << 15
        for fraction in (start, start + 1, start | 0x4000, start | 0x7FFF, (start | 0x7FFF) - 1):
            values.append(word(0, 127, fraction))
            values.append(word(rng.getrandbits(1), rng.randint(1, 254), fraction))
        if index:
            values.append(word(1, rng.randint(1, 254), start - 1))

    # powers of two and unity
    for exponent in range(1, 255):
        values.append(word(0, exponent, 0))
        values.append(word(1, exponent, 0))
        values.append(word(0, exponent, 0x7FFFFF))
    values += [ONE, ONE | 0x80000000]

    # exponents at the underflow limit
    for exponent in (1, 2, 252, 253, 254):
        for _ in range(200):
            values.append(normal(rng, exponent))
        for fraction in (0, 1, 2, 0x7FFFFE, 0x7FFFFF, 0x400000):
            values.append(word(0, exponent, fraction))
            values.append(word(1, exponent, fraction))

    # zeros, subnormals, infinities, nans
    values += [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF]
    values += [0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA5A5A5]
    for _ in range(200):
        values.append(subnormal(rng))
    for _ in range(50):
        values.append(word(rng.getrandbits(1), 255, rng.randint(1, 0x7FFFFF)))

    while len(values) < VECTOR_COUNT:
        values.append(normal(rng))
    return values[:VECTOR_COUNT]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("\n")


def write_fp_cases(directory):
    rng = random.Random(SEED)
    mul_lines = [f"{a:08x} {b:08x} {fmul(a, b):08x}" for a, b in mul_operands(rng)]
    add_lines = [f"{a:08x} {b:08x} {fadd(a, b):08x}" for a, b in add_operands(rng)]
    recip_lines = [f"{d:08x} {recip(d):08x}" for d in recip_operands(rng)]
    write_lines(os.path.join(directory, "fp_mul.hex"), mul_lines)
    write_lines(os.path.join(directory, "fp_add.hex"), add_lines)
    write_lines(os.path.join(directory, "recip.hex"), recip_lines)


def float_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def word_float(value):
    return struct.unpack("<f", struct.pack("<I", value))[0]


def normalized(row):
    norm = math.sqrt(sum(z.real * z.real + z.imag * z.imag for z in row))
    return [complex(z.real / norm, z.imag / norm) for z in row]


def random_su3(rng, disorder):
    # only sqrt and basic arithmetic, so that no libm difference changes a case
    rows = [[complex((i == j) + disorder * (2 * rng.random() - 1), disorder * (2 * rng.random() - 1))
             for j in range(3)] for i in range(2)]
    first = normalized(rows[0])
    overlap = sum(z.conjugate() * w for z, w in zip(first, rows[1]))
    second = normalized([w - overlap * z for z, w in zip(first, rows[1])])
    third = [(first[1] * second[2] - first[2] * second[1]).conjugate(),
             (first[2] * second[0] - first[0] * second[2]).conjugate(),
             (first[0] * second[1] - first[1] * second[0]).conjugate()]
    return first + second + third


def link_words(matrix):
    return [(float_word(z.imag) << 32) | float_word(z.real) for z in matrix]


def site_links(lattice, extents, site):
    """The 56 links of a site's neighbourhood as 504 words, periodic lattice."""
    coordinates = []
    rest = site
    for extent in extents:
        coordinates.append(rest % extent)
        rest //= extent

    def index(offsets):
        flat = 0
        for direction in reversed(range(4)):
            position = (coordinates[direction] + offsets.get(direction, 0)) % extents[direction]
            flat = flat * extents[direction] + position
        return flat

    links = [None] * 56
    for d in range(4):
        links[14 * d] = lattice[d][index({})]
        links[14 * d + 1] = lattice[d][index({d: -1})]
        for o in range(4):
            if o == d:
                continue
            shifts = {2: {o: 1}, 3: {o: -1}, 4: {d: -1, o: 1}, 5: {d: -1, o: -1}}
            for kind, offsets in shifts.items():
                links[neighbour(d, o, kind)] = lattice[d][index(offsets)]
    return [value for link in links for value in link]


def lattice_links(rng, extents, disorders):
    sites = extents[0] * extents[1] * extents[2] * extents[3]
    lattice = [[link_words(random_su3(rng, rng.choice(disorders))) for _ in range(sites)] for _ in range(4)]
    return [site_links(lattice, extents, site) for site in range(sites)]


def identity_links(sites):
    unit = [ONE if e in (0, 4, 8) else 0 for e in range(9)]
    return [unit * 56 for _ in range(sites)]


def edge_links(rng):
    """Two sites of hand-made links that reach the awkward corners of the arithmetic."""
    sites = []

    # tiny off-diagonal entries, subnormal inputs, exact signed cancellations
    words = []
    for n in range(56):
        kind = n % 7
        if kind == 0:
            matrix = [complex(1 if i == j else 1.1e-19 * (i - j), 1.05e-19 * (i + j) if i != j else 0)
                      for i in range(3) for j in range(3)]
            words += link_words(matrix)
        elif kind == 1:
            link = link_words(random_su3(rng, 0.2))
            link[1] = 0x00000001 | (1 << 63)
            link[5] = 0x00400000
            words += link
        elif kind == 2:
            matrix = [0j] * 9
            matrix[0] = 1j
            matrix[4] = -1j
            matrix[8] = 1
            words += link_words(matrix)
        elif kind == 3:
            matrix = [0j] * 9
            matrix[1] = 1
            matrix[5] = -1
            matrix[6] = -1
            words += link_words(matrix)
        elif kind == 4:
            matrix = [complex(0.5, -0.5), complex(0.5, 0.5), 0, complex(-0.5, -0.5), complex(0.5, -0.5), 0, 0, 0, 1]
            words += link_words(matrix)
        elif kind == 5:
            link = link_words(random_su3(rng, 0.05))
            for e in (1, 2, 3, 5, 6, 7):
                exponent = (link[e] >> 23) & 0xFF
                if exponent:
                    link[e] = (link[e] & ~(0xFF << 23)) | ((exponent - 60 if exponent > 60 else 1) << 23)
            words += link
        else:
            words += link_words(random_su3(rng, 0.1))

    # 1.5 x 2^112 in the real part of entry (0, 1) of link 0, so that the engine's sums take operands of biased
    # exponent 239 and the pivots of the site reach about 1e34
    words[1] = (words[1] & ~0xFFFFFFFF) | 0x77C00000
    sites.append(words)

    # strong disorder, large coefficient, pivots of both signs
    words = []
    for n in range(56):
        words += link_words(random_su3(rng, 10.0))
    sites.append(words)
    return sites


def corner_links(rng, disorders):
    """Site 0 of a random lattice, the same site with one link that overflows a field strength, and identity links
    with one link that overflows only the diagonal of F."""
    words = lattice_links(rng, (1, 1, 1, 1), disorders)[0]

    # link 16, U_y(x + x), is used only as W2 of leaf L1 of plane (x, y); its large antisymmetric entries make
    # S_01 - S_10 overflow, so F_0 carries infinities of both signs off the diagonal
    huge = [0j] * 9
    huge[1] = 3.0e38
    huge[3] = -3.0e38
    huge[8] = 1
    link = neighbour(1, 0, 2)
    overflow = list(words)
    overflow[9 * link:9 * link + 9] = link_words(huge)

    # the same link as diag(2e38 i, 1, 1) among identity links: S_00 - S_00^H overflows, every other entry of the
    # leaf sums stays exact, and the trace makes F_0 NaN and minus infinity on its diagonal alone
    diagonal = [0j] * 9
    diagonal[0] = 2.0e38j
    diagonal[4] = 1
    diagonal[8] = 1
    diagonal_overflow = identity_links(1)[0]
    diagonal_overflow[9 * link:9 * link + 9] = link_words(diagonal)
    return [words, overflow, diagonal_overflow]


def overflow_links():
    """Identity links but for W1 and W2 of leaf L1 of plane (x, y): entry (0, 1) of W1 W2 has one product that
    overflows beside a product of the other sign above 2^104, in the real or imaginary part and first or second."""
    patterns = [
        (complex(2e19, -1e13), complex(1e19, 2e19)),
        (complex(1e13, 2e19), complex(2e19, -1e19)),
        (complex(2e19, -1e13), complex(2e19, -1e19)),
        (complex(1e13, 2e19), complex(-1e19, -2e19)),
    ]
    sites = []
    for x, y in patterns:
        words = identity_links(1)[0]
        first = [0j] * 9
        first[0] = x
        first[4] = 1
        first[8] = 1
        second = [0j] * 9
        second[0] = 1
        second[1] = y
        second[4] = 1
        second[8] = 1
        words[0:9] = link_words(first)
        link = neighbour(1, 0, 2)
        words[9 * link:9 * link + 9] = link_words(second)
        sites.append(words)
    return sites


def cancel_links():
    """Identity links but for W1 and W2 of leaf L1 of planes (x, y), (x, z) and (x, t): every entry of W1 W2 is
    t0 + t1 with t0 = 1 and t1 = -(1 - 2^-k), so that over the three sites the sums of both parts cancel to every
    depth k from 1 to 24."""
    first = [1, 1, 0, 1, 1, 0, 1, 1, 0]
    sites = []
    for site in range(3):
        words = identity_links(1)[0]
        words[0:9] = link_words(first)
        for plane, direction in enumerate((1, 2, 3)):
            second = [0j] * 9
            second[8] = 1
            for column in range(3):
                slot = 9 * site + 3 * plane + column
                real_depth = 1 + slot % 24
                imaginary_depth = 24 - slot % 24
                second[column] = complex(1, 1)
                second[3 + column] = complex(-(1 - 2.0 ** -real_depth), -(1 - 2.0 ** -imaginary_depth))
            link = neighbour(direction, 0, 2)
            words[9 * link:9 * link + 9] = link_words(second)
        sites.append(words)
    return sites


def small_links():
    """Identity links but for W1 and W2 of leaf L1 of plane (x, y): W1 is diag(2^20, 1, 1) and W2 has 2^-123 (biased
    exponent 4) in the real part of entry (0, 1) and the imaginary part of entry (0, 2), so that the first product of
    W1 W2 takes an operand b near 1e-37 and gives a normal 2^-103, which reaches the inverse words off the diagonal."""
    words = identity_links(1)[0]
    first = [0j] * 9
    first[0] = 2.0 ** 20
    first[4] = 1
    first[8] = 1
    words[0:9] = link_words(first)
    second = [0j] * 9
    second[0] = 1
    second[1] = 2.0 ** -123
    second[2] = 2.0 ** -123 * 1j
    second[4] = 1
    second[8] = 1
    link = neighbour(1, 0, 2)
    words[9 * link:9 * link + 9] = link_words(second)
    return [words]


def zero_sign_links():
    """Identity links but for U_y(x) = diag(1, 1, -1), and U_y(x + z) and U_z(x) with zeros of both signs, so that
    entry (2, 0) of leaf L1 of plane (y, z) has a real part of -0 and that of the other leaves +0. The leaf sum and
    S_20 - S_02 are then +0 only if the engine's accumulator gives -0 + +0 the sign +0, and the sign reaches
    four words of block 1 of the inverse."""
    words = identity_links(1)[0]
    negative_zero = 1 << 31
    changes = {
        (neighbour(1, 0, 0), 8): 0xBF800000,
        (neighbour(1, 2, 2), 1): negative_zero << 32,
        (neighbour(1, 2, 2), 4): (negative_zero << 32) | ONE,
        (neighbour(1, 2, 2), 7): negative_zero << 32,
        (neighbour(2, 0, 0), 0): (negative_zero << 32) | ONE | negative_zero,
        (neighbour(2, 0, 0), 1): (negative_zero << 32) | negative_zero,
        (neighbour(2, 0, 0), 2): (negative_zero << 32) | negative_zero,
    }
    for (link, entry), value in changes.items():
        words[9 * link + entry] = value
    return [words]


def zero_pivot_links():
    """Identity links but for U_y(x + x), which makes leaf L1 of plane (x, y) upper triangular. With c = 1 and dg = 3
    rows 3 and 4 of each block form the singular minor [[1, 1], [1, 1]], so that pivot 4 is exactly zero and its
    reciprocal infinite. Multiplier 1 then scales the imaginary part 1 of entry (5, 4) by infinity, pivot 5 is -inf
    and the last diagonal word of each block is -0, while every other inverse word is NaN."""
    words = identity_links(1)[0]
    leaf = [0j] * 9
    leaf[0] = 1 - 8j
    leaf[1] = 8j
    leaf[4] = 1 - 8j
    leaf[5] = 8 + 8j
    leaf[8] = 1 + 16j
    link = neighbour(1, 0, 2)
    words[9 * link:9 * link + 9] = link_words(leaf)
    return [words]


SITE_CASES = [
    ("w12", (3, 2, 2, 1), 1.0, 4.0, "lattice", [0.1, 0.3, 1.0, 10.0]),
    ("s1", (1, 1, 1, 1), 1.7320508, 3.1415927, "lattice", [0.3, 1.0]),
    ("s5", (5, 1, 1, 1), 0.8, 2.5, "lattice", [0.1, 0.5, 10.0]),
    ("ident", (2, 1, 1, 1), 1.0, 3.0, "identity", None),
    ("edge", (2, 1, 1, 1), 6.0, 0.25, "edge", None),
    ("stall8", (5, 2, 1, 1), 1.0, 4.0, "lattice", [0.2, 10.0]),
    # dg lies a few hundred ulps from a value that makes a leading minor of block 1 singular, so that sums in its
    # factorization and inversion lose 17, 18 and 23 leading bits
    ("corner", (3, 1, 1, 1), 0.9, -0.18266959488391876, "corner", [0.3, 1.0]),
    # recip(dg) rounds a tie of y2 whose product y1 e2 lies just below the next step, so that the low bits of the
    # last Newton-Raphson product decide its last bit; dg below 0.5 makes the factorization multiply zeros by r > 2
    ("tie", (1, 1, 1, 1), 1.0, word_float(0x3E72CEE9), "identity", None),
    # c and dg near 2^112 and 2^114, so that every product of the assembler takes an operand of biased exponent 239
    ("large", (1, 1, 1, 1), word_float(0x77C00000), word_float(0x78800000), "lattice", [0.3, 1.0]),
    ("overflow", (4, 1, 1, 1), 1.0, 3.0e38, "overflow", None),
    ("cancel", (3, 1, 1, 1), 1.0, 4.0, "cancel", None),
    ("small", (1, 1, 1, 1), 1.0, 3.0, "small", None),
    # a leaf sum of -0 and +0 off the diagonal, with dg < 0
    ("zeros", (1, 1, 1, 1), 1.0, -3.0, "zeros", None),
    ("pivot", (1, 1, 1, 1), 1.0, 3.0, "pivot", None),
]


def write_site_case(directory, name, extents, coeff, diag, kind, disorders, seed):
    rng = random.Random(seed)
    sites = extents[0] * extents[1] * extents[2] * extents[3]
    if kind == "lattice":
        links = lattice_links(rng, extents, disorders)
    elif kind == "identity":
        links = identity_links(sites)
    elif kind == "corner":
        links = corner_links(rng, disorders)
    elif kind == "overflow":
        links = overflow_links()
    elif kind == "cancel":
        links = cancel_links()
    elif kind == "small":
        links = small_links()
    elif kind == "zeros":
        links = zero_sign_links()
    elif kind == "pivot":
        links = zero_pivot_links()
    else:
        links = edge_links(rng)
    coeff_word = float_word(coeff)
    diag_word = float_word(diag)
    extents_word = extents[0] | (extents[1] << 8) | (extents[2] << 16) | (extents[3] << 24)

    link_lines = []
    expect_lines = []
    field_lines = []
    block_lines = []
    pivot_lines = []
    pivots = []
    for words in links:
        result = compute_site(words, coeff_word, diag_word)
        link_lines += [f"{beat:032x}" for beat in pack_beats(words)]
        expect_lines += [f"{beat:032x}" for beat in pack_beats(result.output_words())]
        field_lines += [f"{value:016x}" for value in result.field_words()]
        block_lines += [f"{value:016x}" for value in result.block_words()]
        for chirality in (0, 1):
            pivot_lines += [f"{value:08x}" for value in result.pivots[chirality]]
            pivot_lines += [f"{value:08x}" for value in result.reciprocals[chirality]]
            pivots += [word_float(value) for value in result.pivots[chirality]]
    assert len(link_lines) == LINK_BEATS * sites

    config_lines = [f"{coeff_word:08x}", f"{diag_word:08x}", f"{extents_word:08x}", f"{sites:08x}"]
    for suffix, lines in (("links", link_lines), ("config", config_lines), ("expect", expect_lines),
                          ("field", field_lines), ("block", block_lines), ("pivots", pivot_lines)):
        write_lines(os.path.join(directory, f"{name}_{suffix}.hex"), lines)
    return sites, min(pivots), max(pivots)


def write_site_cases(directory, names=None):
    summary = []
    for number, (name, extents, coeff, diag, kind, disorders) in enumerate(SITE_CASES):
        if names and name not in names:
            continue
        sites, low, high = write_site_case(directory, name, extents, coeff, diag, kind, disorders, SEED + 1 + number)
        summary.append(f"{name}: {sites} sites, pivots {low:.4g} to {high:.4g}")
    return summary


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of tests/cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", choices=["fp", "sites"], default=None)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.only in (None, "fp"):
        write_fp_cases(arguments.out)
    if arguments.only in (None, "sites"):
        for line in write_site_cases(arguments.out):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
