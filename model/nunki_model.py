from fp32 import SIGN, EIGHTH, THIRD, fmul, fadd, fsub, recip

LINKS_PER_SITE = 56
LINK_WORDS = 9 * LINKS_PER_SITE
LINK_BEATS = LINK_WORDS // 2
BLOCK_WORDS = 21
OUTPUT_WORDS = 2 * BLOCK_WORDS
OUTPUT_BEATS = OUTPUT_WORDS // 2
FIELD_WORDS = 54

PLANES = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
UPPER = [(i, j) for i in range(6) for j in range(i, 6)]
UPPER_INDEX = {pair: index for index, pair in enumerate(UPPER)}
POSITIVE_ZERO = 0


def split_word(value):
    return value & 0xFFFFFFFF, value >> 32


def join_word(number):
    return (number[1] << 32) | number[0]


def conj(x):
    return x[0], x[1] ^ SIGN


def cneg(x):
    return x[0] ^ SIGN, x[1] ^ SIGN


def cadd(x, y):
    return fadd(x[0], y[0]), fadd(x[1], y[1])


def csub(x, y):
    return fsub(x[0], y[0]), fsub(x[1], y[1])


def cmul(x, y):
    return (fsub(fmul(x[0], y[0]), fmul(x[1], y[1])),
            fadd(fmul(x[0], y[1]), fmul(x[1], y[0])))


def scale(x, r):
    return fmul(x[0], r), fmul(x[1], r)


def neighbour(direction, other, j):
    """Neighbourhood index of U_direction at offset kind j (0 to 5) toward other."""
    if j < 2:
        return 14 * direction + j
    m = sorted(set(range(4)) - {direction}).index(other)
    return 14 * direction + j + 4 * m


def dagger(matrix):
    return [(matrix[3 * column + row][0], matrix[3 * column + row][1] ^ SIGN)
            for row in range(3) for column in range(3)]


def matmul(left, right):
    result = []
    for i in range(3):
        for j in range(3):
            t0 = cmul(left[3 * i], right[j])
            t1 = cmul(left[3 * i + 1], right[3 + j])
            t2 = cmul(left[3 * i + 2], right[6 + j])
            result.append(cadd(cadd(t0, t1), t2))
    return result


def leaf(w1, w2, w3, w4):
    return matmul(matmul(w1, w2), matmul(w3, w4))


def leaves(links, mu, nu):
    """The four leaves of plane (mu, nu), from the site's 56 links."""
    def link(direction, other, j):
        return links[neighbour(direction, other, j)]

    mu_x = link(mu, nu, 0)
    mu_back = link(mu, nu, 1)
    nu_x = link(nu, mu, 0)
    nu_back = link(nu, mu, 1)
    nu_up_mu = link(nu, mu, 2)
    mu_up_nu = link(mu, nu, 2)
    mu_back_up_nu = link(mu, nu, 4)
    nu_down_mu = link(nu, mu, 3)
    nu_back_down_mu = link(nu, mu, 5)
    mu_back_down_nu = link(mu, nu, 5)
    mu_down_nu = link(mu, nu, 3)
    nu_back_up_mu = link(nu, mu, 4)

    l1 = leaf(mu_x, nu_up_mu, dagger(mu_up_nu), dagger(nu_x))
    l2 = leaf(nu_x, dagger(mu_back_up_nu), dagger(nu_down_mu), mu_back)
    l3 = leaf(dagger(mu_back), dagger(nu_back_down_mu), mu_back_down_nu, nu_back)
    l4 = leaf(dagger(nu_back), mu_down_nu, nu_back_up_mu, dagger(mu_x))
    return l1, l2, l3, l4


def plane_field(links, mu, nu):
    l1, l2, l3, l4 = leaves(links, mu, nu)
    total = [cadd(cadd(cadd(a, b), c), d) for a, b, c, d in zip(l1, l2, l3, l4)]

    difference = [None] * 9
    for i in range(3):
        for j in range(3):
            upper = total[3 * i + j]
            lower = total[3 * j + i]
            difference[3 * i + j] = (fsub(upper[0], lower[0]), fadd(upper[1], lower[1]))

    tau = fadd(fadd(difference[0][1], difference[4][1]), difference[8][1])
    tau3 = fmul(tau, THIRD)

    field = [None] * 9
    for i in range(3):
        for j in range(3):
            element = difference[3 * i + j]
            if i == j:
                field[3 * i + j] = (POSITIVE_ZERO, fmul(fsub(element[1], tau3), EIGHTH))
            else:
                field[3 * i + j] = (fmul(element[0], EIGHTH), fmul(element[1], EIGHTH))
    return field


def field_strengths(links):
    """F of the six planes, each nine complex numbers in row-major order."""
    return [plane_field(links, mu, nu) for mu, nu in PLANES]


def chiral_block(fields, coeff, diag, chirality):
    """Upper triangle of block chirality (0 or 1), 21 complex numbers."""
    flip = SIGN if chirality else 0
    g_x = [fadd(a, b ^ flip) for a, b in zip(_parts(fields[3]), _parts(fields[2]))]
    g_y = [fadd(a ^ SIGN, b ^ flip) for a, b in zip(_parts(fields[1]), _parts(fields[4]))]
    g_z = [fadd(a, b ^ flip) for a, b in zip(_parts(fields[0]), _parts(fields[5]))]

    block = []
    for row, column in UPPER:
        spin_row, colour_row = divmod(row, 3)
        spin_column, colour_column = divmod(column, 3)
        index = 2 * (3 * colour_row + colour_column)
        if spin_row == spin_column:
            signed = coeff ^ (SIGN if spin_row else 0)
            if colour_row == colour_column:
                entry = (fadd(diag, fmul(signed, g_z[index + 1] ^ SIGN)), POSITIVE_ZERO)
            else:
                entry = (fmul(signed, g_z[index + 1] ^ SIGN), fmul(signed, g_z[index]))
        else:
            k_re = fadd(g_x[index + 1] ^ SIGN, g_y[index])
            k_im = fadd(g_x[index], g_y[index + 1])
            entry = (fmul(coeff, k_re), fmul(coeff, k_im))
        block.append(entry)
    return block


def _parts(matrix):
    return [part for element in matrix for part in element]


def factor(block):
    """LDL^H of one block: pivots D, reciprocals r and the scaled factor L."""
    def entry(i, j):
        if i <= j:
            return block[UPPER_INDEX[(i, j)]]
        return conj(block[UPPER_INDEX[(j, i)]])

    pivots = []
    reciprocals = []
    unscaled = {}
    lower = {}
    for j in range(6):
        for i in range(j + 1, 6):
            s = entry(i, j)
            for k in range(j):
                s = csub(s, cmul(lower[(i, k)], conj(unscaled[(j, k)])))
            unscaled[(i, j)] = s

        s = entry(j, j)[0]
        for k in range(j):
            l_jk = lower[(j, k)]
            v_jk = unscaled[(j, k)]
            s = fsub(s, fsub(fmul(l_jk[0], v_jk[0]), fmul(l_jk[1], v_jk[1] ^ SIGN)))
        pivots.append(s)

        r = recip(s)
        reciprocals.append(r)

        for i in range(j + 1, 6):
            lower[(i, j)] = scale(unscaled[(i, j)], r)
    return pivots, reciprocals, lower


def invert(reciprocals, lower):
    """Upper triangle of X^H D^-1 X with X = L^-1, in output order."""
    inverse_lower = {}
    for j in range(6):
        for i in range(j + 1, 6):
            s = lower[(i, j)]
            for k in range(j + 1, i):
                s = cadd(s, cmul(lower[(i, k)], inverse_lower[(k, j)]))
            inverse_lower[(i, j)] = cneg(s)

    scaled = {}
    for j in range(6):
        for k in range(j + 1, 6):
            scaled[(k, j)] = scale(inverse_lower[(k, j)], reciprocals[k])

    result = []
    for i, j in UPPER:
        if i < j:
            s = scale(conj(inverse_lower[(j, i)]), reciprocals[j])
            for k in range(j + 1, 6):
                s = cadd(s, cmul(conj(inverse_lower[(k, i)]), scaled[(k, j)]))
            result.append(s)
        else:
            s = reciprocals[i]
            for k in range(i + 1, 6):
                x = inverse_lower[(k, i)]
                y = scaled[(k, i)]
                s = fadd(s, fsub(fmul(x[0], y[0]), fmul(x[1] ^ SIGN, y[1])))
            result.append((s, POSITIVE_ZERO))
    return result


class SiteResult:
    def __init__(self, fields, blocks, pivots, reciprocals, inverses):
        self.fields = fields
        self.blocks = blocks
        self.pivots = pivots
        self.reciprocals = reciprocals
        self.inverses = inverses

    def field_words(self):
        return [join_word(element) for field in self.fields for element in field]

    def block_words(self):
        return [join_word(element) for block in self.blocks for element in block]

    def output_words(self):
        return [join_word(element) for inverse in self.inverses for element in inverse]


def compute_site(link_words, coeff, diag):
    """All results of one site from its 504 link words."""
    if len(link_words) != LINK_WORDS:
        raise ValueError(f"a site has {LINK_WORDS} link words, got {len(link_words)}")
    elements = [split_word(value) for value in link_words]
    links = [elements[9 * n:9 * n + 9] for n in range(LINKS_PER_SITE)]

    fields = field_strengths(links)
    blocks = []
    pivots = []
    reciprocals = []
    inverses = []
    for chirality in (0, 1):
        block = chiral_block(fields, coeff, diag, chirality)
        block_pivots, block_reciprocals, lower = factor(block)
        blocks.append(block)
        pivots.append(block_pivots)
        reciprocals.append(block_reciprocals)
        inverses.append(invert(block_reciprocals, lower))
    return SiteResult(fields, blocks, pivots, reciprocals, inverses)


def pack_beats(words):
    """128-bit beats, word 2b in bits 63:0 and word 2b+1 in bits 127:64."""
    if len(words) % 2:
        raise ValueError("odd number of words")
    return [(words[2 * b + 1] << 64) | words[2 * b] for b in range(len(words) // 2)]


def unpack_beats(beats):
    words = []
    for beat in beats:
        words.append(beat & 0xFFFFFFFFFFFFFFFF)
        words.append(beat >> 64)
    return words


def run_job(link_beats, coeff, diag, sites):
    """Output beats of a job from its link beats, 252 a site, 21 out a site."""
    if len(link_beats) != LINK_BEATS * sites:
        raise ValueError(f"{sites} sites need {LINK_BEATS * sites} beats, got {len(link_beats)}")
    output = []
    for site in range(sites):
        words = unpack_beats(link_beats[LINK_BEATS * site:LINK_BEATS * (site + 1)])
        output += pack_beats(compute_site(words, coeff, diag).output_words())
    return output
