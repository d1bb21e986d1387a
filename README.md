# Nunki-CLV

Nunki-CLV is the clover-term builder of a lattice QCD accelerator. For every
lattice site it reads the 56 gauge links around the site from a 128-bit
AXI4-Stream, forms the field strength of the six planes from the four-leaf
clover, assembles two 6x6 Hermitian chiral blocks, factors and inverts them in
binary32, and sends the inverses out on a second stream. Software controls it
over AHB-Lite. It is one flat ASAP7 block at 900 MHz with 21 SRAM macros.
Four levels are built from the same RTL and pins: `nunki_clv` with two FP32
multipliers (about 68,000 cells, 4,284 cycles a site), the derivative
`nunki_clv_m4` with four (about 77,000 cells, 2,457 cycles a site), its
metal-only change `nunki_clv_m4_eco`, and its 1.0 GHz speed grade
`nunki_clv_m4_1ghz`.

![nunki_clv_m4 placed, cells by unit, with the spare groups](doc/layout_placed_m4.png)

The placed derivative `nunki_clv_m4`: bank 0 along the north edge and bank 1
along the south edge, the logic band between them with the link stream
entering on the west edge and the inverse stream leaving on the east edge,
the multiplier array, reciprocal and factorization unit side by side in the
north half of the band, the field, block and output buffers (FLD, BLK, OUT)
in the east third, and the clock, register block and scan pins in the
southwest corner. Each colour is one RTL unit, and the magenta marks in a
regular grid are the spare-cell groups. doc/layout_m4.png shows it
routed, and doc/layout_placed.png and doc/layout.png show `nunki_clv`.

A third level, `nunki_clv_m4_eco`, is `nunki_clv_m4` of release 1.2 after a
change in metal alone: ERROR.FRAME clears on a write of 1, built from eight
spare cells in the southwest corner (doc/layout_frame_eco.png shows the
changed nets). A fourth, `nunki_clv_m4_1ghz`, is the 1.0 GHz speed grade of
the derivative: the same function with the FRAME change, laid out anew for a
1,000 ps core clock in the derivative's outline and pins (doc/layout_m4_1ghz.png
and doc/layout_placed_m4_1ghz.png; doc/hold_buffers_m4_1ghz.png marks its
hold buffers in release 1.4 and now). The routed pictures, doc/layout.png,
doc/layout_m4.png, doc/layout_m4_eco.png and doc/layout_m4_1ghz.png, have
the placed pictures' width, with each signal layer in its own colour.

**Release 1.5 is commit 0d3fdf2.** It recovers area and power on the
speed grade `nunki_clv_m4_1ghz` (record 034) with the grade's function, pins, outline, mesh, spare groups and timing
bars unchanged. Hold is repaired by path kind to margins sized from the
measured drift of hold slack, without the repair's padding of narrowly met
endpoints and with the kit's delay cells; the scan chains are stitched again
along the clock leaves; and a recovery pass after the clock tree and another
on the routed wires take buffers out and move gates and flops to smaller
drives and RVT where slack allows. On the grade's recording sign-off, run 034
(record 034), the hold buffers fall from 7,813 to 2,877, the
cell area from 14,328 to 13,728 um2 (-4.2%), and the standard cells' power on
the workload at TT from 29.54 to 28.06 mW (-5.0%: internal -4.3%, switching
-6.1%, leakage -62%), for 8.7 ps of setup (+31.2 to +22.5 ps) and 1.2 ps of
hold at FF (+13.4 to +12.2 ps). In a clean clone of 0d3fdf2 with build/
empty, `make signoff RELEASE=1` rebuilt every level from synthesis and gave
SIGNOFF PASS at all four levels (runs 035 to 038, record 035), and the
project's own checks passed at every level. The grade's layout is run 034's
byte for byte, and its digests are in runs/release_1.5.sha256. The shared
scripts change only under the grade's settings, and the three older levels
match runs/release_1.3.sha256 on all nine files.

**Release 1.4 is commit d40303a.** It adds the speed grade
`nunki_clv_m4_1ghz` (record 029), built from copies of the locked RTL and
bench with both patches of eco/ applied, so that FRAME is write-1-to-clear
on both parts of the derivative, and judged at 1.000 ns with 300 ps on the
core-clock ports and 666.6 ps kept on the fabric-clock ports. In a clean
clone of d40303a with build/ empty, `make signoff RELEASE=1` rebuilt every
level from synthesis and gave SIGNOFF PASS at all four levels (runs 030 to
033), and the project's own checks passed at every level. The grade signed
off there with +31.2 ps of setup, +13.4 ps of hold, 3.4% SLVT and 76.6 mW
on the workload; its digests are in runs/release_1.4.sha256, and it stays
buildable from d40303a.

Release 1.3.2 (93dbe09, record 026) made the bench run the core clock at
the period that sign-off passes it.

Releases 1.4 (d40303a), 1.3.2 (93dbe09), 1.3.1 (0419111), 1.3 (db9e6a1), 1.2.1 (e473ae5), 1.2 (412f2f2),
1.1 (e1dd0d6) and 1.0 (7ba679a) build from their own commits, and no later
commit rewrites history.

## Targets and results

Runs 037, 036, 035 and 038 are the release 1.5 sign-offs of `nunki_clv`,
`nunki_clv_m4`, `nunki_clv_m4_eco` and `nunki_clv_m4_1ghz` in record 035,
from a clean clone of 0d3fdf2. The first three give the figures of release
1.4's runs 032, 031 and 030, and the grade's those of its recording run 034
(record 034) on the same layout. "Its build" means the project's own scripts
on the build that the release run read.

| Target | Specification | `nunki_clv` (NUM_MULT 2) | `nunki_clv_m4` (NUM_MULT 4) | `nunki_clv_m4_eco` | `nunki_clv_m4_1ghz` (1.0 GHz) |
|---|---|---|---|---|---|
| setup, SS with 5% OCV, both modes | met at 1.111 ns (1.000 ns for the grade) | +55.1 ps (run 037) | +36.4 ps (run 036) | +36.4 ps (run 035) | +22.5 ps at 1.000 ns (run 038; +31.2 ps in release 1.4) |
| hold, SS, TT and FF, both modes | met | +9.1 ps at FF (run 037) | +13.4 ps at FF (run 036) | +13.4 ps at FF (run 035); new paths +37.6 ps at FF (record 016) | +12.2 ps at FF (run 038); SRAM inputs +22.3 ps, input ports +15.1 ps at FF (run 034, the same layout) |
| clock skew, core_clk, all sinks with macros | at most 80 ps | 47.4 ps (its build) | 60.0 ps (its build) | 60.0 ps (its build) | 43.3 ps (its build) |
| insertion delay from the corner pin | at most 350 ps | 333.0 ps (its build) | 337.2 ps (its build) | 337.2 ps (its build) | 329.6 ps (its build) |
| port registers against the mean arrival | within 30 ps | 7.4 ps (its build) | 9.5 ps (its build) | 9.5 ps (its build) | 13.2 ps (its build) |
| SLVT share | at most 32% of cells | 3.1% (its build) | 3.6% (its build) | 3.6% (its build) | 0.8% (its build; 3.4% in release 1.4) |
| static IR drop, per rail | at most 2% | 0.91% VDD, 0.73% VSS, estimates (run 037) | 1.25% VDD, 1.00% VSS, estimates (run 036) | 1.25% VDD, 1.00% VSS, estimates (run 035) | 1.27% VDD, 1.02% VSS, estimates (run 038) |
| link read, both banks | at most 6 cycles | 4 (run 037) | 4 (run 036) | 4 (run 035) | 4 (run 038) |
| pivot loop, every block row | at most 17 cycles | 14, row 5: 9 (run 037) | 14, row 5: 9 (run 036) | 14, row 5: 9 (run 035) | 14, row 5: 9 (run 038) |
| throughput | 5,000 / 2,500 cycles a site at most | 4,284 (run 037) | 2,457 (run 036) | 2,457 (run 035) | 2,457, and 2,457 ns a site at most 2,500 (run 038) |
| multipliers; cycles times multipliers | 2 to 6; at most 10,200 | 2; 8,568 (run 037) | 4; 9,828 (run 036) | 4; 9,828 (run 035) | 4; 9,828 (run 038) |
| cells after synthesis | about 50,000 at four multipliers; limit 100,000 | 68,262 (run 037) | 76,558 (run 036) | 76,358, a synthesis of the patched RTL for the equivalence check; the layout is the derivative's (run 035) | 79,667; 90,444 placed, 95,421 in release 1.4 (run 038) |
| outline, fixed at RTL freeze | 52% starting utilization, 1.6:1 | 51.8%, 1.594; die 274.590 x 173.880 um (run 037) | 51.7%, 1.592; die 281.124 x 178.200 um (run 036) | the derivative's (run 035) | the derivative's; LEF equal to the derivative's, pin by pin (its build) |
| metal-only change | cells added, removed, moved, resized 0; V5 to M9 unchanged; nets rerouted at most those connected | none | none | 0, 0, 0, 0; 0 changes on V5 to M9; 17 nets of 17 (run 035) | none |
| spare cells | about 1% of the cells, every logic cell within about 25 um of a group | 44 groups, 704 cells (1.0%), farthest cell 23.7 um (its build) | 48 groups, 768 cells (1.0%), farthest cell 23.9 um (its build) | 8 of the 768 used, all listed; the rest as placed (its build) | 48 groups, 768 cells (1.0%), farthest cell 23.7 um (its build) |
| mutants, default draw; coverage | 26 of 30 and 14 of 20 in control; 90% lines and branches | 28 and 18; 99.5%, 98.9% (run 037) | 28 and 18; 99.5%, 98.9% (run 036) | 28 and 18; 99.5%, 98.9% (run 035) | 28 and 18; 99.5%, 98.9% (run 038) |
| bus plan | layout matches the table | matches (its build) | matches (its build) | matches (its build) | matches (its build) |
| power on the workload, TT | none | 63.9 mW, estimate (run 037) | 72.8 mW, estimate (run 036) | 72.8 mW, estimate (run 035) | 75.1 mW, estimate (run 038; 76.6 mW in release 1.4) |
| hold buffers, the grade | at most half of release 1.4's 7,813 | | | | 2,877 (run 038's build) |
| standard cells' power on the workload, TT, the grade | at least 5% under release 1.4's 29.54 mW | | | | 28.06 mW, -5.0%: internal 18.47 (-4.3%), switching 9.56 (-6.1%), leakage 0.024 mW (-62%), estimate (run 038) |
| cell area, the grade | at least 3% under release 1.4's 14,328 um2 | | | | 13,728 um2, -4.2% (run 038) |

The IR drop
rests on the SRAMs' stated power and a workload without cell delays, and
paths through the SRAMs on their typical-only timing views, so both are
estimates. The cell counts are 37% and 53% above the requirements'
estimate, which is made at four multipliers. The excess is the link buses'
stations and the engine's operand registers, and the specification lists the
cells of both levels by unit (section Sizes and margins).

## Status

Closed:
- Release 1.5, record 035: SIGNOFF PASS at all four levels in a clean clone
  of 0d3fdf2 (runs 035 to 038), every project check passing, the three older
  levels byte-identical to release 1.3 and the grade to its recording run
  034. CI, now in three lanes side by side, passed from a clean clone with an
  empty HOME in 9.8 minutes for 965c52f beside the release runs, and in
  7.6 minutes for 5e889e6 with nothing else running.
- Power and area recovery on the speed grade (record 034), on its recording
  run 034 (SIGNOFF PASS at 1.000 ns, 28 checks, figures recorded) and release
  run 038 (29 checks with the record), and the project's own checks on the
  release build: clock report (skew 43.3 ps, insertion 329.6 ps,
  port spread 13.2 ps), utilization, SLVT share (0.8%), bus plan,
  floorplan and scan settings, spare cells, meeting count (20), late-reset
  window (20 of 20), drop-in LEF against the derivative's, equivalence of
  the final netlist with the patched RTL (EQUIVALENT), the scan shift through
  all nine re-stitched chains (18,184 flops, 128 bits out intact on each, no
  spare on a chain) and the four-state reset simulation. Every goal of the
  recovery is met: hold buffers 2,877 against at most 3,906, standard-cell
  power 5.0% under release 1.4's, cell area 4.2% under, setup +22.5 ps
  against +20 ps, hold met at SS, TT and FF in both modes. Review findings P1
  to P5 are closed with the runs and checks named in doc/design_review.rst.
- Release 1.3.2, record 026: the release sign-off gave SIGNOFF PASS at all
  three levels in a clean clone (runs 026, 027 and 028), with the lock and
  every recorded figure among the passed checks. The project's own scripts
  passed at the two base levels (clock report, utilization, SLVT share, bus
  plan, floorplan, pins, scan settings, spare cells, the block buffer's
  meeting count and the late-reset window, with their tests, and the reader
  of the level's periods) and at the ECO level (clock report, SLVT share, bus plan,
  spare check with its list of used spares, equivalence, scan shift and
  four-state reset simulations on the changed netlist).
- The equivalence check of the ECO netlist against the patched RTL decides,
  EQUIVALENT in about 25 s, where the earlier attempts ended undecided after
  750 to 840 s. It reads a copy of the netlist in which the two spare flops
  carry the names of their registers in the patched synthesis, once each
  flop's D cone has been held to its register's next state by simulation and
  a SAT proof (record 020).
- The bench at the level's clock (record 026): at 1.111 ns every run at all
  three levels prints what release 1.3.1's printed, new lines of
  `core_reset` aside, so the FIGURE lines are the same; at 1.000 ns all
  twelve pass at both multiplier counts with the same cycle figures, and the
  ECO level's patched bench passes on its patched RTL. The meeting count is
  21 at two multipliers and 20 at four at both periods (0 without the
  meeting job), and all twenty late resets fall in the factorization window
  at both periods and counts; the window check fails on resets moved 40
  cycles later. The twelve runs take 5 to 8 s in Verilator on the RTL, and
  pass in the four-state simulator at both periods and counts too.
- Mutants (record 026): the eleven draws give the figures and survivors of
  release 1.3.1's bench, draw for draw, and the mutants that the changed
  tests catch (the factor unit left running by a core reset, the block
  buffer's grant beside a write) are still caught, at 1.000 ns too. Coverage
  is 99.5% of lines and 98.9% of branches at all three levels (runs 026 to
  028). Caught of 30 over all modules and of 20 in control logic, each draw
  with its own `--out`, on c2638bd and, for the grade, on 0d3fdf2 (record 035):

  | Draw | `nunki_clv` | `nunki_clv_m4` | `nunki_clv_m4_eco` | `nunki_clv_m4_1ghz` |
  |---|---|---|---|---|
  | default | 28, 18 | 28, 18 | 28, 18 | 28, 18 |
  | seed 2 | 27, 19 | 27, 20 | not run | 27, 20 |
  | seed 3 | 25, 18 (below the bar) | 25, 17 (below the bar) | not run | 25, 17 (below the bar) |
  | seed 4 | 29, 15 | 27, 15 | not run | 27, 16 |
  | seed 5 | 28, 18 | 28, 18 | not run | 28, 18 |
- The bench catches every mutant survivor that a test at the ports was found
  to reach (release 1.3.1, record 020); every other survivor has a reason in
  tb/README.rst.
- Release 1.4, record 029: SIGNOFF PASS at all four levels in a clean
  clone of d40303a (runs 030 to 033), every project check passing, and the
  three released levels byte-identical to release 1.3. CI of ffaf73b, 19
  steps with the grade's, passed from a clean clone with an empty HOME in
  20.3 minutes beside the release runs.
- The speed grade `nunki_clv_m4_1ghz` (record 029): SIGNOFF PASS at
  1.000 ns (runs 029 and 033), after one attempt (threshold plan and synthesis at the new
  period) and a change of the SRAM clock feeds that brought the insertion
  delay from 354.1 to 335.2 ps. Review findings S1, S4 and S5 are closed
  with the runs and checks named in doc/design_review.rst.
- The FRAME change (record 016): eight spare cells of group `spare_r0c0` and
  two moved pins of one read-multiplexer cell, no cell added, removed, moved
  or resized, fill included; V5 to M9, pins, outline and clock tree
  unchanged; 17 nets rerouted, exactly the nets that the change connects.

Open:
- Mutant draws below the bar of 26 of 30, listed misses: `nunki_clv` seed 3,
  `nunki_clv_m4` seed 3 and `nunki_clv_m4_1ghz` seed 3, 25 of 30 each. Their
  five survivors each are judged unreachable at the ports in tb/README.rst;
  the grade's seed 3 draws the derivative's mutants, survivors included. The
  default draw and seeds 2, 4 and 5 pass at both base levels and at the
  grade, and the default draw at the ECO level (records 026 and 035).
- The layout tool's timing-model writer counts the speed-up of two gate
  inputs that carry one signal about twice; on release 1.4's grade that made
  the Liberty model read `inv_tready`'s hold 7.9 ps pessimistic at SS
  (runs/views-readback.rst). On run 034's layout `make views-check-1ghz`
  passes every figure, and the pending row is gone, but the writer's
  behaviour stands for any input whose hold path passes such a gate.
- The grade's margins are thin: its standard-cell power is 0.006 mW inside
  the 5% goal, and its internal power alone fell 4.3%; sign-off and the
  flow's timer differ by up to 13 ps at SRAM inputs and 9 ps at long scan
  hops, which the margins of record 034 cover; and the ECO stage opens a
  round on every build for its 16 ps setup margin (the hold target alone
  would not open one). The SRAM clock arrival lever, fences and useful skew
  were not tried. The hold-buffer counts of record 034's attempts 1 to 8 leave
  out the three to six buffers inside the kept modules, which the counting
  script missed until record 035.

What the sign-off left out, from its notes, at every level:
- DRC on ASAP7 runs on about a fifth of the die's windows per draw (101 of
  504 for `nunki_clv`, 105 of 522 for `nunki_clv_m4`). Markers in rules that
  stock blocks break too are not judged. The SRAMs are black boxes taken as
  their LEF pins, and ASAP7 has no LVS deck, so LVS traced metal and vias to
  the cells' pins.
- Some compare points of the RTL equivalence rest on 20,000 random cycles
  (451 in `nunki_clv`, 568 in `nunki_clv_m4`), and equivalence was shown
  with `scan_en` at 0.
- In `nunki_clv_m4` the engine's `accumulate_part` registers are listed as
  moved registers: with two lanes they carry a constant without reset, which
  the sign-off's RTL reader folds and synthesis keeps. The design's own
  equivalence check proves the placed netlist equal to the RTL (runs/,
  record 010).
- Crossings listed with a reason and not verified: `core_rst_n` in shift
  mode and `test_mode`. Gray coding, pulse widths and data stability are left
  to the bench.
- SRAM paths and the IR drop and power are estimates, one set of RC rules
  serves both corners, and glitch power is left out.

Known weaknesses: two mutants of each level's default draw survive, which no
test at the ports is known to reach (tb/README.rst says why for each); the
late core resets rest on a lead of 2,360 cycles before the first inverse
beat, which holds while the factorization and the stream keep their cycle
counts (the late-reset window check fails if it stops doing so), and a
factor unit left out of the reset shows only in some of the twenty rounds,
5 of them at 1.000 ns and two multipliers; the bench was run at 1.111 and
1.000 ns only; and at
the ECO level a START pending that lasts one status copy longer would pass,
since the specification bounds it from below only; the ECO leaves the frame
bit's old branch to the read multiplexer on M4 to M7 as a stub on its net,
because M6 and M7 are frozen (about 28 um of wire); the digest of release
1.2's DEF was taken from a rebuild, since release 1.2's runs kept none
(record 016); the four-state reset
simulation of the RTL does not see a clock gate whose enable lacks the reset,
which only its netlist run catches; the clock-tree stage's own clock report,
on estimated wires, reads the insertion delay about 50 ps long, so only the
routed report is held to the targets; in `nunki_clv` the reciprocal sits in
the northeast corner, far from the multiplier array (runs/, record 007),
which the derivative's fences correct; the insertion delay now stands 17.0 ps
and 12.8 ps under its 350 ps limit, at an SRAM clock pin of bank 0;
the Liberty models carry the layout tool's delays, which OpenSTA reads up to
12 ps more optimistically on the flat block (runs/, read-back of the views);
the bench checks test mode only through a reset and a job after it. The
rebuild with fixed pins and spare cells cost the derivative 8.8 ps of setup
(+45.2 to +36.4 ps, on a path inside the reciprocal that neither touches),
while `nunki_clv` gained 10.1 ps; the hold repair itself changed no setup
figure. Skew rose from 38.2 and 48.3 ps to 47.4 and 60.0 ps with the new
trees, within the 80 ps limit.

## Hand-off views

`make views` writes the GDS that sign-off read, a LEF abstract, Liberty
models at SS and FF, the routed netlist and a copy with supply pins, SPEF at
SS, TT and FF and a standalone SDC per mode and corner under build/views,
from the signed-off database and sign-off's parasitics. `make views-check` reads each back and fails on a
difference (runs/, record views-readback). `make views-m4` and
`make views-check-m4` do the same for the derivative under
build/nunki_clv_m4/views, and `make views-eco` and `make views-check-eco`
for the ECO level, whose check also compares its LEF with the derivative's,
and `make views-1ghz` and `make views-check-1ghz` for the speed grade, whose
LEF the same comparison holds to the derivative's. doc/integration.rst has
the notes for the top-level owner, with the derivative's and the grade's
figures beside `nunki_clv`'s.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review, reference model, layout pictures, the sign-off reports of release 1.5's runs 037, 036, 035 and 038 (signoff_excerpt*.txt) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit benches, scan and reset benches, macro models |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the functional and shift modes |
| flow/ | layout and view scripts, one per stage, and the settings of the derivative and the speed grade |
| scripts/ | the project's own checks, the unit map, the power and hold-buffer measurements, and the CI script |
| signoff/ | sign-off configurations of the four levels, locked limits and pending list |
| designs/ | the design files of the derivative, which defines NUNKI_NUM_MULT as 4, of the ECO level, which names the patched copies, and of the speed grade, which names them at 1.000 ns |
| eco/ | the RTL and testbench patches of the ECO level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and steps |
| runs/ | run table and run records |

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in tools/README.rst. Every target below builds
`nunki_clv`. The same target with `-m4` appended (`make signoff-m4`,
`make place-m4`) builds `nunki_clv_m4` in build/nunki_clv_m4, with `-eco`
appended (`make signoff-eco`, `make final-eco`) the ECO level in
build/nunki_clv_m4_eco, from the derivative's final DEF, which it rebuilds
first, and with `-1ghz` appended (`make signoff-1ghz`, `make views-1ghz`)
the speed grade in build/nunki_clv_m4_1ghz.

- `make ci`: the test command, run by continuous integration in about 20
  minutes: the model's self-test, `signoff run --only
  lock,design,bench,coverage,mutants`, the block buffer's meeting count, the
  late-reset window and the reader of the level's periods with their tests,
  the flow through placement with its
  checks of constraints, macros and supplies and of the floorplan and scan
  settings, equivalence of the placed netlist with the RTL, early sign-off of
  the placed design, and the reset and scan simulations; then, for
  `nunki_clv_m4`, `signoff run --only lock,design,bench`, the flow through
  placement with its checks, equivalence, early sign-off and the reset and
  scan simulations; then the ECO level's patches with their test on a moved
  hunk context, and its `signoff run --only lock,design,bench`; then, for
  the speed grade, the flow through placement with its checks, `signoff run
  --only lock,design,bench` at 1.000 ns and its early sign-off.
- `make signoff`: rebuilds to GDS and runs the whole sign-off, compared with
  runs/signoff.csv, and the project's own checks (about 50 minutes from a
  clean checkout). `make signoff RELEASE=1` adds the release bars and, with no
  level named, runs every level in turn (about three hours).
- `make signoff-record`: the same sign-off, writing its figures into
  runs/signoff.csv; run it on purpose after a change that moves them.
- `make views`, `make views-check`: the hand-off views and their read-back.
- `make unit-map`, `make unit-sizes`: the placed cells and the synthesized
  cells by unit.
- `make power-classes`, after a sign-off: the sign-off's power per instance
  by class of cell, threshold and clock gate; `make hold-buffers`: the hold
  buffers by path kind and stage, with the drift of hold slack between the
  stages' parasitics; `make hold-map-1ghz HOLD_MAP_BEFORE=DEF`: the grade's
  hold buffers beside those of another layout.
- `make -f tb/bench.mk bench`: the twelve bench runs in Verilator.
- `make bench-meet`, `make test-bench-meet`: the backpressure run with a
  monitor inside the design that counts the block buffer's read-write
  meetings, and its test on a run without them.
- `make bench-late`, `make test-bench-late`: the core_reset run with a
  monitor inside the design that holds each late core reset to the
  factorization window, and its test on late resets moved out of it.
- `make -f tb/bench.mk bench BENCH_PERIOD_NS=1.000`: the bench at another
  core period; by default make takes the level's (`make level-clock`).
- `make place`, `make route`, `make gds`: the flow to a stage, under build/.
- `python3 model/gen_cases.py`: regenerates tests/cases.
