===============================
Eupheme-RXDE integration notes
===============================

The NIC carries one Eupheme-RXDE for each of its two ports. Each block is placed with its west edge against the
port's TCP offload engine and its east edge one channel from the DMA, and takes its clocks, resets, ring and scan on
the south edge. The ports and their rules are in the Eupheme-RXDE interface, and the behaviour, clocking and reset
lengths in the Eupheme-RXDE specification. These notes cover what the chip team must provide and keep.

Release 1.2 is commit dac1268, with layout R29 of commit 4b57a09. R29 was built from an empty build folder, and its
whole sign-off run (``--record``) ended SIGNOFF PASS, and the project's own checks passed on it. Figures marked R29
come from its final layout, from those checks and from that run. The release run R30 rebuilt the same final DEF from
a clean checkout of dac1268, ended SIGNOFF PASS with ``--release`` and reproduced every recorded figure (run record
R30). The release's hand-off folder is R30's, and its manifest names commit dac1268 and run R30.

Figures marked R23 come from the layout of release 1.0 (R23, commit f9741bf, whose final DEF the release run R24
rebuilt byte for byte from commit 42af948) where R29 has none yet, and say so. Figures marked R16 or R18 come from
the earlier layouts of those runs.

Pins
====

The die of R29 is 241.70 um west to east and 301.86 um south to north (72,961 um2). Positions below are the
centres of the pin shapes in its final layout, measured from the south-west corner. core_clk, rx_clk, scan_clk and
the scan pins are fixed by the floorplan script, and each 64-bit slice of seg_data is held beside its own FIFO
macro. The other pins are placed by the pin placer inside their edge, so they can move by tens of microns from one
layout to the next, as they did between R16, R18, R22 and R29.

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 8 10 22

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layers
     - Position (R29)
   * - West
     - TCP offload engine
     - Segments in (578), seg_ready and the drop report out (60), on rx_clk
     - 638
     - M4, M6
     - seg_data in bit order beside the FIFO column, bit 0 at y = 39.6 um and bit 511 at 255.6 um. The other
       seg_* inputs lie between y = 124.6 and 271.8 um, seg_ready at 149.6 um and the drop report between 164.6
       and 222.6 um
   * - East
     - DMA
     - Egress stream (604) and tag install (74), on core_clk
     - 678
     - M4, M6
     - eg_* between y = 55.1 and 245.8 um, tag_* between 123.1 and 167.4 um
   * - South
     - Clock, reset, ring and test distribution
     - Clocks (4), resets (3), ring (68), test (36)
     - 111
     - M5, M7
     - rx_clk at x = 20.3 um, ring ports between 27.3 and 35.9 um, ring_rst_n at 28.9 um, rx_rst_n at 29.1 um,
       core_rst_n at 30.5 um, the OCC enables, test_mode and scan_en between 37.9 and 39.8 um with ring_clk at
       38.3 um among them, scan_clk at 117.9 um and core_clk at 120.9 um. Chain k has its scan_in and scan_out
       about 1 um apart, centred within 0.05 um of x = 1.08 + (k + 0.5) x 14.971 um
   * - Top
     - NIC power grid
     - VDD and VSS
     - 2
     - M9
     - Eleven straps of each, 1.6 um wide, running south to north at a pitch of 21.6 um

Clocks
======

core_clk comes from the NIC PLL and rx_clk from the offload engine. The two are asynchronous to each other and to
ring_clk, and the block needs no phase relation between them. Each pin drives a clock buffer and then the OCC at the
root of its tree, inside the block. The insertion delay from pin to flop, through the OCC and with the SRAM clock
pins counted, stays within the specification's 380 ps so that the trees match the neighbours'.

.. list-table:: Clock pins, R29 clock report (late arrival at SS with derates)
   :header-rows: 1
   :widths: 12 16 26 24 22

   * - Pin
     - Frequency
     - Drives
     - Func and capture
     - Shift (on scan_clk)
   * - core_clk
     - 1.41 GHz
     - Core OCC, core_clk tree
     - 311.7 ps insertion, 25.9 ps skew
     - 325.4 ps insertion, 25.9 ps skew
   * - rx_clk
     - 781.25 MHz
     - rx OCC, rx_clk tree
     - 229.5 ps insertion, 17.5 ps skew
     - 298.5 ps insertion, 17.5 ps skew
   * - ring_clk
     - 100 MHz
     - Ring clock mux, ring node
     - 82.8 ps insertion, 2.3 ps skew in func (no limit)
     - Not used
   * - scan_clk
     - 100 MHz
     - Both OCC muxes and the ring clock mux
     - Ring domain in capture
     - All three domains

The figures come from the project's own clock report on R29's final layout and its extracted parasitics
(``make check-clocks``). The core_clk tree has 18,658 sinks, the rx_clk tree 3,586 and the ring_clk tree 93. On
scan_clk the ring domain's insertion is 314.0 ps, in shift and in capture.

Sign-off's clock check passed all 27 items in R29. At every corner the registers on port paths lie within 8.1 ps of
the mean arrival for core_clk and 11.6 ps for rx_clk, against 35.5 ps and 64 ps (5% of the period), and within
26.8 ps for scan_clk in shift. The clock-pin slew at the typical corner is at most 32.1 ps.

Port budgets count from the mean clock arrival at the block's registers (Eupheme-RXDE interface, Conventions). In
the sign-off timing of R29 that arrival is as follows.

.. list-table:: Mean clock arrival at the registers, R29 whole sign-off run
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - core_clk (func, capture)
     - 276.3 ps
     - 191.0 ps
   * - rx_clk (func, capture)
     - 202.9 ps
     - 133.0 ps
   * - ring_clk (func)
     - 75.8 ps
     - 48.2 ps
   * - scan_clk (shift)
     - 287.6 ps
     - 196.2 ps
   * - scan_clk (capture, ring domain)
     - 295.1 ps
     - 188.1 ps

Port budgets
============

The budgets are those of the Eupheme-RXDE interface (Port budgets). The requirements give none for the west outputs,
and the interface sets seg_ready and the drop report to the inputs' 570 ps on rx_clk, because the offload engine
registers them as the block registers its segments. The slack check of R29's whole sign-off run passed all 63
items, port paths included, with a worst setup slack of +13.6 ps at SS and a worst hold slack of +7.9 ps at FF. The
worst port slacks in functional mode are these. Capture mode gives the same on the west and east ports, except the
setup of the east outputs at SS, which is +133.1 ps (tag_ready). Each is the worst path into a port register or out
to a port.

.. list-table:: Port budgets and worst slack, R29 whole sign-off run, functional mode
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Ports
     - Clock
     - Outside the block, max / min
     - Setup slack at SS
     - Hold slack at FF
   * - seg_* inputs
     - rx_clk
     - 570 / 60 ps
     - +312.8 ps (seg_data[32])
     - +57.3 ps (seg_data[20])
   * - seg_ready, seg_drop_*
     - rx_clk
     - 570 / 0 ps
     - +271.0 ps (seg_ready)
     - +80.3 ps (seg_drop_seq[29])
   * - eg_*, tag_* inputs
     - core_clk
     - 285 / 0 ps
     - +29.7 ps (eg_ready)
     - +21.9 ps (tag_data[6])
   * - eg_*, tag_* outputs
     - core_clk
     - 285 / 0 ps
     - +106.2 ps (eg_valid)
     - +51.0 ps (eg_data[230])
   * - ring_* inputs
     - ring_clk
     - 4.5 / 0 ns
     - +4,650.3 ps (ring_out_ready)
     - +27.0 ps (ring_in_data[16])
   * - ring_* outputs
     - ring_clk
     - 4.5 / 0 ns
     - +4,935.6 ps (ring_out_data[22])
     - +73.3 ps (ring_in_ready)

In both test modes the ring ports keep their 4.5 ns on scan_clk. In capture their hold slack at FF is +11.2 ps
(ring_in_data[16]), the thinnest port hold of all. In shift every other data port is timed on scan_clk with 5 ns
outside the block each way, and the minimum input delay is 0. The thinnest port holds in shift, at FF, are +11.5 ps
from seg_data[20], +17.3 ps from ring_in_data[16] and +18.4 ps from tag_data[6], each into the D pin of a port
register. In shift those flops take their scan input, since scan_en is high, so a change of such a port while the
neighbour shifts on scan_clk is not captured, and these are not real paths in shift. The timer checks them all the
same, and they stay positive. The real port paths in shift are scan_in into the first flop of each chain, +25.9 ps at
FF (scan_in[13]), and scan_out, +60.2 ps (scan_out[3]). In R23 the thinnest port hold was +11.1 ps on tag_data[34]
in shift, in R16 +4.0 ps on seg_data[27] and in R18 +26.7 ps on ring_in_data[24].

Resets
======

The three resets are active low and asynchronous, and may be asserted and released in any order, alone or
together. Each must be held for at least 80 ns (8 ring_clk cycles, Eupheme-RXDE specification, Resets) with the
clocks running. Each enters a two-flop synchronizer of its own domain. At power-up:

#. Start core_clk, rx_clk and ring_clk with test_mode and scan_en low.
#. Assert the three resets and hold them for at least 80 ns.
#. Release them in any order. Segments, tag installs and ring accesses may then be offered at once. They wait for
   their ready, as below.

seg_ready, seg_drop_valid, eg_valid and tag_ready are low from the moment their domain's reset asserts, also at
power-up. The data outputs mean nothing while their valid is low. A domain's flops take the reset from the third
edge of its clock at the latest, since an OCC can hold its tree for two cycles at power-up while its test-mode
synchronizer settles.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - During the reset
     - After it ends
   * - rx_rst_n
     - seg_ready and seg_drop_valid are low. Segments in the crossing FIFO and queued drop reports are lost. The
       core drops the segments that the writer holds with ``ST_DROP_RX_RESET`` and closes every bound context,
       which drains and is freed with ``ST_CTX_FREED``. The engines, the tag table and the east port keep
       working.
     - seg_ready rises once the core has reset its side of the FIFOs. A context can be bound only after its
       release has crossed from the core, so an earlier seg_open is refused with ``ST_DROP_NO_CTX`` and a drop
       report. The rx registers take no ring access for 64 rx_clk cycles.
   * - core_rst_n
     - eg_valid, tag_ready and seg_ready are low, and a word offered at the east port is withdrawn. Drop reports
       crossing to the rx side are lost, and the rx side clears its bindings.
     - A sweep of 256 core_clk cycles writes the tag table and the context state to zero. tag_ready rises when it
       ends and seg_ready once the rx side has seen it. The core registers take no ring access for 128 core_clk
       cycles.
   * - ring_rst_n
     - ring_in_ready and ring_out_valid are low. An access in flight gets no response and may or may not have
       been performed.
     - Configuration registers keep their values.

- After an rx or core reset all connections are unbound. The offload engine must open each connection again with
  seg_open at a PDU boundary, which in practice means the host resets those connections.
- After a core reset the tag table is empty, and the installer installs again the tags of the commands still live.
- In release 1.1 a core reset sets REG_CONTROL to 0x0007, where release 1.0 set 0x0003. The new bit 2 makes a
  C2HData with SUCCESS and without LAST_PDU end its context's stream with ``ST_PDU_MALFORMED`` (Eupheme-RXDE
  interface, Registers). Software that needs the 1.0 framing writes 0x0003 after each core reset, before connections
  are opened again, since the rule applies until the write has landed.
- The ring master must not wait without limit for the response to an access that a ring reset cut.

Offload engine
==============

- A connection is opened with seg_open at the first PDU boundary after the digests are in force (after ICResp for
  NVMe/TCP, at the start of the full feature phase for iSCSI). Login and initialization PDUs reach the host by
  another path of the offload engine.
- Bytes named by a drop report are left unacknowledged, or kept, and presented again with seg_open and seg_close
  set as the interface requires (Drop report). Window and second-island drops then succeed once the hole fills, and
  a refused seg_open succeeds once a context is free.
- A FIN that comes without data is presented as a zero-length close at its own sequence, so bytes before it that
  arrive later are still delivered. To give up a hole that will not fill, the offload engine presents a
  zero-length close at the hole's first byte, the first sequence of the stream that it has not presented. The
  context is released there once every range reported before it has been presented again and written.
- A drop report for an unbound connection cannot succeed when presented again. The host sees the same drop as
  ``ST_DROP_UNBOUND`` at the east port, and closes or reopens the connection.
- Reports for a connection that the offload engine has not opened since the last reset are ignored.
- A connection ID is not opened again until the block has released its previous binding, which the host sees as
  ``ST_CTX_CLOSED`` or ``ST_CTX_FREED``.

Receive buffer
--------------

The offload engine's receive buffer is sized to the block's latency bound. An in-order segment with no contention
reaches its first placement write in the east port register at most 4 rx_clk plus 23 core_clk cycles after its first
beat enters the west port register, 21.43 ns at the nominal periods. At the full 400 Gb/s line that is 17 beats
(1,088 bytes) in flight in each block. The bench measured 18.01 ns in the sign-off run of R29.

The buffer must also cover the drop report rule. A byte that the block reports as dropped must still be in the
buffer, or unacknowledged, so that it can be presented again.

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

Test
====

The block has 16 scan chains, each inside one domain. Chain k runs from scan_in[k] to scan_out[k], and which domain
it serves follows from the placement, so the netlist with scan is the reference for the pattern generator.

.. list-table:: Scan chains, R29
   :header-rows: 1

   * - Domain
     - Chains
     - Flops a chain
   * - core_clk
     - 12
     - 1,550 to 1,551
   * - rx_clk
     - 3
     - 1,188
   * - ring_clk
     - 1
     - 89

The longest chain takes 15.5 us to load at the 10 ns scan_clk period. The tester keeps the rules of the
specification (On-chip clock controllers), in this order:

#. With scan_en low and scan_clk low, set test_mode to 1. The ring clock mux then puts the ring domain on scan_clk.
   core_clk and rx_clk keep running through shift and capture, because the OCCs see scan_en on them.
#. Set one of occ_core_en and occ_rx_en, and hold it static through the pattern. A pattern never sets both, since
   the crossings are not captured at speed.
#. Wait at least 10 ns, while the OCCs' clock gates follow test_mode through their synchronizers. Then raise
   scan_en while scan_clk is low, and shift on scan_clk.
#. Lower scan_en while scan_clk is low. The enabled OCC gives two pulses at the functional period within six
   functional cycles. Keep scan_en and scan_clk low for at least 10 ns.
#. Raise scan_en while scan_clk is low to unload this pattern and load the next.
#. After the last pattern, with scan_en low, set test_mode to 0 and then reset all three domains. core_clk and
   rx_clk resume on whole pulses within three of their cycles. The ring clock mux switches on test_mode with no
   phase relation to its clocks and can give a short pulse.

Outside shift every scan_out is held low by a gate on scan_en.

Power and IR drop
=================

The block spends the requirements' 3% per rail inside itself, from its M9 pins to the cells. The drop of the NIC
grid down to those pins adds to it and is budgeted by chip integration. The figures below rest on the kit's
typical-only SRAM views and the specification's power figure for each macro, so they are estimates.

.. list-table:: Power and static IR drop, R29 whole sign-off run (estimates)
   :header-rows: 1

   * - Figure
     - R29
     - Limit
   * - Total power at the typical corner (0.7 V), activity from a zero-delay simulation of the workload
     - 289.9 mW
     -
   * - Standard cells (clock 17.4, sequential 37.6, combinational 26.3 mW)
     - 81.3 mW
     -
   * - The 28 SRAMs as the analysis counts them
     - 208.5 mW
     -
   * - Static IR drop, VDD
     - 2.23% (15.6 mV)
     - 3%
   * - Static IR drop, VSS
     - 1.79% (12.5 mV)
     - 3%

The SRAM figure is the sum of two parts. 79.5 mW is the specification's figure for each macro, and 129.0 mW is
what the analysis takes from the SRAMs' own typical views at the workload's activity. If the specification's
figure is meant as each macro's whole power, the SRAMs are counted twice, and the total and both drops are high
rather than low. R23 gave 290.9 mW, with drops of 2.29% and 1.84%.

The zero-delay activity leaves glitch power out. The check takes its percentages of the typical 0.7 V. The worst
drop on both rails lies at context-state macro 1, at (206.8, 150.7) um. Both drops are also under 18.9 mV,
which is 3% of the 0.63 V of the SS corner.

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
     - scan_clk on all three domains, every data port on scan_clk, scan_in and scan_out
   * - capture
     - core_clk and rx_clk pulse pairs through the OCCs with the west and east budgets of func, scan_clk on the
       ring domain, crossings as in func

At chip level, the block's SDC for a mode is read with the chip's constraints of the same mode.

Timing exceptions
-----------------

Every exception of the three modes is listed here. There is no multicycle path, no ``set_disable_timing`` and no
clock group, and the sign-off command's procedure file that each mode file sources defines procedures only. No
exception acts on a path inside one clock. Every false path is a hold false path between asynchronous clocks or from
an input with no clock, and the rows of sign-off's exceptions audit for paths inside each clock are empty in every
mode (R18 and R23), and in func and shift of R29. Sign-off's exceptions (3 of 3: every exception has a reason and
matches a path in some mode, none is a blanket), constrained (26 of 26) and sdc (32 of 32) checks passed in R29, as
in R18 and R23.

.. list-table::
   :header-rows: 1
   :widths: 17 15 10 29 29

   * - Exception
     - File, lines
     - Modes
     - Why it is safe
     - What shows it
   * - ``set_max_delay`` of one period of the faster clock, ``-ignore_clock_latency``, both ways between each
       pair of functional clocks (scan_clk for ring_clk in test modes)
     - crossings.sdc, 17 and 18
     - all
     - Every path between two clocks ends in a two-flop synchronizer or is a word held stable behind one (Gray
       pointers and descriptor words of the FIFOs, release and drop mailboxes, peer reset, ring handshakes). The
       bound keeps the bits of a pointer or word within one cycle of the sampling clock.
     - Sign-off's crossings check (9 of 9 items in R29, with 20,228 crossings in capture and 20,224 in func, of
       which 20,178 are qualified words) shows each synchronizer and qualified word. It does not judge Gray
       coding or the stability of held words.
       The crossing assertions (``make check-crossing-assertions``) judge both in all twelve bench runs, reset runs
       included, with eleven checkers bound into the segment FIFO, both mailboxes and the register ring. Each of
       the four Gray pointers changes at most one bit per edge of its own clock, except where a reset hold clears
       it. Each qualified word (descriptor entries, mailbox words, both registers' read data and the ring's access
       word) keeps its value from the rise of its qualifier until the destination takes it, or, after a reset
       drops the qualifier, for two more destination edges. All twelve runs pass on the RTL of 1.0, 1.1 and 1.2.
       The simulation has no delays or metastability, and the data FIFO's macro entries are not checked. The
       slack check of R18, of R23 and of R29 meets the bounds.
   * - ``set_false_path -hold`` on the same pairs
     - crossings.sdc, 19 and 20
     - all
     - The two edges have no fixed phase, so a hold check means nothing. Metastability is left to the
       synchronizers.
     - As above.
   * - ``set_max_delay 709 -ignore_clock_latency`` and ``set_false_path -hold`` from core_rst_n, rx_rst_n,
       ring_rst_n, occ_core_en and occ_rx_en
     - crossings.sdc, 29 and 30
     - all
     - Each reset enters only its own two-flop reset synchronizer. The OCC enables are static through a test. The
       bound keeps each input short whichever clock samples it.
     - The crossings check verifies the reset synchronizers in func. It takes the OCC enables in every mode, and
       the resets in the test modes, on their written reason without verifying them. The bench's reset runs
       (alone, together, at the minimum length) and the OCC netlist simulation (each enable alone and both)
       exercise them. That the enables stay static is a tester rule that no run checks.
   * - ``set_max_delay 709 -ignore_clock_latency`` and ``set_false_path -hold`` from scan_in
     - test.sdc, 9 and 10
     - func, capture
     - scan_in reaches only the scan inputs of the chains' first flops, which take it only while scan_en is 1.
       scan_en is 0 in these modes, by case analysis in func and by the tester in capture, where its fall is
       timed against the launch. In shift scan_in is timed on scan_clk.
     - In func the equivalence proof of the final netlist against the RTL, with scan_en and test_mode at 0, shows
       that scan_in reaches no functional state (R16, R20 and R22). Sign-off's comparison of R29's
       final netlist with the RTL, with scan_en at 0, passed, but 197 of its 71,282 compare points rest on 20,000
       random cycles and not on proof. In capture there is no proof or assertion. It rests on the same scan_en
       select.
   * - ``set_case_analysis`` 0 on test_mode and scan_en
     - func.sdc, 6 and 7
     - func
     - The tester holds both low in functional mode. The OCC muxes select the functional clocks and the OCC enables
       are gated off, so scan_clk, occ_core_en and occ_rx_en are blocked.
     - Equivalence proof of the final netlist with both at 0 (R16, R20 and R22), and sign-off's comparison with the RTL with
       scan_en at 0 (R29).
   * - ``set_case_analysis`` 1 on test_mode and scan_en
     - shift.sdc, 6 and 7
     - shift
     - All three domains run on scan_clk through their muxes, and ring_clk is blocked.
     - Scan shift simulation through every chain on the final netlist (R29).
   * - ``set_case_analysis`` 1 on test_mode, and 0 on the OCC clock mux selects and the scan-out gates' scan_en
       inputs
     - capture.sdc, 6, 11 and 14
     - capture
     - The OCCs issue their pulse pairs on the functional clocks, the ring domain is on scan_clk, and ring_clk is
       blocked. scan_en is 0 during the pulses, so the selects and the scan-out gates are held at that value,
       while the scan_en port itself stays free for the bound below.
     - OCC netlist simulation on the final netlist: two pulses per capture in 1,024 captures, no short pulse at
       2,560 mode changes; the timed OCC simulation with the SDF of SS and FF.
   * - ``set_max_delay -ignore_clock_latency`` from scan_en to core_clk (2,106 ps), rx_clk (3,802 ps) and
       scan_clk (9,700 ps), and ``set_false_path -hold`` from scan_en
     - capture.sdc, 33 to 36
     - capture
     - Each OCC launches its first pulse three functional periods after its scan_en synchronizer takes the fall,
       so every scan enable pin of the domain must see the fall within three periods of the pin, less the setup
       uncertainty (Eupheme-RXDE specification, On-chip clock controllers). scan_en rises only after the capture,
       so hold means nothing here.
     - Sign-off's slack check in capture. In R29 the bounds were met at SS by 365.5 ps on 18,611 core_clk
       endpoints, by 2,523.5 ps on 3,565 rx_clk endpoints and by 8,906.4 ps on 89 scan_clk endpoints. On R27's
       layout the core_clk bound was met by 58.4 ps at SS in the router's timing, and a copy of it with the
       scan_en net detoured through eight buffers failed it by 3,298 ps on all 18,565 core_clk endpoints.

The endpoints that each exception covers are counted by sign-off's exceptions audit, here in the whole sign-off run
of R29 at SS.

.. list-table:: Endpoints covered, by file and line
   :header-rows: 1

   * - Lines
     - Paths
     - func
     - shift
     - capture
   * - crossings.sdc 17, 19
     - core_clk to rx_clk
     - 107
     - 0
     - 107
   * - crossings.sdc 18, 20
     - rx_clk to core_clk
     - 179
     - 0
     - 179
   * - crossings.sdc 17, 19
     - core_clk to ring_clk (scan_clk)
     - 17
     - 0
     - 17
   * - crossings.sdc 18, 20
     - ring_clk (scan_clk) to core_clk
     - 212
     - 0
     - 212
   * - crossings.sdc 17, 19
     - rx_clk to ring_clk (scan_clk)
     - 17
     - 0
     - 17
   * - crossings.sdc 18, 20
     - ring_clk (scan_clk) to rx_clk
     - 66
     - 0
     - 66
   * - crossings.sdc 29, 30
     - resets and OCC enables
     - 10
     - 12
     - 12
   * - test.sdc 9, 10
     - scan_in
     - 24
     - not set
     - 24
   * - capture.sdc 33, 36
     - scan_en to core_clk
     - not set
     - not set
     - 18,611
   * - capture.sdc 34, 36
     - scan_en to rx_clk
     - not set
     - not set
     - 3,565
   * - capture.sdc 35, 36
     - scan_en to scan_clk (ring domain)
     - not set
     - not set
     - 89

In shift only the OCC control flops run on core_clk and rx_clk, so the crossing lines match nothing there. They
match in the other two modes. The crossing counts of R29 are those of R23, R16 and R18 but for one more endpoint
from rx_clk and one more from ring_clk into core_clk. The scan_in count follows the buffering of the layout (22 in
R16's whole run, 31 in R18's, 29 in R23's, 30 in an early run on a placed layout). Each scan_en bound covers every
scan enable pin of its domain and, on core_clk and rx_clk, the first stage of the OCC's scan_en synchronizer. The
hold false path from scan_en covers the same 22,265 endpoints.

Hand-off views
==============

``make handoff`` builds ``build/eupheme_rxde/handoff`` from the finished layout, and ``make signoff`` builds it after
the finish stage. ``manifest.txt`` in that folder lists every file with its size and SHA-256, the commit, the run that
made the layout, and whether each stage's inputs still match that commit.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Use
   * - Database, DEF
     - Routed layout after fill
   * - GDS
     - Layout merged with the kit's cell layouts. The kit has no layout of its SRAMs, which stay empty cells
   * - LEF
     - Abstract with the signal pins on the west, east and south edges, VDD and VSS on M9, and each layer that the
       block uses blocked over its area
   * - Netlist
     - Verilog after scan insertion and routing, without fill and tap cells
   * - SPEF
     - Parasitics of the routed layout, one extraction corner for SS and FF
   * - SDF
     - Delays at SS and at FF
   * - SDC
     - One file for each mode, which stands alone
   * - Liberty
     - Timing model of the block in functional mode at SS (0.63 V, 100 C) and at FF for hold
   * - Manifest
     - The list of the views, with sizes, checksums, commit and run

The kit's RC rules hold a single extraction model, so there is one extraction corner and the same SPEF serves SS and
FF. Each Liberty model is written in a session that loads its own corner alone, from the functional SDC without its
driving cells, because a driving cell on the clock port would be counted into every arc. The models leave out the
exceptions given with ``-to`` or ``-through``, which are the crossings' bounds, so they can be tighter than the block.

The committed SDC counts each port budget from the mean clock arrival at the registers, which the sign-off command's
SDC procedures find. In the hand-off file of a mode the budget counts instead from one named register
(``-reference_pin``), the register nearest that mean at SS and FF together, so the file needs no procedure file and serves
both corners. Read alone, each file gives the same worst slack as the committed SDC for every path group at both
corners. Sign-off reads each corner in a session of its own, where those procedures pick the register for that corner alone.
Read that way on the layout of run R16, the committed SDC gave port-path slack within 0.2 ps of the hand-off files',
except for the shift-mode outputs on scan_clk at SS (6.7 ps, with 4.3 ns of slack). The sign-off command itself has not
read the hand-off files. The registers are inside the block, so the files serve timing with the block's netlist and
SPEF.

The SRAMs are the kit's abstract macros with typical-only timing, so the timing in these views is an estimate.

The timed OCC netlist simulation (``make check-occ-timed``) runs the OCC bench on the final netlist with the
delays of its SDF. It checks for exactly two pulses at the functional period per capture and for no short pulse when
the mode changes. Its result is kept as a run record in ``runs/``.
