R15 and R16: the layout of the frozen RTL, the ECO stage and the second whole sign-off run
========================================================================================

Both runs took the RTL of 4fe1760 (the freeze at 294741e and its one later fix) from an empty build folder on eight
threads. R15 (commit c0775ae) added two flow changes against R13: M5 and M7 hold back 10% of their tracks on global
routes (15% before), and an ECO stage between routing and fill. R16 (commit 83610f4) keeps the net between every port
and its buffer, and was rebuilt from placement.

Global route
------------

With the RTL of 294741e and the R13 settings the route stage stopped on 25 tracks of overflow, more than its limit of
8. The congestion report put 24 of the 25 edges in one row of gcells at y = 109.4 um, from x = 93.5 to 111 um, just
inside the lower edge of banks 4 and 6, each edge one track over its adjusted capacity with 3 to 4 real tracks free.
The 346 nets through them belong to the wrappers of banks 4, 5, 7, 2 and 1 (55, 52, 48, 48 and 32 pins), whose
logic stands in the open array slot below and reaches up over the banks, where only M5 and M7 run vertically. With
10% held back on both layers the first global route overflowed by 3 tracks (18 before); R16 left 2 after repair.

Timing by stage
---------------

core_clk setup at SS with 5% OCV and the specification's uncertainties, in ps; hold is the worst over the modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - R15 setup
     - R15 hold SS / FF
     - R16 setup
     - R16 hold SS / FF
   * - placement, ideal clocks
     - -223.0
     - +11.1 / n/a
     - -223.0
     - +11.1 / n/a
   * - after the trees and their repair
     - -43.2
     - +23.3 / +5.9
     - -3.9
     - +23.2 / +10.0
   * - global route, before repair
     - -45.3
     - +12.8 / -5.8
     - -37.3
     - +14.1 / -7.6
   * - global route, repaired
     - -14.9
     - +28.4 / +10.3
     - +12.8
     - +26.6 / +8.8
   * - detailed routing
     - +2.3
     - +23.8 / +10.2
     - +21.3
     - +18.2 / +9.3
   * - ECO (targets +10 setup, +5 hold)
     - +10.7 (62 cells)
     - +23.8 / +10.2
     - nothing to repair
     - as routed

In R15 the worst paths after the tree were engine paths (``data_offset`` to ``first_address_q``, the header and data
CRC residues and their bounds, 51, 34 and 29 endpoints of the 400 worst) and the writer's ``s1_select`` to
``s1_window_end``. In R16 the repair after the tree was no longer allowed to take port buffers out, and it closed the
same paths to -3.9 ps; the reason for the size of that difference was not traced.

R15 partial sign-off run
------------------------

``--only`` every check but DRC, two at a time, with DRC in a run of its own beside it. It was stopped once the
electrical failure below called for a new layout; crossings, clocks, placement, routing, sdc, constrained,
exceptions and record had not reported by then.

::

    PASS  lock, size, structure, design, equiv, grid, bench, rtl, lvs, power, gatesim, macros, parasitics,
          corners, mutants
    PASS  slack        63 of 63 items
    PASS  drc          3 of 3 items, 2,699 s (155 of 775 windows; 116,500 markers in 14 rules that stock blocks
                       break too, not judged)
    FAIL  ir           2 of 3: VDD 2.20% (15.4 mV), VSS 1.80%, both under 3%; it failed only because the pending
                       row of R11 no longer failed
    FAIL  electrical   18 of 19: port_buffers, rx_rst_n meets logic with no buffer

The buffer of rx_rst_n was present after placement and gone after the tree stage: setup repair had removed it, and
its only loads are the two flops of the rx reset synchronizer. The IR figures are estimates: the SRAM power is the
typical-only views' and the specification's per-macro figure.

R16 own checks on the final layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: core_clk 306.1 ps insertion and 19.8 ps skew in func and capture, 312.9 ps in shift; rx_clk 224.4 and
       17.9 ps, 293.5 ps in shift
   * - scan shift
     - pass: 16 chains of 89 to 1,547 flops intact (core_clk 12 chains of 1,546 to 1,547, rx_clk 3 of 1,188,
       ring_clk 1 of 89)
   * - floorplan and scan check
     - pass: 65.9% of the core, aspect 1.250, chains balanced
   * - OCC netlist simulation
     - pass on the final netlist: 1,024 captures, 2,560 mode changes, shortest phase 354 ps
   * - four-state reset simulation
     - pass on the RTL and on the final netlist: 0 unknown samples
   * - SLVT share
     - pass: 27.3% of 154,794 cells
   * - equivalence of the final netlist to the RTL
     - pass, with scan_en and test_mode at 0

The synthesized netlist has 126,345 cells.

R16 whole sign-off run
----------------------

``signoff run`` whole with ``--record``, three checks at a time, on the finished layout of R16. Results as they
reported:

::

    PASS  lock, size, structure, design, coverage, equiv, crossings (9 of 9), bench, placement, rtl, lvs, grid,
          power, parasitics, corners, gatesim, macros, mutants
    PASS  electrical   19 of 19 items
    PASS  slack        63 of 63 items
    PASS  ir           2 of 2 items: VDD 2.20%, VSS 1.80% (estimate)
    PASS  drc          3 of 3 items, 155 of 775 windows
    N/A   frozen, rebuilt (nothing listed), antenna (the kit has no antenna rules)

    func SS     setup +25.1 ps (g_engine[1].u_engine.u_reader.head_data[125] to section_at_zone), hold +27.9 ps
    func FF     setup +153.4 ps, hold +10.3 ps (u_seg_fifo.u_drop_mailbox.held)
    shift SS    setup +408.5 ps, hold +9.5 ps
    shift FF    setup +557.8 ps, hold +4.0 ps (seg_data[27] to u_ingress.port_data_q[27], scan_clk)
    capture     as func, hold +8.9 ps at FF

The worst slacks are read from sign-off's path reports (the worst 20 paths of each mode and corner). Sign-off's setup
slack (+25.1 ps) is 3.8 ps better than the router's extraction (+21.3 ps); its shift-mode hold at FF (+4.0 ps, on a
west input port timed from scan_clk with a zero minimum input delay) is 5.3 ps worse than the router's (+9.3 ps).

The run was still in its timing audits (sdc, constrained, exceptions: about 55 minutes a mode on one core) when this
record was written, with routing, clocks, goals, levels, faults and record not yet reported; a second run with
``--only`` for those checks was started beside it on the same layout. Without an ended whole run, runs/signoff.csv is
not yet written.
