{
 "top": "mud_tile",
 "files": [
  "build/eco/tree/rtl/common/mud_pkg.sv",
  "build/eco/tree/rtl/common/mud_clock_gate.sv",
  "build/eco/tree/rtl/common/mud_sram_256x128.sv",
  "build/eco/tree/rtl/common/mud_sram_64x256.sv",
  "build/eco/tree/rtl/tile/mud_tile.sv",
  "build/eco/tree/rtl/tile/mud_tile_accumulate.sv",
  "build/eco/tree/rtl/tile/mud_tile_compressor.sv",
  "build/eco/tree/rtl/tile/mud_tile_diag_walker.sv",
  "build/eco/tree/rtl/tile/mud_tile_estimate_file.sv",
  "build/eco/tree/rtl/tile/mud_tile_lane.sv",
  "build/eco/tree/rtl/tile/mud_tile_link_rx.sv",
  "build/eco/tree/rtl/tile/mud_tile_prefix_adder.sv",
  "build/eco/tree/rtl/tile/mud_tile_ring_stage.sv",
  "build/eco/tree/rtl/tile/mud_tile_step.sv"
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
   "build/eco/tree/rtl/common/mud_pkg.sv",
   "build/eco/tree/rtl/common/mud_reset_sync.sv",
   "build/eco/tree/rtl/common/mud_sram_128x64.sv",
   "build/eco/tree/rtl/common/mud_sync2.sv",
   "build/eco/tree/rtl/head/mud_head.sv",
   "build/eco/tree/rtl/head/mud_head_booth.sv",
   "build/eco/tree/rtl/head/mud_head_compressor.sv",
   "build/eco/tree/rtl/head/mud_head_config.sv",
   "build/eco/tree/rtl/head/mud_head_csa.sv",
   "build/eco/tree/rtl/head/mud_head_erase.sv",
   "build/eco/tree/rtl/head/mud_head_finalize.sv",
   "build/eco/tree/rtl/head/mud_head_llr.sv",
   "build/eco/tree/rtl/head/mud_head_llr_fifo.sv",
   "build/eco/tree/rtl/head/mud_head_multiply.sv",
   "build/eco/tree/rtl/head/mud_head_reciprocal.sv",
   "build/eco/tree/rtl/head/mud_head_table.sv",
   "build/eco/tree/rtl/head/mud_head_tags.sv",
   "build/eco/tree/rtl/top/mud_cmd_delay.sv",
   "build/eco/tree/rtl/top/mud_link_frontend.sv",
   "build/eco/tree/rtl/top/mud_llr_stage.sv",
   "build/eco/tree/rtl/top/mud_re_sequencer.sv",
   "build/eco/tree/rtl/top/mud_reg_counter.sv",
   "build/eco/tree/rtl/top/mud_reg_port.sv",
   "build/eco/tree/rtl/top/mud_reset_stage.sv",
   "build/eco/tree/rtl/top/mud_seq_arrival.sv",
   "build/eco/tree/rtl/top/mud_skid_buffer.sv",
   "build/eco/tree/rtl/top/mud_top.sv",
   "build/eco/tree/tb/mud_tb_pkg.sv",
   "build/eco/tree/tb/mud_tb.sv",
   "build/eco/tree/tb/mud_tb_link.sv",
   "build/eco/tree/tb/mud_tb_llr.sv",
   "build/eco/tree/tb/mud_tb_reg.sv"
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
   "+test=vectors",
   "+test=layers"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_tile0"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/tree/model/mud_model.py",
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
