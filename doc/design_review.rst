Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases was checked later
against the plan and the specification. Every finding below is fixed in the
specification and the RTL, and each names the test or run that covers it.
Bench runs are those of tb/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's ``fakeram_256x64`` model ORs each write into the old word and
       starts unknown, so site 8, which reuses bank 0 slot 0, reads site 0's
       words ORed with its own (1.0 over -0.5 reads -1.0). The buffers fail the
       same way from site 2. ``fakeram7_128x64`` has no model at all.
     - high
     - The project's own model of each macro: a write replaces the word, a read
       returns it one cycle later, ``rd_out`` is unknown after a deselected
       cycle. The sign-off configuration names these models.
     - bench run ``workload`` (12 sites, every bank and buffer slot reused), on
       RTL and netlists
   * - R2
     - With the multipliers inside the engine's stallable, gated pipeline, the
       array stops when the engine goes idle at the end of a job, and after
       back-pressure the factor unit waits about 150 cycles for the array, so a
       pivot takes about 163 cycles against 17.
     - medium
     - ``u_mularray`` is its own unit with its own clock gate, opened by either
       user, and never stalls; the factor unit has priority and the engine
       absorbs its own back-pressure by not issuing.
     - bench run ``backpressure`` (pivot monitors read afterwards), the end of
       every job
   * - R3
     - After ``fabric_rst_n`` rises the synchronizer holds the registers in reset
       for two more edges. A START in that window ends OKAY but is lost, and the
       software waits for busy forever. A START just after ``core_rst_n`` rises
       is lost the same way in the crossing.
     - medium
     - Any transfer that reaches logic in reset gets the two-cycle ERROR
       response, from front-end logic that the synchronized reset does not hold.
     - bench runs ``fabric_reset``, ``core_reset``, ``cdc_reset``
   * - R4
     - With ``core_rst_n`` falling 0.3 ns after edge k, the registered
       ``link_tready`` is still high at edge k+1, the source completes a beat,
       and the loader, cleared at that edge, drops it.
     - medium
     - The ports close first: ``link_tready`` and ``inv_tvalid`` fall at the first
       edge after the synchronized reset rises, and the logic is reset one edge
       later (see also S2).
     - bench run ``core_reset`` (reset at several phases within a cycle, beat
       count checked)
   * - R5
     - Clearing the core half of every crossing on a fabric reset zeroes the
       configuration copy in mid-job, so the blocks become zero, D_0 is 0, the
       inverses are NaN and the job length becomes 0.
     - medium
     - A fabric reset clears only the crossings' request and acknowledge flops;
       the core's copy loads only on an accepted start.
     - bench run ``fabric_reset`` (every output checked against the model)
   * - R6
     - In a four-state simulation a gate whose enable comes from its own unit's
       unknown state gives an unknown clock, so ``inv_tvalid`` stays unknown after
       reset; from a random start a gate whose enable resets to 0 keeps stale
       state and can send a beat after reset.
     - medium
     - Each domain's synchronized reset is ORed into the enable of every clock
       gate in that domain; synchronizers stay on ungated clocks.
     - four-state reset simulation (scripts), gate-level runs from random starts
       (sign-off gatesim), bench run ``both_reset``
   * - R7
     - Nothing held insertion delay under 350 ps: column 8's clock pin in the
       north row lies about 395 um from the corner pin, RVT repeaters cost about
       0.67 ps/um at SS, and a stock tree reached 480 ps at a similar size. The
       port registers at the west and east ends must also sit near the mean
       arrival.
     - medium
     - LVT clock buffers and gates, a trunk on an upper layer with its RC set,
       both macro rows with clock pins toward the band, and the port-register
       spread added to the clock targets.
     - the project's skew and insertion script after every clock tree run,
       sign-off's clocks check
   * - R8
     - The first bus table allowed only east-west layers in the band, but each
       column's read and write legs run about 38 um north-south.
     - medium
     - Layers are given by direction: M4 and M6 east-west, M3 and M5
       north-south, with a track budget for the channels and the band. The
       router holds the bus nets to M2 to M6.
     - the bus-plan script on the routed design, which counts each wire
       segment in its own direction (runs/, records 006 and 008)
   * - S1
     - The configuration can change while the core copies it: a fabric reset
       100 ps before the core's load, or a COEFF write right after START,
       changes the source under the load, and the job runs on a mix of values.
     - medium
     - START copies the 96 bits into a fabric holding register with no reset on
       an ungated clock, held until the acknowledge; the core loads from it.
     - bench runs ``regs`` (COEFF written right after START) and ``cdc_reset``
   * - S2
     - An asynchronously asserted reset drops ``link_tready`` and
       ``inv_tvalid`` at any time, inside the neighbours' 610 ps and 445 ps
       input budgets, so a neighbour can still see ready or valid high and the
       beat is lost; static timing does not check the assertion.
     - medium
     - Reset assertion is synchronized too; the ports close from core flops at
       an edge and the logic behind them is reset one edge later. The minimum
       reset length covers these edges.
     - bench run ``core_reset`` (port signals change only at clock edges)
   * - S3
     - After a core reset alone the source, which is not reset, keeps offering
       the old job's next beat, and a restarted job stores site 11's links as
       site 0 with no framing error.
     - medium
     - ``link_tuser`` marks beat 0 of a job's site 0; after a start the loader
       discards beats until it arrives. The source restarts from site 0 after a
       core reset. The beat that the source still offers when the reset ends
       is discarded whatever its ``link_tuser``, since it may be the abandoned
       job's beat 0 (commit 8288309).
     - bench run ``core_reset`` (stale beats offered, then a restart; a beat 0
       held across the reset, then a job behind it)

Release 1.3
-----------

The FRAME change of release 1.3 (level ``nunki_clv_m4_eco``) was checked
against the register block, the status crossing, the interface and the spare
cells as built, in operation, at resets and against its budgets. Each finding
below names its fix and the test or run that covers it. The bench tests of
E1 and E3 run on the patched RTL in every bench check of the level
(tb/README.rst, section Level nunki_clv_m4_eco). The sign-off and the project's
checks named for E2, E4 and E5 passed in the level's recording run and its
release runs (runs/, records 016, 017 and 020). The project's own
equivalence check ended undecided in records 016 and 017, while the
sign-off's equiv and rtl checks proved the netlist. It decides since release
1.3.1, which maps the two spare flops to their registers in the patched
synthesis (record 020).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With FRAME set on each rise of the status copy's frame bit, a framing
       error on beat 0 of the job after a failed job is never reported. The
       loader clears its frame flag when the job starts and sets it again two
       core cycles later, while a copy is taken about every 18 core cycles, so
       the copy reads 1 straight from one job into the next and shows no rise.
     - high
     - FRAME is set on the rise of the frame bit qualified by START pending
       low. START pending lasts until the second status copy that loads after
       the acknowledge has reached the fabric, and the core captured that copy
       after it started the job.
     - bench run ``framing`` of the ECO level: jobs back to back with a framing
       error on beat 0, START at each of the eight phases of the status
       crossing, and STATUS read with ERROR or SITES_DONE in every fabric cycle
   * - E2
     - A plain incremental route on the routed database cannot hold M6 to M9.
       The changed nets lie beside the ``fabric_clk`` tree and the ``core_clk``
       entry, the router moves neighbouring wires and clock trunks, and a lower
       top layer on a routed database stops at the old guides.
     - high
     - The changed nets are routed in a session from the DEF in which every
       other net is made special with its shapes as special wires, with M5 on
       top, and their wiring is spliced into the ECO's DEF.
     - the ``[frozen]`` layers and base_layers checks and the nets-rerouted
       goal of the ECO level's sign-off
   * - E3
     - A fabric reset alone clears FRAME and the status copy, so the first copy
       after the reset shows the last job's frame bit as a rise, and FRAME
       reads set again after software has cleared it.
     - medium
     - The interface states that a fabric reset clears FRAME and that the first
       status copy after it sets FRAME again if the last job saw a framing
       error, as the read-only bit showed it.
     - bench run ``fabric_reset`` of the ECO level: fabric resets alone after
       FRAME was cleared, with STATUS or ERROR read in every fabric cycle from
       the first one after the release
   * - E4
     - The project's spare check requires every spare input on its tie net and
       no spare output loaded, so it fails the ECO layout.
     - medium
     - The ECO writes the list of the spares that it uses. The check accepts
       the new connections of the listed spares and still holds the master,
       place and clock of every spare, at every level.
     - the spare check on the ECO level, and its test on a layout with a used
       spare left off the list
   * - E5
     - Moving the input of the synthesized read multiplexer for ERROR bit 0
       from the frame bit to the flag rewires a cell that is not a spare.
     - low
     - That pin is named as the only such change, and the ECO script reports
       it.
     - the equivalence of the ECO netlist with the patched RTL, and the ECO's
       run record

Releases 1.3.2 and 1.4
----------------------

The bench at the level's clock (release 1.3.2) and the 1.0 GHz speed grade of
``nunki_clv_m4`` (release 1.4) were checked against the
requirements, the plan, the derivative's locked limits and the project as
released, in operation, at limits, resets and mode changes, and against the
budgets. S2 and S3 belong to release 1.3.2 and are fixed in it, with their
runs in runs/, record 026. S1, S4 and S5 belong to release 1.4 and are
fixed in the level ``nunki_clv_m4_1ghz``, with their runs in record 029.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The speed grade, built from release 1.2's RTL and the base bench,
       brings back the read-only FRAME: after a job with a framing error
       software reads ERROR as 1, writes 1 back and waits for zero, which on
       the 1.0 GHz part comes only at the next start. The base bench even
       expects the read-only bit.
     - high
     - The grade is built from copies of the locked RTL with the ECO
       level's RTL patch applied, and is judged by the base bench with the
       ECO level's bench patch, both locked (``PATCHED_COPIES`` in the
       Makefile). The integration notes say that FRAME is write-1-to-clear
       on both parts of the derivative.
     - the ECO level's FRAME tests in the grade's sign-off bench (bench and
       gatesim) and the project's equivalence check of the grade's final
       netlist against the patched RTL, EQUIVALENT (record 029)
   * - S2
     - The bench drew ``core_clk`` at a fixed 1,111 ps and was to be locked
       before it had run at 1.000 ns. The core reset's phase stepped 0.25 ns
       a round from 0.05 ns, so at 1.000 ns round 4 would land 50 ps after
       the next edge and repeat round 0, losing the reset just before an
       edge. The late core reset had no check that it lands in the few
       cycles in which its mutant shows, and at 1.000 ns its fixed offset
       from START no longer did. The own simulations took 1.111 ns from make
       defaults.
     - medium
     - The bench takes the core period from ``+period_ns``; delays after an
       edge are fractions of their clock's period (round 4 falls 55 ps
       before the next edge at 1.000 ns). The meeting job and the late
       resets take their moments from the ports. A monitor simulation holds
       each of the twenty late resets to the factorization window
       (``make bench-late``) and fails on resets moved out of it. The
       meeting count, the late-reset window, the four-state reset run, the
       scan shift run and the four-state bench runs take the level's
       periods from its sign-off configuration.
     - the twelve runs, the meeting count and the late-reset window at 1.000
       and 1.111 ns at two and four multipliers; ``test-bench-late``;
       ``test-level-clock``; the four-state runs of the bench at both
       periods (record 026)
   * - S3
     - The ECO level's bench patch anchored hunks in the late-reset block
       and at the end of the paced job, both of which release 1.3.2
       rewrites. Make builds the ECO level's RTL and bench copies in one
       recipe, so a failing hunk stops the level's synthesis, and a fuzzy
       one can land in the wrong place silently.
     - medium
     - The bench patch is made again against the new bench and applied with
       no fuzz (``patch --fuzz=0``), the RTL patch too.
     - ``make LEVEL=nunki_clv_m4_eco test-eco-patches``, which fails on a
       bench with a line added inside a hunk's context; the patched bench
       on the patched RTL at 1.000 and 1.111 ns (record 026); the ECO
       level's release sign-off of 1.3.2
   * - S4
     - A 300 ps rule for every port held at 30% of the core period would
       break the fabric-clock ports: ``fabric_rst_n``, ``scan_in[8]`` and
       ``scan_out[8]`` are timed on ``fabric_clk`` at 666.6 ps, and the
       limits take 30% against the port's own clock.
     - medium
     - constraints/func_1ghz.sdc gives 300 ps to the core-clock ports only,
       and 666.6 ps to ``fabric_rst_n``, ``scan_in[8]`` and ``scan_out[8]``.
     - the sign-off's sdc check at the grade (record 029)
   * - S5
     - The skew lever ignored the port-register window: moving the inverse
       output registers' clock 25 ps early to close an output path puts them
       about 35 ps from the mean arrival against a 30 ps window, and
       insertion has 12.8 ps left at the derivative.
     - medium
     - Port paths close by sizing, threshold voltage and placement only, and
       any skew spent elsewhere keeps the port registers within 30 ps of the
       recomputed mean arrival. The grade closed without spending skew, and
       no port register's clock was moved.
     - the sign-off's clocks check and the project's clock report at the
       grade: port registers within 12.2 ps of each other against the mean
       arrival's 30 ps window, insertion 335.2 ps (record 029)

Release 1.5
-----------

The power and area recovery on ``nunki_clv_m4_1ghz`` was checked against
the requirements, the plan and the project as released, in operation, at
limits, resets and mode changes, and against the budgets. P1 to P5 are fixed
in the grade's flow settings and the scripts named, with their runs in
runs/, record 034.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power baseline counted the SRAMs as cells: the sign-off's 76.55 mW
       is every instance's Liberty power (36.95 mW) plus the limits' 39.6 mW
       for the active SRAMs, and 7.41 mW of the 36.95 is the SRAMs' own
       Liberty power. Record 029's table labelled the SRAMs' Liberty power as
       the cells' and did not add up.
     - high
     - The baseline and the goal are the standard cells' power from the
       sign-off's power per instance, with the 21 macros as a line of their
       own (``make power-classes``). Record 029's table is corrected.
     - the class table of release 1.4 (29.54 mW) and of the grade's recording
       run (record 034), and the same table on release run 038 (record 035)
   * - P2
     - A hold margin sized to the stage-to-extraction drift would leave the
       SRAM inputs, whose view is typical only with a constant 50 ps hold,
       with almost no margin, and a route-stage margin under
       ``eco_hold_target`` would open an ECO round on every build.
     - medium
     - Paths into SRAM pins, from input ports and to output ports are
       repaired apart from the register paths, to 20 ps in the flow, since
       sign-off reads the SRAM inputs up to 11 ps worse than the flow's
       extraction; only register paths and scan hops take the sized margins.
       ``eco_hold_target`` is 6 ps with a route-stage margin of 6 ps.
     - the grade's hold report at FF with the worst SRAM-input and port
       paths (record 034), on the layout that release run 038 signed off
   * - P3
     - Hold levers could not be judged at placement or global routing: the
       first hold repair is at the clock tree, the SRAM inputs are repaired on
       extracted wires, and power by the sign-off's method needs the final
       netlist.
     - medium
     - Each attempt was taken through the ECO stage, its hold buffers counted
       there (``make hold-buffers``), and its power and slack taken from
       ``signoff run --only power,slack,placement``.
     - the attempts' table of record 034
   * - P4
     - A re-stitch on the clocked database after the first hold repair would
       orphan the old hops' buffers, equivalence runs with ``scan_en`` at 0,
       and the spare flops sit on clock leaves.
     - medium
     - flow/restitch.tcl re-stitches each chain along its clock leaves inside
       the clock-tree stage, between the tree's build and its first repair,
       under ``scan_restitch`` of the grade alone; first and last flop, chain
       count, ports and clocks stay, buffers that served only old hops go, and
       the spare flops stay off the chains.
     - the scan shift simulation of the grade's final netlist through all
       nine chains, the chain trace (no spare on a chain), the sign-off's
       structure check (record 034, and release run 038 in record 035)
   * - P5
     - The ``dont_use`` list bars the kit's delay cells and keeps every
       repair pass from moving a flop back to RVT.
     - low
     - The HB cells are admitted around the hold repair alone
       (``hold_delay_cells``); flops move back to RVT by a scripted swap on
       slack (flow/recover.tcl), and gates too on the routed database
       (flow/thresholds_routed.tcl).
     - the masters of the hold buffers and the threshold table by unit in
       record 034
