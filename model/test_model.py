import filecmp
import os
import random
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_double
import fp32
import gen_cases
import nunki_model
from fp32 import fmul, fadd, recip

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def as_float(words):
    return numpy.array(words, dtype=numpy.uint32).view(numpy.float32)


def as_words(values):
    return [int(value) for value in numpy.asarray(values, dtype=numpy.float32).view(numpy.uint32)]


def mismatches(expected, actual):
    """Indices where two lists of words differ, or a length mismatch."""
    if len(expected) != len(actual):
        return [f"length {len(expected)} != {len(actual)}"]
    return [index for index, (a, b) in enumerate(zip(expected, actual)) if a != b]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def test_fp32_against_numpy():
    rng = random.Random(1)
    a = [gen_cases.normal(rng, rng.randint(60, 190)) for _ in range(20000)]
    b = [gen_cases.normal(rng, rng.randint(60, 190)) for _ in range(20000)]
    with numpy.errstate(all="ignore"):
        products = as_words(as_float(a) * as_float(b))
        sums = as_words(as_float(a) + as_float(b))
    checked = 0
    for index in range(len(a)):
        for reference, result in ((products[index], fmul(a[index], b[index])),
                                  (sums[index], fadd(a[index], b[index]))):
            exponent = (reference >> 23) & 0xFF
            if 1 < exponent < 255:
                assert result == reference, (hex(a[index]), hex(b[index]), hex(result), hex(reference))
                checked += 1
    assert checked > 35000


def test_recip_within_one_ulp():
    rng = random.Random(2)
    for _ in range(20000):
        d = gen_cases.normal(rng, rng.randint(2, 252))
        result = recip(d)
        m = (1 << 23) | (d & 0x7FFFFF)
        q = (1 << 23) | (result & 0x7FFFFF)
        # 1/d in units of the result's last place is 2^shift / m
        shift = 300 - ((d >> 23) & 0xFF) - ((result >> 23) & 0xFF)
        assert result >> 31 == d >> 31
        assert abs(q * m - (1 << shift)) < m, (hex(d), hex(result))


def test_recip_exhaustive_claim():
    fraction = numpy.arange(1 << 23, dtype=numpy.int64)
    m = (1 << 23) | fraction
    table = numpy.array(fp32.RECIP_TABLE, dtype=numpy.int64)
    y0 = table[fraction >> 15]
    y1 = (y0 * (((1 << 40) - m * y0) >> 16)) >> 15
    y2 = (y1 * (((1 << 48) - m * y1) >> 20)) >> 21
    assert y2.min() >= 1 << 29 and y2.max() < 1 << 30
    kept = y2 >> 6
    rest = y2 & 63
    kept = kept + ((rest > 32) | ((rest == 32) & ((kept & 1) == 1)))
    sample = numpy.arange(0, 1 << 23, 4099)
    for f in sample:
        word = recip(0x3F800000 | int(f))
        expected = int(kept[f])
        assert (word & 0x7FFFFF) | (1 << 23) == (expected if expected < 1 << 24 else 1 << 23)
    error = numpy.abs(kept * m - (1 << 47))
    assert (error[1:] < m[1:]).all()
    exact = (2 * error[1:] <= m[1:]).mean()
    assert exact > 0.94, exact


def test_specials():
    assert fadd(0x80000000, 0x80000000) == 0x80000000
    assert fadd(0x80000000, 0x00000000) == 0x00000000
    assert fadd(0x3F800000, 0xBF800000) == 0x00000000
    assert fadd(0x00000001, 0x80000000) == 0x00000000
    assert fmul(0x7F800000, 0x00000001) == fp32.QNAN
    assert fadd(0x7F800000, 0xFF800000) == fp32.QNAN
    assert fmul(0x7F7FFFFF, 0x3F800001) == 0x7F800000
    assert fmul(0x00800000, 0x3F7FFFFF) == 0x00000000
    assert fmul(0x00800000 | (1 << 31), fp32.EIGHTH) == 0x80000000
    assert recip(0x80000000) == 0xFF800000
    assert recip(0x00400000) == 0x7F800000
    assert recip(0xFF800000) == 0x80000000
    assert recip(0x7E800001) == 0x00000000
    assert recip(0x7E800000) == 0x00800000


def test_identity_case():
    for name in ("ident", "tie"):
        config = read_hex(os.path.join(CASES, f"{name}_config.hex"))
        diagonal = recip(config[1])
        beats = read_hex(os.path.join(CASES, f"{name}_expect.hex"))
        words = nunki_model.unpack_beats(beats)
        assert len(words) == 42 * config[3]
        for site in range(config[3]):
            for chirality in (0, 1):
                for index, (i, j) in enumerate(nunki_model.UPPER):
                    value = words[42 * site + 21 * chirality + index]
                    if i == j:
                        assert value == diagonal, (name, hex(value))
                    else:
                        assert value & 0x7FFFFFFF7FFFFFFF == 0, (name, hex(value))


def test_tie_case():
    config = read_hex(os.path.join(CASES, "tie_config.hex"))
    y2 = fp32.recip_significand(config[1] & 0x7FFFFF)
    assert y2 & 63 == 32, hex(y2)


def test_cases_match_model():
    for name in [case[0] for case in gen_cases.SITE_CASES]:
        config = read_hex(os.path.join(CASES, f"{name}_config.hex"))
        coeff, diag, extents, sites = config
        assert sites == (extents & 0xFF) * ((extents >> 8) & 0xFF) * ((extents >> 16) & 0xFF) * (extents >> 24)
        links = read_hex(os.path.join(CASES, f"{name}_links.hex"))
        expect = read_hex(os.path.join(CASES, f"{name}_expect.hex"))
        assert mismatches(expect, nunki_model.run_job(links, coeff, diag, sites)) == []


def test_generated_files_are_current():
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.write_fp_cases(directory)
        gen_cases.write_site_cases(directory)
        names = sorted(name for name in os.listdir(directory))
        assert len(names) == 3 + 6 * len(gen_cases.SITE_CASES)
        match, differ, missing = filecmp.cmpfiles(directory, CASES, names, shallow=False)
        assert differ == [] and missing == [], (differ, missing)


def test_wrong_expected_value_is_detected():
    links = read_hex(os.path.join(CASES, "s1_links.hex"))
    expect = read_hex(os.path.join(CASES, "s1_expect.hex"))
    config = read_hex(os.path.join(CASES, "s1_config.hex"))
    bad = list(expect)
    bad[7] ^= 1 << 70
    assert mismatches(bad, nunki_model.run_job(links, config[0], config[1], config[3])) == [7]

    with tempfile.TemporaryDirectory() as directory:
        for suffix in ("links", "config"):
            with open(os.path.join(directory, f"s1_{suffix}.hex"), "w") as handle:
                handle.write(open(os.path.join(CASES, f"s1_{suffix}.hex")).read())
        with open(os.path.join(directory, "s1_expect.hex"), "w") as handle:
            bad[7] ^= 1 << 70
            bad[3] ^= 1 << 117
            handle.write("".join(f"{beat:032x}\n" for beat in bad))
        norm, diagonal, eigenvalue = check_double.compare("s1", directory)
        assert norm > check_double.LIMIT


def test_gauge_covariance():
    rng = random.Random(3)
    extents = (2, 2, 1, 2)
    sites = 8
    lattice = [[gen_cases.link_words(gen_cases.random_su3(rng, 1.0)) for _ in range(sites)] for _ in range(4)]
    gauge = [gen_cases.random_su3(rng, 10.0) for _ in range(sites)]

    def shifted(site, direction):
        coordinates = []
        rest = site
        for extent in extents:
            coordinates.append(rest % extent)
            rest //= extent
        coordinates[direction] = (coordinates[direction] + 1) % extents[direction]
        flat = 0
        for d in reversed(range(4)):
            flat = flat * extents[d] + coordinates[d]
        return flat

    def matrix(words):
        return check_double.word_complex(words).reshape(3, 3)

    transformed = [[None] * sites for _ in range(4)]
    for d in range(4):
        for site in range(sites):
            g_here = numpy.array(gauge[site]).reshape(3, 3)
            g_next = numpy.array(gauge[shifted(site, d)]).reshape(3, 3)
            product = g_here @ matrix(lattice[d][site]) @ g_next.conj().T
            words = []
            for value in product.flatten():
                real, imaginary = as_words([value.real, value.imag])
                words.append((imaginary << 32) | real)
            transformed[d][site] = words

    for site in range(sites):
        before = gen_cases.site_links(lattice, extents, site)
        after = gen_cases.site_links(transformed, extents, site)
        fields_before = check_double.field_strengths(check_double.word_complex(before).reshape(56, 3, 3))
        fields_after = check_double.field_strengths(check_double.word_complex(after).reshape(56, 3, 3))
        g_here = numpy.array(gauge[site]).reshape(3, 3)
        for f_before, f_after in zip(fields_before, fields_after):
            assert numpy.abs(g_here @ f_before @ g_here.conj().T - f_after).max() < 1e-5


def test_model_field_near_double():
    links = read_hex(os.path.join(CASES, "w12_links.hex"))
    fields = read_hex(os.path.join(CASES, "w12_field.hex"))
    for site in range(12):
        words = nunki_model.unpack_beats(links[252 * site:252 * (site + 1)])
        reference = check_double.field_strengths(check_double.word_complex(words).reshape(56, 3, 3))
        model = check_double.word_complex(fields[54 * site:54 * (site + 1)]).reshape(6, 3, 3)
        assert numpy.abs(model - numpy.array(reference)).max() < 1e-6


def test_edge_case_coverage():
    counts = {"flushed product": 0, "flushed sum": 0, "subnormal input": 0, "exact cancellation": 0}
    original_mul = nunki_model.fmul
    original_add = nunki_model.fadd
    original_sub = nunki_model.fsub

    def exponent(x):
        return (x >> 23) & 0xFF

    def counting_mul(a, b):
        result = original_mul(a, b)
        if exponent(a) == 0 and a & 0x7FFFFF:
            counts["subnormal input"] += 1
        if exponent(a) not in (0, 255) and exponent(b) not in (0, 255) and exponent(result) == 0:
            counts["flushed product"] += 1
        return result

    def counting_add(a, b):
        result = original_add(a, b)
        if exponent(a) not in (0, 255) and exponent(b) not in (0, 255):
            if a == b ^ fp32.SIGN:
                counts["exact cancellation"] += 1
            elif exponent(result) == 0:
                counts["flushed sum"] += 1
        return result

    nunki_model.fmul = counting_mul
    nunki_model.fadd = counting_add
    nunki_model.fsub = lambda a, b: counting_add(a, b ^ fp32.SIGN)
    try:
        config = read_hex(os.path.join(CASES, "edge_config.hex"))
        links = nunki_model.unpack_beats(read_hex(os.path.join(CASES, "edge_links.hex")))
        negative = 0
        for site in range(config[3]):
            result = nunki_model.compute_site(links[504 * site:504 * (site + 1)], config[0], config[1])
            negative += sum(1 for block in result.pivots for pivot in block if pivot >> 31)
    finally:
        nunki_model.fmul = original_mul
        nunki_model.fadd = original_add
        nunki_model.fsub = original_sub
    assert negative > 0
    assert all(count > 0 for count in counts.values()), counts


def test_beat_packing():
    words = [random.Random(4).getrandbits(64) for _ in range(504)]
    beats = nunki_model.pack_beats(words)
    assert len(beats) == 252
    assert beats[0] & ((1 << 64) - 1) == words[0] and beats[0] >> 64 == words[1]
    assert nunki_model.unpack_beats(beats) == words


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
            passed += 1
            print(f"PASS {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
