029: the 1.0 GHz speed grade ``nunki_clv_m4_1ghz``
===================================================

The grade is ``nunki_clv_m4`` with the FRAME change of release 1.3, built
from copies of the locked RTL and bench with both patches of eco/ applied,
laid out anew for a 1,000 ps core clock in the derivative's outline, macro
places, pins and M8/M9 mesh. Its choices stand in
flow/nunki_clv_m4_1ghz.tcl, constraints/func_1ghz.sdc,
designs/nunki_clv_m4_1ghz.json and signoff/nunki_clv_m4_1ghz.toml.

Constraints
-----------

constraints/func_1ghz.sdc is the derivative's functional SDC with the core
period at 1,000 ps. The ports held at 30% of the core period
(``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, ``scan_en``,
``core_rst_n``) get 300 ps, and the ports on ``fabric_clk``
(``fabric_rst_n``, ``scan_in[8]``, ``scan_out[8]``) keep 666.6 ps, since
the limits take 30% of the port's own clock (S4). Link 610 ps, inverse
445 ps and AHB 1,000 ps stay as they are, as do the derates (5% on cells and
nets, 10% on the SRAMs) and the uncertainties. The bounds on the resets and
on the crossings between the clocks become one core period, 1,000 ps. The
shift mode keeps constraints/shift.sdc at 10 ns.

First measurement: the derivative at 1.000 ns
---------------------------------------------

Release 1.2's routed ``nunki_clv_m4`` (final DEF, byte-identical in the
release 1.3.2 clone) was timed in OpenROAD with its own parasitics and the
grade's SDC at SS (scripts/endpoint_timing.tcl, grouped by
scripts/endpoint_groups.py).

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS
     - TNS
     - Failing endpoints
     - Hold at SS
   * - ``func``
     - -82.7 ps
     - -20,093 ps
     - 560
     - +36.7 ps
   * - ``shift``
     - +5,229.9 ps
     - 0
     - 0
     - +36.7 ps

Slack histogram of the endpoints within 50 ps of failing, in 10 ps bins
from -90 ps: 2, 15, 56, 86, 78, 88, 92, 84, 59 failing, then 82, 90, 103,
138 and 110 passing. About 1,100 endpoints lie within 50 ps of failing.

.. list-table:: Failing endpoints by unit, and the worst path of each (ps)
   :header-rows: 1

   * - Group
     - Ends
     - Worst
     - Clock to output
     - Logic (cells)
     - Wire
     - Setup
     - LVT/SLVT share of logic
   * - ``u_factor.u_recip``
     - 122
     - -82.7
     - 102.5
     - 913.2 (25)
     - 4.9
     - 29.6
     - 50% / 29%
   * - ``u_mularray`` multipliers
     - 163
     - -79.2
     - 102.4
     - 894.8 (22)
     - 3.1
     - 30.6
     - 39% / 22%
   * - ``u_engine`` lane adders (``u_sum``)
     - 54
     - -73.9
     - 84.2
     - 905.5 (34)
     - 3.1
     - 29.7
     - 43% / 57%
   * - ``u_ctrl`` site counters
     - 19
     - -73.5
     - 122.4
     - 870.0 (19)
     - 3.3
     - 35.5
     - 50% / 7%
   * - ``u_engine`` lane combine adders
     - 52
     - -71.5
     - 100.7
     - 892.9 (31)
     - 2.8
     - 31.0
     - 36% / 64%
   * - ``u_factor.u_combine``
     - 6
     - -68.2
     - 107.3
     - 885.6 (31)
     - 2.6
     - 30.0
     - 31% / 69%
   * - ``u_assembler.u_mul``
     - 38
     - -67.3
     - 95.7
     - 915.6 (20)
     - 5.6
     - 16.5
     - 49% / 23%
   * - ``u_engine`` accumulators
     - 22
     - -63.9
     - 100.0
     - 882.8 (32)
     - 2.6
     - 31.3
     - 46% / 54%
   * - ``u_factor.u_accumulate``
     - 25
     - -62.0
     - 79.8
     - 906.4 (34)
     - 3.1
     - 30.0
     - 47% / 53%
   * - ``u_assembler.u_add``
     - 54
     - -54.5
     - 88.9
     - 897.3 (34)
     - 3.1
     - 23.8
     - 33% / 67%
   * - ``u_outstream`` (``inv_tready``)
     - 2
     - -8.0
     - port
     - 407.0 (12)
     - 47.9
     - 27.2
     - 29% / 35%
   * - ``u_engine`` fetch
     - 3
     - -5.5
     - 86.3
     - 828.7 (17)
     - 17.0
     - 20.2
     - 20% / 8%

Launch and capture arrive within 1 ps of each other once the reconvergence
pessimism (22 to 45 ps) is given back, no path touches an SRAM, and wire is
under 6 ps on every worst path but the port path. Every group is limited by
cell delay: 19 to 34 cells of arithmetic (carry-save rows, FA and MAJ
chains) whose logic already runs 70 to 100% in LVT and SLVT, behind RVT
scan flops with 80 to 122 ps of clock to output and 30 ps of setup. At SS an
LVT SDFHx1 is about 24 ps faster from clock to output and about 10 ps
shorter in setup than the RVT one, so the plan starts with thresholds, the
flops included, and with synthesis at the new period.

Attempt 1: threshold plan and synthesis at 1.000 ns
---------------------------------------------------

- Synthesis reads the grade's SDC (1,000 ps) with the RVT and LVT libraries
  alone (``SYNTH_THRESHOLDS``), so that it maps for the new period and
  takes no SLVT: 79,688 cells, against 76,558 for the derivative.
- At the scan step, flow/thresholds.tcl moves every cell of the units in
  ``vt_fast_units`` to its LVT twin, the registers included, whose scan
  flops then are LVT SDFH: the factorization unit with its reciprocal and
  adders, the multiplier array, the engine's lane, combine and accumulate
  adders, and the assembler's multiplier and adder, which the measurement
  showed failing as well. Gates join the unit of the registers that their
  loads lead to. 27,944 cells moved to LVT; the rest keeps what synthesis
  mapped, RVT but for the cells it took LVT for.
- Repair after placement, the clock tree and global routing may size to
  SLVT (the ``dont_use`` list bars no threshold); it also sizes cells with
  slack back to RVT for area.

A control build with synthesis at 1.000 ns and all three thresholds, without
the plan, came out of placement repair at -8.1 ps; with the plan, +9.3 ps
(estimated wires, ideal clock; the derivative's placement read +22.8 ps at
1,111 ps and signed off at +36.4 ps). Attempt 1 reached GDS with +69.2 ps of
setup and +13.1 ps of hold in the flow's final report, and a sign-off run
without ``--record`` gave SIGNOFF FAIL on ``record`` alone (no row yet),
every other check passing, with +79.6 ps of setup, +12.9 ps of hold and an
SLVT share of 7.1%.

The project's clock report failed it: insertion delay 354.1 ps against
350 ps. The six SRAMs of bank 0 furthest east came 42 to 50 ps after the
mean register (304.4 ps). The step that hangs each SRAM on the register
tree took the nearest leaf, and the SRAM buffers already placed counted as
leaves, so SRAMs 3 to 8 of bank 0 all hung on one feed net, driven by a
BUFx6f that the tree had sized for its leaves alone.

.. list-table:: Clock structure, from the placed database of attempt 1 (ps at SS)
   :header-rows: 1

   * - Build
     - Change
     - Insertion
     - Skew
     - Port spread
     - Setup (flow)
   * - a1
     - as attempt 1
     - 354.1
     - 60.7
     - 10.1
     - +69.2
   * - a2
     - SRAM buffers fed ahead of register leaves alone
       (``sram_clock_register_leaves``)
     - 351.4
     - 60.0
     - 13.5
     - +88.0
   * - a3
     - a2, SRAM buffers BUFx24 (rejected: the feeds load more)
     - 361.2
     - 68.2
     - 11.8
     - +21.1
   * - a4
     - a2, each feed's driver at least BUFx16f (``sram_feed_buffer``)
     - 335.2
     - 44.6
     - 12.2
     - +16.2

Build a2 spread bank 0's SRAMs over four feeds, but three still hung on a
BUFx6f feed (38 ps, 31.6 fF) with a 20 ps wire to their buffers. Upsizing
the eight feed drivers that carry SRAM buffers (five BUFx12f, three BUFx6f
to BUFx16f) brought the latest SRAM to 335.2 ps and the skew to 44.6 ps.
The flow's worst setup path moved into the reciprocal (``seed_2`` to
``estimate_3``, +16.2 ps), a change of placement and repair after the tree,
not of the clock. Both settings are off by default, so the other levels'
trees are unchanged. a4 is the grade's layout, rebuilt by make
byte-identical to it.

With the grade met after the first attempt, the later levers (tighter
fences for the array, reciprocal and factorization unit, and skew spent on
purpose) were not needed and were not tried. No macro moved, and no port
register's clock was touched (S5).

.. list-table:: Threshold flavors by unit, final layout (scripts/vt_by_unit.py)
   :header-rows: 1

   * - Unit
     - Cells
     - LVT
     - SLVT
   * - ``u_engine``
     - 27,249
     - 9.9%
     - 2.6%
   * - ``u_mularray``
     - 8,780
     - 40.0%
     - 7.2%
   * - ``u_factor.u_recip``
     - 6,570
     - 41.9%
     - 9.5%
   * - ``u_factor`` without the reciprocal
     - 12,651
     - 29.8%
     - 1.6%
   * - ``u_assembler``
     - 7,695
     - 16.2%
     - 3.9%
   * - ``u_ctrl``
     - 2,216
     - 16.0%
     - 5.1%
   * - repair buffers
     - 6,169
     - 6.0%
     - 9.8%
   * - hold buffers
     - 7,813
     - 0
     - 0
   * - clock tree
     - 523
     - 100%
     - 0
   * - all
     - 95,421
     - 16.1%
     - 3.4%

Of the 27,944 cells that the plan moved to LVT, repair returned about half
to RVT where they had slack, so the LVT share of the planned units ends at
30 to 42%. SLVT stays at 3.4% of cells, under the 15% aimed at and the
32% limit.

Sign-off, run 029
-----------------

``make LEVEL=nunki_clv_m4_1ghz signoff-record`` on the working build of
aea13f0 (the layout of a4) gave SIGNOFF PASS: 28 checks passed, frozen,
antenna, rebuilt, levels and faults not applicable, and the record written
to runs/signoff.csv. Lines from its report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS nunki_clv_m4_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The grade against the derivative
   :header-rows: 1

   * - Figure
     - ``nunki_clv_m4`` at 1.111 ns (run 027)
     - ``nunki_clv_m4_1ghz`` at 1.000 ns (run 029)
   * - setup, SS with OCV
     - +36.4 ps
     - +31.2 ps
   * - hold, FF
     - +13.4 ps
     - +13.4 ps
   * - cells after synthesis
     - 76,558
     - 79,667
   * - SLVT share
     - 3.6%
     - 3.4%
   * - skew, insertion, port spread
     - 60.0, 337.2, 9.5 ps
     - 44.6, 335.2, 12.2 ps
   * - IR drop VDD, VSS
     - 1.25%, 1.00%
     - 1.27%, 1.02%
   * - power on the workload, TT
     - 72.76 mW
     - 76.55 mW
   * - standard cells, internal, switching, leakage
     - 17.20, 8.97, 0.05 mW (26.21)
     - 19.29, 10.18, 0.06 mW (29.54)
   * - SRAMs' Liberty power (clock pins, leakage)
     - 6.95 mW
     - 7.41 mW
   * - SRAMs' stated active power, 21 macros
     - 39.60 mW
     - 39.60 mW
   * - workload time and energy
     - 36.24 us, 2,637 nJ
     - 32.66 us, 2,500 nJ
   * - cycles and time a site
     - 2,457, 2,730 ns
     - 2,457, 2,457 ns

The sign-off's power is the Liberty power of every instance, SRAMs
included, plus the power that the limits state for each active SRAM. The
grade costs 3.8 mW (5.2%) on the workload: 3.33 mW in the standard cells,
nearly all of it dynamic power at the higher clock, and 0.47 mW in the
SRAMs' clock pins. The standard cells' leakage rises from 0.05 to 0.06 mW
at TT; the SRAMs' own leakage (2.7 mW) is most of the leakage. An earlier
edition of this table gave the instances' power as the cells' and the SRAMs'
Liberty power under the stated power, so its lines did not add up; the split
above comes from the sign-off's power per instance (scripts/power_classes.py).
The workload ends 10% sooner and takes 5% less energy. The IR drop rises by
0.02 points. Power and IR drop are estimates, since the SRAMs' power is
their stated figure and the activity comes from a run without cell delays.

The equivalence check of the final netlist against the patched RTL, the
scan shift through all nine chains and the four-state reset simulation ran
on the build of attempt 1 and passed there (EQUIVALENT; 18,184 flops on
nine chains, 128 bits out intact on each; no control output unknown after
reset); they run again on this layout in the release runs. The first try of
the scan and reset simulations on the final netlist failed on the fill
cells, which have no simulation model, and the own checks now read the
final netlist without them.

Hand-off views
--------------

``make views-1ghz`` wrote the grade's views from the database and
parasitics of run 029. The first ``make views-check-1ghz`` failed every
standalone SDC of the functional mode by 111 ps of setup: views.mk wrote
them from constraints/func.sdc, the base period, in place of the level's
SDC. With the level's SDC (a10c02e) the read-back gives:

- SDC, 24 figures in both modes at SS, TT and FF: within 0.8 ps of the
  sign-off report (func SS setup +31.2, FF hold +13.4).
- LEF: 375 pins, layers and outline as in the layout, and equal to the
  derivative's (``check-dropin``).
- Netlists: both proved equal to the signed-off netlist.
- Liberty: 34 of 36 figures within the check's 2 ps; the hold of
  ``inv_tready`` reads 47.2 ps in the model against 55.0 ps in the routed
  block at SS (-7.9 ps) and 22.2 against 25.7 ps at FF (-3.5 ps). OpenSTA's
  flat block reads 63.7 and 27.9 ps. The model is pessimistic on this arc,
  and the cause was not found; it stands as the listed miss
  ``views-check-1ghz``.

Release runs 030 to 033
-----------------------

In a clean clone of d40303a beside the locked limits, with build/ empty,
``make signoff RELEASE=1`` rebuilt every level from synthesis and exited 0
after 9,332 s, beside a CI run and the grade's views, so every own check
passed at every level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
     - Setup (SS)
     - Hold (FF)
   * - 030
     - ``nunki_clv_m4_eco``
     - SIGNOFF PASS, 30 passed, [frozen] 13 of 13
     - +36.4 ps
     - +13.4 ps
   * - 031
     - ``nunki_clv_m4``
     - SIGNOFF PASS, 29 passed
     - +36.4 ps
     - +13.4 ps
   * - 032
     - ``nunki_clv``
     - SIGNOFF PASS, 29 passed
     - +55.1 ps
     - +9.1 ps
   * - 033
     - ``nunki_clv_m4_1ghz``
     - SIGNOFF PASS, 29 passed, record within 2%
     - +31.2 ps
     - +13.4 ps

The synthesized netlists, final DEFs and final netlists of the three
released levels match release 1.3's: ``sha256sum -c runs/release_1.3.sha256``
in the clone's build/ passes on all nine files, so the changes to the
synthesis script, the scan step and the clock tree step, each behind a
setting whose default keeps the old behaviour, left them unchanged. The
grade's final DEF in the clone equals that of run 029, and its three files
are held in runs/release_1.4.sha256 for later releases.

The grade's own checks in the release: clock report (skew 44.6, insertion
335.2, port registers 12.2 ps), utilization, SLVT share 3.43%, bus plan,
floorplan and scan settings, spare cells (48 groups, farthest logic cell
23.7 um), meeting count (20), late-reset window (20 of 20), the drop-in LEF
check (375 pins and every other line equal, failing on a strap 1 nm longer
and on ``ahb_haddr[0]`` moved by 0.192 um), equivalence of the final
netlist with the patched RTL (EQUIVALENT), the scan shift through nine
chains and the four-state reset simulation at 1.000 ns. The sign-off
reports stand in doc/signoff_excerpt*.txt.

CI of ffaf73b (19 steps, with the grade's flow through placement, its
``--only lock,design,bench`` at 1.000 ns and its early sign-off) passed from
a clean clone with an empty HOME in 1,219 s, beside the release runs; the
grade's three steps took 305 s of it.

Not run
-------

Fences (the second lever) and skew spent on purpose (the third) were not
tried, since the first attempt met timing. At the grade only the default
mutant draw ran (in the sign-off); the seed draws were not run. The cause of
the Liberty model's 7.9 ps on ``inv_tready`` was not found.
