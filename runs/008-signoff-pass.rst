008: whole sign-off passes on the fenced placement
==================================================

``make signoff`` in a clean clone of commit 43ae8a2 (the layout of runs 006
and 007, with the bus nets held to their layers and the units fenced) built
the block from synthesis to GDS and ran the whole sign-off and the project's
own scripts in 52 minutes::

   PASS  slack        36 of 36 items passed, 818 s
   PASS  ir           2 of 2 items passed, 1766 s
   PASS  drc          3 of 3 items passed, 2440 s
   PASS  mutants      2 of 2 items passed, 2533 s
   SIGNOFF PASS nunki_clv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone, whose parent folder
holds no copy of the locked limits; the release run (record 009) compares
it. The project's scripts passed: clock report, utilization, SLVT share,
bus plan and floorplan and scan settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 008
   * - setup slack, worst mode and corner
     - +43.2 ps
     - +45.0 ps (func SS, in the reciprocal)
   * - hold slack, worst mode and corner
     - +7.8 ps
     - +8.1 ps (FF, a bank's write data into its macro)
   * - IR drop, VDD and VSS (estimates)
     - 0.92%, 0.73%
     - 0.91%, 0.71%
   * - clock latency, skew, port skew (sign-off, SS)
     - 285, 24.5, 15.4 ps
     - 296, 28.5, 21.2 ps
   * - skew, insertion, port spread (project's report, SS, SRAMs included)
     - 24.8, 298.1, 8.8 ps (read again with the report's fix)
     - 38.2, 321.4, 7.6 ps
   * - cell area
     - 12,272 um2
     - 12,387 um2
   * - routed wire
     - 749,908 um
     - 829,560 um
   * - SLVT share
     - 2.1%
     - 3.5%
   * - power (estimate)
     - 63.3 mW
     - 63.7 mW
   * - bus plan by direction
     - fails (record 006)
     - 100% on the planned layers, every bus and direction

The bench figures did not change: 4,284 cycles a site, link read 4 cycles
from both banks, pivot loop 14 cycles (9 on row 5). Not run or not checked:
DRC ran on 101 of the die's 504 windows with the default draw, and 461 of
52,154 compare points of the RTL equivalence rest on 20,000 random cycles.
The report's lines of the release run, with all its notes, are in
doc/signoff_excerpt.txt.
