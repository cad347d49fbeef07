R27 to R29: release 1.2, the receive repairs in a new layout
============================================================

Release 1.1 was an ECO on the 1.0 layout (R25, R26), and it stayed 3.6 ps short of setup with 53 CRC registers
that sign-off's equivalence check could not decide. The receive repairs of release 1.2 change the writer, the
engines and the capture constraints, so we put release 1.1's rule into the sources (bf30ef1) and laid the block
out again with the 1.0 flow instead of patching the layout once more. The ECO's scripts, patches and sign-off
configuration stay in ``eco/`` and run at commit 3f60587.

R27: the flow of release 1.1's sources
--------------------------------------

Commit bf30ef1 was built in a copy of the tree with ``make finish`` on eight threads, from 02:47 to 03:06.
Synthesis kept its medium-effort build this time (FLOW-047: high effort rated 0.6% worse), 127,446 cells where
1.0's high-effort build had 121,427, and the floorplan sized the die from that area at 241.81 x 301.86 um
(72,993 um2). Routed setup was -1.9 ps at SS at one endpoint, and the ECO stage repaired it to +11.3 ps; hold
+10.2 ps at FF, no overflow, no router DRC marker. R27's layout served to try the new capture check (below) and
as the reference for the repaired RTL's timing.

The repairs and their cases
---------------------------

Each case was run on the RTL of bf30ef1 and on the repaired RTL, at three and five engines, in the simulator and
in Verilator. The first failing check on bf30ef1:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Case
     - Run
     - First failing check on bf30ef1
   * - 1
     - contexts
     - ``context 0 not released within 3000 ns of its close while unbound segments flowed``
   * - 2
     - contexts
     - ``connection 37.36 appeared on context 0 before the release of connection 36.35``; B's word at 8,142 ns,
       A's ``ST_CTX_CLOSED`` at 8,143 ns (6 of 6 turns with A's last word held and no other context bound)
   * - 3
     - handoff
     - ``status word where placement of 545 bytes ... 219 matched was due``: 219 data bytes, then the truncation at
       590. NVMe/TCP 3 of 96 swept points, iSCSI 5 of 96
   * - 4a
     - handoff
     - the header word left with rcv_nxt at 32, before the pad up to 64; two descriptors and REG_TAG_MISSES +2
   * - 4b
     - handoff
     - ``connection 6.5 not drained within 8000 ns with 5 contexts waiting in the pad``, with and without closes
   * - 4c
     - digests
     - ``ST_PDU_TRUNCATED`` with type, flags and bits 9 and 10 zero, at every cut of all four variants
   * - 5
     - contexts
     - (a) ``ST_CTX_CLOSED at 3456``, 780 of 1,292 bytes placed; (b) released before the bytes in front of its FIN
       came, ``ST_CTX_CLOSED at 2920``; (c), a close behind rcv_nxt, passes on both, as it should
   * - 6
     - digests
     - status bits 11 and 12 set, ``REG_DDGST_ERRORS rose by 20``, all 20 PDUs
   * - 7
     - digests
     - descriptor data length 0, ``1 PDUs done of 4``, both variants

On the repaired RTL all twelve runs pass at three and at five engines, and contexts, digests and handoff with
seeds 2 to 6 too. Sign-off's lock, design and bench checks on the repaired sources passed (bench 18 of 18;
engine 176.81 Gb/s, latency 18.01 ns). The engine-rate run of the envelope failed at five engines before the
repairs as well, 139.84 Gb/s against 162, because six connections drained at once share the east port. It now
drains three at a time and gives 176.32 Gb/s at three and at five engines.

Sign-off allows twelve bench runs and the bench had twelve, so the new cases extend the contexts, digests and
handoff runs. The message model found an error trace for each old rule (a release ahead of the stream end in 60,328
states, a word of a new binding ahead of the release word in 105,500) and passes with the new rules in 1,539,084
states and 95 s.

R28: the repaired RTL, stopped at global route
-----------------------------------------------

The RTL of the repairs with the constraints of dd82bf5 (the capture check not yet in), built in a copy of the tree.
Synthesis gave 127,342 cells (42,378 um2). The floorplan sized the die at 241.97 x 301.86 um, 73,042 um2, over
the specification's 73,000. After the repair on global routes the route stage stopped:

::

    timing repaired func_slow      setup    -21.6 tns        -21.6 hold     29.3
    route overflow 5
    Error: route.tcl, 82 global route overflows by 5 tracks

Five gcell edges were one track over, each with free tracks, in the channel between banks 4 and 5 (x 80 to 96 um,
y 194 to 202 um). The channel holds few cells (25% of its area), so the demand is wires passing west to east.

Fixes: the floorplan now keeps the outline frozen at RTL freeze (core 239.54 x 299.70 um) when a netlist asks for
more, which puts the die at 72,961 um2 and the cells at 64.1% of the core (9786f38).

R29: release 1.2
----------------

Commit 4b57a09, built with ``make finish CPUS=0-7 THREADS=8`` from an empty build folder in the working checkout
(inputs equal to the commit), then copied into a clean clone of that commit, where ``make finish`` found every stage
up to date and the final DEF has the same MD5 (``a6ba314b69099f808536411878f31f62``).

The first route of R29 (the constraints of 556f51a, M2 and M5 holding back 10%) stopped like R28's: the first global
route ended at 4 tracks over on 4 edges, three on M2 in the channel between banks 4 and 5 and one on M5 just inside
the lower edge of bank 7, each one track over with free tracks, and the same 4 after repair (setup -6.5 ps).
The route script's history has the same pattern at the banks' lower edges, where M5 and M7 are the only vertical
layers. With M2 and M5 holding back 5% (4b57a09), the route stage was run again from the tree database:

::

    timing repaired func_slow      setup      7.6 tns          0.0 hold     27.3
    timing repaired func_fast      setup    180.2 tns          0.0 hold     10.1
    route overflow 0
    [INFO DRT-0199]   Number of violations = 0.
    timing routed func_slow      setup      6.8 tns          0.0 hold     25.9
    eco: start setup 6.8 ps, hold 9.0 ps
    eco: end setup 10.6 ps, hold 9.0 ps

A trial of a lower placement density (0.60 for 0.62) beside it placed at -293.6 ps against -188.9 ps and was
stopped at the tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (release 1.0)
     - R27
     - R29
   * - Synthesized cells
     - 121,427
     - 127,446
     - 127,342
   * - Die (um2)
     - 72,440
     - 72,993
     - 72,961
   * - Setup at SS after the ECO stage (ps)
     - +17.0
     - +11.3
     - +10.6
   * - Hold at FF after the ECO stage (ps)
     - +10.8
     - +10.2
     - +9.0
   * - SLVT share of the final cells
     - 34.3%
     - not run
     - 32.6% of 158,835

Sign-off of R29
---------------

In the clean clone ``make signoff-built SIGNOFF_FLAGS=--record RUN=R29 CPUS=12-14 THREADS=3`` wrote the hand-off
folder (the three SDC read-back checks: 44, 28 and 44 timed figures within 0.05 ps of the committed SDC), then ran
the whole sign-off and the project's own checks side by side, from 04:53 to 08:35. Check lines as printed, in short:

::

    PASS  lock 2/2, size 2/2, structure 6/6, design 14/14, equiv 6/6, placement 4/4, crossings 9/9, coverage 3/3,
          grid 7/7, lvs 7/7, bench 18/18, gatesim 24/24, rtl 7/7, power 6/6, drc 3/3, ir 2/2, macros 19/19,
          parasitics 3/3, electrical 19/19, slack 63/63, corners 14/14, mutants 2/2, exceptions 3/3, clocks 27/27,
          sdc 32/32, constrained 26/26, routing 6/6 (13,245 s), goals 3/3
    N/A   frozen, rebuilt, antenna, levels, faults; record (19 figures written to runs/signoff.csv, not compared)
    figures: setup_slack_ns=0.013585 hold_slack_ns=0.007945 synth_cells=127314 die_area_um2=72960.8
             power_mw=289.85 ir_drop_pct=2.23 exceptions=19 excepted_endpoints=47086 max_delays_ns=17.597
             lines 99.75% branches 98.75% mutants 96.7% control 70.0%
    SIGNOFF PASS eupheme_rxde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup +13.6 ps at SS in func and capture, hold +7.9 ps at FF in every mode, shift setup +264.9 ps at SS.
The capture check of scan_en times 22,265 endpoints and is met by +365.5 ps at SS (``u_writer.u_status_queue.count_q[0]``
SE) and +1,233.1 ps at FF; on R27, where no stage saw the check, the router's timing gave +58.4 ps, and in R29 the
flow's repair buffered the net. The mutant survivors are release 1.0's (19, 94, 96, 97, 98, 103, 106), with 16 and
27 set aside by the check's rule. DRC ran on 155 of 775 windows, with 110,791 markers in 17 rules that stock blocks
break too. Power 289.9 mW and IR drop 2.23% on VDD are estimates on the typical-only SRAM views.

The project's own checks on R29: OCC netlist simulation (1,024 captures, 2,560 mode changes, shortest phase 354 ps),
timed OCC simulation and its timing checks at SS and FF, four-state reset simulation on the RTL and the netlist
(0 unknown samples), scan shift through all 16 chains, clock report (core_clk 311.7 ps and 25.9 ps, 325.4 ps in
shift; rx_clk 229.5 and 17.5 ps, 298.5 ps in shift), floorplan and scan check, SLVT 32.6%, premises 12 of 12,
crossing assertions 12 of 12, repair prices: all pass. On the working checkout's build, ``make equiv`` proved the
final netlist equivalent to the RTL, ``make formal`` passed 8 of 8 tasks, ``make model`` passed both models, and
the early check of the placed layout passed (exceptions 3/3, sdc 32/32, constrained 26/26).

Not run: a ``--release`` run of R29, and the local CI of the landing commit (it cannot run beside a sign-off run);
its parts were run by hand as listed.
