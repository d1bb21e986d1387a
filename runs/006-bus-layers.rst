006: bus nets held to their planned layers
==========================================

The bus plan's table was rewritten by direction (every bus east-west on M4
and M6, north-south on M3 and M5) with a track budget, and the bus-plan
script now counts each wire segment in its own direction and counts the
stations from the netlist. Run 005's layout fails the new table::

   FAIL multiplier operands: 78.0% of the north-south wire on the plan's layers ['M3', 'M5'], under 80%
   FAIL configuration snapshot: 78.1% of the north-south wire on the plan's layers ['M3', 'M5'], under 80%
   FAIL loader write, bank 0: 61.1% of the north-south wire on the plan's layers ['M3', 'M5'], under 80%
   FAIL link read, bank 1: 77.3% of the north-south wire on the plan's layers ['M3', 'M5'], under 80%

The router put the rest on M7, which was free to every net. The routing
stage now gives the 17,594 bus nets of the clock-tree database the range M2
to M6 before global routing. The clock-tree database of run 005 was routed
again with only that change.

.. list-table::
   :header-rows: 1

   * - Bus, north-south wire on M3 and M5
     - Run 005
     - Run 006
   * - link input
     - 94.7%
     - 100%
   * - inverse output
     - 99.8%
     - 100%
   * - multiplier operands
     - 78.0%
     - 100%
   * - configuration snapshot
     - 78.1%
     - 100%
   * - status snapshot
     - 100%
     - 100%
   * - loader write, bank 0
     - 61.1%
     - 100%
   * - link read, bank 0
     - 82.2%
     - 100%
   * - loader write, bank 1
     - 87.6%
     - 100%
   * - link read, bank 1
     - 77.3%
     - 100%

East-west wire was on M4 and M6 for every bus in both runs. Stations counted
from the netlist match the table in both (1, 1, 0, 0, 0, 1, 2, 1, 2 in the
order above).

.. list-table::
   :header-rows: 1

   * - Figure, routing stage
     - Run 005
     - Run 006
   * - setup slack, worst of both modes at SS
     - +36.6 ps
     - +36.2 ps
   * - hold slack
     - +8.9 ps
     - +8.8 ps
   * - routed wire
     - 749,908 um
     - 751,945 um
   * - router markers
     - 0
     - 0

Holding the buses cost nothing measurable, so the plan keeps M7 off them.
The run went no further than routing, because the placement changed next
(runs/, record 007). The script's test on a plan with three stations and M3
alone on the link read fails as it must.
