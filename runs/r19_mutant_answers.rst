R19: answers to the surviving control mutants
=============================================

R14 met the control bar of the mutants check with nothing to spare, 14 of 20, and left seven survivors. We answered
each with a bench case where the ports can show it, and with a proof or a written argument where they cannot. The RTL
is unchanged. The bench changes are at commits 1ce58d6, a8e3038, 8d0ece9 and b30ec48, and the proofs, run by
``make formal``, at 8d7b541.

Answers
-------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Survivor
     - Answer
     - Case or proof
   * - 109, ``word_block`` forced in engine 2
     - Seen at the ports. The engine loses a cycle in every 64-byte word, but every rate with a bar was held by the
       ingress, and a single connection stayed on engine 0 for the whole measured window.
     - envelope: six windows of 1,984 bytes are filled with eg_ready low and then drained, one engine per
       connection. The slowest connection gives ``FIGURE engine_gbps``, with a bar of 162 Gb/s derived in the
       specification (Performance envelope).
   * - 20, core OCC select stuck at 0 at the inverter
     - Equivalent under the test rules once one rule is added. The AO22 then gives gated_clk | (scan_clk & select),
       which differs only while the gated clock and the select are both high.
     - occ_select proof. It first failed: test_mode rose inside a high phase of core_clk and scan_en rose before
       that phase ended, which the written rules allowed, and the original mux cut the pulse short. The
       specification now asks for scan_en to rise at least one rx_clk period after test_mode, and the proof passes.
   * - 94, over-cap loss flag cleared in engine 2
     - Equivalent at the ports, by argument. The decision sets the flag again for every over-cap PDU. Before the
       decision it is read only when a close truncates the PDU inside its header digest, and then the engine is
       already stopping, the drain pointer and the saved fields other than the phase agree, and the saved word
       (LOST against HEADER) belongs to a final context at rcv_nxt, which is released and next bound fresh.
     - digests: a close 26 bytes into an over-cap PDU, after its length fields. A trace of the scratch RTL showed
       the path taken in engine 2, and the run passes with the mutant.
   * - 96, ``is_data`` forced for iSCSI in engine 0
     - Equivalent, by argument. ``is_data`` is read only in ``candidate``, with ``lookup_done``. An iSCSI lookup
       leaves only once byte 0 has named Data-In, because the ITT's low byte (byte 19) is never in the first 16-byte
       piece, and the length fields read the same byte 0.
     - No proof closed (see below). The digests run gives every engine non-data iSCSI PDUs with live tags and
       passes with the mutant.
   * - 97, beat reader live flags kept through reset
     - Equivalent. Each in-flight entry is written at its grant before a return reads it.
     - beat_reader_reset proof: the reader equals a copy in which any chosen set of the four flags keeps its value
       through a reset, assuming the reader's own two assertions and no bank return within two cycles of a reset
       (the bank array clears its return pipeline with the same reset).
   * - 98 and 103, the grant's final flag forced to 1
     - Equivalent. ``chosen_final`` reaches ``grant_final_q`` and the engine's ``cur_final_q`` only at a grant. The
       engine takes ``gnt_final`` into ``final_seen`` in the cycle after ``gnt_valid`` and ignores ``cur_final``
       then, and the next cycle's ``cur_final_q`` is the held context's own flag.
     - engine_checks proof: in the one cycle in which ``final_seen`` holds the grant's copy, ``stop_now`` is low, so
       ``truncate`` is not used. The same assertion one cycle later fails, since an engine can stop there.

The proofs run in SymbiYosys on the RTL units: PDR for the OCC and the reader, k-induction of depth 6 for the engine.
Each has a cover task that reaches the cases of interest (a capture pulse and a shift, a return from a stale entry,
a stop with truncation), and each was seen to fail with one of its rules removed.

Capture mode in the bench
-------------------------

No run had opened a capture window (``rtl/occ.sv`` lines 36 and 38 were uncovered). reset_core now runs a tag sweep
after a core reset in functional mode, then a second sweep broken by four captures (core OCC twice, rx OCC alone,
core OCC), and checks that the functional edges plus two for each core capture add up to the first count (259).
scan_clk is parked low while scan_en is high, so no shift moves a flop in the RTL or in a netlist with its chains.
The first version shifted on scan_clk, which clocks the core logic in the RTL but shifts the chains in a netlist,
and was replaced before the mutants run. The check does not catch mutant 20, as the proof says it cannot.

Hand mutation runs
------------------

Each mutant was applied to a copy of ``rtl/`` under ``build/`` (in the named engine only, through a renamed copy of
the module), and the bench built from it. The unmutated copy passed all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Change
     - Bench
     - Result
   * - 109 in engine 2, 0 and 1
     - 1ce58d6
     - envelope fails at 131.17, 133.68 and 134.36 Gb/s against 162 (unmutated 172.63)
   * - core OCC gives one pulse, ignores occ_core_en, never clears its window
     - b30ec48
     - reset_core fails at 262, 257 and 249 edges against 259
   * - 20
     - b30ec48
     - all runs pass
   * - 94
     - a8e3038
     - all runs pass, the new digests case included
   * - 96, 97 (all four flags), 98, 103
     - 1ce58d6
     - all runs pass

Sign-off
--------

``signoff run --only design,bench,coverage`` and ``--only mutants`` at b30ec48::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        18 of 18 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 127 s
    figures: bench_ingress_gbps=400 bench_latency_ns=18.01 bench_parked_gbps=400 bench_single_conn_gbps=165.09
             bench_jumbo_gbps=218.01 bench_engine_gbps=172.63
    PASS  mutants      2 of 2 items passed, 1034 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
    control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Mutant 109 is caught by test=envelope. 20, 94, 96, 97, 98 and 103 still survive, as they must if they are
equivalent, and 17 and 27 are set aside by rule as before.

.. list-table::
   :header-rows: 1

   * -
     - Before (R14, and c1db7bc for coverage and time)
     - R19 (b30ec48)
   * - Control mutants caught
     - 14 of 20, 70%
     - 15 of 20, 75%
   * - All mutants caught
     - 29 of 30
     - 29 of 30
   * - Line and branch coverage
     - 99.349% and 98.223%
     - 99.549% and 98.477%
   * - Simulation time of the twelve runs
     - 3.57 s
     - 3.70 s

What was not done or not checked
---------------------------------

- 94 and 96 rest on argument and simulation. For 96 a k-induction proof needed invariants on the engine's piece
  planning and packer that we did not close, and PDR on the engine ran 25 minutes without an answer. 94 changes the
  engine's saved word, so a proof would have to span the engine, the scheduler and the writer's release.
- The 98 and 103 proof covers the engine; the path from ``chosen_final`` to the engines is argued above.
- The proofs assume the rules named in them: the test rules (20), the reader's assertions and the bank's return
  timing (97), and a scheduler that grants only idle engines (98 and 103).
- The capture check counts core edges only. The rx OCC's pulses do not show at the ports in this check, which only
  sees that an rx-only capture gives the core no edge.
- Gate-level simulation was not run, since no netlist of the current flow stands in this worktree.
