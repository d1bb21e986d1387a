007: units fenced to the data flow
==================================

A picture of run 005's placement with the cells coloured by unit (``make
unit-map``) showed three departures from the plan. The assembler sat at the
west end, about 150 um from the field and block buffers that it reads and
writes. The factorization unit spread over the whole east third and the
southeast corner, with its reciprocal in the northeast corner 135 um from the
multiplier array. Each bank's registers sat 22 to 36 um into the band, pulled
toward the bank-select station, and bank 0's per-macro write registers lay
beside bank 1's, 75 um from their own macros.

Nothing in the placement stage held the units to the plan, since the placer
sees only connections, timing and density. The placement stage now fences
units to their places in the plan before global placement. A gate that synthesis named without a unit takes the unit of the
registers that it feeds. Each variant was placed and routed from the same
scan database, with the bus nets held to their layers (runs/, record 006).

.. list-table::
   :header-rows: 1

   * - Variant, fences
     - HPWL after placement
     - Routed wire
     - Setup at routing
     - Hold at routing
   * - none (run 006)
     - 566,878 um
     - 751,945 um
     - +36.2 ps
     - +8.8 ps
   * - assembler below the buffers
     - 591,337 um
     - 789,381 um
     - +31.6 ps
     - +10.0 ps
   * - the same, with the register block and crossings in the southwest corner
     - 595,722 um
     - 776,970 um
     - +21.5 ps
     - +8.2 ps
   * - assembler, and the factorization unit above the buffers with the northeast corner
     - 598,000 um
     - 831,097 um
     - +27.0 ps
     - +9.3 ps
   * - the same, with the loader at the west end and the southwest corner (chosen)
     - 606,660 um
     - 825,808 um
     - +40.2 ps
     - +7.8 ps
   * - the same, with each bank's registers in a 6 um strip along its channel mouths
     - 608,790 um
     - 959,294 um
     - +31.2 ps
     - +11.2 ps

The bank strips cost 16% more wire than the chosen variant and no slack was
gained, because each write-data bit then runs from the loader to both strips
across the band's height (loader write north-south wire 80 and 88 mm against
62 and 18 mm). The banks therefore place freely, and the specification now
says that their registers stand between the channel mouths and the
bank-select station. The chosen variant costs 10% more wire than no fences.
It gains 4 ps of setup at routing and puts each unit where the data flow
puts it.

The northwest corner (2.2 to 38.2 um by 129.7 to 171.7 um) stays free of
logic in every variant. It lies beyond bank 0's first macro, 65 um from the
link pins and 85 um from the register block, and no unit's data passes
there. It holds taps and, after routing, fill. The cells that run 005 had
spilled into the southwest corner were the loader's queue and input
registers and the control unit's monitors. The loader's fence now holds them
beside the link pins, and the southwest corner holds the register block and
the crossings as planned.

The first full build with the chosen fences missed the clock targets in the
project's clock report on the routed design (skew 105.3 ps, insertion 391.4
ps, both at the factorization unit's registers in the northeast corner). The
tree's buffers join no fence, so legalization pushed every one that stood in
a fence to its edge: one leaf buffer of the factorization unit's gated tree
sat at the fence's southwest corner and drove 44 registers over 74 x 74 um,
with a slew of 308 ps at the last one. Adding the new buffers to the fence
that they stood in did not help, since the tree builder had already
legalized them. The clock-tree stage now removes the fences before it builds
the tree, and detailed placement alone keeps the units in place from there.
The placement stage still adds its own repair buffers to the fences (863
cells).

.. list-table::
   :header-rows: 1

   * - Figure, routed design
     - Fences kept through the tree
     - Fences removed before the tree
   * - skew, project's clock report
     - 105.3 ps
     - 38.2 ps
   * - insertion delay
     - 391.4 ps
     - 321.4 ps
   * - port-register spread
     - 19.5 ps
     - 7.6 ps
   * - setup, hold (flow's timing)
     - +40.2, +7.8 ps
     - +36.6, +8.1 ps
   * - routed wire
     - 825,808 um
     - 829,560 um

The tree stage's own report, on estimated wires, reads 371.5 ps of
insertion for the same tree, 50 ps over the routed figure, so only the
routed design's report is held to the targets at sign-off. The project's
other scripts pass on this build: bus plan, utilization 51.8% at 1.594,
SLVT 3.5%, floorplan and scan settings.

Units of the chosen placement (``make unit-map`` on the placed design of
commit 82a8886; the centroid is the mean of the cell centres, and the box
holds 90% of the unit's cells, cut at equal percentiles from both ends).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid x, y (um)
     - 90% box x (um)
     - 90% box y (um)
   * - ``u_loader``
     - 2,236
     - 29.0, 58.5
     - 6.2 to 43.7
     - 47.1 to 71.4
   * - ``u_bank0``
     - 3,480
     - 137.2, 82.1
     - 31.6 to 256.2
     - 35.8 to 126.8
   * - ``u_bank1``
     - 3,469
     - 136.9, 58.6
     - 29.8 to 250.5
     - 15.5 to 116.0
   * - ``u_link_sel``
     - 2,251
     - 131.4, 93.0
     - 30.5 to 254.9
     - 52.8 to 124.1
   * - ``u_engine``
     - 22,141
     - 94.5, 87.7
     - 35.0 to 178.1
     - 54.9 to 122.2
   * - ``u_mularray``
     - 3,919
     - 144.6, 105.6
     - 129.1 to 168.6
     - 89.5 to 123.3
   * - ``u_factor`` (with ``u_recip``)
     - 17,910
     - 230.1, 126.0
     - 164.5 to 270.6
     - 100.8 to 168.3
   * - ``u_factor.u_recip``
     - 5,493
     - 254.2, 151.9
     - 218.4 to 271.1
     - 127.6 to 170.2
   * - ``u_assembler``
     - 7,430
     - 203.7, 60.2
     - 168.4 to 240.0
     - 47.4 to 73.3
   * - ``u_outstream``
     - 1,326
     - 236.9, 63.2
     - 23.1 to 272.0
     - 49.8 to 75.2
   * - ``u_regs``
     - 436
     - 22.9, 10.5
     - 18.6 to 27.7
     - 3.1 to 18.8
   * - ``u_cdc``
     - 1,277
     - 22.0, 26.8
     - 15.4 to 26.8
     - 4.2 to 44.7
   * - ``u_ctrl``
     - 2,118
     - 43.4, 43.8
     - 26.1 to 58.4
     - 17.4 to 73.8

.. list-table::
   :header-rows: 1

   * - Distance to ``u_mularray`` cells (Manhattan, um)
     - Run 005
     - Run 007
   * - ``u_factor``, centroids apart
     - 79.3
     - 105.9
   * - ``u_factor``, mean over all pairs of cells
     - 97.4
     - 109.4
   * - ``u_factor``, mean to the nearest array cell
     - 33.0
     - 33.4
   * - ``u_factor.u_recip``, mean over all pairs
     - 135.3
     - 155.8

The factorization unit now touches the array along its west end, but its
mean distance grew, because its fence reaches into the northeast corner,
where the reciprocal lands. The reciprocal is part of the pivot loop and
sits 156 um from the array on average. The loop's stations are fixed in the
RTL (14 cycles), so the distance costs only slack, and its paths met timing.
A fence that keeps the reciprocal beside the array was not tried. The output
stream's box still reaches the west end through its ``sites_done`` counter,
which sits beside the control unit.
