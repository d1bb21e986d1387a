001: trial netlist through placement
====================================

The first synthesis of the full RTL at ``NUM_MULT`` = 2, taken through the
floorplan, the power grid, the scan swap, global placement with chain
stitching and detailed placement, at SS with 5% OCV, the 33 ps setup
uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 70,115 (17,208 registers)
   * - standard-cell area after synthesis
     - 10,331 um2 (23,746 um2 with the macros)
   * - core
     - 270.7 x 169.3 um, 51.97% starting utilization, aspect 1.599
   * - utilization after placement
     - 56% (25,581 um2)
   * - threshold mix after placement
     - RVT 88.8%, LVT 8.4%, SLVT 2.8% of cells
   * - worst setup slack, core_clk
     - +23.2 ps, TNS 0
   * - scan
     - 16,796 flops in nine chains, 2,060 or 2,061 on each core chain, 314 on the fabric chain

The three worst paths are a significand add and leading-zero count in one
stage of the factor unit's adder (+23.2 ps), the assembler's multiplier
partial products (+23.4 ps) and a Newton-step product in the reciprocal
(+25.5 ps)::

   Startpoint: u_factor.u_combine.smaller_aligned_1[0]$_DFF_P_
   Endpoint: u_factor.u_combine.leading_zeros_2[3]$_DFF_P_
   ...
   2    2.12   19.31   30.19  569.65 v _103367_/Y (MAJx2_ASAP7_75t_SL)
                                 23.24   slack (MET)

The adder's carry is a ripple of majority gates, which synthesis chose
because the stage just meets. It is the first place to look if the clock
tree and routing take the margin.

Decision: ``NUM_MULT`` stays at 2. The cell count is 70,115 at the smallest
accepted value, against the specification's estimate of about 50,000, so a
larger array would move the block further from it; and at 2 the workload
measures 4,284 cycles a site, inside the limit of 5,000 (8,568 multiplier
cycles against 10,200). The count is over the estimate mainly because every
register is kept as written (17,208 of them, with scan) and the engine's
operand, product and leaf-sum registers are wider than the estimate assumed.
Not checked here: hold, the FF corner, clock tree, routing.
