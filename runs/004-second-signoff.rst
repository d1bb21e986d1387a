004: second sign-off, IR drop beside a macro
============================================

The layout after the fixes of run 003 (both modes in every repair, a clock
buffer for each SRAM, LVT ICGx4 gates at the middle of their registers),
signed off with ``make signoff`` in 43 minutes. Slack, clocks and electrical
passed, and the verdict was SIGNOFF FAIL on the static drop alone::

   FAIL  ir           1 of 2 items passed, 1754 s
           fail drop/VDD: 2.074 % (at most 2), 14.5 mV at clkbuf_0__018144_ (183.006, 78.03)

Diagnosis. The drop map of ``ir/VDD.voltage.csv`` is flat at 5 to 7 mV
across the band, with one spike in a single row: along the row at
y = 78.03 um the drop climbs from 6.3 mV at x = 176 um to 14.5 mV at 184 um,
where the row ends at the field buffer macro's keep-out. The cell at that end
is the BUFx24 at the root of the multiplier array's gated clock tree, which
the tree builder put beside its clock gate. With M5 straps every 10.8 um, the
strap that would have stood over the row's last 8 um falls on the macro, so
the buffer draws its current along 8 um of M1 and M2 rail.

Fix. The core's M5 straps were halved in pitch to 5.4 um, so every row end
beside a macro lies within about 5 um of a strap. Routing stayed clean (0
violations), with the global route's overflow against the adjusted capacity
at 82 tracks (none against the real capacity). ``signoff run --only
power,ir`` on the new layout gave 0.92% on VDD and 0.73% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - After the fix
   * - drop on VDD
     - 2.074% (14.5 mV)
     - 0.92% (6.5 mV)
   * - drop on VSS
     - under 2%
     - 0.73%
   * - setup slack, worst (signoff)
     - +34.4 ps
     - see run 005
   * - hold slack, worst (signoff)
     - +6.8 ps
     - see run 005
   * - clock skew, insertion, port spread (project's report, SS, routed)
     - 48.9, 300.4, 20.3 ps
     - 29.9, 288.3, 11.4 ps

The drop rests on the SRAMs' stated power (2.0 mW and 1.2 mW per macro) and
a workload without cell delays, so it is an estimate.
