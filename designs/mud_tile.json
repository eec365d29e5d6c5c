{
 "top": "mud_tile",
 "files": [
  "rtl/common/mud_pkg.sv",
  "rtl/common/mud_clock_gate.sv",
  "rtl/common/mud_sram_256x128.sv",
  "rtl/common/mud_sram_64x256.sv",
  "rtl/tile/mud_tile.sv",
  "rtl/tile/mud_tile_accumulate.sv",
  "rtl/tile/mud_tile_compressor.sv",
  "rtl/tile/mud_tile_diag_walker.sv",
  "rtl/tile/mud_tile_estimate_file.sv",
  "rtl/tile/mud_tile_lane.sv",
  "rtl/tile/mud_tile_link_rx.sv",
  "rtl/tile/mud_tile_prefix_adder.sv",
  "rtl/tile/mud_tile_ring_stage.sv",
  "rtl/tile/mud_tile_step.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mud_tb",
  "files": [
   "rtl/common/mud_pkg.sv",
   "rtl/common/mud_reset_sync.sv",
   "rtl/common/mud_sram_128x64.sv",
   "rtl/common/mud_sync2.sv",
   "rtl/head/mud_head.sv",
   "rtl/head/mud_head_booth.sv",
   "rtl/head/mud_head_compressor.sv",
   "rtl/head/mud_head_config.sv",
   "rtl/head/mud_head_csa.sv",
   "rtl/head/mud_head_erase.sv",
   "rtl/head/mud_head_finalize.sv",
   "rtl/head/mud_head_llr.sv",
   "rtl/head/mud_head_llr_fifo.sv",
   "rtl/head/mud_head_multiply.sv",
   "rtl/head/mud_head_reciprocal.sv",
   "rtl/head/mud_head_table.sv",
   "rtl/head/mud_head_tags.sv",
   "rtl/top/mud_cmd_delay.sv",
   "rtl/top/mud_link_frontend.sv",
   "rtl/top/mud_llr_stage.sv",
   "rtl/top/mud_re_sequencer.sv",
   "rtl/top/mud_reg_counter.sv",
   "rtl/top/mud_reg_port.sv",
   "rtl/top/mud_reset_stage.sv",
   "rtl/top/mud_seq_arrival.sv",
   "rtl/top/mud_skid_buffer.sv",
   "rtl/top/mud_top.sv",
   "tb/mud_tb_pkg.sv",
   "tb/mud_tb.sv",
   "tb/mud_tb_link.sv",
   "tb/mud_tb_llr.sv",
   "tb/mud_tb_reg.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=nolead",
   "+test=loop",
   "+test=regs",
   "+test=reset_core,resume_split",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=errors,late_commit,silent_first,silent_slot,far_word,group_mismatch,gram_repeat,beyond_count,late_burst,late_reopen,second_gap,after_switch,between_halves,tail_wrap",
   "+test=backpressure",
   "+test=vectors"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_tile0"
 },
 "spec": "doc/specification.rst",
 "model": "model/mud_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mud_tile/config.mk",
  "sdc": [
   "constraints/mud_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
