R21 and R22: outputs during the power-up reset, and the layout of the fix
==========================================================================

R21 is commit e51c575 rebuilt from an empty build folder on eight threads. Its final DEF and synthesized netlist
came out byte for byte equal to R20's (same MD5), so the rebuild reproduces the README's layout.

R21 whole sign-off run, stopped
-------------------------------

``signoff run signoff/eupheme_rxde.toml -j 4 --record`` on R21 started at 10:27 and was stopped at 11:06, after
its gate-level simulation failed. Lines as printed up to then:

::

    PASS  lock 2/2, size 2/2, structure 6/6, design 14/14, bench 18/18, coverage 3/3, placement 4/4,
          equiv 6/6, crossings 9/9, grid 7/7, rtl 7/7, power 6/6
    FAIL  gatesim      12 of 24 items passed, 1816 s
          fail final/test=contexts,seed=1: fails from seed3: BENCH FAIL, after: 2.659 ns MISMATCH
               seg_drop_valid is high during an rx reset
          (the same in all twelve runs on the final netlist; every run passed on the synthesized netlist,
          and seeds 1 and 2 and the all-ones start passed on both)

The check starts each run from drawn register values. R18's whole run had passed the same seeds, since the
values that a seed draws follow the netlist. A trace of the failing run (the check's own flattened netlist,
rebuilt with a probe of the rx OCC and the report flop) showed the cause:

::

      0.000 rst=0 rxclk=0 root=0 tsync=11 ... rsync=00 dropq=1 seg_drop_valid=1
      0.100 rst=0 rxclk=1 root=0 tsync=11 ...
      1.400 rst=0 rxclk=1 root=0 tsync=00 ...
      2.650 rst=0 rxclk=0 root=0 tsync=00 latch=1 ... dropq=1 seg_drop_valid=1
    2.659 ns MISMATCH seg_drop_valid is high during an rx reset

The rx OCC's test-mode synchronizer (``tsync``) started at 1, so the OCC took itself for being in capture mode
and held the rx tree for the first two rx_clk edges. The reset synchronizer (``rsync``) was already asserted,
but the report flop clears only on an edge and kept its drawn 1. The same can happen in silicon at power-up,
for two cycles of each OCC's clock. The core OCC has the same hazard for eg_valid. seg_ready and tag_ready were
already masked by the reset.

Fix (commit 6a7942e): seg_drop_valid and eg_valid are masked by their domain's synchronized reset, so both are
low from the moment a reset asserts (specification, Resets). The bench, coverage and mutants checks passed on
the new RTL (``signoff run --only bench,coverage,mutants``): 18 of 18, the same bench figures, the same mutant
draw and survivors.

Layout of the fixed RTL
-----------------------

Synthesis of the new RTL moved by 589 cells, and the header CRC of engine 0 came out slower: 32 of the failing
ends after the tree stage ran from ``u_header_crc.lead`` to ``header_crc`` (-66 ps, against -15.5 ps and no
such group in R20 at the same stage).

.. list-table::
   :header-rows: 1

   * - Setup at SS, ps
     - R22a
     - R22b
     - R22
   * - change
     - the fix alone
     - repair prices area low from the tree stage
     - synthesis at high effort
   * - synthesized cells
     - 126,449
     - 126,449
     - 121,427
   * - placement, ideal clocks
     - -291.5
     - -291.5
     - -203.7
   * - after the trees and their repair
     - -76.5
     - -62.9
     - +5.8
   * - global route, repaired
     - -51.1, 2 tracks over (stopped)
     - -35.4, 3 tracks over (stopped)
     - +5.0, 0 overflow
   * - detailed routing
     - not run
     - not run
     - +17.0, hold +10.8 at FF, 0 router DRC, 0 unrouted
   * - ECO stage
     - not run
     - not run
     - nothing to repair, the same figures

R22a's tree-stage repair judged the clock out of reach and stopped on its price of area (RSZ-9960, RSZ-9933)
with 21,000 um2 free. R22b prices area low and closes the ends within reach (commit 7456c70, in the layout
tool's hook). R22 adds synthesis at high effort, which builds at high and at medium effort and kept high
(medium rated 0.5% worse). The layout of R22 is commit 0fac4d8.

Own checks on R22's final layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: core_clk 294.4 ps insertion and 29.2 ps skew in func and capture, 315.7 ps in shift; rx_clk 257.7
       and 18.7 ps, 306.1 ps in shift
   * - scan shift
     - pass: 16 chains of 89 to 1,547 flops, all intact
   * - floorplan and scan check
     - pass after a fix of the check: core 238.7 x 298.6 um, aspect 1.251, 66.5% of the core
   * - OCC netlist simulation without delays
     - pass, shortest phase 354 ps
   * - OCC timed simulation, SS and FF
     - pass at both corners, no timing event on a clock gate's test pin
   * - four-state reset simulation
     - pass on the RTL and on the final netlist: 0 unknown samples
   * - SLVT share
     - pass: 34.3% of 152,764 cells (at most 35%)

The floorplan check first failed on chains 2 and 15, whose trace stopped after 1,111 and 900 flops. The
repair had put clock inverters (CKINVDCx16) on the QN nets that feed logic and the next SI pin, and the trace
followed only BUF, INV and HB cells. The scan shift simulation had shifted both chains intact. The trace now
follows clock inverters and buffers too (commit 0cc0930).

The SLVT share rose from 24.9% to 34.3%, near the specification's 35%. High-effort synthesis and the lower price
of area both spend SLVT cells for speed. It is the figure closest to its limit.

Premise assertions for mutants 94 and 96
----------------------------------------

A checker bound into every engine (``tb/engine_premises.sv``) asserts the premises on which the two mutants
were argued equivalent: no tag lookup completes while an iSCSI header that is not Data-In is held (96), and
while the over-cap loss flag differs from a copy kept without the over-cap write, the engine is out of RUN with
nothing of the PDU consumed, and a context word saved in that state is never restored (94). Runs of all twelve
bench runs in the simulator:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - unchanged
     - 12 of 12 pass, no assertion fails; sign-off's bench check in Verilator 18 of 18
   * - mutant 94, mutant 96
     - 12 of 12 pass, no assertion fails (the mutants stay survivors, as equivalent mutants must)
   * - bad input: lookup allowed to complete for any iSCSI opcode
     - the opcode assertion fails in 10 of 12 runs
   * - bad input: the status leaves before the decision
     - the loss-flag assertion fails (digests) and the bench fails in 10 of 12 runs
   * - bad input: a saved context granted again as not fresh
     - the restore assertion fails (digests)

The checker first stood in sign-off's bench. Sign-off's design check then failed the bench (``bench/inside``:
a bench may not reach inside the design; CI of commit 2fddbb8), so the checker left the bench's file list and
runs in the project's premise check instead (``make check-premises``, in CI and ``make signoff``): each of the
bench's twelve runs in the simulator with the checker bound. On the RTL of 6a7942e it passes 12 of 12 runs;
with the opcode assertion inverted, as a bad input, it fails 12 of 12. Sign-off's bench check without the
checker: 18 of 18.

The assertions cover the bench's runs, not every input. A SymbiYosys proof of the opcode property on the engine
alone ended undecided (induction failed) and is not kept in formal/, so 96 rests on the assertion and 94 on
the assertions and the argument in the R19 record.

Sign-off checks on R22
----------------------

``signoff run signoff/eupheme_rxde.toml --only gatesim,electrical,slack,rtl,equiv -j 4`` at commit 0fac4d8:

::

    PASS  equiv        6 of 6 items passed, 135 s
    PASS  gatesim      24 of 24 items passed, 978 s
    PASS  rtl          7 of 7 items passed, 1125 s
    PASS  electrical   19 of 19 items passed, 2375 s
    PASS  slack        63 of 63 items passed, 2379 s
    figures: period_ns=0.709 setup_slack_ns=0.021573 hold_slack_ns=0.009943

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func, capture
     - +21.6
     - +29.3
     - +141.9
     - +9.9
   * - shift
     - +289.0
     - +29.3
     - +492.6
     - +9.9

``signoff run --only crossings,placement,grid,lvs,routing,macros -j 4`` at commit cb49e59 on the same layout:

::

    PASS  placement    4 of 4 items passed, 102 s
    PASS  crossings    9 of 9 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  grid         7 of 7 items passed, 384 s
    PASS  macros       19 of 19 items passed, 968 s
    PASS  routing      6 of 6 items passed, 1243 s
    figures: die_area_um2=72440 core_area_um2=71275 cell_area_um2=21786 wire_length_um=1.7775e+06

``make handoff RUN=R22`` built the hand-off folder, and each mode's stand-alone SDC gave the committed SDC's timed
figures at SS and FF within 0.05 ps (44 in func and capture, 28 in shift).

The worst hold at FF is ``g_engine[0].u_engine.u_data_crc.lead[0][2]`` to the scan input of ``lead[0][4]``, a
path of the chain. The early constraint check on the placed layout and the flow gate on the ECO stage's figures
pass, and the project's equivalence proof of the final netlist says equivalent.

Not run on R22
--------------

No whole sign-off run has been made on R22, and it is not signed off. DRC, IR drop, power, parasitics, corners,
clocks, the timing audits (sdc, constrained, exceptions), goals and the record check were not run on it. R22 was built by rerunning every stage from synthesis in the existing build folder, not from an
empty one.
