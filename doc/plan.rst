===========================
Eupheme-RXDE specification
===========================

Eupheme-RXDE is the receive PDU framer and digest engine of one port of the dual-port 400G storage NIC, and the NIC
carries two of them. It takes TCP segments of NVMe/TCP and iSCSI connections from the offload engine, puts each
connection's bytes back in order in a 2 KB window, frames the PDUs, checks their header and data digests and sends
placement writes and header descriptors to the DMA.

The block is one flat level, ``eupheme_rxde``, in ASAP7 with the core at 1.41 GHz and 28 SRAM macros. The first
estimate was 85,000 standard cells. Trial synthesis with three engines gave about 126,000, and that is now the planned
size (127,038 synthesized in run R18). This document gives the behaviour, the floorplan and the clocking, with the
sizes, budgets and margins derived from them. The ports, the registers and the outcome wherever two requests meet are
specified in the Eupheme-RXDE interface. Figures that name no run are planning figures, and those that rest on the
kit's abstract SRAM views are estimates until a run replaces them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Contents
   * - ``ingress``
     - rx_clk
     - West port registers, binding of connections to the 32 contexts, FIFO write side, west drop report
   * - ``seg_fifo``
     - rx_clk, core_clk
     - 512-bit 64-entry data FIFO in eight fakeregfile_64x64 (bits 64k to 64k+63 in macro k), 32-entry descriptor
       FIFO in flops, Gray pointers
   * - ``writer``
     - core_clk
     - FIFO read, byte rotator, line assembly, window and order checks, read-modify-write of shared beats,
       frontier, island, hole map, close and release
   * - ``bank_array``
     - core_clk
     - 16 fakeram_256x128, one arbiter per bank, write fan-out, read crossbar
   * - ``drain_sched``
     - core_clk
     - Drain pointers, ready rule, hand-off of contexts to idle engines
   * - ``engine``
     - core_clk
     - Beat reader, two CRC32C units, NVMe/TCP and iSCSI header parser, tag lookup, placement-word packer
       (NUM_ENGINES copies)
   * - ``ctx_state``
     - core_clk
     - Three fakeram_32x46 holding the engines' saved state
   * - ``tag_table``
     - core_clk
     - fakeram_256x64 and its arbiter
   * - ``egress``
     - core_clk
     - Merge of engine and writer words onto the east stream, east port registers
   * - ``ring_node``
     - ring_clk
     - Register ring node and handshakes to the core and rx register units
   * - ``occ``, ring clock mux
     - clock roots
     - On-chip clock controllers of core_clk and rx_clk, scan_clk selection for the ring domain

NUM_ENGINES is a parameter of the top with a range of 2 to 5, and the top sets it to 3. Each engine drains
180.5 Gb/s (Performance envelope), so three is the smallest count that holds the 400 Gb/s line. Two engines drain
361 Gb/s and make a 200G part. Two would come nearer the first estimate of 85,000 cells, but the line rate decides
the count, and the trial synthesis corrected the planned size instead.

SRAMs, clock gates, clock muxes and synchronizers are instantiated only inside their wrappers (``sram_*``,
``clock_gate``, ``clock_mux``, ``sync_*``). We simulate with a project model of each macro type, because the kit's
fakeram models OR each write into the old word and its fakeregfile model has the wrong ports.

Memories and bank mapping
=========================

.. list-table::
   :header-rows: 1
   :widths: 24 8 40 28

   * - Macro
     - Count
     - Use
     - Ports
   * - fakeregfile_64x64
     - 8
     - Crossing FIFO, one 64-bit slice each
     - Write on rx_clk, read on core_clk
   * - fakeram_256x128
     - 16
     - Reassembly banks, 64 KB
     - One port, core_clk
   * - fakeram_256x64
     - 1
     - Tag table, 256 entries
     - One port, core_clk
   * - fakeram_32x46
     - 3
     - Saved engine state, 138 bits a context
     - One port, core_clk

A line is 64 bytes, or four 16-byte beats, and beat b of a line is lane b. Byte s of the sequence space of context c
is placed as follows:

- window line l = (s div 64) mod 32, lane b = (s div 16) mod 4, byte s mod 16 of the beat
- group g = (l + c) mod 4, bank 4g + b, entry 8c + (l div 4)

A line write touches the four banks of one group at one entry, and consecutive lines of a context fall in different
groups. The 32 contexts of 2 KB fill the 64 KB. The kit's 256x128 has no byte mask, so a beat that a segment
covers only in part is merged by a read-modify-write when its other bytes hold data not yet drained, and is written
directly otherwise.

Per-context state in flops
--------------------------

Everything that two units read stays in flops beside its owner. No flag is set by one unit and cleared by another.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 44

   * - State
     - Owner
     - Bits
     - Use
   * - bound, connection
     - writer
     - 1 + 12
     - Binding as the core sees it
   * - protocol, header and data digest enables
     - writer
     - 3
     - Taken from the seg_open beat
   * - rcv_nxt
     - writer
     - 32
     - In-order frontier
   * - island
     - writer
     - 1 + 32 + 32
     - Valid, start, end
   * - close
     - writer
     - 1 + 1 + 32
     - Pending, zero length, end sequence
   * - hole map
     - writer
     - 32
     - One bit a window line
   * - release pending
     - writer
     - 1
     - Release still to be sent to the rx side
   * - drain pointer
     - drain_sched
     - 32
     - Next byte an engine consumes
   * - need
     - drain_sched
     - 12
     - Sequence that a stopped header or digest waits for, as an offset from the drain pointer
   * - busy, fresh
     - drain_sched
     - 2
     - Held by an engine, bound since its last give-back

Saved engine state
------------------

The three context macros hold only what an engine saves when it gives a context back and restores when it takes it,
138 bits a context, of which macro k holds bits 46k + 45 to 46k. An engine gives a context back only at a PDU
boundary, inside the data, inside the data tail (the iSCSI pad and the data digest) or while it discards the stream,
never inside a header, its digest or the NVMe/TCP pad, so no header field is saved. The protocol and the digest
enables come from the writer's flops with each grant. At a PDU boundary and while discarding, every field but the
phase is saved as zero, so the sweep after a core reset, which writes zero, leaves every context at a PDU boundary.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Holds
   * - 137:136
     - phase
     - 0 at a PDU boundary, 1 in the data, 2 in the data tail, 3 discarding the stream
   * - 135
     - placing
     - The data leaves as placement words
   * - 134
     - header digest checked
     - For the status word
   * - 133
     - long header
     - Header longer than 64 bytes, for the status word
   * - 132:131
     - pad
     - iSCSI data pad length
   * - 130:107
     - data left
     - Data bytes still to come, 0 in the data tail
   * - 106:75
     - data residue
     - CRC32C of the data read so far
   * - 74:25
     - address
     - Next placement address, or the position in the data of a PDU sent as payload
   * - 24:9
     - tag
     - CCCID, or ITT bits 15:0
   * - 8:3
     - type
     - NVMe/TCP PDU type or iSCSI opcode, bits 5:0
   * - 2:1
     - flags
     - The two flag bits of the status word
   * - 0
     - data digest
     - The PDU carries a data digest

The data-left field caps a PDU at 16,777,215 data bytes. iSCSI DataSegmentLength always fits, and an NVMe/TCP PDU
with more data is ``ST_PDU_OVER_CAP`` (Ends of a stream). The address field is 50 bits wide because it holds the
sum of a buffer address below 2\ :sup:`49` and a 32-bit data offset.

Reassembly
==========

Binding and the window
----------------------

A connection is bound to a context only by a segment marked ``seg_open``, which must start at a PDU boundary. The
ingress gives it the lowest-numbered available context, and the writer sets ``rcv_nxt`` to the segment's sequence. A
``seg_open`` on a connection that is already bound is an ordinary segment, such as a retransmitted first segment,
because the ingress marks a descriptor as opening only when it allocates a context. After any reset, connections are
bound again only at their next ``seg_open``.

The window of a context starts at the line holding its drain pointer and runs for 2,048 bytes, that is from
64 x (drain div 64) up to that plus 2,048. The line granularity matters because a hole-map bit is cleared only when
the drain pointer leaves its line. A line of the next lap can be written once no undrained byte of the previous lap
is left in it.

Sequence numbers are 32-bit and compared by the sign of their difference.

Segment classes
---------------

The writer takes one descriptor and its beats from the FIFO at a time. It first cuts off any out-of-order bytes at or
past the window end, then classifies what is left.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Class
     - Condition
     - Outcome
     - Status word
   * - unbound
     - Connection not bound, no ``seg_open``
     - Discarded at the ingress
     - ``ST_DROP_UNBOUND``
   * - no context
     - ``seg_open``, no context available
     - Discarded at the ingress
     - ``ST_DROP_NO_CTX``
   * - duplicate
     - Has data and ends at or before ``rcv_nxt``
     - Dropped and counted
     - ``ST_DROP_DUPLICATE``
   * - in order
     - Covers ``rcv_nxt``
     - Bytes before ``rcv_nxt`` are trimmed and the rest written. ``rcv_nxt`` moves to the segment end, then to the
       island end if the two touch or overlap
     -
   * - out of order
     - Starts after ``rcv_nxt`` and forms the island, touches it or overlaps it
     - Written, and the island becomes the union
     -
   * - second island
     - Starts after ``rcv_nxt``, neither touches nor overlaps the island
     - Dropped
     - ``ST_DROP_SECOND_ISLAND``
   * - beyond window
     - Out-of-order bytes at or past the window end
     - Those bytes are dropped
     - ``ST_DROP_WINDOW``

An in-order segment is not cut at the window end. The writer publishes the frontier after each line and waits when
the next line still holds undrained bytes of the previous lap, so a segment longer than the window streams through it.
Out-of-order bytes past the window end are dropped instead, because waiting for them behind the hole could deadlock.
Overlapping bytes are written again, and the later segment's bytes are the ones kept.

A segment that reaches the writer after its context was released is discarded as unbound, with a status word and a
drop report. Descriptors leave the FIFO in order, so a stale descriptor of the old connection is always met before
the ``seg_open`` that binds the context again.

Close and release
-----------------

- A close with data (``seg_close``, ``seg_len`` above 0) stores its end sequence. The context is released when the
  drain pointer reaches that end.
- A close with ``seg_len`` 0 whose sequence lies past ``rcv_nxt`` is the FIN of the stream. It stores its sequence
  as the end, as a close with data does, so bytes before it that arrive later are still written and drained.
- A close with ``seg_len`` 0 at or behind ``rcv_nxt`` releases the context when the drain pointer reaches
  ``rcv_nxt``. It drops no byte and gives no drop word itself, and undrained island bytes are dropped with
  ``ST_DROP_ISLAND_AT_CLOSE`` at the release. The offload engine gives up a hole that will not fill with such a close.
- A later close that stores an end replaces the stored end. A zero-length close at or behind ``rcv_nxt`` overrides
  a stored end, and no later close overrides it.
- Sequences are compared by the sign of their 32-bit difference. The writer keeps the low 16 bits of a stored end,
  so a close end must lie less than 64 KB past ``rcv_nxt`` when the close reaches the writer.
- A close is honoured even when its segment's bytes are dropped.
- A context is final when its close is pending and either a zero-length close at or behind ``rcv_nxt`` was taken or
  ``rcv_nxt`` has reached the stored end.
- The release waits until no engine holds the context and no segment of the context is in the writer. It sends
  ``ST_CTX_CLOSED`` and clears the binding. The release crosses to the rx side by a handshake, which makes the
  context available again, only once its ``ST_CTX_CLOSED`` or ``ST_CTX_FREED`` has been taken into the east port
  register, so no word of the next binding can pass it. While the egress is stalled a released context therefore
  stays unavailable, and a ``seg_open`` takes another context or is refused. While a release is due, the writer
  takes no new descriptor. After a reset the writer sends a release for each unbound context, so availability is
  only granted by the core side.
- A segment that the ingress discards (``ST_DROP_UNBOUND``, ``ST_DROP_NO_CTX``) carries no context, so it never
  delays a release.

The behaviour of bytes that arrive past a stored close end is not specified, since TCP sends none.

Drop reports
------------

The offload engine sees only ``seg_ready`` and would acknowledge bytes that the block dropped. With two swapped
1,460-byte segments and the drain pointer at S (a multiple of 64), the second segment arrives first. Its bytes from
S + 2,048 to S + 2,919 lie past the window end and are dropped. The first segment then fills the hole, and unless the
peer resends those 872 bytes the connection stalls.

The block therefore sends a west drop report (connection, sequence, length) for every dropped byte range, with the
exceptions given in the Eupheme-RXDE interface (Drop report), among them duplicates. The offload engine must leave
reported bytes unacknowledged, or keep them, and present them again by the rules given there. In the example the
report covers S + 2,048 and 872 bytes, and the bytes presented again are then in order.

A discard at the ingress is reported two rx_clk cycles after the cycle in which its first beat was taken. Drops made by the writer cross to the rx domain by a
handshake and queue there. The report port has no ready, so when the queue is full the block stalls the units that
fill it. The writer moves a segment on from its classification only when its status word and its report have room
in their queues. Ordering and loss at resets are given in the Eupheme-RXDE interface.

Writing lines and the hole map
------------------------------

The rotator moves each segment to its sequence offset, and the writer assembles 64-byte lines and writes the lanes of
one group at one entry. Bit l of the hole map is set when the writer puts bytes into line l and cleared when the drain
pointer leaves line l. When both happen in one cycle, the set wins, because the writer can fill a line of the next lap
in the same cycle that it sees the drain leave it. The writer publishes ``rcv_nxt`` no earlier than the cycle after
the bank write that holds the bytes, so an engine read granted after it sees them. A segment is classified only after
the previous one has left the write stage and its updates of ``rcv_nxt`` and the island are visible, so the window
and order checks count every line already written.

Drain scheduling
================

A context is ready when all of the following hold:

- it is bound and no engine holds it
- its drain pointer differs from ``rcv_nxt``
- ``rcv_nxt`` has reached its need sequence, or the context is final

A close can also find the drain pointer already at ``rcv_nxt`` while the saved state lies inside a PDU. Such a final
context is ready once more, so that an engine restores it and sends ``ST_PDU_TRUNCATED``, and the writer holds its
release until that give-back. The close that an rx reset forces is left out, and its context is freed without the
status.

The scheduler hands ready contexts to idle engines round-robin, at most one grant a cycle, decided from the
registered busy flags, drain pointers, ``rcv_nxt`` and need sequences. A context is busy from the edge of its grant
to the edge of its give-back, and the need sequence is written with the give-back. The engine restores the saved
state unless the context is fresh, reads one beat a cycle from the drain pointer up to ``rcv_nxt`` (which it reads
live from the writer's flops) and gives the context back when it has caught up. It holds at most four beats, counting
those in flight from the banks and the one it works on, so an engine that waits on the egress soon stops reading.

The drain pointer stays at the first byte of a PDU until the engine has passed its header, header digest and pad, and
then follows the bytes that the engine has consumed. The hole-map bits follow the drain pointer. The pipeline model
moves the pointer as early as the grant of the bank read, which bounds this later update. When an engine stops, it
drops the beats that it has read but not consumed, and the next engine reads them again from the drain pointer.

Before an engine starts a header or a digest, it checks that all of it is in order. If it is not, the engine gives the
context back without consuming anything and stores, in the need flops beside the drain pointer, the sequence just
past what it waits for. An NVMe/TCP header is decided only once the pad up to PDO is in order as well. An engine
that has passed the header and its digest while the pad is still missing sends nothing of the PDU, gives the
context back at the PDU's first byte with the need at PDO, and the next engine reads the header again. The context is then not ready again until ``rcv_nxt`` reaches that sequence or the context is
final, to avoid an engine being granted a context that it can only give back.

A context goes back to the scheduler only once its saved state is written and the engine has no word of it left to
send. The engine requests the save only once its data residue covers every beat it has consumed and its tag lookup
has returned. Saves have priority over restores at the context macros. The scheduler may grant an engine its next
context while the engine drains its last line, so that the restore overlaps it.

Drain engines
=============

Framing
-------

The engine frames a PDU from its length fields, so all PDU types are framed. In release 1.1 the flags of a C2HData can
also make it a header alone (Ends of a stream).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Section
     - NVMe/TCP
     - iSCSI
   * - header
     - Common header (type, FLAGS, HLEN, PDO, PLEN) and PDU-specific header, HLEN bytes
     - Basic header segment of 48 bytes, then TotalAHSLength x 4 bytes of AHS
   * - header digest
     - 4 bytes when enabled
     - 4 bytes when enabled
   * - pad
     - Up to PDO
     - None
   * - data
     - Up to PLEN, less the data digest
     - DataSegmentLength bytes, then pad to a multiple of 4
   * - data digest
     - 4 bytes when enabled and the PDU has data
     - 4 bytes when enabled and the PDU has data

The digest enables come from the ``seg_open`` beat and apply to all PDUs of the binding. The offload engine must
therefore open a connection at the first PDU boundary after the digests are in force, which is after ICResp for
NVMe/TCP and at the start of the full feature phase for iSCSI. NVMe/TCP ICResp (type 0x01) and C2HTermReq (type
0x03) never carry digests, whatever the enables.

The engine takes the first 24 bytes of an NVMe/TCP header, or the 48-byte basic header segment, before it knows the
header length, since every PDU that a host receives has at least that many header bytes and the length fields lie in
the first 8. The largest header is an iSCSI one with 1,020 bytes of AHS, 1,072 bytes with its digest. At least
1,985 bytes past the drain pointer are always inside the window, so a header does not wait on window space.

Digests
-------

Each engine runs two CRC32C units, one for the header digest and one for the data digest, because one beat can end a
header and start data. The header digest covers the NVMe/TCP header of HLEN bytes, or the iSCSI basic header segment
with its AHS. For an NVMe/TCP HLEN below 24 the header digest follows byte 24, as the header length does. The data
digest covers the data, with its pad for iSCSI. The residue update is a one-cycle loop that takes a beat of 0 to 16
bytes in one cycle. It only shifts the residue by the byte count and adds the term of the beat.

A failed header digest leaves the lengths untrusted. The engine then sends the PDU's header descriptor and its status
word with the failure, and discards the rest of the context's stream until the context is bound again. The data
digest of such a PDU is not framed, so the status word shows it unchecked and REG_DDGST_ERRORS does not count it.
Its header descriptor still waits for the NVMe/TCP pad up to the PDO of the damaged fields, and a close there gives
``ST_PDU_TRUNCATED`` with the failure in bit 10. A failed data
digest is reported only on the status word, after the placement words have left. The DMA must treat the placed data
of such a PDU as not received.

Tag lookup and placement
------------------------

Data PDUs (NVMe/TCP C2HData, iSCSI Data-In) look up their tag in the tag table, which is indexed by the low 8 bits of
the tag.

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 16 26

   * - PDU
     - Tag
     - Index byte
     - Bits 15:8
     - Data offset
   * - NVMe/TCP C2HData
     - CCCID, bytes 8 and 9, little-endian
     - 8
     - 9
     - DATAO, bytes 12 to 15
   * - iSCSI Data-In
     - ITT, bytes 16 to 19, big-endian
     - 19
     - 18
     - Buffer Offset, bytes 40 to 43

A lookup hits only if the entry is valid, its connection equals the context's, its tag bits 15:8 equal the PDU's, and
for iSCSI the ITT bits 31:16 are zero. Installers keep the low 8 bits unique among the live commands of all
connections of the port, so the port carries at most 256 live commands. The entry format is given in the Eupheme-RXDE
interface.

The lookup is issued from the beat holding the index byte, and the placement address (buffer address plus data offset
plus the data already placed) is formed while the header digest runs. A hit becomes placement writes of up to 64
bytes. The header digest gates the first of them at the egress merge, and that word carries the data bytes that the
engine holds in the cycle of the digest compare. A miss, and any other PDU, goes out as a header descriptor followed
by payload words. An iSCSI Data-In with the S bit carries SCSI status in its header, so on a hit it sends its header
descriptor, marked as placed, before its placement words. Each PDU ends with a status word.

Ends of a stream
----------------

- When an engine reaches ``rcv_nxt`` of a final context inside a PDU, it sends ``ST_PDU_TRUNCATED``. Data bytes
  before that point are placed or sent as usual, and the bytes of an incomplete header, pad or digest are discarded.
  The drain pointer moves to ``rcv_nxt``, and the context is then released. The engine pairs the final flag with the
  ``rcv_nxt`` of the same cycle, so an ``rcv_nxt`` that moves as the context becomes final is drained first.
- A header descriptor leaves only once the header, its digest and the NVMe/TCP pad are in order. A close before PDO
  therefore sends ``ST_PDU_TRUNCATED`` alone. Once the header and its digest are complete, that word carries the
  type, the flags and the header digest result, and a failed header digest counts in REG_HDGST_ERRORS.
- An NVMe/TCP PDU is malformed when HLEN is below 24, when PLEN is shorter than HLEN plus the header digest, or, for a
  PDU with data (PLEN longer than HLEN plus the header digest), when PDO lies inside the header or its digest or
  leaves no data byte before the data digest. The header and data digests count here only where they are in force
  for the PDU type. A C2HTermReq (type 0x03) has PDO reserved (controllers send 0), and its data, the header of the
  PDU in error, follows HLEN. The engine takes HLEN as its data offset, so its data length is PLEN less HLEN and it
  never carries digests. The other types with a reserved PDO have PLEN equal to HLEN and no data. The engine frames a malformed PDU as a header alone and sends its header descriptor and
  ``ST_PDU_MALFORMED``. iSCSI lengths cannot contradict each other.
- In release 1.1 a C2HData (type 0x07) with FLAGS bit 3 (SUCCESS) set and bit 2 (LAST_PDU) clear is malformed as well,
  whatever its lengths, while REG_CONTROL bit 2 is set (Eupheme-RXDE interface, Registers). That bit resets to 1. The
  engine frames such a PDU as a header alone, HLEN bytes and the header digest where it is in force, so PDO and PLEN
  are not used, there is no data digest and the cap below does not apply. It sends the header descriptor and
  ``ST_PDU_MALFORMED`` as for the length rule, whether the tag lookup hits or misses, and places no data. In release
  1.0, and in 1.1 with bit 2 clear, the same PDU is framed by its lengths like any C2HData and, unless another rule of
  this section applies, ends with ``ST_PDU_DONE``. A C2HData with both flags set or without SUCCESS, the other
  NVMe/TCP types and every iSCSI PDU are framed as in release 1.0.
- Each engine registers REG_CONTROL bit 2 as it registers bits 0 and 1, and reads its copy in the cycle in which it
  takes the length fields (header bytes 0 to 7). A context given back before its header and header digest are complete is saved at the PDU
  boundary (Saved engine state), so the next engine reads the header and bit 2 again from the PDU's first byte, and
  that later reading decides. The decision waits until the header, its digest and the pad up to PDO are in
  order, and an engine that gives the context back before then sends nothing of the PDU, so the last reading
  decides. A header framed alone waits only for HLEN bytes and
  the header digest to be in order, not for the pad up to PDO. A close that cuts the header or its digest gives
  ``ST_PDU_TRUNCATED`` as above, because the rule applies only to a complete header and digest. A close that cuts
  the pad gives ``ST_PDU_TRUNCATED`` alone as well, with the type, the flags and the header digest result.
- An NVMe/TCP PDU with more data bytes than the data-left field can hold (Saved engine state) gets its header
  descriptor and ``ST_PDU_OVER_CAP``.
- After a failed header digest, a malformed PDU or one over the cap, the engine cannot trust the next PDU boundary. It
  discards the rest of the context's stream, in the saved phase 3, until the context is bound again. The C2HData of
  release 1.1 is treated the same way, although its lengths may be sound.
- Bytes discarded by the engine get no drop report, because presenting them again cannot help.

Egress
======

The egress grants one word a cycle, round-robin over the engines and the writer's status port, and registers it at
the east port. A PDU leaves as one of these word sequences:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - PDU
     - Words
   * - data PDU with a tag hit
     - Placement words, status word
   * - iSCSI Data-In with the S bit and a tag hit
     - Header descriptor marked as placed, placement words, status word
   * - data PDU with a miss, any other PDU
     - Header descriptor, payload words, status word
   * - failed header digest, malformed PDU, PDU over the cap, with a tag hit or not
     - Header descriptor, status word, then no engine word of the context until it is bound again
   * - PDU cut by a close
     - The words already sent, then ``ST_PDU_TRUNCATED``

The word formats, the status codes and the order rules are given in the Eupheme-RXDE interface.

Latency budget
==============

The requirements bound the latency of an in-order data PDU that starts a segment, with no contention and digests on,
from the first beat in the west port register to the first placement write in the east port register. The limit is
4 rx_clk plus 23 core_clk cycles, 5.12 + 16.31 = 21.43 ns. The common steps are these:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycles
     - Step
   * - 4 rx
     - Port register, binding, FIFO write, Gray write pointer
   * - 3
     - Write pointer synchronizer at its worst phase
   * - 3
     - FIFO read request, macro read, writer input register
   * - 2
     - Rotator
   * - 2
     - Bank request and arbitration, bank write with frontier and hole-map update
   * - 2
     - Frontier to the scheduler, engine grant
   * - 3
     - Bank read request, macro read, crossbar into the engine register, with the restore of saved state beside it
   * - 15
     - First beat of the PDU in the engine register

From there the header and its digest take n beats, one a cycle, where n depends on the protocol and the beat offset
o = (PDU sequence) mod 16. The digest compare takes the next cycle, with the placement address already formed. The
placement word then enters the egress merge and reaches the east port register in two more cycles. The total is
15 + (n - 1) + 1 + 2 = 17 + n core cycles.

The NVMe/TCP C2HData header with its digest is 28 bytes (HLEN 24, PDO 28), so n = ceil((o + 28) / 16). The iSCSI
Data-In header is 52 bytes with no AHS, so n = ceil((o + 52) / 16). The table entry arrives two cycles after the beat
holding the index byte, and must be there by the compare.

.. list-table:: Cycles counted from the first beat in the engine register
   :header-rows: 2
   :widths: 10 10 12 12 11 10 12 12 11

   * - Offset
     - NVMe/TCP
     -
     -
     -
     - iSCSI
     -
     -
     -
   * -
     - Beats n
     - Entry
     - Compare
     - Total
     - Beats n
     - Entry
     - Compare
     - Total
   * - 0 to 4
     - 2
     - 2
     - 2
     - 19
     - 4
     - 3
     - 4
     - 21
   * - 5 to 7
     - 3
     - 2
     - 3
     - 20
     - 4
     - 3
     - 4
     - 21
   * - 8 to 12
     - 3
     - 3
     - 3
     - 20
     - 4
     - 3
     - 4
     - 21
   * - 13 to 15
     - 3
     - 3
     - 3
     - 20
     - 5
     - 4
     - 5
     - 22

For NVMe/TCP at offsets 0 to 4 and 8 to 15 the entry arrives in the compare cycle itself, so the hit check and the
address add must fit in that cycle or in the merge cycle after it. iSCSI has a cycle to spare at all offsets.

In time, at the synchronizer's worst phase and nominal periods:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Core cycles
     - Latency
     - Margin
     - Cases
   * - 19
     - 18.59 ns
     - 2.84 ns
     - NVMe/TCP, offsets 0 to 4
   * - 20
     - 19.30 ns
     - 2.13 ns
     - NVMe/TCP, offsets 5 to 15
   * - 21
     - 20.01 ns
     - 1.42 ns
     - iSCSI, offsets 0 to 12
   * - 22
     - 20.72 ns
     - 0.71 ns
     - iSCSI, offsets 13 to 15

The worst case keeps one core cycle of margin. No stage may be added on this path without taking one away.

The latency run sends both data PDUs at each offset from 0 to 15 under these conditions and prints
``FIGURE latency_ns X``, the worst latency over its segments measured at nominal periods. Its goal is the limit above.

Performance envelope
====================

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Stage
     - Rate
     - Derivation
   * - West port
     - 400 Gb/s
     - 512 bits at 781.25 MHz
   * - Writer and east port
     - 722 Gb/s
     - 64 bytes a core cycle
   * - One engine
     - 180.5 Gb/s
     - 16 bytes a core cycle
   * - Engines
     - 361, 541, 722, 902 Gb/s
     - 2, 3, 4, 5 engines

A context is drained by one engine at a time, and one writer serves the FIFO in order. The 400 Gb/s line is therefore
an aggregate over several connections, and the block's envelope is as follows:

- One connection drains at one engine's rate less its handoffs. With 1,460-byte segments and about ten cycles a
  handoff this is 180.5 x 91.25 / 101.25 = 163 Gb/s, so the line needs at least three connections busy at once.
- The writer does not wait for window space while a segment is at most 2,048 / (1 - 180.5 / 722) = 2,731 bytes. A
  longer segment holds the writer at the draining engine's pace for its last L - 2,048 bytes.
- With the FIFO absorbing those waits, the line holds on average up to 2,048 x 400 / (400 - 180.5) = 3,732 bytes. We
  state the smaller figure, segments up to 2.7 KB, as the envelope.
- Back-to-back 9,216-byte segments of different connections reach at most 180.5 x 9,216 / 7,168 = 232 Gb/s, less the
  start of each engine and its handoffs.

The workload runs inside this envelope, with 1,460-byte segments interleaved over at least eight connections. It
prints ``FIGURE ingress_gbps X``, where X is 512 bits times the beats accepted over a window of consecutive rx_clk
cycles in which the testbench offers a beat in every cycle, divided by the window's length. Its goal is at least 399.
The envelope run records the single-connection and jumbo-segment figures beside it.

These rates are held by the ingress or by the engine that a single connection happens to get, so none of them shows
one engine that runs slow while the others keep up. The envelope run therefore also measures the engines one context
at a time. It drains six connections, three at a time. It fills the windows of three with 1,984 bytes each while
eg_ready is low, since bytes within 1,985 of the drain pointer never wait on window space, then raises eg_ready, and
repeats this for the other three. Three engines drain 541 Gb/s, within the east port's 722 Gb/s, whereas six
connections drained at once by four or five engines would share the port, and the run would measure the port. An
engine keeps a context until it catches up, so each connection is drained by one engine, and the placement bytes after
its first word, over the core cycles from its first word to its last, give that engine's rate. The run prints the
slowest connection as ``FIGURE engine_gbps X`` and fails below 162 Gb/s. A connection takes about 120 core cycles, and
the egress merge and the flush of the last word can stretch that by a dozen cycles, so we allow 10% below 180.5 Gb/s.
An engine that loses one cycle in every 64-byte word drains at four fifths of the rate, 144 Gb/s, and fails.

The FIFO round trip (write, pointer to the core, read, pointer back, ready flop) is about 4 rx plus 6 core cycles,
9.4 ns or about 8 beats. The 64 entries leave about 56 beats, 3.5 KB, to absorb the writer's waits.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
   * - core_clk
     - 709 ps (1.41 GHz)
     - 21 / 8 ps
     - Pin through the core OCC
   * - rx_clk
     - 1,280 ps (781.25 MHz)
     - 38 / 8 ps
     - Pin through the rx OCC
   * - ring_clk
     - 10 ns
     - 300 / 8 ps
     - Pin through the ring clock mux
   * - scan_clk
     - 10 ns
     - 300 / 8 ps
     - Pin

The three functional clocks are asynchronous to each other.

On-chip clock controllers
-------------------------

Each OCC is an integrated clock gate (ICGx cell) on the functional clock, followed by a clock mux to scan_clk. The kit
has no mux cell, so the ``clock_mux`` wrapper builds one from an AO22 cell and an inverter. The functional and capture
paths go through the same two cells, so capture closes where the functional mode closes.

- In functional mode the gate is always enabled through its test pin and the mux selects the functional clock.
- In shift mode the mux selects scan_clk.
- In capture mode the gate opens for two functional cycles after scan_en falls, but only if the OCC's static enable
  (``occ_core_en`` or ``occ_rx_en``) is set. A synchronizer and a small counter on the ungated functional clock count
  the cycles. The gate then stays shut until scan_en rises and falls again.

The OCC synchronizes the AND of scan_en and test_mode, so it sees scan_en only in test mode, and a fall of scan_en in
functional mode arms nothing. The gate's test pin follows test_mode through a second synchronizer on the functional
clock, so it changes just after a rising edge, while the gate's latch is shut. Entering or leaving test mode then
stops or starts the functional clock on whole pulses, up to three functional cycles after test_mode changes. The two
pulses come within six functional cycles of the scan_en fall (two synchronizer stages, one phase, the counter start
and the two pulses), 7.68 ns for rx_clk. The mux select is the AND of test_mode and scan_en, and it may change only
while both mux inputs are low, because the AO22 has no hazard cover. The tester therefore keeps these rules:

- test_mode changes only while scan_en is low, and scan_en stays low for at least one scan_clk period of 10 ns
  after each change of test_mode. The gate's test pin follows test_mode up to three functional cycles later (3.84 ns
  on rx_clk), and a mux select that rises while the gate still passes the functional clock would cut a pulse short.
- scan_en changes only while scan_clk is low and no capture window is open. After each fall, scan_en stays low, with
  scan_clk low, for at least one scan_clk period of 10 ns, which covers the window.
- core_clk and rx_clk run through shift and capture, because the OCCs see scan_en on them.
- Test patterns set only one of the two OCC enables, because the crossings are not captured at speed.

OCC control flops are not scanned. The ring clock mux selects scan_clk whenever test_mode is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - core_clk, rx_clk, ring_clk
   * - shift
     - 1
     - 1
     - scan_clk on all three domains
   * - capture
     - 1
     - 0
     - core_clk and rx_clk pulse pairs, scan_clk on the ring domain

Crossings keep a bounded ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` in all modes, since
sign-off rejects clock groups and full false paths on them. The constraints are arranged by clock and interface, with
one top file for each mode named after it, and each exception carries its written reason.

In capture the scan_en port is not held by case analysis, so that its fall is timed against each OCC's launch. The
capture constraints hold its capture value of 0 on the OCC mux selects and the scan-out gates instead, which keeps
the functional clocks on the flops and scan_out low. The first stage of an OCC's scan_en synchronizer takes the fall
on a rising edge of the functional clock. The second stage follows on the next edge, the window register opens on
the edge after, and the gate passes the launch pulse on the next one, three functional periods after the first
sample. A scan flop whose scan enable is still high at the launch edge takes its scan input instead of launching, so
every scan enable pin of the domain must see the fall within those three periods.

We bound the delay from the scan_en pin rather than from the synchronizer, because the synchronizer can take the
fall long before the farthest flop sees it. Each bound is the window less the clock's setup uncertainty, and the
timer subtracts each flop's own setup time. The flops are clocked later than the
synchronizer, behind the gate, the mux and the tree. We give that no credit, and it also covers the synchronizer's
sampling window. The ring domain runs on scan_clk in capture, and the tester keeps scan_clk low for one scan_clk
period after the fall. Each bound is a ``set_max_delay -ignore_clock_latency`` from scan_en to the domain's clock,
with a hold false path, since scan_en rises only after the window has closed.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 24

   * - Endpoints
     - Time to the launch edge
     - Uncertainty
     - Bound from the scan_en pin
   * - core_clk scan flops and the core OCC synchronizer
     - 3 x 709 = 2,127 ps
     - 21 ps
     - 2,106 ps
   * - rx_clk scan flops and the rx OCC synchronizer
     - 3 x 1,280 = 3,840 ps
     - 38 ps
     - 3,802 ps
   * - Ring domain scan flops, on scan_clk
     - 10,000 ps
     - 300 ps
     - 9,700 ps

Resets
======

core_rst_n, rx_rst_n and ring_rst_n are active low and asynchronous at the pins. Each goes through a two-flop
synchronizer in its own domain, which asserts at once and releases after two edges. The domain's logic resets
synchronously from it, so all other flops can be scan flops. In shift and capture the synchronized resets are held
inactive by test_mode. Resets may be asserted and released in any order.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Resets
     - What the other domains do
   * - rx_rst_n
     - Ingress, bindings, rx registers, the rx side of both FIFOs and of the release and drop-report crossings
     - The core resets its side of both FIFOs and holds the writer until it sees the rx reset done. It drops a
       half-written segment with ``ST_DROP_RX_RESET``, gives each bound context a zero-length close so that it
       drains and is freed with ``ST_CTX_FREED``, and sends a release for each unbound context. The engines, the
       tag table and the egress keep working.
   * - core_rst_n
     - All core logic and core registers, the core side of all crossings. A sweep then writes the 256 tag entries
       and the 32 context-state words to zero, one of each a cycle, which takes 256 cycles.
     - The rx side resets its side of both FIFOs, clears its bindings and holds all contexts unavailable until the
       core releases it. seg_ready stays low until the sweep ends.
   * - ring_rst_n
     - The ring node. An access in flight is dropped without a response.
     - The core and rx register units return their handshakes to idle. Configuration registers keep their values.

Every handshake between domains returns to idle when either side resets. No port accepts a transfer while the logic
behind it is in reset. What each port shows during and after each reset is given in the Eupheme-RXDE interface.

The ready and valid outputs of the rx and core domains (seg_ready, seg_drop_valid, eg_valid, tag_ready) are masked
by the domain's synchronized reset as well as cleared by it, so they are low from the moment the reset asserts. The
flops behind them clear only on a clock edge, and at power-up each OCC's test-mode synchronizer starts in a random
state and can hold its domain's clock for two cycles before it settles. The ring clock has no OCC, and ring_out_valid
clears on the first ring_clk edge.

Minimum lengths
---------------

A reset must last long enough for the round trip of each handshake that it clears. A level crossing through a
two-flop synchronizer is acted on within three cycles of the receiving clock, one of them for the phase. The round
trip is therefore one cycle for the domain to take the reset, three cycles of the partner to see it and return its
side to idle, and three cycles of the domain to see the partner idle.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Reset
     - Handshakes it clears
     - Slowest clock
     - Round trip
   * - rx_rst_n
     - Both FIFOs, release, drop report (core), rx register handshake (ring)
     - ring_clk
     - 1 rx + 3 ring + 3 rx, within 7 ring cycles
   * - core_rst_n
     - Both FIFOs, release, drop report (rx), core register handshake (ring)
     - ring_clk
     - 1 core + 3 ring + 3 core, within 7 ring cycles
   * - ring_rst_n
     - Core and rx register handshakes
     - ring_clk
     - 1 ring + 3 rx + 3 ring, within 7 ring cycles

Counting each round trip in the slowest clock involved and adding one cycle for a pin asserted just after an edge,
the minimum length of each reset is 8 ring_clk cycles, **80 ns**. It holds for each reset alone and for any overlap
of them. Clocks must run while a reset is asserted.

Floorplan
=========

Outline
-------

The outline is set from the cell and macro area at 64% utilization, with the scan flops and an allowance for hold
buffers on the SRAM inputs included. The cell figure is the planning estimate, and the first synthesis replaces it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Size (um)
     - Area (um2)
   * - 16 fakeram_256x128
     - 16.72 x 84.00
     - 22,472
   * - 8 fakeregfile_64x64
     - 8.36 x 28.00
     - 1,873
   * - 1 fakeram_256x64
     - 16.72 x 42.00
     - 702
   * - 3 fakeram_32x46
     - 6.08 x 11.20
     - 204
   * - Macros
     -
     - 25,251
   * - Standard cells as synthesized (by difference)
     -
     - 14,030
   * - Scan flop swap
     -
     - 870
   * - Hold buffers on SRAM inputs
     -
     - 1,100
   * - Cells and macros
     -
     - 41,251
   * - Core at 64%
     -
     - 64,455

At 1.25 to 1, taller than wide, the core is sqrt(64,455 / 1.25) = 227 um west to east and 284 um south to north.
Sized on the synthesized cells alone, the outline would have been 61,377 um2 and the placed design would sit
near 67%.

The first synthesis with three engines replaced the estimate, and the core became 239.5 um west to east and 299.7 um
south to north (die 241.7 by 301.9 um). Run R18, on the frozen RTL with the OCC change below, has that core (die
241.70 by 301.86 um), placed at 64.7% and finished at 66.5% of the core.

That outline stays frozen. The floorplan still sizes the core from the netlist at 64%, and a netlist that asks for
more than the frozen core is placed in the frozen core. Release 1.2's netlist asks for 0.1% more, so its cells
fill 64.1% of the frozen core and the die is 72,961 um2, within the 73,000 um2 that the specification allows.

RTL freeze
----------

The RTL is frozen at commit 294741e, with the outline above. After freeze an RTL change needs a reason from a report,
a review or a failing test, written in its commit. The first such change is 4fe1760, which the four-state netlist
simulation of R13 called for. The second is 59f0e48, the synchronizer on each OCC's test_mode, which the timed OCC
simulation of R16 called for (On-chip clock controllers).

Arrangement
-----------

- The west band holds the ingress along the west pins, the eight FIFO regfiles in one column in bus-bit order, and
  the writer with its rotator just east of them. The slices stand in pairs with a 4.32 um channel between pairs, so
  the column is 8 x 28.08 + 3 x 4.32 = 237.6 um tall. About 1,000 nets cross the column from the ingress to the
  writer, and over a macro only M6 runs west to east, so M2 and M4 cross in the channels as well.
- The 16 banks form the middle array in three rows of six slots. Columns are paired face to face with pins inward (MY
  beside R0), and the pairs stand back to back, so three channels each serve six banks. The channels hold the
  bank-side registers of both crossbars. Of the two spare slots, the middle one of the east column takes the tag
  table. The other is left open in the middle row, in the column nearest the core_clk pin, and the placer fills it
  with the read-data selection of all 16 banks. The banks of the south and north rows reach it through the gaps
  between the rows, so no read-data net has to cross over a bank.
- The array is 6 x 16.72 = 100 um wide without channels and 3 x 84 = 252 um tall, leaving 32 um of height for
  halos and the south band.
- The east band holds the engines, the context macros, the egress along the east pins and the tag-install side.
- Clock, reset, ring and scan pins sit on the south edge. rx_clk and its OCC are toward the west end, core_clk and the
  core OCC at the middle, and scan_clk between the two OCCs.
- Signals route on M1 to M7. M5 to M7 pass over the macros, whose obstructions stop at M4.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Edge
     - Interfaces
     - Pins
     - Edge (um)
     - um a pin
   * - West
     - Segments in (578), drop report and seg_ready (60)
     - 638
     - 284
     - 0.45
   * - East
     - Egress (604), tag install (74)
     - 678
     - 284
     - 0.42
   * - South
     - Ring (68), clocks (4), resets (3), test (36)
     - 111
     - 227
     - 2.05

An M4 track is 48 nm, so even the east edge needs only one M4 track in eight for its pins.

Clock trees
-----------

Both trees are built from their OCC at the south edge. From the core OCC at the middle of that edge, the farthest
sinks are about 227 / 2 + 284 = 400 um away. The requirements give 380 ps of insertion delay, pin to flop through the
OCC with the SRAM clock pins counted, and 60 ps of skew, in all three modes. An LVT tree with the OCC reaches about
435 ps over that distance, so we use SLVT clock cells and a wide-rule trunk on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Share
     - Budget
     - Covers
   * - OCC
     - 75 ps
     - Input buffer, ICG, AO22 mux, and the scan_clk wire from its pin between the OCCs in shift mode
   * - Trunk
     - 150 ps
     - Wide-rule M5 to M7 from the OCC to the rows
   * - Branches
     - 155 ps
     - Leaf buffers, flops and macro clock pins
   * - Total
     - 380 ps
     - No margin inside the limit, so a trial tree is built on the first floorplan

Power and IR drop
-----------------

Rails on M1 and M2 feed the cells, straps on M5 and M6 reach the macros' M4 supply pins, and M7, M8 and M9 carry the
mesh. VDD and VSS are block pins on M9 straps.
The context state SRAMs and FIFO register files are narrower than two periods of the 5.4 um M5 straps, so they
have their own M5 straps at 1.35 um, tied to M6.

The block is one level, so the requirements' 3% per rail is spent inside it, from the M9 pins to the cells, and is
18.9 mV at 0.63 V. The NIC grid down to those pins is budgeted by chip integration, and its drop adds to ours.
The macros draw 16 x 4 + 8 x 1.5 + 2 + 3 x 0.5 = 79.5 mW, 126 mA at 0.63 V. The cells' share comes from the
workload's activity and is added to it.

At most 35% of cells may be SLVT. The clock cells are counted in that share.

Scan
----

There are 16 scan chains, each inside one domain and balanced within 10% of the others in it. They are shared out
between the domains by flop count once synthesis gives the counts, and the ring domain gets at least one. Plain flops
are swapped for SDFH scan flops after the floorplan and stitched by location after global placement. No chain ends on
a synchronizer's first stage, since that stage can capture an unknown value.

Protocol models
===============

Two Murphi models, run by ``make model``, check the reassembly messages and the writer and engine pipeline on the
context state. They check ownership, data, order and deadlock at the smallest size at which requests collide. Their
sizes, results and what they leave out are given in the Eupheme-RXDE protocol models note.

The message model found three faults in the rules as first written, and the rules above carry their fixes:

- An rx reset closed a context with an island, and the island's drop report reached an offload engine that had
  started the connection again. Drops of a context closed by an rx reset now send no report (Drop reports).
- A segment behind a zero-length close reached the writer after the release, as a data descriptor for an unbound
  context. It is discarded as unbound with a report, and a segment taken before the release holds the release until
  it has drained (Close and release).
- A late duplicate after a release was reported, presented again with ``seg_open`` and bound the connection again.
  The offload engine never sets ``seg_open`` after presenting a close (Eupheme-RXDE interface, Drop report).

The other points that the models had to decide are rules of the sections above: the open descriptor only at an
allocation (Binding and the window), the order of closes and the release (Close and release), the drop-report
exceptions and queue room (Drop reports), and the busy flag, the single grant, the save order and the drain pointer
(Drain scheduling).
