{
 "top": "ssbm",
 "files": [
  "rtl/ssbm_pkg.sv",
  "rtl/cdc_fifo.sv",
  "rtl/cdc_reset_handshake.sv",
  "rtl/chan_csa.sv",
  "rtl/chan_tap_product.sv",
  "rtl/channelizer.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/corr_accum.sv",
  "rtl/corr_history.sv",
  "rtl/corr_lane.sv",
  "rtl/corr_pilots.sv",
  "rtl/corr_square.sv",
  "rtl/correlator.sv",
  "rtl/decimator.sv",
  "rtl/dl_pipe.sv",
  "rtl/fft.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_multiply.sv",
  "rtl/fft_twiddle_rom.sv",
  "rtl/ingest.sv",
  "rtl/loop_multiplier.sv",
  "rtl/loop_unit.sv",
  "rtl/mixer.sv",
  "rtl/nco.sv",
  "rtl/nco_rom.sv",
  "rtl/packer.sv",
  "rtl/reader.sv",
  "rtl/ref_dmrs.sv",
  "rtl/ref_pss.sv",
  "rtl/ref_sss.sv",
  "rtl/reg_file.sv",
  "rtl/reset_tree.sv",
  "rtl/result_arbiter.sv",
  "rtl/ring_node.sv",
  "rtl/rst_sync.sv",
  "rtl/sample_fifo_read.sv",
  "rtl/sample_fifo_write.sv",
  "rtl/settings_rx.sv",
  "rtl/settings_tx.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x256.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_2clk_64x64.sv",
  "rtl/ssbm.sv",
  "rtl/symbol_bank.sv",
  "rtl/sync_2ff.sv",
  "rtl/weight_arbiter.sv",
  "rtl/wu_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_fb",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_dl",
   "period_ns": 2.0345,
   "target_ns": 2.0345
  },
  {
   "port": "clk_ring",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fb_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ssbm_tb",
  "files": [
   "tb/ssbm_tb_pkg.sv",
   "tb/ssbm_tb_ring.sv",
   "tb/ssbm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=single",
   "+test=rst_core +verilator+rand+reset+2 +verilator+seed+3",
   "+test=rst_fb",
   "+test=rst_ring",
   "+test=early_strobe",
   "+test=out_of_band",
   "+test=full_scale",
   "+test=backpressure",
   "+test=ring_meet",
   "+test=bank_lost",
   "+test=rst_core_ring +verilator+rand+reset+2 +verilator+seed+2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/ssbm_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeram_256x128",
  "fakeram7_256x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_post_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}