import argparse
import os
import sys

import numpy

from nunki_model import LINK_BEATS, OUTPUT_BEATS, UPPER, PLANES, neighbour, unpack_beats

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LIMIT = 1e-5


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def word_complex(words):
    values = numpy.array(words, dtype=numpy.uint64)
    real = (values & 0xFFFFFFFF).astype(numpy.uint32).view(numpy.float32).astype(numpy.float64)
    imaginary = (values >> 32).astype(numpy.uint32).view(numpy.float32).astype(numpy.float64)
    return real + 1j * imaginary


def word_float(value):
    return float(numpy.array([value], dtype=numpy.uint32).view(numpy.float32)[0])


def field_strengths(links):
    fields = []
    for mu, nu in PLANES:
        def link(direction, other, kind):
            return links[neighbour(direction, other, kind)]

        def h(matrix):
            return matrix.conj().T

        leaf1 = link(mu, nu, 0) @ link(nu, mu, 2) @ h(link(mu, nu, 2)) @ h(link(nu, mu, 0))
        leaf2 = link(nu, mu, 0) @ h(link(mu, nu, 4)) @ h(link(nu, mu, 3)) @ link(mu, nu, 1)
        leaf3 = h(link(mu, nu, 1)) @ h(link(nu, mu, 5)) @ link(mu, nu, 5) @ link(nu, mu, 1)
        leaf4 = h(link(nu, mu, 1)) @ link(mu, nu, 3) @ link(nu, mu, 4) @ h(link(mu, nu, 0))
        total = leaf1 + leaf2 + leaf3 + leaf4
        difference = total - h(total)
        fields.append((difference - numpy.trace(difference) / 3 * numpy.eye(3)) / 8)
    return fields


def chiral_blocks(fields, coeff, diag):
    blocks = []
    for sign in (1, -1):
        g_x = fields[3] + sign * fields[2]
        g_y = -fields[1] + sign * fields[4]
        g_z = fields[0] + sign * fields[5]
        h_x, h_y, h_z = 1j * g_x, 1j * g_y, 1j * g_z
        spin = numpy.block([[h_z, h_x - 1j * h_y], [h_x + 1j * h_y, -h_z]])
        blocks.append(diag * numpy.eye(6) + coeff * spin)
    return blocks


def compare(case, directory=CASES):
    """Largest normwise and diagonal relative difference of the inverses, and the lowest eigenvalue."""
    config = read_hex(os.path.join(directory, f"{case}_config.hex"))
    coeff = word_float(config[0])
    diag = word_float(config[1])
    sites = config[3]
    link_beats = read_hex(os.path.join(directory, f"{case}_links.hex"))
    expect_beats = read_hex(os.path.join(directory, f"{case}_expect.hex"))
    if len(link_beats) != LINK_BEATS * sites or len(expect_beats) != OUTPUT_BEATS * sites:
        raise ValueError(f"{case}: file lengths do not match {sites} sites")

    worst_norm = 0.0
    worst_diagonal = 0.0
    lowest_eigenvalue = numpy.inf
    for site in range(sites):
        words = unpack_beats(link_beats[LINK_BEATS * site:LINK_BEATS * (site + 1)])
        links = word_complex(words).reshape(56, 3, 3)
        model = word_complex(unpack_beats(expect_beats[OUTPUT_BEATS * site:OUTPUT_BEATS * (site + 1)]))
        for chirality, block in enumerate(chiral_blocks(field_strengths(links), coeff, diag)):
            lowest_eigenvalue = min(lowest_eigenvalue, numpy.linalg.eigvalsh(block).min())
            inverse = numpy.linalg.inv(block)
            reference = numpy.array([inverse[i, j] for i, j in UPPER])
            result = model[21 * chirality:21 * (chirality + 1)]
            scale = numpy.abs(reference).max()
            worst_norm = max(worst_norm, numpy.abs(result - reference).max() / scale)
            for index, (i, j) in enumerate(UPPER):
                if i == j:
                    error = abs(result[index] - reference[index]) / abs(reference[index])
                    worst_diagonal = max(worst_diagonal, error)
    return worst_norm, worst_diagonal, lowest_eigenvalue


def main():
    parser = argparse.ArgumentParser(description="compare the bit-exact inverses of a case with float64")
    parser.add_argument("cases", nargs="*", default=["w12"])
    parser.add_argument("--dir", default=CASES)
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()
    failed = False
    for case in arguments.cases:
        norm, diagonal, eigenvalue = compare(case, arguments.dir)
        verdict = "ok" if norm <= arguments.limit and diagonal <= arguments.limit else "FAIL"
        failed |= verdict != "ok"
        print(f"{case}: largest relative difference {norm:.3e} (normwise), {diagonal:.3e} (diagonal), "
              f"lowest eigenvalue {eigenvalue:.4g}, limit {arguments.limit:.0e}, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
