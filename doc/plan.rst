Nunki-CLV specification
=======================

Nunki-CLV builds the clover term of the lattice Dirac operator for a stream of
lattice sites. For every site it takes the 56 gauge links around the site from
the link stream, forms the field strength of each of the six planes from the
four-leaf clover, assembles two 6x6 Hermitian chiral blocks with the clover
coefficient and the diagonal term, factors each block as L D L^H, inverts it,
and sends the two inverses out on the inverse stream. The block is one flat
ASAP7 macro, ``nunki_clv``, clocked at 900 MHz, with 21 SRAM macros. The
ports and registers are specified in the interface document
(doc/interface.rst).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Values
     - Meaning
   * - ``NUM_MULT``
     - 2, 4
     - real FP32 multipliers in the multiplier array

The results are bit-identical for every accepted ``NUM_MULT``, because the
order of every operation below is fixed and does not depend on it. Only the
cycle count changes.

Two levels are built from the same RTL and have the same pins. They differ
only in ``NUM_MULT``, which the RTL takes from the define ``NUNKI_NUM_MULT``
(2 when it is not defined), since a testbench sets no parameter.

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_MULT``
     - Cycles a site (limit)
     - Design file
   * - ``nunki_clv``, release 1.0
     - 2
     - 4,284 (5,000)
     - ``design.json``
   * - ``nunki_clv_m4``, release 1.1
     - 4
     - 2,457 (2,500)
     - ``designs/nunki_clv_m4.json``, which defines ``NUNKI_NUM_MULT`` as 4

Both levels keep the module name ``nunki_clv``, so a chip instantiates one of
them. The value 2 was chosen for the first release from the first synthesis.
The derivative has the planned throughput (section Sizes and margins).

Data formats
------------

A complex number is one 64-bit word with the real part in bits 31:0 and the
imaginary part in bits 63:32, each an IEEE binary32 value. A link is a 3x3
complex matrix stored row-major as nine words, word e = 3 row + column.

Link stream
~~~~~~~~~~~

For each site, in lexicographic site order (x fastest), the memory subsystem
sends the 56 links of the site's neighbourhood in the order of the table
below, 504 words in 252 beats of 128 bits. Beat b carries word 2b in bits
63:0 and word 2b+1 in bits 127:64. ``link_tlast`` is set on beat 251 (the
252nd) of every site. ``link_tuser`` is set on beat 0 of site 0 of a job and on
no other beat.

The neighbourhood index of a link is n = 14 d + j, with d the link's
direction (0 to 3 for x, y, z, t). For each d the other three directions o
are taken in increasing order and numbered m = 0, 1, 2.

.. list-table::
   :header-rows: 1

   * - j
     - link
   * - 0
     - U_d(x)
   * - 1
     - U_d(x - d)
   * - 2 + 4m
     - U_d(x + o)
   * - 3 + 4m
     - U_d(x - o)
   * - 4 + 4m
     - U_d(x - d + o)
   * - 5 + 4m
     - U_d(x - d - o)

For example link 20 has d = 1 and j = 6, so m = 1 and o = 2, and is
U_y(x + z). The block never looks at site coordinates, so the
boundary conditions and the lattice layout are the memory subsystem's.

Inverse stream
~~~~~~~~~~~~~~

For each site the block sends 42 words in 21 beats: the 21 words of the
inverse of block 0, then the 21 words of block 1, each the upper triangle row
by row, (0,0), (0,1), ... (0,5), (1,1), ... (5,5). Beat b carries word 2b in
bits 63:0 and word 2b+1 in bits 127:64, and ``inv_tlast`` is set on beat 20.
A diagonal word holds a real value and +0 as its imaginary part.

Arithmetic
----------

Every operation is IEEE 754 binary32 with round to nearest, ties to even, and
with these rules, which the reference model implements bit for bit.

- A subnormal input is read as a zero of its sign.
- A result is rounded to 24 bits with an unbounded exponent. If the rounded
  magnitude is below 2^-126 the result is a zero of its sign, and if its
  exponent exceeds 127 the result is an infinity of its sign.
- Any NaN result is the quiet NaN 0x7FC00000. Infinities follow IEEE 754
  (0 x inf and inf - inf give NaN).
- An exact zero sum is +0, except (-0) + (-0) = -0. x + 0 returns x.
- There is no fused multiply-add. Negation and the conjugate flip a sign bit
  and are exact.

fmul(a, b) and fadd(a, b) are the two operations; fsub(a, b) is
fadd(a, -b). Scaling by 1/8 is fmul(x, 0x3E000000), which is an exponent
decrement that flushes to zero when the result leaves the normal range.

For complex x and y the product is always formed as

- cmul(x, y).re = fsub(fmul(x.re, y.re), fmul(x.im, y.im))
- cmul(x, y).im = fadd(fmul(x.re, y.im), fmul(x.im, y.re))

and a conjugated operand enters cmul with its imaginary part negated. The
real-by-complex product scale(x, r) is (fmul(x.re, r), fmul(x.im, r)).

Reciprocal
~~~~~~~~~~

recip(d) is defined by the following integer algorithm. Its result lies within
one unit in the last place of 1/d for every normal d (an exhaustive run over
all 2^23 significands gave 94.9% exactly rounded results and a worst error of
0.64 units).

- A NaN gives NaN, an infinity gives a zero of its sign, and a zero
  (including a subnormal) gives an infinity of its sign.
- Otherwise let e be the biased exponent, f the 23-bit fraction and
  m = 2^23 + f.
- Seed: y0 = T[f >> 15], where T[i] = round(2^16 x 512 / (513 + 2i)), a
  table of 256 entries of 16 bits.
- First step: e1 = (2^40 - m y0) >> 16 and y1 = (y0 e1) >> 15.
- Second step: e2 = (2^48 - m y1) >> 20 and y2 = (y1 e2) >> 21. For every
  normal input 2^29 <= y2 < 2^30.
- Result: the significand is y2 >> 6 rounded to nearest even on its six low
  bits, with biased exponent 253 - e. A significand that rounds up to 2^24
  becomes 2^23 with the exponent one higher. The rules above for underflow
  apply, so every d above 2^126 gives a zero (d = 2^126 itself gives 2^-126,
  because the rounding carries into the exponent). If y2 >= 2^30 occurred, the
  result would be 1.0 scaled to exponent 254 - e; it does not occur for any
  significand.

All shifts truncate, and all values are non-negative integers.

Site computation
----------------

Planes and leaves
~~~~~~~~~~~~~~~~~

The six planes p = 0 to 5 are (mu, nu) = (0,1), (0,2), (0,3), (1,2), (1,3),
(2,3). For plane p the four leaves are, with U^H the conjugate transpose,

- L1 = U_mu(x) U_nu(x+mu) U_mu(x+nu)^H U_nu(x)^H
- L2 = U_nu(x) U_mu(x-mu+nu)^H U_nu(x-mu)^H U_mu(x-mu)
- L3 = U_mu(x-mu)^H U_nu(x-mu-nu)^H U_mu(x-mu-nu) U_nu(x-nu)
- L4 = U_nu(x-nu)^H U_mu(x-nu) U_nu(x-nu+mu) U_mu(x)^H

A leaf W1 W2 W3 W4 is formed as P1 = W1 W2, P2 = W3 W4 and leaf = P1 P2.
A matrix product C = X Y, where X or Y may be a conjugate-transposed link
with X_ik = conj(U_ki), is formed element by element as

- t_k = cmul(X_ik, Y_kj) for k = 0, 1, 2
- C_ij = fadd(fadd(t_0, t_1), t_2), real and imaginary parts apart.

The leaf sum is S = ((L1 + L2) + L3) + L4, element by element and part by
part.

Field strength
~~~~~~~~~~~~~~

The traceless anti-Hermitian part F = (1/8) ((S - S^H) - (1/3) tr(S - S^H))
is formed as

- M_ij.re = fsub(S_ij.re, S_ji.re) and M_ij.im = fadd(S_ij.im, S_ji.im), for
  all i and j
- tau = fadd(fadd(M_00.im, M_11.im), M_22.im), and
  tau3 = fmul(tau, 0x3EAAAAAB)
- for i != j, F_ij = (fmul(M_ij.re, 1/8), fmul(M_ij.im, 1/8))
- F_ii = (+0, fmul(fsub(M_ii.im, tau3), 1/8))

The nine words of F for plane p are written to the field buffer.

Chiral blocks
~~~~~~~~~~~~~

With coefficient c and diagonal term dg from the job's configuration, and F_p
for the six planes, let B = (F_3, -F_1, F_0) and E = (F_2, F_4, F_5). Block
chi (0 or 1) uses s = +1 for block 0 and s = -1 for block 1:

- G_x = fadd(F_3, s F_2), G_y = fadd(-F_1, s F_4), G_z = fadd(F_0, s F_5),
  element by element and part by part, s F being F with its sign flipped for
  s = -1

The block's rows and columns are r = 3 sigma + a, with spin sigma (0, 1) and
colour a (0 to 2). Only the upper triangle (r <= r') is formed. With
c' = c for sigma = 0 and c' = -c for sigma = 1:

- diagonal spin blocks, sigma = sigma', a < b: entry = (fmul(c', -G_z[a][b].im),
  fmul(c', G_z[a][b].re))
- diagonal entries, a = b: entry = (fadd(dg, fmul(c', -G_z[a][a].im)), +0)
- off-diagonal spin block, sigma = 0, sigma' = 1, every a and b:
  K.re = fadd(-G_x[a][b].im, G_y[a][b].re), K.im = fadd(G_x[a][b].re,
  G_y[a][b].im), entry = (fmul(c, K.re), fmul(c, K.im))

This is dg I + c (sigma . H) with H_k = i G_k in the chiral basis, where the
spin matrices act as [[H_z, H_x - i H_y], [H_x + i H_y, -H_z]].

Factorization
~~~~~~~~~~~~~

For a block A with stored upper triangle a(i, j), A_ij = conj(a(j, i)) for
i > j. Columns j = 0 to 5 are taken in order.

- For i > j: s = A_ij, then for k = 0 to j-1 in order s = csub(s,
  cmul(L_ik, conj(v_jk))). v_ij = s.
- For i = j only the real part is formed: s = a(j, j).re, then for k = 0 to
  j-1 in order s = fsub(s, fsub(fmul(L_jk.re, v_jk.re), fmul(L_jk.im,
  -v_jk.im))). D_j = s.
- r_j = recip(D_j).
- For i > j: L_ij = scale(v_ij, r_j).

csub(x, y) subtracts part by part. v_jk (j > k) is the unscaled value kept
from column k, which equals L_jk D_k.

Inversion
~~~~~~~~~

X = L^-1 is unit lower triangular. For j = 0 to 5 and i = j+1 to 5:
s = L_ij, then for k = j+1 to i-1 in order s = fadd(s, cmul(L_ik, X_kj)),
and X_ij = -s.

The inverse Z = X^H D^-1 X is formed for i <= j as follows, with
Y_kj = scale(X_kj, r_k) for k > j.

- i < j: s = scale(conj(X_ji), r_j), then for k = j+1 to 5 in order
  s = fadd(s, cmul(conj(X_ki), Y_kj)).
- i = j: s = r_i, then for k = i+1 to 5 in order s = fadd(s,
  fsub(fmul(X_ki.re, Y_ki.re), fmul(-X_ki.im, Y_ki.im))), and the imaginary
  part is +0.

Z's upper triangle is the block's output, in the order of the inverse stream.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_loader``
     - ``nunki_loader``
     - link stream slave, job-start search, beat unpacking, bank write requests
   * - ``u_bank0``, ``u_bank1``
     - ``nunki_link_bank``
     - nine ``nunki_sram_256x64`` with per-macro address, write and read registers
   * - ``u_link_sel``
     - ``nunki_link_select``
     - bank-select station, 576 bits
   * - ``u_engine``
     - ``nunki_engine``
     - operand registers, product sequencing, combining and summing adders,
       leaf sums, field strength, field buffer writes
   * - ``u_mularray``
     - ``nunki_mularray``
     - ``NUM_MULT`` FP32 multipliers with operand and result registers
   * - ``u_field_buf``, ``u_block_buf``, ``u_out_buf``
     - ``nunki_buffer``
     - one ``nunki_sram_128x64`` each, one write and one read port, the writer first
   * - ``u_assembler``
     - ``nunki_assembler``
     - chiral blocks, own multiplier and adder
   * - ``u_factor``
     - ``nunki_factor``
     - LDL and inversion, own reciprocal (``nunki_recip``) and adders
   * - ``u_outstream``
     - ``nunki_outstream``
     - inverse stream master
   * - ``u_regs``
     - ``nunki_regs``
     - AHB-Lite slave and registers on ``fabric_clk``
   * - ``u_cdc``
     - ``nunki_cdc``
     - start and configuration crossing, status crossing, reset crossings
   * - ``u_ctrl``
     - ``nunki_ctrl``
     - job state, slot ownership, latency monitors

Wrappers: ``nunki_sram_256x64`` (``fakeram_256x64``), ``nunki_sram_128x64``
(``fakeram7_128x64``), ``nunki_clock_gate`` (``ICGx1_ASAP7_75t_R``),
``nunki_sync`` (two-stage synchronizer) and ``nunki_reset_sync``. The FP units
are ``nunki_fp_mul``, ``nunki_fp_add`` and ``nunki_recip``. Common constants
are in ``nunki_pkg``.

Every core unit runs on ``core_clk`` through its own clock gate, whose enable
is the unit's activity ORed with the core's synchronized reset, and whose test
enable is ``scan_en``. The synchronized reset is active high and is used
synchronously everywhere.

Memories
~~~~~~~~

The project uses its own behavioural model of each macro (tb/models), with the
pins of the kit's LEF: a write replaces the word, a read returns the word in
the cycle after the select, a read in a write cycle returns the old word, and
``rd_out`` is unknown in the cycle after a cycle in which the macro was not
selected. An unknown select, or an unknown write enable or address while
selected, makes the whole array unknown. The kit's model of
``fakeram_256x64`` ORs each write into the old word and starts unknown, and
``fakeram7_128x64`` has no model, so neither is used.

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents
     - Addressing
   * - link bank b, macro e
     - word e of the links of four site slots
     - site n lives in bank (n >> 2) & 1, slot n & 3; link l at address 64 slot + l
   * - field buffer
     - F of six planes, two site slots
     - site n at slot n & 1, address 64 slot + 9 p + 3 i + j
   * - block buffer
     - two blocks of 21 words, two site slots
     - address 64 slot + 21 chi + w, w the upper-triangle index
   * - output buffer
     - two inverses of 21 words, two site slots
     - as the block buffer

Every memory has one port. A link bank serves either the engine's read of a
whole link (all nine macros) or the loader's write of one beat (two macros) in
a cycle, and the read wins: the loader holds the beat and retries in the next
cycle. In each 128x64 buffer the writer wins and the reader retries, because
the writers (engine, assembler and factor) write from pipelines that do not
stall. The slot flags keep writer and reader on different slots, so the order
of a write and a read in one cycle never changes a value.

Multiplier array
~~~~~~~~~~~~~~~~

In each cycle one user owns the array. The factor unit wins when it asserts
``fac_req``, which it drives from a register, and the engine then does not
issue. Each user presents ``NUM_MULT`` operand pairs, of which it may use any.
The operand registers load at the edge that ends the issue cycle, and the
products stand in the result registers ``MUL_LATENCY`` = 4 edges after that,
with a one-cycle flag naming the owner. The pipeline never stalls, so a user
that does not take a result loses it. The array has its own clock gate, open
while either user requests or a product is in flight.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals are on ``core_clk``. ``rst`` is the synchronized core reset.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Rule
   * - job
     - ``job_start`` (pulse), ``job_sites[31:0]``, ``cfg_coeff[31:0]``, ``cfg_diag[31:0]``
     - ``job_start`` and ``job_sites`` from ``u_ctrl``, four edges after the
       configuration copy loads (X Y Z T takes three steps); ``cfg_coeff`` and
       ``cfg_diag`` from the copy in ``u_cdc``; all stay fixed while the job runs
   * - link slots
     - ``link_full[7:0]``, ``loader_done`` (pulse), ``engine_release`` (pulse)
     - slot n & 7; set by the loader's pulse after the site's last write, cleared by the engine's after its last read
   * - field slots
     - ``field_full[1:0]``, ``engine_done``, ``asm_release``
     - likewise, slot n & 1
   * - block slots
     - ``block_full[1:0]``, ``asm_done``, ``factor_release``
     - likewise
   * - output slots
     - ``out_full[1:0]``, ``factor_done``, ``stream_release``
     - likewise; the stream's pulse follows the site's last beat
   * - bank write
     - ``wr_req``, ``wr_data[127:0]``, ``wr_macro_en[8:0]``, ``wr_macro_hi[8:0]``, ``wr_addr[71:0]``, ``wr_ready``
     - per macro: enable, upper or lower word, 8-bit address; the write happens when ``wr_req`` and ``wr_ready``
   * - bank read
     - ``rd_req``, ``rd_addr[7:0]`` (per bank); ``link_data[575:0]``, ``link_valid`` (from ``u_link_sel``)
     - ``link_valid`` comes three edges after the per-macro address registers load
   * - buffer write
     - ``we``, ``waddr[6:0]``, ``wdata[63:0]``
     - always accepted
   * - buffer read
     - ``rreq``, ``raddr[6:0]``, ``rgrant``, ``rdata[63:0]``
     - ``rgrant`` = ``rreq`` and no write; ``rdata`` valid in the cycle after the grant
   * - multiplier array
     - ``eng_req``, ``eng_a``, ``eng_b``, ``fac_req``, ``fac_a``, ``fac_b`` (``NUM_MULT`` x 32 each), ``product``, ``product_eng``, ``product_fac``
     - multiplier m takes bits 32m+31:32m
   * - monitors
     - ``mon_addr_load[1:0]``, ``mon_operand_load``, ``mon_pivot_load``, ``mon_pivot_done``, ``mon_pivot_row[2:0]``
     - pulses at the defining register loads

Fixed latencies
---------------

Both latencies count clock edges between two register loads, and ``u_ctrl``
measures them in hardware on every transfer. Each monitor keeps the worst
value since the last accepted start, and the registers of the interface
document read them. The worst value is updated only in the cycle in which a
measurement stops, so a status copy never carries a count still running.

Link read, at most 6 cycles, planned 4. Edge 0 loads the per-macro address
registers of the bank with a read, edge 1 is the macro's own clock edge, edge
2 loads the bank read register of its column (enabled only in the
cycle after a read), edge 3 loads the bank-select station and edge 4 the
engine's operand register. Every monitor pulse is high in the cycle after its
defining edge. The monitor of bank b starts at a read's edge 0 when it is
idle, counts the reads still in flight ahead of it, skips their
operand-register loads, and stops at the load that belongs to its read, since
reads return in order.

Pivot loop, at most 17 cycles, planned 14. For row j of a block, edge 0 loads
D_j into the factor unit's accumulator register, which is also the input
register of the reciprocal unit. r_j stands in the reciprocal's output
register ``RECIP_LATENCY`` = 8 edges later. The scaling product
L(j+1, j) = scale(v(j+1, j), r_j) enters the array's operand registers at
edge 9, its result register loads at edge 13 and the first scaled entry is
written back at edge 14. For the last row (j = 5) the loop ends at the edge
that writes r_5 into the factor unit's working registers, edge 9. The factor unit has priority on
the array, so no wait enters the loop. A station inside this loop costs a
cycle on every pivot, twelve pivots a site, which is why ``u_factor`` sits
against ``u_mularray``. Stations on the feed-forward buses cost nothing in
throughput (Latency Insensitiveness in Adaptive Communication Channels: A
Physical Design Perspective, section Static vs. Adaptive Latency Insensitive
Protocols).

Job control, slots and errors
-----------------------------

A job starts when the fabric side accepts a write of 1 to START (interface
document). The core then loads its configuration copy (coefficient, diagonal
term and extents, 96 bits) from the fabric's holding register, clears its
counters, monitors and slot flags, and sets busy. The job has
X x Y x Z x T sites. Each unit counts its own sites and takes site n from
slot n & 7 or n & 1 when that slot's flag says it is ready. The job ends when
the stream has sent the last beat of the last site: busy clears and done sets.

- After a start the loader discards beats until one with ``link_tuser``
  set, and takes that beat as beat 0 of site 0. A beat held across a core
  reset is discarded whatever its ``link_tuser``. Once the job's last site is
  loaded ``link_tready`` stays low.
- A beat whose ``link_tlast`` does not equal (beat index = 251), or a beat
  with ``link_tuser`` set after the first, sets the framing error. The beat is
  still stored as counted, so the job ends on time with wrong values for that
  site.
- A start with an extent of zero is refused and sets the configuration error.
- A start while busy, or while the previous start is still crossing, is
  refused and sets the start-while-busy error.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Setup, hold uncertainty
     - Source
   * - ``core_clk``
     - 1.111 ns
     - 33 ps, 8 ps
     - southwest corner pin, from the accelerator's clock spine
   * - ``fabric_clk``
     - 2.222 ns, asynchronous
     - 66 ps, 8 ps
     - southwest corner

Each reset is asserted low at its pin at any time. It passes a two-stage
synchronizer (``nunki_reset_sync``) in its own domain, on an ungated clock,
whose output drives the domain's synchronous reset. The assertion is
synchronized as well as the release (no ASAP7 scan flop has an asynchronous
reset), so every port signal changes only at a clock edge. In ``test_mode``
the synchronizer is bypassed.

On the core side the synchronizer output first closes the ports: at the
first edge after it rises, ``link_tready`` and ``inv_tvalid`` fall, driven from
core flops. The core logic behind the ports is reset one edge later, so no
beat is lost inside the block that a neighbour saw accepted. The same
sequence runs in reverse at release: the logic leaves reset one edge before
the ports may open.

What each reset does alone:

- ``core_rst_n``: the running job is abandoned, every core unit and slot flag
  clears, the monitors and the finished-site count clear, and the stream stops
  at a beat boundary as seen by the sink (a beat offered is withdrawn only by
  reset, which AXI4-Stream allows at reset). The fabric registers keep their
  values. STATUS shows the core in reset. START gets the ERROR response while
  the core or the core half of the start crossing is in reset. After release
  software must start a new job, and the source must restart from site 0 with
  ``link_tuser``, since the loader discards everything up to that beat. The
  beat that the source still offers when the reset ends belongs to the
  abandoned job and is discarded too (interface, section Link stream).
- ``fabric_rst_n``: the fabric registers return to their reset values and the
  crossings' request and acknowledge flops clear on both sides. A running job
  continues on the core's configuration copy and finishes normally. The
  fabric logic is reset four fabric edges after its synchronizer output, so
  that a start request accepted just before the reset always reaches the core
  first. AHB transfers get the ERROR response until the fabric logic has left
  reset, which is up to the sixth fabric edge after ``fabric_rst_n`` rises.

After either reset START also gets the ERROR response until the first status
copy has crossed, at most 12 ``fabric_clk`` cycles plus 4 ``core_clk`` cycles
after the reset's release, so a start is never judged against a stale busy
flag. On a
core reset the fabric's status copy clears as well, so STATUS shows neither a
stale busy flag nor a stale site count.

Minimum reset length: at least 18 ``core_clk`` cycles and 9 ``fabric_clk``
cycles low at the pin for either reset, 20 ns at the rated clocks, which
covers the two synchronizer stages of both domains,
the port-closing edge and the reset of the crossings' other half.

Crossings:

- Start and configuration: a write of START that is accepted copies the
  coefficient, diagonal term and extents into a fabric holding register with
  no reset on an ungated clock, and raises a request flop. The holding register
  does not change until the acknowledge returns, so AHB writes to the
  configuration registers after the start never reach the job. The core
  synchronizes the request (two stages), loads its copy from the holding
  register and raises the acknowledge, which the fabric synchronizes and then
  drops its request (four-phase).
- Status: the core captures busy, done, the framing error, the finished-site
  count and the monitors into a status holding register, raises a request,
  and the fabric loads its copy when the synchronized request arrives
  (four-phase, repeating). A status read is at most 14 ``fabric_clk`` cycles
  plus 10 ``core_clk`` cycles old, with a synchronizer's first stage that
  resolves late.
- Resets: each domain's synchronized reset is synchronized into the other
  domain, where it clears only the request and acknowledge flops of the
  crossings, and gives STATUS its core-in-reset bit.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` 1.111 ns, ``fabric_clk`` 2.222 ns, asynchronous
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` free
     - both 10 ns

Full scan uses SDFH flops in nine chains, eight on ``core_clk`` and one on
``fabric_clk``, none crossing clocks, stitched by location after global
placement. Reset synchronizers and the first stage of every synchronizer stay
off the chains. ``test_mode`` bypasses the reset synchronizers, and the clock
gates' test enable is ``scan_en``. The RTL has the scan ports, with
``scan_out`` tied low until stitching.

Floorplan, power grid and clock tree
------------------------------------

The floorplan follows the data flow from west to east. Bank 0 is a row of nine
256x64 macros along the north edge and bank 1 a row along the south edge,
column e of both banks at the same x, so that the bank-select station for word
e sits between them. The macros' pins are on one long side. Neighbours face
each other in pairs across a shared channel, and pairs stand back to back. Both
rows are oriented with their clock, address and control pins toward the band
between them (the north row mirrored about the x axis). The band holds the
loader at the west end beside the link pins, the bank read and write
registers between the channel mouths and the bank-select stations, the engine
and multiplier array in the middle, the factorization unit against the array
above the field, block and output buffers, the assembler below the field and
block buffers, and the output stream at the east edge. The factorization unit
also takes the northeast corner. The southwest corner holds the clock entry,
the register block, the crossings, the reset synchronizers and the scan pins.
No unit is placed in the northwest corner. It holds the hold buffers of
bank 0's column 0, two spare groups, and in ``nunki_clv_m4`` about 200 cells
that the placer spreads there from the west end of the band. It mirrors the
southwest corner,
because both rows start at one x so that column e of both banks lines up, and
it is the pin channel of bank 0's column 0, whose 139 signal pins face west
into it. Moving bank 0's row into it would put each column's two macros 36 um
apart in x, so that the bank-select station could no longer stand midway
between them.

The placement stage fences the loader, the assembler, the factorization unit,
and the register block with the crossings to these places. A gate that
synthesis names without a unit is fenced with the unit whose registers it
feeds. The other units place freely. Fences that held the banks' registers
along the channel mouths cost 16% more wire for no gain in slack (runs/,
record 007).

In ``nunki_clv_m4`` the pivot loop closes through an array twice as wide, so
the factorization unit, its reciprocal and the array are fenced side by side
in the north half of the band: the array (48 um wide) at the east end of the
engine, the reciprocal (30 um) against its east side, and the factorization
unit east of that and in the northeast corner. In ``nunki_clv`` the
reciprocal placed itself in the northeast corner, 156 um from the array
(runs/, record 007).

The grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh that
carries power only. M5 straps cross the macros' M4 power pins. The block's
supply pins are its M9 straps. Signals stay on M1 to M7.

Every signal pin has a fixed place in a fixed order, set from the data flow
by the floorplan (integration notes, section Pins): the link stream on the
west edge at the loader's rows, the inverse stream on the east edge at the
output stream's rows, and the AHB port, clocks, resets and test pins on the
south edge under the register block.

``core_clk`` enters at the southwest corner. The tree uses LVT buffers and
gates, with the SRAM clock pins on the register tree, a trunk toward the
band, and a gated branch for each unit. ``fabric_clk`` has a small tree in the
southwest corner.

Spare cells
-----------

Both levels hold spare cells for metal-only changes. They are placed in
groups at the points of a regular grid, fixed before global placement so that
the logic places around them, and kept from every later optimization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv``
     - ``nunki_clv_m4``
   * - grid pitch, x by y
     - 24.570 x 20.390 um
     - 25.164 x 21.470 um
   * - groups
     - 44
     - 48
   * - cells
     - 704, 1.0% of the 68,429 synthesized cells
     - 768, 1.0% of the 76,308 synthesized cells
   * - cell area
     - 90.5 um2
     - 98.7 um2
   * - farthest logic cell from a group, placed
     - 23.7 um
     - 23.9 um

The grid has 11 columns across the core and 4 rows across the band between
the banks, and its rows continue above and below the band at the same pitch.
A point on a macro, its halo or a channel without rows gets no group. This
leaves groups in the band and in all four corners, and none beside the
buffer macros, where the rows are too short to hold cells. With that pitch no
logic cell stands more than 25 um from a group, so an ECO's new wires stay
short. The floorplan check measures this on the placed design.

Each group holds 16 cells, placed at the legal sites nearest its grid point
and within 6 um of it. All are RVT, the flavour of most of the logic.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - ``INVx2``
     - 2
     - a polarity change, or the select inverter of a multiplexer
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a delay for a hold fix, or drive for a longer net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small function, since each is complete
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - an AND-OR term, such as a new enable term or a priority select
   * - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``AO22x1``
     - 1
     - a 2-to-1 multiplexer with one of the inverters, because the kit has
       no multiplexer cell
   * - ``SDFHx1``
     - 2
     - a new register stage, such as a pipeline station or a status flag;
       the design's own register kind, so an ECO needs no new scan style
   * - ``TIELOx1``
     - 2
     - one holds every gate input low, the other every flop input

Every input is tied low through the group's tie cells, and every output is
left open. A spare flop's data, scan input and scan enable are tied, so it is
on no scan chain, and its clock pin is on the tree of its region:
``fabric_clk`` in the southwest corner beside the register block, and
``core_clk`` everywhere else. An ECO therefore needs no clock change. The
spare gates and tie cells and their nets are marked dont_touch. A spare flop
cannot be, because the clock tree builder refuses a dont_touch sink, so its
fixed place alone keeps it. The spare check compares every spare of the final
layout with the placed one, master and place, and checks its connections
again.

Instances are named ``spare_rROWcCOLUMN_CELL_INDEX`` (``spare_r3c5_nand2x1_1``),
with rows counted from the south and columns from the west. The tie cells are
``spare_rROWcCOLUMN_tie_gates`` and ``_tie_flops``, and they drive the nets
``spare_rROWcCOLUMN_low_gates`` and ``_low_flops``.

The metal-only change of nunki_clv_m4_eco
-----------------------------------------

Level ``nunki_clv_m4_eco`` is ``nunki_clv_m4`` after one change in metal
alone: ERROR.FRAME becomes a write-1-to-clear flag (doc/interface.rst gives
its behaviour). The change starts from the final DEF of ``nunki_clv_m4``.
Make rebuilds that DEF from the derivative's scripts, and the change stops
unless its SHA-256 digest equals the one committed in runs/
(``nunki_clv_m4_base.sha256``). The RTL and the
testbench of the level are copies under build/nunki_clv_m4_eco with the patches
of eco/ applied, so rtl/ and tb/ stay as the base levels use them.

The patched RTL adds two registers to ``nunki_regs``: the qualified frame bit
one cycle late, without a reset, and the flag. The ECO builds exactly that
logic from one spare group.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Inputs
   * - ``NAND2x1``
     - qualified frame bit, inverted
     - the status copy's frame bit, START pending low
   * - ``INVx2``
     - qualified frame bit
     - the NAND
   * - ``SDFHx1``
     - the qualified bit one cycle late (inverted output)
     - the inverter
   * - ``AO22x1``
     - clear
     - ERROR write strobe and write data bit 0, accepted start on both of
       the other inputs
   * - ``NOR2x1``
     - flag held
     - the flag inverted, the clear
   * - ``AOI22x1``
     - next flag, inverted
     - the qualified bit and the delayed bit inverted (a rise), the held
       flag on both of the other inputs
   * - ``NOR2x1``
     - next flag
     - the AOI, the synchronized fabric reset
   * - ``SDFHx1``
     - the flag (inverted output)
     - the second NOR

The read multiplexer of the synthesized register block takes the frame bit
inverted, at two pins of one ``OA332x1`` that carry ERROR bit 0. Both pins
move from the frame bit to the flag's inverted output. It is the only
connection of a cell that is not a spare to change, and the ECO script reports
it. The flag's flops are the spare group's own, on the ``fabric_clk`` tree,
with their scan inputs and enables still tied, so they stay off the chains.

The script (``flow/frame_eco.tcl``) finds every object by query. Each net
that it connects is found by its function, evaluated from the cells' Liberty
functions over the registers that feed it: the frame bit, START pending low,
the ERROR write strobe, write data bit 0 behind its port buffers and the
synchronized fabric reset. The accepted start is the select of the
configuration holding register's load multiplexers, checked against its
function at the point of a start and with each of its 44 inputs flipped.
Where synthesis gives the multiplexers the select in both polarities, the
net that passes that check is taken. Of
several nets with the same function, the one nearest to the spare group is
taken, but never one driven inside a synchronizer. Of the two spare groups
whose flops are on ``fabric_clk``, the one with the least new wire is used.

The wiring keeps the derivative's masks from V5 up.

- Every net that the change does not connect is held: in a scratch session
  read from the DEF its shapes become special wiring, which the router sees
  and does not move.
- A net that gains a pin keeps its wiring and gets a new branch from the new
  pin to its nearest segment on M2 to M4.
- The frame bit's net loses the two multiplexer pins. Its wire up to M3 on
  that branch is removed, and the rest of the branch stays as a stub on M4 to
  M7, since M6 and M7 are frozen.
- The spare group's two tie nets, which stay on M1 to M4, are routed anew.
- New nets are routed with M5 on top.

Only the wiring of the changed nets leaves the scratch session. It is
spliced into the base DEF (``scripts/frame_wires.py``), so every other line
of the DEF, the cells and fill included, is the base's. The GDS is written
from that DEF. The ECO stage then checks the design rules around the changed
nets and antennas over the whole layout, and reports the timing of the
changed paths at SS and FF before and after.

The 1.0 GHz speed grade nunki_clv_m4_1ghz
-----------------------------------------

Level ``nunki_clv_m4_1ghz`` has the function of ``nunki_clv_m4_eco`` and
the outline, macro places, pins and M8/M9 mesh of ``nunki_clv_m4``, laid out
anew for a 1,000 ps core clock. Its RTL and testbench are copies under
build/nunki_clv_m4_1ghz with both patches of eco/ applied, as at the ECO
level, so that ERROR.FRAME is write-1-to-clear on both parts of the
derivative. Cycle counts, latencies and scan chains are the derivative's.
A site takes 2,457 cycles, 2.46 us at 1.000 ns against 2.73 us at 900 MHz.

Clocks and budgets. ``core_clk`` is 1,000 ps at SS with 33 ps setup and
8 ps hold uncertainty, and ``fabric_clk`` stays 2,222 ps. The external
delays are the neighbours' wires and logic and stay as they are, so the
link inputs keep 1,000 - 610 - 33 = 357 ps inside the block (468 ps at
900 MHz) and the inverse outputs 1,000 - 445 - 33 = 522 ps (633 ps). The
ports held at 30% of their clock get 300 ps on ``core_clk``
(``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, ``scan_en``,
``core_rst_n``) and keep 666.6 ps on ``fabric_clk`` (``fabric_rst_n``,
``scan_in[8]``, ``scan_out[8]``). The bounds on the reset pins and on the
crossings become one core period.

Thresholds. Synthesis maps for 1,000 ps with RVT and LVT alone. The scan
step then moves every cell of the reciprocal, the multiplier array, the
engine's lane, combine and accumulate adders, the factorization unit and the
assembler's multiplier and adder to LVT, registers included; at SS an LVT
scan flop is about 24 ps faster from clock to output and 10 ps shorter in
setup than an RVT one. Repair may then take SLVT where LVT does not close,
and sizes cells with slack back to RVT. The SLVT share is aimed at 15% of
cells or less, well under the 32% limit.

Clock tree. Each SRAM's own clock buffer is fed ahead of the register leaf
nearest to it, never ahead of another SRAM's buffer, and the driver of
every net that feeds SRAM buffers is at least a BUFx16f, so that the SRAMs
of the north bank, the sinks furthest from the clock corner, stay under the
350 ps insertion limit. Port paths close by sizing, threshold and placement,
never by moving a port register's clock.

Hold repair and recovery. Hold is repaired by path kind. Paths between
registers and scan hops take 2 ps at the clock tree (the fifth percentile
of the drift from the placement estimate to the extracted wires), 6 ps on
global routes and, where one is under 6 ps on the extracted wires, 9 ps at
the ECO stage, since sign-off's timer reads the long scan hops up to 7 ps
worse than the flow's. Ports keep 10 ps, and SRAM inputs 20 ps in the flow,
so that sign-off, which reads them up to 11 ps worse, still sees 10 ps over
the SRAMs' typical-only 50 ps. The margins go in as hold uncertainty, since
the repair pads narrowly met endpoints at any margin of zero or more. The
kit's delay cells serve the hold repair alone. Once the tree stands, each
scan chain is stitched again along its clock leaves, its first and last
flop kept, so that a shift hop seldom crosses leaves. After the tree's
repair, buffers that repair no longer needs are removed, and gates and
registers go to smaller drives and RVT wherever each path keeps 20 ps on
global routes; the later repairs may at most double a cell's leakage. On
the routed database, LVT and SLVT cells take RVT where their paths keep
20 ps on the extracted wires, and the ECO stage repairs setup to 16 ps,
since sign-off reads the worst paths 6 to 7 ps better than the flow.

Bus plan
--------

Every bus wider than 64 bits is listed below, for both levels. Only the
multiplier operands differ between them. The stations of a bus are the
registers between its two ends. Layers are given by direction. Every bus runs
east-west on M4 and M6 and north-south on M3 and M5, and M2 and M1 carry only
the pin access. M7 is left to the clock trunk, the M7 straps and the logic's
own long nets. The router holds each bus's nets to M2 to M6, and the bus-plan
script holds the routed design to this table. It counts each wire segment in
its own direction and passes a bus when at least 80% of its wire in each
direction lies on the layers named.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Stations
     - East-west
     - North-south
   * - link input
     - 131 (128 data, valid, last, user)
     - west pins to the loader's queue
     - 1 (the loader's input register)
     - M4, M6
     - M3, M5
   * - loader write, each bank
     - 128 data, 9 x 10 address and controls
     - loader's write register to the macros' pins in the nine channels
     - 1 (per-macro registers)
     - M4, M6
     - M3, M5
   * - link read, each bank
     - 576
     - macros to the engine's operand registers
     - 2 (bank read registers, bank-select station)
     - M4, M6
     - M3, M5
   * - multiplier operands
     - ``NUM_MULT`` x 64 (128 in ``nunki_clv``, 256 in ``nunki_clv_m4``)
     - engine and factorization unit to ``u_mularray``
     - 0 (pivot loop)
     - M4, M6
     - M3, M5
   * - configuration snapshot
     - 96
     - register block's holding register to the core copy, a qualified crossing
     - 0
     - M4, M6
     - M3, M5
   * - status snapshot
     - 99
     - core's holding register to the fabric copy, a qualified crossing
     - 0
     - M4, M6
     - M3, M5
   * - inverse output
     - 130 (128 data, valid, last)
     - output buffer's read data and low word to the east pins
     - 1 (the output register)
     - M4, M6
     - M3, M5

The tracks come from the layer pitches, less the power straps and the global
router's reserve (0.4 on M3, 0.2 above). The narrowest places are the 12 um
channels between macro pairs, where each channel serves the pins of two macros
(139 signal pins each), and the west part of the band, which carries both
banks' write buses away from the loader.

.. list-table::
   :header-rows: 1

   * - Place
     - Direction
     - Bus wires
     - Tracks on the planned layers
     - Share used
   * - channel between two macros
     - north-south
     - 278 (two macros' pins)
     - 200 on M3, 185 on M5 (two strap pairs)
     - 72%
   * - band, 81.6 um high, worst cut
     - east-west
     - about 850 (both write buses, half of the selected read bus, field and block)
     - 1,359 on M4, 953 on M6 (strap pairs at 10.8 um)
     - 37%
   * - band, one macro pair's column, 45.4 um wide
     - north-south
     - 552 (read and write of two macros in each bank)
     - 757 on M3, 703 on M5
     - 38%

M7 would add 150 tracks to a channel but is not needed for any bus. The
first routed runs (runs/, records 003 to 005) left M7 free to the buses, and
the router put a third of the loader write's north-south wire and about 18%
of the link read's there. The next run held the buses to M2 to M6 (runs/,
record 006).

The 64-bit field and block buses share the band with these.

In ``nunki_clv_m4`` the array's operands are 256 bits from each user and its
products 128 bits back to both. The array stands in the north half of the
band, 41 um high, with the engine on its west side and the reciprocal and the
factorization unit on its east side. Each of those two edges is crossed by 384
wires (a user's operands and the products) against about 1,160 tracks on M4
and M6 in that height, a share of 33%.

Sizes and margins
-----------------

Work per site: 72 products of 27 complex multiplications, or 7,776 real
multiplications, in the engine; 140 for LDL and 250 for inversion per block in
the factor unit, 780 a site. With ``NUM_MULT`` = 2 the engine issues 2 real
products a cycle, 3,888 cycles a site, and the factor unit takes 390 more, so
a site takes at least 4,278 cycles against the specification's limit of 5,000
(10,000 multiplier-cycles against 10,200). With ``NUM_MULT`` = 4 the engine
takes 1,944 cycles and the factor unit 195, at least 2,139 a site against the
derivative's limit of 2,500. The bench measures 4,284 and 2,457 cycles a site
(8,568 and 9,828 multiplier-cycles, against 10,200). The link read needs 96 link reads and
the loader 252 beats a site, both far below one per cycle.

Macros: 18 x 16.72 x 42.0 um and 3 x 16.72 x 21.6 um, 13,724 um2.

Synthesis of the RTL gives 68,429 cells at ``NUM_MULT`` = 2 and
76,308 at ``NUM_MULT`` = 4, against the requirements' estimate of about 50,000,
which is made at four multipliers. The table is the output of
``make unit-sizes`` and ``make unit-sizes-m4``. Logic cells that synthesis
names without a unit count with the unit whose registers they feed. Clock
gates are counted with the other cells, and the ratio is taken at four
multipliers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 2
     - Registers at 2
     - Cells at 4
     - Registers at 4
     - Estimate
     - Ratio at 4
   * - engine (``u_engine``, ``u_mularray``)
     - 26,107
     - 6,312
     - 34,229
     - 7,698
     - 24,000
     - 1.43
   * - factorization with its reciprocal (``u_factor``)
     - 18,042
     - 3,748
     - 17,987
     - 3,748
     - 9,000
     - 2.00
   * - assembler (``u_assembler``)
     - 7,399
     - 1,652
     - 7,274
     - 1,652
     - 6,000
     - 1.21
   * - loader and bank addressing (``u_loader``, ``u_bank0``, ``u_bank1``, ``u_link_sel``)
     - 11,537
     - 3,877
     - 11,473
     - 3,877
     - 4,000
     - 2.87
   * - output stream and register block (``u_outstream``, ``u_regs``)
     - 1,790
     - 476
     - 1,775
     - 476
     - 3,000
     - 0.59
   * - control and crossings (``u_ctrl``, ``u_cdc``, reset synchronizers)
     - 3,524
     - 744
     - 3,540
     - 744
     - 4,000
     - 0.89
   * - buffer wrappers
     - 30
     - 0
     - 30
     - 0
     -
     -
   * - total
     - 68,429
     - 16,809
     - 76,308
     - 18,195
     - 50,000
     - 1.53

Only the engine grows with ``NUM_MULT``. Two more multipliers add 3,695 cells
to the array, with its wider operand registers, and the engine's second lane
adds 4,427, most of it the lane's sum and combine adders and its accumulator.
The other units differ by at most 2% (the assembler), from synthesis's choices
on the same logic.

The excess over the estimate is in registers that the estimate did not allow
for, and each of them is a station or a store of the plan. The link read's two
stations and the loader write's station hold 2,880 registers (each bank's read
and per-macro write registers, 576 bits each, and the bank-select station's
576), and the engine's operand registers hold four links (2,304 bits). These
account for about 13,000 cells with their multiplexers, at either
``NUM_MULT``. The factorization unit keeps the unscaled and scaled words of a
block row (960 bits each) for the pivot loop, and its reciprocal takes 5,535
cells. Each of the five largest register groups of every unit (listed by
``make unit-sizes``) serves a function of this specification. The smaller
groups were not examined one by one. The planned size is corrected to 68,000
cells at ``NUM_MULT`` = 2 and 77,000 at ``NUM_MULT`` = 4, 53% over the
estimate, and the specification's limits allow 100,000 at either.

RTL freeze and outline
----------------------

The RTL is frozen at commit d8c091e (the output stream's reset of its last
flags). After the freeze an RTL change needs a reason from a report, a review
or a failing test, named in its commit, and an ECO then follows the
requirements' rules for a frozen design. Two changes followed. The define
that selects ``NUM_MULT`` for the derivative (commit e14a4bb) left
``nunki_clv``'s synthesized netlist byte-identical. The monitors' update when
a measurement stops and the loader's discard of a beat held across a core
reset (commit 8288309), two faults that the bench found at the ports, were
laid out anew at every level with the outline, macros, pins and grid
unchanged.

The outline is frozen with it. Each level's die stands as a constant in its
flow settings (``die_size``), and the floorplan script no longer derives it.
The values were found at each level's first floorplan from the synthesized
cell area and the macro area, at 52% starting utilization and 1.6:1, with
rows added until the mirrored north row's pins fell on their routing tracks.
The floorplan script now stops if those pins miss their tracks, and the
floorplan check still measures the starting utilization against the frozen
core. The macros' places depend on the outline alone, so a change of the
netlist moves neither a macro nor a pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv``
     - ``nunki_clv_m4``
   * - die
     - 274.590 x 173.880 um, 47,746 um2
     - 281.124 x 178.200 um, 50,096 um2
   * - core
     - 270.270 x 169.560 um, 45,827 um2, origin (2.160, 2.160)
     - 276.804 x 173.880 um, 48,131 um2, origin (2.160, 2.160)
   * - starting utilization
     - 51.8% (cells and macros over the core)
     - 51.7%
   * - aspect
     - 1.594
     - 1.592
