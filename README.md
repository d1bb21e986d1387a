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

![nunki_clv_m4 placed, cells by unit](doc/layout_placed_m4.png)

The placed derivative `nunki_clv_m4`: bank 0 along the north edge and bank 1
along the south edge, the logic band between them with the link stream
entering on the west edge and the inverse stream leaving on the east edge,
the multiplier array, reciprocal and factorization unit side by side in the
north half of the band, the field, block and output buffers (FLD, BLK, OUT)
in the east third, and the clock, register block and scan pins in the
southwest corner. Each colour is one RTL unit. doc/layout_m4.png shows it
routed, and doc/layout_placed.png and doc/layout.png show `nunki_clv`.

**Release 1.1 is commit e1dd0d6.** From a clean clone of it, both levels
were rebuilt from synthesis and both release runs gave SIGNOFF PASS:
`signoff run signoff/nunki_clv_m4.toml --release` (runs/, record 011) and
`signoff run signoff/nunki_clv.toml --release` (record 012). The project's
own scripts passed on both builds.

Release 1.0 (commit 7ba679a, `nunki_clv` alone) gave SIGNOFF PASS in its
release run (runs/, record 009; doc/signoff_excerpt.txt now holds record
012's report, doc/signoff_excerpt_m4.txt record 011's). `nunki_clv`'s synthesized netlist and
routed DEF in release 1.1 are byte-identical to release 1.0's.

## Targets and results

| Target | Specification | `nunki_clv` (NUM_MULT 2) | `nunki_clv_m4` (NUM_MULT 4) |
|---|---|---|---|
| setup, SS with 5% OCV, both modes | met at 1.111 ns | +45.0 ps (run 012) | +45.2 ps (run 011) |
| hold, SS, TT and FF, both modes | met | +8.1 ps at FF (run 012) | +2.3 ps at FF (run 011) |
| clock skew, core_clk, all sinks with macros | at most 80 ps | 38.2 ps (clock report, run 012's build) | 48.3 ps (clock report, run 011's build) |
| insertion delay from the corner pin | at most 350 ps | 321.4 ps (run 012's build) | 331.9 ps (run 011's build) |
| port registers against the mean arrival | within 30 ps | 7.6 ps (run 012's build) | 6.3 ps (run 011's build) |
| SLVT share | at most 32% of cells | 3.5% (run 012's build) | 4.1% (run 011's build) |
| static IR drop, per rail | at most 2% | 0.91% VDD, 0.71% VSS, estimates (run 012) | 1.25% VDD, 1.00% VSS, estimates (run 011) |
| link read, both banks | at most 6 cycles | 4 (run 012) | 4 (run 011) |
| pivot loop, every block row | at most 17 cycles | 14, row 5: 9 (run 012) | 14, row 5: 9 (run 011) |
| throughput | 5,000 / 2,500 cycles a site at most | 4,284 (run 012) | 2,457 (run 011) |
| multipliers; cycles times multipliers | 2 to 6; at most 10,200 | 2; 8,568 (run 012) | 4; 9,828 (run 011) |
| cells after synthesis | about 50,000 at four multipliers; limit 100,000 | 68,262 (run 012) | 76,558 (run 011) |
| outline | 52% starting utilization, 1.6:1 | 51.8%, 1.594; die 47,746 um2 (run 012's build) | 51.7%, 1.592; die 50,096 um2 (run 011's build) |
| bus plan | layout matches the table | matches, every bus 100% on its layers (run 012's build) | matches (run 011's build) |
| power on the workload, TT | none | 63.7 mW, estimate (run 012) | 72.0 mW, estimate (run 011) |

"Run 011's build" and "run 012's build" mean the project's own scripts,
run on the builds that those release runs read (clean clone of e1dd0d6). The IR drop rests on the
SRAMs' stated power and a workload without cell delays, and paths through the
SRAMs on their typical-only timing views, so both are estimates. The cell
counts are 37% and 53% above the requirements' estimate, which is made at
four multipliers. The excess is the link buses' stations and the engine's
operand registers, and the specification lists the cells of both levels by
unit (section Sizes and margins).

## Status

Closed:
- `nunki_clv_m4` gave SIGNOFF PASS in its release run 011 (29 checks passed,
  the lock and all 30 recorded figures among them; frozen, antenna, rebuilt,
  levels and faults not applicable), and the project's scripts passed on the
  same build: clock report, utilization, SLVT share, bus plan by direction,
  floorplan and scan settings.
- `nunki_clv` gave SIGNOFF PASS in its release run 012 (29 checks passed, record 30 of 30),
  on a rebuild whose netlist and routed DEF are byte-identical to release
  1.0's, and the project's scripts passed on it with release 1.0's figures.
- CI runs both levels in 13 steps and passed from a clean clone of a73dd84
  with an empty HOME (24 minutes on a loaded machine). The scan shift simulation through all
  nine chains and the four-state reset simulation pass on both levels.

Open:
- `make signoff` and `make signoff-m4` were not run on the release clone in
  this release; the release runs make every check that they make, and the
  project's scripts ran on the same builds.
- signoff/pending holds one row, `views-check-m4`: the derivative's hand-off
  views pass their read-back except the
  standalone SDC at TT, whose single reference register reads hold 2.0 ps
  off the report, at the check's bound of 2.0 ps (runs/, read-back of the
  views, section Run 010).
- A fifth mutant survives on `nunki_clv_m4` (tb/README.rst).

What the sign-off left out, from its notes, at both levels:
- DRC on ASAP7 ran on about a fifth of the die's windows (101 of 504 for
  `nunki_clv`, 105 of 522 for `nunki_clv_m4`), with the default draw. Markers
  in rules that stock blocks break too are not judged. The SRAMs are black
  boxes taken as their LEF pins, and ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins.
- Some compare points of the RTL equivalence rest on 20,000 random cycles
  (461 in `nunki_clv`, 570 in `nunki_clv_m4`, in the assembler's adder and
  multiplier), and equivalence was shown with `scan_en` at 0.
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

Known weaknesses: four mutants survive that no test at the ports can reach
(tb/README.rst says why for each); the four-state reset simulation of the
RTL does not see a clock gate whose enable lacks the reset, which only its
netlist run catches; the clock-tree stage's own clock report, on estimated
wires, reads the insertion delay about 50 ps long, so only the routed report
is held to the targets; in `nunki_clv` the reciprocal sits in the northeast
corner, 156 um on average from the multiplier array (runs/, record 007),
which the derivative's fences correct; in `nunki_clv_m4` the pin placer put
the link data pins at the north end of the band, about 60 um above the
loader's fence, and hold at FF has 2.3 ps to spare, with no ECO run to widen
either; the Liberty models carry the layout tool's delays, which OpenSTA
reads up to 12 ps more optimistically on the flat block (runs/, read-back of
the views).

## Hand-off views

`make views` writes the GDS that sign-off read, a LEF abstract, Liberty
models at SS and FF, the routed netlist and a copy with supply pins, SPEF at
SS, TT and FF and a standalone SDC per mode under build/views, from the
signed-off database. `make views-check` reads each back and fails on a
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
  runs/signoff.csv, and the project's own checks (about 52 minutes from a
  clean checkout).
- `make signoff-record`: the same sign-off, writing its figures into
  runs/signoff.csv; run it on purpose after a change that moves them.
- `make views`, `make views-check`: the hand-off views and their read-back.
- `make unit-map`, `make unit-sizes`: the placed cells and the synthesized
  cells by unit.
- `make -f tb/bench.mk bench`: the twelve bench runs in Verilator.
- `make place`, `make route`, `make gds`: the flow to a stage, under build/.
- `python3 model/gen_cases.py`: regenerates tests/cases.
