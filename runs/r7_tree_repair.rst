R6 and R7: the three-engine netlist through tree repair
=======================================================

R6 placed the three-engine netlist (124,863 cells) at 64% utilization. With ideal clocks core_clk missed by
286.7 ps (TNS -383 ns), led by the read-modify-write return from the banks into the writer's line register, the
scheduler's owner select and the engine's header CRC into its reader.

R7 took the RTL of about 11:50 (128,766 cells, core 239.6 x 299.7 um) from an empty build folder through the clock
trees and global-route repair, with buffers on every port and scan_clk beside core_clk:

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
   * - placement, ideal clocks
     - -298.7
     - -430
     - +10.6 / n/a
   * - after the trees
     - -342
     - n/a
     - n/a
   * - after tree repair
     - -56.4
     - -15.8
     - +21.0 / +10.0
   * - after global-route repair
     - -51.3
     - -15.4
     - +27.1 / +9.9

The worst paths left after tree repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
   * - engine
     - data_last to item (21 gates)
     - -64.6
   * - engine
     - reader head_data to data_crc (CRC loop)
     - -48.8
   * - engine
     - decided to end_at_zone
     - -45.8
   * - tag table to engines
     - SRAM rd_out to first_address_q
     - -32 to -46
   * - writer
     - s1_end to s2_island_start_le_end
     - -40.7
   * - drain_sched
     - drain_low_q to grant_drain_q
     - -32.3

Global routing kept one track of overflow on one M3 gcell edge in a bank channel after five attempts (72, 13, 1, 1,
1), a placement hot spot rather than a reserve setting. The route stage now goes on to detailed routing with up to
eight tracks of overflow and records it for the flow gate. Detailed routing, the GDS and sign-off timing of this
netlist were not reached in this run. The crossing check still rejects the ring node's request, which reaches the core
and rx synchronizers through an AND gate (``rtl/ring_node.sv``), and 554 ring data crossings in capture mode that it
qualifies.
