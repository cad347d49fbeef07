R23: the whole sign-off run from a clean build, SIGNOFF PASS
============================================================

R23 is commit f9741bf built from an empty build folder on eight threads (``make finish``, then ``make handoff
RUN=R23``). Synthesis and the final DEF came out byte for byte equal to R22's (MD5 of ``1_synth.v`` and
``final.def``), so R23 is R22's layout made again from nothing. The commits between R22 and R23 touch only the
bench's file list, the project's checks and documents.

Flow figures (``8_eco.figures``): 0 tracks of global-route overflow at the first global route and after repair,
0 router DRC markers, 0 unrouted nets; setup +17.0 ps at SS and hold +10.8 ps at FF after routing, in all three
modes (setup +280.5 ps at SS in shift); the ECO stage found nothing to repair.

The whole run
-------------

``signoff run signoff/eupheme_rxde.toml -j 4 --record`` at commit f9741bf, pinned to twelve cores, from 16:18 to
19:49 (about 12,500 s). The timing audits of func and shift ran side by side, then capture from 18:22; the routing
check's tiles ran last. The machine's memory in use peaked at 23.8 GB (sampled every 30 s from 16:31; 47 GB in all). The
hand-off folder and the project's own checks ran beside the run in its first 15 minutes, on three other cores. Check lines as printed:

::

    PASS  lock 2/2, size 2/2, structure 6/6, bench 18/18, design 14/14, coverage 3/3, placement 4/4, equiv 6/6,
          crossings 9/9, grid 7/7, rtl 7/7, power 6/6, gatesim 24/24, macros 19/19, parasitics 3/3,
          electrical 19/19, slack 63/63, corners 14/14, lvs 7/7, ir 2/2, drc 3/3, mutants 2/2, clocks 27/27,
          sdc 32/32, constrained 26/26, exceptions 3/3, routing 6/6, goals 3/3
    N/A   rebuilt (no [[rebuilt]] view is listed), frozen (the configuration freezes nothing), antenna (the kit has
          no antenna rules), levels (no hardened block), faults (no [[fault]] is listed), record (19 figures were
          written to runs/signoff.csv, not compared)
    PASS  ir     drop/VDD 2.2936 % (at most 3), 16.1 mV at u_ctx_state.g_macro[1].u_sram.u_macro (206.338, 150.144)
    PASS  ir     drop/VSS 1.8416 % (at most 3), 12.9 mV at the same macro
    PASS  goals  bench_ingress_gbps 400 (at least 399); bench_latency_ns 18.01 (at most 21.43);
                 die_area_um2 72440 (at most 73000)
    figures: setup_slack_ns=0.021573 hold_slack_ns=0.009943 synth_cells=1.214e+05 die_area_um2=72440
             power_mw=290.92 exceptions=14 excepted_endpoints=2568 max_delays_ns=1.989
    SIGNOFF PASS eupheme_rxde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed, in short: power and IR drop are estimates, since the four SRAM types' power is only
what Liberty and the configuration's per-macro figure state; activity comes from a zero-delay run, so glitch power
is left out; DRC ran on 155 of the die's 775 windows, and its 112,988 markers lie in 16 rules that stock blocks
break too; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; sign-off's
comparison with the RTL holds scan_en at 0, and 197 of 71,132 compare points (the data CRC of engine 0) rest on
20,000 random cycles rather than a proof; the routing check holds nets with a non-default rule to the LEF's
spacing; crossings inside the register-file model are not seen, and shift mode was not searched for crossings.

Worst path of each mode and corner, from sign-off's path reports (slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func and capture, SS
     - +21.6, ``g_engine[1].u_engine.base_last[0]`` to ``data_last[31]``
     - +29.3, ``g_engine[0].u_engine.data_offset[6]`` to ``data_offset[7]`` (scan input)
   * - func and capture, FF
     - +141.9, bank 10 read to ``u_writer.u_rotator.line_q[147]``
     - +9.9, ``g_engine[0].u_engine.u_data_crc.lead[0][2]`` to ``lead[0][4]`` (scan input)
   * - func and capture, TT
     - +110.1, as at FF
     - +17.2, as at SS
   * - shift, SS / FF / TT
     - +289.0 / +492.6 / +420.2, ``u_occ_core.occ_scan_en_last`` to ``occ_pulse[1]``
     - +29.3 / +9.9 / +17.2, as in func

Clock arrival at the registers, the mean that the port budgets count from (sign-off's ``reference`` lines, ps):

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS
     - FF
     - TT
   * - core_clk, func and capture
     - 261.8
     - 178.7
     - 206.8
   * - rx_clk, func and capture
     - 233.9
     - 157.5
     - 183.4
   * - ring_clk, func
     - 74.6
     - 48.2
     - 57.3
   * - scan_clk, shift
     - 284.1
     - 191.7
     - 222.9
   * - scan_clk, capture (ring domain)
     - 291.5
     - 187.0
     - 223.8

The clocks check passed 27 of 27 items: port registers within 13.1 ps of the mean arrival for core_clk (limit
35.45 ps) and 10.1 ps for rx_clk (limit 64 ps) at every corner, clock-pin slew at most 28.6 ps at TT (limit 60 ps).

Hold in shift
-------------

The thinnest hold of every mode is +9.9 ps at FF, into the scan input of a data CRC flop of engine 0 from the flop
before it on its chain. That path is real in shift, where the chain shifts on scan_clk, and is checked in func as
well, where scan_en is low and the scan input is not captured. The thinnest hold from a port in shift is +11.1 ps at
FF, from tag_data[34] into the D pin of ``u_tag_table.install_data_q[34]``, then +16.4 ps from ring_in_data[30] and
+19.1 ps from seg_data[28] (R16: +4.0 ps from seg_data[27]). In shift those flops take their scan input, so a
change of the port while the neighbour shifts on scan_clk is not captured: these are not real paths in shift, and
they stay positive. The real port paths in shift run from scan_in into the first flop of each chain (+14.7 ps at FF,
scan_in[10]) and to scan_out (+64.8 ps, scan_out[5]).

Failure classes, before and after
---------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - Cause and fix
     - R23
   * - Slew on the scan_en tree (electrical)
     - 265 pins at SS, 19 at TT in each mode (R18 whole run)
     - Case analysis made the net constant in the flow's repair; the route stage repairs it with the case lifted
       (R20)
     - 0; electrical 19 of 19
   * - Gate-level simulation from a random start (gatesim)
     - 12 of 24 (R21, seed 3)
     - seg_drop_valid high during the power-up rx reset; outputs masked by the domain's synchronized reset (R22)
     - 0; gatesim 24 of 24
   * - Bench reaching inside the design (design)
     - 1 place (CI of 2fddbb8: the premise checker's bind)
     - The checker left the bench and runs in the project's premise check (review row C7)
     - 0; design 14 of 14
   * - Global-route overflow
     - 2 tracks in one gcell row at the lower edge of banks 4 and 6 (R16), 1 track at the FIFO column (first R18
       layout)
     - The open bank slot moved to the middle row; FIFO slices in pairs with channels (runs/r17_r18_r20_closure.rst
       shows the congestion before and after)
     - 0 at the first global route and after repair

Mutants
-------

Sign-off's mutants check passed 2 of 2 items: 96.7% of all mutants and 70.0% of control mutants caught (bars 85%
and 70%), with the survivors of R18's draw: 19 (all: the core OCC mux select, review row V2), 94 and 96 (control:
premises asserted in the premise check, not proved; rows V3 and V4), 97, 98, 103 and 106 (control: proofs, rows
V1, V5 to V7). Mutants 16 and 27 were set aside by the check's rule and redrawn.

Own checks on R23's final layout
--------------------------------

``make -k signoff-scripts CPUS=12-14 THREADS=3``, beside the run: all pass. OCC netlist simulation; four-state
reset simulation on the RTL and the final netlist; scan shift through all 16 chains; clock report (core_clk
294.4 ps insertion and 29.2 ps skew, 315.7 ps in shift; rx_clk 257.7 ps and 18.7 ps, 306.1 ps in shift; ring_clk
81.8 ps, 308.3 ps on scan_clk); timed OCC simulation and its timing checks at SS and FF; floorplan and scan check
(aspect 1.251, 66.5%, chains 12 x 1,546 to 1,547 core_clk, 3 x 1,188 rx_clk, 1 x 89 ring_clk); SLVT 34.3% of 152,764
cells (at most 35%); premise check 12 of 12 runs. ``make handoff RUN=R23``: the three hand-off SDC files give the
committed SDC's timed figures within 0.05 ps at SS and FF.

Not run on R23: ``signoff run --release``, which is a whole run of its own, and ``make formal``, whose proofs
are of the RTL, unchanged since R22.
