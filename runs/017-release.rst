017: releases 1.2.1 and 1.3 from a clean checkout
=================================================

A clean clone of commit af0e098, beside the locked limits and with build/
empty, ran ``make signoff RELEASE=1``, which rebuilds and signs off every
level in turn: ``nunki_clv_m4_eco``, ``nunki_clv_m4``, then ``nunki_clv``.

The ECO level stopped before its sign-off, at the hash of its synthesis
inputs: the patched copies of the RTL did not exist yet in an empty build
folder, since no rule put them ahead of synthesis.

.. code-block:: text

   sha256sum: build/nunki_clv_m4_eco/rtl/nunki_sync.sv: No such file or directory
   make[1]: *** [Makefile:74: build/nunki_clv_m4_eco/synth/inputs.sha] Error 1

The build of record 016 had made the copies by hand before its synthesis,
which hid the missing order. Commit db9e6a1 makes the synthesis hash depend on
the copies. The loop went on with the two base levels, whose runs 017 and 018
are those of release 1.2.1 and of 1.3; the ECO level's run 019 ran in the same
clone after a fast-forward to db9e6a1, whose changes from af0e098 touch
the ECO level's rules, its views check and documents alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Verdict
     - Own checks
   * - 017
     - ``nunki_clv_m4``
     - af0e098
     - SIGNOFF PASS, 29 passed, record 30 of 30
     - clock report, utilization, SLVT, bus plan, floorplan, spares: pass
   * - 018
     - ``nunki_clv``
     - af0e098
     - SIGNOFF PASS, 29 passed, record 30 of 30
     - clock report, utilization, SLVT, bus plan, floorplan, spares: pass
   * - 019
     - ``nunki_clv_m4_eco``
     - db9e6a1
     - SIGNOFF PASS, 30 passed (frozen 13 of 13), record 30 of 30
     - clock report, SLVT, bus plan, spares with the used list, scan shift and four-state reset on the changed netlist: pass; the equivalence check: INCONCLUSIVE after 756 s, as in record 016, so `make signoff-eco` exits 1

The derivative's synthesized netlist, final DEF and final netlist of the
clean clone are byte-identical to the builds of records 013 to 016, and the
ECO's digest check passed on that DEF. The same holds for ``nunki_clv``'s synthesized netlist, final DEF and
final netlist, against the builds of records 013 and 014. Both base levels are
therefore release 1.2's layouts, and runs 017 and 018 are the release runs of
1.2.1 and of 1.3 for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv`` (run 018)
     - ``nunki_clv_m4`` (run 017)
     - ``nunki_clv_m4_eco`` (run 019)
   * - setup (SS), hold (FF)
     - +55.1, +9.1 ps
     - +36.4, +13.4 ps
     - +36.4, +13.4 ps
   * - skew, insertion, port spread (own report)
     - 47.4, 333.0, 7.4 ps
     - 60.0, 337.2, 9.5 ps
     - 60.0, 337.2, 9.5 ps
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
   * - gate-level bench
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - IR drop VDD, power (estimates)
     - 0.91%, 63.9 mW
     - 1.25%, 72.8 mW
     - 1.25%, 72.8 mW
   * - cells added, removed, moved, resized; nets rerouted
     - not frozen
     - not frozen
     - 0, 0, 0, 0; 17

Mutant draws other than the default were not repeated in these runs; the
bench notes (tb/README.rst) give the ten draws of the 1.2.1 bench, four of
which are below the bar and listed misses. DRC ran with the default draw of
windows alone.
