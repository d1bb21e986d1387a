# Nunki-CLV

Nunki-CLV is the clover-term builder of a lattice QCD accelerator. For every
lattice site it reads the 56 gauge links around the site from a 128-bit
AXI4-Stream, forms the field strength of the six planes from the four-leaf
clover, assembles two 6x6 Hermitian chiral blocks, factors and inverts them in
binary32, and sends the inverses out on a second stream. Software controls it
over AHB-Lite. It is one flat ASAP7 block at 900 MHz with 21 SRAM macros and
about 68,000 cells.

![routed layout](doc/layout.png)

The routed block of run 005: bank 0 along the north edge, bank 1 along the
south edge, the logic band between them with the link stream entering on the
west edge and the inverse stream leaving on the east edge, the three buffers
in the east third, and the clock, register block and scan pins in the
southwest corner.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup, SS with 5% OCV, both modes | met at 1.111 ns | +43.2 ps (worst of func and shift at SS) | sign-off, run 005 |
| hold, SS, TT and FF, both modes | met | +7.8 ps (worst of every mode and corner) | sign-off, run 005 |
| clock skew, core_clk, all sinks with macros | at most 80 ps | 29.9 ps | clock report, run 005 |
| insertion delay from the corner pin | at most 350 ps | 288.3 ps | clock report, run 005 |
| port registers against the mean arrival | within 30 ps | 11.4 ps | clock report, run 005 |
| SLVT share | at most 32% of cells | 2.1% (1,674 of 79,438 cells) | SLVT script, run 005 |
| static IR drop | at most 2% per rail | 0.92% on VDD, 6.5 mV (estimate) | sign-off, run 005 |
| link read | at most 6 cycles | 4, both banks | bench in sign-off run 005, RTL and netlists |
| pivot loop | at most 17 cycles | 14, rows 0 to 4; 9, row 5 | bench in sign-off run 005, RTL and netlists |
| throughput | at most 5,000 cycles a site | 4,284 | bench workload, sign-off run 005 |
| multipliers, and cycles times multipliers | 2 to 6; at most 10,200 | 2; 8,568 | bench workload, sign-off run 005 |
| cells | about 50,000 | 68,259 after synthesis | sign-off size |
| starting utilization, aspect | 52%, 1.6:1 | 51.8%, 1.594 | floorplan check |
| bus plan | layout matches the table | matches, after the table's layers were revised to the routing (runs/005) | bus-plan script, run 005 |

The sign-off figures come from `make signoff` (`signoff run
signoff/nunki_clv.toml --record` and the project's own scripts) on the
RTL and flow of commit b6b6bd5 (unchanged since but for a comment; a rebuild gave the same DEF byte for byte), recorded in runs/signoff.csv; run records are in runs/. The IR drop
rests on the SRAMs' stated power and a workload without cell delays, so it is
an estimate, as are paths through the SRAMs, whose timing views are typical
only.

The cell count is 37% above the requirements' estimate at the smallest
accepted `NUM_MULT`. The registers are kept as written (about 17,000, all
scan flops), and the engine's operand, product and leaf-sum registers are
wider than the estimate allowed for (runs/001).

## Status

Signed off: one whole run of `make signoff` (run 005) gave SIGNOFF PASS with
28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), and the project's own scripts passed: starting utilization,
clock skew and insertion, SLVT share, floorplan and scan settings, and the
bus plan after its layer column was revised to the routed design (runs/005).
The scan shift simulation through all nine chains and the four-state reset
simulation pass in CI.

Open: nothing of the sign-off. signoff/pending holds one row of the
project's own: the specification's limits plan 100,000 cells where the
requirements estimate about 50,000.

The RTL is frozen at d8c091e with the outline of doc/plan.rst (die 274.590 x
173.880 um). The block is one flat level, so no flat timing across a
hierarchy is needed.

Known weaknesses: four mutants survive that no test at the ports can reach
(tb/README.rst says why for each); the four-state reset simulation of the
RTL does not see a clock gate whose enable lacks the reset, which only its
netlist run catches; the bus-plan script counts a bus's wire on any layer
that its row names, not layer by direction; the IR drop and the SRAM paths
are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, design review, reference model |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit benches, scan and reset benches, macro models |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the functional and shift modes |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks and the CI script |
| signoff/ | sign-off configuration, locked limits and pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and steps |
| runs/ | run table and run records |

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in tools/README.rst.

- `make ci`: the test command, run by continuous integration in about 11
  minutes: the model's self-test, `signoff run --only
  lock,design,bench,coverage,mutants`, the flow through placement with its
  checks of constraints, macros and supplies and of the floorplan and scan
  settings, equivalence of the placed netlist with the RTL, early sign-off of
  the placed design, and the reset and scan simulations.
- `make signoff`: rebuilds to GDS and runs the whole sign-off with the
  project's own checks (about 45 minutes).
- `make -f tb/bench.mk bench`: the twelve bench runs in Verilator.
- `make place`, `make route`, `make gds`: the flow to a stage, under build/.
- `python3 model/gen_cases.py`: regenerates tests/cases.
