014 and 015: release 1.2, both levels
=====================================

A clean clone of commit 66e0a25, beside the locked limits, rebuilt both
levels from synthesis with ``make gds`` and ``make gds-m4``. The synthesized
netlists and final DEFs of both levels came out byte-identical to those of
the recording runs (record 013), made in the working checkout. The clone was then
fast-forwarded to commit 412f2f2, which changes only runs/signoff.csv, the
pending list (now empty), the documents, the pictures and the unit map's
colours, so no stage of the flow ran again. In it,
``make signoff RELEASE=1`` and ``make signoff-m4 RELEASE=1`` ran the whole
sign-off with the release bars and then the project's own checks.

Run 014, ``nunki_clv``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 2835 s
   PASS  mutants      2 of 2 items passed, 2925 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS nunki_clv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 53 minutes with the project's checks. Its figures equal the
recording run's: setup +55.1 ps, hold +9.1 ps at FF, IR drop 0.91% and
0.73%, 63.9 mW, 834,674 um of wire, 80,868 placed cells. The project's
checks passed in the same make run: skew 47.4 ps, insertion 333.0 ps, port
registers 7.4 ps, utilization 51.8% at 1.594, SLVT 3.1% of the cells, the
bus plan by direction, the floorplan, pins and scan settings, and all 704
spares at their placed masters and places. doc/signoff_excerpt.txt holds the
whole report.

Run 015, ``nunki_clv_m4``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 2503 s
   PASS  drc          3 of 3 items passed, 2521 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS nunki_clv_m4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 47 minutes with the project's checks. Its figures equal the
recording run's: setup +36.4 ps, hold +13.4 ps at FF, IR drop 1.25% and
1.00%, 72.8 mW, 900,775 um of wire, 93,363 placed cells, 2,457 cycles a
site. The project's checks passed in the same make run: skew 60.0 ps,
insertion 337.2 ps, port registers 9.5 ps, utilization 51.7% at 1.592, SLVT
3.6% of the cells, the bus plan by direction, the floorplan, pins and scan
settings, and all 768 spares at their placed masters and places.
doc/signoff_excerpt_m4.txt holds the whole report.

DRC draws
---------

The deck runs on about a fifth of the die's windows in each draw. Beside the
default draw of the release runs, the drc check ran with four more seeds at
each level (``signoff run ... --only drc --seed N``, each with its own
``--out``, 4 or 5 cores, 30 to 42 minutes each), on the layouts of the
recording runs, which the release runs found byte-identical.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
     - Stock markers, not judged
   * - ``nunki_clv``
     - default (release run)
     - 101 of 504
     - PASS, no violation
     - 66,166 in 14 rules
   * - ``nunki_clv``
     - seed 2
     - 101 of 504
     - PASS, no violation
     - 65,744 in 15 rules
   * - ``nunki_clv``
     - seed 3
     - 101 of 504
     - PASS, no violation
     - 67,004 in 14 rules
   * - ``nunki_clv``
     - seed 4
     - 101 of 504
     - PASS, no violation
     - 63,965 in 14 rules
   * - ``nunki_clv``
     - seed 5
     - 101 of 504
     - PASS, no violation
     - 63,606 in 14 rules
   * - ``nunki_clv_m4``
     - default (release run)
     - 105 of 522
     - PASS, no violation
     - 67,528 in 14 rules
   * - ``nunki_clv_m4``
     - seed 2
     - 105 of 522
     - PASS, no violation
     - 65,300 in 15 rules
   * - ``nunki_clv_m4``
     - seed 3
     - 105 of 522
     - PASS, no violation
     - 67,329 in 14 rules
   * - ``nunki_clv_m4``
     - seed 4
     - 105 of 522
     - PASS, no violation
     - 67,388 in 15 rules
   * - ``nunki_clv_m4``
     - seed 5
     - 105 of 522
     - PASS, no violation
     - 67,965 in 15 rules

Every draw passed all three items: the GDS holds every wire, via and pin of
the database, its cells equal the database's, and the deck found no
violation outside the rules that stock blocks break too. Each seed draws
windows of its own; how far the five draws of a level overlap was not
measured, so the share of the die that DRC has seen is between one fifth and
all of it.

Hand-off views
--------------

``make views-check`` and ``make views-check-m4`` read back the views of the
recording runs' builds, whose layouts the release runs signed off unchanged.
Both passed, the standalone SDC of every mode and corner included, so the
pending row ``views-check-m4`` of release 1.1 is gone (runs/, read-back of the
views, section Release 1.2). ``make test-views-check``, which runs each
read-back once on a faulty input, passed with the new writer on
``nunki_clv``'s release-1.1 database; it was not run again on the release-1.2
builds.

Not run or not checked
----------------------

From the reports' notes: 451 and 568 compare points of the RTL comparison
rest on 20,000 random cycles; the crossings of ``core_rst_n`` in shift mode
and of ``test_mode`` are listed with a reason and not verified; the SRAM
paths, power and IR drop are estimates. The release runs use the default
mutant draw. The derivative's draws of seeds 2 and 3 fail the mutant bar
(tb/README.rst), and were not part of the release bars. After the release
commit, signoff/pending lists them and the surviving ``left_ready`` clear as
three project rows, and a run of the lock and mutant checks on
``nunki_clv_m4`` read the list without complaint.
