R13: FIFO beat register, narrow-SRAM grid and clock pin buffers
===============================================================

R13 took commit 308b356 (RTL of 2bb9fdc) from an empty build folder through routing and the finish stage on eight
threads. Against R12 it adds the segment FIFO's beat register, the writer's island-report fix, the M5 grid over the
context state SRAMs and FIFO register files, a BUFx12f at the core_clk and rx_clk pins, the scan_out gates and
repair_design with 10% margin on the global routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
   * - placement, ideal clocks
     - -286.8
     - -86.1
     - +22.2 / n/a
   * - after the trees
     - -304.9
     - -120.1
     - -26.0 / -20.4
   * - after tree repair
     - +11.7
     - 0
     - +26.5 / +10.0
   * - after detailed routing
     - +14.0
     - 0
     - +27.0 / +9.6

Global routing left 8 tracks of overflow, the most that the route stage lets through, in single gcell edges. Detailed
routing cleared them with no DRC marker and no unrouted net. The core is unchanged from R7 (die 241.7 x 301.9 um),
at 64% utilization after placement and 66% after routing, with 156,848 cells.

Partial sign-off run on the finished layout (``--only`` every layout, timing and logic check but DRC; the RTL-level
checks ran on the later commit 294741e, see R14):

::

    PASS  lock, size, structure, equiv, grid, lvs, crossings, placement, macros, parasitics, corners, power
    PASS  electrical   19 of 19 items
    PASS  slack        63 of 63 items
    func SS   setup +14.1 ps (g_engine[1].u_engine.u_packer.packed_bytes[37]), hold +26.9 ps
    func FF   setup +141.8 ps, hold +9.6 ps (u_drain_sched.fresh_q[3] scan input)
    shift SS  setup +357.9 ps, hold +26.9 ps;  shift FF hold +9.6 ps

The crossing check now passes all nine items. The slack agrees with the router's own extraction (+14.0 ps).

The project's own checks on the routed netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: core_clk 316.5 ps insertion and 24.5 ps skew in func and capture, 320.6 ps in shift; rx_clk 222.2 and
       12.1 ps, 326.3 ps in shift
   * - scan shift
     - pass: 16 chains of 89 to 1,544 flops intact
   * - OCC netlist simulation
     - pass: 1,024 captures, 2,560 mode changes, shortest phase 354 ps
   * - SLVT share
     - pass: 26.2% of 156,848 cells
   * - four-state reset simulation
     - fail: eg_valid unknown from 631 ns on, after the first egress word, 856 unknown samples. The RTL passes. The
       cause is being traced; see the pending list.

IR drop was still running when this record was written. Not run on this layout: DRC (which passed in R11 on the
earlier layout) and the bench on the final netlist. The RTL of 294741e and 4fe1760 is not yet laid out.
