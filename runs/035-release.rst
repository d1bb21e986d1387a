035: release 1.5, the speed grade's recovery
============================================

Release 1.5 is commit 0d3fdf2. It carries the power and area recovery on
``nunki_clv_m4_1ghz`` of record 034; the RTL, the bench, the limits and the
three older levels' outputs are release 1.4's.

Release runs 035 to 038
-----------------------

In a clean clone of 0d3fdf2 beside the locked limits, with build/ empty,
``make signoff RELEASE=1`` rebuilt every level from synthesis and exited 0
after 8,053 s, beside two CI runs and five mutant draws, so every own check
passed at every level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
     - Setup (SS)
     - Hold (FF)
   * - 035
     - ``nunki_clv_m4_eco``
     - SIGNOFF PASS, 30 passed, [frozen] 13 of 13
     - +36.4 ps
     - +13.4 ps
   * - 036
     - ``nunki_clv_m4``
     - SIGNOFF PASS, 29 passed
     - +36.4 ps
     - +13.4 ps
   * - 037
     - ``nunki_clv``
     - SIGNOFF PASS, 29 passed
     - +55.1 ps
     - +9.1 ps
   * - 038
     - ``nunki_clv_m4_1ghz``
     - SIGNOFF PASS, 29 passed, record 31 of 31
     - +22.5 ps
     - +12.2 ps

``sha256sum -c runs/release_1.3.sha256`` in the clone's build/ passes on all
nine files, so the grade's settings-gated changes to the clock tree, route
and ECO stages left ``nunki_clv``, ``nunki_clv_m4`` and ``nunki_clv_m4_eco``
byte-identical to release 1.3. The grade's synthesized netlist is release
1.4's, and its final DEF and netlist are those of run 034, byte for byte.
The three files are held in runs/release_1.5.sha256; release 1.4's stay in
runs/release_1.4.sha256 and build from d40303a.

Goals of the recovery on run 038
--------------------------------

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.4 (run 033)
     - Run 038
   * - SIGNOFF PASS at 1.000 ns, setup at SS with OCV at least +20 ps
     - +31.2 ps
     - +22.5 ps
   * - hold met at SS, TT and FF in both modes
     - +13.4 ps at FF
     - +12.2 ps at FF, +33.7 at SS, +20.4 at TT; on the same layout in
       run 034, SRAM input +22.3 ps and input port +15.1 ps at FF
   * - hold buffers at most 3,906
     - 7,813
     - 2,877
   * - standard cells' power on the workload at TT at least 5% lower
     - 29.539 mW
     - 28.056 mW (-5.02%): internal 18.472, switching 9.561, leakage
       0.024 mW
   * - cell area at least 3% lower (13,898 um2 or less)
     - 14,328 um2
     - 13,728 um2 (-4.2%)

The power classes come from ``make power-classes-1ghz`` on run 038's power
per instance, and their table equals run 034's line for line. The hold
buffers come from scripts/hold_buffers.tcl, as corrected below, on the
clone's build (2,364 at SRAM inputs, 293 at input ports, 207 on scan hops,
10 between registers and 3 at the reset synchronizers' inputs). The standard-cell power passes its
goal by 0.006 mW and setup its floor by 2.5 ps, as on run 034.

The grade's own checks in the release: clock report (skew 43.3, insertion
329.6, port registers 13.2 ps), utilization, SLVT share 0.76%, bus plan,
floorplan and scan settings (2,233 or 2,234 flops on each core chain, 316
on the fabric chain), spare cells (48 groups, farthest logic cell 23.9 um
in the final layout), meeting count (20), late-reset window (20 of 20), the
drop-in LEF check (375 pins and every other line equal, with its two faulty
copies failing), equivalence of the final netlist with the patched RTL
(EQUIVALENT), the chain trace (18,184 flops on nine chains, none of the 96
spare flops on a chain), the scan shift through all nine chains (128 bits
out intact on each) and the four-state reset simulation at 1.000 ns. The
sign-off reports stand in doc/signoff_excerpt*.txt.

Hand-off views
--------------

``make views-check-1ghz`` in the clone, on the views written from run 038's
database, passed every figure in 787 s: the 36 Liberty and 24 SDC figures,
the LEF against the layout and the derivative's (375 pins and every other
line equal), and both netlists. ``inv_tready``'s hold reads 94.3 ps in the
block and 94.1 ps in the model at SS, and 37.6 and 37.5 ps at FF.

Hold buffers in the kept modules
--------------------------------

The power table of run 034 counts 2,877 cells named ``hold<n>``, and
record 034's table of hold buffers by kind added up to 2,873. The counting
script (scripts/hold_buffers.tcl) matched top-level instance names alone,
and four buffers sit inside kept modules: three at the D pins of the reset
synchronizers' first flops, on the paths from ``core_rst_n`` and
``fabric_rst_n`` that ``shift`` asks for at SS and FF, and one inside
``u_outstream.u_gate`` on the ``scan_en`` path to an SE pin. It now matches
``hold<n>`` after any module path. Run again on release 1.4's build it
counts 7,813 (six at the reset synchronizers, which record 034 had put down
to resizing), and the tables of record 034 are corrected. The counts of
attempts 1 to 8 in record 034 were not measured again.

Mutant draws at the grade
-------------------------

Only the default draw had run at the grade. Seeds 2 to 5 ran on the tree of
0d3fdf2, each ``signoff run signoff/nunki_clv_m4_1ghz.toml --only mutants
--seed N`` with its own ``--out``; ``nunki_clv_m4`` seed 3 ran again beside
them for comparison.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - default (run 038)
     - 28
     - 18
     - 0, 19; control 100, 110
   * - seed 2
     - 27
     - 20
     - 7, 26, 32
   * - seed 3
     - 25, below the bar
     - 17
     - 10, 17, 22, 25, 34; control 93, 102, 103
   * - seed 4
     - 27
     - 16
     - 4, 12, 20; control 98, 99, 100, 104
   * - seed 5
     - 28
     - 18
     - 2, 21; control 100, 101

Seed 3 draws at the grade the mutants that it draws at ``nunki_clv_m4``:
the eight survivors are the same lines, nets and faults in both reports,
and tb/README.rst judges the five of all modules unreachable at the ports.
The draw stays below the bar and is listed as a pending row
(``mutants-1ghz-seed3``) beside the two base levels' seed 3 rows.

CI
--

CI now runs in three lanes side by side (the base level, the derivative,
and the ECO level followed by the grade), since each level builds in a
folder of its own. It passed from clean clones with an empty HOME:

.. list-table::
   :header-rows: 1

   * - Commit
     - Lanes
     - Time
     - Beside
   * - 0d3fdf2
     - one
     - 19.2 minutes
     - the release runs
   * - 965c52f
     - three
     - 9.8 minutes
     - the release runs
   * - 5e889e6
     - three
     - 7.6 minutes
     - nothing
   * - 87dda17
     - three
     - 7.8 minutes
     - the grade's views check

Not run
-------

The attempts of record 034 were not counted again with the corrected
script. The seed draws ran at the grade only beside the release, not in it.
