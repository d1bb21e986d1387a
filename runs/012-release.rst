012: release 1.1, nunki_clv
===========================

In the same clean clone of commit e1dd0d6 as record 011, after that run,
``signoff run signoff/nunki_clv.toml --release -j 8`` read the rebuilt
``nunki_clv``, whose synthesized netlist and routed DEF are byte-identical to
release 1.0's. It took 48 minutes::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2823 s
   PASS  mutants      2 of 2 items passed, 2890 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS nunki_clv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals release 1.0's (run 009): setup +45.0 ps, hold +8.1 ps,
cell area 12,387 um2, wire 829,560 um, power 63.7 mW (estimate), 68,262
cells, die 47,746 um2, 4,284 cycles a site, link read 4, pivot loop 14. The
project's scripts passed on the same build (``make own-checks``) with 1.0's
figures: skew 38.2 ps, insertion 321.4 ps, port spread 7.6 ps, SLVT 3.5%.
``make signoff`` itself was not run on this clone. Not run or not checked:
as in record 009 (DRC on 101 of 504 windows with the default draw, 461
compare points on random cycles, two crossings listed and not verified,
estimates of SRAM paths, power and IR drop).
