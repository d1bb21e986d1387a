Nunki-CLV integration
=====================

Nunki-CLV is delivered as one hard macro, ``nunki_clv``, built on the ASAP7
kit and signed off flat. The accelerator places eight identical instances
beside its solver cores. Each builder takes gauge links from the memory
subsystem on its west edge and sends the inverses of its clover blocks to a
solver core from its east edge. Software controls it over AHB-Lite through
pins in the southwest corner, where both clocks, both resets and the scan
pins also enter. The computation and the behaviour at the ports are given in
the specification and in the interface document.

Every measured figure below comes from sign-off run 041, which gave SIGNOFF
PASS on the current layout of ``nunki_clv``, unless the text names another
run. The outline, the macros, the power grid and the supply pins are those of
release 1.0, and the signal pins are those of release 1.2. Figures that rest
on the SRAMs' typical-only timing views or on their stated power are marked as
estimates.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - outline (die)
     - 274.590 x 173.880 um, lower left corner at (0, 0)
     - specification, section RTL freeze and outline, and the DEF of sign-off
       run 041
   * - core area
     - 270.270 x 169.560 um, lower left corner at (2.160, 2.160)
     - as above
   * - SRAM macros
     - 18 ``fakeram_256x64`` in two rows along the north and south edges, 3
       ``fakeram7_128x64`` in the band between them
     - specification, section Floorplan, power grid and clock tree
   * - signal layers
     - M1 to M7, no signal net above M7
     - routing check of sign-off run 041
   * - supply layers
     - M8 and M9 mesh, supply pins on M9
     - power grid script, DEF of sign-off run 041
   * - orientation of the views
     - R0
     - DEF of sign-off run 041

The SRAM rows hold the two link banks, bank 0 along the north edge and bank 1
along the south edge. The logic in the band between them follows the data
from west to east. The loader sits at the west end beside the link pins, the
engine and its multiplier array in the middle, and the output stream at the
east edge beside the inverse pins. The field, block and output buffers, the
three 128x64 SRAMs, stand in the east part of the band, with the
factorization unit above them against the array and the assembler below
them. The factorization unit also takes the northeast corner, where its
reciprocal is placed. The southwest corner holds the clock entry, the register
block, the crossings, the reset synchronizers and the scan pins. The
northwest corner holds no unit of its own, only hold buffers, spare cells and
some cells that the placer spreads there from the band. The placement fences the loader, the
assembler, the factorization unit, and the register block with the crossings
to these places (specification, section Floorplan, power grid and clock
tree).

The block was laid out and signed off in R0, and the views describe it in
that orientation. A mirrored placement (MX, MY or R180) keeps each layer's
direction and moves the pins with their edges, so that MY, for example, puts
the link stream on the east edge and the clock corner in the southeast. A
rotation by 90 degrees would turn the M4 and M5 pins and the M9 straps across
their layers' preferred directions, and is not suited to these views. Only R0
was analysed.

Pins
----

Signal pins are 24 nm wide and 84 nm deep, with their outer side on the
outline. They are on M4 on the west and east edges and on M5 on the south
edge, so that the top reaches each pin in its layer's preferred direction.
The north edge has no pins. Every pin has a fixed place, set by
``flow/pins.tcl`` from the data flow, and the floorplan check holds the
placed pins to the tables below.

- The link stream is on the west edge, centred on the rows of the loader's
  fence at the west end of the band.
- The inverse stream is on the east edge, centred on the rows between the
  south bank's halo and the output buffer's, where the output stream is
  placed. The rows beside the output buffer are too short to hold cells.
- The test pins, the AHB port, both clocks and both resets are on the south
  edge under the register block, from 4 um east of the core's southwest
  corner. Each clock pin has 0.768 um of free edge on both sides.

Within a row of the table the ports follow one another at the row's pitch
from the first centre, in the order given, and ``bus[0:127]`` runs from bit 0
to bit 127. Centres count along the edge from the die's southwest corner,
so a row's y or x is the same at both levels where the outline does not
move it. The pitch of 0.192 um is four tracks on both M4 and M5.

.. list-table:: Pins of nunki_clv
   :header-rows: 1

   * - Edge
     - Layer
     - First centre (um)
     - Pitch (um)
     - Ports, in order from the first
   * - west
     - M4
     - y 46.620
     - 0.192
     - ``link_tdata[0:127]``, ``link_tuser``, ``link_tlast``, ``link_tvalid``, ``link_tready``
   * - east
     - M4
     - y 47.724
     - 0.192
     - ``inv_tdata[0:127]``, ``inv_tlast``, ``inv_tvalid``, ``inv_tready``
   * - south
     - M5
     - x 6.204
     - 0.192
     - ``scan_in[0:8]``, ``scan_out[0:8]``, ``test_mode``, ``scan_en``
   * - south
     - M5
     - x 10.044
     - 0.192
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_htrans[0:1]``, ``ahb_hsize[0:2]``, ``ahb_haddr[0:11]``, ``ahb_hready``, ``ahb_hwdata[0:31]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0:31]``
   * - south
     - M5
     - x 27.132
     - 0.192
     - ``fabric_rst_n``
   * - south
     - M5
     - x 27.900
     - 0.192
     - ``fabric_clk``
   * - south
     - M5
     - x 28.668
     - 0.192
     - ``core_rst_n``
   * - south
     - M5
     - x 29.436
     - 0.192
     - ``core_clk``

.. list-table:: Pins of nunki_clv_m4
   :header-rows: 1

   * - Edge
     - Layer
     - First centre (um)
     - Pitch (um)
     - Ports, in order from the first
   * - west
     - M4
     - y 46.620
     - 0.192
     - ``link_tdata[0:127]``, ``link_tuser``, ``link_tlast``, ``link_tvalid``, ``link_tready``
   * - east
     - M4
     - y 48.780
     - 0.192
     - ``inv_tdata[0:127]``, ``inv_tlast``, ``inv_tvalid``, ``inv_tready``
   * - south
     - M5
     - x 6.204
     - 0.192
     - ``scan_in[0:8]``, ``scan_out[0:8]``, ``test_mode``, ``scan_en``
   * - south
     - M5
     - x 10.044
     - 0.192
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_htrans[0:1]``, ``ahb_hsize[0:2]``, ``ahb_haddr[0:11]``, ``ahb_hready``, ``ahb_hwdata[0:31]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0:31]``
   * - south
     - M5
     - x 27.132
     - 0.192
     - ``fabric_rst_n``
   * - south
     - M5
     - x 27.900
     - 0.192
     - ``fabric_clk``
   * - south
     - M5
     - x 28.668
     - 0.192
     - ``core_rst_n``
   * - south
     - M5
     - x 29.436
     - 0.192
     - ``core_clk``

The west and south rows are at the same places at both levels, because the
banks and the southwest corner do not move with the outline. The east row
follows the output buffer, whose place scales with the core's width.

The supply pins are listed under Supplies. ``ahb_htrans[0]`` is still
connected at the top, although the block treats SEQ and NONSEQ alike.

Port budgets
------------

The block was closed to the input and output delays below. Those of the
streams and AHB-Lite are the specification's boundary budgets, and the
others are 30% of the period of the port's clock. Each delay counts from the
edge of the port's clock as it arrives at the block's registers, taken at the
register nearest the mean arrival (section Clocks gives that mean per
corner). For the top this means:

- An input delay is the time that the top may spend outside the block. Data
  must be stable at the pin no later than the input delay after the clock
  edge at the block's mean register arrival, and must not change before that
  edge (minimum 0).
- An output delay is the time that the top needs outside the block. The data
  is stable at the pin by the period less the output delay after that edge,
  and the top captures it within the output delay, its own setup time and
  clock skew included. The block's outputs are checked only not to change
  before the edge (minimum 0), and the top's capturing path must meet hold
  with data that changes at it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - link stream
     - ``link_tdata``, ``link_tvalid``, ``link_tlast``, ``link_tuser`` in,
       ``link_tready`` out
     - ``core_clk``
     - 610, 0
     - 610, 0
   * - inverse stream
     - ``inv_tready`` in, ``inv_tdata``, ``inv_tvalid``, ``inv_tlast`` out
     - ``core_clk``
     - 445, 0
     - 445, 0
   * - AHB-Lite
     - ``ahb_*``
     - ``fabric_clk``
     - 1,000, 0
     - 1,000, 0
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 333.3, 0
     - 333.3, 0
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``fabric_clk``
     - 666.6, 0
     - 666.6, 0
   * - test controls
     - ``test_mode``, ``scan_en``
     - ``core_clk``
     - 333.3, 0 (held at 0 by case analysis)
     -
   * - core reset
     - ``core_rst_n``
     - ``core_clk``
     - 333.3, 0, and at most 1,111 from the pin with no hold check
     -
   * - fabric reset
     - ``fabric_rst_n``
     - ``fabric_clk``
     - 666.6, 0, and at most 2,222 from the pin with no hold check
     -

These are the functional mode's budgets, with periods of 1,111 ps and
2,222 ps. In the shift mode both clocks run at 10 ns, and each port has a
maximum of 3,000 ps and a minimum of 0 against its clock, the resets
included.

Each input is driven by ``BUFx4_ASAP7_75t_R`` in the constraints and each
output carries 5 fF. The top drives each input at least as strongly and loads
each output no more, or times the ports again with the top's driver and load. A
long top-level wire therefore starts or ends at a buffer or register beside
the pin.

Timing closed with the margins below in sign-off run 041, with 5% OCV and
the clocks' uncertainties.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Mode and corner
     - Path
   * - setup, all paths
     - +46.6 ps
     - func, SS
     - inside the block (in the factorization unit's reciprocal)
   * - hold, all paths
     - +7.1 ps
     - func and shift, FF
     - the bank-select station into an address register of bank 0, at its
       scan input
   * - output setup
     - +237.0 ps
     - func, SS
     - register to ``link_tready``
   * - output hold
     - +52.5 ps
     - func and shift, FF
     - register to ``inv_tdata[22]``

Supplies
--------

The block has one supply, VDD, and one ground, VSS. Its supply pins are the
straps of its top layer, M9, which run north-south across the whole core.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Straps
     - Width
     - Pitch
     - Strap centres (x)
     - Extent (y)
   * - VDD
     - M9
     - 13
     - 1.6 um
     - 21.6 um
     - 7.360 to 266.560 um
     - 2.151 to 171.729 um
   * - VSS
     - M9
     - 13
     - 1.6 um
     - 21.6 um
     - 4.160 to 263.360 um
     - 2.151 to 171.729 um

The geometry is that of the DEF of sign-off run 041, unchanged since release
1.0. Each VSS strap lies
west of a VDD strap, with a gap of one strap width between them. Below the
M9 straps the block's grid has an M8 mesh of the same width and pitch, M7,
M6 and M5 straps at 21.6 um, 10.8 um and 5.4 um, M5 straps at 2.16 um over
the SRAMs' M4 supply pins, and M1 and M2 rails (specification, section
Floorplan, power grid and clock tree).

The top's grid must reach every strap of both rails. Because the block's IR
drop was computed with each strap held at the ideal supply along its whole
length, a strap that the top feeds only at its ends adds the drop along it to
the top's share. A horizontal grid on the Pad layer, with V9 vias at each
crossing of a strap of its rail, is one way to feed them.

Because drops at the two levels add, the specification's limit of 2% per rail
is shared between the block and the top. The block's share and its power are
given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Conditions and source
   * - static IR drop, VDD
     - 0.91% (6.35 mV), worst at the output buffer's SRAM at (253.763,
       86.976) um, leaving 1.09% to the top
     - estimate, sign-off run 041, ideal supply at the 13 VDD straps
   * - static IR drop, VSS
     - 0.76% (5.32 mV), worst at a clock buffer at (182.898, 83.160) um,
       leaving 1.24% to the top
     - estimate, sign-off run 041, ideal supply at the 13 VSS straps
   * - power, total
     - 63.8 mW
     - estimate, sign-off run 041, bench workload in the functional mode at
       TT, activity from a simulation without cell delays
   * - power, SRAMs
     - 44.9 mW
     - stated power of 2.0 mW per active 256x64 macro and 1.2 mW per 128x64
       macro, plus the power in their Liberty views
   * - power, sequential cells
     - 10.5 mW
     - as the total
   * - power, clock tree
     - 4.5 mW
     - as the total
   * - power, combinational logic
     - 4.0 mW
     - as the total

Clocks
------

``core_clk`` enters at its pin at the east end of the south-edge pins (x 29.436 um),
where the accelerator's clock spine ends. The tree starts at a
``BUFx24_ASAP7_75t_L`` root and carries the clock on LVT buffers along a trunk
toward the band between the SRAM rows. Each unit has a clock gate
(``ICGx4_ASAP7_75t_L``), placed at the centre of the registers that it clocks,
with a gated branch behind it. Each SRAM clock pin has a dedicated buffer on
the register tree and is clocked as deep as the registers. In
``nunki_clv_m4`` and the grade that buffer hangs ahead of the register leaf
nearest to the SRAM, on a feed whose driver is at least ``BUFx16f``. The clock routes on
M4 to M7. ``fabric_clk`` enters at a pin in the same corner and has a small
tree there for the register block and the fabric half of the crossings.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean arrival at the registers (reference of the budgets)
     - 302.3 ps
     - 231.1 ps
     - 191.7 ps
   * - ``core_clk``, port registers, furthest from the mean
     - 13.2 ps
     - 11.9 ps
     - 13.4 ps
   * - ``fabric_clk``, mean arrival at the registers
     - 80.1 ps
     - 59.4 ps
     - 48.4 ps
   * - ``fabric_clk``, port registers, furthest from the mean
     - 1.0 ps
     - 1.1 ps
     - 1.2 ps
   * - both clocks, worst slew at a clock pin
     -
     - 33.2 ps
     -

These figures are those of sign-off run 041 in the functional mode, from its
clock check, with the SRAMs aside. The earliest and latest register and the
skew over the registers at each corner, which the notes of release 1.0 gave,
are not extracted from this run. The sign-off's own skew figure at SS is
38.1 ps over the registers.

The project's clock report reads the same routed design at SS with the
extracted parasitics of every clock net. It also includes the SRAM clock pins,
takes each sink's arrival as the mean of its early and late arrival, and holds
the tree to the limits below. Its mean register arrival lies 3.8 ps below the
sign-off's. The sign-off's figures above are the ones to balance against.

.. list-table::
   :header-rows: 1

   * - Figure, ``core_clk`` at SS
     - Clock report, run 041's build
     - Limit
   * - skew over all sinks with the SRAMs
     - 45.4 ps
     - 80 ps, the specification's
   * - insertion delay from the corner pin
     - 332.1 ps
     - 350 ps, the specification's
   * - port registers from the mean
     - 10.4 ps
     - 30 ps, the project's (the sign-off allows 5% of the period)
   * - SRAM clock pins, earliest and latest
     - 294.9, 332.1 ps
     -
   * - mean arrival at the registers
     - 298.5 ps
     -

The spine treats the ``core_clk`` pin as a sink whose latency is the block's
mean register arrival at each corner, and balances it against the registers
at the other end of each stream, in the memory subsystem and in the solver
core. The balance must hold at SS and at FF, since the block's latency
shrinks from the slow to the fast corner. Any skew that remains comes out of
the top's share of the budget at SS, and at FF a late clock at the top's
capturing register must be covered by delay on the top's wire. No path
runs from one builder to another, and the eight builders are balanced only
through the blocks that they face. ``fabric_clk`` is balanced in the same way
against the AHB interconnect.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time. Each passes a two-stage synchronizer on its domain's ungated clock, and
the assertion is synchronized as well as the release, so the ports change
only at clock edges and a reset acts only while its clock runs. Because
each domain's synchronized reset also crosses into the other domain to clear
the handshake flops there, both clocks must run while either reset is low.

On the core side the ports close first. At the first ``core_clk`` edge after
the synchronized reset rises, ``link_tready`` and ``inv_tvalid`` fall, and
the core logic is reset one edge later, so no beat that a neighbour saw
accepted is lost. At release the order is reversed, and the logic leaves
reset one edge before the ports may open. The specification gives the
sequence in full (section Clocks, resets and crossings).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length at the pin
     - Alone, at the ports
     - After release
   * - ``core_rst_n``
     - at least 18 ``core_clk`` cycles and 9 ``fabric_clk`` cycles, 20 ns at the rated clocks
     - ``link_tready`` and ``inv_tvalid`` fall. The inverse stream stops at a
       beat boundary as the sink sees it, and an offered beat is withdrawn.
       The running job is abandoned. STATUS shows the core in reset, and a
       write of START gets the ERROR response. Other AHB transfers are
       answered as usual, and the fabric registers keep their values.
     - START gets the ERROR response until the first status copy has crossed.
       Software then starts a new job, and the memory subsystem restarts from
       site 0 with ``link_tuser``, offering its beat 0 from the fifth
       ``core_clk`` edge after the rise. The beat offered across the reset is
       discarded.
   * - ``fabric_rst_n``
     - at least 18 ``core_clk`` cycles and 9 ``fabric_clk`` cycles, 20 ns at the rated clocks
     - All AHB transfers get the two-cycle ERROR response until the fabric
       logic has left reset, and the registers return to their reset values.
       Both streams continue, and a running job finishes normally on the
       core's copy of its configuration.
     - A transfer sampled at the seventh ``fabric_clk`` edge after the rise is
       the first to get OKAY (one edge later if the synchronizer's first
       stage resolves late). START gets the ERROR response until the first
       status copy has crossed.

The minimum length covers both synchronizer stages of both domains, the
port-closing edge and the reset of the crossings' other half. At power-up
both resets are held low for at least that length with both clocks running.
In ``test_mode`` the reset synchronizers are bypassed, and the tester drives
the reset pins as inputs timed on their clocks.

Scan and test
-------------

Full scan uses SDFH flops in nine chains, eight on ``core_clk`` and one on
``fabric_clk``, none crossing clocks. The chains were stitched by location
after global placement. The flops of each clock are cut into strips of equal
count from west to east, and each chain runs north through the west half of
its strip and back south through the east half. The reset synchronizers and
the first stage of every synchronizer are kept off the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6
     - ``scan_in[n]``, ``scan_out[n]``
     - ``core_clk``
     - 2,060 each
     - same polarity
   * - 1, 3, 5, 7
     - ``scan_in[n]``, ``scan_out[n]``
     - ``core_clk``
     - 2,061 each
     - inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``fabric_clk``
     - 314
     - same polarity
   * - off the chains
     -
     -
     - 11 synchronizer flops, and the 88 spare flops
     -

The DEF of sign-off run 041 has no scan-chain section. The lengths are those
that the placement step counted as it stitched the chains, and the number kept
off the chains is from the scan step, both in the build that run 041 signed
off. The polarities were traced in that build's final netlist by the scan
bench's chain tracer, which found the lengths above, and the scan bench
shifted 128 bits through all nine chains at once on the same netlist, each
coming out intact. In ``nunki_clv_m4`` the eight core chains hold 2,233 or
2,234 flops and chain 8 holds 314, as the placement step of run 042's build
counted them. The chain tracer on its final netlist finds chains 0 and 4
inverted and the others of the same polarity, and the shift passes there
too. ``make signoff``
traces and shifts the chains in the final netlist of every level, and CI does
the same in the placed netlist of the base levels.

In the shift mode ``test_mode`` is 1, ``scan_en`` switches and both clocks run
at 10 ns (100 MHz). ``scan_en`` is the scan enable of the flops and also the
test enable of the clock gates, which keeps all gated branches running while
it is high. Capture is timed at the same 10 ns with ``scan_en`` free. Capture
at 900 MHz is not a signed-off mode. In functional operation the top holds
``test_mode`` and ``scan_en`` at 0.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, 44 groups of 16 cells
in ``nunki_clv`` and 48 in ``nunki_clv_m4`` on a regular grid, so that every
logic cell has a group within 25 um (specification, section Spare cells).
Each group has two inverters, two buffers, two NAND2, two NOR2, an AOI22,
an OAI22, an XOR2, an AO22, two scan flops and two tie-low cells. Their
inputs are tied low and their outputs are open, so they add leakage and no
function, and the equivalence checks and the views treat them as unused
cells. The spare flops are on the ``core_clk`` tree, or on the
``fabric_clk`` tree in the southwest corner, and on no scan chain. An ECO
inside the block that uses them moves no pin and no blockage of the LEF
abstract, though its timing views are written again.

Streams and bus plan
--------------------

The memory subsystem keeps the link stream contract of the interface document
(section Link stream) and the data order of the specification (section Link
stream). In short:

- A beat is transferred at a rising edge of ``core_clk`` where
  ``link_tvalid`` and ``link_tready`` are both high. The block drives
  ``link_tready`` from a register and holds it low while no job runs, while
  the core is in reset, for the first edges after reset, and after the job's
  last site has been loaded.
- Sites come in lexicographic order with x fastest, each as 252 beats that
  carry the 56 links of its neighbourhood in the specification's order.
- ``link_tuser`` is set on beat 0 of site 0 of a job and on no other beat.
  ``link_tlast`` is set on beat 251 of every site and nowhere else.
- After a start the loader accepts and discards beats until one with
  ``link_tuser`` set, which becomes beat 0 of site 0. Stale beats left in the
  path from an earlier job are therefore flushed, not taken as data.
- A ``link_tlast`` out of place, or ``link_tuser`` on a later beat, sets
  ERROR.FRAME. The beat is still stored by its count, so the job ends on time
  with wrong values for that site.
- After a core reset the loader has lost the job. Software starts a new job,
  and the memory subsystem restarts from site 0 with ``link_tuser``. The beat
  that the link path still offers when the reset ends, held there under
  AXI4-Stream's rules, is discarded by the next job's search whatever its
  ``link_tuser``. The new job's beat 0 may be offered from the fifth
  ``core_clk`` rising edge after ``core_rst_n`` rises (interface, section Link
  stream). The abandoned job's beat 0 must not follow the held beat, so a
  source drops it if it has not offered it yet, and the top adds no register
  slice on the link path, since the block can discard only the one beat that
  the path offers when the reset ends.

The solver core takes the inverse stream as an AXI4-Stream sink.
``inv_tvalid`` and ``inv_tdata`` stay stable while ``inv_tready`` is low. Each
site gives 21 beats with ``inv_tlast`` on the last. Because a core reset can
drop ``inv_tvalid`` in the middle of a site, the solver core discards a
partial site after a builder's core reset.

Two rows of the specification's bus plan (section Bus plan) reach the outline,
the link input (131 bits) at the west pins and the inverse output (130 bits)
at the east pins. Each passes one station inside the block, the loader's input
register and the output stream's output register. Both streams are therefore
registered at the block's side. The other buses of that table stay inside. A
register slice that the top adds on the inverse stream costs latency only,
because a site takes far more cycles than it has beats on the inverse stream
(specification, section Sizes and margins). Such a slice keeps the
AXI4-Stream handshake and carries ``inv_tlast`` with the data.

Inside the block every bus of that table runs east-west on M4 and M6 and
north-south on M3 and M5. M1 and M2 carry only the pin access. M7 is left to
the clock trunk, the M7 straps and the logic's own long nets, and carries no
bus. The router holds the bus nets to M2 to M6. On the layout of sign-off run
041 the bus-plan script found each bus with all of its wire above M2 on the
planned layers in both directions, and with the stations that the table
gives. At the outline both stream buses end at M4 pins, so the top continues
them east-west in the same layer.

Hand-off views
--------------

``make views`` writes the views for the top level into ``build/views``. It
reads the signed-off database with the final DEF, netlist and GDS, and reruns
no stage of the flow.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``nunki_clv.gds``
     - the file that sign-off read, fill included, with the kit's cell layouts
       merged. The SRAMs remain empty cells with their pins, because the kit
       has no layout of them.
   * - abstract
     - ``nunki_clv.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, and the
       blockages given below
   * - timing models
     - ``nunki_clv_SS.lib`` (setup), ``nunki_clv_FF.lib`` (hold)
     - the ports in the functional mode, each model labelled with the
       conditions of its corner's cell libraries
   * - netlists
     - ``nunki_clv.v``, ``nunki_clv_pwr.v``
     - the routed netlist as signed off, and a copy with the supply
       connections for LVS at the top, both with the fill and tap cells
   * - parasitics
     - ``nunki_clv_SS.spef``, ``nunki_clv_TT.spef``, ``nunki_clv_FF.spef``
     - the flow's own extraction of the routed block, written once for each
       corner, because the kit has one set of extraction rules
   * - constraints
     - ``nunki_clv_MODE_CORNER.sdc`` for the modes ``func`` and ``shift`` and
       the corners SS, TT and FF
     - one file for each mode at each corner with the clocks, case analysis,
       exceptions and port budgets above. It sources no other file, and
       serves its own corner only.

The block's constraints count each port budget from the clock arrival at the
register nearest the mean arrival, which the timer picks at each corner. A
single number cannot stand for that arrival, because the mean falls by about
110 ps from SS to FF (section Clocks). Each written SDC therefore names one
register clock pin for each clock in ``-reference_pin``, the pin nearest the
mean at its own corner. It is written with that corner alone and on the
parasitics that sign-off extracted there, so that it picks the register that
sign-off picked. An earlier writer took one pin for all three corners on the
flow's own extraction, and read the derivative's hold at TT 2.0 ps off the
report. The header of the file names the pin and gives its early and late
arrival and the mean at that corner. The timing model of a corner is written
from that corner's functional file.
``set_driving_cell`` names no library, so that it binds at every corner. The
exceptions are those of the block's constraints, where comments give their
reasons.

The timing models count an input's driving cell into their arcs, so they are
written from the functional constraints without ``set_driving_cell``, and the
top adds its own drivers. Their delay arcs, through the clock tree and from
the clock to the outputs, hold none of the block's derates, while their setup
and hold arcs do. The top therefore times the block under the same 5%
derates as its own cells.

The abstract tells the top what it may route over the block:

- M1 to M7 carry the block's cells, signals and its M5 to M7 straps. They are
  blocked over the whole block, so no wire of the top crosses it on them.
- M8 carries the block's own power mesh, whose straps are not pins. It is
  blocked over the whole block too, and the top's M8 stops at the block's
  edge.
- M9 carries the supply pins, the straps listed under Supplies. The top joins
  them with its own VDD and VSS straps laid on them from beyond the edge, or
  with V9 vias from the layer above. M9 between the pins is blocked.
- Above M9 the block has nothing.

``make views-check`` reads each view back and fails on a difference, and
``make test-views-check`` runs each check once on a faulty input, on which it
must fail.

.. list-table::
   :header-rows: 1

   * - View
     - Read back as
     - Compared with
   * - abstract
     - the LEF read into a database that holds only the technology
     - the final DEF, for the outline, every pin's layer, direction and
       shapes, the supplies on M9 alone, M1 to M8 blocked over the whole block
       and M9 blocked between the pins
   * - netlists
     - an equivalence check register by register, with the SRAMs compared at
       their pins, and a comparison instance by instance and pin by pin
     - the signed-off netlist, and in the copy with supplies every instance
       on VDD and VSS
   * - constraints
     - each mode at each corner in OpenSTA, on the written netlist with the
       sign-off's parasitics and with the written ones
     - the worst slacks of the sign-off report, to within 2 ps on the
       sign-off's parasitics. The slacks on the written parasitics are shown
       and not judged.
   * - timing models
     - a wrapper with the model as its only cell, placed by the abstract, at
       SS and FF
     - the routed netlist with the written parasitics, timed by the layout
       tool that wrote the model, at nine ports of the streams and AHB-Lite,
       within 2 ps either way. OpenSTA's timing of the flat block is shown
       beside it.
   * - parasitics
     - only through the two timing checks above
     -
   * - GDS
     - not read back, since it is a byte copy of the file that sign-off read
     -

The read-back has not been run on the layouts of sign-off runs 041 and 042.
On the views of release 1.2 it passed at both levels, as it did on those of
sign-off run 008, where the constraints gave the report's worst slacks to
within 1.0 ps in both modes at every corner, the models agreed with the
layout tool's timing of the block to within 1.1 ps at both corners, and both
netlists were proved equal to the signed-off one.
OpenSTA times the flat block up to 12 ps more optimistically than the model
at the setup of ``inv_tready`` and 5.9 ps at ``link_tvalid``, the two tools'
delay calculation on those paths, so a top that times the block in OpenSTA
gives up that much margin there and hides no violation (runs/, the read-back
of the hand-off views).

The derivative nunki_clv_m4
---------------------------

``nunki_clv_m4`` is the speed grade with four multipliers. It is built from
the same RTL with ``NUM_MULT`` = 4, has the same ports, the same module name,
the same port budgets, supplies and scan chains, and its own outline, layout
and views (``make views-m4``, under build/nunki_clv_m4/views). A chip uses
one grade for all eight builders. Everything said above holds for it, except
the figures below, which come from its sign-off run 042.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv``
     - ``nunki_clv_m4``
   * - cycles a site (bench workload)
     - 4,284
     - 2,457
   * - sites a second at 900 MHz
     - 210,000
     - 366,000
   * - die
     - 274.590 x 173.880 um
     - 281.124 x 178.200 um
   * - core, lower left corner at (2.160, 2.160)
     - 270.270 x 169.560 um
     - 276.804 x 173.880 um
   * - link stream pins, west edge
     - y 46.620 to 71.772 um
     - y 46.620 to 71.772 um
   * - inverse stream pins, east edge
     - y 47.724 to 72.684 um
     - y 48.780 to 73.740 um
   * - south-edge pins (scan, test, AHB, resets, clocks)
     - x 6.204 to 29.436 um
     - x 6.204 to 29.436 um
   * - spare cells
     - 44 groups, 704 cells
     - 48 groups, 768 cells
   * - M9 supply straps, 13 of each rail
     - x 4.160 to 266.560 um, y 2.151 to 171.729 um
     - x 4.160 to 266.560 um, y 2.151 to 176.049 um
   * - setup, worst (func, SS)
     - +46.6 ps
     - +31.3 ps, in the reciprocal
   * - hold, worst (FF)
     - +7.1 ps
     - +7.1 ps, from ``scan_in[1]`` into a write register of bank 1 at its
       scan input
   * - output setup, output hold
     - +237.0 ps, +52.5 ps
     - +209.5 ps, +51.1 ps
   * - mean clock arrival at the registers, SS, TT, FF
     - see Clocks
     - 313.9, 239.3, 197.6 ps
   * - clock report: skew, insertion, port registers
     - 45.4, 332.1, 10.4 ps
     - 45.6, 342.6, 14.8 ps
   * - static IR drop, VDD and VSS
     - 0.91%, 0.76% (estimates)
     - 1.25%, 1.00% (estimates), leaving 0.75% and 1.00% to the top
   * - power on the workload, TT
     - 63.8 mW (estimate)
     - 72.2 mW (estimate)

Both levels have their pins in the same order and, on the west and south
edges, at the same places. The east row moves with the output buffer by
1.056 um. Release 1.1 placed the derivative's link data pins at the north end
of the band; the top must take the positions of release 1.2 from its tables
or its LEF.

The metal-only change nunki_clv_m4_eco
--------------------------------------

``nunki_clv_m4_eco`` is ``nunki_clv_m4`` of sign-off run 042 with ERROR.FRAME
made write-1-to-clear (interface, section FRAME at level
nunki_clv_m4_eco), and sign-off run 043 gave SIGNOFF PASS on it. Its views
are built with ``make views-eco`` under build/nunki_clv_m4_eco/views. A top
that holds the derivative of run 042 takes the change as new masks for the
layers below alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Against ``nunki_clv_m4`` of sign-off run 042
   * - masks that change
     - M1 to M5 and the vias V1 to V4; the cells, their places, the fill and
       every shape from V5 up are unchanged ([frozen] of sign-off run 043)
   * - LEF abstract
     - the same file, which the views check compares byte for byte (not run
       on the layouts of runs 042 and 043)
   * - ports, pins, timing budgets, supplies, scan chains
     - unchanged
   * - netlist
     - 8 spare cells of group ``spare_r0c0`` connected, 17 nets changed, two
       pins of one read-multiplexer cell moved
   * - behaviour
     - ERROR bit 0 is cleared by a write of 1 or an accepted start and set
       once for each job that saw a framing error; a fabric reset clears it
       and the first status copy after the reset sets it again

The spares used, from the ECO's list:

.. list-table::
   :header-rows: 1

   * - Instance
     - Function
   * - ``spare_r0c0_nand2x1_0``
     - qualified frame bit, inverted
   * - ``spare_r0c0_invx2_0``
     - qualified frame bit
   * - ``spare_r0c0_sdfhx1_0``
     - qualified frame bit one cycle late
   * - ``spare_r0c0_ao22x1_0``
     - clear: ERROR write strobe with write data bit 0, or accepted start
   * - ``spare_r0c0_nor2x1_0``
     - flag held
   * - ``spare_r0c0_aoi22x1_0``
     - next flag, inverted
   * - ``spare_r0c0_nor2x1_1``
     - next flag, low in the fabric reset
   * - ``spare_r0c0_sdfhx1_1``
     - the FRAME flag

The group keeps 8 unused cells (an inverter, both buffers, a NAND, the OAI,
the XOR and both tie cells), and every other group is untouched.

The 1.0 GHz speed grade nunki_clv_m4_1ghz
-----------------------------------------

``nunki_clv_m4_1ghz`` is a drop-in replacement for ``nunki_clv_m4`` in the
same slot, for solver cores at 1.0 GHz. It has the derivative's function
with ERROR.FRAME write-1-to-clear, as at ``nunki_clv_m4_eco``, so software
sees the same registers on both parts of the derivative: a write of 1 to
ERROR bit 0 clears FRAME on the ECO part and on the grade alike. It is
laid out anew from its own synthesis, so its netlist, masks and timing
views are its own. Its views are built with ``make views-1ghz`` under
build/nunki_clv_m4_1ghz/views. Sign-off run 044 gave SIGNOFF PASS on it at
1.000 ns, and the figures below come from that run and its build.

.. list-table::
   :header-rows: 1

   * - Item
     - Against ``nunki_clv_m4``
   * - outline, pins, supply pins, M8 and M9 mesh
     - the same: its LEF equals the derivative's line for line, pins in any
       order (``make check-dropin-1ghz``)
   * - ``core_clk``
     - 1.000 ns at SS, with 33 ps setup and 8 ps hold uncertainty;
       ``fabric_clk`` stays 2.222 ns, asynchronous; both 10 ns in ``shift``
   * - link stream inputs and ``link_tready``
     - 610 ps outside the block, measured from the mean clock arrival at the
       block's registers, which leaves 357 ps inside after uncertainty
   * - inverse stream outputs and ``inv_tready``
     - 445 ps outside, which leaves 522 ps inside
   * - AHB-Lite
     - 1,000 ps outside on ``fabric_clk``, as before
   * - scan ports on the core clock, ``test_mode``, ``scan_en``,
       ``core_rst_n``
     - 300 ps (30% of the core period)
   * - ``fabric_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - 666.6 ps on ``fabric_clk``, as before
   * - cycles a site, latencies, scan chains
     - the derivative's: 2,457 cycles a site (2.46 us at 1.000 ns), link read
       4 cycles, pivot loop 14 cycles, nine chains
   * - thresholds
     - 5.5% LVT and 1.1% SLVT of the cells, against 9.2% and 3.8% at the
       derivative of run 042 (16.1% and 3.4% in release 1.4)
   * - hold at the pins
     - the block keeps hold margin inside for a top that meets the budgets:
       its SRAM inputs and input ports were repaired to 20 and 10 ps in the
       layout flow (runs/, record 034)

The neighbours meet the budgets above at 1.0 GHz: the memory subsystem's
link stream arrives within 610 ps of the block's clock, the solver core
takes the inverse stream within 445 ps, and the clock spine delivers
``core_clk`` at the southwest corner with the uncertainty above.

Left to the top level
---------------------

The top places and connects the eight builders and provides the following:

- Keep-out and routing. The top places nothing inside the outline on M1 to
  M8, and on M9 only its own supply straps on the block's pins, as described
  under Hand-off views. Top-level signals therefore route around the block.
  The channels beside the west, east and south edges carry the pin buses in
  M4 and M5.
- Supplies. A grid that reaches each M9 strap of both rails and keeps its
  drop within what the block left of the 2% per rail.
- Clocks. The spine to each builder's ``core_clk`` pin and a
  ``fabric_clk`` connection, balanced as described under Clocks.
- Streams. One link stream from the memory subsystem and one inverse stream
  to a solver core for each builder, within the budgets, with register slices
  on the inverse stream alone where the distance requires them.
- Registers. An AHB-Lite slave select for each builder from the top's
  address decoder. Each builder decodes its 12-bit byte address itself.
- Resets. Each builder's ``core_rst_n`` and ``fabric_rst_n``, held for the
  minimum length with both clocks running.
- Test. ``test_mode`` and ``scan_en``, and the nine chains of each builder,
  joined or compressed as the top's test plan decides.
- Final layout. Layouts for the SRAMs, or the same black-box treatment of
  them in the top's GDS merge, DRC and LVS.

Not checked at the block level
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - What sign-off run 041 did
     - Left to the top
   * - flat timing at the top
     - timed the block alone against the budgets above
     - timing of each builder in context, flat or with the Liberty model
   * - IR drop with the top's bumps
     - static analysis with an ideal supply at the block's M9 straps
     - the drop from the bumps to the straps, within the top's share
   * - paths through the SRAMs
     - timed on typical-only views, with a 10% derate on the SRAMs instead of
       5%, and these paths are estimates
     - the same, unless the SRAMs get views per corner
   * - power and IR drop
     - rest on the SRAMs' stated power and an activity without cell delays,
       which leaves out glitch power, and are estimates
     - power of the workload that the accelerator runs
   * - DRC
     - the deck ran on 101 of the die's 504 windows, drawn by the command's
       default seed since the run named none. The 68,136 markers in 14 rules
       that stock blocks also break were not judged, and the SRAMs were taken
       as their LEF pins.
     - DRC of the whole die, the SRAMs included
   * - LVS
     - the kit has no LVS deck, so the GDS's metal and vias were traced to the
       cells' pins and no device was extracted
     - LVS of the top with the power-pin netlist
   * - antennas
     - not checked, since the kit has no antenna rules
     -
   * - parasitic corners
     - one set of RC rules served the slow and the fast corner
     -
   * - equivalence with the RTL
     - 447 of the 52,160 compare points rest on 64 random runs of 20,000
       cycles with no difference, and were not proved
     -
   * - scan paths
     - equivalence was compared with ``scan_en`` at 0 and without
       ``scan_out``. The chains rest on the scan shift simulation of the
       final netlist, which ``make signoff`` runs beside the sign-off.
     - test of the chains through the top's test access
   * - clock-domain crossings
     - checked by structure with ``scan_en`` and ``scan_in`` at 0, so paths
       along the chains were not searched. The reset pins in the shift mode,
       where ``test_mode`` bypasses their synchronizers, and the static test
       inputs are listed with a reason and were not verified. Gray coding,
       pulse widths and the stability of the data rest on the testbench. Each
       input is taken as synchronous to the clock that the constraints time
       it against.
     - each input driven from the domain of the clock that times it (the
       resets may be asynchronous outside the shift mode)
   * - hand-off views
     - not part of the sign-off, and not run on the layout of run 041. The
       read-back of release 1.2's views passed (section Hand-off views). It
       covers no TT and no shift-mode model, neither the reset nor the scan
       ports of the models, and not their minimum period and pulse width
       checks.
     - pin access and the supply connection to the M9 pins, which no top has
       yet tried
   * - orientation
     - R0 only
     - checks of any mirrored placement
