011: release 1.1, the derivative
================================

In a clean clone of commit e1dd0d6 beside the locked limits, ``make gds`` and
``make gds-m4`` rebuilt both levels from synthesis. ``nunki_clv``'s netlist
and routed DEF came out byte-identical to release 1.0's (run 008), and
``nunki_clv_m4``'s DEF byte-identical to run 010's. Then
``signoff run signoff/nunki_clv_m4.toml --release -j 8`` took 50 minutes::

   PASS  lock         3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed, 1357 s
   PASS  ir           2 of 2 items passed, 2282 s
   PASS  drc          3 of 3 items passed, 2992 s
   PASS  mutants      2 of 2 items passed, 3008 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS nunki_clv_m4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The RTL comparison, which failed in run 010, passes with lane 1's part flags
listed as moved registers. Every figure equals run 010's (setup +45.2 ps,
hold +2.3 ps, IR drop 1.25% and 1.00%, 76,558 cells, 891,459 um of wire,
72.0 mW, 2,457 cycles a site), and the record check found all 30 within 2%
of runs/signoff.csv. The project's scripts passed on the same build
(``make own-checks-m4``): skew 48.3 ps, insertion 331.9 ps and port spread
6.3 ps, SLVT 4.1%, utilization 51.7% at 1.592, the bus plan by direction and
the floorplan and scan settings. The whole report is in
doc/signoff_excerpt_m4.txt.

``make signoff-m4`` itself was not run on this clone; the release run makes
every check that it makes, and the project's scripts ran separately.

Not run or not checked, from the report's notes: DRC ran on 105 of the
die's 522 windows with the default draw; 570 of 56,361 compare points of the
RTL comparison rest on 20,000 random cycles; the crossings of ``core_rst_n``
in shift mode and of ``test_mode`` are listed with a reason and not
verified; the SRAM paths, power and IR drop are estimates. Five mutants of
the draw survive, one more than in ``nunki_clv``: with two lanes the engine's
clear of ``left_ready`` (rtl/nunki_engine.sv, line 497) can be replaced by a
set without any bench run failing. No test for it was written, and why the
bench misses it was not analysed.
