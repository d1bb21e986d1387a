Hand-off views: read-back on run 005
====================================

``make views`` writes the views for the top level from the signed-off
database (``build/eco/eco.odb``, with ``build/final/nunki_clv.{def,v,gds}``),
each by its own script in ``flow/``, into ``build/views``. ``make views-check``
reads each view back and fails on a difference, and ``make test-views-check``
runs each check once on a faulty input, on which it must fail. The rules are
in ``views.mk``, with the equivalence job in ``tools/views.mk``.

The figures below come from run 005's database, read from its snapshot, with
the views written into ``build/views_dev`` by three calls of make, for the
targets ``views``, ``views-check`` and ``test-views-check`` in turn, each
with these variables::

   make -j3 TARGET VIEWS_DB=/var/cache/nunki/run005/eco.odb \
     VIEWS_FINAL=/var/cache/nunki/run005/final VIEWS_DIR=build/views_dev \
     VIEWS_SIGNOFF_REPORT=/var/cache/nunki/run005/signoff/report.json

The views took about a minute, the checks 8.5 minutes and the tests on faulty
inputs 4.5, on 4 threads a tool.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - GDS
     - ``nunki_clv.gds``, the file that sign-off read, fill included
     - copied
   * - abstract
     - ``nunki_clv.lef``
     - ``flow/views_lef.tcl``
   * - timing models, functional mode
     - ``nunki_clv_SS.lib`` (setup), ``nunki_clv_FF.lib`` (hold)
     - ``flow/views_liberty.tcl``, one session a corner
   * - netlists
     - ``nunki_clv.v``, ``nunki_clv_pwr.v`` (with supplies, for LVS)
     - ``flow/views_netlist.tcl``
   * - parasitics
     - ``nunki_clv_{SS,TT,FF}.spef``
     - ``flow/views_spef.tcl``
   * - constraints
     - ``nunki_clv_func.sdc``, ``nunki_clv_shift.sdc``
     - ``flow/views_sdc.tcl``

Routing over the block
----------------------

The abstract blocks M1 to M8 over the whole block. M1 to M7 hold the
block's cells, signals and straps, and M8 its own power mesh, whose straps are
no pins, so the top routes nothing over the block on these layers and its M8
mesh stops at the block's edge. The supply pins are the block's 13 VDD and
13 VSS straps on M9, 1.6 um wide every 21.6 um over the block's height. The
top joins them with its own M9 straps laid on them from beyond the edge, or
with V9 from the layer above. M9 between the pins is blocked: the abstract
writer blocked all of M9, pins included, and the script cuts that blockage
back to the 27 gaps. The block has nothing above M9. Signal pins are on the
west (132, M4), east (131, M4) and south (110, M5) edges.

Constraints
-----------

The block's constraints take each port budget from the register whose clock
arrival is nearest the mean, which sign-off's SDC procedures pick in the
timed design. The written SDC names that register's clock pin in
``-reference_pin``, where sign-off picks one at each corner. The pin is the
one nearest the mean at SS, TT and FF together, within 0.2 ps of each mean
here (``core_clk``: 283.1, 216.3 and 179.0 ps). Plain numbers cannot stand
for the pin: its early arrival is 95 ps shorter at FF than at SS (165.6
against 260.8 ps), so one number for each port either hides 95 ps of the
core inputs' hold at FF or, taken from FF, turns their worst hold slack at SS
(+56.1 ps, at ``u_loader.station_user``) into about -39 ps. The header of
each SDC gives the pin's arrivals at the three corners. Beyond that,
``set_driving_cell`` names no library, so that it binds at every corner, and
the exceptions lose their comments, which stand in ``constraints/``.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Result
   * - abstract
     - ``scripts/views_check_lef.tcl``: the LEF into a database holding only
       the technology, against the final DEF
     - pass: outline 274.590 by 173.880 um, 375 pins with the layout's
       layers, directions and shapes, VDD and VSS on M9 alone, M1 to M8
       blocked over the whole block, M9 blocked between the pins
   * - netlists
     - the equivalence checker, register by register, and
       ``scripts/views_check_netlist.py``, instance by instance and pin by pin
     - pass: both netlists proved equal to the signed-off one (the SRAMs at
       their pins, supplies tied in the copy with them); 552,280 instances
       as signed off, each on VDD and VSS in the copy
   * - constraints
     - ``scripts/views_check_sdc.tcl`` in OpenSTA, each mode at each corner,
       on the written netlist with sign-off's parasitics and with the written
       ones, against the report's slack items
     - pass: within 1.3 ps of the report on sign-off's parasitics (limit
       2 ps); see the table below
   * - timing models
     - ``scripts/views_check_liberty.tcl``: a wrapper with the model as its
       only cell, placed by the abstract, against the routed netlist with the
       written parasitics, nine ports at SS and FF
     - pass: see the table below
   * - parasitics
     - in the two timing checks above
     - read, not judged alone; see below
   * - GDS
     - not read back; a byte copy of the file that sign-off read
     -

Worst slack in ps, in each mode at each corner. The report's figure is the
worse of its items for registers and outputs:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: report
     - on sign-off's parasitics
     - on the written ones
     - Hold: report
     - on sign-off's parasitics
     - on the written ones
   * - func SS
     - +43.2
     - +43.2
     - +37.2
     - +26.2
     - +26.2
     - +27.2
   * - func TT
     - +267.4
     - +268.8
     - +267.0
     - +16.7
     - +16.7
     - +17.3
   * - func FF
     - +317.6
     - +318.7
     - +317.6
     - +7.8
     - +7.6
     - +8.4
   * - shift SS
     - +5426.0
     - +5427.0
     - +5401.3
     - +26.2
     - +26.2
     - +27.2
   * - shift TT
     - +5933.1
     - +5934.4
     - +5917.8
     - +16.7
     - +16.7
     - +17.3
   * - shift FF
     - +6210.7
     - +6211.8
     - +6202.3
     - +7.8
     - +7.6
     - +8.4

The outputs' own worst slacks agree with the report's to 1.3 ps as well. The
offsets of about 1 ps on setup are input paths (``link_tvalid`` in func,
``scan_en`` in shift), whose budgets count from the one reference pin. The
written parasitics come from the flow's own extraction, which gives 138.3 pF
of wire capacitance where sign-off's gives 128.2 pF, so on them setup reads
up to 24.7 ps worse (the ``scan_en`` paths in shift) and hold up to 1.0 ps
better. They are shown, not judged.

Port slack in ps, routed block against the model, with the same constraints
on both sides (reference pins resolved to their arrivals at the corner):

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup: block
     - model
     - FF hold: block
     - model
   * - ``link_tdata[0]``
     - 253.0
     - 253.3
     - 20.2
     - 19.9
   * - ``link_tvalid``
     - 165.5
     - 159.8
     - 23.3
     - 23.0
   * - ``link_tready``
     - 137.6
     - 136.8
     - 40.7
     - 40.7
   * - ``inv_tdata[0]``
     - 392.3
     - 391.8
     - 42.5
     - 42.5
   * - ``inv_tready``
     - 125.9
     - 119.8
     - 42.0
     - 41.8
   * - ``ahb_haddr[0]``
     - 782.4
     - 783.2
     - 48.2
     - 47.3
   * - ``ahb_hwdata[0]``
     - 785.3
     - 785.5
     - 30.0
     - 29.3
   * - ``ahb_hrdata[0]``
     - 570.8
     - 568.8
     - 95.9
     - 96.5
   * - ``ahb_hreadyout``
     - 974.2
     - 973.0
     - 50.5
     - 51.2

The check also compares hold at SS and setup at FF, all 36 figures within
the same bounds. On run 005 a model could be 8 ps more pessimistic than the
block as OpenSTA times it and 2 ps more optimistic (the check now judges it
against the layout tool's timing; see Run 008 below). The two largest differences, on the setup of
``link_tvalid`` and ``inv_tready`` (-5.7 and -6.1 ps at SS), come from the
layout tool's delay calculation, which writes the model: it gives an OA331x1
on ``link_tvalid``'s path 5.6 ps more than OpenSTA does, and times that path
at 159.6 ps itself.

The models' delay arcs, the clock tree and clock-to-output, hold no derates:
the outputs matched only once the wrapper applied the block's 5% early and
late derates, and were 11 to 30 ps optimistic without them in a trial. Their
setup and hold arcs do hold them. A top therefore times the block under the same
derates as its own cells. The writer labels a model with the typical
corner's conditions (0.70 V, 25 C); the script gives each the conditions of
its corner's cell libraries. The writer also warns that it leaves out
exceptions with ``-to``: these are the bounds and hold exceptions between the
two clocks, and no port of the models has an arc to the other clock.

Each check failed once on a faulty input: the abstract with
``link_tdata[0]`` moved by 1.08 um, a netlist with the gate before
``ahb_hresp``'s buffer changed from NAND2 to AND2 (not equivalent, and
found by the instance comparison), the functional constraints with their
reference pins removed (setup -116.1 ps against +43.2 at SS), and the FF model
timed as the SS one (link_tready setup off by 259 ps).

Not checked
-----------

The GDS is copied and not read. The three parasitics files hold one
extraction, since the kit has one set of rules and no RC corners, as at
sign-off. No TT model and no shift-mode model are written, the reset and scan
ports are not among the compared ports, and the models' minimum period and
pulse width checks are not compared. No top has yet placed the abstract, so
pin access from the top and the top's supply connection to the M9 pins are
untried. The SRAM paths rest on typical-only views, so their figures are
estimates. The check on sign-off's parasitics read them from
``build/signoff/nunki_clv/parasitics``, whose ``report.json`` was the
snapshot's, byte for byte; the checks hold the report to the final DEF by its
hash.

Run 008
-------

The views of the released database (run 008, the build of a clean clone of
commit 43ae8a2) were written and read back with the same commands, in that
clone, against run 008's sign-off report and parasitics. The first read-back
failed on one figure::

   SS  inv_tready     setup     131.8     120.1   -11.7  FAIL

The model times ``inv_tready``'s setup at SS 11.7 ps more pessimistically
than OpenSTA times the flat block, beyond the 8 ps allowed. The layout tool,
which writes the model, times the same flat block at 119.8 ps, within 0.3 ps
of the model, so the model is faithful to the tool that wrote it, and the
difference is the two tools' delay calculation on that path. A model written
by OpenSTA itself from the routed netlist was tried and was 6 to 275 ps
optimistic against the block, so it was not taken. The check now times the
block with the layout tool, judges the model against it within 2 ps either
way, and shows OpenSTA's flat timing beside it. All checks passed::

   LEF PASS: 375 pins, layers and outline as in the layout
   NETLIST PASS
   views-equivalence PASS
   views-check PASS

.. list-table::
   :header-rows: 1

   * - Figure, run 008
     - Result
   * - SDC, each mode and corner on sign-off's parasitics
     - within 1.0 ps of the report (func SS setup +45.0, FF hold +8.1)
   * - SDC on the written parasitics
     - setup up to 7.5 ps (func) and 10.6 ps (shift outputs) lower than
       on sign-off's, hold within 0.9 ps
   * - Liberty, 36 figures at SS and FF against the layout tool's block
     - within 1.1 ps
   * - Liberty against OpenSTA's block
     - the model up to 12.0 ps more pessimistic (``inv_tready`` setup at SS),
       5.9 ps on ``link_tvalid``, within 0.5 ps elsewhere
   * - netlists
     - 549,408 instances as signed off; both netlists proved equal

A top that times the block in OpenSTA therefore sees ``inv_tready`` and
``link_tvalid`` up to 12 ps more pessimistic than the flat block, which costs
it margin and hides no miss.


Run 010, the derivative
-----------------------

The views of ``nunki_clv_m4`` (``make views-m4``) were written from run 010's
database, which is the layout that release run 011 signed off (the clean
clone's DEF is byte-identical), and read back against run 010's report and
parasitics with ``make views-check-m4``. Every check passed except the
standalone SDC at TT::

   LEF PASS: 375 pins, layers and outline as in the layout
   NETLIST PASS
   views-equivalence PASS
   func   TT  hold               11.8      13.8     2.0  FAIL
   func   TT  output_hold        80.2      78.2    -2.0  FAIL
   shift  TT  hold               11.8      13.8     2.0  FAIL
   shift  TT  output_hold        80.2      78.2    -2.0  FAIL

The written constraints take one reference register for all three corners,
the one nearest the mean clock arrival at SS, TT and FF together, while
sign-off picks one at each corner. In the derivative that register stands
2.0 ps from TT's mean, so hold at TT reads 2.0 ps optimistic on inputs and
2.0 ps pessimistic on outputs, at the check's bound of 2.0 ps. SS and FF are
within 1.8 ps and 1.0 ps. The check was not changed. A writer that picks the
register by its largest distance from any corner's mean, or writes a file
for each corner, was not tried.

.. list-table::
   :header-rows: 1

   * - Figure, run 010
     - Result
   * - SDC, each mode on sign-off's parasitics
     - SS and FF within 1.8 ps of the report (func SS setup +45.2, FF hold
       +2.3); TT 2.0 ps off on hold and output hold, FAIL
   * - Liberty, 36 figures at SS and FF against the layout tool's block
     - within 0.9 ps
   * - Liberty against OpenSTA's block
     - within 8.9 ps (``inv_tready`` hold at SS)
   * - netlists
     - 593,336 instances as signed off; both netlists proved equal

Release 1.2
-----------

The hand-off SDC is now written once for each mode and corner, each in a
session with that corner alone and on the parasitics that sign-off extracted
there (``flow/views_sdc.tcl``), so that ``at_mean_arrival`` picks the
register that sign-off picked. The read-back check was not changed. Two
trials on the derivative's release-1.1 database showed the cause of the
2.0 ps of run 010. With TT alone but the flow's own extraction, the writer
read hold at TT 2.2 ps off, because that extraction puts the mean register
arrival at TT 2.3 ps below sign-off's (223.0 against 225.3 ps). Sign-off's
own pins written into the file gave the report's figures exactly. On
sign-off's parasitics the writer read every figure within 0.6 ps, and it
passed at every corner.

On the release-1.2 builds (the recording runs of record 013, whose layouts
the release runs 014 and 015 signed off unchanged), ``make views-check`` and
``make views-check-m4`` passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv``
     - ``nunki_clv_m4``
   * - SDC, 24 figures a level on sign-off's parasitics
     - within 0.5 ps of the report (func SS setup +55.1, FF hold +9.1)
     - within 0.6 ps (func SS setup +36.4, FF hold +13.4)
   * - Liberty, 36 figures at SS and FF against the layout tool's block
     - within 1.2 ps
     - within 1.4 ps
   * - LEF
     - 375 pins, layers and outline as in the layout
     - the same
   * - netlists
     - both proved equal to the signed-off netlist
     - the same

The pending row ``views-check-m4`` was removed with commit 412f2f2.

Release 1.3, nunki_clv_m4_eco
-----------------------------

On the build of the ECO level's recording run (record 016), ``make views-eco``
and ``make views-check-eco`` passed: SDC within 0.6 ps of the report in all 24
figures (func SS setup +36.4, FF hold +13.4), Liberty within 1.4 ps at SS and
FF, the netlists proved equal to the signed-off netlist (583,401 instances),
and the LEF holds 375 pins, layers and outline as in the layout.

The level's LEF was first compared with the derivative's byte for byte, and
that failed: the abstract writer lists the pins in the order of the
database, and the database read back from the spliced DEF holds VDD and VSS
first. ``scripts/compare_lef.py`` now compares the pins by name and every
other line as it stands. The two abstracts are equal so, and a copy with one
supply strap 1 nm longer fails the comparison.

Release 1.4, nunki_clv_m4_1ghz: the hold of inv_tready
------------------------------------------------------

On the grade's release build, ``make views-check-1ghz`` passes every figure
but one: the Liberty model times the hold of ``inv_tready`` 7.9 ps below
the routed block at SS (47.2 against 55.0 ps) and 3.5 ps below at FF (22.2
against 25.7 ps), outside the check's 2 ps. The cause lies in the layout
tool, and the pending row ``views-check-1ghz`` says so.

The block's worst hold path from ``inv_tready`` at SS ends at
``u_outstream.inv_tlast`` through an AO33x2 (``_128054_``) whose inputs A2
and B2 carry one signal and its buffered inverse. The layout tool times two
inputs of a gate that carry one signal as switching together, and by
default it does so in its timing and in its model writer alike. In the
model writer's own session, on the same database, parasitics and SDC as
``flow/views_liberty.tcl``, the model's hold table was compared at zero
input slew with that session's own path timing:

.. list-table::
   :header-rows: 1

   * - Case
     - rise, table against timing
     - fall, table against timing
   * - SS, joint inputs timed (default)
     - 216.09 against 208.48 ps (+7.61)
     - 193.27 against 193.27 ps
   * - SS, joint inputs off
     - 199.90 against 199.90 ps
     - 192.48 against 192.48 ps
   * - FF, joint inputs timed (default)
     - 143.57 against 140.26 ps (+3.31)
     - 138.86 against 138.86 ps
   * - FF, joint inputs off
     - 137.52 against 137.52 ps
     - 138.40 against 138.40 ps
   * - nunki_clv_m4, SS and FF, either way
     - equal within 0.01 ps
     - equal within 0.01 ps

The timing shifts the A2 fall at the AO33x2 by 8.6 ps at SS; the writer
applies 16.2 ps there (6.1 ps at FF against the timing's 2.7 ps), so the
arc's shift is counted about twice. Removing endpoints from the writer one
at a time, the table follows ``inv_tlast`` and then ``inv_tdata[106]``,
which has a gate of the same kind (AO332x1 ``_131842_``); ``inv_tdata[79]``,
without one, is exact. The derivative has no such gate on the hold paths
from ``inv_tready``, so its model passes. The driving cell, the corner
mix, the grade's SDC (its ``inv_tready`` lines are the base SDC's), the
uncertainty, derates, CRPR and the clock gate were each ruled out.

Timing the joint inputs off in both the model writer and the block's side
of the check would make the two agree (about 63.6 ps at SS), but it removes
8.6 ps of hold pessimism that the tool's timing keeps in the block and moves
the check's reference, so it was not done. The model stays pessimistic for
the top by 7.9 ps at SS and 3.5 ps at FF on this one input. The tool's
option is named in tools/README.rst.

On the grade's layout of record 034 (run 034), ``make views-check-1ghz``
passes every figure (36 Liberty and 24 SDC figures, the LEF and the netlists), with ``inv_tready``'s hold at SS read as
94.3 ps in the block and 94.1 ps in the model (37.6 and 37.5 ps at FF). The
input port's hold repair of that layout lengthened the paths from
``inv_tready``; whether its worst hold path still passes a gate with joint
inputs was not examined, and the writer's behaviour stands.
