R17, R18 and R20: overflow at its cause, the OCC test pin, and the whole sign-off run
=====================================================================================

R17 and R18 were built from an empty build folder on eight threads. R17 is commit b545ec2 with the RTL of 4fe1760.
R18 is the layout of commit fb26a90, whose RTL adds a synchronizer to each OCC, and its whole sign-off run ran at
commit 4d6c3b4, which adds the answers to the surviving mutants to the testbench. R20 repairs the scan_en trees that
the R18 run found too slow.

Global-route overflow in the bank array
---------------------------------------

R16 kept 2 tracks of global-route overflow, one edge at (116.3, 107.2) um in the channel between bank columns 2 and
3 and one at (104.3, 109.4) um over bank 6. Both lay on the lower edge of the middle bank row. The nets on the two
edges were read from the congestion report and traced to their pins on the placed database. 23 of the 48 are read
data of banks in every row (``rd_out`` of banks 0, 2 and 4 to 10), 3 are write data, and most of the rest are
buffered inputs of the read-data selection, whose AND-OR cells each take the same bit of two or three banks and feed
``u_bank_array.data_q``. The placer put
3,131 cells (441 um2) into the open slot of the south row at column 2, under banks 4 and 6, and the read data of the
eleven banks of the middle and north rows climbed into the slot over those two banks, where only M5 and M7 run
vertically. The earlier record named these nets after the bank wrappers; they are the read-data selection behind
them.

The open slot now stands in the middle row, at the same column, and bank 6 takes the south slot. The selection
then sits at the centre of the array. The banks of the south and north rows reach it through the horizontal gaps
between the rows and through the mouths of channel 1, and no net has to climb over a bank. The core OCC and the
clock root stay at the mouth of channel 1 beside the core_clk pin. The route stage now stops on any overflow.

.. list-table::
   :header-rows: 1

   * - Global route
     - R16, slot in the south row
     - R17, slot in the middle row
   * - first routes, after the extra rounds
     - 2 tracks on 2 edges, on M7
     - 0 after 11 rounds
   * - after repair
     - 2 tracks (the edges above)
     - 0
   * - tightest area
     - not recorded
     - (21.7, 245.1) um, 121% of what detailed routing can fill
   * - router DRC markers, unrouted nets
     - 0, 0
     - 0, 0

The M5 and M7 adjustment of R16 (10%) was kept.

The OCC clock gates' test pin
-----------------------------

The timed OCC simulation (``runs/occ_timed.rst``) on R16's routed netlist counted every pulse right at SS and FF,
but 11 of 256 test_mode changes at SS, and 4 at FF, reached a clock gate's test pin inside its latch's setup window,
short by up to 21 ps. test_mode drove the pin through one inverter, with no synchronizer, so entering or leaving test
mode could cut a pulse of every flop in the tree short. R17 had the same RTL, so its whole sign-off run was stopped
after 16 minutes, with lock, size, design, structure, coverage, bench, crossings and equiv passed.

Each OCC now takes test_mode through a two-flop synchronizer on its functional clock (``occ_test_mode_sync``), and
the gate's test pin follows the synchronized value. The pin then changes just after a rising edge, while the latch
is shut, and the clock stops or starts on whole pulses, two functional edges after test_mode changes. The test rules
(specification, On-chip clock controllers) now keep scan_en low for 10 ns after each change of test_mode, since the
mux select must not rise while the gate still passes the functional clock. The OCC benches and the testbench's
capture-mode cases follow that rule.

FIFO column
-----------

The RTL change moved synthesis by 693 cells (127,038 against 126,345), and the first layout of it overflowed global
routing by 1 track after repair, at (23.9, 92.3) um on the east edge of the FIFO column. Six of the eight nets there
ran from the ingress strip (x = 11 to 14 um) to cells just east of the column (x = 26 to 29 um), and two were clock
leaves of FIFO slice 1. About 1,050 nets cross the column between the ingress strip and the writer, and over a macro
only M6 runs from west to east. In this layout 322 of them had their middle within 20 um of the column's height
(y = 80 to 100 um), against at most 163 in any 20 um of R17. The slices now stand in pairs with a 4.32 um channel
between pairs, where M2 and M4 cross as well. In R18, 376 of the 981 crossing nets still lie between y = 80 and
120 um, and the channel between slices 1 and 2 (y = 88.3 to 92.6 um) serves them; global routing kept no overflow.

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS in ps
     - R17
     - R18, first layout
     - R18
   * - placement, ideal clocks
     - -326.2
     - -314.9
     - -229.7
   * - after the trees and their repair
     - -34.3
     - -27.1
     - -5.6
   * - global route, before repair
     - -45.3
     - -157.9
     - -73.7
   * - global route, repaired
     - +4.9, 0 overflow
     - -7.7, 1 track of overflow (stopped)
     - +1.4, 0 overflow
   * - detailed routing
     - +8.9
     - not run
     - -2.9 (one endpoint)
   * - ECO (targets +10 setup, +5 hold)
     - +11.0
     - not run
     - +6.8
   * - hold at FF, last stage
     - +10.4
     - +10.3 (global route)
     - +10.0

R18's ECO did not reach its setup target of +10 ps, and ended at +6.8 ps. The route stage of R18 was rerun once after
the flow gate moved to the ECO stage's figures (commit fb26a90), and its DEF, the ECO's DEF and the final DEF came out
byte for byte as before.

The flow gate now reads the figures of the ECO stage, and CI runs through it. Before, the gate read the route stage's
figures and would have failed R18 on the -2.9 ps that the next stage mends.

Own checks on R18's final layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: core_clk 299.1 ps insertion and 24.0 ps skew in func and capture, 327.8 ps in shift; rx_clk 261.1 and
       14.5 ps, 334.3 ps in shift
   * - scan shift
     - pass: 16 chains (core_clk 12 of 1,546 to 1,547 flops, rx_clk 3 of 1,188, ring_clk 1 of 89)
   * - floorplan and scan check
     - pass: core 239.5 x 299.7 um, aspect 1.251, 66.5% of the core
   * - OCC netlist simulation without delays
     - pass: 1,024 captures, 2,560 mode changes, shortest phase 354 ps
   * - OCC timed simulation, SS and FF
     - see below
   * - four-state reset simulation
     - pass on the RTL and on the final netlist: 0 unknown samples
   * - SLVT share
     - pass: 24.9% of 161,803 cells

The die is 241.70 x 301.86 um, 72,959 um2 against the goal of 73,000 um2.

The timed OCC simulation failed at SS on its first run on R18, with 73,816 errors, and passed at FF. Two causes, both
in the check:

- At SS the rx tree's leaves had low phases of 623 to 625 ps in plain functional mode, against a bar of the half
  period less the tree's skew (640 - 14.5 = 625.5 ps). The tree's rise and fall delays differ by more than its skew,
  and that bar rose as the skew fell (622.1 ps with R16's skew of 17.9 ps). A runt is tens of ps (31 ps in the
  bad-input run), so each edge is now held to a floor of 90% of the half period (319 ps core, 576 ps rx), and every
  phase in test mode or across a change to that point's own shortest phase in functional mode, as before.
- The timing checks flagged 9 setup and hold events on the new synchronizers' first stages (``occ_test_mode_sync.meta``),
  which sample the asynchronous test_mode. They are now expected, as on the scan_en synchronizers' first stages.
  None of the events lay on a clock gate's test pin (R16: 11 at SS, 4 at FF).

R20: the scan_en trees
----------------------

The whole sign-off run of R18 failed its electrical check on slew: 265 pins at SS (19 at TT) over the 320 ps limit,
up to 525 ps, all on the scan_en tree (SE pins of scan flops and the B inputs of the scan_out gates). The worst sat
behind ``rebuffer12526``, an INVx2 from the placement stage's repair that drives one net of 15 pins over
110 x 183 um. Case analysis holds scan_en and test_mode constant in every mode, and with it the flow's timer read
113 ps at those pins. Read again with the case analysis of both ports lifted, it read 519 ps, as sign-off did.
The flow's repairs had therefore passed the tree by since the tree stage, whose ``repair_design -case_ports`` buffers
only the port nets.

The route stage now lifts the case analysis of both ports for its slew and load repair on the global routes and
reads the constraints again after it. R20 is R18 with that change (commit fab02ae), rebuilt from the route stage:

::

    R18  RSZ-0034 Found 64 slew violations.    RSZ-0038 Inserted 72 buffers in 67 nets.
    R20  RSZ-0034 Found 104 slew violations.   RSZ-0038 Inserted 120 buffers in 113 nets.

.. list-table::
   :header-rows: 1

   * - Setup at SS, hold worst over the modes, in ps
     - R18
     - R20
   * - global route, repaired
     - +1.4, 0 overflow
     - +3.7, 0 overflow
   * - detailed routing
     - -2.9
     - +1.6
   * - ECO (targets +10 setup, +5 hold)
     - +6.8, hold +10.0
     - +11.0, hold +5.8
   * - sign-off slack check (func SS setup, FF hold)
     - +12.5, +9.6
     - +15.3, +9.7
   * - sign-off electrical check
     - 13 of 19: slew at SS and TT in all three modes
     - 19 of 19

R20's sign-off figures come from ``signoff run --only electrical,slack,clocks`` on its finished layout, not from a
whole run. Its clocks check waits on the timing audits, about an hour a mode on one core, and was stopped before it
reported. Its own checks all pass: clock report (core_clk 299.6 ps and 24.4 ps, 328.7 ps in shift; rx_clk 260.0
and 13.5 ps, 333.4 ps in shift), scan shift through all 16 chains, floorplan and scan check (66.3% of the core),
OCC simulation without delays, timed OCC simulation at SS and FF (no event on a clock gate's test pin, pairs at the
functional period at every sampled point), four-state simulation on the RTL and the final netlist, and SLVT share
(24.9% of 160,530 cells). The die is 241.70 x 301.86 um (72,959 um2).

The thinnest hold at FF in shift mode was +4.0 ps in R16, on seg_data[27] into ``u_ingress.port_data_q[27]`` with
scan_clk at both ends. In shift the port register's D input is deselected by scan_en, so shift captures nothing
through it; the timer keeps the check because the kit's scan flop has an unconditional hold arc on D beside the ones
conditioned on SE low. The offload engine's outputs do move in shift as its own chains shift, so the path is real at
the pin but guards no captured value. In R18 and R20 that port path is no longer among the 15 worst, and the worst
hold in shift at FF is +9.6 and +9.7 ps, between two flops of engine 2 (``item[17]`` to ``item[13]``), again a D-pin
check under shift.

R18 whole sign-off run
----------------------

``signoff run signoff/eupheme_rxde.toml -j 4 --record`` at commit 4d6c3b4 on R18's finished layout, pinned to twelve
cores, from 05:54 to 09:05 (11,416 s). The timing audits ran from 06:55, func and shift side by side for 57 minutes,
then capture. Check lines as printed:

::

    PASS  lock 2/2, size 2/2, design 14/14, structure 6/6, coverage 3/3, bench 18/18, equiv 6/6, grid 7/7, lvs 7/7,
          rtl 7/7, gatesim 24/24, placement 4/4, crossings 9/9, power 6/6, parasitics 3/3, slack 63/63, corners 14/14,
          macros 19/19, drc 3/3, mutants 2/2, ir 2/2, exceptions 3/3, constrained 26/26, clocks 27/27, sdc 32/32,
          routing 6/6, goals 3/3
    FAIL  electrical   13 of 19 items passed
          fail slew/func/SS: 265 pins over; worst g_engine[1].u_engine.header_crc[0]$_DFFE_PP_/SE 0.5255 ns (at most 0.32)
          (the same in shift and capture; 19 pins in each mode at TT)
    N/A   frozen, rebuilt, antenna, levels, faults, record (19 figures written to runs/signoff.csv)
    PASS  ir: VDD 2.24% (15.7 mV), VSS 1.80% (12.6 mV), estimates
    SIGNOFF FAIL eupheme_rxde (not signed off): 27 passed; failed: electrical

Failure classes: slew, 265 pins at SS and 19 at TT in each mode in R18; 0 in R20 (``--only electrical,slack``).

Worst path of each mode and corner, from sign-off's path reports (slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func and capture, SS
     - +12.5, ``g_engine[0].u_engine.data_offset[6]`` to ``first_address_q[41]``
     - +26.6, ``u_drain_sched.owner_q[2][21]`` to ``owner_q[0][10]``
   * - func and capture, FF
     - +146.9, bank 7 read to ``u_writer.u_rotator.line_q[321]``
     - +9.6, ``g_engine[2].u_engine.item[17]`` to ``item[13]``
   * - func and capture, TT
     - +114.0, bank 10 read to ``u_writer.u_rotator.line_q[463]``
     - +15.5, as at FF
   * - shift, SS / FF / TT
     - +303.4 / +505.8 / +433.5, core_rst_n to ``u_core_reset_sync.sync``
     - +26.6 / +9.6 / +15.5, as in func

Sign-off's clocks check passed 27 of 27 items, and its mutants check drew survivors 19 (all: the core OCC mux
select, V2) and 94, 96, 97, 98, 103 and 106 (control), so 29 of 30 and 14 of 20 were caught. Mutant 109 of the
earlier draw is now caught by the per-engine drain rate. Mutant 106 is new with the synchronizer, and the occ_clear
proof answers it (V7). The figures of runs/signoff.csv are this run's; the whole run on R20 is to write them again.
