# Nunki-CLV

Nunki-CLV is the clover-term builder of a lattice QCD accelerator. For every
lattice site it reads the 56 gauge links around the site from a 128-bit
AXI4-Stream, forms the field strength of the six planes from the four-leaf
clover, assembles two 6x6 Hermitian chiral blocks, factors and inverts them in
binary32, and sends the inverses out on a second stream. Software controls it
over AHB-Lite. It is one flat ASAP7 block at 900 MHz with 21 SRAM macros.

![placed layout](doc/layout_placed.png)

The picture is the placed design of run 001 (bank 0 along the north edge,
bank 1 along the south edge, the logic band between them, the three buffers in
the east third).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 900 MHz at SS, 33 ps setup uncertainty, 5% OCV | +23.2 ps placed, ideal clocks | 001 |
| setup and hold with OCV at SS, hold at FF | met | not yet timed after a clock tree | |
| clock skew | at most 80 ps | no clock tree yet | |
| insertion delay | at most 350 ps | no clock tree yet | |
| SLVT share | at most 32% of cells | 2.8% placed | 001 |
| static IR drop | at most 2% per rail | not run | |
| link read | at most 6 cycles | 4, both banks (bench, RTL) | bench |
| pivot loop | at most 17 cycles | 14, rows 0 to 4; 9, row 5 (bench, RTL) | bench |
| throughput | at most 5,000 cycles a site | 4,284 (bench, RTL, `NUM_MULT` = 2) | bench |
| multipliers | 2 to 6 | 2 | bench |
| cells | about 50,000 | 70,115 after synthesis | 001 |
| starting utilization, aspect | 52%, 1.6:1 | 51.97%, 1.599 | 001 |

Bench figures are from `signoff run signoff/nunki_clv.toml --only
lock,design,bench` on commit 374b3c7. The run numbers refer to runs/.

## Status

Closed: the specification, the reference model, the full RTL at full size,
the self-checking bench (twelve runs, passing on the RTL), the constraints of
both modes, and the flow through detailed placement with scan chains.

Open: the clock tree, routing, GDS and the whole sign-off run. The block is
not signed off. The open items and their figures are listed in
signoff/pending and tb/pending.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface, design review, reference model |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit benches, macro models |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC of the functional and shift modes |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, limits and pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, and their versions |
| runs/ | run table and run records |

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in tools/README.rst.

- `make ci`: the test command, run by continuous integration: the model's
  self-test, `signoff run --only lock,design,bench,coverage,mutants`, the
  flow through placement with its checks, equivalence of the placed netlist,
  early sign-off, and the reset and scan simulations.
- `make -f tb/bench.mk bench`: the twelve bench runs in Verilator.
- `make place`: synthesis through detailed placement under build/.
- `python3 model/gen_cases.py`: regenerates tests/cases.

The block is one flat level, so no flat timing across a hierarchy is needed.
