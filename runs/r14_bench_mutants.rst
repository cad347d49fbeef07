R14: bench, mutants and coverage at commit 294741e
==================================================

Between R8 and this run the bench gained checks for the survivors of the first draw, a reference model that fails any
drop report of a connection cut by an rx reset, a quiet period after each reset in which no register access may
answer, bars on the throughput figures, a change of test_mode with a west transfer held across it, and a zero-length
close after the drain has caught up inside a PDU. Two of those checks failed on the RTL of their time and were kept:

- reset_rx at e17780c: the writer sent an island drop report for a context that an rx reset had closed, once the
  reset handshake had ended. Fixed at 3a89863.
- handoff at 1e2fe67: a zero-length close that found the drain at rcv_nxt inside a PDU released the context without
  ``ST_PDU_TRUNCATED``. Fixed at 294741e.

``signoff run --only design,bench,mutants,coverage`` at 294741e:

::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        18 of 18 items passed
    all: 96.667 % (at least 85), 29 of 30 caught (2 set aside)
    control: 70 % (at least 70), 14 of 20 caught
    figures: bench_ingress_gbps=400 bench_latency_ns=18.01 bench_parked_gbps=400
             bench_single_conn_gbps=165.09 bench_jumbo_gbps=218.01

The control bar is met with nothing to spare. The seven survivors, with the reason none of them shows at the ports
in the bench's stimulus. Where the reason is an argument and not a simulation, it says so.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the ports do not show it
   * - 20, core OCC clock mux select stuck at 0
     - The mux then gives the gated functional clock or scan_clk, and the gate is shut whenever the select would be
       high under the test rules. Covered by the OCC netlist simulation, not by the bench.
   * - 94, ``lost_after`` in the over-cap branch
     - The decision step sets the flag again for every over-cap PDU. A copy with the mutant in all engines passed
       digests.
   * - 96, iSCSI ``is_data`` forced
     - An iSCSI lookup leaves only after the opcode names Data-In, because the tag byte is never in the first 16-byte
       piece. A copy with the mutant in all engines passed.
   * - 97, beat reader ``flight_live`` without its reset
     - Each entry is rewritten at its grant before a return reads it. Argument only.
   * - 98 and 103, ``chosen_final`` forced and inverted
     - The grant's copy of the final flag is used only in the grant cycle and the one after, before an engine can
       stop. Argument only.
   * - 109, ``word_block`` forced in one engine
     - It only slows that engine, and every throughput figure with a bar is limited by the ingress.

These stay listed as weaknesses of the bench. Survivors 97, 98 and 103 rest on reasoning that no test has shown.
