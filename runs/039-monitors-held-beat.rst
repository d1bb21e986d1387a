039: monitors, the held link beat and the layouts of every level
================================================================

Two faults at the ports were mended in the RTL (commit 8288309). The
link-read and pivot-loop monitors copied the running count into their worst
register in every cycle of a measurement, so a status copy taken during one
showed a value that no transfer took (PIVOT0 read 0, 6, 14 through a
one-site job). They now update the worst register only in the cycle in which
the measurement stops. The loader took a beat that the source held across a
core reset, under AXI4-Stream's rules, as the next job's beat 0 when it
carried ``link_tuser``. It now marks the beat offered at the fourth core edge
after the reset's release as held and discards it at the next search. The
bench reads each monitor register in every fabric cycle of a one-site job
(``regs``) and runs a job behind a held beat 0 (``core_reset``). Both checks
fail on the previous RTL at two and four multipliers and at 1.111 and
1.000 ns, and pass now. ``make signoff`` now also runs the scan shift and
the four-state reset simulations on the final netlists of ``nunki_clv`` and
``nunki_clv_m4``, which it had run only at the ECO level and the grade.

Every level was laid out anew from synthesis with the outline, macros, pins
and power grid unchanged. Synthesis gives 68,429 cells at two multipliers
(68,262 before), 76,308 at four (76,558) and 80,309 at the grade (79,667),
two registers more at each level.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
     - Setup (SS)
     - Hold (FF)
     - Cell area um2
   * - 039
     - ``nunki_clv_m4``
     - SIGNOFF PASS, recorded; the clock report fails, insertion 360.6 ps
     - +25.5 ps
     - +8.7 ps
     - 13,900
   * - 040
     - ``nunki_clv_m4_1ghz``
     - killed by the kernel for memory after 1,172 s, with four sign-offs
       side by side
     - not measured
     - not measured
     - not measured
   * - 041
     - ``nunki_clv``
     - SIGNOFF PASS, recorded; the project's checks pass
     - +46.6 ps
     - +7.1 ps
     - 12,560
   * - 042
     - ``nunki_clv_m4``, SRAM clock feeds of the grade
     - SIGNOFF PASS, recorded; the project's checks pass
     - +31.3 ps
     - +7.1 ps
     - 13,826
   * - 043
     - ``nunki_clv_m4_eco``
     - SIGNOFF PASS, recorded, [frozen] 13 of 13; the project's checks pass
     - +31.3 ps
     - +7.1 ps
     - 13,826
   * - 044
     - ``nunki_clv_m4_1ghz``
     - SIGNOFF PASS, recorded; the project's checks pass
     - +24.3 ps
     - +9.3 ps
     - 13,905

The ECO level's first recording run was killed for memory in the same way
and run again as 043. Since then at most two sign-offs run side by side.

Insertion delay of the derivative (039, 042)
--------------------------------------------

Run 039 passed sign-off, but the project's clock report read 360.6 ps from
the corner pin to the clock pin of ``u_bank0.g_macro[8]``, over the
specification's 350 ps, and 356 to 360 ps at macros 5 to 7 of bank 0. The
clock path to macro 8 at SS::

    clkbuf_0__019537_          BUFx24_ASAP7_75t_L   out 207.3
    clkbuf_2_1_0__019537_      BUFx12f_ASAP7_75t_L  out 252.8
    clkbuf_3_1__f__019537_     BUFx16f_ASAP7_75t_L  out 290.9, 20 loads
    clkbuf_sram_8              BUFx12f_ASAP7_75t_L  in 336.9, out 383.7

The SRAM buffer stood at the macro's pin on a level-3 net of the bank's
gated tree, 46 ps of wire from its driver, three buffers below the gate. The
derivative took the nearest leaf of any kind as the reference for an SRAM's
feed, which can be the buffer of an SRAM already placed, while the grade
takes register leaves alone and sizes each feed's driver to at least BUFx16f
(record 029). Those two settings moved into flow/nunki_clv_m4.tcl, which
the grade sources, so the grade's settings stay the same. In run 042 the
buffer of macro 8 hangs ahead of the register leaf ``clknet_leaf_1__019537_``
on a level-2 net driven by a ``BUFx24``, one buffer fewer::

    clkbuf_0__019537_          BUFx24_ASAP7_75t_L   out 209.5
    clkbuf_2_3__f__019537_     BUFx24_ASAP7_75t_L   out 277.3, 17 loads
    clkbuf_sram_8              BUFx12f_ASAP7_75t_L  in 318.8, out 363.8

These arrivals are the late ones with the derates; the clock report takes the
mean of early and late, 342.6 ps at that pin, with 45.6 ps of skew. The
grade, rebuilt with the moved settings, gave its final DEF and netlist byte
for byte again.

.. list-table::
   :header-rows: 1

   * - Clock report, SS
     - ``nunki_clv``
     - ``nunki_clv_m4`` (039)
     - ``nunki_clv_m4`` (042)
     - ``nunki_clv_m4_1ghz``
   * - skew, all sinks with the SRAMs
     - 45.4 ps
     - 65.1 ps
     - 45.6 ps
     - 49.7 ps
   * - insertion from the corner pin
     - 332.1 ps
     - 360.6 ps
     - 342.6 ps
     - 348.0 ps
   * - port registers from the mean
     - 10.4 ps
     - 12.8 ps
     - 14.8 ps
     - 8.0 ps

The grade's insertion delay stands 2.0 ps under the limit (329.6 ps in
release 1.5), at the same SRAM.

ECO level
---------

flow/frame_eco.tcl stopped on the new derivative: the configuration holding
register's load multiplexers shared two select nets, an ``OR3x1`` that
gives the refused start and its inverter. The script now tries each shared
select against the accepted start's function and takes the one that passes.
The change then used the same eight spares of ``spare_r0c0`` and moved the
two pins of one ``OA332x1`` of the read multiplexer, 17 nets, as on release
1.2's layout. The base DEF's digest is runs/nunki_clv_m4_base.sha256, and
runs/nunki_clv_m4_release_1.2.sha256 belongs to releases up to 1.5 (commit
0d3fdf2).

The grade's goals of record 034
-------------------------------

Record 034 set the grade's goals against release 1.4. On the layout of
this release, from run 044 and its build:

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.5 (run 038)
     - Run 044
   * - setup at SS with OCV at least +20 ps
     - +22.5 ps
     - +24.3 ps
   * - hold met at SS, TT and FF in both modes
     - +12.2 ps at FF
     - +9.3 ps at FF, +22.5 at SS, +17.3 at TT
   * - hold buffers at most 3,906
     - 2,877
     - 3,281: 2,773 at SRAM inputs, 293 at input ports, 207 on scan hops,
       4 between registers, 4 at the reset synchronizers
   * - standard cells' power at TT at least 5% under 29.539 mW (28.062)
     - 28.056 mW
     - 28.281 mW (-4.26%), missed: internal 18.625, switching 9.628,
       leakage 0.028 mW
   * - cell area at least 3% under 14,328 um2 (13,898)
     - 13,728 um2
     - 13,905 um2 (-2.95%), missed by 7 um2

The power comes from ``make power-classes-1ghz`` on run 044's power per
instance and the hold buffers from ``make hold-buffers-1ghz`` on its build.
The changed RTL synthesizes to 80,288 cells at the grade, 621 more than
release 1.5's netlist, although it adds two registers, and the SRAM inputs
take 409 more hold buffers. The grade's flow and settings are release 1.5's.
No recovery was tried on this layout, and both misses stand in
signoff/pending.

Release runs
------------

In a clean clone of c6012cb beside the locked limits, with build/ empty,
``make signoff RELEASE=1`` ran for each level in two lanes side by side,
the ECO level then ``nunki_clv_m4`` in one and ``nunki_clv`` then the grade
in the other, so that at most two sign-offs shared the machine. All four
layouts came out byte for byte as those of runs 041 to 044, and their
synthesized netlists, final DEFs and final netlists stand in
runs/release_1.6.sha256 (``sha256sum -c`` passes on all twelve in the
recording build). The whole release took 5,337 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - 045
     - ``nunki_clv_m4_eco``
     - SIGNOFF PASS, 30 checks, [frozen] 13 of 13, record 30 of 30; make
       exited 0
   * - 046
     - ``nunki_clv_m4``
     - SIGNOFF PASS, 29 checks, record 30 of 30; make exited 0
   * - 047
     - ``nunki_clv``
     - SIGNOFF PASS, 29 checks, record 30 of 30; make exited 0
   * - 048
     - ``nunki_clv_m4_1ghz``
     - SIGNOFF PASS, 29 checks, record 31 of 31; make exited 0

A make that exits 0 passed every own check of its level, the scan shift and
the four-state reset simulations on the final netlist among them. The
sign-off reports stand in doc/signoff_excerpt*.txt.

Not run
-------

- The hand-off views and their read-back were not run on the new
  layouts.
- Mutant draws beyond the default: seed 3 was drawn again at both base
  levels on the new bench (25 of 30 each, the survivors of record 026);
  the grade's seed 3 and seeds 2, 4 and 5 were not drawn again.
- No recovery of the grade's power or area was tried on the new layout.
- Runs 041 to 044 ran beside one another and beside other jobs, so their
  times are not the level's own.

CI
--

CI from clean clones with an empty HOME passed all 19 steps: 509c7bc in
17.3 minutes beside the recording runs, and b550988, the records commit, in
9.8 minutes with nothing else running, and 9f49a77 in 10.8 minutes.
