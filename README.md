# Nunki-CLV

Nunki-CLV is the clover-term builder of a lattice QCD accelerator. For every
lattice site it reads the 56 gauge links around the site from a 128-bit
AXI4-Stream, forms the field strength of the six planes from the four-leaf
clover, assembles two 6x6 Hermitian chiral blocks, factors and inverts them in
binary32, and sends the inverses out on a second stream. Software controls it
over AHB-Lite. It is one flat ASAP7 block at 900 MHz with 21 SRAM macros. Two
levels are built from the same RTL and pins: `nunki_clv` with two FP32
multipliers (about 68,000 cells, 4,284 cycles a site) and the planned speed
grade `nunki_clv_m4` with four (about 77,000 cells, 2,457 cycles a site).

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

**Release 1.2 is commit 412f2f2.** Both levels are ready for metal-only ECOs:
each outline is a constant of its settings, every pin has a fixed place in a
fixed order from the data flow, and spare-cell groups stand on a grid over
the core. From a clean clone, both levels were rebuilt from synthesis, and
`make signoff RELEASE=1` and `make signoff-m4 RELEASE=1` gave SIGNOFF PASS
(runs/, record 014), with the project's own scripts passing. The
figures below come from those runs and their builds.

Release 1.1 (commit e1dd0d6) and release 1.0 (commit 7ba679a) build from
their own commits, which hold their own flow and limits. Release 1.1 was
rebuilt so in a clean clone for its release runs (runs/, records 011 and 012),
and no later commit rewrites history.

## Targets and results

| Target | Specification | `nunki_clv` (NUM_MULT 2) | `nunki_clv_m4` (NUM_MULT 4) |
|---|---|---|---|
| setup, SS with 5% OCV, both modes | met at 1.111 ns | +55.1 ps (run 014) | +36.4 ps (run 015) |
| hold, SS, TT and FF, both modes | met | +9.1 ps at FF (run 014) | +13.4 ps at FF (run 015) |
| clock skew, core_clk, all sinks with macros | at most 80 ps | 47.4 ps (clock report, run 014's build) | 60.0 ps (clock report, run 015's build) |
| insertion delay from the corner pin | at most 350 ps | 333.0 ps (run 014's build) | 337.2 ps (run 015's build) |
| port registers against the mean arrival | within 30 ps | 7.4 ps (run 014's build) | 9.5 ps (run 015's build) |
| SLVT share | at most 32% of cells | 3.1% (run 014's build) | 3.6% (run 015's build) |
| static IR drop, per rail | at most 2% | 0.91% VDD, 0.73% VSS, estimates (run 014) | 1.25% VDD, 1.00% VSS, estimates (run 015) |
| link read, both banks | at most 6 cycles | 4 (run 014) | 4 (run 015) |
| pivot loop, every block row | at most 17 cycles | 14, row 5: 9 (run 014) | 14, row 5: 9 (run 015) |
| throughput | 5,000 / 2,500 cycles a site at most | 4,284 (run 014) | 2,457 (run 015) |
| multipliers; cycles times multipliers | 2 to 6; at most 10,200 | 2; 8,568 (run 014) | 4; 9,828 (run 015) |
| cells after synthesis | about 50,000 at four multipliers; limit 100,000 | 68,262 (run 014) | 76,558 (run 015) |
| outline, fixed at RTL freeze | 52% starting utilization, 1.6:1 | 51.8%, 1.594; die 274.590 x 173.880 um, 47,746 um2 (run 014) | 51.7%, 1.592; die 281.124 x 178.200 um, 50,096 um2 (run 015) |
| spare cells | about 1% of the cells, every logic cell within about 25 um of a group | 44 groups, 704 cells (1.0%), farthest cell 23.7 um (run 014's build) | 48 groups, 768 cells (1.0%), farthest cell 23.9 um (run 015's build) |
| pins | fixed places from the data flow | the pin table of the integration notes (run 014's build) | the same (run 015's build) |
| bus plan | layout matches the table | matches (run 014's build) | matches (run 015's build) |
| power on the workload, TT | none | 63.9 mW, estimate (run 014) | 72.8 mW, estimate (run 015) |

"Run 014's build" and "run 015's build" mean the project's own scripts, run
by `make signoff` on the builds that those release runs read. The IR drop
rests on the SRAMs' stated power and a workload without cell delays, and
paths through the SRAMs on their typical-only timing views, so both are
estimates. The cell counts are 37% and 53% above the requirements'
estimate, which is made at four multipliers. The excess is the link buses'
stations and the engine's operand registers, and the specification lists the
cells of both levels by unit (section Sizes and margins).

## Status

Closed:
- Both levels gave SIGNOFF PASS in `make signoff RELEASE=1` and
  `make signoff-m4 RELEASE=1` from a clean clone (runs 014 and 015), with the
  spare cells in, the lock and every recorded figure among the passed checks,
  and the project's own scripts passed in the same runs: clock report,
  utilization, SLVT share, bus plan by direction, floorplan, pins, scan
  settings and spare cells.
- Hold at FF is +9.1 ps and +13.4 ps, against +8.1 and +2.3 ps in release
  1.1. The derivative's +2.3 ps of release
  1.1 came from repairing hold on global-route wires, which read the SRAM
  write-data wires slower than extraction; the ECO stage now repairs below
  8 ps on the extracted wires (runs/, record 013).
- The hand-off SDC is written per mode and corner on sign-off's parasitics,
  and the read-back of both levels' views passes (runs/, read-back of the
  views). signoff/pending was empty at the release commit.
- DRC ran with four more seeds at each level beside the default draw (runs/,
  record 014).
- CI runs both levels in 13 steps and passed from a clean clone with an
  empty HOME: of 412f2f2 in 53 minutes beside the release run and the DRC
  draws, and of a2dee4d alone in 18 minutes.

Open, each a row of signoff/pending added after the release commit
(`mutant-m4-left-ready`, `mutants-m4-seed2`, `mutants-m4-seed3`):
- The derivative's mutant draws of seeds 2 and 3 fail the mutant check's bar
  (25 and 23 of 30 caught, against 26). Four survivors over the three draws
  are reachable and are listed misses: the `left_ready` clear of the default
  draw, which only slows the derivative to 2,892 cycles a site and which the
  locked bench's 5,000-cycle limit does not catch, a NaN test of lane 0's
  adder, the last bit of the reciprocal for about one significand in 8,000,
  and the core reset synchronizer in test mode, which the bench never
  drives. Each needs a change of the locked testbench or its cases, given in
  tb/README.rst. The release runs use the default draw, which passes.

What the sign-off left out, from its notes, at both levels:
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

Known weaknesses: four mutants of the default draw survive that no test at
the ports can reach (tb/README.rst says why for each); the four-state reset
simulation of the RTL does not see a clock gate whose enable lacks the reset,
which only its netlist run catches; the clock-tree stage's own clock report,
on estimated wires, reads the insertion delay about 50 ps long, so only the
routed report is held to the targets; in `nunki_clv` the reciprocal sits in
the northeast corner, far from the multiplier array (runs/, record 007),
which the derivative's fences correct; the insertion delay now stands 17.0 ps
and 12.8 ps under its 350 ps limit, at an SRAM clock pin of bank 0;
the Liberty models carry the layout tool's delays, which OpenSTA reads up to
12 ps more optimistically on the flat block (runs/, read-back of the views);
the scan chain trace reads a copy of the netlist without the spare cells,
because the locked tracer counts any scan flop off a chain as a fault. The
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
build/nunki_clv_m4/views. doc/integration.rst has the notes for the
top-level owner, with the derivative's figures beside `nunki_clv`'s.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review, reference model, sign-off excerpt |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit benches, scan and reset benches, macro models |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the functional and shift modes |
| flow/ | layout and view scripts, one per stage, and the derivative's settings |
| scripts/ | the project's own checks, the unit map and the CI script |
| signoff/ | sign-off configurations of both levels, locked limits and pending list |
| designs/ | the derivative's design file, which defines NUNKI_NUM_MULT as 4 |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and steps |
| runs/ | run table and run records |

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in tools/README.rst. Every target below builds
`nunki_clv`. The same target with `-m4` appended (`make signoff-m4`,
`make place-m4`) builds `nunki_clv_m4` in build/nunki_clv_m4.

- `make ci`: the test command, run by continuous integration in about 20
  minutes: the model's self-test, `signoff run --only
  lock,design,bench,coverage,mutants`, the flow through placement with its
  checks of constraints, macros and supplies and of the floorplan and scan
  settings, equivalence of the placed netlist with the RTL, early sign-off of
  the placed design, and the reset and scan simulations; then, for
  `nunki_clv_m4`, `signoff run --only lock,design,bench`, the flow through
  placement with its checks, equivalence, early sign-off and the reset and
  scan simulations.
- `make signoff`: rebuilds to GDS and runs the whole sign-off, compared with
  runs/signoff.csv, and the project's own checks (about 50 minutes from a
  clean checkout). `make signoff RELEASE=1` adds the release bars.
- `make signoff-record`: the same sign-off, writing its figures into
  runs/signoff.csv; run it on purpose after a change that moves them.
- `make views`, `make views-check`: the hand-off views and their read-back.
- `make unit-map`, `make unit-sizes`: the placed cells and the synthesized
  cells by unit.
- `make -f tb/bench.mk bench`: the twelve bench runs in Verilator.
- `make place`, `make route`, `make gds`: the flow to a stage, under build/.
- `python3 model/gen_cases.py`: regenerates tests/cases.
