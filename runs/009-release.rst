009: release 1.0
================

``signoff run signoff/nunki_clv.toml --release -j 8`` on commit 7ba679a, in a
clone beside the locked limits, read the build that ``make signoff`` had
made from a clean clone in run 008 (the two commits differ only in documents
and run records, so no stage of the flow was redone). It took 44 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1138 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS nunki_clv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 008's: setup +45.0 ps, hold +8.1 ps, cell area
12,387 um2, routed wire 829,560 um, power 63.7 mW (estimate), 68,262 cells,
die 47,746 um2, and the bench's 4,284 cycles a site, link read 4 cycles and
pivot loop 14 cycles. The record check found all 30 figures within 2% of
runs/signoff.csv, and the pending list was empty. The whole report is in
doc/signoff_excerpt.txt.

The hand-off views of this build were written and read back in the same
clone (runs/, the read-back of the hand-off views, section Run 008). The
Liberty read-back failed once, on a bound taken from run 005, and passed
after the check was changed to judge the model against the tool that wrote
it.

Not run or not checked, from the report's notes: DRC ran on 101 of the
die's 504 windows with the default draw; 461 of 52,154 compare points of the
RTL equivalence rest on 20,000 random cycles; the crossings of ``core_rst_n``
in shift mode and of ``test_mode`` are listed with a reason and not
verified; the SRAM paths, power and IR drop are estimates.
