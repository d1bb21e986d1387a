013: fixed outlines, pins from the data flow, spare cells and hold at FF
=========================================================================

Both levels were made ready for metal-only ECOs at commit bc04fdc and
rebuilt from synthesis: the outline is a constant of each level's
settings, every pin has a fixed place from the data flow, and 16-cell spare
groups stand on a grid over the core. In the same rebuild the ECO stage
gained a hold target. ``make signoff-record`` and ``make signoff-record-m4``
on this build gave SIGNOFF PASS at both levels (the flow and checks of commit
9b3dad5; the commits after it up to the release change only the hand-off
views' scripts, the unit map's colours, documents, pictures and records), 28 checks each with the record check left out, and
wrote the figures into runs/signoff.csv. The release runs (record 014)
compare with them.

Outline and macros
------------------

``flow/floorplan.tcl`` no longer derives the die from the netlist. The die of
each level (274.590 x 173.880 um and 281.124 x 178.200 um) stands in its
settings as released, and the floorplan stops if the mirrored north bank's
pins miss their M4 tracks. The rebuilt floorplans place all 21 macros where
release 1.1 had them, and the starting utilization still reads 51.8% and
51.7%.

Pins
----

Release 1.1 placed the pins by region only, so the pin placer chose their
order and places. In ``nunki_clv_m4`` it put the link data pins at the north
end of the band, about 60 um above the loader's fence, with ``link_tvalid``
at y 73.7 um. ``flow/pins.tcl`` now places every pin at a pitch of 0.192 um
in a fixed order, and the integration notes give the table that the
floorplan check holds the layout to.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, ``nunki_clv_m4`` (run 011)
     - Now, both levels
   * - link stream, west edge
     - ``link_tdata`` at y 119.8 to 132.0 um in the placer's order, the
       controls apart
     - all 132 pins at y 46.620 to 71.772 um, bit 0 first, on the loader's
       rows (fence y 46.16 to 72.16 um)
   * - inverse stream, east edge
     - ``inv_tdata`` at y 52.6 to 75.5 um in the placer's order
     - all 131 pins from y 47.724 (``nunki_clv``) or 48.780 um, bit 0
       first, on the rows below the output buffer where the output stream is
       placed
   * - south edge
     - AHB, scan and test pins mixed at x 2.2 to 38.1 um, ``core_clk`` at
       38.0 um
     - scan and test pins from x 6.204 um, then the AHB port, then
       ``fabric_rst_n``, ``fabric_clk``, ``core_rst_n`` and ``core_clk``
       (x 29.436 um), each clock with 0.768 um free on both sides

Spare cells
-----------

``flow/spares.tcl`` places one group at each point of an 11-column grid that
falls on a row, with 4 grid rows across the band and the same pitch above
and below it. It places the cells at the free sites nearest the point and
fixes them before global placement. The first version left out the
northwest corner. The final layout of ``nunki_clv`` then had 16 hold buffers
there, beside bank 0's column 0, more than 25 um from any group, which the
spare check failed. The grid now covers every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv``
     - ``nunki_clv_m4``
   * - groups, cells
     - 44, 704
     - 48, 768
   * - spare cell area
     - 90.5 um2
     - 98.7 um2
   * - farthest placed logic cell from a group
     - 23.7 um
     - 23.9 um

Two checks were added, each seen to fail on a faulty copy: the floorplan
check (placed design: the mix, fixed places, tied inputs, open outputs, the
flops' clocks, no spare on a chain, the 25 um reach) and the spare check
(final layout against placed: master and place of every spare, and the same
rules again). The sign-off's equivalence, RTL comparison, structure,
placement, LVS and gate-level checks passed with the spares in, in a run of
those checks alone before the record run.

Two of the project's checks needed a change for the spares. The netlist
first named each tie cell and its net alike, which the simulator accepts
with a warning that pushed the reset simulation's verdict off its last line
(the tie nets are now ``_low_gates`` and ``_low_flops``). The locked scan
chain tracer counts every scan flop that is on no chain as a fault, so it now
reads a copy of the placed netlist without the spares, and the floorplan
check holds every other scan flop to a chain and every spare off them.

Hold at FF
----------

The thinnest hold paths at FF at both levels were a bank's write-data
register to its SRAM's data pin. In run 011 (``nunki_clv_m4``)::

   u_bank0.macro_wdata[6][55]$_DFF_P_/CLK   0.1748   (through the bank's gate and four tree buffers)
   .../QN (SDFHx1)                          0.2186
   _084647_/Y (INVx4), 30.6 fF              0.2307
   u_bank0.g_macro[6].u_sram.u_macro/wd_in[55]  0.2732 data arrival
   SRAM clk through clkbuf_sram_6           0.2288
   uncertainty, reconvergence, library hold 0.2710 data required
   slack                                    0.0023

The SRAM's clock buffer stands at its clock pin and is fed ahead of the
leaf, so the SRAM is clocked about 54 ps after its write registers. The
SRAM's view asks 50 ps of hold, and the only data delay is one inverter and
its wire. The tree gives the SRAM its late clock on purpose (specification,
section Floorplan, power grid and clock tree), so the cause is not the tree.
The repair was the cause. It repaired hold to a 10 ps margin on the global
routes, where the flow read this path at +10.0 ps, and the extracted wires
then gave +2.7 ps. The ECO stage opened a round only on a negative slack,
so nothing repaired it.

The ECO stage now opens a round below 8 ps of hold, and repairs with the
10 ps margin on the extracted parasitics. ``nunki_clv`` read +9.3 ps after
routing and needed no round. ``nunki_clv_m4`` read +7.0 ps on the same kind
of path (``macro_wdata[6][23]`` into bank 0 column 6), and the round added
hold buffers and routed them without a marker.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, worst of both modes and corners)
     - ``nunki_clv`` 1.1
     - ``nunki_clv`` now
     - ``nunki_clv_m4`` 1.1
     - ``nunki_clv_m4`` now
   * - hold at global route
     - +10.3 ps
     - +10.1 ps
     - +10.0 ps
     - +10.3 ps
   * - hold after routing
     - +8.1 ps
     - +9.3 ps
     - +2.7 ps
     - +7.0 ps
   * - hold after the ECO stage
     - no round
     - no round
     - no round
     - +14.2 ps
   * - setup after the ECO stage
     - +36.6 ps
     - +41.2 ps
     - +32.3 ps
     - +28.0 ps
   * - hold at FF, sign-off
     - +8.1 ps (run 012)
     - +9.1 ps
     - +2.3 ps (run 011)
     - +13.4 ps
   * - setup at SS, sign-off
     - +45.0 ps (run 012)
     - +55.1 ps
     - +45.2 ps (run 011)
     - +36.4 ps

The round did not change setup (+27.98 ps before and after it). The
derivative's setup fell with the new placement, from +32.3 to +28.0 ps in
the flow and from +45.2 to +36.4 ps at sign-off, on a path inside the
reciprocal (``second_error_5`` to ``final_high_6``), which neither the spares
nor the pins touch. It still meets the target with 36 ps to spare.
``nunki_clv`` gained 10.1 ps at sign-off. The clock trees changed as well:
skew went from 38.2 to 47.4 ps (``nunki_clv``) and from 48.3 to 60.0 ps
(``nunki_clv_m4``), and insertion from 321.4 to 333.0 ps and from 331.9 to
337.2 ps, all within the targets (80 and 350 ps). The latest sink at both
levels is an SRAM of bank 0, whose clock is late by design.

Sign-off figures of the recording runs::

   nunki_clv     setup +55.1 ps  hold +9.1 ps (FF)   IR 0.91% / 0.73%   63.9 mW  wire 834,674 um  80,868 placed cells
   nunki_clv_m4  setup +36.4 ps  hold +13.4 ps (FF)  IR 1.25% / 1.00%   72.8 mW  wire 900,775 um  93,363 placed cells
