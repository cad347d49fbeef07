R12: the retimed engine through detailed routing
================================================

After R10 the routed layout missed core_clk by 37.6 ps with 592 failing endpoints, 444 of them inside the three
engines and 88 from the tag SRAM's read data into the engines. The worst routed paths were:

::

    -37.6  g_engine[1].u_engine.decided -> section_at_zone
    -30.9  g_engine[0].u_engine.u_reader.head_data[71] -> data_crc[9]
    -25.3  g_engine[2].u_engine.u_reader.flight_read[1] -> item[31]
    -25.2  u_seg_fifo.g_slice[7].u_sram.u_macro/rdata_out[40] -> u_writer.u_rotator.line_q[232]
    -21.0  u_tag_table.u_sram.u_macro/rd_out[1] -> g_engine[1].u_engine.first_address_q[32]

The engine was retimed at commit 1494a69. The packer's header rotation is a register set at the start of each PDU,
the header digest and tag compares and the tag SRAM output are registered, the restore flags are flops rather than
decodes of a counter, the CRC bounds are duplicated per half of the frame and the beat reader keeps the oldest read's
range in flops. The decision now waits a cycle for the registered compares, which adds one core cycle to the latency
(17.01 to 18.01 ns against 21.43 ns). The same commit gave the ring node one request flop per destination.

The run took commit 77b16ae (RTL of 1494a69) from an empty build folder through detailed routing on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - R10 func setup WNS (ps)
     - R10 TNS (ns)
     - R12 func setup WNS (ps)
     - R12 TNS (ns)
   * - synthesis estimate with trees
     - -38
     - n/a
     - 0
     - n/a
   * - after the trees
     - -316.8
     - -412.6
     - -87.7
     - -17.6
   * - after global-route repair
     - n/a
     - n/a
     - -35.3
     - -0.043
   * - after detailed routing
     - -37.6
     - -4.4
     - -33.2
     - -0.35

Global routing ended with no overflow, detailed routing with no DRC marker and no unrouted net, and hold was +9.6 ps
at FF. All 66 failing endpoints now ran from the FIFO register files' read data through the writer's rotator
(worst ``u_seg_fifo.g_slice[4].u_sram.u_macro/rdata_out[54] -> u_writer.u_rotator.line_q[462]``). The register
file's clock-to-output leaves no time for the rotation, so the next RTL change (commit 2bb9fdc) registers each beat
before the writer. The writer already holds its first line until the segment decision, so the bench latency stayed
at 18.01 ns.

Not run on this layout: finish, sign-off and the clock report.
