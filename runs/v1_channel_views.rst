Timing view of the placed channel
=================================

Run V1 read the slow-corner timing view that the flow wrote from the placed channel of run P1 (one corner in its own tool run, constraints without the driving cell), and grouped every pin by the clock pins that its arcs are related to. This is what the clock loop-back exists for: a view writer cannot express a clock generated inside the block, so each port on a divided clock must be timed against clk_seq_i or clk_dac_i.

.. list-table::
   :header-rows: 1

   * - related clock pins
     - pins
     - examples
   * - clk_seq_i, scan_clk
     - 198
     - ld_req, ld_write, ld_addr, ld_wdata, ld_done, ld_error, ld_rdata, fb_state, fb_valid, fpt_req, fpt_index, fpt_valid, fpt_data, start, sts_running, sts_busy
   * - clk_dac_i, scan_clk
     - 130
     - dac_word[127:0]
   * - clk_smp, scan_clk
     - 11
     - clk_seq_o, clk_dac_o, rst_sync, the chain ends on clk_smp registers
   * - every clock pin
     - 2
     - scan_en, scan_mode

Every clk_seq port of the interface is related to clk_seq_i and every DAC word bit to clk_dac_i, and the divider outputs clk_seq_o and clk_dac_o have clock-to-output arcs from clk_smp. The scan_clk arcs belong to shift mode. The view rests on the typical-only fakeram model, so its figures are estimates.
