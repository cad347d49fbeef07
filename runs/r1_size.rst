R1 to R5: size and the engine count
===================================

The first synthesis of the whole RTL at full size (R1) gave 184,955 cells, 32,888 of them registers,
against the plan's 85,000 cells and about 16,000 um2 of standard cells. Synthesis also reported that
core_clk was out of reach and relaxed its aim to about 1,143 ps, so every core path came out slow.

Where the cells went
--------------------

Unit by unit, synthesized alone at 709 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (cells)
     - After (cells)
     - Change
   * - engine (one copy)
     - 24,231
     - 21,408
     - header assembled by the packer, no 512-bit header store, restore straight from the macro
   * - writer
     - 39,263
     - 25,392
     - one-stage rotator from the FIFO output, island and close end as offsets, 12-bit compares
   * - drain_sched
     - 14,640
     - 13,183
     - 12-bit drain pointers and 13-bit need rebuilt from rcv_nxt
   * - seg_fifo
     - 10,762
     - 9,008
     - held macro outputs serve as the beat register
   * - egress
     - 6,708
     - 3,090
     - port register loads straight from the sources
   * - ingress
     - 5,850
     - 3,518
     - FIFO fed from the port registers

ASAP7 flops have only an inverted output and there is no enable flop, so an enabled register bit
costs a flop, an AO32 hold mux and an inverter. In R5 these three cells are 65,000 of the 124,374.

Engine count
------------

With the reduced units, R5 gave 124,374 cells with three engines and 150,716 with four. Each engine
drains 16 bytes a core cycle, 180.5 Gb/s, so three engines (541 Gb/s) are the smallest count that
holds the 400 Gb/s line. Two engines drain 361 Gb/s, which makes a 200G part. Two would come nearer
the first estimate of 85,000 cells. Taking an engine as the 26,342 cells between R5's two counts, two
engines would be about 98,000 cells, a count that was not synthesized. The line rate decides, so
NUM_ENGINES is 3, and the planned size became about 126,000 cells instead (126,345 synthesized in
R16). The workload run of R8 measured 400 Gb/s with three engines.

Three engines are above the roughly 110,000 cells in one level for which the sign-off machine is
rated. Sign-off has nevertheless run at this size, in R11 and R16.

Still open
----------

Both counts remain above the first estimate, and R5's estimate misses core_clk by 180 ps, with the
latest path inside the engine's section arithmetic.
