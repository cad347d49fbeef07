Runs
====

Every run that decided something, newest last. Timing is at the SS corner with 5% OCV and the
specification's uncertainties, in ps. Placement timing uses ideal clocks. Cell counts are of the
synthesized netlist unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS
     - core_clk TNS (ns)
     - Hold WNS
     - Overflow
     - Router DRC
     - Cells / area (um2)
   * - R1
     - 59b1279 (RTL of fc57a17 to 026137b)
     - synthesis
     - -488 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 184,955 / 50,630
   * - R2
     - as R1
     - placement
     - -830
     - -3,160
     - -5.7
     - n/a
     - n/a
     - 184,955, 65.5% utilization
   * - R3
     - as R1, new RTL
     - placement
     - -307
     - -343
     - +26
     - n/a
     - n/a
     - 189,930
   * - R4
     - 59b1279
     - placement
     - -476
     - -402
     - +2.7
     - n/a
     - n/a
     - 192,010 / 51,727, 65.3% utilization
   * - R5
     - 82b700d
     - synthesis, NUM_ENGINES 3 and 4
     - -180 (3), -219 (4), estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - 124,374 (3) and 150,716 (4)
   * - R6
     - 82b700d
     - placement, NUM_ENGINES 3
     - -286.7
     - -383
     - +3.7
     - n/a
     - n/a
     - 124,863, 64% utilization
   * - R7
     - RTL of about 11:50, flow of 0c96453
     - global-route repair
     - -51.3
     - -15.4
     - +9.9 (FF)
     - 1 track
     - not reached
     - 128,766, core 239.6 x 299.7 um
   * - R8
     - cfdb864
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass, mutants 80% and 65%
   * - R9
     - 916b0cc
     - clock trees and repair
     - -48.5
     - -6.8
     - +27.4 (SS), +10.0 (FF)
     - n/a
     - n/a
     - netlist of cfdb864; the tree builder reports core_clk registers 302 ps apart over all ways and edges, not yet read with the clock report
   * - R10
     - 2087946
     - detailed routing
     - -37.6
     - -4.4
     - +6.2 (FF, shift)
     - 3 tracks at global route
     - 0, no unrouted net
     - netlist of cfdb864
   * - R11
     - a84ef9d
     - finish and the whole sign-off run
     - -38.9 (sign-off)
     - -2.50
     - met at every corner
     - as R10
     - sign-off DRC passes (123,790 markers in rules that stock blocks break too)
     - netlist of cfdb864; fails crossings, ir (3.25%), slack, electrical
   * - R12
     - 77b16ae
     - detailed routing
     - -33.2
     - -0.35
     - +9.6 (FF)
     - 0
     - 0, no unrouted net
     - RTL of 1494a69, retimed engine
   * - R13
     - 308b356
     - finish and a partial sign-off run (no DRC)
     - +14.1 (sign-off), +14.0 (router)
     - 0
     - +9.6 (FF)
     - 8 tracks at global route
     - 0, no unrouted net
     - RTL of 2bb9fdc, 127,515 synthesized and 156,848 routed cells, 66% utilization
   * - R14
     - 294741e
     - bench, mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass, mutants 96.7% and 70%, coverage passes
   * - R15
     - c0775ae
     - finish with the ECO stage, partial sign-off run with DRC
     - +2.3 routed, +10.7 after the ECO; sign-off slack passes
     - 0
     - +10.2 (FF)
     - 3 tracks at global route
     - 0, no unrouted net; sign-off DRC passes
     - RTL of 4fe1760, 126,345 synthesized cells; IR VDD 2.20%; electrical fails on the rx_rst_n port buffer
   * - R16
     - 83610f4
     - finish and the whole sign-off run
     - +21.3 routed, ECO repairs nothing
     - 0
     - +9.3 (FF)
     - 2 tracks at global route
     - 0, no unrouted net
     - port nets kept with their buffers; 154,794 final cells, 65.9% utilization
   * - R17
     - b545ec2
     - finish; whole sign-off run stopped after 16 minutes for the OCC change
     - +8.9 routed, +11.0 after the ECO
     - 0
     - +10.4 (FF)
     - 0 at global route
     - 0, no unrouted net
     - open bank slot in the middle row; RTL of 4fe1760, 126,345 synthesized cells, 157,443 final, 66.1%
   * - R18, first layout
     - d368cd6
     - global route, stopped on overflow
     - -7.7 after repair at global route
     - -0.02
     - +10.3 (FF)
     - 1 track at the FIFO column
     - n/a
     - OCC test pin synchronized (RTL of 59f0e48), 127,038 synthesized cells
   * - R18
     - fb26a90
     - finish, hand-off and the whole sign-off run (at 4d6c3b4), which failed electrical on the scan_en tree's slew
     - -2.9 routed, +6.8 after the ECO; sign-off +12.5
     - 0
     - +10.0 (FF); sign-off +9.6
     - 0 at global route
     - 0, no unrouted net
     - FIFO slices in pairs with channels; 127,038 synthesized cells, 161,803 final, 66.5%, die 72,959 um2
   * - R19
     - b30ec48
     - bench, mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass, mutants 96.7% and 75%, coverage passes, engine_gbps 172.63
   * - R20
     - fab02ae
     - finish; sign-off electrical and slack only
     - +1.6 routed, +11.0 after the ECO; sign-off +15.3
     - 0
     - +5.8 (ECO, worst scene); sign-off +9.7 (FF)
     - 0 at global route
     - 0, no unrouted net
     - scan_en and test_mode trees repaired for slew; 160,530 final cells, 66.3%; electrical 19 of 19
   * - R21
     - e51c575
     - finish from an empty build folder (R20 byte for byte); whole sign-off run stopped after gatesim failed
     - as R20
     - as R20
     - as R20
     - as R20
     - as R20
     - gatesim 12 of 24: seg_drop_valid high in the power-up reset from a random start (seed 3)
   * - R22a
     - 6a7942e
     - global route, stopped on overflow
     - -76.5 after the trees, -51.1 repaired at global route
     - -7.09
     - +21.7
     - 2 tracks
     - n/a
     - reset mask on seg_drop_valid and eg_valid; 126,449 synthesized cells
   * - R22b
     - 7456c70 (tree-stage hook only)
     - global route, stopped on overflow
     - -62.9 after the trees, -35.4 repaired at global route
     - -0.78
     - +28.3
     - 3 tracks
     - n/a
     - repair prices area low from the tree stage
   * - R22
     - 0fac4d8
     - finish; sign-off gatesim, rtl, equiv, electrical and slack only
     - +5.8 after the trees, +5.0 at global route, +17.0 routed, ECO unchanged
     - 0
     - +10.8 (FF)
     - 0 at global route
     - 0, no unrouted net
     - synthesis at high effort: 121,427 synthesized cells, 152,764 final, 66.5%, die 72,440 um2; gatesim 24 of 24
   * - R23
     - f9741bf (layout as R22)
     - finish from an empty build folder; whole sign-off run, SIGNOFF PASS (runs/r23_signoff.rst)
     - +17.0 routed; +21.6 in sign-off
     - 0
     - +10.8 (FF); +9.9 in sign-off
     - 0 at global route
     - 0, no unrouted net
     - final DEF identical to R22's; sign-off counts 121,399 synthesized cells, die 72,440 um2
   * - R24
     - 42af948 (layout as R22), release 1.0
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout; ``signoff run --release``, SIGNOFF PASS
       (runs/r24_release.rst)
     - +17.0 routed; +21.6 in sign-off
     - 0
     - +10.8 (FF); +9.9 in sign-off
     - 0 at global route
     - 0, no unrouted net
     - final DEF identical to R22's; every recorded figure equal to R23's
   * - R25
     - f5d9c7f, ECO 1 of release 1.1 on R24's layout
     - cone edits, incremental route and repair, ECO stage, finish; ``signoff --only frozen,equiv,slack``: frozen and
       slack pass, equiv fails on 2 registers (runs/r25_eco1.rst)
     - -2.3 after the ECO stage; +4.4 in sign-off
     - -0.002
     - +10.9 (FF); +9.9 in sign-off
     - 0 after the incremental global route
     - 0, no unrouted net
     - 153,232 final cells; 553 added, 162 removed, 330 moved
   * - R26
     - e2f3899, ECO 1 of release 1.1 on R24's layout
     - clean clone, ``make finish`` and ``make eco-finish``; matches proved by z3; ``signoff run --record --only``
       of every check but function and timing audits (runs/r26_eco1.rst)
     - -2.2 after the ECO stage; -3.6 in sign-off (fails)
     - -0.002
     - +10.9 (FF); +9.9 in sign-off
     - 0 after the incremental global route
     - 0, no unrouted net
     - 153,135 final cells; 540 added, 169 removed, 417 moved
   * - R27
     - bf30ef1, release 1.1's rule in the sources
     - flow to the finished layout in a copy of the tree (runs/r27_r29_release_1_2.rst)
     - -1.9 routed; +11.3 after the ECO stage
     - -0.002 routed; 0 after the ECO stage
     - +10.2 (FF)
     - 0 at global route
     - 0, no unrouted net
     - 127,446 / 42,319 (synthesis kept medium effort); die 241.81 x 301.86 um, 72,993 um2
   * - R28
     - RTL of 10bf6c2, constraints of dd82bf5
     - route stage stopped on overflow (runs/r27_r29_release_1_2.rst)
     - -21.6 after repair on global routes
     - -0.022
     - +10.4 (FF)
     - 5 tracks after repair
     - not routed
     - 127,342 / 42,378; die 241.97 x 301.86 um, 73,042 um2, over the specification's 73,000
   * - R29
     - 4b57a09, release 1.2
     - flow to the finished layout from an empty build folder; ``make signoff-built SIGNOFF_FLAGS=--record`` in a
       clean clone (runs/r27_r29_release_1_2.rst)
     - +6.8 routed; +10.6 after the ECO stage
     - 0
     - +9.0 (FF)
     - 0 at global route and after repair (4 tracks with M2 and M5 at 10%)
     - 0, no unrouted net
     - 127,342 / 42,378; 158,835 final cells; die 241.70 x 301.86 um, 72,961 um2
   * - R30
     - dac1268, release 1.2
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone with an empty build folder: flow, hand-off,
       sign-off ``--release`` SIGNOFF PASS, 29 checks (runs/r30_release_1_2.rst)
     - +6.8 routed; +10.6 after the ECO stage; +13.6 in sign-off
     - 0
     - +9.0 (FF); +7.9 in sign-off
     - 0 at global route and after repair
     - 0, no unrouted net
     - final DEF byte for byte R29's

Records of the runs that changed the design are in this folder.
