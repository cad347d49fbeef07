{
 "top": "eupheme_rxde",
 "files": [
  "rtl/rxde_pkg.sv",
  "rtl/bank_arbiter.sv",
  "rtl/bank_array.sv",
  "rtl/beat_reader.sv",
  "rtl/cdc_mailbox.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/core_regs.sv",
  "rtl/crc32c_beat.sv",
  "rtl/ctx_state.sv",
  "rtl/drain_sched.sv",
  "rtl/egress.sv",
  "rtl/engine.sv",
  "rtl/eupheme_rxde.sv",
  "rtl/ingress.sv",
  "rtl/line_rotator.sv",
  "rtl/occ.sv",
  "rtl/peer_reset.sv",
  "rtl/placement_packer.sv",
  "rtl/ring_node.sv",
  "rtl/rr_arbiter.sv",
  "rtl/rx_regs.sv",
  "rtl/seg_fifo.sv",
  "rtl/sram_bank.sv",
  "rtl/sram_fifo.sv",
  "rtl/sram_state.sv",
  "rtl/sram_tag.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_reset.sv",
  "rtl/tag_table.sv",
  "rtl/writer.sv",
  "rtl/writer_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "rx_clk",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "ring_clk",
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
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "eupheme_rxde_tb",
  "files": [
   "tb/cells/AO22x2_ASAP7_75t_SL.v",
   "tb/cells/ICGx2_ASAP7_75t_SL.v",
   "tb/cells/INVx2_ASAP7_75t_SL.v",
   "tb/rxde_ref_pkg.sv",
   "tb/eupheme_rxde_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=1",
   "+test=reorder +seed=1",
   "+test=contexts +seed=1",
   "+test=digests +seed=1",
   "+test=handoff +seed=1",
   "+test=ring +seed=1",
   "+test=reset_rx +seed=1",
   "+test=reset_core +seed=1",
   "+test=reset_ring +seed=1",
   "+test=reset_min +seed=1",
   "+test=envelope +seed=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/rxde_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram_32x46",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
