026: release 1.3.2, the bench at the level's clock
==================================================

Release 1.3.2 makes the bench run the core clock at the period that
sign-off passes it and take the moments of its two timed tests from events
at the ports, so that it can be locked before a speed grade is simulated at
1.000 ns. RTL, constraints, flow and layouts are release 1.3's. Review
findings S2 and S3 are this release's (doc/design_review.rst).

Bench changes
-------------

- The core period comes from ``+period_ns``, 1.111 ns when it is absent, and
  ``fabric_clk`` stays at 2.222 ns. Delays after an edge are fractions of
  their clock's period. The five core resets of ``core_reset`` fall 4.5%,
  27%, 49.5%, 72% and 94.5% of the core period after an edge: 0.05 to
  1.05 ns at 1.111 ns as before, 0.045 to 0.945 ns at 1.000 ns, so the last
  still falls 55 ps before the next edge. The core-cycle spans of
  ``cdc_reset`` follow the ratio of the periods.
- The meeting job of ``backpressure`` counts the sink's release from the
  cycle in which the turn's last link beat is taken, from 0 to 4,600 cycles
  in steps of 100 over 47 turns, in place of one offset for each multiplier
  count (3,250 and 1,230 cycles after the turn's start) over four turns.
- ``core_reset`` measures, in its restarted one-site job, the core cycles
  from the last link beat taken to the first inverse beat offered, and
  resets twenty one-site jobs that many cycles less 2,360, plus 0 to 19,
  after their own last link beat, in place of one reset 4,816 or 2,872
  cycles after START.
- ``make bench-late`` (tb/late/nunki_late_tb.sv) holds each late reset to
  the factorization window, and ``test-bench-late`` shows it failing on
  resets moved 40 cycles later. Both run among the base levels' own checks
  and in CI.
- The meeting count, the late-reset window, the four-state reset run, the
  scan shift run and the four-state bench runs take the level's periods from
  its sign-off configuration (scripts/level_clock.py, 1.111 ns in func and
  10.000 ns in shift at all three levels). ``test-level-clock`` shows the
  reader failing on a design description whose core clock disagrees with
  the limits and on limits without a shift clock.
- The ECO level's bench patch is made again against the new bench (the same
  added tests; its own delays after an edge are fractions of the period as
  well) and both patches apply with ``--fuzz=0``.
  ``make LEVEL=nunki_clv_m4_eco test-eco-patches`` shows the bench patch
  failing on a bench with a line added inside a hunk's context.

Runs at 1.111 and 1.000 ns
--------------------------

Commit e89cf65 with its tools commit 0de9d49, Verilator on the RTL, with
``BENCH_SEED`` 7 and random values in every variable and memory. Times were
measured beside four mutant draws on the same machine.

.. list-table::
   :header-rows: 1

   * - Runs
     - 1.111 ns
     - 1.000 ns
   * - twelve runs, ``nunki_clv``
     - 12 of 12, 8.0 s
     - 12 of 12, 6.4 s
   * - twelve runs, ``nunki_clv_m4``
     - 12 of 12, 5.5 s
     - 12 of 12, 5.0 s
   * - twelve runs, ``nunki_clv_m4_eco`` (patched bench on the patched RTL)
     - 12 of 12, 6.0 s
     - 12 of 12, 5.8 s
   * - meeting count, two and four multipliers
     - 21 and 20; 0 with ``+no_meeting``
     - 21 and 20; 0 with ``+no_meeting``
   * - late-reset window, two and four multipliers
     - 20 of 20 in the window (ages 77 to 96); the moved run fails
     - 20 of 20 in the window (ages 77 to 96); the moved run fails
   * - four-state simulator, twelve runs, two and four multipliers
     - 12 and 12 of 12
     - 12 and 12 of 12

At 1.111 ns every run at all three levels prints what release 1.3.1's bench
printed (commit 430addb, built and run beside it), line for line, but for
the new lines of ``core_reset`` (the measured latency and each late reset's
moment); the FIGURE lines are identical. The simulated end times differ only
in ``core_reset`` (67 us to 324 us at two multipliers) and ``backpressure``
(476 us to 717 us). At 1.000 ns the workload gives the same cycle figures,
4,284 and 2,457 cycles a site, link read 4 and pivot loop 14 (row 5: 9).
The last link beat to the first inverse beat takes 6,914 cycles at two
multipliers and 4,970 at four at both periods, and the late resets fall
4,555 to 4,574 and 2,611 to 2,630 cycles after the last link beat, as the run
prints them (the fall comes at the edge after the wait ends).

The late-reset window
---------------------

With the factor unit's local reset stuck at 0 (seed 2 mutant 94) written
into a copy of the RTL:

- One late reset swept one cycle at a time, its wait ending 4,530 to 4,720
  cycles after the last link beat at 1.111 ns and two multipliers, and over
  151 cycles from the bench's moment on at both periods and multiplier
  counts (an earlier sweep to 30 cycles before the moment hung on an
  unsigned sum, fixed before the commit, and was not repeated): the job after the
  reset fails only for resets in the unscaled work of rows 4 and 5 of
  column 1 or 2, before the column's pivot, in windows of up to six cycles.
  At 1.111 ns the windows are the same at both multiplier counts, shifted by
  the 1,944 cycles that the engine takes longer at two. At 1.000 ns they
  break up into single cycles, because the restart's START reaches the
  factor unit at a cycle set by the fabric clock's phase. The earlier single
  reset 4,816 cycles after START missed the mutant at 1.000 ns.
- With the twenty late resets, the mutant shows in rounds 0 to 5 and 14 to
  19 at 1.111 ns at both multiplier counts, in rounds 0, 5, 10, 11 and 13
  at 1.000 ns and two multipliers, and in rounds 0, 5, 7, 10 to 13 and 18
  at four. Every configuration fails the run (PIVOT0 reads 139, expected
  14).

Mutant draws
------------

Eleven draws ran with their own ``--out`` on commit c2638bd (the bench of
e89cf65), beside each other and beside the first part of the release runs:
the default draw and seeds 2 to 5 at ``nunki_clv`` and ``nunki_clv_m4``,
and the default draw at ``nunki_clv_m4_eco``, on its patched RTL and
patched bench. Caught over all modules (of 30) and in the control logic (of
20):

.. list-table::
   :header-rows: 1

   * - Draw
     - ``nunki_clv``
     - ``nunki_clv_m4``
     - ``nunki_clv_m4_eco``
   * - default
     - 28, 18
     - 28, 18
     - 28, 18
   * - seed 2
     - 27, 19
     - 27, 20
     - not run
   * - seed 3
     - 25, 18 (below the bar)
     - 25, 17 (below the bar)
     - not run
   * - seed 4
     - 29, 15
     - 27, 15
     - not run
   * - seed 5
     - 28, 18
     - 28, 18
     - not run

Each draw gives the figures and survivors of release 1.3.1's bench (record
020); tb/README.rst lists them. The mutants that the changed tests catch
are still caught, by the same runs: seed 2 mutant 94 (the factor unit's
local reset) in ``core_reset``, 97 in ``backpressure``, and seed 3 mutant 13
(the block buffer's grant beside a write) in ``backpressure``. Written into
a copy of the RTL, mutant 94 fails ``core_reset`` and the grant beside a
write fails ``backpressure`` at 1.000 ns as well, at two and at four
multipliers. The two seed 3 draws stay below the bar of 26 and return as
pending rows after the release commit, with their survivors 9, 17, 22, 25,
31 and 10, 17, 22, 25, 34, each judged unreachable at the ports.

Release runs
------------

Commit 93dbe09 (signoff/pending emptied) was cloned into a fresh checkout
beside the locked limits, with build/ a link to an empty folder, and
``make signoff RELEASE=1`` ran every level from synthesis in 6,596 s, beside
the last seven mutant draws and a CI run. The make exited 0, so every
project check of every level passed as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup SS, hold FF
     - Gate-level runs
     - Coverage, lines and branches
   * - 026
     - ``nunki_clv_m4_eco``
     - SIGNOFF PASS, 30 passed, ``[frozen]`` 13 of 13, record 30 of 30
     - +36.4 ps, +13.4 ps
     - 24 of 24, 1,664 s
     - 99.5%, 98.9%
   * - 027
     - ``nunki_clv_m4``
     - SIGNOFF PASS, 29 passed, record 30 of 30
     - +36.4 ps, +13.4 ps
     - 24 of 24, 1,432 s
     - 99.5%, 98.9%
   * - 028
     - ``nunki_clv``
     - SIGNOFF PASS, 29 passed, record 30 of 30
     - +55.1 ps, +9.1 ps
     - 24 of 24, 1,370 s
     - 99.5%, 98.9%

The gate-level runs are the new bench on the synthesized and final netlists
(1,433 s at the ECO level in release 1.3.1). The bench figures of every
level are release 1.3.1's. The project's own checks passed: at the base
levels the clock report, utilization, SLVT share, bus plan, floorplan, pins,
scan settings, spare cells, the meeting count (21 and 20) and the late-reset
window (20 of 20 rounds in the window), and at the ECO level the clock
report, SLVT share, bus plan, spare check, the equivalence check
(EQUIVALENT), and the scan shift and four-state reset simulations on the
changed netlist at the level's periods (10.000 and 1.111 ns).

The synthesized netlists, final DEFs and final netlists of all three levels
in the clone's build/ are byte-identical to release 1.3's:
``sha256sum -c runs/release_1.3.sha256`` passes on all nine files. The
sign-off excerpts in doc/ come from these runs.

CI
--

``HOME= .ci/run`` in a fresh clone of 93dbe09, with build/ an empty folder:
16 steps passed in 1,082 s, beside the release runs. The meeting step runs
the meeting count, the late-reset window and the reader of the level's
periods with their tests, and the ECO step the patches with their test on a
moved hunk context.

After the release commit
------------------------

The two seed 3 draws below the bar return as rows of signoff/pending with
their figures and survivors.
