OCC timed simulation on the R16 and R18 layouts
===============================================

The zero-delay OCC check (``make check-occ``) counts pulses but cannot show a short pulse at a mode change, since
every cell switches at once. We therefore simulate the routed netlist with the delays of the routed layout at SS and
at FF (``make check-occ-timed``). The run below is at commit 9e920f4 on the finished layout of R16 (commit 83610f4).

Set-up
------

- ``flow/sdf.tcl`` writes one SDF a corner from ``final.odb``, the functional SDC as written by the finish stage and
  the extracted parasitics. Each corner has a session that loads its own Liberty alone: SS (0.63 V, 100 C) or FF
  (0.77 V, 0 C) of the LVT, RVT and SLVT cells, with the SRAMs' typical views for both.
- The simulator reads ``final.v`` with the kit's cell models, which have specify paths and timing checks, and takes
  the late SDF values at SS and the early ones at FF. Timing checks write a report and leave the outputs alone.
  ``scripts/occ_timing_checks.py`` judges its rows.
- Each corner runs 128 trials with seed 1. A trial runs functional mode, enters shift, captures with each enable
  setting (core alone, rx alone, both, none) in random order with a shift before each, then shifts once more and
  leaves test mode through a capture with a random setting. Every change lands at a random time. Each pin change
  met all 16 phase bins of both functional clocks.
- The testbench watches each OCC output (the AO22 mux) and 64 flop clock pins a tree, one on each of 64 evenly
  spread leaf nets. The core_clk tree has 18,580 flops on 424 leaf nets, and the rx_clk tree 3,586 on 76.
- A capture must give two pulses where the OCC's enable is high and none where it is low, and shift must pass every
  scan_clk pulse. The pair spacing must lie within the period plus or minus the tree's skew in the R16 clock report
  (19.8 ps for core_clk, 17.9 ps for rx_clk). No phase may be shorter than the half period less that skew, and no
  phase in test mode or across a change may be shorter than the same point's shortest phase in functional mode.

A corner takes about 2.3 minutes on two cores and 0.9 GB.

Annotation
----------

The simulator matched all 154,823 cells of the netlist to the SDF and applied all 2,613,239 path delays (2,614,785
at FF) and all 940,882 timing checks, with 487,377 of the 488,091 wire delays. The 28 SRAMs were annotated at their
pins.

These have no delay in the simulation:

- the 714 wires from the output buffers to the output ports, which no cell loads;
- the tie cells, which have no arcs;
- the full adders' arcs from CON to SN (5,404), which the SDF leaves out because a specify path cannot start at an
  output. Their arcs from A, B and CI to SN are annotated.

The functional SDC holds test_mode and scan_en at 0, and the SDF was first written with 0 ps on the OCC mux select,
its inverter and the scan enables. The layout tool's option for unused arcs, set in its hook, fills them in. The SRAM
delays rest on typical-only views and are estimates. No cell of the netlist was left unannotated by the simulator.

Results
-------

Each corner ran 640 captures (core alone 156, rx alone 173, both 151, none 160) and these mode changes: func to shift
128, shift to capture 640, capture to shift 512, shift to func 128. Phases are in ps, given as high and low, first
in functional mode and then in test mode and across the changes. Insertion runs from the clock pin to the sampled
flops.

.. list-table::
   :header-rows: 1

   * - Corner and OCC
     - Output phases
     - Leaf phases
     - Pair spacing
     - Insertion
   * - SS core
     - 352, 353 / 352, 357
     - 363, 336 / 363, 340
     - 709 at every point
     - 278 to 291
   * - SS rx
     - 641, 635 / 641, 639
     - 647, 627 / 647, 631
     - 1,280 at every point
     - 196 to 214
   * - FF core
     - 352, 354 / 352, 357
     - 361, 340 / 361, 343
     - 709 at every point
     - 180 to 195
   * - FF rx
     - 638, 639 / 638, 642
     - 640, 634 / 640, 637
     - 1,280 at every point
     - 119 to 137

The bars are 334.2 ps for core_clk phases and 622.1 ps for rx_clk. Every pulse count, spacing and phase passed at
both corners, and no phase in test mode was shorter than in functional mode. The core leaves' low phase of 336 ps at
SS is the tree's own duty-cycle distortion, which functional mode shows too. The timing checks failed.

The miss at the clock gates' test pins
--------------------------------------

test_mode reaches the test pin (SE) of each OCC's clock gate through one inverter, with no synchronizer. The gate's
latch closes at each rising edge of the functional clock, and 11 of the 256 test_mode changes at SS, 4 at FF,
reached a test pin inside its setup window:

::

    ERROR $setup at 21259872 ps on u_occ_core.occ_clock_gate.u_icg (ICGx2_ASAP7_75t_SL), short by 2 ps, 143 ps after test_mode rose: its test pin
    ERROR $setup at 22733191 ps on u_occ_core.occ_clock_gate.u_icg (ICGx2_ASAP7_75t_SL), short by 21 ps, 152 ps after test_mode fell: its test pin
    ERROR $setup at 31866888 ps on u_occ_rx.occ_clock_gate.u_icg (ICGx2_ASAP7_75t_SL), short by 16 ps, 156 ps after test_mode fell: its test pin
    FAIL occ timing checks: 11 events on the OCCs or on clock pulse widths, 11 of them on a clock gate's test pin within 1000 ps of a test_mode change

At SS the window is about 22 ps before each rising edge (setup 33.6 ps and hold -11.6 ps on a rising SE), so about
3% of changes at a random phase hit it on core_clk and 2% on rx_clk. The simulated latch takes the new value cleanly,
so the waveforms show no short pulse. A real latch caught in its window can give a runt pulse or a late edge to
every flop of the tree, once on entry to test mode and once on exit. The specification's test rules (On-chip clock
controllers) do not bound test_mode against the functional clocks. The ring clock mux has the same hazard at a
test_mode change, which the integration notes meet with a reset after test mode.

Two ways out were open, and R18 takes the first:

- The gate's test pin could take test_mode through a two-flop synchronizer on the OCC's own clock, as scan_en does,
  so that it changes a cycle away from the latch's closing edge. That is an RTL change after the freeze.
- The test rules could allow a test_mode change only while core_clk and rx_clk are stopped, or the requirement could
  accept a short pulse at a test_mode change as for the ring clock, with the chains loaded after entry and the block reset after
  exit. The testbench would then follow the new rule.

The miss stood as ``occ_timed`` in ``signoff/pending`` until R18.

Other timing-check rows
-----------------------

- The first stage of each OCC synchronizer had 52 events at SS and 28 at FF, since scan_en is asynchronous to both
  clocks. These are expected.
- Data pins elsewhere had 5,547 rows at SS and 3,526 at FF, all within 5 ns of a test_mode change. In a traced run
  they all followed a fall, when the resets, held asserted at the pins, take over from the test-mode bypass. They are
  counted and not judged.
- No clock pin broke its pulse width limit, and no other OCC cell had a row.

Seen to fail on a bad input
---------------------------

``make build/checks/occ_timed/final_latch_bypassed.v`` writes a copy of the netlist in which the core OCC's clock
gate is an OA21 (clock AND (enable OR test enable)), with no latch. The SS run on it failed:

::

    make check-occ-timed-ss OCC_TIMED=build/checks/occ_timed_bad OCC_TIMED_NETLIST=build/checks/occ_timed/final_latch_bypassed.v

    ERROR at 144141 ps: core OCC output high phase of 254 ps
    ERROR at 144361 ps: core leaf u_seg_fifo.beat_q[128]$_DFFE_PP_ high phase of 265 ps
    occ_timed_ss_core: shortest high and low phase in functional mode, then in test mode and changes: output 352 353, 31 357 ps; 64 leaves 363 336, 42 340 ps; bar 334.2 ps
    FAIL occ timed simulation: 90224 errors
    ERROR $width at 3250166 ps on u_core_regs.counter_q[10][10]$_DFF_P_ (SDFHx1_ASAP7_75t_R), short by 1 ps
    FAIL occ timing checks: 292 events on the OCCs or on clock pulse widths, 4 of them on a clock gate's test pin within 1000 ps of a test_mode change

The rx OCC, left as it was, passed every waveform check in the same run.

R18: the synchronized test pin
------------------------------

Each OCC now drives its gate's test pin from a two-flop synchronizer on its functional clock, and the test rules
keep scan_en low for 10 ns after each change of test_mode. The benches wait that long (``make check-occ-timed`` at
commit bf00008, on the finished layout of R18, with the SDF of R18 and the skews of its clock report: 24.0 ps for
core_clk, 14.5 ps for rx_clk).

The first run at SS failed on the check itself, with 73,816 errors and a pass at FF:

- The rx leaves' low phases were 623 to 625 ps in plain functional mode, under the bar of the half period less the
  skew (625.5 ps). The tree's rise and fall delays differ by more than its skew, and the bar rose as the skew fell.
  Each edge is now held to a runt floor of 90% of the half period (318 ps core, 576 ps rx), and every phase in test
  mode or across a change to the same point's shortest phase in functional mode, as before.
- The first stages of the new synchronizers had 9 setup and hold events, since they sample the asynchronous
  test_mode. They are now expected, like those of the scan_en synchronizers.

With both changes, each corner ran 640 captures (core alone 156, rx alone 173, both 151, none 160) and the same 1,408
mode changes, and passed:

.. list-table::
   :header-rows: 1

   * - Corner and OCC
     - Output phases
     - Leaf phases
     - Pair spacing
     - Insertion
   * - SS core
     - 355, 350 / 355, 354
     - 361, 338 / 361, 342
     - 709 at every point
     - 265 to 284
   * - SS rx
     - 641, 635 / 641, 639
     - 650, 623 / 650, 627
     - 1,280 at every point
     - 235 to 249
   * - FF core
     - 352, 354 / 352, 357
     - 356, 344 / 356, 347
     - 709 at every point
     - 164 to 184
   * - FF rx
     - 638, 639 / 638, 642
     - 642, 632 / 642, 635
     - 1,280 at every point
     - 149 to 162

::

    occ timing checks: 2991 rows, 1860 before 20000 ps; 62 events on the OCC synchronizers' first stages (asynchronous scan_en and test_mode); 256 test_mode changes
    PASS occ timing checks

No timing event lay on a clock gate's test pin at either corner (R16: 11 at SS, 4 at FF). Data pins elsewhere had
1,069 rows at SS, 1,051 of them within 5 ns of a test_mode change; they are counted and not judged.

The bad input of R18's netlist (the core gate's latch replaced by an OA21) failed at SS with 104,845 errors: a
71 ps high phase at the core OCC output at the first capture, 77 ps at the leaves, and no pair at the right spacing.

Not checked
-----------

- Pulse counts, spacing and phases are watched at 64 flops a tree. The other flops have only their models' pulse
  width checks (about 30 to 53 ps), which catch a runt but not a missing or extra pulse. SRAM clock pins are not
  watched.
- Each corner has one delay an arc, with no OCV derate and no crosstalk. The clock edges at the pins are ideal, as
  the SDC's driving cell has no input transition.
- What a latch does when caught in its window is not simulated, because the checks only report.
- scan_en stays low in functional mode, as the test rules ask. Random scan_en in functional mode is covered only by
  the zero-delay check.
- One seed was run a corner. The tolerances at FF are the SS skews of the clock report, which has no FF figure.
- Leaves outside the sample are held only to their models' pulse-width checks. The sampled rx leaves reach 623 ps
  in functional mode at SS, 17 ps under the half period, which is the tree's duty-cycle distortion.
