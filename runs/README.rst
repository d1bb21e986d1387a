Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the SS corner in the ``func`` mode with 5% OCV and the
33 ps setup uncertainty, in ps, from the stage named. A record of each run
with a name stands beside this file.

Digest files stand here too, each written by ``sha256sum``.
``nunki_clv_m4_base.sha256`` holds the derivative's final DEF, which the
ECO level checks before it starts (record 039);
``nunki_clv_m4_release_1.2.sha256`` held that of a rebuild of release 1.2
for the same check up to release 1.5 (record 016). ``release_1.3.sha256`` holds the synthesized netlists, final DEFs and
final netlists of all three levels from the clean clone of release 1.3
(record 017), and later releases are held to it with ``sha256sum -c`` in
build/ (record 020). ``release_1.4.sha256`` holds the same three files of the
speed grade from the clean clone of release 1.4 (record 029), and
``release_1.5.sha256`` those of release 1.5 (record 035), and
``release_1.6.sha256`` the same three files of all four levels of release
1.6 (record 039).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - 001 trial placement
     - a5aa485
     - detailed placement
     - +23.2
     - 0
     - not timed
     - not routed
     - not run
     - 10,331 (synthesis), 25,581 with macros placed
     - 001-trial-placement.rst
   * - 002 macro pin tracks
     - before b6b6bd5
     - global route; detailed route stopped (no pin access on the north row)
     - +28.2 (global route)
     - 0
     - +10.0 (global route)
     - 27 tracks over the adjusted capacity, none over the real one
     - not reached
     - 12,230 (placed, before the tree)
     - 002-macro-pin-tracks.rst
   * - 003 first sign-off
     - before b6b6bd5
     - GDS, sign-off FAIL (slack, clocks, electrical)
     - +49.1
     - 0
     - -36.9 (shift, SS)
     - 27 tracks over the adjusted capacity, none over the real one
     - 0 (router and deck; 48,972 stock markers)
     - 12,380
     - 003-first-signoff.rst
   * - 004 second sign-off
     - b6b6bd5 with M5 straps at 10.8 um
     - GDS, sign-off FAIL (ir, 2.074%)
     - +34.4
     - 0
     - +6.8
     - 71 tracks over the adjusted capacity, none over the real one
     - 0 (router and deck; 53,453 stock markers)
     - 12,390
     - 004-second-signoff.rst
   * - 005 sign-off pass
     - b6b6bd5
     - GDS, SIGNOFF PASS
     - +43.2
     - 0
     - +7.8
     - none over the real capacity
     - 0 (router and deck; 64,070 stock markers)
     - 12,272
     - 005-signoff-pass.rst
   * - 006 bus layers
     - c0727cc
     - detailed route (run 005's clock-tree database, bus nets held to M2 to M6)
     - +36.2
     - 0
     - +8.8
     - none over the real capacity
     - 0 (router)
     - not extracted
     - 006-bus-layers.rst
   * - 007 units fenced
     - 82a8886
     - GDS; the project's clock report passes on the routed design
     - +36.6
     - 0
     - +8.1
     - none over the real capacity
     - 0 (router)
     - 12,493 (flow report, macros aside)
     - 007-placement-by-unit.rst
   * - 008 sign-off pass
     - 43ae8a2
     - GDS, SIGNOFF PASS, the project's scripts pass
     - +45.0
     - 0
     - +8.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows)
     - 12,387
     - 008-signoff-pass.rst
   * - 009 release 1.0
     - 7ba679a
     - sign-off with --release on run 008's build, SIGNOFF PASS
     - +45.0
     - 0
     - +8.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows)
     - 12,387
     - 009-release.rst
   * - 010 derivative, first sign-off
     - fc08487 (``nunki_clv_m4``)
     - GDS, sign-off FAIL (rtl: lane 1's constant part flags); the project's scripts pass
     - +45.2
     - 0
     - +2.3
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 13,652
     - 010-m4-first-signoff.rst
   * - 011 release 1.1, derivative
     - e1dd0d6 (``nunki_clv_m4``, clean clone)
     - GDS, sign-off with --release, SIGNOFF PASS; the project's scripts pass
     - +45.2
     - 0
     - +2.3
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 13,652
     - 011-m4-release.rst
   * - 012 release 1.1, ``nunki_clv``
     - e1dd0d6 (``nunki_clv``, clean clone)
     - sign-off with --release, SIGNOFF PASS; the project's scripts pass
     - +45.0
     - 0
     - +8.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows)
     - 12,387
     - 012-release.rst
   * - 013 fixed outlines, pins, spare cells, hold target; recording sign-offs
     - 9b3dad5 (both levels)
     - GDS, ``make signoff-record`` and ``make signoff-record-m4``, SIGNOFF PASS; the project's scripts pass
     - +55.1 and +36.4
     - 0
     - +9.1 and +13.4
     - none over the real capacity
     - 0 (router and deck, 101 of 504 and 105 of 522 windows)
     - 12,434 and 14,063
     - 013-spares-pins-hold.rst
   * - 014 release 1.2, ``nunki_clv``
     - 412f2f2 (``nunki_clv``, clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +55.1
     - 0
     - +9.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows; four more seeds, record 014)
     - 12,434
     - 014-release.rst
   * - 015 release 1.2, ``nunki_clv_m4``
     - 412f2f2 (``nunki_clv_m4``, clean clone)
     - GDS, ``make signoff-m4 RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows; four more seeds, record 014)
     - 14,063
     - 014-release.rst
   * - 016 the FRAME change, ``nunki_clv_m4_eco``; recording sign-off
     - 4bfbd4c (the flow of the change; records and documents follow it)
     - ECO on release 1.2's final DEF, GDS, ``make signoff-record-eco``, SIGNOFF PASS; the project's scripts pass but the equivalence check, undecided
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 016-frame-eco.rst
   * - 017 releases 1.2.1 and 1.3, ``nunki_clv_m4``
     - af0e098 (clean clone; the ECO level stopped before its sign-off, record 017)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 017-release.rst
   * - 018 releases 1.2.1 and 1.3, ``nunki_clv``
     - af0e098 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +55.1
     - 0
     - +9.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows)
     - 12,434
     - 017-release.rst
   * - 019 release 1.3, ``nunki_clv_m4_eco``
     - db9e6a1 (the same clone, fast-forwarded)
     - ECO, GDS, ``make signoff-eco RELEASE=1``, SIGNOFF PASS; the project's scripts pass but the equivalence check, undecided
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 017-release.rst
   * - 020 release 1.3.1 candidate, ``nunki_clv_m4_eco``
     - 6ecd5f3 (clean clone)
     - ECO, GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass, equivalence included
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 020-release.rst
   * - 021 release 1.3.1 candidate, ``nunki_clv_m4``
     - 6ecd5f3 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 020-release.rst
   * - 022 release 1.3.1 candidate, ``nunki_clv``
     - 6ecd5f3 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +55.1
     - 0
     - +9.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows)
     - 12,434
     - 020-release.rst
   * - 023 release 1.3.1, ``nunki_clv_m4_eco``
     - 0419111 (clean clone)
     - ECO, GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass, equivalence included
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 020-release.rst
   * - 024 release 1.3.1, ``nunki_clv_m4``
     - 0419111 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 020-release.rst
   * - 025 release 1.3.1, ``nunki_clv``
     - 0419111 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +55.1
     - 0
     - +9.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows)
     - 12,434
     - 020-release.rst
   * - 026 release 1.3.2, ``nunki_clv_m4_eco``
     - 93dbe09 (clean clone)
     - ECO, GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass, equivalence included
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 026-release.rst
   * - 027 release 1.3.2, ``nunki_clv_m4``
     - 93dbe09 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck, 105 of 522 windows)
     - 14,063
     - 026-release.rst
   * - 028 release 1.3.2, ``nunki_clv``
     - 93dbe09 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +55.1
     - 0
     - +9.1
     - none over the real capacity
     - 0 (router and deck, 101 of 504 windows)
     - 12,434
     - 026-release.rst
   * - 029 ``nunki_clv_m4_1ghz``, first measurement: release 1.2's routed ``nunki_clv_m4`` timed with the grade's SDC
     - aea13f0 (working build)
     - timing of the routed DEF at 1.000 ns
     - -82.7
     - -20,093
     - +36.7 (SS)
     - not routed again
     - not run
     - as ``nunki_clv_m4``
     - 029-speed-grade.rst
   * - 029 ``nunki_clv_m4_1ghz``, attempt 1 and the SRAM clock feeds
     - aea13f0 (working build)
     - GDS, ``make signoff-record``, SIGNOFF PASS
     - +31.2
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck)
     - 14,328
     - 029-speed-grade.rst
   * - 030 release 1.4, ``nunki_clv_m4_eco``
     - d40303a (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS, [frozen] 13 of 13; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck)
     - 14,063
     - 029-speed-grade.rst
   * - 031 release 1.4, ``nunki_clv_m4``
     - d40303a (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck)
     - 14,063
     - 029-speed-grade.rst
   * - 032 release 1.4, ``nunki_clv``
     - d40303a (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +55.1
     - 0
     - +9.1
     - none over the real capacity
     - 0 (router and deck)
     - 12,434
     - 029-speed-grade.rst
   * - 033 release 1.4, ``nunki_clv_m4_1ghz``
     - d40303a (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +31.2
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck)
     - 14,328
     - 029-speed-grade.rst
   * - 034 ``nunki_clv_m4_1ghz``, recovery attempt 2: margins as hold uncertainty, chains along the leaves
     - 3519949 (working build)
     - GDS, ``signoff run --only power,slack,placement``
     - +40.6
     - 0
     - -2.4 (SRAM input)
     - not judged
     - not run
     - 13,698
     - 034-recovery.rst
   * - 034 ``nunki_clv_m4_1ghz``, recovery attempt 4: SRAM inputs and ports 20 ps, recovery after the tree
     - 3519949 (working build)
     - GDS, ``signoff run --only power,slack,placement``
     - +20.0
     - 0
     - -0.1 (scan hop)
     - not judged
     - not run
     - 13,730
     - 034-recovery.rst
   * - 034 ``nunki_clv_m4_1ghz``, recovery attempt 5: ECO round under 6 ps, thresholds on the routed wires
     - 3519949 (working build)
     - GDS, ``signoff run --only power,slack,placement``
     - +18.1
     - 0
     - +7.9
     - not judged
     - not run
     - 13,733
     - 034-recovery.rst
   * - 034 ``nunki_clv_m4_1ghz``, recovery attempt 7: ports 10 ps, SRAM inputs 20 ps
     - 3519949 (working build)
     - GDS, ``signoff run --only power,slack,placement``
     - +25.2
     - 0
     - +12.2
     - not judged
     - not run
     - 13,728
     - 034-recovery.rst
   * - 034 ``nunki_clv_m4_1ghz``, recovery attempt 9, recording run
     - 45a4aa8 (working build)
     - GDS, ``make signoff-record``, SIGNOFF PASS; the project's scripts pass
     - +22.5
     - 0
     - +12.2
     - none over the real capacity
     - 0 (router and deck)
     - 13,728
     - 034-recovery.rst
   * - 035 release 1.5, ``nunki_clv_m4_eco``
     - 0d3fdf2 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS, [frozen] 13 of 13; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck)
     - 14,063
     - 035-release.rst
   * - 036 release 1.5, ``nunki_clv_m4``
     - 0d3fdf2 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +36.4
     - 0
     - +13.4
     - none over the real capacity
     - 0 (router and deck)
     - 14,063
     - 035-release.rst
   * - 037 release 1.5, ``nunki_clv``
     - 0d3fdf2 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +55.1
     - 0
     - +9.1
     - none over the real capacity
     - 0 (router and deck)
     - 12,434
     - 035-release.rst
   * - 038 release 1.5, ``nunki_clv_m4_1ghz``
     - 0d3fdf2 (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS, record 31 of 31; the project's scripts pass
     - +22.5
     - 0
     - +12.2
     - none over the real capacity
     - 0 (router and deck)
     - 13,728
     - 035-release.rst
   * - 039 ``nunki_clv_m4``, the changed RTL
     - 5511372
     - GDS, ``make signoff-record``, SIGNOFF PASS; the project's clock report fails, insertion 360.6 ps
     - +25.5
     - 0
     - +8.7
     - none over the real capacity
     - 0 (router and deck)
     - 13,900
     - 039-monitors-held-beat.rst
   * - 040 ``nunki_clv_m4_1ghz``, the changed RTL
     - 5511372
     - killed for memory in the sign-off after 1,172 s, four sign-offs side by side
     - not measured
     - not measured
     - not measured
     - none over the real capacity
     - not run
     - not measured
     - 039-monitors-held-beat.rst
   * - 041 ``nunki_clv``, the changed RTL
     - 5511372
     - GDS, ``make signoff-record``, SIGNOFF PASS; the project's scripts pass
     - +46.6
     - 0
     - +7.1
     - none over the real capacity
     - 0 (router and deck)
     - 12,560
     - 039-monitors-held-beat.rst
   * - 042 ``nunki_clv_m4``, the grade's SRAM clock feeds
     - c820970
     - GDS, ``make signoff-record``, SIGNOFF PASS; the project's scripts pass
     - +31.3
     - 0
     - +7.1
     - none over the real capacity
     - 0 (router and deck)
     - 13,826
     - 039-monitors-held-beat.rst
   * - 043 ``nunki_clv_m4_eco``, on run 042's layout
     - c820970
     - GDS, ``make signoff-record``, SIGNOFF PASS, [frozen] 13 of 13; the project's scripts pass
     - +31.3
     - 0
     - +7.1
     - none over the real capacity
     - 0 (router and deck)
     - 13,826
     - 039-monitors-held-beat.rst
   * - 044 ``nunki_clv_m4_1ghz``, the changed RTL
     - c820970
     - GDS, ``make signoff-record``, SIGNOFF PASS; the project's scripts pass
     - +24.3
     - 0
     - +9.3
     - none over the real capacity
     - 0 (router and deck)
     - 13,905
     - 039-monitors-held-beat.rst
   * - 045 release 1.6, ``nunki_clv_m4_eco``
     - c6012cb (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS, [frozen] 13 of 13; the project's scripts pass
     - +31.3
     - 0
     - +7.1
     - none over the real capacity
     - 0 (router and deck)
     - 13,826
     - 039-monitors-held-beat.rst
   * - 046 release 1.6, ``nunki_clv_m4``
     - c6012cb (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +31.3
     - 0
     - +7.1
     - none over the real capacity
     - 0 (router and deck)
     - 13,826
     - 039-monitors-held-beat.rst
   * - 047 release 1.6, ``nunki_clv``
     - c6012cb (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS; the project's scripts pass
     - +46.6
     - 0
     - +7.1
     - none over the real capacity
     - 0 (router and deck)
     - 12,560
     - 039-monitors-held-beat.rst
   * - 048 release 1.6, ``nunki_clv_m4_1ghz``
     - c6012cb (clean clone)
     - GDS, ``make signoff RELEASE=1``, SIGNOFF PASS, record 31 of 31; the project's scripts pass
     - +24.3
     - 0
     - +9.3
     - none over the real capacity
     - 0 (router and deck)
     - 13,905
     - 039-monitors-held-beat.rst
