003: first whole sign-off on the routed design
==============================================

The first layout through the clock tree, routing, the ECO round (which had
nothing to repair) and the GDS merge, signed off with ``signoff run --record
-j 8`` in 41 minutes. Repair in the flow used the functional constraints at
SS and FF. The verdict was SIGNOFF FAIL with 25 checks passed and three
failed:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 32 pins over; worst u_outstream.u_gate/rebuffer331/A 0.349 ns (at most 0.32)
           fail slew/shift/SS: 32 pins over; worst u_outstream.u_gate/rebuffer331/A 0.349 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.036874 ns (at least 0), core_rst_n to u_cdc.u_core_reset_sync/meta$_DFF_P_/D; 2 of 51653 endpoints miss
           fail hold/shift/TT: -0.029549 ns (at least 0), core_rst_n to u_cdc.u_core_reset_sync/meta$_DFF_P_/D
           fail hold/shift/FF: -0.02738 ns (at least 0), core_rst_n to u_cdc.u_core_reset_sync/meta$_DFF_P_/D
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 70.959 ps (at most 60), u_bank1.macro_wdata[5][22]$_DFF_P_/CLK; 86 of 16807 pins over

Diagnosis.

- Electrical. The failing pins are buffers of the ``scan_en`` tree (their
  names carry ``u_outstream.u_gate``, the first module that the net enters)
  and a few scan enable pins. The flow timed only the functional mode, where ``scan_en`` is
  held at 0 by case analysis, so repair never saw the slew of its 17,000
  loads.
- Slack. In ``shift`` the reset synchronizers are bypassed and ``core_rst_n``
  and ``fabric_rst_n`` are inputs timed on their clocks, with a hold check at
  the first synchronizer stage. The functional constraints cut that hold
  check, so it was never repaired: the input arrives at the mean clock arrival
  and the flop is clocked about 40 ps later.
- Clocks. Each SRAM clock pin had been joined to the nearest leaf net of its
  own clock's tree. The leaf then drove the SRAM pin and up to 22 um of extra
  wire beside its registers, and its 86 sinks saw 71 ps of slew at TT.

Fixes, before the next run.

- Every stage from the clock tree on times both modes at both corners: one
  scene for each of ``func`` and ``shift`` at SS and FF. ``scan_en`` is free in
  ``shift``, so its tree is repaired for slew, and the reset inputs get their
  hold buffers.
- Each SRAM gets a clock buffer of its own beside its pin, fed from the net
  ahead of the nearest leaf, so it sits as deep in the tree as the registers
  and no leaf carries it.
- The clock gates are LVT ICGx4 and stand at the middle of the registers that
  they clock. With the SRAM buffers this took the mean register clock arrival
  after routing from 289 to 273 ps (the project's clock report at SS).

A run of ``signoff run --only slack,electrical,clocks`` on the new layout
passed all three groups (setup +34.4 ps, hold +6.8 ps). Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - After the fixes
   * - setup slack, worst mode and corner
     - +49.1 ps (func, SS)
     - +34.4 ps
   * - hold slack, worst
     - -36.9 ps (shift, SS)
     - +6.8 ps
   * - clock slew at TT
     - 71.0 ps
     - within 60 ps
   * - pins over the slew limit
     - 32
     - 0
   * - clock latency, skew, port skew (signoff, func SS)
     - 298, 36, 26 ps
     -
   * - IR drop
     - 1.90%
     -

Also seen: the IR drop of 1.90% against the specification's 2% leaves
little margin, and rests on the SRAMs' stated power, so it is an estimate.
