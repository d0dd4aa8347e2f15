=================================================
GLDPC slice: pin order of the compact derivative
=================================================

Release 1.5, the compact derivative, keeps every pin of release 1.4 (*GLDPC
slice: pin order*) with its name, direction, shape, pitch, group gaps and
order. Only the die changes, so the row, centred on the shorter south edge,
starts 187.20 um further west. The hand-off of the derivative checks its LEF
against this document and ``doc/pin_order_c65.csv``, which
``make GRADE=c65 pin-order`` writes from the derivative's final DEF.

Every signal pin of ``gldpc_slice`` lies on the south edge, on Metal2, in the
order of the framer's port groups from west to east: clocks and resets, input
stream, output stream, AXI4-Lite, scan. Pins are 4.80 um apart, groups are
separated by a further 24 um, and the row of 281 pins (1440 um) is centred on
the 2425.44 um edge. Buses run from bit 0 in the west to the highest bit in the
east. Positions are the pin centres, measured from the die's west edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, west to east
     - x of first pin (um)
     - x of last pin (um)
   * - Clocks and resets
     - clk, rst_n, axi_aclk, axi_aresetn, rail_good
     - 492.96
     - 512.16
   * - Input stream
     - llr_data[0:63], llr_valid, llr_last, llr_ready
     - 540.96
     - 857.76
   * - Output stream
     - dec_data[0:63], dec_status[0:15], dec_valid, dec_last, dec_ready
     - 886.56
     - 1280.16
   * - AXI4-Lite write address
     - s_axi_awaddr[0:7], s_axi_awprot[0:2], s_axi_awvalid, s_axi_awready
     - 1308.96
     - 1366.56
   * - AXI4-Lite write data
     - s_axi_wdata[0:31], s_axi_wstrb[0:3], s_axi_wvalid, s_axi_wready
     - 1371.36
     - 1548.96
   * - AXI4-Lite write response
     - s_axi_bresp[0:1], s_axi_bvalid, s_axi_bready
     - 1553.76
     - 1568.16
   * - AXI4-Lite read address
     - s_axi_araddr[0:7], s_axi_arprot[0:2], s_axi_arvalid, s_axi_arready
     - 1572.96
     - 1630.56
   * - AXI4-Lite read data
     - s_axi_rdata[0:31], s_axi_rresp[0:1], s_axi_rvalid, s_axi_rready
     - 1635.36
     - 1803.36
   * - Scan
     - scan_mode, scan_en, scan_in[0:9], scan_out[0:9]
     - 1832.16
     - 1932.96

The five AXI4-Lite channels form one group, without gaps between them.

The partition ``gldpc_core`` has its 197 pins on its own south edge in the
same groups and at the same pitch: clk and rst_n, the input stream, the output
stream (dec_ready last), then cfg_max_iter[0:3], cfg_early_stop, the ``sts_``
outputs, bist_start, bist_busy, bist_done and bist_fail[0:15] in the place of
the AXI4-Lite group, and scan_en, scan_in[0:7] and scan_out[0:7]. The flow
stops if a port of either level is missing from its order or the order names
a port that does not exist.
