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

A segment of L bytes takes ceil(L / 64) beats in consecutive transfers, and ``seg_last`` marks the last of them.
Bytes past ``seg_len`` in the last beat are ignored. A zero-length close is one transfer with ``seg_first`` and
``seg_last`` both set and its data ignored. Segments of different connections may be interleaved at segment
boundaries, and segments of one connection may arrive in any sequence order.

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

One report is sent for each dropped byte range except duplicates. The offload engine must take a report in any cycle,
must leave the reported bytes unacknowledged or keep them, and must present them again. It ignores reports for a
connection that it has not opened since the last reset or close.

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

Clock periods and the OCC behaviour are in the Eupheme-RXDE specification (Clocks and modes), and the minimum
length of each reset in its section Resets. VDD and VSS are block pins on M9 straps.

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
     - The PDU's header, for a data PDU whose tag missed and for all other PDUs
   * - 2
     - Payload
     - eg_bytes bytes of the PDU's data section, in stream order, after its header descriptor
   * - 3
     - Status word
     - The outcome of a PDU, a drop or a release

eg_ctx and eg_conn name the context and connection of each word.

**Open.** These layouts are set by the RTL and will be added here:

- the position of the bytes of a placement word in eg_data, and whether a placement word may cross a 64-byte
  address boundary
- the header descriptor (how many words, what eg_addr and eg_bytes hold)
- the bit fields of the status word in eg_data, which carry the status code, the header and data digest results,
  the tag hit, the tag (16 bits) and flags byte of a PDU, and the sequence and length of a drop
- eg_ctx on ``ST_DROP_UNBOUND`` and ``ST_DROP_NO_CTX``, which have no context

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
     - A PDU ends, with its digest results. A failed header digest also gives this code, and the context is then
       discarded until its release
   * - 0x01
     - ST_PDU_TRUNCATED
     - A close cuts a PDU short
   * - 0x02
     - ST_PDU_OVER_CAP
     - An NVMe/TCP PDU's payload exceeds the bytes-left cap of the saved state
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
     - A zero-length close releases a context with island bytes
   * - 0x16
     - ST_DROP_RX_RESET
     - An rx reset cuts a segment short
   * - 0x20
     - ST_CTX_CLOSED
     - A close releases the context
   * - 0x21
     - ST_CTX_FREED
     - An rx reset frees the context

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

A request with hop count 0 is performed at this node and answered by the response {1, write, 0, address, data}, where
data is the register's value for a read. Other requests are passed on with the hop count less one, and responses are
passed on unchanged. The node takes one word at a time and passes words on in the order it took them.

The registers count the block's events, with one counter for each status code and one each for header digest
failures, data digest failures and tag misses.

**Open.** The register addresses, reset values, counter width and wrap or saturation, the clearing rule and the data
returned for a write are set by the register units' RTL and will be added here.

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
       cannot meet.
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
       after the release, and is discarded as unbound.
   * - seg_open on a connection whose close is still draining
     - It is an ordinary segment of the old binding. The offload engine must not open a connection ID again until
       the block has released it, which shows only at the east port as ``ST_CTX_CLOSED``.
   * - Ring access and traffic
     - A counter read in the cycle of one of its events may or may not include it. A write to a configuration
       register applies from a cycle between the request and its response, and a PDU in flight then may see either
       value.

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
     - Low. An access in flight gets no response

An access waiting on a domain in reset is performed after that reset ends. A transfer offered in the first cycle after
a reset ends waits for its ready. Until the releases that follow a reset have reached the rx side, a seg_open can be
refused with ``ST_DROP_NO_CTX`` and a drop report.
