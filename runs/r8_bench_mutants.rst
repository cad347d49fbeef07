R8: bench on the RTL and the first mutant draw
===============================================

All twelve bench runs failed on the first integrated RTL. The causes and fixes:

- The bank array returns engine reads three or more cycles after it takes a request into its bank-side slot, flagged
  by rd_valid, while the engine's reader took data at a fixed two cycles. The reader now matches returns by rd_valid
  in request order and holds five beats.
- A PDU that ends where its header ends, a piece that starts on the data or PDU end, and an iSCSI PDU with a data
  segment length of 0 stalled the engine or ran it into the next PDU.
- tag_ready stayed high for one edge into a core reset, and seg_ready for three or four rx cycles, because each came
  from a flop cleared by the synchronous reset or by the crossing handshake. Both now fall with their reset.

``signoff run --only lock,design,bench`` at commit cfdb864:

::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        18 of 18 items passed, 86 s
    figures: bench_ingress_gbps=400 bench_latency_ns=17.01 bench_parked_gbps=400 bench_single_conn_gbps=167.82 bench_jumbo_gbps=217.33

With three engines the workload holds 400 Gb/s, so NUM_ENGINES stays at 3.

The first mutant draw at the same commit caught 24 of 30 (bar 85%) and 13 of 20 in control logic (bar 70%):

::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The survivors need better tests, not design changes. They are not answered yet:

- survivor 0 (all): rtl/drain_sched.sv:244: the value after 'end else if (give_back[e]) begin' stuck at 1 in 'end else if (grant_fire && engine_grant[e]) begin', in the logic of u_drain_sched.engine_bus
- survivor 14 (all): rtl/rx_regs.sv:59: u_rx_regs.quiet_done_q stuck at 1 in 'ring_req_seen && !ack_q && quiet_done_q', in the logic of u_rx_regs.access
- survivor 17 (all): rtl/tag_table.sv:119: u_tag_table.sweep_busy_q stuck at 1 in 'sweep_busy_q || install_valid_q', in the logic of u_tag_table.mem_ce_q
- survivor 18 (all): rtl/ctx_state.sv:116: u_ctx_state.mem_wdata_q[128] stuck at 0 (Yosys's $dff, pin Q, bit 128 of 138)
- survivor 20 (all): rtl/clock_mux.sv:12: u_occ_core.occ_clock_mux.select stuck at 0 at pin A of u_occ_core.occ_clock_mux.u_select_inv
- survivor 24 (all): rtl/cdc_mailbox.sv:34: '!acknowledge_seen' stuck at 1, in the logic of u_seg_fifo.u_drop_mailbox.src_ready
- survivor 93 (control): rtl/engine.sv:1259: the value after 'if (nvme_over_cap) begin' stuck at 0, in the logic of g_engine[2].u_engine.lost_after
- survivor 95 (control): rtl/engine.sv:1212: 'iscsi_opcode == ISCSI_DATA_IN' stuck at 1, in the logic of g_engine[0].u_engine.is_data
- survivor 97 (control): rtl/drain_sched.sv:212: 'chosen_final | (context_grant[c] & ctx_final[c])' stuck at 1 in 'chosen_final | (context_grant[c] & ctx_final[c])', in the logic of u_drain_sched.chosen
- survivor 102 (control): rtl/ring_node.sv:124: u_ring_node.to_rx stuck at 0 in '!to_rx', in the logic of u_ring_node.core_req
- survivor 103 (control): rtl/engine.sv:862: the value after 'lookup_pending <= 1'b0;' stuck at 0, in the logic of g_engine[1].u_engine.lookup_pending
- survivor 104 (control): rtl/drain_sched.sv:212: 'context_grant[c] & ctx_final[c]' inverted, in the logic of u_drain_sched.chosen_final
- survivor 108 (control): rtl/occ.sv:31: bit 0 of a constant inverted in 'if (!test_mode) begin', in the logic of u_occ_rx.occ_pulse (Yosys's $mux, pin A, bit 0 of 2)

Not run at this commit: coverage, gate-level simulation, and the four-state and scan shift simulations on the
three-engine netlist.
