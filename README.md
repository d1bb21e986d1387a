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

A third level, `nunki_clv_m4_eco`, is `nunki_clv_m4` after a change in
metal alone: ERROR.FRAME clears on a write of 1, built from eight
spare cells in the southwest corner (doc/layout_frame_eco.png shows the
changed nets). A fourth, `nunki_clv_m4_1ghz`, is the 1.0 GHz speed grade of
the derivative: the same function with the FRAME change, laid out anew for a
1,000 ps core clock in the derivative's outline and pins (doc/layout_m4_1ghz.png
and doc/layout_placed_m4_1ghz.png; doc/hold_buffers_m4_1ghz.png marks its
hold buffers in releases 1.4 and 1.5). The routed pictures, doc/layout.png,
doc/layout_m4.png, doc/layout_m4_eco.png and doc/layout_m4_1ghz.png, have
the placed pictures' width, with each signal layer in its own colour.

**Release 1.6 is commit c6012cb** (release runs 045 to 048, record 039). It mends two faults
at the ports (record 039). The latency monitors take a new worst value only
when a measurement stops, so LINK_READ and PIVOT registers never show a
count still running. The loader discards the link beat that the source
still offers when a core reset ends, which AXI4-Stream obliges the source to
hold and which could be the abandoned job's beat 0 (interface, section Link
stream). The bench checks both, and both checks fail on release 1.5's RTL.
`make signoff` now runs the scan shift and four-state reset simulations on
the final netlist at every level. Every level was laid out anew from
synthesis with its outline, macros, pins and grid unchanged. The
derivative's SRAM clocks take the grade's feeds, since on the new layout
they came 360.6 ps after the corner pin, and the ECO level's FRAME change was
made again on the new derivative with the same eight spares and 17 nets.
The digest of release 1.2's derivative DEF that the change checked up to
release 1.5, runs/nunki_clv_m4_release_1.2.sha256, stays in runs/ and is
used at commit 0d3fdf2 and earlier.
Recording runs 041 to 044 gave SIGNOFF PASS at all four levels, and the
project's own checks passed on their builds. In a clean clone of c6012cb
with build/ empty, `make signoff RELEASE=1` rebuilt the same layouts byte
for byte and gave SIGNOFF PASS at all four levels (runs 045 to 048), with
every own check passing. The grade now misses two of release 1.5's goals,
power and area, by small margins (Status).

Release 1.5 (0d3fdf2, record 035) recovered area and power on the grade,
to 2,877 hold buffers, 13,728 um2 of cells and 28.06 mW in the standard
cells on its layout. Release 1.4 (d40303a, record 029) added the grade,
built from copies of the locked RTL and bench with both patches of eco/
applied and judged at 1.000 ns. Each of them gave SIGNOFF PASS at all four
levels in its clean clone and builds from its own commit, with its digests in
runs/.

Release 1.3.2 (93dbe09, record 026) made the bench run the core clock at
the period that sign-off passes it.

Releases 1.5 (0d3fdf2), 1.4 (d40303a), 1.3.2 (93dbe09), 1.3.1 (0419111), 1.3 (db9e6a1), 1.2.1 (e473ae5), 1.2 (412f2f2),
1.1 (e1dd0d6) and 1.0 (7ba679a) build from their own commits, and no later
commit rewrites history.

## Targets and results

Runs 041, 042, 043 and 044 are the recording sign-offs of `nunki_clv`,
`nunki_clv_m4`, `nunki_clv_m4_eco` and `nunki_clv_m4_1ghz` on the layouts
of release 1.6 (record 039), each SIGNOFF PASS. "Its build" means the
project's own scripts on the build that the run read. In a clean clone of c6012cb, release runs 045 to 048 rebuilt the same four layouts byte for byte and gave SIGNOFF PASS with the recorded figures.

| Target | Specification | `nunki_clv` (NUM_MULT 2) | `nunki_clv_m4` (NUM_MULT 4) | `nunki_clv_m4_eco` | `nunki_clv_m4_1ghz` (1.0 GHz) |
|---|---|---|---|---|---|
| setup, SS with 5% OCV, both modes | met at 1.111 ns (1.000 ns for the grade) | +46.6 ps (run 041) | +31.3 ps (run 042) | +31.3 ps (run 043) | +24.3 ps at 1.000 ns (run 044) |
| hold, SS, TT and FF, both modes | met | +7.1 ps at FF, +25.5 at SS, +16.9 at TT (run 041) | +7.1 ps at FF, +26.0 at SS, +17.3 at TT (run 042) | +7.1 ps at FF (run 043) | +9.3 ps at FF, +22.5 at SS, +17.3 at TT (run 044) |
| clock skew, core_clk, all sinks with macros | at most 80 ps | 45.4 ps (its build) | 45.6 ps (its build) | 45.6 ps (its build) | 49.7 ps (its build) |
| insertion delay from the corner pin | at most 350 ps | 332.1 ps (its build) | 342.6 ps (its build) | 342.6 ps (its build) | 348.0 ps (its build) |
| port registers against the mean arrival | within 30 ps | 10.4 ps (its build) | 14.8 ps (its build) | 14.8 ps (its build) | 8.0 ps (its build) |
| SLVT share | at most 32% of cells | 3.8% (its build) | 3.8% (its build) | 3.8% (its build) | 1.1% (its build) |
| static IR drop, per rail | at most 2% | 0.91% VDD, 0.76% VSS, estimates (run 041) | 1.25% VDD, 1.00% VSS, estimates (run 042) | 1.25% VDD, 1.00% VSS, estimates (run 043) | 1.27% VDD, 1.02% VSS, estimates (run 044) |
| link read, both banks | at most 6 cycles | 4 (run 041) | 4 (run 042) | 4 (run 043) | 4 (run 044) |
| pivot loop, every block row | at most 17 cycles | 14, row 5: 9 (run 041) | 14, row 5: 9 (run 042) | 14, row 5: 9 (run 043) | 14, row 5: 9 (run 044) |
| throughput | 5,000 / 2,500 cycles a site at most | 4,284 (run 041) | 2,457 (run 042) | 2,457 (run 043) | 2,457, and 2,457 ns a site at most 2,500 (run 044) |
| multipliers; cycles times multipliers | 2 to 6 in the requirements, 2 and 4 accepted; at most 10,200 | 2; 8,568 (run 041) | 4; 9,828 (run 042) | 4; 9,828 (run 043) | 4; 9,828 (run 044) |
| cells after synthesis | about 50,000 at four multipliers; limit 100,000 | 68,429 (run 041) | 76,308 (run 042) | 76,519, a synthesis of the patched RTL for the equivalence check; the layout is the derivative's (run 043) | 80,288; 91,382 placed (run 044) |
| outline, fixed at RTL freeze | 52% starting utilization, 1.6:1 | 51.8%, 1.594; die 274.590 x 173.880 um (run 041) | 51.7%, 1.592; die 281.124 x 178.200 um (run 042) | the derivative's (run 043) | the derivative's; LEF equal to the derivative's, pin by pin (its build) |
| metal-only change | cells added, removed, moved, resized 0; V5 to M9 unchanged; nets rerouted at most those connected | none | none | 0, 0, 0, 0; 0 changes on V5 to M9; 17 nets of 17 (run 043) | none |
| spare cells | about 1% of the cells, every logic cell within about 25 um of a group | 44 groups, 704 cells (1.0%), farthest cell 23.9 um (its build) | 48 groups, 768 cells (1.0%), farthest cell 23.9 um (its build) | 8 of the 768 used, all listed; the rest as placed (its build) | 48 groups, 768 cells (1.0%), farthest cell 23.7 um (its build) |
| mutants, default draw; coverage | 26 of 30 and 14 of 20 in control; 90% lines and branches | 28 and 18; 99.5%, 98.9% (run 041) | 28 and 19; 99.5%, 98.9% (run 042) | 28 and 19; 99.5%, 98.9% (run 043) | 28 and 19; 99.5%, 98.9% (run 044) |
| bus plan | layout matches the table | matches (its build) | matches (its build) | matches (its build) | matches (its build) |
| power on the workload, TT | none | 63.8 mW, estimate (run 041) | 72.2 mW, estimate (run 042) | 72.2 mW, estimate (run 043) | 75.3 mW, estimate (run 044) |
| hold buffers, the grade | at most half of release 1.4's 7,813 (record 034's goal) | | | | 3,281 (run 044's build; 2,877 in release 1.5) |
| standard cells' power on the workload, TT, the grade | at least 5% under release 1.4's 29.54 mW (record 034's goal) | | | | 28.28 mW, -4.3%, missed; internal 18.63, switching 9.63, leakage 0.028 mW, estimate (run 044; 28.06 mW in release 1.5) |
| cell area, the grade | at least 3% under release 1.4's 14,328 um2 (record 034's goal) | | | | 13,905 um2, -2.95%, missed by 7 um2 (run 044; 13,728 um2 in release 1.5) |

The IR drop
rests on the SRAMs' stated power and a workload without cell delays, and
paths through the SRAMs on their typical-only timing views, so both are
estimates. The cell counts are 37% and 53% above the requirements'
estimate, which is made at four multipliers. The excess is the link buses'
stations and the engine's operand registers, and the specification lists the
cells of both levels by unit (section Sizes and margins).

## Status

Closed:
- Release 1.6, record 039: the monitors and the held link beat are mended
  in the RTL, and the bench's two new checks (monitor registers read in
  every fabric cycle in `regs`, a job behind a beat 0 held across a core
  reset in `core_reset`) fail on release 1.5's RTL at both multiplier
  counts and both periods and pass now, in Verilator and in the four-state
  simulator. Every level was laid out anew, and recording runs 041 to 044
  gave SIGNOFF PASS at all four levels, 28 checks each and 29 at the ECO
  level with [frozen] 13 of 13. The project's own checks passed on their
  builds: clock report, utilization, SLVT share, bus plan, floorplan and
  scan settings, spare cells, meeting count (21 and 20), late-reset window
  (20 of 20), at the grade the drop-in LEF (375 pins and every other line
  equal) and equivalence of the final netlist with the patched RTL, at the
  ECO level the spare list, the cone check and equivalence (EQUIVALENT), and
  at every level the chain trace, the scan shift through all nine chains
  and the four-state reset simulation on the final netlist. In a clean clone of c6012cb with build/ empty, `make signoff RELEASE=1` for each level, in two lanes side by side, rebuilt the same four layouts byte for byte (runs/release_1.6.sha256) and gave SIGNOFF PASS at all four levels (runs 045 to 048) in 5,337 s, and every make exited 0, so every own check passed.
- The integration notes (section Streams and bus plan) keep register
  slices off the link path, since the block discards only the one beat that
  the path offers when a core reset ends (3ca5e27, a change of the documents
  alone with no run; the figures above still come from runs 041 to 048).
- The grade's hold buffers stay within record 034's goal (3,281 against at
  most 3,906) and its setup above the +20 ps floor (+24.3 ps, run 044).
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
  is 99.5% of lines and 98.9% of branches at every level (runs 041 to 044).
  Caught of 30 over all modules and of 20 in control logic, each draw with
  its own `--out`; the default draw on the bench of release 1.6 (runs 041 to
  044), seed 3 at the base levels on it too (record 039), and the other
  seeds on release 1.5's bench (c2638bd, and 0d3fdf2 for the grade, record
  035):

  | Draw | `nunki_clv` | `nunki_clv_m4` | `nunki_clv_m4_eco` | `nunki_clv_m4_1ghz` |
  |---|---|---|---|---|
  | default | 28, 18 | 28, 19 | 28, 19 | 28, 19 |
  | seed 2, release 1.5's bench | 27, 19 | 27, 20 | not run | 27, 20 |
  | seed 3 | 25, 18 (below the bar) | 25, 17 (below the bar) | not run | 25, 17 on release 1.5's bench (below the bar) |
  | seed 4, release 1.5's bench | 29, 15 | 27, 15 | not run | 27, 16 |
  | seed 5, release 1.5's bench | 28, 18 | 28, 18 | not run | 28, 18 |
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
- The FRAME change (records 016 and 039): eight spare cells of group
  `spare_r0c0` and two moved pins of one read-multiplexer cell, made again
  on the derivative of release 1.6, no cell added, removed, moved
  or resized, fill included; V5 to M9, pins, outline and clock tree
  unchanged; 17 nets rerouted, exactly the nets that the change connects.

Open:
- The grade misses two of record 034's goals on the layout of release 1.6,
  listed in signoff/pending: standard-cell power 28.28 mW, 4.26% under
  release 1.4's against the 5% goal, and cell area 13,905 um2, 2.95% under
  against the 3% goal (7 um2). Release 1.5 met both on its layout (28.06 mW,
  13,728 um2). The changed RTL synthesizes to 621 more cells at the grade,
  and its SRAM inputs take 409 more hold buffers (record 039). No recovery
  was tried on the new layout.
- Mutant draws below the bar of 26 of 30, listed misses: `nunki_clv` seed 3,
  `nunki_clv_m4` seed 3 and `nunki_clv_m4_1ghz` seed 3, 25 of 30 each. On
  the bench of release 1.6 the seed 3 draws of both base levels give the same
  survivors again, which tb/README.rst judges unreachable at the ports; the
  grade's seed 3 draw was not repeated on this bench. Seeds 2, 4 and 5 and
  the ECO level's other draws were not repeated either; the default draw
  passes at every level (runs 041 to 044).
- The hand-off views and their read-back (`make views-check` and its
  variants) were not run on the layouts of release 1.6; their last passing
  read-back is release 1.5's (record 035).
- The grade's insertion delay stands 2.0 ps under its 350 ps limit (348.0 ps
  at `u_bank0.g_macro[8]`), the derivative's 7.4 ps. Hold at FF is +7.1 ps
  at both base levels.
- The layout tool's timing-model writer counts the speed-up of two gate
  inputs that carry one signal about twice (runs/views-readback.rst), which
  stands for any input whose hold path passes such a gate.
- Sign-off and the flow's timer differ by up to 13 ps at SRAM inputs and 9 ps
  at long scan hops (record 034); the ECO stage opens a round on every build
  for its 16 ps setup margin. The SRAM clock arrival lever, fences and useful
  skew were not tried on the grade.
- A monitor now shows only measurements that stop, so a link read or pivot
  loop that never completes leaves its register at its last worst value.

What the sign-off left out, from its notes, at every level:
- DRC on ASAP7 runs on about a fifth of the die's windows per draw (101 of
  504 for `nunki_clv`, 105 of 522 for `nunki_clv_m4`, runs 041 and 042). Markers in rules that
  stock blocks break too are not judged. The SRAMs are black boxes taken as
  their LEF pins, and ASAP7 has no LVS deck, so LVS traced metal and vias to
  the cells' pins.
- Some compare points of the RTL equivalence rest on 20,000 random cycles
  (447 in `nunki_clv`, 565 in `nunki_clv_m4`, runs 041 and 042), and equivalence was shown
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
because M6 and M7 are frozen (about 28 um of wire); the four-state reset
simulation of the RTL does not see a clock gate whose enable lacks the reset,
which only its netlist run catches; the clock-tree stage's own clock report,
on estimated wires, reads the insertion delay about 50 ps long, so only the
routed report is held to the targets; in `nunki_clv` the reciprocal sits in
the northeast corner, far from the multiplier array (runs/, record 007),
which the derivative's fences correct;
the Liberty models carry the layout tool's delays, which OpenSTA reads up to
12 ps more optimistically on the flat block (runs/, read-back of the views);
the bench checks test mode only through a reset and a job after it.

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
| doc/ | specification (plan.rst), interface, integration notes, design review, reference model, layout pictures, the sign-off reports of release 1.6's runs 047, 046, 045 and 048 (signoff_excerpt*.txt) |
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

- `make ci`: the test command, run by continuous integration in about 10
  minutes (9.1 for 3ca5e27 alone from a clean clone with an empty HOME; 9.8 for b550988, record 039): the model's self-test, `signoff run --only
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
  runs/signoff.csv, and the project's own checks, the scan shift and reset
  simulations on the level's final netlist among them (about 50 minutes
  from a clean checkout). `make signoff RELEASE=1` adds the release bars and, with no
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
