{
 "top": "nunki_clv",
 "files": [
  "rtl/nunki_pkg.sv",
  "rtl/nunki_assembler.sv",
  "rtl/nunki_buffer.sv",
  "rtl/nunki_cdc.sv",
  "rtl/nunki_clock_gate.sv",
  "rtl/nunki_clv.sv",
  "rtl/nunki_ctrl.sv",
  "rtl/nunki_engine.sv",
  "rtl/nunki_engine_eighth.sv",
  "rtl/nunki_engine_field.sv",
  "rtl/nunki_engine_lane.sv",
  "rtl/nunki_engine_reader.sv",
  "rtl/nunki_factor.sv",
  "rtl/nunki_fp_add.sv",
  "rtl/nunki_fp_mul.sv",
  "rtl/nunki_link_bank.sv",
  "rtl/nunki_link_select.sv",
  "rtl/nunki_loader.sv",
  "rtl/nunki_mularray.sv",
  "rtl/nunki_outstream.sv",
  "rtl/nunki_recip.sv",
  "rtl/nunki_regs.sv",
  "rtl/nunki_reset_sync.sv",
  "rtl/nunki_sram_128x64.sv",
  "rtl/nunki_sram_256x64.sv",
  "rtl/nunki_sync.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "nunki_clv_tb",
  "files": [
   "tb/nunki_link_source.sv",
   "tb/nunki_inv_sink.sv",
   "tb/nunki_ahb_master.sv",
   "tb/nunki_clv_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=short",
   "+test=regs",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=both_reset",
   "+test=cdc_reset",
   "+test=backpressure",
   "+test=framing",
   "+test=edge",
   "+test=stalls +seed=2"
  ],
  "timescale": "1ns/1ps",
  "defines": {
   "NUNKI_NUM_MULT": "4"
  }
 },
 "spec": "doc/plan.rst",
 "model": "model/nunki_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_site",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Latency Insensitiveness in Adaptive Communication Channels: A Physical Design Perspective"
  ]
 },
 "defines": {
  "NUNKI_NUM_MULT": "4"
 }
}
