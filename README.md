# Nunki-CLV

Nunki-CLV is the clover-term builder of a lattice QCD accelerator. For every
lattice site it reads the 56 gauge links around the site from a 128-bit
AXI4-Stream, forms the field strength of the six planes from the four-leaf
clover, assembles two 6x6 Hermitian chiral blocks, factors and inverts them in
binary32, and sends the inverses out on a second stream. Software controls it
over AHB-Lite. It is one flat ASAP7 block at 900 MHz with 21 SRAM macros and
about 68,000 cells.

![placed cells by unit](doc/layout_placed.png)

The placed design of the release: bank 0 along the north edge and bank 1
along the south edge, the logic band between them with the link stream
entering on the west edge and the inverse stream leaving on the east edge,
the field, block and output buffers (FLD, BLK, OUT) in the east third, and
the clock, register block and scan pins in the southwest corner. Each colour
is one RTL unit. doc/layout.png shows the routed design.

**Release 1.0 is commit 7ba679a.** Its release run (runs/, record 009) gave
SIGNOFF PASS with `signoff run signoff/nunki_clv.toml --release`, on the
build that `make signoff` made from a clean clone of the same layout (record
008), where the project's own scripts passed too.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup, SS with 5% OCV, both modes | met at 1.111 ns | +45.0 ps (func, SS) | sign-off, release run 009 |
| hold, SS, TT and FF, both modes | met | +8.1 ps (FF) | sign-off, release run 009 |
| clock skew, core_clk, all sinks with macros | at most 80 ps | 38.2 ps | clock report, run 008 |
| insertion delay from the corner pin | at most 350 ps | 321.4 ps | clock report, run 008 |
| port registers against the mean arrival | within 30 ps | 7.6 ps (sign-off, func at SS: 14.1 ps, within 55.6) | clock report, run 008; sign-off, run 009 |
| SLVT share | at most 32% of cells | 3.5% (2,841 of 80,254 cells) | SLVT script, run 008 |
| static IR drop | at most 2% per rail | 0.91% VDD, 0.71% VSS (estimates) | sign-off, release run 009 |
| link read | at most 6 cycles | 4, both banks | bench, release run 009 |
| pivot loop | at most 17 cycles | 14, rows 0 to 4; 9, row 5 | bench, release run 009 |
| throughput | at most 5,000 cycles a site | 4,284 | bench workload, release run 009 |
| multipliers, and cycles times multipliers | 2 to 6; at most 10,200 | 2; 8,568 | bench workload, release run 009 |
| cells | about 50,000 (the limits allow 100,000) | 68,262 after synthesis | sign-off size, release run 009 |
| outline | die area at most 47,746 um2 | 47,746 um2 (274.590 x 173.880 um) | sign-off goals, release run 009 |
| starting utilization, aspect | 52%, 1.6:1 | 51.8%, 1.594 | floorplan check, run 008 |
| bus plan | layout matches the table | every bus 100% on its planned layers in both directions; stations match | bus-plan script, run 008 |

Runs 008 and 009 read the same build, made by `make signoff` in a clean clone
of commit 43ae8a2, which differs from 7ba679a only in documents and run
records. The IR drop rests on the SRAMs' stated power and a workload without
cell delays, and paths through the SRAMs on their typical-only timing views,
so both are estimates. Power on the workload is 63.7 mW (estimate, TT).

The cell count is 36% above the requirements' estimate at the smallest
accepted `NUM_MULT`. The excess is the link buses' stations and the engine's
operand registers, and the specification lists the cells by unit (section
Sizes and margins).

## Status

Closed: the release run gave SIGNOFF PASS with 29 checks passed (frozen,
antenna, rebuilt, levels and faults not applicable), the lock among them and
all 30 recorded figures within 2% of run 008's, and the project's scripts
passed on the same build: clock report, utilization, SLVT share, bus plan by
direction, floorplan and scan settings. The hand-off views of that build
passed their read-back.
The scan shift simulation through all nine chains and the four-state reset
simulation pass in CI. signoff/pending is empty.

What the sign-off left out, from its notes:
- DRC on ASAP7 ran on 101 of the die's 504 windows, with the default draw
  (no `--seed`). 66,688 markers lie in 15 rules that stock blocks break too
  and are not judged. The SRAMs are black boxes taken as their LEF pins, and
  ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
- 461 of 52,154 compare points of the RTL equivalence rest on 20,000 random
  cycles (in the assembler's multiplier), and equivalence was shown with
  `scan_en` at 0.
- Crossings listed with a reason and not verified: `core_rst_n` in shift
  mode and `test_mode`. Gray coding, pulse widths and data stability are left
  to the bench.
- SRAM paths and the IR drop and power are estimates, one set of RC rules
  serves both corners, and glitch power is left out.

Known weaknesses: four mutants survive that no test at the ports can reach
(tb/README.rst says why for each); the four-state reset simulation of the
RTL does not see a clock gate whose enable lacks the reset, which only its
netlist run catches; the clock-tree stage's own clock report, on estimated
wires, reads the insertion delay about 50 ps long (371.5 ps), so only the
routed report is held to the targets; the reciprocal sits in the northeast
corner, 156 um on average from the multiplier array (runs/, record 007);
the Liberty models carry the layout tool's delays, which OpenSTA reads up to
12 ps more optimistically on the flat block (runs/, read-back of the views).

## Hand-off views

`make views` writes the GDS that sign-off read, a LEF abstract, Liberty
models at SS and FF, the routed netlist and a copy with supply pins, SPEF at
SS, TT and FF and a standalone SDC per mode under build/views, from the
signed-off database. `make views-check` reads each back and fails on a
difference (runs/, record views-readback). doc/integration.rst has the notes
for the top-level owner.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, design review, reference model, sign-off excerpt |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit benches, scan and reset benches, macro models |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the functional and shift modes |
| flow/ | layout and view scripts, one per stage |
| scripts/ | the project's own checks, the unit map and the CI script |
| signoff/ | sign-off configuration, locked limits and pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and steps |
| runs/ | run table and run records |

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in tools/README.rst.

- `make ci`: the test command, run by continuous integration in about 14
  minutes: the model's self-test, `signoff run --only
  lock,design,bench,coverage,mutants`, the flow through placement with its
  checks of constraints, macros and supplies and of the floorplan and scan
  settings, equivalence of the placed netlist with the RTL, early sign-off of
  the placed design, and the reset and scan simulations.
- `make signoff`: rebuilds to GDS and runs the whole sign-off with the
  project's own checks (about 52 minutes from a clean checkout).
- `make views`, `make views-check`: the hand-off views and their read-back.
- `make unit-map`, `make unit-sizes`: the placed cells and the synthesized
  cells by unit.
- `make -f tb/bench.mk bench`: the twelve bench runs in Verilator.
- `make place`, `make route`, `make gds`: the flow to a stage, under build/.
- `python3 model/gen_cases.py`: regenerates tests/cases.
