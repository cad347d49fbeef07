rtl/rxde_pkg.sv
rtl/sync_reset.sv
rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/occ.sv
rtl/cdc_mailbox.sv
rtl/peer_reset.sv
rtl/rr_arbiter.sv
rtl/sram_fifo.sv
rtl/sram_bank.sv
rtl/sram_tag.sv
rtl/sram_state.sv
rtl/seg_fifo.sv
rtl/ingress.sv
rtl/writer_queue.sv
rtl/line_rotator.sv
rtl/writer.sv
rtl/bank_arbiter.sv
rtl/bank_array.sv
rtl/drain_sched.sv
rtl/beat_reader.sv
rtl/crc32c_beat.sv
rtl/placement_packer.sv
rtl/engine.sv
rtl/ctx_state.sv
rtl/tag_table.sv
rtl/egress.sv
rtl/core_regs.sv
rtl/rx_regs.sv
rtl/ring_node.sv
rtl/eupheme_rxde.sv
tb/macros/fakeram_256x128.v
tb/macros/fakeram_256x64.v
tb/macros/fakeram_32x46.v
tb/macros/fakeregfile_64x64.v
tb/cells/AO22x2_ASAP7_75t_SL.v
tb/cells/ICGx2_ASAP7_75t_SL.v
tb/cells/INVx2_ASAP7_75t_SL.v
tb/rxde_ref_pkg.sv
tb/eupheme_rxde_tb.sv
