002: first detailed route, north row off the tracks
===================================================

The first pass of the new clock tree and routing stages on the placed design
of run 001. Global routing converged, but detailed routing stopped at once
because the router found no access point on any signal pin of the nine north
row macros::

   [ERROR DRT-0073] No access point for u_bank0.g_macro\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x64).
   1251 pins have none (fakeram_256x64/addr_in[0] FS: 5, fakeram_256x64/addr_in[0] S: 4, ...)

Diagnosis. The SRAM pins lie on M4 at multiples of 48 nm plus 60 nm from the
macro's foot, which is on the M4 track grid (offset 12 nm, pitch 48 nm) only
when the foot itself is. The north row is mirrored about the x axis and stands
flush with the top of the core, so its pins lie 60 nm below the core's top
edge. With 627 rows the top edge was at 171.450 um, and the pins fell 18 nm
off the tracks. The south row, in R0 on the core's foot, was clean.

Fix. The floorplan stage now reads the M4 track pattern and the pin offset
from the LEF and adds rows until the mirrored pins fall on the tracks. One row
was added (628 rows, core top at 171.720 um), so the outline grows by 0.27 um
and the starting utilization moves from 51.97% to 51.80%, still within a
point of 52%. The floorplan check passes unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core height
     - 169.290 um (627 rows)
     - 169.560 um (628 rows)
   * - pins without access
     - 1,251 (all of bank 0)
     - 0
   * - detailed route
     - stopped
     - 0 violations after 6 iterations, 12 s
