010: first sign-off of the four-multiplier derivative
=====================================================

``nunki_clv_m4`` is the released RTL with ``NUM_MULT`` = 4, built by the same
scripts in build/nunki_clv_m4 (commit fc08487). Its first placement already
fenced the multiplier array, the reciprocal and the factorization unit side
by side in the north half of the band. The flow went from synthesis to GDS in
5 minutes at 8 threads, with setup met at every stage and no router marker.
``make signoff-record-m4`` then ran the whole sign-off in 53 minutes::

   PASS  slack        36 of 36 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 3117 s
   FAIL  rtl          5 of 6 items passed, 3173 s
           fail registers: 580 of 18211 registers' next states differ from the RTL:
           u_engine.accumulate_part[1][0], ..., u_engine.leaf_sum[0] and 575 more
   SIGNOFF FAIL nunki_clv_m4 (not signed off): 27 passed; failed: rtl

With two lanes, the engine's ``lane_part`` gives each lane a constant part
flag, 0 for lane 0 and 1 for lane 1. The flag passes through the four-stage
delay line ``accumulate_part``, which has no reset. The RTL reader of the
sign-off folds the constant through the line, while synthesis keeps the four
registers, so that from an arbitrary start state the line's next states, and
the leaf-sum writes that compare against it, differ. From reset on they
agree, because the clock gate runs during reset and four core cycles flush
the line before the first accumulation. The design's own equivalence check
of the placed netlist, with registers not paired one to one, proved the
netlist equal to the RTL (``make equivalence-m4``, EQUIVALENT, exit 0). With
``NUM_MULT`` = 2 the flag follows the round and is not constant, so
``nunki_clv`` is not affected.

The fix was to list ``u_engine.accumulate_part*`` under ``[[retimed]]`` in
signoff/nunki_clv_m4.toml with that reason. What the line feeds then rests on
the sign-off's random runs. The RTL and the layout were not changed, and the
sign-off of the release clone (records 011 and 012) judges the entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nunki_clv``, run 008
     - ``nunki_clv_m4``, run 010
   * - setup slack, worst mode and corner
     - +45.0 ps (func SS, in the reciprocal)
     - +45.2 ps (func SS, in a multiplier of the array)
   * - hold slack, worst mode and corner
     - +8.1 ps (FF)
     - +2.3 ps (FF, a bank's write data into its macro)
   * - IR drop, VDD and VSS (estimates)
     - 0.91%, 0.71%
     - 1.25%, 1.00%
   * - clock latency, skew, port skew (sign-off, SS)
     - 296, 28.5, 21.2 ps
     - 295, 32.3, 22.4 ps
   * - skew, insertion, port spread (project's report, SS, SRAMs included)
     - 38.2, 321.4, 7.6 ps
     - 48.3, 331.9, 6.3 ps
   * - cells after synthesis, cell area after routing
     - 68,262, 12,387 um2
     - 76,558, 13,652 um2
   * - routed wire
     - 829,560 um
     - 891,459 um
   * - SLVT share
     - 3.5%
     - 4.1%
   * - power (estimate, TT)
     - 63.7 mW
     - 72.0 mW
   * - die
     - 47,746 um2
     - 50,096 um2

The bench gave 2,457 cycles a site (9,828 multiplier-cycles), link read 4
cycles from both banks and pivot loop 14 cycles (9 on row 5). The project's
clock report, SLVT share, utilization, floorplan and scan settings and bus
plan passed on this build. Not run or not checked: DRC ran on 105 of the
die's 522 windows with the default draw, and hold at FF has 2.3 ps to spare,
less than the 8 ps of ``nunki_clv``, with no ECO run to widen it.
