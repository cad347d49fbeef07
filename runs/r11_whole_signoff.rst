R11: the first whole sign-off run
=================================

The routed layout of R10 (commit a84ef9d, netlist of cfdb864) was taken through the finish stage (fill, final
netlist and DEF, extraction, the GDS merge, the picture and the slow and fast timing views, each view in a session of
its own) and the whole ``signoff run`` was started on it with two checks at a time. It ran for more than four hours,
most of it in DRC, mutants and the nine timing scenes.

Results by class:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - lock, size, design, structure, placement, grid, macros
     - pass
     - 128,766 synthesized cells against a ceiling of 170,000
   * - lvs, equiv, rtl
     - pass
     - equivalence with scan_en at 0; 197 of 68,510 compare points of the rtl check rest on random cycles
   * - bench, coverage, gatesim
     - pass
     - coverage of lines and branches above 90%; the bench passes on the synthesized and the final netlist
   * - power
     - pass
     - estimate, since the SRAM power is only the specification's per-macro figure
   * - crossings
     - fail
     - ``u_ring_node.request_q`` reached the core and rx request synchronizers through an AND gate (unlisted in
       func and capture), and 554 qualified words in capture mode had no select that follows a listed synchronizer
   * - ir
     - fail
     - VDD 3.25% (22.7 mV) at ``u_ctx_state.g_macro[1]``, limit 3%; VSS 2.75%
   * - slack
     - fail
     - setup -38.9 ps in func and capture at SS, 337 endpoints, TNS -2.50 ns; hold met at every corner
   * - electrical
     - fail
     - one hold buffer input at 322.5 ps against 320 ps; core_clk and rx_clk met logic with no buffer at the pin
   * - corners, parasitics
     - pass
     - one set of RC rules serves both corners

The sign-off slack (-38.9 ps) agreed with the router's extraction (-37.6 ps) within 1.3 ps.

The drop map showed the logic under 9.2 mV everywhere, while the three context state SRAMs read 21 to 23 mV and the
eight FIFO register files about 19 mV. These macros are 6.1 and 8.4 um wide, and each was crossed by a single M5 strap
of the 5.4 um core grid, reached through two-cut M5 to M6 vias.

Fixes that followed, all in the layout of R13:

- The ring node drives each destination's request from its own flop (commit 1494a69).
- A grid of its own for the narrow SRAMs, with M5 straps at 1.35 um tied to M6 (commit f86a7e1).
- A BUFx12f at the core_clk and rx_clk pins ahead of each OCC, and repair_design with 10% slew and load margin on
  the global routes (commit 308b356).

The project's own checks on the same layout: clock trees pass (core_clk 304.2 ps insertion and 22.5 ps skew, rx_clk
230.3 and 10.0 ps in func; 316.7 and 318.5 ps in shift), the scan shift passes through all 16 chains, and the OCC
netlist simulation passes (shortest phase 354 ps). The four-state reset simulation failed on 12 of the 16 scan_out
pins, which showed the last flop of their chains, none of which has a reset. Since commit 8246c03 each chain reaches
its pin through an AND gate with scan_en, so the pins stay low outside shift as in the RTL.

DRC passed (3 of 3 items) after about five hours. The deck ran on 155 of the die's 775 windows, and its 123,790
markers lie in 17 rules that stock blocks break too, which the check does not judge. The largest are via enclosure
on M4 to M8 (V5.M6.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2, V6.M7.AUX.2) and M4 and M5 spacing. The mutant draw of this run
used the bench of a84ef9d; the current figures are those of R14.
