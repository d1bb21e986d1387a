020: release 1.3.1 from a clean checkout
========================================

Release 1.3.1 adds tests for the mutant survivors that a test at the ports
can reach, and lets the project's equivalence check decide the ECO netlist.
RTL, constraints, flow and layouts are release 1.3's.

Bench
-----

Five runs were extended (short, core_reset, cdc_reset, backpressure and
edge), and the bench keeps its twelve runs. Each mutant
below was first written into a copy of the RTL, where it fails the run named
at two and at four multipliers while every run passes without it. The
sign-off mutant check then caught each of them in its own draw.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - New stimulus
     - Failing check
   * - ``nunki_clv`` seed 3, 11
     - multiplier 0 takes an operand b of biased exponent 4 for zero
     - ``edge``: case ``small``, a link of diag(2^20, 1, 1) beside one with
       two entries of 2^-123
     - ``inverse beat of site 0 differs from the model`` (word 1 reads 0
       instead of ``88E38E3A00000000``)
   * - ``nunki_clv`` seed 3, 13
     - the block buffer grants a read beside a write
     - ``backpressure``: seven paced sites of which three fill the slots,
       the sink's release moving 100 cycles a turn across the assembler's
       block writes
     - ``inverse beat of site 2 differs from the model``
   * - both, seed 5, 1
     - bit 12 of the fetch site count after a decrement stuck at 0
     - ``core_reset``: the first five sites of a job of 4,100 sites, then a
       core reset
     - ``21 inverse beats of the first five sites of 4,100 never came``
   * - both, seed 5, 23
     - the fabric reset never reaches the core half of the crossings
     - ``cdc_reset``: START at the tenth fabric edge after a fabric reset
       that met a START, at 32 delays
     - ``START taken while the job runs, ERROR 00000000, STATUS 00000009``
   * - ``nunki_clv`` seed 5, 4; ``nunki_clv_m4`` seed 5, 26
     - lane 0's accumulator gives -0 + +0 the sign of the first
     - ``short``: case ``zeros``, identity links with zeros of both signs
       (found by a search in the model with the change written in)
     - ``inverse beat of site 0 differs from the model`` (word 23)
   * - ``nunki_clv`` seed 2, 4; ``nunki_clv_m4`` seed 2, 6
     - multiplier 1 gives NaN for infinity times a finite number
     - ``edge``: case ``pivot``, a zero pivot whose infinite reciprocal
       scales the entry below it
     - ``inverse beat of site 0 differs from the model`` (word 20 reads
       ``7FC00000`` instead of ``80000000``)
   * - both, seed 2, 94
     - the factor unit's local reset stuck at 0
     - ``core_reset``: a one-site job reset 4,816 core cycles after START
       (2,872 at four multipliers), late in its factorization, and a
       restart at once
     - ``core_reset, job after a late reset: PIVOT0 reads 139, expected 14``
   * - both, seed 2, 97
     - the engine's plane count advances at the ends of P1 and P2 of leaf 3
     - ``backpressure``: with every slot full the sink takes one site and
       stays closed for two site times, so that the engine runs two sites
       ahead of the freed field slot
     - ``inverse beat of site 5 differs from the model``

Lane 1's accumulator taking a NaN for an infinity (``nunki_clv_m4`` seed 4,
4) stays unreachable: any NaN in a block, or an infinity in one of its first
five columns, makes all 21 words of the block NaN with or without it. This
was reasoned on the RTL and the model, not proved.

Bit 26 of the fetch site count stuck at 1 (default draws, 98 and 100) is
unreachable by a job of any length, since the count is only tested for 1
after the last site. The bench notes (tb/README.rst) had given a job of 2^26
sites for it, which was wrong.

The bench cannot see whether its paced job makes the block buffer's read
request meet a write. An own simulation of ``backpressure`` with a monitor
inside the design (``make bench-meet``) counts 10 meetings at both base
levels and fails on none; without the new job (``+no_meeting``) it counts 0
and fails, which ``make test-bench-meet`` requires.

.. code-block:: text

   PASS build/nunki_clv_m4/bench/meet/meet.log: 10 meetings
   check on the run without the meeting job: FAIL build/nunki_clv_m4/bench/meet/no_meeting.log: 0 meetings
   PASS test-bench-meet: the check fails on a run without meetings

In Verilator on the RTL the twelve runs add up to 4.2 s at two multipliers
and 3.2 s at four (seed 7, four at a time, on a loaded machine), against
about 4 s before. ``backpressure`` now ends at 476 us of simulated time,
``core_reset`` at 67 us and ``edge`` at 116 us. The two fixed offsets, the
sink's release in the meeting job and the delay of the late core reset, are
tables per multiplier count that follow the factor unit's schedule and the
start crossing. The meeting count fails if the first stops meeting the
assembler's writes. The second has no own check, and passes at every delay
from 4,810 to 4,822 on the RTL while the mutant fails only from 4,814 to
4,819.

Mutant draws
------------

Each draw ran alone with ``signoff run ... --only mutants`` and its own
``--out``, on commit 0419111, the release's. A first set on commit c52ccc8,
before the three seed 2 tests, gave the same figures but for seed 2 (26 of
30 at both levels, 17 and 18 of 20 in control).

.. list-table::
   :header-rows: 1

   * - Level, draw
     - All modules
     - Control logic
     - Release 1.3
   * - ``nunki_clv``, default
     - 28 of 30
     - 18 of 20
     - 28, 18
   * - ``nunki_clv``, seed 2
     - 27 of 30
     - 19 of 20
     - 26, 17
   * - ``nunki_clv``, seed 3
     - 25 of 30, below the bar of 26
     - 18 of 20
     - 23, 18
   * - ``nunki_clv``, seed 4
     - 29 of 30
     - 15 of 20
     - 29, 15
   * - ``nunki_clv``, seed 5
     - 28 of 30
     - 18 of 20
     - 25, 18
   * - ``nunki_clv_m4``, default
     - 28 of 30
     - 18 of 20
     - 28, 18
   * - ``nunki_clv_m4``, seed 2
     - 27 of 30
     - 20 of 20
     - 26, 18
   * - ``nunki_clv_m4``, seed 3
     - 25 of 30, below the bar of 26
     - 17 of 20
     - 25, 17
   * - ``nunki_clv_m4``, seed 4
     - 27 of 30
     - 15 of 20
     - 27, 15
   * - ``nunki_clv_m4``, seed 5
     - 28 of 30
     - 18 of 20
     - 25, 18
   * - ``nunki_clv_m4_eco``, default
     - 28 of 30
     - 18 of 20
     - 28, 18

The two seed 3 draws stay below the bar with five survivors each, all judged
unreachable at the ports in the bench notes, and keep their pending rows.

Equivalence of the ECO netlist
------------------------------

The ECO connects two spare flops, ``spare_r0c0_sdfhx1_0`` and ``_1``, which
keep their spare names. Four earlier attempts of the project's equivalence
check did not relate them to the patched RTL's registers. The fifth maps
them by name, as key-point mapping does. ``scripts/eco_keypoints.py`` takes
the register that the list of used spares names for each flop and finds the
one register of the patched synthesis with that name and no namesake in the
ECO netlist. Of 18,209 registers there, exactly two have none. It then holds
each flop's D cone in the ECO netlist to the D cone of its register in the
patched synthesis, matched by the names of the cone inputs, by simulation and
by a SAT proof, and only then writes a copy of the netlist with the two flops
renamed. The check reads that copy. Registers stay free, not paired, and the
names only guide the search.

.. code-block:: text

   spare_r0c0_sdfhx1_0 -> u_regs.frame_qualified_last$_DFF_P_: 4 gates against 5, 5 inputs
     simulation: 32 exhaustive assignments agree
   PASS cone of spare_r0c0_sdfhx1_0 is the next state of u_regs.frame_qualified_last$_DFF_P_
   spare_r0c0_sdfhx1_1 -> u_regs.error_frame$_DFFE_PP_: 34 gates against 33, 48 inputs
     simulation: 65536 random assignments agree
   PASS cone of spare_r0c0_sdfhx1_1 is the next state of u_regs.error_frame$_DFFE_PP_
   CONES PASS 2 of 2 mapped flops

With the map swapped the cone check fails on both flops (``make
test-keypoints-eco``). The level's equivalence check now uses the stages of
its own synthesis, that of the patched RTL.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Verdict
     - Wall time
   * - mode replace, stages of the patched synthesis (record 016)
     - INCONCLUSIVE
     - 791 s
   * - mode replace, stages of the base synthesis (record 016)
     - INCONCLUSIVE
     - 754 s
   * - mode reset, both resets named (record 016)
     - INCONCLUSIVE
     - 840 s
   * - only moved registers searched (record 016)
     - the flops are not moved registers
     -
   * - release run 019, as the first
     - INCONCLUSIVE
     - 756 s
   * - key-point map, mode replace, stages of the patched synthesis (run 020)
     - EQUIVALENT
     - 23 s

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, test_mode=0; ... boxes, compared at their pins
   alone: 21; instances dropped: 0 in the golden, 3847 in the candidate

Release runs
------------

Two clean clones beside the locked limits, each with build/ empty, ran
``make signoff RELEASE=1``, which rebuilds and signs off every level in turn:
``nunki_clv_m4_eco``, ``nunki_clv_m4``, then ``nunki_clv``. The first, of
commit 6ecd5f3, gave SIGNOFF PASS at all three levels with the project's own
scripts passing (runs 020, 021 and 022, exit 0). The seed 2 survivors were
found reachable while it ran, so commit 0419111 added their tests, and the
second clone, of 0419111, is the release (runs 023, 024 and 025).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Verdict
     - Own checks
   * - 020, 023
     - ``nunki_clv_m4_eco``
     - 6ecd5f3, 0419111
     - SIGNOFF PASS, 30 passed (frozen 13 of 13), record 30 of 30
     - clock report, SLVT, bus plan, spares with the used list, key-point
       cones, equivalence (EQUIVALENT), scan shift and four-state reset on
       the changed netlist: pass
   * - 021, 024
     - ``nunki_clv_m4``
     - 6ecd5f3, 0419111
     - SIGNOFF PASS, 29 passed, record 30 of 30
     - clock report, utilization, SLVT, bus plan, floorplan, spares, meeting
       count (10): pass
   * - 022, 025
     - ``nunki_clv``
     - 6ecd5f3, 0419111
     - SIGNOFF PASS, 29 passed, record 30 of 30
     - clock report, utilization, SLVT, bus plan, floorplan, spares, meeting
       count (10): pass

The synthesized netlists, final DEFs and final netlists of all three levels
in both clones are byte-identical to those of release 1.3's clean clone
(record 017), whose SHA-256 digests runs/release_1.3.sha256 holds. In
build/ of a clone, ``sha256sum -c runs/release_1.3.sha256`` passes for all
nine files.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv`` (run 025)
     - ``nunki_clv_m4`` (run 024)
     - ``nunki_clv_m4_eco`` (run 023)
   * - setup (SS), hold (FF)
     - +55.1, +9.1 ps
     - +36.4, +13.4 ps
     - +36.4, +13.4 ps
   * - cycles a site, multipliers
     - 4,284, 2
     - 2,457, 4
     - 2,457, 4
   * - mutants of the default draw, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.5%, 98.9%
     - 99.5%, 98.9%
     - 99.5%, 98.9%
   * - gate-level bench, seconds
     - 24 of 24, 1,356 s
     - 24 of 24, 1,332 s
     - 24 of 24, 1,433 s
   * - IR drop VDD, power (estimates)
     - 0.91%, 63.9 mW
     - 1.25%, 72.8 mW
     - 1.25%, 72.8 mW

Every figure that the layout decides equals release 1.3's. CI (16 steps, the
meeting count added) passed from a clean clone of 0419111 with an empty HOME
in 17 minutes, and of 6ecd5f3 in 15 minutes, beside the release runs at
low priority.

Not run: the four-state simulator on the new bench (``tools/sim.mk``), and
the DRC windows other than the default draw.
