===============================
Eupheme-RXDE integration notes
===============================

The NIC carries one Eupheme-RXDE for each of its two ports. Each block is placed with its west edge against the
port's TCP offload engine and its east edge one channel from the DMA, and takes its clocks, resets, ring and scan on
the south edge. The ports and their rules are in the Eupheme-RXDE interface, and the behaviour, clocking and reset
lengths in the Eupheme-RXDE specification. These notes cover what the chip team must provide and keep.

Edges
=====

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Edge
     - Neighbour
     - Ports
   * - West
     - TCP offload engine
     - Segment stream in, seg_ready and the drop report out, on rx_clk
   * - East
     - DMA
     - Egress stream and tag install, on core_clk
   * - South
     - Clock, reset, ring and test distribution
     - Clocks with rx_clk toward the west end, core_clk in the middle and scan_clk between them, resets, ring,
       test pins
   * - Top
     - NIC power grid
     - VDD and VSS on M9 straps

Clocks and test
===============

- core_clk comes from the NIC PLL and rx_clk from the offload engine. The two are asynchronous to each other and to
  ring_clk, and the block needs no phase relation between them.
- The OCCs sit inside the block, at the root of each tree, behind a clock buffer at the pin. The insertion delay
  from pin to flop stays within the specification's limit so that the block's trees match its neighbours'. In the
  layout of run R16 it was 306.1 ps for core_clk (312.9 ps in shift) and 224.4 ps for rx_clk (293.5 ps in shift),
  with skew of 19.8 and 17.9 ps.
- Outside shift every scan_out pin is held low by a gate on scan_en, as in the RTL.
- test_mode is static during a test. The ring clock mux switches on test_mode with no phase relation to either of its
  clocks and can give a short pulse, so the block is reset after test_mode returns to 0.
- The tester keeps the rules of the specification (On-chip clock controllers) for test_mode, scan_en, the functional
  clocks and the OCC enables.

Resets
======

The three resets are active low and asynchronous, and may be asserted and released in any order. Each must be held
for at least the minimum length in the specification (Resets), with the clocks running. What each reset alone does to
the other domains is given there, and what each port shows is given in the interface.

- After an rx or core reset all connections are unbound. The offload engine must open each connection again with
  seg_open at a PDU boundary, which in practice means the host resets those connections.
- After a core reset the tag table is empty, and the installer installs again the tags of the commands still live.
- A ring reset keeps the configuration registers. An access in flight then gets no response, so the ring master
  must not wait for one without limit.

Offload engine
==============

- A connection is opened with seg_open at the first PDU boundary after the digests are in force (after ICResp for
  NVMe/TCP, at the start of the full feature phase for iSCSI). Login and initialization PDUs reach the host by
  another path of the offload engine.
- Bytes named by a drop report are left unacknowledged, or kept, and presented again with seg_open and seg_close
  set as the interface requires (Drop report). Window and second-island drops then succeed once the hole fills, and
  a refused seg_open succeeds once a context is free.
- A drop report for an unbound connection cannot succeed when presented again. The host sees the same drop as
  ``ST_DROP_UNBOUND`` at the east port, and closes or reopens the connection.
- Reports for a connection that the offload engine has not opened since the last reset are ignored.
- A connection ID is not opened again until the block has released its previous binding, which the host sees as
  ``ST_CTX_CLOSED`` or ``ST_CTX_FREED``.

**Open.** The block gives no bound on the time from a segment to its drop report, because the writer can wait on a
full window. How long the offload engine must keep a segment's bytes is still to be settled with the offload engine
team.

DMA and tag installer
=====================

- Placement words leave before the data digest is checked. When the status word reports a failed data digest, the
  DMA treats the placed data of that PDU as not received.
- ``ST_CTX_CLOSED`` or ``ST_CTX_FREED`` is the last word of a binding.
- The installer keeps the low 8 bits of the tag unique among the live commands of all connections of the port, so at
  most 256 commands are live on one port.
- An entry stays in place while its command can still receive data, and is removed with an install whose valid bit
  is clear.

Constraints by mode
===================

constraints/ holds one top file for each mode, named after it, built from files arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Contents
   * - func
     - core_clk, rx_clk and ring_clk through their OCC or mux, port budgets of the interface, crossings
   * - shift
     - scan_clk on all three domains, scan_in and scan_out. The functional ports are not timed
   * - capture
     - core_clk and rx_clk pulse pairs through the OCCs with the west and east budgets of func, scan_clk on the
       ring domain, crossings as in func

All crossings keep a bounded ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` in all modes.
No clock groups or full false paths are used on crossings. Each exception carries its written reason in the file that
sets it. At chip level, the block's SDC for a mode is read with the chip's constraints of the same mode.

Hand-off views
==============

``make handoff`` builds ``build/eupheme_rxde/handoff`` from the finished layout, and ``make signoff`` builds it after
the finish stage. ``manifest.txt`` in that folder lists every file with its size and SHA-256, the commit, the run that
made the layout, and whether each stage's inputs still match that commit.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Use
   * - Database, DEF
     - Routed layout after fill
   * - GDS
     - Layout merged with the kit's cell and macro layouts
   * - LEF
     - Abstract with signal pins on the west, east and south edges, supply pins on M9, and routing blocked on M1 to M7
   * - Liberty
     - Timing model of the block at the SS corner (0.63 V, 100 C) and at the FF corner for hold
   * - Netlist
     - Verilog after scan insertion and routing, without fill and tap cells
   * - SPEF
     - Parasitics of the routed layout, for both corners
   * - SDF
     - Delays at SS and at FF
   * - SDC
     - One file for each mode, which stands alone

The kit's RC rules hold a single extraction model, so there is one extraction corner and the same SPEF serves SS and
FF. Each Liberty model is written in a session that loads its own corner alone, from the functional SDC without its
driving cells, because a driving cell on the clock port would be counted into every arc. The models leave out the
exceptions given with ``-to`` or ``-through``, which are the crossings' bounds, so they can be tighter than the block.

The committed SDC counts each port budget from the mean clock arrival at the registers, which the sign-off command's
helper finds. In the hand-off file of a mode the budget counts instead from one named register
(``-reference_pin``), the register nearest that mean at SS and FF together, so the file needs no helper and serves
both corners. Read alone, each file gives the same worst slack as the committed SDC for every path group at both
corners. Sign-off reads each corner in a session of its own, where the helper picks the register for that corner alone.
Read that way on the layout of run R16, the committed SDC gave port-path slack within 0.2 ps of the hand-off files',
except for the shift-mode outputs on scan_clk at SS (6.7 ps, with 4.3 ns of slack). The sign-off command itself has not
read the hand-off files. The registers are inside the block, so the files serve timing with the block's netlist and
SPEF.

The SRAMs are the kit's abstract macros, so the timing in these views rests on their models and is an estimate.
