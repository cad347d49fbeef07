=======================
Eupheme-RXDE interface
=======================

Eupheme-RXDE has a segment stream and a drop report on its west edge, an egress stream and a tag-install port on its
east edge, and the register ring, clocks, resets and test pins on its south edge. This document gives the ports and
registers, the formats that cross them and the outcome wherever two requests can meet. The behaviour behind the ports is
in the Eupheme-RXDE specification.

Conventions
===========

- Streams are valid/ready. A transfer happens at a clock edge where both are high. The sender holds valid and the
  payload steady until the transfer, and the block does the same for its outputs except across a reset.
- The drop report has no ready. Each cycle with ``seg_drop_valid`` high is one report.
- Byte k of a data bus is bits 8k+7 to 8k.
- Sequence numbers are 32-bit and compared by the sign of their difference.
- Budgets count from the mean clock arrival at the port registers.

Ports
=====

Segments in (west, rx_clk)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - seg_valid
     - in
     - 1
     - Beat offered
   * - seg_ready
     - out
     - 1
     - Beat taken, driven from a flop
   * - seg_data
     - in
     - 512
     - 64 bytes. The segment's first byte is byte 0 of its first beat
   * - seg_first
     - in
     - 1
     - First beat of a segment. The sideband below is read on this beat only
   * - seg_last
     - in
     - 1
     - Last beat of a segment
   * - seg_conn
     - in
     - 12
     - Connection
   * - seg_seq
     - in
     - 32
     - Sequence number of the segment's first byte
   * - seg_len
     - in
     - 14
     - Bytes in the segment, 1 to 9,216, or 0 with seg_close
   * - seg_open
     - in
     - 1
     - First segment of a connection, starting at a PDU boundary
   * - seg_close
     - in
     - 1
     - Close of the connection, with or without data
   * - seg_proto
     - in
     - 1
     - 0 for NVMe/TCP, 1 for iSCSI. Read with seg_open only
   * - seg_hdgst
     - in
     - 1
     - Header digests in force. Read with seg_open only
   * - seg_ddgst
     - in
     - 1
     - Data digests in force. Read with seg_open only

A segment of L bytes takes ceil(L / 64) beats in successive transfers. ``seg_last`` must be set on beat
ceil(L / 64) and on no other, because the block counts the beats that it stores from ``seg_len``. Bytes past
``seg_len`` in the last beat are ignored. A zero-length close is one transfer with ``seg_first`` and ``seg_last``
both set and its data ignored. Segments of different connections may be interleaved at segment boundaries, and
segments of one connection may arrive in any sequence order.

A close with data ends the stream at the end of its segment. A zero-length close carries the sequence of the FIN.
Past ``rcv_nxt`` it ends the stream there, like a close with data, and bytes before it may still arrive. At or
behind ``rcv_nxt`` it releases the context at ``rcv_nxt`` once the bytes there have drained, and any island is
dropped with ``ST_DROP_ISLAND_AT_CLOSE``. A hole that will not fill is given up with a zero-length close at its
first byte, the first sequence that the offload engine has not presented. The end of a close must lie less
than 64 KB past ``rcv_nxt`` (Eupheme-RXDE specification, Close and release).

Drop report (west, rx_clk)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - seg_drop_valid
     - out
     - 1
     - One report this cycle
   * - seg_drop_conn
     - out
     - 12
     - Connection
   * - seg_drop_seq
     - out
     - 32
     - Sequence number of the first dropped byte
   * - seg_drop_len
     - out
     - 14
     - Dropped bytes, 0 for a discarded zero-length close

One report is sent for each byte range that the block drops, with three exceptions that get a status word at the east
port only:

- a duplicate, which ends at or before ``rcv_nxt`` and whose bytes the offload engine has already acknowledged,
- a drop of a context that an rx reset closed (``ST_DROP_RX_RESET``, and ``ST_DROP_ISLAND_AT_CLOSE`` when such a
  context is released), because the offload engine has started its connections again since,
- a zero-length close that reaches the writer after its context was released.

A discard at the ingress reports the segment's own sequence and length, so a discarded zero-length close gives a
report of length 0. The offload engine must take a report in any cycle, must leave the reported bytes unacknowledged
or keep them, and must present them again as follows:

- A range that starts at the connection's initial sequence is presented with ``seg_open`` while the block has never
  bound the connection, and with ``seg_close`` as well if the range ends the stream and the close has been
  presented. The offload engine knows that the connection was never bound, because every segment of it that
  carried ``seg_open`` was reported.
- A range that ends at the end of the stream is presented with ``seg_close`` when the close had been presented.
- A reported zero-length close is presented again.
- Once a ``seg_open`` segment of a connection has gone unreported, ``seg_open`` is never set for that connection
  after its close has been presented. A late duplicate that arrives after the release is reported as unbound, and
  presented with ``seg_open`` it would bind the connection again and deliver its first PDU twice.

A discard at the ingress (``ST_DROP_UNBOUND`` or ``ST_DROP_NO_CTX``) is reported exactly two rx_clk cycles after
the cycle in which the segment's first beat is taken, so a ``seg_open`` segment without a report in that cycle has
bound its connection. The writer's drops are reported later, with no fixed bound, because they cross from the core
domain and queue.

The offload engine ignores reports for a connection that it has not opened since the last reset.

Egress (east, core_clk)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - eg_valid
     - out
     - 1
     - Word offered
   * - eg_ready
     - in
     - 1
     - Word taken
   * - eg_kind
     - out
     - 2
     - Word kind, below
   * - eg_data
     - out
     - 512
     - Bytes or status fields
   * - eg_addr
     - out
     - 64
     - Byte address of a placement write
   * - eg_bytes
     - out
     - 7
     - Valid bytes in eg_data, 0 to 64
   * - eg_ctx
     - out
     - 5
     - Context
   * - eg_conn
     - out
     - 12
     - Connection

Tag install (east, core_clk)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - tag_valid
     - in
     - 1
     - Install offered
   * - tag_ready
     - out
     - 1
     - Install taken
   * - tag_index
     - in
     - 8
     - Entry, the low 8 bits of the command or task tag
   * - tag_data
     - in
     - 64
     - Entry contents, below

Register ring (south, ring_clk)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ring_in_valid
     - in
     - 1
     - Word offered by the upstream node
   * - ring_in_ready
     - out
     - 1
     - Word taken
   * - ring_in_data
     - in
     - 32
     - Ring word
   * - ring_out_valid
     - out
     - 1
     - Word offered to the downstream node
   * - ring_out_ready
     - in
     - 1
     - Word taken
   * - ring_out_data
     - out
     - 32
     - Ring word

Clocks, resets and test (south)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - core_clk
     - in
     - 1
     - Core clock
   * - rx_clk
     - in
     - 1
     - Offload engine clock
   * - ring_clk
     - in
     - 1
     - Ring clock
   * - scan_clk
     - in
     - 1
     - Test clock
   * - core_rst_n, rx_rst_n, ring_rst_n
     - in
     - 1 each
     - Active low, asynchronous
   * - test_mode
     - in
     - 1
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - 1 in shift, on scan_clk
   * - occ_core_en, occ_rx_en
     - in
     - 1 each
     - Static capture enable of each OCC
   * - scan_in
     - in
     - 16
     - Chain k starts at scan_in[k], on scan_clk
   * - scan_out
     - out
     - 16
     - Chain k ends at scan_out[k], on scan_clk

Clock periods are in the Eupheme-RXDE specification (Clocks and modes), the OCC behaviour and the rules for
changing test_mode and scan_en in its section On-chip clock controllers, and the minimum length of each reset in its
section Resets. VDD and VSS are block pins on M9 straps.

Port budgets
============

The requirements give no budget for the west outputs. ``seg_ready`` and the drop report leave from flops, and the
offload engine abuts the block, so we mirror the input budget for them.

.. list-table::
   :header-rows: 1
   :widths: 28 12 26 34

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - seg_* inputs
     - rx_clk
     - 570 ps max, 60 ps min
     - 1,280 - 570 - 38 = 672 ps
   * - seg_ready, seg_drop_*
     - rx_clk
     - 570 ps max, 0 ps min
     - 672 ps
   * - eg_*, tag_*, both ways
     - core_clk
     - 285 ps max, 0 ps min
     - 709 - 285 - 21 = 403 ps
   * - ring_*, both ways
     - ring_clk
     - 4.5 ns max, 0 ns min
     - 10 - 4.5 - 0.3 = 5.2 ns

Egress words
============

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - eg_kind
     - Word
     - Contents
   * - 0
     - Placement write
     - eg_bytes bytes (1 to 64) of PDU data to be written at eg_addr. Bits 63:49 of eg_addr are zero
   * - 1
     - Header descriptor
     - The PDU's header, for a data PDU whose tag missed or that stops the stream, and for all other PDUs
   * - 2
     - Payload
     - eg_bytes bytes of the PDU's data section, in stream order, after its header descriptor
   * - 3
     - Status word
     - The outcome of a PDU, a drop or a release

eg_ctx and eg_conn name the context and connection of each word. A segment that the ingress discards has no context,
so its ``ST_DROP_UNBOUND`` or ``ST_DROP_NO_CTX`` word carries eg_ctx 0. A segment that reaches the writer after its
context was released is discarded with ``ST_DROP_UNBOUND`` and carries the context that the ingress had given it.

Placement and payload words
---------------------------

A placement or payload word carries eg_bytes bytes (1 to 64) in eg_data bytes 0 to eg_bytes - 1, and the bytes
beyond are zero. The words of one PDU carry its data in order and without gaps, so each word's eg_addr is that of the
word before plus its eg_bytes. A word is shorter than 64 bytes at the start and the end of the data and where an
engine gives the context back, and the length of such a short word is free, and eg_addr need not be a multiple of 64, so a placement word can cross a 64-byte
address boundary.

- In a placement word, eg_addr is the byte address of eg_data byte 0, that is the buffer address of the tag entry
  plus the PDU's data offset plus the position within the PDU's data. Bits 63:49 are zero.
- In a payload word, eg_addr is the position of eg_data byte 0 within the PDU's data section, counted from 0. The
  data section excludes the NVMe/TCP pad before PDO, the iSCSI pad after the data and the data digest.

Header descriptor
-----------------

A header descriptor carries the PDU's header bytes 0 to 63 in eg_data, without the header digest and with zero
beyond the header. eg_bytes is the header length or 64, whichever is smaller. The header length is HLEN, or 24 if
HLEN is smaller, for NVMe/TCP and 48 plus the AHS for iSCSI. eg_addr holds these fields, and its other bits are zero.

.. list-table:: Header descriptor, eg_addr
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 23:0
     - Data length: iSCSI DataSegmentLength, or NVMe/TCP PLEN less PDO and the data digest. 0 for a PDU without
       data and for ``ST_PDU_MALFORMED`` and ``ST_PDU_OVER_CAP``. After a failed header digest it is taken from the
       received fields, which may be damaged
   * - 24
     - The data follows as placement words (iSCSI Data-In with the S bit and a tag hit)
   * - 25
     - Header digest checked
   * - 26
     - Header digest failed
   * - 27
     - Header longer than 64 bytes, so eg_data holds only its first 64
   * - 63:32
     - Sequence number of the PDU's first byte

Status words
------------

Status words with codes below 0x10 come from the engines and end a PDU. The others come from the writer and report a
drop or a release. eg_addr is 0 on both. eg_bytes is 0 on an engine's status word and 64 on the writer's. Bits not
named below are zero.

.. list-table:: Engine status word, eg_data
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 7:0
     - Status code
   * - 8
     - Protocol, 0 for NVMe/TCP and 1 for iSCSI
   * - 9
     - Header digest checked
   * - 10
     - Header digest failed
   * - 11
     - Data digest checked, with ``ST_PDU_DONE`` only
   * - 12
     - Data digest failed, with ``ST_PDU_DONE`` only
   * - 13
     - The PDU's data went out as placement words
   * - 14
     - Header longer than 64 bytes
   * - 21:16
     - NVMe/TCP PDU type or iSCSI opcode, bits 5:0. Zero if the header and its digest were not complete. A close
       in the NVMe/TCP pad finds them complete, so its ``ST_PDU_TRUNCATED`` carries them, and bits 9 and 10 as well
   * - 23:22
     - NVMe/TCP FLAGS bits 3:2 (SUCCESS and LAST_PDU of C2HData), or iSCSI byte 1 bits 7 and 0 (F and S of
       Data-In). Zero if the header and its digest were not complete
   * - 63:32
     - With ``ST_PDU_DONE``, the sequence number after the PDU. With ``ST_PDU_TRUNCATED``, the ``rcv_nxt`` at
       which the engine stopped. After a failed header digest, ``ST_PDU_MALFORMED`` or ``ST_PDU_OVER_CAP``, the
       ``rcv_nxt`` that the engine saw when it decided, from where it discards the stream
   * - 111:96
     - CCCID, or ITT bits 15:0, when bit 13 is set

.. list-table:: Writer status word, eg_data
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 7:0
     - Status code
   * - 63:32
     - Sequence number of the first dropped byte, or ``rcv_nxt`` at a release
   * - 77:64
     - Dropped bytes, or 0 at a release

A drop status word names the same range as the drop report of that drop, if there is one. Most drops name the whole
segment. ``ST_DROP_WINDOW`` names only the bytes at or past the window end when the rest of the segment is written.
When the rest is a second island, one ``ST_DROP_SECOND_ISLAND`` names the whole segment.
``ST_DROP_ISLAND_AT_CLOSE`` names the island. ``ST_DROP_RX_RESET`` names the segment that the reset cut, and for an
in-order segment that the writer had begun, only its part from ``rcv_nxt`` on.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Code
     - Name
     - Sent when
   * - 0x00
     - ST_PDU_DONE
     - A PDU ends, with its digest results. A failed header digest also gives this code, after the PDU's header
       descriptor, when the PDU is neither malformed nor over the cap. The engine then discards the context's
       stream until the context is bound again
   * - 0x01
     - ST_PDU_TRUNCATED
     - A close cuts a PDU short
   * - 0x02
     - ST_PDU_OVER_CAP
     - An NVMe/TCP PDU carries more data than the saved state can count (Eupheme-RXDE specification, Saved
       engine state). Sent and followed as for a failed header digest
   * - 0x03
     - ST_PDU_MALFORMED
     - An NVMe/TCP PDU's length fields contradict each other (Eupheme-RXDE specification, Ends of a stream), or,
       in release 1.1 with REG_CONTROL bit 2 set, a C2HData has SUCCESS set and LAST_PDU clear. Sent and followed
       as for a failed header digest
   * - 0x10
     - ST_DROP_DUPLICATE
     - A segment ends at or before rcv_nxt
   * - 0x11
     - ST_DROP_WINDOW
     - Out-of-order bytes lie at or past the window end
   * - 0x12
     - ST_DROP_SECOND_ISLAND
     - An out-of-order segment would make a second island
   * - 0x13
     - ST_DROP_UNBOUND
     - A segment's connection is not bound, or its context was released
   * - 0x14
     - ST_DROP_NO_CTX
     - A seg_open finds no available context
   * - 0x15
     - ST_DROP_ISLAND_AT_CLOSE
     - A zero-length close at or behind ``rcv_nxt``, or the close that an rx reset forces, releases a context with
       island bytes
   * - 0x16
     - ST_DROP_RX_RESET
     - An rx reset cuts a segment that the writer holds
   * - 0x20
     - ST_CTX_CLOSED
     - A close releases the context
   * - 0x21
     - ST_CTX_FREED
     - An rx reset frees the context

C2HData with SUCCESS and without LAST_PDU
-----------------------------------------

In release 1.1, while REG_CONTROL bit 2 is set, a C2HData (type 0x07) with FLAGS bit 3 (SUCCESS) set and bit 2
(LAST_PDU) clear is malformed whatever its lengths (Eupheme-RXDE specification, Ends of a stream). Once its header
and header digest are in order, its context sends the PDU's header descriptor and ``ST_PDU_MALFORMED``, and then no
engine word until the context is bound again. No placement or payload word of the PDU leaves. In release 1.0, and in
1.1 with bit 2 clear, the same PDU leaves as any C2HData: placement words on a tag hit, or a header descriptor and
payload words on a miss, then ``ST_PDU_DONE``, and the PDUs behind it follow.

.. list-table:: Words of such a PDU in release 1.1
   :header-rows: 1
   :widths: 34 66

   * - Field
     - Value
   * - Header descriptor, eg_data and eg_bytes
     - The header, as in every header descriptor
   * - Header descriptor bits 23:0 (data length)
     - 0, although PLEN and PDO announce data
   * - Header descriptor bit 24, status word bit 13 and bits 111:96
     - 0, also on a tag hit
   * - Header digest checked (descriptor bit 25, status bit 9)
     - Set when the connection has header digests and REG_CONTROL bit 0 is set
   * - Header digest failed (descriptor bit 26, status bit 10)
     - The result of the check over the header, as for any PDU
   * - Status bits 7:0
     - 0x03 (``ST_PDU_MALFORMED``)
   * - Status bits 11 and 12
     - 0, since the data digest is not framed
   * - Status bits 21:16 and 23:22
     - 0x07 in bits 21:16, bit 23 set and bit 22 clear
   * - Status bits 63:32
     - The ``rcv_nxt`` that the engine saw when it decided, from where it discards the stream

Where the rule meets the other outcomes of a PDU:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Tag hit
     - The header descriptor, not marked as placed, and ``ST_PDU_MALFORMED``. No data is placed and no tag miss
       is counted.
   * - Tag miss
     - The same words. REG_TAG_MISSES counts one while REG_CONTROL bit 1 is set.
   * - Failed header digest
     - ``ST_PDU_MALFORMED``, with the failure shown in descriptor bit 26 and status bit 10, although the flags
       that the rule reads may be the damaged bytes. The malformed and over-cap codes win over a failed header
       digest in the same way, which gives ``ST_PDU_DONE`` only where no other rule stops the PDU.
       REG_HDGST_ERRORS counts one, and REG_PDUS_DONE does not count the PDU.
   * - Data over the cap
     - ``ST_PDU_MALFORMED`` instead of ``ST_PDU_OVER_CAP``, since the PDU is framed as a header alone.
   * - Close inside the header or its digest
     - ``ST_PDU_TRUNCATED`` alone, with type and flags zero, as for any header that a close cuts. The rule applies
       only to a complete header and digest. The PDU is framed as a header alone, so a close in the pad before PDO
       finds it decided.
   * - Context given back inside the header or its digest
     - Nothing of the PDU has left, and the context is saved at the PDU's first byte. The next engine reads the
       header again from there and reads REG_CONTROL bit 2 again, and that reading decides. If bit 2 is written
       between the two readings, the PDU follows the new value, and no word shows the first reading.

Tag table
=========

.. list-table:: tag_data
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - Valid
   * - 62:51
     - Connection
   * - 50:43
     - Tag bits 15:8
   * - 42:0
     - Buffer address bits 48:6

An install writes tag_data into entry tag_index, and an install with bit 63 clear removes the entry. A lookup hits only
if the entry is valid, its connection equals the PDU's, its tag bits 15:8 equal the PDU's, and, for iSCSI, ITT bits
31:16 are zero. A hit places the PDU's data at the buffer address plus the PDU's data offset. Installers keep the low 8
bits of the tag unique among the live commands of all connections of the port, keep each buffer and its length below
2\ :sup:`49`, and leave an entry in place while its command can still receive data.

Register ring
=============

.. list-table:: Ring word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - 1 for a response, 0 for a request
   * - 30
     - 1 for a write, 0 for a read
   * - 29:24
     - Hop count
   * - 23:16
     - Register address, 0x00 to 0x7F in the core domain and 0x80 to 0xFF in the rx domain
   * - 15:0
     - Data

A request with hop count 0 is performed at this node and answered by the response {1, write, 0, address, data}. The
data of the response is the register's value before the access, for a read and for a write alike. Other requests are
passed on with the hop count less one, and responses are passed on unchanged. The node holds at most two words, one
waiting at its input and one offered on ring_out, with ``ring_in_ready`` low while the input holds one. It passes
words on in the order it took them.

Registers
---------

Registers are 16 bits wide. Bits that a register does not use read as 0 and ignore writes. An address that is not
listed reads as 0 and ignores writes. A read leaves a counter unchanged (RC marks a counter). A write of any value to a
counter clears it, and an event in the cycle of the clear is counted after it. Counters stop at 0xFFFF. All registers take their reset values with the reset of their
own domain.

.. list-table:: Core registers (core_clk)
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - REG_ID
     - R
     - 0x5244
     - Block identifier
   * - 0x01
     - REG_CONTROL
     - RW
     - 0x0007, 0x0003 in release 1.0
     - Bit 0 enables the digest checks. With it clear, digests are framed and skipped but not checked, and the
       status words show them unchecked. Bit 1 enables the tag lookups. With it clear, data PDUs leave as header
       descriptors and payload words, and no tag miss is counted. Bit 2, new in release 1.1, enables the flag rule
       for C2HData (C2HData with SUCCESS and without LAST_PDU). With it clear, the block frames every PDU as
       release 1.0 does. In release 1.0 bit 2 reads as 0 and ignores writes
   * - 0x10 to 0x16
     - REG_DROP_BASE + i
     - RC
     - 0
     - Drop status words with code 0x10 + i
   * - 0x17
     - Reserved
     - RC
     - 0
     - No events, reads 0
   * - 0x18
     - REG_PDUS_DONE
     - RC
     - 0
     - ``ST_PDU_DONE`` status words, including those of failed header digests
   * - 0x19
     - REG_HDGST_ERRORS
     - RC
     - 0
     - Failed header digests
   * - 0x1A
     - REG_DDGST_ERRORS
     - RC
     - 0
     - Failed data digests
   * - 0x1B
     - REG_TAG_MISSES
     - RC
     - 0
     - Data PDUs whose tag lookup missed, also when a failed header digest, the length rule or the cap then stops
       the PDU, but not when a close cuts the PDU before its header is decided (inside the header, its digest or
       the NVMe/TCP pad)

.. list-table:: Rx registers (rx_clk)
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x80
     - REG_RX_ACCEPTED
     - RC
     - 0
     - Segments that the ingress passed to the writer
   * - 0x81
     - REG_RX_UNBOUND
     - RC
     - 0
     - Segments that the ingress discarded as unbound
   * - 0x82
     - REG_RX_NO_CTX
     - RC
     - 0
     - ``seg_open`` segments that found no available context
   * - 0x83
     - REG_RX_BOUND
     - R
     - 0
     - Connections bound on the rx side, 0 to 32
   * - 0x84
     - REG_RX_CONTROL
     - RW
     - 0x0001
     - Bit 0 lets the ingress take segments. With it clear, seg_ready stays low

A discard at the ingress counts in REG_RX_UNBOUND or REG_RX_NO_CTX and again, through its status word, in the core
drop counters.

Access during and after a reset
-------------------------------

An access to a register of a domain in reset waits in the ring node, with ``ring_in_ready`` low, until that reset
has ended. After its reset ends, the core register unit takes no access for 128 core_clk cycles and the rx register
unit none for 64 rx_clk cycles, so that a request left over from before the reset has left the synchronizers. An
access that the domain had performed when its reset began, but whose acknowledge had not yet reached the ring node,
is performed again after the reset, and its response carries the result of the second access.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Writer and engine on one bank
     - The writer's write wins, then the writer's read-modify-write read, then the engines round-robin. A losing
       engine holds its request. Bytes that an engine may read (between the drain pointer and rcv_nxt) are not
       changed by the writer, so the order is free.
   * - Two engines on one bank
     - Round-robin. Each read returns the entry as it was in its grant cycle.
   * - Writer and engine on one hole-map bit
     - A set and a clear in one cycle leave the bit set.
   * - Writer and engine on one context word
     - An engine reads rcv_nxt and the final flag as of the previous cycle, and bytes behind that rcv_nxt are
       written. Bytes that arrive later make the context ready again after its give-back. A release needs the drain
       pointer at rcv_nxt and no engine holding the context, and a grant needs them apart, so a release and a grant
       cannot meet. The one exception is a final context whose saved state lies inside a PDU, which is granted once
       with the two equal to send ``ST_PDU_TRUNCATED``. It counts as held by an engine until that give-back, so the
       release waits for it.
   * - Save and restore of one context
     - A save wins. A context is not handed out again until its save is written, so a restore always reads the last
       save. Saves of two engines, or restores of two engines, go round-robin.
   * - Tag install and lookup
     - The install wins the table. A lookup granted in the cycle in which the install is taken at the tag port, or
       later, returns the new entry, because the entry is forwarded until the macro write a cycle later. A lookup
       granted earlier returns the old entry.
   * - Egress words of one context
     - The words of each PDU leave in stream order, and PDUs leave in stream order, also when engines hand the context
       on. ``ST_DROP_ISLAND_AT_CLOSE`` and ``ST_PDU_TRUNCATED`` precede ``ST_CTX_CLOSED`` or ``ST_CTX_FREED``, which is
       the last word of a binding. Words of the next binding of that context follow it. Drop status words of a
       segment leave in the order of the writer's drops, and their order against the context's engine words is free.
   * - Egress words of two contexts
     - The order is free.
   * - Drop reports
     - The writer's reports leave in the order of its drops. A discard at the ingress may pass them.
   * - Release and segment lookup in one rx cycle
     - The release is applied first. The segment then finds its connection unbound, so a seg_open binds the lowest
       available context (possibly the one just released) and any other segment is discarded as unbound.
   * - Stale descriptors after a release
     - A segment that the ingress sent to a context before the release reached the rx side arrives at the writer
       after the release, and is discarded as unbound with a drop report. A segment that reaches the writer before
       the release is handled as usual, and if it is in order the release waits until its bytes have drained.
       Which of the two happens to a segment that follows a close is free.
   * - seg_open on a connection whose close is still draining
     - It is an ordinary segment of the old binding. The offload engine must not open a connection ID again until
       the block has released it, which shows only at the east port as ``ST_CTX_CLOSED``.
   * - Ring access and traffic
     - A counter read in the cycle of one of its events may or may not include it. A write to a configuration
       register applies from a cycle between the request and its response. Each engine registers REG_CONTROL bits
       0 to 2, so all three take effect in the same core_clk cycle. Each decision of a PDU takes the engine's copy
       in its own cycle: bit 2 with the header's first 8 bytes, at the last reading of them (C2HData with SUCCESS
       and without LAST_PDU), bit 1 at the tag lookup and bit 0 at each digest check. A PDU in flight can therefore
       follow the old value in one decision and the new value in a later one.

Ports at a reset
================

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 26

   * - Port
     - rx_rst_n
     - core_rst_n
     - ring_rst_n
   * - seg_ready
     - Low during the reset and until the core side has reset its side of the FIFOs
     - Low during the reset and until the sweep ends and the rx side sees it
     - Unaffected
   * - seg_drop_valid
     - Low. Queued and crossing reports are lost
     - Crossing reports are lost
     - Unaffected
   * - eg_valid
     - Unaffected
     - Low. A word offered and not taken is withdrawn
     - Unaffected
   * - tag_ready
     - Unaffected
     - Low during the reset and until the sweep ends
     - Unaffected
   * - ring_in_ready
     - Low while an access waits on an rx register
     - Low while an access waits on a core register
     - Low
   * - ring_out_valid
     - Unaffected
     - Unaffected
     - Low. An access in flight gets no response, and may or may not have been performed

A transfer offered in the first cycle after a reset ends waits for its ready. Segments meet an rx or core reset as
follows:

- Segments in the crossing FIFO when the reset begins are lost, with no status word and no drop report.
- Beats of a segment that the reset cut, which arrive after it without a ``seg_first`` beat, are dropped with no
  report.
- After an rx reset alone, the one or two segments that the writer holds get ``ST_DROP_RX_RESET``.
- Every context is unavailable on the rx side until its release after the reset arrives there. A ``seg_open``
  that comes before the first release has crossed is refused with ``ST_DROP_NO_CTX`` and a drop report.
- Every context that was unbound at the reset has been released to the rx side within 100 ns after an rx reset
  ends, or after the sweep that follows a core reset ends, except a context whose ``ST_CTX_CLOSED`` or
  ``ST_CTX_FREED`` has not yet been taken into the east port register, which is released once it has. The writer hands on one release every two core_clk
  cycles and the crossing gathers them into a mask, so the 32 releases take about 45 ns and two round trips of the
  crossing. A context that was bound at an rx reset becomes available only once it has drained and been freed with
  ``ST_CTX_FREED``.
