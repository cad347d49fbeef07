R30: release 1.2, ``signoff run --release`` from a clean checkout, SIGNOFF PASS
===============================================================================

R30 is commit dac1268 cloned into a new folder beside the locked limits, with an empty build folder, and built by
``make signoff SIGNOFF_FLAGS=--release RUN=R30`` (the Makefile's defaults: the flow and the project's own checks on
eight threads pinned to cores 0 to 7, sign-off at ``-j 4`` unpinned). That target empties the build folder, runs the
flow from synthesis to the finished layout, writes the hand-off folder, then runs the whole sign-off and the
project's own checks side by side. The commits between R29's layout (4b57a09) and dac1268 change only ``formal/``
and documents.

Flow
----

From 09:44 to 10:10 on eight threads. The final DEF came out byte for byte equal to R29's (MD5
``a6ba314b69099f808536411878f31f62`` of ``final.def``). ``7_route.figures``: 0 tracks of global-route overflow, 0
router DRC markers, 0 unrouted nets, setup +6.8 ps at SS, hold +9.0 ps at FF; ``8_eco.figures``: setup +10.6 ps at
SS in func and capture, +249.2 ps in shift, hold +9.0 ps at FF. The hand-off folder was written by 10:14: the three
SDC read-back checks give the committed SDC's timed figures within 0.05 ps at SS and FF (func 44, shift 28, capture
44 figures), and the manifest names commit dac1268 and run R30.

The release run
---------------

``signoff run signoff/eupheme_rxde.toml -j 4 --release`` at commit dac1268, from 10:14 to 13:54 (the routing check
ended at 13,233 s). The memory in use on the machine, sampled every 30 s from 11:30 to the end, peaked at 24.1 GB.
Check lines as printed, in short:

::

    PASS  lock 2/2, size 2/2, structure 6/6, design 14/14, equiv 6/6, grid 7/7, coverage 3/3, placement 4/4,
          lvs 7/7, rtl 7/7, bench 18/18, gatesim 24/24, power 6/6, crossings 9/9, parasitics 3/3,
          electrical 19/19, slack 63/63, corners 14/14, ir 2/2, drc 3/3, mutants 2/2, macros 19/19,
          exceptions 3/3, clocks 27/27, sdc 32/32, constrained 26/26, routing 6/6 (13,233 s), goals 3/3,
          record 21/21
    N/A   frozen (the configuration freezes nothing), rebuilt (no [[rebuilt]] view is listed), antenna (the kit
          has no antenna rules), levels (no macro is a hardened block), faults (no [[fault]] is listed for this run)
    PASS  ir     drop/VDD 2.2334 % (at most 3), 15.6 mV at u_ctx_state.g_macro[1].u_sram.u_macro (206.77, 150.72)
    PASS  ir     drop/VSS 1.7909 % (at most 3), 12.5 mV at the same macro
    PASS  goals  bench_ingress_gbps 400 (at least 399); bench_latency_ns 18.01 (at most 21.43);
                 die_area_um2 72961 (at most 73000)
    PASS  record 0 figures missing from runs/signoff.csv, 0 recorded figures not measured, 19 figures within
                 their tolerance of R29's record
    figures: setup_slack_ns=0.013585 hold_slack_ns=0.007945 synth_cells=1.2731e+05 die_area_um2=72961
             power_mw=289.85 exceptions=19 excepted_endpoints=47086 max_delays_ns=17.597
             lines 99.75% branches 98.75% mutants 96.7% control 70.0%
    SIGNOFF PASS eupheme_rxde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals R29's: setup +13.6 ps at SS, hold +7.9 ps at FF, the bench's 400 Gb/s ingress, 18.01 ns
latency and 176.81 Gb/s engine rate, power 289.9 mW and IR drop 2.23% on VDD (power, IR drop and the SRAM paths
are estimates on the typical-only SRAM views). The mutant survivors are R29's (19, 94, 96, 97, 98, 103, 106),
with 16 and 27 set aside by the check's rule. DRC ran on 155 of 775 windows, with 110,791 markers in 17 rules that
stock blocks break too.

The project's own checks on the same build, beside the run: OCC netlist simulation, timed OCC simulation and its
timing checks at SS and FF, four-state reset simulation on the RTL and the netlist (0 unknown samples), scan shift
through all 16 chains (core_clk 12 x 1,550 to 1,551 flops, rx_clk 3 x 1,188, ring_clk 1 x 89), clock report
(core_clk 311.7 ps and 25.9 ps, 325.4 ps in shift; rx_clk 229.5 and 17.5 ps, 298.5 ps in shift), floorplan check
(core 239.5 x 299.7 um, aspect 1.251, utilization 66.4%), SLVT 32.6% of 158,835 cells, premises 12 of 12,
crossing assertions 12 of 12 (11 checkers bound in each run), repair prices: all pass.

Not run on R30: ``make equiv``, ``make formal`` and ``make model``. Their inputs are the RTL, which is R29's, and
the final netlist of a layout whose DEF is byte for byte R29's; their results on R29 are in
runs/r27_r29_release_1_2.rst.

After the run, the test command ``bash .ci/run`` ran in another clean clone of dac1268 with an empty HOME and
passed, from 14:03 to 14:27 (flow through the ECO stage, early check, floorplan and scan check, premises,
crossing assertions, flow gate with 0 misses, repair prices, equivalence of the ECO stage's netlist: EQUIVALENT).
