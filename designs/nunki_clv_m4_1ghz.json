{
 "top": "nunki_clv",
 "files": [
  "build/nunki_clv_m4_1ghz/rtl/nunki_pkg.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_assembler.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_buffer.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_cdc.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_clock_gate.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_clv.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_ctrl.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_engine.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_engine_eighth.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_engine_field.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_engine_lane.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_engine_reader.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_factor.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_fp_add.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_fp_mul.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_link_bank.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_link_select.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_loader.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_mularray.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_outstream.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_recip.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_regs.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_reset_sync.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_sram_128x64.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_sram_256x64.sv",
  "build/nunki_clv_m4_1ghz/rtl/nunki_sync.sv"
 ],
 "inc": [
  "build/nunki_clv_m4_1ghz/rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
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
   "build/nunki_clv_m4_1ghz/tb/nunki_link_source.sv",
   "build/nunki_clv_m4_1ghz/tb/nunki_inv_sink.sv",
   "build/nunki_clv_m4_1ghz/tb/nunki_ahb_master.sv",
   "build/nunki_clv_m4_1ghz/tb/nunki_clv_tb.sv"
  ],
  "inc": [
   "build/nunki_clv_m4_1ghz/tb"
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
   "constraints/func_1ghz.sdc"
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
