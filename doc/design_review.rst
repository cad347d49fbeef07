==========================
Eupheme-RXDE design review
==========================

The plan was reviewed against the Eupheme-RXDE requirements before design work, in three independent passes that
worked concrete cases through it. R1 to R14 are that review's findings. S1 to S5 are the cases of a second review of
the plan that held. M1 to M3 are the counterexamples of the message model, each kept as a case in ``tests/cases``. V1 to V7 are the control
mutants that survived the R14 and R18 draws, each with the run or proof that answers it (``make formal`` runs the proofs).
C1 to C4 are the findings of the closure runs R17 and R18, C5 and C6 those of R21 and R22, and C7 that of CI
before R23. E1 to E6 are the cases of the release 1.1 change (REG_CONTROL bit 2), taken from the patched RTL, E7
to E9 the findings of its ECO flow (R25, R26), and X1 and X2 the crossing hazards that the project's crossing
assertions cover. D1 to D8 are receive defects of release 1.1 repaired in release 1.2, each worked on the RTL at
three and five engines, with its test seen to fail on the RTL before the repair.
Each fix below is in the Eupheme-RXDE specification and, where it shows at a port, in the Eupheme-RXDE interface.
The last column names the testbench runs (the ``+test`` names), and the message and pipeline models are the two
Murphi models run by ``make model``. A run marked planned is not yet in the testbench, and a weakness of a run is named beside it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 4 KB C2HData PDU in 1,460-byte segments is given back in mid-data. Phase, protocol, enables, bytes left,
       residue, offset and tag need 102 to 158 bits against 92.
     - Serious
     - Writer state moved to flops, and all three macros (138 bits) hold the saved state. Field widths and caps are
       specified, with ``ST_PDU_OVER_CAP`` beyond a cap.
     - handoff (long PDUs over many segments and interleaved connections), digests
   * - R2
     - An engine takes context 3 after a single segment and cannot read ``rcv_nxt``. It waits for ever or parses
       stale bytes, and a set/clear ready flag can lose a set.
     - Serious
     - ``rcv_nxt`` in flops, read by the engine holding the context. Ready is derived from the drain pointer and
       ``rcv_nxt``.
     - contexts (single segments to idle contexts, ends of bursts), pipeline model
   * - R3
     - With eg_ready low, engine 1 gives context 5 back with two words queued, and engine 2's status word leaves
       first. A restore could also pass a pending save.
     - Serious
     - A context returns only after its save is written and its old engine holds no word of it. Saves win over
       restores.
     - handoff (egress back-pressure during handoffs), pipeline model
   * - R4
     - One connection, two connections at 200 Gb/s, or back-to-back 9,216-byte segments stay below the line.
     - Serious
     - None in the structure, which the requirements fix. The envelope is specified as an
       aggregate over several connections with a bound on segment length.
     - workload, envelope (single connection and jumbo segments)
   * - R5
     - An iSCSI Data-In with header digest near the end of a beat reached the port at 4 rx plus 24 core cycles.
     - Serious
     - One-cycle CRC loop for any beat, lookup from the beat holding the tag, address formed during the digest,
       digest gating at the egress merge. Worst case 4 rx plus 22 core.
     - latency (both protocols, offsets 0 to 15)
   * - R6
     - Both OCCs opened on every scan_en fall, and crossing endpoints captured unpredictable values.
     - Serious
     - A static enable for each OCC (``occ_core_en``, ``occ_rx_en``).
     - OCC netlist simulation, each enable alone and both: passes on the routed netlist of R13 and on the final
       netlist of R16 (1,024 captures, 2,560 mode changes, shortest phase 354 ps)
   * - R7
     - Crossings were untimed in capture mode, which sign-off rejects.
     - Serious
     - Bounded max delay with hold false path on all crossings in all modes.
     - ``signoff run --early`` in each mode, full sign-off. The crossings check failed in R11 on the ring node's
       gated request and passes all nine items in R13 and in the whole run of R16
   * - R8
     - A FIN with no data could not close, a close behind a hole never released, and a connection bound in
       mid-stream parsed payload as a header.
     - Serious
     - Binding only by ``seg_open``, zero-length close, release when the drain reaches ``rcv_nxt``, close honoured
       when its bytes are dropped.
     - contexts (open and close without data, close behind a hole, 33rd connection, late duplicate after close),
       reset_rx, reset_core, message model
   * - R9
     - Core reset alone with 60 beats queued sets the read pointer to 0 and the FIFO reads stale entries.
     - Serious
     - A reset of either domain resets both sides of both FIFOs, and each side waits for the other's reset done.
       Minimum reset length covers the round trip.
     - reset_rx, reset_core, reset_min
   * - R10
     - The ring had no ready, so a word sent during a ring or core reset was lost.
     - Serious
     - ``ring_in_ready`` and ``ring_out_ready``, low in reset and while an access waits on a domain in reset.
     - ring, reset_ring, reset_core
   * - R11
     - About ten cycles a handoff leave three engines marginal, and below the line with 512-byte segments.
     - Moderate
     - The line-rate goal sets the engine count. The next restore overlaps the last line's drain.
     - workload (``FIGURE ingress_gbps``)
   * - R12
     - The kit's SRAM models OR writes into the old word, and the fakeregfile model has the wrong ports.
     - Moderate
     - A project model of each macro type.
     - reorder (second lap of a window), reset_core (after the sweep)
   * - R13
     - Scan flops and hold buffers take a 64% outline to 68% at placement.
     - Moderate
     - Outline set from the synthesized area with scan and hold allowance, near 227 by 284 um.
     - Floorplan check (utilization of the placed design). R13 placed at 64% and routed at 66% on a die of 241.7 by
       301.9 um; R16, on the frozen RTL, at 64.6% and 65.9%
   * - R14
     - Columns back to back with pins outward need four channels, and an LVT tree reaches about 435 ps to the far
       corners.
     - Moderate
     - Columns face to face, pins inward. SLVT clock cells, wide-rule trunk, scan_clk between the OCCs, budget of
       75, 150 and 155 ps.
     - Floorplan check (macro orientation), insertion and skew script in all three modes. R16: core_clk 306.1 ps
       and 19.8 ps skew (312.9 ps in shift), rx_clk 224.4 and 17.9 ps (293.5 ps in shift), all under 380 and 60
   * - S1
     - Two swapped 1,460-byte segments. The bytes of the second past the window are dropped, the offload engine
       acknowledges them, and the peer never resends.
     - Serious
     - West drop report on rx_clk for each dropped range except duplicates. The offload engine presents reported
       bytes again.
     - reorder, message model
   * - S2
     - Two connections with the same low tag bits place one connection's data in the other's buffer.
     - Serious
     - Tag entries hold connection and tag bits 15:8. A lookup hits only when both match (and ITT bits 31:16 are
       zero for iSCSI).
     - digests (same low tag bits on two connections)
   * - S3
     - An out-of-order close with data released its context before the data before it had drained.
     - Serious
     - A close with data stores its end and releases when the drain reaches it.
     - contexts, message model
   * - S4
     - A close inside a header left the context waiting for ever.
     - Serious
     - A final context's bytes that cannot complete a PDU are discarded with ``ST_PDU_TRUNCATED``, and the drain moves
       to ``rcv_nxt``.
     - contexts, message model
   * - S5
     - Contexts holding part of a header stayed ready and used up the engines.
     - Moderate
     - The engine stores the sequence it needs beside the drain pointer, and the context is ready only when
       ``rcv_nxt`` reaches it or the context is final.
     - contexts (20 contexts parked inside a header beside traffic at rate), pipeline model
   * - M1
     - Connection A opens with 64 bytes at S and sends 64 bytes at S+128. An rx reset forces a close that drops the
       island, and its drop report reaches an offload engine that has started A again.
     - Serious
     - Drops of a context closed by an rx reset send status words only, with no drop report.
     - message model, reset_rx. The reference model fails any drop report of a connection that an rx reset cut,
       and reset_rx holds egress back so that one such context is released after the reset handshake. That case
       failed at commit e17780c, since the writer held the report back only while the rx side was in reset. The
       writer now also holds it back for a context that the reset closed, and the run passes at commit 3a89863.
   * - M2
     - A opens with 128 bytes at S, then a duplicate of S, a zero-length close and 128 bytes at S+64. The writer
       releases the context while the last segment is still in the FIFO and then meets a data descriptor for an
       unbound context.
     - Serious
     - Such a segment is discarded as unbound with a drop report. A segment taken before the release holds the
       release until it has drained.
     - message model. The contexts run plays the sequence and passes at commit cfdb864.
   * - M3
     - A opens with 64 bytes at S and closes with a zero-length close. After the release a late duplicate of S is
       reported, presented again with ``seg_open``, and A is bound again and delivers its first PDU twice.
     - Serious
     - The offload engine never sets ``seg_open`` after presenting a close. The block cannot tell, so the rule is
       the offload engine's.
     - message model. The contexts run plays the sequence (the discard and the report only) and passes at commit
       cfdb864.
   * - V1
     - Mutant 109 forces ``word_block`` in engine 2, which then loses a cycle in every word. Every throughput figure
       with a bar was held by the ingress, so no run failed.
     - Moderate
     - None in the design. The envelope run measures each engine alone on a filled window, with a bar of 162 Gb/s
       derived in the specification (Performance envelope).
     - envelope (``FIGURE engine_gbps``): 172.63 Gb/s, and 131 to 134 Gb/s with the mutant in any one engine
   * - V2
     - Mutant 20 holds the core OCC mux select at 0 at its inverter. The test rules let test_mode rise inside a
       functional high phase and scan_en follow before that phase ends, so the gate was still open when the select
       rose, and the mux cut the pulse short.
     - Moderate
     - A test rule in the specification (On-chip clock controllers): scan_en stays low for 10 ns after each change
       of test_mode, which also covers the gate's test-pin synchronizer of C3. Under the rules the mutant gives the
       same clock, so no run can show it.
     - occ_select proof, which fails without the new rule. reset_core counts the core edges of captures through the
       tag sweep, which catches OCC faults but not this mutant
   * - V3
     - Mutant 94 clears the loss flag that the over-cap branch sets. It shows only when a close truncates an over-cap
       PDU inside its header digest, and then changes only the phase in the saved word of a context that is
       released at once.
     - Minor
     - None. Argued in R19, not proved.
     - digests (close inside the header digest of an over-cap PDU), which passes with and without the mutant;
       assertions on the argument's premises in a checker bound into every engine (``tb/engine_premises.sv``),
       which hold in all twelve bench runs with and without the mutant and fail on two scratch RTL copies that
       break a premise. The checker runs in the project's premise check (``make check-premises``, in CI), not in
       sign-off's bench, whose rules forbid a bench that reaches inside the design
   * - V4
     - Mutant 96 forces ``is_data`` for every iSCSI PDU in engine 0. It is read only with a finished lookup, and an
       iSCSI lookup starts only after the opcode has named Data-In.
     - Minor
     - None. Argued in R19. Proofs by induction, in R19 and again with the assertion below, did not close.
     - digests (non-data iSCSI PDUs with live tags on every engine), which passes with the mutant; an
       assertion in the same checker (``make check-premises``) that no lookup completes beside a non-Data-In
       iSCSI header, which holds in all twelve runs with
       and without the mutant and fails in 10 of 12 on a scratch RTL copy that lets any opcode complete
   * - V5
     - Mutant 97 keeps the in-flight live flags of a beat reader through a reset.
     - Minor
     - None. Each flag is written at its grant before a return reads it.
     - beat_reader_reset proof, for any set of the four flags
   * - V6
     - Mutants 98 and 103 make the scheduler's copy of the final flag 1 at every grant.
     - Minor
     - None. The engine holds that copy for one cycle, in which it cannot stop, so the copy is never used.
     - engine_checks proof, which fails when moved one cycle later
   * - V7
     - Mutant 106 of R18's draw leaves the rx OCC's capture window at 2'b01 in functional mode, where it should be
       cleared. The stale bit reaches the gate's enable in the first cycle of test mode.
     - Minor
     - None. The gate's test pin, now behind its synchronizer (C3), holds the gate open through that cycle.
     - occ_clear proof, from any start after four functional edges, which fails when judged from the third
   * - C1
     - A netlist or floorplan change after RTL freeze grows the outline past the frozen die of 241.7 x 301.9 um
       (64% utilization at 1.25:1), which the chip's floorplan has reserved.
     - Serious
     - The specification's limits carry a goal of at most 73,000 um2 on the die, and the floorplan derives the
       outline from the netlist at 64%.
     - sign-off's goals check; R18 die 241.70 x 301.86 um (72,959 um2)
   * - C2
     - The placer fills the open bank slot of the south row with the read-data selection of all 16 banks. The read
       data of the middle and north rows then climbs into it over banks 4 and 6, where only M5 and M7 run
       vertically, and global routing overflows along their lower edge (R16: 2 tracks, 25 before an adjustment).
     - Moderate
     - The open slot moved to the middle row, which the banks of the other rows reach through the gaps between the
       rows. The route stage stops on any overflow.
     - R17 and R18: no overflow at global route, no router DRC marker
   * - C3
     - test_mode drives each OCC clock gate's test pin without a synchronizer. In the timed netlist simulation of
       R16, 11 of 256 test_mode changes at SS reached the pin inside its latch's setup window, where a real latch can
       cut a pulse of the whole tree short.
     - Serious
     - A two-flop synchronizer on the functional clock drives the test pin, and the test rules keep scan_en low for
       10 ns after each change of test_mode.
     - check-occ-timed at SS and FF on R18: no event on a test pin; occ_select proof under the new rule
   * - C4
     - About 1,050 nets cross the FIFO column between the ingress strip and the writer, over which only M6 runs from
       west to east. After the change of C3 a third of them met within 20 um of its height, and global routing
       overflowed by 1 track at the column's east edge.
     - Moderate
     - The slices stand in pairs with a 4.32 um channel between pairs, where M2 and M4 cross as well.
     - R18: no overflow at global route
   * - C5
     - At power-up each OCC's test-mode synchronizer starts in a random state and can hold its domain's tree for
       two cycles. The flops behind seg_drop_valid and eg_valid clear only on an edge, so either output could stay
       high in the first cycles of the power-up reset. Sign-off's gate-level simulation from drawn start values
       showed it for seg_drop_valid on R21 (seed 3, all twelve runs).
     - Moderate
     - Both outputs are masked by their domain's synchronized reset, as seg_ready and tag_ready were (6a7942e).
     - R22: gatesim 24 of 24
   * - C6
     - The synthesized netlist of the reset mask mapped the header CRC of engine 0 some 50 ps slower, and the
       layout missed by 35 ps with overflow, because the CRC folds set the clock and their mapping moves by about
       2% of the period with any change of the text.
     - Moderate
     - Synthesis at high effort; the repair prices area low from the tree stage.
     - R22: +17.0 ps routed, 0 overflow. The SLVT share rose to 34.3% of 35%
   * - C7
     - The checker of the premises of mutants 94 and 96 was bound into every engine from sign-off's bench. Sign-off's
       design check forbids a bench that reaches inside the design, and CI failed on it (commit 2fddbb8).
     - Minor
     - The checker left the bench's file list. The project's premise check (``make check-premises``, in CI and
       ``make signoff``) runs each of the bench's runs with it bound.
     - Premise check 12 of 12 runs; 0 of 12 with the opcode assertion inverted. R23: design 14 of 14, bench 18 of 18
   * - E1
     - A C2HData with SUCCESS set and LAST_PDU clear, a pair that NVMe/TCP does not allow, is framed by its lengths
       in release 1.0. On a tag hit its data is placed, it ends with ``ST_PDU_DONE``, and the PDUs behind it are
       framed as usual.
     - Serious
     - In release 1.1 the PDU is malformed while REG_CONTROL bit 2 is set: header descriptor, ``ST_PDU_MALFORMED``,
       no placement or payload word, and the stream discarded until the context is bound again, on a hit and on a
       miss. With bit 2 clear the framing is that of release 1.0.
     - the 1.1 bench's directed cases (digests run, and the contexts run for a new binding)
   * - E2
     - Such a PDU whose tag misses is counted in REG_TAG_MISSES, since the engine counts a miss at the decision
       of every data PDU that it looked up. The 1.0 reference model counts no miss for a PDU that stops the stream.
     - Minor
     - None in the RTL. The interface states that the miss is counted while REG_CONTROL bit 1 is set, and that a
       hit marks nothing as placed.
     - the 1.1 bench's directed cases (digests run, and the contexts run for a new binding)
   * - E3
     - Such a PDU whose header digest fails gets ``ST_PDU_MALFORMED``, not the ``ST_PDU_DONE`` of a failed header
       digest, although the flags may be the damaged bytes. REG_HDGST_ERRORS counts it and REG_PDUS_DONE does not,
       while the 1.0 reference model counts header digest errors only from ``ST_PDU_DONE`` words.
     - Moderate
     - None in the RTL, where the malformed code wins as it does for the length rule of release 1.0. The interface
       states the code, the failure bits on both words and the counters.
     - the 1.1 bench's directed cases (digests run, and the contexts run for a new binding)
   * - E4
     - A close cuts such a PDU inside its header digest, after the engine has taken the length fields with bit 2
       set.
     - Minor
     - None. The rule needs the whole header and digest, so the PDU gets ``ST_PDU_TRUNCATED`` with type and flags
       zero, as any cut header does. As with the length rule of release 1.0, the context is then saved in phase 3
       instead of 0, which nothing reads, because the context is released at once.
     - the 1.1 bench's directed cases (digests run, and the contexts run for a new binding)
   * - E5
     - An engine takes the length fields of such a PDU with bit 2 set, stops in the header digest to wait for bytes
       and gives the context back, and bit 2 is cleared before the next grant.
     - Minor
     - None. The context is saved at the PDU boundary and the next engine reads the header and bit 2 again, so the
       later reading decides and no word shows the first. The engine cannot stop between the header digest and
       the decision. Both are specified (Ends of a stream).
     - the 1.1 bench's directed cases (digests run, and the contexts run for a new binding)
   * - E6
     - Software written for release 1.0 never writes REG_CONTROL, or writes it with bit 2 set, and gets the new
       rule after every core reset.
     - Moderate
     - None in the RTL, since the reset value of 1 is part of the change. The interface, the integration notes and
       the release notes give the new reset value of 0x0007 and the write of 0x0003 that keeps the 1.0 framing.
     - the 1.1 bench's directed cases (digests run, and the contexts run for a new binding)
   * - E7
     - The ECO's cone script took a net from the 1.0 layout when random patterns gave both the same values. A net
       that differs only where the new rule's flags hold passed for its 1.0 original, and sign-off's equivalence
       check failed engine 0's ``malformed`` and ``lost_after`` on R25.
     - Serious
     - z3 proves each match over the leaves that both cones read, and a refuted or undecided match is copied
       (``eco/cones.py``).
     - R26: 353 matches put to the solver, 3 refuted (each had passed three draws of patterns), 316 cone cells
   * - E8
     - Sign-off's equivalence check leaves the next state of 48 of the engines' CRC registers undecided on R25 and
       R26. The ECO keeps their 1.0 logic; the patched synthesis builds the same XOR trees in another order, and
       the check's SAT proof stops at its conflict limit.
     - Moderate
     - None in the design. ``signoff/pending`` lists the item as a tool row, and the project's own proof of every
       CRC register by decision diagrams (``make eco-crc-proof``) stands in.
     - R26: sign-off's equiv 53 CRC registers undecided, none different; make eco-crc-proof 192 of 192 equal
       (a shifted pairing fails 4 of 4, by its time limit)
   * - E9
     - The project's checks of the ECO, run by a second make in the ECO's folder, lost the first make's ``-o`` for
       the ECO's route and rebuilt the 1.0 flow there from the patched synthesis, over the ECO's layout, while a
       sign-off run read it.
     - Serious
     - The ECO's make passes its kept route to the checks' make (``KEEP_OLD``), and the run was repeated on a layout
       built again from an emptied folder.
     - R26: the checks of ``make signoff`` ran beside the sign-off run and rebuilt nothing
   * - X1
     - A write or read pointer of the segment FIFO that moves more than one bit in one edge of its own clock can be
       taken by the other clock as a value that it never held. Sign-off's crossing check does not judge Gray coding.
     - Serious
     - None in the RTL. The four pointers are asserted to change at most one bit an edge, the edge of a hold
       aside, in every run of the bench (make check-crossing-assertions). A copy whose descriptor read pointer is
       binary fails all twelve runs while the bench alone passes them.
     - all twelve runs, with the crossing checkers bound, on the 1.0 RTL and on the 1.1 RTL
   * - X2
     - A held word (descriptor entry, mailbox word, ring read data or ring access word) that changes before the
       far side has taken it is read torn. Sign-off's crossing check takes such words on their qualifier alone.
     - Serious
     - None in the RTL. Each word is asserted to stay as launched until the destination takes it. A copy whose
       mailbox loads while its request is up fails all twelve runs. The ring access words were never seen to fail.
     - all twelve runs, with the crossing checkers bound, on the 1.0 RTL and on the 1.1 RTL
   * - D1
     - Contexts 0 to 3 are bound, and an unbound one-beat segment is offered in every rx_clk cycle. Each ingress
       discard reaches the writer with context 0 as a placeholder and marks context 0 in flight, so its close is
       released only when the discards stop, and with all 32 contexts bound, refused seg_opens presented again keep
       a freed context 0 from ever becoming available.
     - Serious
     - Only a data descriptor marks its context in flight (specification, Close and release).
     - contexts (release within 1 us of the close while discards flow, contexts 0 and 2 closed in turn); the
       livelock with 32 bound contexts is not run
   * - D2
     - eg_ready is low when A's zero-length close releases context 0. The release crosses at once, B's seg_open binds
       context 0, and B's engine words win the egress round-robin ahead of A's ``ST_CTX_CLOSED``, which still waits
       in the writer's status queue.
     - Serious
     - A release crosses to the rx side only once its release word has been taken into the east port register.
       The message model's new order property finds the old rule's trace.
     - contexts (11 variants, held and taken last words, 0 or 31 other contexts bound); every run checks the order;
       message model
   * - D3
     - The hole of a final context fills as its engine catches up, so rcv_nxt jumps from 264 to 590 in the cycle in
       which the context turns final. The engine pairs the new final flag with the old rcv_nxt and truncates at 590
       with the bytes from 264 never placed; a complete iSCSI Data-In ends the same way.
     - Serious
     - The engine takes the final flag of the same cycle as the rcv_nxt it caught up to, and names that rcv_nxt.
     - handoff (fill offsets, island gaps and clock phases swept, NVMe/TCP and iSCSI; the race fired at 3 to 5% of
       the points before the repair)
   * - D4
     - An NVMe/TCP header without digest lies inside the first 24 bytes and was decided before the pad up to PDO
       was in order. On a miss the descriptor left and was sent again after the give-back, up to 391 times in 5 us
       while rcv_nxt stood at HLEN. On a hit the engine kept the context while the pad was missing, and a close in
       the pad left it held for good. A truncation in the pad carried no header fields.
     - Serious
     - A header is decided only once its digest and the pad are in order too. An engine stops before that with
       nothing sent and the need at PDO, and a close in the pad gives ``ST_PDU_TRUNCATED`` with type, flags and
       the header digest result. An iSCSI header at rcv_nxt that needed its digest looped in the same way (415
       grants in 5 us) and stores its need too.
     - handoff (one descriptor, tag miss counted once; five contexts waiting in the pad while others drain, with and
       without closes); digests (cuts at every byte of the pad); every run checks that no descriptor leaves before
       the pad; the iSCSI loop was seen only in a directed run outside the bench, and no bench run counts grants
   * - D5
     - A FIN sent as a zero-length close at 3972 made the context final at once, with bytes from 3456 still to be
       presented again after a window drop, or to arrive after the FIN. The context was released at rcv_nxt and the
       bytes were later discarded as unbound.
     - Serious
     - A zero-length close past rcv_nxt stores its sequence as the end of the stream, and one at or behind rcv_nxt
       releases at rcv_nxt, which keeps a way to give up a hole (specification, Close and release). The message
       model's new check of the stream end finds the old rule's trace.
     - contexts (window drop presented again, last segment after the FIN, close behind rcv_nxt); message model
   * - D6
     - A short data section passes before the header digest is decided, so a PDU with a failed header digest showed
       its data digest checked and failed, and REG_DDGST_ERRORS counted it.
     - Moderate
     - A failed header digest leaves the data digest unframed.
     - digests (NVMe/TCP with 1 to 4 data bytes, iSCSI with 1 to 12)
   * - D7
     - A C2HTermReq with HLEN 24, PDO 0 and 80 bytes of error data was malformed, since PDO lay inside the header, and
       the rest of its stream was discarded.
     - Serious
     - The engine takes HLEN as a C2HTermReq's data offset, since the standard reserves its PDO.
     - digests (80 bytes without digests, 128 bytes on a binding with digests, PDUs around it)
   * - D8
     - scan_en was held constant by case analysis in every mode, so no mode bounded its delay to the scan-enable
       pins, and a flop whose scan enable had not fallen by the OCC's launch edge would launch its scan input.
     - Serious
     - Capture mode times scan_en from the pin against the OCC's launch (specification, On-chip clock controllers).
     - sign-off's slack check in capture mode, run R29
