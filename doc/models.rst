=============================
Eupheme-RXDE protocol models
=============================

The reassembly protocol is model-checked with two Murphi models, which ``make model`` builds with
rumur and runs on 4 threads. The first model, ``model/reassembly.m``, follows the messages between
the offload engine, the ingress, the writer, the drain engines and the egress. The second,
``model/pipeline.m``, follows the writer and the engines cycle by cycle on the context state. Both
check these four properties:

- A context is held by at most one engine, and ``busy`` is set while it is held.
- An engine reads only a line that the writer filled for the same lap, connection and reset epoch,
  so no byte is read twice and no stale lap is read.
- Words of a context reach the egress in stream order.
- The block never stops short of draining what is in order and releasing what is closed.

The reassembly model also checks that a close releases its context only once every byte before the
end of the stream has been delivered, and that no word of a new binding of a context leaves the
egress before the release word (``ST_CTX_CLOSED`` or ``ST_CTX_FREED``) of the previous binding.

Reassembly model
----------------

One unit of the model is one 64-byte line. Two connections share two contexts and two engines. Each
connection has a stream of six units, and a PDU starts at units 0 and 3 with a two-unit header, so
the engines meet headers that are not yet complete. The window is four lines, which is the smallest
at which a second island can form behind a hole.

The offload engine presents three segments in all, of one or two units, in any order and to either
connection, with duplicates and overlaps. A segment that ends at the stream end may carry
``seg_close``. After the opening segment, one zero-length close may be sent at any sequence of the
stream that is one of these:

- the FIN, with no presented byte at or past it, which lands past or at ``rcv_nxt``,
- a sequence that has already been delivered, which gives up the bytes past it and lands at or
  behind ``rcv_nxt``,
- the first byte that the offload engine has not presented, which gives up the bytes past it and
  lands past ``rcv_nxt`` when an earlier byte is still missing.

No byte at or past a FIN or a given-up first byte is presented afterwards. An island that lies
past a stored end is dropped at the release with a drop report, as every island is. Every range
that comes back in a west drop report may be presented again at no cost. One reset of either the rx
or the core side may happen at any point, after which the offload engine starts every connection
again.

The writer puts each release word into a status queue of two words, and a release waits for room
there. The egress takes a queued word at any time, so a release word may leave before or after the
engine words of other bindings, and a low eg_ready is a delay of that choice. The release crosses to
the rx side only after the egress has taken its word.

A message that its receiver does not expect stops the check with an error. These are a release of a
context that rx already holds as available, an open descriptor for a bound context, a descriptor of
another connection, and a drop report of a connection from before the last reset. A release before
the delivered bytes reach the end of the stream, unless a zero-length close gave them up, and an
engine word of a context whose release word is still queued are errors as well.

Progress is a liveness property. From every reachable state, a quiet state must be reachable in
which the FIFO, both crossings and the status queue are empty, every engine is idle, every closed
context is released and available again, and every bound context waits only for bytes that have not
been presented. The same state must account for every presented byte that was not reported, as
delivered or held in the context.

Pipeline model
--------------

One beat stands for a line. Two contexts each receive a stream of four beats into a window of two
lines, so the second lap reuses both lines. The first two beats are a header. Each cycle, the FIFO
may offer one beat of either context in any order. The inputs of a cycle also choose the scheduler's
grant, the winner of a contested bank or context-state port, and whether eg_ready is high.

The model holds every table of the writer and the scheduler: ``rcv_nxt``, the island, the drain pointer, the need
sequence, ``busy`` with the engine that owns the context, the saved state, the hole map and the bank
lines. It has only these stalls and bypasses:

- a save wins the context-state port over a restore,
- an engine gives a context back only once its save is written and it has no word of it left,
- the scheduler may grant an engine its next context while it drains the last line of the current
  one, and that restore overlaps the drain,
- the writer wins a bank over the engines, and the writer waits when the next line is still held.

The saved state is abstracted to the drain pointer that it belongs to, and a restore must find it
equal to the context's drain pointer. A state from which no choice of inputs moves the model is a
deadlock. When both streams are delivered the model starts them again, so the end of a run is not
taken for one.

Results
-------

Run on 4 threads, with rumur's C compiled at ``-O2 -mcx16``.

======================  ==========  ===========  ========  ===================================
Model                   States      Rules fired  Time      Result
======================  ==========  ===========  ========  ===================================
``reassembly.m``        1,539,084   8,832,612    95 s      no error, every cover point reached
``pipeline.m``          406,977     4,452,411    23 s      no error, every cover point reached
======================  ==========  ===========  ========  ===================================

Most of the reassembly time is the liveness proof. The cover points confirm that the runs reach a
second island, a segment cut at the window end, a close that drops the island, a header cut short
by a close, a zero-length close past, at and behind ``rcv_nxt``, a zero-length close past a hole
released at its end, a zero-length close that overrides a stored end, a ``seg_open`` refused while a
release word waits, the writer waiting on the window, a save and a restore on the port in the same
cycle, and a grant made while the last line drains.

Each check was seen to fail on a broken copy of a model. In the pipeline model these were a give-back
without the empty queue (word out of stream order), a give-back before the save (restored state does
not match), a window one line too large (write over an undrained line) and a window one line too small
(deadlock). In the reassembly model they were a writer that does not wait on the window, a release
while an engine holds the context, engines that ignore the final flag (liveness), a zero-length close
that releases at ``rcv_nxt`` whatever its sequence (released ahead of the end of the stream), a
release that crosses to the rx side as soon as the writer applies it (a word of the new binding
ahead of the release word), an egress that never takes a release word (liveness), and a zero-length
close at any sequence, also one inside bytes already presented (frontier past a stored end).

Findings
--------

The reassembly model found three faults in the rules as first written. The pipeline model found none
with the stalls and bypasses above. Each finding has a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Sequence and fault
     - Rule now
   * - ``model_rx_reset_island_report``
     - Connection A opens with 64 bytes at S and sends 64 bytes at S+128, an island behind a hole.
       rx reset. The forced close drops the island and sends a west drop report of S+128 to an offload
       engine that had already started A again.
     - Drops of a context closed by an rx reset give status words only, with no west drop report.
   * - ``model_data_behind_release``
     - A opens with 128 bytes at S, then a duplicate of S, a zero-length close and 128 bytes at S+64,
       back to back. The writer releases the context while the last segment is still in the FIFO,
       and then finds a data descriptor for an unbound context.
     - The writer discards such a descriptor with ``ST_DROP_UNBOUND`` and a west drop report. If it is
       taken before the release, its new bytes extend ``rcv_nxt`` and the release waits for them.
   * - ``model_reopen_after_close``
     - A opens with 64 bytes at S and closes with a zero-length close. After the release a late
       duplicate of S is reported dropped, the offload engine presents it again with ``seg_open``,
       and the block binds A again and delivers its first PDU twice.
     - The offload engine never sets ``seg_open`` for a connection after presenting its close. The
       block cannot tell, so the case checks the discard and documents the rebinding.

Decisions
---------

The models had to fix the open descriptor, the order of closes and the release, the sequence of a
zero-length close, the crossing of a release after its word, the drop-report exceptions, the rules
for presenting reported bytes again, the writer's queue room and its order of classification and
writes, the busy flag and the single grant, and the order of the save and the give-back. These are now rules of the Eupheme-RXDE specification (Reassembly, Drain
scheduling) and of the Eupheme-RXDE interface (Drop report).

The RTL keeps two of them in a different form that the models bound:

- The pipeline model moves the drain pointer and clears the hole bit at the grant of the bank
  read. The RTL moves them only when the engine has consumed the beat, and not before the PDU's
  header is passed. A later update can only make the writer wait longer.
- In the pipeline model an engine waits for its last read to return before it saves, and it issues
  a read only while its reads in flight and queued words are fewer than its egress queue holds.
  The RTL drops the reads that the engine has not consumed when it stops and holds at most four
  beats, so the saved residue covers only consumed beats.

What the models leave out
-------------------------

The reassembly model leaves out:

- bytes within a line, so partial beats and the read-modify-write of a bank entry,
- sequence wrap, since a stream is six units long,
- segments longer than two lines, the 32-context table and the no-free-context case beyond two
  contexts,
- the status words other than the release words, and the order of the status queue, since any
  queued release word may leave first,
- the engine egress queues and eg_ready on engine words, which the pipeline model covers,
- the writer's hold on new descriptors while a release is due, so descriptors and releases
  interleave freely,
- a byte presented at or past a FIN or a given-up first byte after the close, and a zero-length
  close at any other sequence, since either can move ``rcv_nxt`` past a stored end, which the
  specification leaves open,
- descriptors of unbound connections on the core side (the ingress reports them directly),
- resets of both sides at once, more than one reset, and the ring.

The pipeline model leaves out:

- binding, close, the release words and the release crossing, resets and drop reports, which the
  reassembly model covers,
- segments of more than one beat, the rotator and read-modify-write,
- PDU parsing beyond one header at the stream start, the digest and the tag lookup,
- round-robin order, which it replaces by a free choice of the winner each cycle.

Running
-------

``make model`` needs the rumur package and installs nothing. It writes the verifiers and their logs
to ``build/model/`` and fails if a model reports an error, leaves a cover point unreached, or runs
past 300 seconds.

Case files
----------

A case in ``tests/cases/model_*.txt`` is one step or expectation per line, in order. ``segment``
offers one segment at the west port, ``reset`` asserts a reset for its minimum length and ``wait``
holds until the named state is reached. ``expect`` names an egress status word, a west drop report,
a byte range that leaves the egress as data (``delivered``) or as data or a covering status word
(``consumed``), or that a connection is bound. ``one_of`` accepts either of the indented lines
below it, because the order between the release and the late segment is free.
