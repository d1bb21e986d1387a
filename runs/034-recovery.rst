034: power and area recovery on the speed grade
===============================================

Release 1.4's grade signs off at 1.000 ns, but its layout holds 95,421
cells against 79,667 from synthesis, 7,813 of them hold buffers. This
record measures where its cells, area and power go, and recovers them with
the function, pins, outline, mesh, spare groups and timing bars of the
grade unchanged. Every figure of release 1.4 below comes from its
digest-checked build (``sha256sum -c runs/release_1.4.sha256`` passes) and
its sign-off run 033.

Measurement of release 1.4
--------------------------

Power by class
~~~~~~~~~~~~~~

The sign-off's power on the workload at TT, 76.55 mW, is the Liberty power
of every instance, 36.95 mW, plus the 39.6 mW that the limits state for the
21 active SRAMs (18 x 2.0 and 3 x 1.2 mW). Of the 36.95 mW, 7.41 mW is the
SRAMs' own Liberty power: their clock pins and 2.71 mW of leakage. The
standard cells draw 29.54 mW, and that is the baseline of this release.
``make power-classes`` (scripts/power_classes.py) sums the sign-off's power
per instance by class of cell; the classes add up to the file's total.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area um2
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
   * - clock buffers
     - 523
     - 140.6
     - 1.842
     - 4.222
     - 0.003
     - 6.066
   * - clock gates
     - 14
     - 4.3
     - 0.012
     - 0.006
     - 0.000
     - 0.018
   * - flops, with their clock pins
     - 18,195
     - 6,632.6
     - 14.436
     - 1.216
     - 0.020
     - 15.671
   * - hold buffers
     - 7,813
     - 632.8
     - 0.252
     - 0.091
     - 0.001
     - 0.345
   * - repair buffers
     - 6,539
     - 583.1
     - 0.251
     - 1.401
     - 0.009
     - 1.661
   * - cells remapped by repair
     - 2,318
     - 235.6
     - 0.159
     - 0.184
     - 0.003
     - 0.346
   * - other logic
     - 59,232
     - 5,999.7
     - 2.225
     - 3.064
     - 0.028
     - 5.318
   * - spare cells
     - 768
     - 98.7
     - 0.114
     - 0.000
     - 0.000
     - 0.114
   * - taps, fill, ties
     - 481,619
     - 13,625.8
     - 0
     - 0
     - 0
     - 0
   * - standard cells
     - 577,021
     - 27,953.2
     - 19.292
     - 10.183
     - 0.064
     - 29.539
   * - SRAMs, Liberty power
     - 21
     - 13,723.8
     - 4.617
     - 0.091
     - 2.707
     - 7.414

The sign-off's cell area, 14,328 um2, is the standard cells without fill
and taps. By threshold, the standard cells' leakage is 0.009 mW in RVT
(76,768 cells), 0.026 mW in LVT (15,377) and 0.028 mW in SLVT (3,276): at
TT the cells' leakage is 0.2% of their power, and the SRAMs' leakage is 98%
of all leakage. The flops' clock pins are most of the power. The hold
buffers are 8.2% of the cells and 4.4% of the cell area, but 1.2% of the
power, since they sit on short paths and toggle with their data.

The full tables by unit, threshold, master and name prefix are written by
``make power-classes`` into ``build/<level>/power/power_classes.rst``.

Clock gates
~~~~~~~~~~~

Fourteen gates cover 17,858 of the 18,195 flops. The share of the workload
in which each is open is the duty of its enable from the sign-off's
activity; scan enable stays low throughout.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open
     - Flops
     - Flops' power mW
   * - ``u_engine``
     - 84.7%
     - 6,564
     - 7.533
   * - ``u_factor``
     - 90.3%
     - 3,748
     - 4.376
   * - ``u_mularray``
     - 91.2%
     - 1,134
     - 2.228
   * - ``u_assembler``
     - 18.2%
     - 1,652
     - 0.393
   * - ``u_bank0``, with 9 SRAMs
     - 11.8%
     - 1,245
     - 0.237
   * - ``u_bank1``, with 9 SRAMs
     - 6.1%
     - 1,245
     - 0.121
   * - ``u_loader``
     - 9.6%
     - 808
     - 0.136
   * - ``u_link_sel``
     - 5.4%
     - 577
     - 0.051
   * - ``u_outstream``
     - 1.7%
     - 370
     - 0.009
   * - ``u_ctrl``
     - 98.9%
     - 320
     - 0.380
   * - ``u_cdc``
     - 5.9%
     - 195
     - 0.014

The gates of the three buffers (``u_field_buf``, ``u_block_buf``,
``u_out_buf``) each clock one SRAM. No gate covers 337 flops (108 in
``u_regs``, 225 in ``u_cdc``, 4 in the reset synchronizers; 322 of them on
``fabric_clk``), which draw 0.194 mW. The three gates that are open nearly
always (engine, factor, multiplier array) carry 14.1 mW of flop power: the
clock gating leaves little to take, and its enables stay as they are.

Hold buffers
~~~~~~~~~~~~

``make hold-buffers`` (scripts/hold_buffers.tcl, scripts/hold_summary.py)
follows each hold buffer to the endpoint of its worst hold path, classes the
path by its endpoint and start, dates the buffer by the first stage
database that holds it, and times every endpoint within 200 ps of hold in
four ways on the same netlist: with the extracted wires, with the placement
estimate, with global routes, and with the placement estimate after all hold
buffers are removed.

.. list-table:: Release 1.4's hold buffers by path kind and stage
   :header-rows: 1

   * - Kind
     - Clock tree
     - Route
     - ECO
     - Buffers
     - Endpoints
   * - scan hop (``shift``, and ``func`` at the SI pin)
     - 1,722
     - 1,820
     - 1,964
     - 5,506
     - 4,254
   * - flop to flop (``func``)
     - 1
     - 6
     - 16
     - 23
     - 22
   * - SRAM input
     - 1,415
     - 191
     - 154
     - 1,760
     - 1,034
   * - input port
     - 400
     - 99
     - 19
     - 518
     - 156
   * - reset synchronizer input (``shift``)
     - 5
     - 0
     - 1
     - 6
     - 3
   * - all
     - 3,543
     - 2,116
     - 2,154
     - 7,813
     - 5,469

No hold buffer sits ahead of an output port. FF asks for every scan hop,
flop and SRAM buffer; SS asks for 130 of the 156 input-port endpoints, whose
minimum input delay counts from the mean clock arrival, and for one of the
three reset synchronizer inputs. Both modes see the same slack at an SI pin.
The six buffers of the reset synchronizers sit inside their kept modules
(``u_cdc.u_core_reset_sync/hold13068``); the first version of the script
matched top-level names alone and left them out, and the table above is
from the corrected script (record 035).

.. list-table:: Hold slack at FF of the buffered endpoints without their buffers (ps)
   :header-rows: 1

   * - Kind
     - Minimum
     - 10%
     - Median
     - Met without buffers
   * - scan hop
     - -14.8
     - +3.0
     - +12.8
     - 4,012 of 4,254
   * - flop to flop
     - +13.9
     - +15.9
     - +18.9
     - 22 of 22
   * - SRAM input
     - -21.6
     - -6.3
     - +9.6
     - 855 of 1,034
   * - input port
     - -28.0
     - -27.0
     - -24.3
     - 22 of 156
   * - reset synchronizer input
     - -20.3
     - -20.3
     - -4.0
     - 1 of 3

With the buffers, the scan hops end at +17.1 ps or more (median +31.6) and
the SRAM inputs at +18.4 ps or more. Two causes stand out in the logs.
Every call of the hold repair pads endpoints that already meet hold
narrowly, by up to 0.6% of the area, unless its margin is under zero: the
route stage added 2,073 buffers for 294 endpoints and the ECO stage 2,154
for 18. And each stage repairs to a flat 10 ps on its own parasitics, so
an endpoint lifted at one stage is lifted again at the next wherever the
estimate moves.

.. list-table:: Drift of hold slack at FF, extracted less estimated, same netlist (ps)
   :header-rows: 1

   * - Kind
     - Estimate
     - 1%
     - 5%
     - Median
   * - scan hop
     - placement
     - -5.8
     - -1.9
     - +0.5
   * - scan hop
     - global routes
     - -10.9
     - -4.8
     - -0.1
   * - flop to flop
     - placement
     - -2.8
     - -2.0
     - +0.1
   * - flop to flop
     - global routes
     - -11.4
     - -5.8
     - -0.3
   * - SRAM input
     - placement
     - -29.6
     - -10.5
     - +3.4
   * - SRAM input
     - global routes
     - -25.0
     - -10.5
     - -0.7
   * - input port
     - placement
     - -19.1
     - -3.4
     - -0.1

Without any hold buffer, 242 scan hops miss hold at FF (831 ps short in
all), 354 are under 2 ps (1,430 ps), 179 SRAM inputs miss (1,509 ps) and
533 are under 10 ps (4,851 ps), 134 input ports miss by about 28 ps each
(3,699 ps), and two reset synchronizer inputs miss (38 ps).

Expected savings
~~~~~~~~~~~~~~~~

These were stated from the tables above before the runs.

.. list-table::
   :header-rows: 1

   * - Lever
     - Expected
   * - hold repair sized to need, no padding, delay cells
     - hold buffers from 7,813 to about 2,000 (the shortfalls above at 2 and
       10 ps, at about 10 ps a buffer); cell area about 400 um2 (2.8%) less;
       power 0.2 mW less (0.7% of the standard cells)
   * - scan chains along the clock leaves
     - the scan hops' remaining buffers to under 200; scan wire shorter, with
       its switching power
   * - SRAM clock arrival
     - not needed if the two levers above bring the buffers under half
   * - recovery: buffers, sizes, thresholds, flops to RVT
     - area about 100 um2 less at the clock-tree stage; leakage of the
       standard cells about half; internal power of the swapped flops about
       4% less (the Liberty clock-pin energy of SDFHx1 in RVT against LVT),
       about 0.3 mW

Attempts
--------

Each attempt ran from release 1.4's placement (unchanged, since every lever
acts from the clock tree on) through the ECO and final stages in a build
folder of its own, and the hold buffers were counted on its ECO database.
The counts of attempts 1 to 8 leave out the three to six buffers inside the
kept reset synchronizers and clock gates, which the first version of the
counting script missed (record 035); release 1.4's and attempt 9's are the
corrected script's.
Where the table gives sign-off figures, ``signoff run --only
power,slack,placement`` ran on the attempt's final DEF and GDS with its own
``--out``; power is the standard cells' from its power per instance.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold buffers
     - Flow setup, hold (ps)
     - Sign-off setup, hold (ps)
     - Cell area um2
     - Standard cells mW
   * - release 1.4
     - flat 10 ps at every stage
     - 7,813
     - +16.2, +13.6
     - +31.2, +13.4
     - 14,328
     - 29.539
   * - 1
     - margins by kind through ``-hold_margin`` (register paths 2, 3 and
       2 ps by stage, boundary 10 ps), delay cells
     - 5,405
     - +18.0, +8.9
     - not run
     - not run
     - not run
   * - 2
     - margins as added hold uncertainty under a repair margin of -0.01 ps;
       chains stitched along the clock leaves
     - 1,822
     - +25.4, +4.8
     - +40.6, -2.4 (SRAM input)
     - 13,698
     - 28.712
   * - 3
     - the SRAM pins told from the register pins
     - 2,511
     - +19.7, +8.9
     - not run
     - not run
     - not run
   * - 4
     - boundary 20 ps; recovery after the clock tree; leakage limit on
       later repairs
     - 2,874
     - +12.9, +6.1
     - +20.0, -0.1 (scan hop)
     - 13,730
     - 28.085
   * - 5
     - register paths 6 ps on global routes, ECO round under 6 ps to 9 ps;
       thresholds on the routed wires
     - 2,926
     - +11.7, +12.0
     - +18.1, +7.9
     - 13,733
     - 28.051
   * - 6
     - ECO setup repair to 16 ps
     - 2,926
     - +13.2, +12.0
     - not run
     - not run
     - not run
   * - 7
     - ports 10 ps, SRAM inputs 20 ps
     - 2,873
     - +16.2, +11.6
     - +25.2, +12.2
     - 13,728
     - 28.074
   * - 8
     - routed thresholds at 20 ps
     - 2,873
     - +16.1, +11.6
     - not run
     - not run
     - not run
   * - 9
     - a failing batch of routed swaps tried again in halves
     - 2,877
     - +16.0, +11.6
     - +22.5, +12.2
     - 13,728
     - 28.056

Attempt 1 cut the clock tree's hold buffers from 3,538 to 1,751, but the
route stage then added 2,960 buffers for 121 endpoints and the ECO stage 395
with no endpoint under its margin. The repair's log names the cause: each
call pads the endpoints that meet hold narrowly, by up to 0.6% of the area,
unless its margin is just under zero (tools/README.rst).
From attempt 2 on, flow/hold.tcl reads each clock's hold uncertainty back
from the written SDC, adds the margin to it for the repair, repairs with
``-hold_margin -0.01`` and sets the uncertainty back. The boundary paths are
repaired first with every register-to-register path set false for hold,
then the register paths with the exception removed.

Attempt 2 reached 1,822 buffers, but sign-off missed hold by 2.4 ps into
``u_bank0.g_macro[8].u_sram.u_macro/addr_in[6]``, with no buffer on the
path. The database writes the SRAMs' names with escaped brackets and the
timer without, so the SRAM data pins had stayed in the register set and got
the register margins; the flow read that path at +4.8 ps. flow/hold.tcl now
compares the names without the escapes and fails where no SRAM pin leaves
the set. Comparing sign-off's hold at FF with the flow's extracted figures
endpoint by endpoint on attempt 2, sign-off reads the SRAM inputs 2.4 ps
worse at the median, 4.9 ps at the fifth percentile, 11.0 ps at the first
and 13.4 ps at most; the scan hops, register paths and ports 0.5 ps worse at
the median and 1.0 to 1.4 ps at the first percentile, with outliers to
9.0 ps. Setting the kit's via resistances before the flow's extraction
left the flow's worst setup and hold as they were and the gap at the first
percentile at 1.6 ps on attempt 4, so the difference lies in the timers.

Attempt 4 gave the SRAM inputs 20 ps in the flow and added the recovery of
flow/recover.tcl after the clock tree's repair, timed on global routes
(the placement estimate read long paths up to 60 ps too kindly there): 104
buffers removed, 3,703 LVT and 1,466 SLVT gates to RVT, 1,648 SLVT to LVT,
4,851 gates to a smaller drive and 5,615 flops from LVT to RVT, cell area
27,577 to 27,487 um2 on the clock tree's database. Without a limit, the
route stage's repair took about 8,500 cells back to faster thresholds
(measured on release 1.4's clock tree), so the later repairs may raise a
cell's leakage at most twofold (``set_opt_config -limit_sizing_leakage 2``).
Sign-off then missed hold by 0.1 ps at the scan input of
``u_bank0.rd_data[554]``, which the flow read at +6.1 ps. The worst scan hops
in sign-off are the flow's worst, each about 6 ps lower.

Attempt 5 therefore repairs register paths to 6 ps on global routes and
opens the ECO round where one is under 6 ps on the extracted wires, repairing
to 9 ps (8 buffers). It also moved 1,840 LVT and SLVT cells to RVT on the
routed database, where the twins' shared footprint keeps the routes
(flow/thresholds_routed.tcl). Hold passed and power reached -5.04%, but
setup fell to +18.1 ps on ``link_tvalid`` to ``u_loader.closed``: the path
carries a 30 ps and a 54 ps delay cell at SS, added for the input port's
hold under the 20 ps boundary margin. Attempt 6's setup repair at the ECO
stage could not lift that path past +13.2 ps in the flow. Attempt 7 gives
the ports 10 ps again and keeps 20 ps for the SRAM inputs alone: setup
+25.2 ps, hold +12.2 ps, but power -4.96%. Attempts 8 and 9 let the routed
swaps go to 20 ps of setup in the flow, which reads the worst paths 6 to
7 ps worse than sign-off, and try a failing batch again in halves: 2,109
cells moved to RVT on the routed database, against 1,294 in attempt 7.
Attempt 9 is the candidate.

The SRAM clock arrival lever was not tried, since the hold buffers were
under half of release 1.4's without it.

Recording run 034
-----------------

``make signoff-record-1ghz`` rebuilt the grade from its placement with
attempt 9's settings; the final DEF is byte-identical to attempt 9's. The
sign-off gave SIGNOFF PASS at 1.000 ns with 28 checks and wrote its figures
into runs/signoff.csv (doc/signoff_excerpt_m4_1ghz.txt). The project's own
checks then passed on the same build (``make own-checks-1ghz``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 033)
     - Run 034
   * - setup, SS with OCV
     - +31.2 ps
     - +22.5 ps (``u_factor.u_recip.final_high_6[33]``)
   * - hold at FF, SS, TT
     - +13.4, +35.9, +22.6 ps
     - +12.2, +33.7, +20.4 ps
   * - worst SRAM input, hold at FF
     - +16.5 ps
     - +22.3 ps (``u_bank0.g_macro[6]`` ``wd_in[37]``)
   * - worst input port, hold at FF
     - +14.8 ps
     - +15.1 ps (``ahb_hwrite`` to ``u_regs.data_write``)
   * - hold buffers
     - 7,813
     - 2,877 (2,364 at SRAM inputs, 293 at input ports, 207 on scan hops,
       10 between registers, 3 at reset synchronizer inputs)
   * - masters of the hold buffers
     - BUFx2 5,645, BUFx4 2,168
     - HB1xp67 2,019, HB2xp67 527, HB3xp67 177, HB4xp67 116, BUFx2 32,
       BUFx4 6
   * - placed cells
     - 95,421
     - 90,444
   * - cell area
     - 14,328 um2
     - 13,728 um2 (-4.2%)
   * - wire length
     - 941,897 um
     - 831,255 um (-11.7%)
   * - standard cells, internal
     - 19.292 mW
     - 18.472 mW (-4.3%)
   * - standard cells, switching
     - 10.183 mW
     - 9.561 mW (-6.1%)
   * - standard cells, leakage
     - 0.064 mW
     - 0.024 mW (-62%)
   * - standard cells, total
     - 29.539 mW
     - 28.056 mW (-5.0%)
   * - SRAMs' Liberty power, stated SRAM power
     - 7.414, 39.6 mW
     - 7.413, 39.6 mW
   * - sign-off power on the workload
     - 76.55 mW
     - 75.07 mW
   * - LVT, SLVT share of the cells
     - 16.1%, 3.4%
     - 6.3%, 0.8%
   * - skew, insertion, port spread
     - 44.6, 335.2, 12.2 ps
     - 43.3, 329.6, 13.2 ps
   * - IR drop VDD, VSS
     - 1.27%, 1.02%
     - 1.27%, 1.02%
   * - mutants, coverage
     - 28 and 18; 99.5%, 98.9%
     - 28 and 18; 99.5%, 98.9%

By class, the flops' power fell from 15.67 to 15.05 mW (5,615 LVT flops to
RVT at the clock tree, and shorter scan wires on their outputs), the clock
buffers' from 6.07 to 5.96 mW, the repair buffers' from 1.66 to 1.49 mW, the
hold buffers' from 0.345 to 0.067 mW and the other logic's from 5.32 to
5.13 mW. The recovery cost 8.7 ps of setup and 1.2 ps of hold at FF. The
setup floor of 20 ps holds with 2.5 ps to spare, and the power goal with
0.006 mW; both rest on this build, which the flow reproduces byte for byte.
``doc/hold_buffers_m4_1ghz.png`` shows release 1.4's hold buffers beside
run 034's: the clusters that remain sit at the SRAM pin edges.

Checks on the re-stitched chains
--------------------------------

The scan shift simulation of the final netlist passed through all nine
chains (2,233 or 2,234 flops on each core chain, 316 on the fabric chain,
128 bits out intact on each), the chain trace found 18,184 flops on nine
chains and none of the 96 spare flops on a chain, and the sign-off's
structure check passed. The leaf changes along the chains fell from 10,984
to 491 and the hop wire from 99.3 mm to 28.6 mm, measured on the clock-tree
database.

Hand-off views
--------------

``make views-check-1ghz`` on run 034's views passes every figure: the 36
Liberty and 24 SDC figures, the LEF against the layout and the derivative's,
and both netlists. ``inv_tready``'s hold, which failed on release 1.4's
views because the layout tool's model writer counts a joint-input speed-up
about twice (runs/views-readback.rst), reads 94.3 ps in the block and 94.1 ps
in the model at SS. The pending row ``views-check-1ghz`` is removed; the
writer's behaviour stands and is noted in tools/README.rst.

Not run
-------

The release run of all four levels from a clean checkout was not made in
this record; it is record 035. ``nunki_clv`` and the ECO level were not
rebuilt with the new scripts here; the derivative was, from its placement,
and its final DEF and netlist match runs/release_1.3.sha256. Mutant draws
other than the default did not run at the grade here; record 035 has them.
