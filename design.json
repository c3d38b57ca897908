{
 "top": "dibang_rwv",
 "files": [
  "rtl/rwv_pkg.sv",
  "rtl/rwv_gf_pkg.sv",
  "rtl/dibang_rwv.sv",
  "rtl/rwv_async_fifo.sv",
  "rtl/rwv_clock_gate.sv",
  "rtl/rwv_clock_mux.sv",
  "rtl/rwv_compare.sv",
  "rtl/rwv_core_regs.sv",
  "rtl/rwv_domain_ctrl.sv",
  "rtl/rwv_front_end.sv",
  "rtl/rwv_grader.sv",
  "rtl/rwv_locator.sv",
  "rtl/rwv_locator_arbiter.sv",
  "rtl/rwv_record_queue.sv",
  "rtl/rwv_record_scanner.sv",
  "rtl/rwv_ref_bank.sv",
  "rtl/rwv_ref_buffer.sv",
  "rtl/rwv_reset_sync.sv",
  "rtl/rwv_ring_node.sv",
  "rtl/rwv_slot_table.sv",
  "rtl/rwv_sram.sv",
  "rtl/rwv_sync.sv",
  "rtl/rwv_syndrome_engine.sv",
  "rtl/rwv_track.sv",
  "rtl/rwv_word_feeder.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.407,
   "target_ns": 7.407
  },
  {
   "port": "clk_rda",
   "period_ns": 21.78,
   "target_ns": 21.78
  },
  {
   "port": "clk_rdb",
   "period_ns": 21.78,
   "target_ns": 21.78
  },
  {
   "port": "clk_ring",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "clk_scan",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dibang_rwv_tb",
  "files": [
   "tb/rwv_tb_code_pkg.sv",
   "tb/rwv_tb_pairs_pkg.sv",
   "tb/dibang_rwv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/rs_codewords.hex",
   "tests/cases/locator_cases.hex",
   "tests/cases/grading_cases.hex"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=restart",
   "+test=instep",
   "+test=errors",
   "+test=resets",
   "+test=ringreset",
   "+test=backpressure",
   "+test=xcheck",
   "+test=testclock",
   "+test=margin",
   "+test=margin_resets",
   "+test=intake"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rwv_model/__init__.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/dibang_rwv.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_track_byte",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}