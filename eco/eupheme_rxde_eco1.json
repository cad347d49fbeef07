{
 "top": "eupheme_rxde",
 "files": [
  "build/eupheme_rxde_eco1/src/rtl/rxde_pkg.sv",
  "build/eupheme_rxde_eco1/src/rtl/bank_arbiter.sv",
  "build/eupheme_rxde_eco1/src/rtl/bank_array.sv",
  "build/eupheme_rxde_eco1/src/rtl/beat_reader.sv",
  "build/eupheme_rxde_eco1/src/rtl/cdc_mailbox.sv",
  "build/eupheme_rxde_eco1/src/rtl/clock_gate.sv",
  "build/eupheme_rxde_eco1/src/rtl/clock_mux.sv",
  "build/eupheme_rxde_eco1/src/rtl/core_regs.sv",
  "build/eupheme_rxde_eco1/src/rtl/crc32c_beat.sv",
  "build/eupheme_rxde_eco1/src/rtl/ctx_state.sv",
  "build/eupheme_rxde_eco1/src/rtl/drain_sched.sv",
  "build/eupheme_rxde_eco1/src/rtl/egress.sv",
  "build/eupheme_rxde_eco1/src/rtl/engine.sv",
  "build/eupheme_rxde_eco1/src/rtl/eupheme_rxde.sv",
  "build/eupheme_rxde_eco1/src/rtl/ingress.sv",
  "build/eupheme_rxde_eco1/src/rtl/line_rotator.sv",
  "build/eupheme_rxde_eco1/src/rtl/occ.sv",
  "build/eupheme_rxde_eco1/src/rtl/peer_reset.sv",
  "build/eupheme_rxde_eco1/src/rtl/placement_packer.sv",
  "build/eupheme_rxde_eco1/src/rtl/ring_node.sv",
  "build/eupheme_rxde_eco1/src/rtl/rr_arbiter.sv",
  "build/eupheme_rxde_eco1/src/rtl/rx_regs.sv",
  "build/eupheme_rxde_eco1/src/rtl/seg_fifo.sv",
  "build/eupheme_rxde_eco1/src/rtl/sram_bank.sv",
  "build/eupheme_rxde_eco1/src/rtl/sram_fifo.sv",
  "build/eupheme_rxde_eco1/src/rtl/sram_state.sv",
  "build/eupheme_rxde_eco1/src/rtl/sram_tag.sv",
  "build/eupheme_rxde_eco1/src/rtl/sync_bit.sv",
  "build/eupheme_rxde_eco1/src/rtl/sync_reset.sv",
  "build/eupheme_rxde_eco1/src/rtl/tag_table.sv",
  "build/eupheme_rxde_eco1/src/rtl/writer.sv",
  "build/eupheme_rxde_eco1/src/rtl/writer_queue.sv"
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
   "build/eupheme_rxde_eco1/src/tb/cells/AO22x2_ASAP7_75t_SL.v",
   "build/eupheme_rxde_eco1/src/tb/cells/ICGx2_ASAP7_75t_SL.v",
   "build/eupheme_rxde_eco1/src/tb/cells/INVx2_ASAP7_75t_SL.v",
   "build/eupheme_rxde_eco1/src/tb/rxde_ref_pkg.sv",
   "build/eupheme_rxde_eco1/src/tb/eupheme_rxde_tb.sv"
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
 "model": "build/eupheme_rxde_eco1/src/tb/rxde_ref_pkg.sv",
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
