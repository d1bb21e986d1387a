Reference model
===============

The reference model computes, bit for bit, the inverse stream that
``nunki_clv`` sends for a given link stream, coefficient and diagonal term. It
performs every floating-point operation of the Nunki-CLV specification
(sections Arithmetic and Site computation) in the stated order, so that each
rounding, flush and signed zero of the hardware is reproduced. It has no
notion of cycles, slots or memories. Values are Python integers that hold the
binary32 encodings, and a complex word is a 64-bit integer with the real part
in bits 31:0.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/fp32.py``
     - fmul, fadd, fsub and recip of the block
   * - ``model/nunki_model.py``
     - field strengths, chiral blocks, LDL factorization, inversion, beat packing
   * - ``model/gen_cases.py``
     - generator of every file in tests/cases
   * - ``model/check_double.py``
     - comparison of the inverses with a float64 computation
   * - ``model/test_model.py``
     - self-test of the model

Site computation
----------------

``compute_site`` takes the 504 link words of a site with the coefficient and
diagonal words and returns the 54 field-strength words, the 42 block words,
the pivots D_j and reciprocals r_j of both blocks and the 42 output words.
``run_job`` takes the link beats of a job and returns its output beats. A site
costs 8,724 multiplications, 7,698 additions and 12 reciprocals, and the
12-site workload runs in about one second.

Test cases
----------

Every file in tests/cases is written by the generator with a fixed seed, and
the self-test fails when a committed file differs from a fresh run. The
folder's README gives the file formats. To regenerate all files, run::

   python3 model/gen_cases.py

The FP unit vectors hold 20,000 lines each for fmul, fadd and recip. They mix
random normal operands over the full exponent range with constructed cases:
exact and near cancellation, signed zeros, subnormal inputs, infinities and
NaNs, results at the overflow and underflow limits, exact rounding ties, and
for recip the ends and middle of every seed-table interval.

Gauge links are SU(3) matrices made near the identity. The first two rows of
I + eR, with every entry of R uniform in the unit square, are orthonormalized,
and the third row is the conjugated cross product of the first two, so the
determinant is one. Only square roots and basic arithmetic are used, so the
result does not depend on the platform's math library. The entries are then
rounded to binary32. The disorder e is drawn for each link from the case's
list, and e = 10 gives a matrix close to a random SU(3) element. The links
live on a periodic lattice of the case's extents, and each site collects its
56 links in the order of the link stream.

.. list-table::
   :header-rows: 1

   * - Case
     - Sites
     - Extents
     - c
     - dg
     - Links
     - Pivots
   * - ``w12``
     - 12
     - 3x2x2x1
     - 1.0
     - 4.0
     - disorder 0.1, 0.3, 1 or 10
     - 3.41 to 4.56
   * - ``s1``
     - 1
     - 1x1x1x1
     - 1.7320508
     - 3.1415927
     - disorder 0.3 or 1
     - 1.70 to 3.71
   * - ``s5``
     - 5
     - 5x1x1x1
     - 0.8
     - 2.5
     - disorder 0.1, 0.5 or 10
     - 1.80 to 3.01
   * - ``ident``
     - 2
     - 2x1x1x1
     - 1.0
     - 3.0
     - identity
     - 3.0
   * - ``edge``
     - 2
     - 2x1x1x1
     - 6.0
     - 0.25
     - hand-made, see below
     - -1.245e34 to 1.964e34 (site 1: -104.9 to 18.06)
   * - ``stall8``
     - 10
     - 5x2x1x1
     - 1.0
     - 4.0
     - disorder 0.2 or 10
     - 3.42 to 4.49
   * - ``corner``
     - 3
     - 3x1x1x1
     - 0.9
     - -0.18266959
     - disorder 0.3 or 1, then hand-made, see below
     - -2.341e4 to 1.912 (sites 1 and 2: NaN and infinite)
   * - ``tie``
     - 1
     - 1x1x1x1
     - 1.0
     - 0.23711742 (``3E72CEE9``)
     - identity
     - 0.2371
   * - ``large``
     - 1
     - 1x1x1x1
     - 7.788e33 (``77C00000``)
     - 2.077e34 (``78800000``)
     - disorder 0.3 or 1
     - 1.653e34 to 2.426e34
   * - ``overflow``
     - 4
     - 4x1x1x1
     - 1.0
     - 3.0e38
     - hand-made, see below
     - NaN
   * - ``cancel``
     - 3
     - 3x1x1x1
     - 1.0
     - 4.0
     - hand-made, see below
     - 3.97 to 4.01

In ``ident`` and ``tie`` every F is zero, so each block is dg I and each
inverse is recip(dg) I. The diagonal term of ``tie`` is chosen so that y2 of
its reciprocal lies exactly half way between two binary32 results and the
product y1 e2 less than 2^-9 of a unit of y2 below the next step, so the
rounding depends on the last bits of that product. Its reciprocal, 4.217, is
above 2, so the factorization multiplies zero entries by a value that would
give a normal product if a zero operand were not recognized. ``large`` scales
a random site's coefficient and diagonal term by about 2^112, so that every
product of the assembler takes an operand of biased exponent 239 and the
blocks and inverses stay finite. ``edge`` is built link by
link rather than from a lattice. Its first site has links with off-diagonal
entries near 1e-19, whose products fall below 2^-126 and are flushed, links
with subnormal entries, signed permutation and phase matrices that cancel
exactly, and SU(3) matrices whose off-diagonal exponents are lowered by 60.
The real part of entry (0, 1) of its first link is 1.5 x 2^112
(``77C00000``), so that the engine's sums take operands of biased exponent
239 and the pivots of that site reach about 1e34, with no product or sum
overflowing. Its second site has strongly disordered links.
With c = 6 and dg = 0.25 both sites have pivots of both signs. The self-test
checks that ``edge`` still contains flushed products and sums, subnormal
inputs, exact cancellations and negative pivots.

``corner`` takes site 0 of a random lattice, with dg a few hundred units in the
last place from a value that makes a leading minor of block 1 singular. Its
second site is the same site with link 16, which only leaf L1 of plane (x, y)
uses, replaced by a matrix with entries of 3e38 and -3e38 off the diagonal,
so that F_0 holds infinities off the diagonal. Its third site has identity
links but for link 16, diag(2e38 i, 1, 1), so that only S_00 - S_00^H
overflows and the trace makes the diagonal of F_0 NaN and minus infinity.
Each site of ``overflow`` has identity links but for link 0 (W1 of the same
leaf) and link 16, chosen so that one term of entry (0, 1) of W1 W2 has a
product that overflows and a second product of the other sign above 2^104,
in the real part or the imaginary part, and as the first or the second
product. Its inverse words are NaN. An adder that took the infinite product
for a finite one would give finite words instead, because dg = 3e38 keeps the
factorization from overflowing. ``cancel`` has identity links but for link 0,
whose rows are (1, 1, 0), and the W2 links of leaf L1 of planes (x, y), (x, z)
and (x, t), whose rows 0 and 1 hold 1 + i and -(1 - 2^-a) - (1 - 2^-b) i, so
that every entry of those products W1 W2 is a sum of two terms that cancels
to a = 1 + s mod 24 bits in its real part and b = 24 - s mod 24 bits in its
imaginary part, for slot s = 9 site + 3 plane + column.

Agreement with double precision
-------------------------------

``check_double.py`` recomputes the inverses of a case in float64 with numpy
from the committed link file, using the plain formulas (matrix products of the
leaves, the leaf sum, F = ((S - S^H) - tr(S - S^H)/3) / 8, the blocks
dg I + c (sigma . H) and numpy's inverse), and compares them with the
committed expected output. The figure is the largest difference over an
inverse block divided by that block's largest entry, and the script fails
above 1e-5.

::

   $ python3 model/check_double.py w12
   w12: largest relative difference 1.705e-07 (normwise), 1.871e-07 (diagonal), lowest eigenvalue 2.834, limit 1e-05, ok

The difference is about 1.4 units in the last place of binary32. ``s1``,
``s5`` and ``stall8`` agree within 2.0e-7 normwise. ``edge`` does not meet the limit
(8.6e-6 normwise, 1.7e-4 on the diagonal) because its blocks are indefinite
with pivots near zero, so it is not used for this comparison.

Self-test
---------

pytest is not installed on the development machine, so the self-test is a
plain script that prints one line for each test and a closing count, and
exits non-zero on any failure. It also runs under pytest where that exists.

::

   python3 model/test_model.py

It checks fmul and fadd against numpy float32 on 40,000 normal operand pairs,
recip within one unit in the last place on 20,000 values, the reciprocal
algorithm over all 2^23 significands (bounds of y2, no error of one unit or
more, at least 94% exactly rounded), special values, the exact recip(dg)
diagonal of ``ident`` and ``tie``, the half-way y2 of ``tie``, every case
against the model, the committed files against a fresh generator run, the
gauge covariance of the float64 field strength on a random lattice (which
holds only if the neighbourhood order and the leaves close their loops), the
model's F against float64, and the coverage of ``edge``. One test corrupts an expected beat and requires both the
beat comparison and ``check_double.py`` to report it.
