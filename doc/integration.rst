Integration notes
=================

Gittern-AWG is the waveform sequencer tile of an AWG chip in ASAP7 that holds four such tiles. A tile drives four DAC channels at 3 GS/s. It holds one hardened channel partition (``awg_channel``), placed four times as u_channel_0 to u_channel_3 from west to east along the south edge, and the shared top logic (``gittern_tile``) in an L-shaped area along the west and north edges. Each channel steps its own command table, plays stored waveforms on four pulse generators with their own NCOs, and sends eight 16-bit samples in every 128-bit word to its DAC PHY on its own clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router from the readout tile, the timebase with the start strobe, and the reset pipeline that aligns the tile's nine clock dividers. All sample clocks come from clk_smp (1.5 GHz), which the tile divides by 2 (clk_seq) and by 4 (clk_dac), and the AHB clock hclk (200 MHz) is asynchronous to them. The ports are specified in the Interface chapter, and the floorplan and clocking in the Design plan.

Every figure below names its run. R16 is the layout of release 1.4 and its whole sign-off at each level (run record Release 1.4: the table owner mend, shift constraints for gated registers, and both levels laid out again), and the README gives its figures. A figure that names an earlier run was not measured again on R16. These are R4 (run record Closure on the frozen outline), R5 and its sign-off F4 (run record Reset chain and rst_n), the layout before hold was repaired one corner and one mode a session, and R9 and R10 (run records Release 1.1: hold recovery and Release 1.1: reset chain and hand-off Liberty). The tile is not signed off: in run R17, which rebuilt R16's layout from a clean checkout, the tile passes 30 checks and the channel 28, and each level has one check open, listed with the other open items at the end.

Outline and layers
------------------

The tile is 425.088 by 267.84 um (R16), 1.587:1 with the long edge south. Die and core coincide, with the origin at the south-west corner, and positions below are in um from that corner. The south edge faces the DAC PHYs, the north edge the readout tile, and the west edge the AHB fabric, the reset controller and the tester. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west column
     - 0 to 24.192
     - 0 to 267.84
     - AHB slave, load bridge, shared table with its two banks at y = 92.88 and 135.984, tile_clocks beside the lower bank
   * - partition u_channel\_\ *N* (*N* = 0 to 3)
     - 24.192 + 103.104 *N*, 91.584 wide
     - 4.32 to 246.24
     - channel *N*, placed unmirrored
   * - channels between partitions
     - 11.52 wide
     - 4.32 to 246.24
     - no cells
   * - south strip
     - 24.192 to 425.088
     - 0 to 4.32
     - port buffers, clk_smp trunk, clock loop stubs
   * - north band
     - 24.192 to 425.088
     - 246.24 to 267.84
     - feedback router, timebase, buses to the partitions' north edges

The partitions route on M1 to M6. The top's signals route on M2 to M7, and over a partition on M7 alone. Nothing of the tile lies above M7.

Clocks
------

The chip delivers clk_smp at the south edge, and hclk and scan_clk at the west edge. clk_seq and clk_dac are made inside the tile by nine dividers, a divide-by-2 and a divide-by-4 in each partition and a divide-by-2 at the top. They run freely through reset and are aligned by the release of the sample reset (Design plan, section Dividers and reset alignment).

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period as constrained
     - setup / hold uncertainty
   * - clk_smp
     - pin clk_smp, south edge
     - 666.666 ps
     - 20 / 8 ps
   * - clk_seq
     - divide-by-2 of clk_smp, at the top (clk_seq) and in each partition (clk_seq_ch0 to clk_seq_ch3)
     - 1333.332 ps
     - 30 / 8 ps
   * - clk_dac
     - divide-by-4 of clk_smp in each partition (clk_dac_ch0 to clk_dac_ch3)
     - 2666.664 ps
     - 60 / 8 ps
   * - hclk
     - pin hclk, west edge, asynchronous to clk_smp
     - 5000 ps
     - 150 / 8 ps
   * - scan_clk
     - pin scan_clk, west edge, shift mode only
     - 10000 ps
     - 150 / 8 ps

Insertion delay counts from the tile pin clk_smp (hclk from its own pin) to the register clock pins, as the mean over the registers of a domain. The targets are 650 ps for clk_smp and 765 ps for the divided clocks at SS, each within 30 ps, so that a neighbour built to the same targets clocks its registers together with this tile's. The chip must deliver clk_smp to the four tile pins with equal delay, within its own skew budget. The port budgets count from the mean at every corner, so the neighbours must also match the TT and FF means below.

The clock report on R16 gives the following, on the routed netlists with the flow's own extraction (one RC rule set for every corner), with propagated clocks and without OCV derates. Clock gates, macros and the clock-generation registers are not counted among the sinks.

.. list-table:: Clock arrival, ps from the pin (R16)
   :header-rows: 1

   * - domain
     - where
     - sinks
     - mean SS
     - mean TT
     - mean FF
     - spread SS / TT / FF
   * - clk_smp
     - tile
     - 17,738
     - 662.6
     - 497.4
     - 405.2
     - 26.3 / 25.1 / 25.6
   * - clk_smp
     - each partition
     - 4,434
     - 659.7 to 664.3
     - 495.3 to 498.7
     - 403.4 to 406.2
     - 21.7 / 21.6 / 22.8
   * - clk_smp
     - top
     - 2
     - 659.9
     - 497.4
     - 407.9
     - 0.0 / 0.0 / 0.0
   * - clk_seq
     - tile
     - 13,553
     - 757.8
     - 572.8
     - 469.8
     - 24.8 / 21.1 / 24.1
   * - clk_seq
     - each partition
     - 3,153
     - 754.1 to 758.8
     - 570.5 to 574.1
     - 468.3 to 471.1
     - 17.8 / 17.5 / 18.8
   * - clk_seq
     - top
     - 941
     - 767.9
     - 574.1
     - 466.3
     - 13.3 / 13.4 / 14.4
   * - clk_dac
     - tile
     - 512
     - 757.2
     - 562.1
     - 451.8
     - 7.7 / 5.9 / 5.3
   * - clk_dac
     - each partition
     - 128
     - 754.2 to 759.0
     - 559.8 to 563.4
     - 449.9 to 452.8
     - 2.9 / 2.2 / 2.4
   * - hclk
     - top
     - 113
     - 145.1
     - 108.8
     - 89.6
     - 1.2 / 1.3 / 1.4

The skew limits are 60 ps for a domain within a partition and 120 ps across the tile, and every domain meets them at every corner. At the 3,515 register pairs where clk_smp and a divided clock meet, the divided register's clock arrives 59.1 to 111.9 ps later at SS, 53.5 to 104.2 ps at TT and 44.5 to 105.2 ps at FF, against a limit of 120 ps (R16). The clock report does not cover scan_clk, whose mean over the top's sample-tree registers in the shift mode is 512.4 ps at SS in R16's sign-off (see Port budgets).

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of the port's clock, at each corner, since the neighbours match this tile's insertion delays. An input budget of [min, max] means that the signal reaches the tile pin between min and max after the clock edge, with the edge counted at that mean. An output budget of [min, max] means that the receiver needs the signal max before its capturing edge and holds it for min after that edge, counted the same way. Every input is timed as driven by a BUFx4_ASAP7_75t_R cell, and every output with a load of 10 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock of the mean
     - budget (ps)
     - set by
   * - dac\ *N*\ _word[127:0]
     - clk_dac_ch\ *N* (channel *N*)
     - output, 0 to 930
     - the specification
   * - fb_state[31:0], fb_valid
     - clk_seq (top)
     - input, 0 to 667
     - the specification
   * - start_strobe
     - clk_seq (top)
     - input, 0 to 600
     - the specification
   * - tile_ready
     - clk_seq (top)
     - output, 0 to 667
     - Design plan, section Port budgets
   * - rst_n
     - clk_smp
     - input, 60 to 333
     - Design plan, section Port budgets
   * - hresetn, hsel, haddr[31:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hmastlock, hready, hwdata[31:0]
     - hclk
     - input, 0 to 2250
     - the specification
   * - hrdata[31:0], hreadyout, hresp
     - hclk
     - output, 0 to 2250
     - the specification
   * - scan_out[39:0]
     - tester strobe, a virtual clock of 10 ns
     - output, 0 to 5000
     - the tile's sign-off configuration
   * - dac0_clk to dac3_clk, fb_clk
     - forwarded clocks
     - none
     -

In the functional mode scan_mode, scan_en, scan_clk and scan_in[39:0] are held at 0. The shift-mode budgets are given under Scan.

The two timing views of the tile take their means over different registers. Sign-off of the tile sees the partitions through their timing views, so its means are taken at the top, with the reset chain's registers included for clk_smp, on its own extraction. Flat timing takes them over every register of the clock in the flat tile, as the clock report does, which leaves out the clock-generation registers.

.. list-table:: Means that the budgets count from, ps from the pin
   :header-rows: 1

   * - clock
     - sign-off of the tile, R16, SS / TT / FF
     - clock report, R16, SS / TT / FF
   * - clk_smp
     - 567.9 / 418.8 / 333.4
     - 662.6 / 497.4 / 405.2 (tile)
   * - clk_seq
     - 777.1 / 582.9 / 474.8
     - 767.9 / 574.1 / 466.3 (top)
   * - clk_dac_ch\ *N*
     - not reported
     - 754.2 to 759.0 / 559.8 to 563.4 / 449.9 to 452.8
   * - hclk
     - 148.3 / 111.2 / 91.4
     - 145.1 / 108.8 / 89.6
   * - scan_clk, shift mode
     - 512.4 / 373.1 / 291.5
     - not reported
   * - scan_seq, shift mode
     - 720.5 / 552.3 / 455.0
     - not reported
   * - scan_hclk, shift mode
     - 701.9 / 524.8 / 419.9
     - not reported

Sign-off of the tile (R16) times every port against its budget in both modes at SS, TT and FF. Its least functional slacks are +45.6 ps for setup and +9.2 ps for hold over all paths, and +94.1 ps (setup) and +61.7 ps (hold) at the outputs. Flat timing of the tile on R16 gives the following least slacks at the ports that face the neighbours. Its reports give rst_n only where rst_n has the least slack of its clock (setup at FF), so the other rst_n figures are R5's.

.. list-table:: Port slack in flat timing (R16, ps)
   :header-rows: 1

   * - ports
     - max, SS
     - min, SS
     - max, FF
     - min, FF
   * - dac0_word to dac3_word
     - 1423.5
     - 161.9
     - 1561.7
     - 72.8
   * - fb_state, fb_valid
     - 344.8
     - 139.1
     - 495.9
     - 49.9
   * - start_strobe
     - 449.4
     - 130.1
     - 567.8
     - 50.8
   * - rst_n
     - 26.2 (R5)
     - 139.7 (R5)
     - 155.6
     - 127.7 (R5)

Forwarded clocks
----------------

dac0_clk to dac3_clk carry the clk_dac of channels 0 to 3, taken from each partition's divider output (``clk_dac_o``) through a forwarded-clock buffer at the top. fb_clk carries the top's clk_seq from a leaf of its tree, behind the top's clk_seq root mux. In the functional mode the constraints declare them as the generated clocks clk_dac_fwd0 to clk_dac_fwd3 (2666.664 ps) and clk_seq_fwd (1333.332 ps). After a sample reset every clk_dac rising edge falls on a clk_seq rising edge, in every channel and in every tile whose rst_n is released on the same clk_smp edge. A DAC word changes at a clk_dac rising edge (Interface, section DAC words).

The forwarded clocks are phase references, not timing references. The DAC word budget counts from the mean clk_dac arrival at channel *N*'s registers, and the PHY, whose own clk_dac has the same insertion delay from the chip's clk_smp, captures each word on that clock. It then has 930 ps before its capturing edge, and must meet its own hold time with its own path, since the word may change right after that edge. dac\ *N*\ _clk tells the PHY which clk_smp edges begin a word. In the same way the readout tile launches fb_state, fb_valid and start_strobe on its own clk_seq, which must be in phase with this tile's clk_seq, and captures tile_ready on it. The budgets count from the mean arrival at the top's clk_seq registers, and fb_clk shows the readout tile that phase. No arrival time of a forwarded clock at its pin is given as a budget, and flat timing leaves these ports out.

In the shift mode the dividers keep running on scan_clk, so dac0_clk to dac3_clk, which come straight from the divider outputs, carry scan_clk divided by 4 (40 ns). The shift constraints declare them as the generated clocks scan_dac_fwd0 to scan_dac_fwd3. fb_clk comes from behind the top's root mux, which selects scan_clk in this mode, so the routed netlist of R16 drives it with scan_clk itself (10 ns). The shift constraints declare it as the generated clock scan_seq_fwd, scan_clk divided by 1. None of these clocks has an output budget. The PHYs and the readout tile see them during every shift.

Pins
----

The tile has 753 signal pins (R16): 517 on the south edge, 36 on the north edge and 200 on the west edge. Pins on the south and north edges are M5 rectangles 0.024 um wide and 0.084 um deep, on the M5 tracks at x = 0.012 + 0.048 *k* um. Pins on the west edge are M4 rectangles 0.084 um deep and 0.024 um wide, on the M4 tracks at y = 0.012 + 0.048 *k* um. Positions are the pin centres along the edge, measured from the west end of the south and north edges and from the south end of the west edge. The pitch is the least distance between neighbouring pins of a group, and where the gaps vary, the largest is given. Bits of a bus are not placed in index order, so each bit's position must be taken from the tile's LEF.

.. list-table:: South edge, M5, from the west corner (R16)
   :header-rows: 1

   * - pins
     - position (um)
     - pitch (um)
   * - dac0_word[63:0]
     - 59.724 to 66.060
     - 0.096, gaps up to 0.192
   * - dac0_clk
     - 70.092
     -
   * - dac0_word[127:64]
     - 73.932 to 100.524
     - 0.096, gaps up to 2.880
   * - dac1_word[63:0]
     - 162.924 to 169.068
     - 0.096, gaps up to 0.192
   * - dac1_clk
     - 173.484
     -
   * - dac1_word[127:64]
     - 177.132 to 203.628
     - 0.096, gaps up to 2.880
   * - clk_smp
     - 213.708
     -
   * - dac2_word[63:0]
     - 266.028 to 272.172
     - 0.096, gaps up to 0.192
   * - dac2_clk
     - 276.684
     -
   * - dac2_word[127:64]
     - 280.236 to 306.732
     - 0.096, gaps up to 2.880
   * - dac3_word[63:0]
     - 369.132 to 375.276
     - 0.096, gaps up to 0.192
   * - dac3_clk
     - 379.500
     -
   * - dac3_word[127:64]
     - 383.340 to 409.836
     - 0.096, gaps up to 2.880

Each channel's word and clock lie under its own partition, and clk_smp lies near the middle of the edge, under the east end of u_channel_1.

.. list-table:: North edge, M5, from the west corner (R16)
   :header-rows: 1

   * - pins
     - position (um)
     - pitch (um)
   * - fb_state[31:0]
     - 192.684 to 210.252, in three groups (1 bit at 192.684, 12 bits from 193.356 to 202.668, 19 bits from 203.532 to 210.252)
     - 0.096, gaps up to 2.496
   * - fb_valid, start_strobe, tile_ready
     - 192.588, 192.780, 192.876
     - 0.096, gaps up to 0.192
   * - fb_clk
     - 202.860
     -

.. list-table:: West edge, M4, from the south corner (R16)
   :header-rows: 1

   * - pins
     - position (um)
     - pitch (um)
   * - scan_clk, scan_mode, scan_en
     - 35.244, 36.108, 54.444
     -
   * - scan_out[39:0]
     - 82.188 to 85.932
     - 0.096
   * - scan_in[39:0]
     - 86.028 to 89.772
     - 0.096
   * - rst_n
     - 89.868
     -
   * - hclk, htrans[0]
     - 178.092, 178.188
     - 0.096
   * - hprot[3:0], hmastlock, hburst[2:0]
     - 252.012 to 252.684, in that order
     - 0.096
   * - hwrite
     - 253.740
     -
   * - hwdata[31:0]
     - 253.836 to 256.812
     - 0.096
   * - htrans[1]
     - 256.908
     -
   * - hsize[2:0]
     - 257.004 to 257.196
     - 0.096
   * - hsel, hresp, hresetn, hreadyout, hready
     - 257.292 to 257.676, in that order
     - 0.096
   * - hrdata[31:0]
     - 257.772 to 261.324, in two groups (15 bits from 257.772 to 259.116, 17 bits from 259.788 to 261.324)
     - 0.096, gaps up to 0.672
   * - haddr[31:0]
     - 259.212 to 263.820, in two groups (6 bits from 259.212 to 259.692, 26 bits from 261.420 to 263.820)
     - 0.096, gaps up to 1.728

The AHB pins lie above the table banks and the reset and scan pins below them. The two groups of haddr lie on either side of the second group of hrdata.

M7 over the tile
----------------

The chip reserves a third of the M7 tracks over the tile for its buses to the readout tile. M7 runs north to south with a pitch of 64 nm, its tracks at x = 0.016 + 0.064 *k* um, which gives 6,642 tracks over the 425.088 um of the tile. The tile's width is exactly 82 periods of 5.184 um (81 tracks), and in every period the floorplan blocks the middle 27 tracks with an M7 routing blockage over the whole height of the tile. Blockage *k* (*k* = 0 to 81) runs from x = 5.184 *k* + 1.728 to 5.184 *k* + 3.456 um. The 82 blockages hold 2,214 tracks, exactly a third. Because each band sits in the middle of its period and the tile holds whole periods, the pattern is symmetric about the tile's north-south centre line. The detailed rules are in the Design plan, section Routing layers and the M7 reservation.

The bands belong to the chip, which may route on M7 over the tile only inside them. The rest of M7 belongs to the tile, which uses it for its supply straps and for signals. The routed DEF of R16 has no M7 wire or via inside any band, and the check m7-reservation on R16 reported::

    PASS M7 reservation: 5110 of 6642 tracks are clear of the level's wires, vias, pins and cells, at least 2214 (1/3) must be

The blockages are part of the tile's LEF.

Supply
------

The tile's supply pins are its M7 straps (R16), 41 for VDD and 41 for VSS, each 0.544 um wide and running the full height of the tile. They come in pairs every 10.368 um, two periods of the M7 pattern, in every second gap between the reserved bands. The VSS strap of pair *k* (*k* = 0 to 40) is centred at x = 4.512 + 10.368 *k* um and its VDD strap at x = 5.312 + 10.368 *k* um, with 0.256 um between them. The rest of the free M7, in the other gaps and beside each pair, carries the top's signals. The chip's supply grid must connect to every strap. Below the straps the top has M6 straps (0.288 um wide) and M5 straps (0.12 um wide), both at a pitch of 4.32 um, and M1 and M2 rails on its rows. The M7 straps feed each partition through its own M6 straps, which are the partition's supply pins, and the table banks through M5 onto their M4 pins.

Static IR drop is at most 3% per rail within the tile, counted from its M7 straps. Because the drops of the two levels add, it is shared as 2.0% inside each partition and 1.0% in the top's grid, that is 14 mV and 7 mV at TT (0.70 V), where it is judged. The chip's own drop from its supply to the M7 straps is not part of this budget and adds to it. In R16 the worst drop is 0.38% inside the channel (2.67 mV on VDD, 0.37% on VSS) and 0.79% in the top's grid (5.56 mV on VDD, 0.71% on VSS), 1.18% in all on VDD and 1.07% on VSS. The macros have only a typical view, so the drops assume 4 mW per fakeram_256x128 and 2 mW per fakeram_256x64 and are estimates. The power is that of the testbench's workload run, 33.1 mW for one channel and 143.1 mW for the whole tile at TT (R16).

Resets
------

The tile has two resets, which act alone. rst_n clears every register on clk_smp, clk_seq and clk_dac, and hresetn every register on hclk. Neither passes a synchronizer (Interface, section Resets).

Sample reset
~~~~~~~~~~~~

rst_n is active low and synchronous to clk_smp. The chip's reset controller must release it on one clk_smp edge at every tile, because that release aligns the dividers. A tile that sees the release on another edge runs its divided clocks a sample period apart from the others until the next sample reset. rst_n must stay low for at least 64 clk_smp cycles.

While rst_n is low the dividers, the forwarded clocks and the hclk side keep running, the memories keep their contents, and the DAC words are zero. After the release the tile steps through the following clk_smp edges, where E0 is the first edge at which the pin register samples rst_n high.

.. list-table::
   :header-rows: 1

   * - clk_smp edge
     - event
   * - E0
     - rst_n sampled high at the pin register
   * - E8
     - every divider loads its start count
   * - E9
     - first aligned rising edge of every clk_seq and clk_dac, and of the forwarded clocks
   * - E13
     - clk_seq cycle 0 begins, every sample domain is out of reset
   * - E17
     - cycle 2 begins, tile_ready is high

tile_ready falls within 16 clk_smp cycles after the pin register samples rst_n low. While tile_ready is low, start_strobe and fb_valid are ignored, so the readout tile must wait for tile_ready before it sends either, and must take a fall of tile_ready as a sample reset of the tile.

The pin register of rst_n hangs on the reset chain through a clock buffer of its own rather than on the sample tree. The top's own clk_smp registers are the reset chain and the rst_n pipeline alone, so the mean that sign-off of the tile counts the rst_n budget from lies about 95 ps (SS) and 72 ps (FF) before the tile-wide clk_smp mean (663 ps at SS, R16), at which the chip's releasing register is clocked. The budget therefore has a minimum of 60 ps, and the layout puts no delay cell on the register's input path. Flat timing, which counts the 333 ps from the tile-wide mean, gives rst_n +155.6 ps of setup at FF (R16). Its reports do not give rst_n's other slacks, which were +26.2 ps of setup and +139.7 ps of hold at SS and +127.7 ps of hold at FF on R5. Sign-off of the tile counts the budget from the mean of the top's registers, 567.9 ps after the pin at SS (R16), and finds rst_n with +9.2 ps of hold at SS and +19.1 ps at TT, the least hold of the tile in those corners, and +166.2 ps of setup at SS.

The chip must change rst_n no earlier than 60 ps after the mean of the top's clk_smp registers, which a releasing register clocked at the tile-wide mean meets with its clock-to-output and at least 70 ps to spare, and no later than 333 ps after the tile-wide mean.

AHB reset
~~~~~~~~~

hresetn is active low, synchronous to hclk and low for at least 2 hclk cycles. It is a timed input with the AHB budget and the synchronous reset of every hclk register. A channel that is playing goes on playing through an AHB reset.

Load bridge and the sample reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Memory and table accesses cross from hclk to clk_seq through the load bridge, and hreadyout stays low until the answer returns, so writes are never posted. The bridge sees tile_ready through a synchronizer, and ID.ready is its view, which follows tile_ready within three hclk rising edges. While ID.ready is 0, every transfer to a target behind the bridge (the channels, the shared table and the tile's clk_seq registers) ends with ERROR and changes nothing. After a sample reset, software must read ID until ready is 1 before the next such transfer.

From release 1.3, the sample side gives no answer after the clk_smp edge that follows the one at which the pin register samples rst_n low (release 1.2: after that edge itself). A transfer that it answered by then ends with that answer, OKAY or ERROR, with its read data, within 40 clk_smp edges of the edge that samples rst_n low if it ends OKAY and within 48 if it ends with ERROR, for hclk from 192.3 to 200 MHz (Interface, section AHB-Lite slave). One that it had not answered ends with ERROR, and its word may or may not have been written, so software must take an ERROR around a sample reset to mean that the word is unknown, and write it again once ID.ready is 1. In release 1.1 the bridge cleared its acknowledge and response on the sample reset, so an answered write could end with ERROR, and a refused access or a read could end OKAY with zero data (Design plan, section Load bridge across a sample reset). A lane write is a read-modify-write of its word, so writing it again is harmless.

Scan
----

The tile has full scan in 40 chains, eight in each partition and eight at the top. Chains 8\ *N* to 8\ *N* + 7 run through channel *N* and chains 32 to 39 through the top, and chain *i* enters on scan_in[*i*] and leaves on scan_out[*i*]. The scan flush on the final netlists of R16 found every chain intact, 109 to 1,109 flops long at the tile (128 to 1,109 within a partition). The channel holds 7,710 scan flops and the top 1,046 (R16). The dividers, the reset steps that align them, the rst_n pin registers and the synchronizers stay out of the chains, 15 registers in each partition and 21 at the top. ASAP7's scan flop has only an inverted output, so a chain may invert its data.

.. list-table:: Shift protocol
   :header-rows: 1

   * - pin
     - during shift
   * - scan_mode
     - held at 1, selects scan_clk at every clock root of both levels
   * - scan_en
     - held at 1, selects the scan path and opens every clock gate. Input budget 0 to 5000 ps from the mean scan_clk arrival, as for scan_in, because the clock gates' test enables are timed from this pin
   * - scan_clk
     - 10 ns period (100 MHz)
   * - clk_smp, hclk
     - held at 0
   * - scan_in[39:0]
     - input budget 0 to 5000 ps from the mean scan_clk arrival
   * - scan_out[39:0]
     - output budget 0 to 5000 ps from the mean scan_clk arrival
   * - rst_n
     - input budget 60 to 4000 ps from the mean scan_clk arrival, the functional minimum (see Sample reset)
   * - dac0_word to dac3_word
     - output budget 0 to 4000 ps from the mean scan_clk arrival
   * - fb_state, fb_valid, start_strobe, tile_ready
     - 0 to 4000 ps each way from the mean arrival at the registers behind the top's sequencer root mux (the shift
       constraints' clock scan_seq)
   * - the AHB inputs and outputs
     - 0 to 4000 ps each way from the mean arrival at the registers behind the top's hclk root mux (scan_hclk)

In shift the sequencer and hclk trees take scan_clk behind delays at their root muxes that keep the sequencer tree at its functional offset after the sample tree and the hclk tree level with it, so their registers lie up to about 214 ps (SS, R16) after the mean scan_clk arrival. Each functional port is therefore timed against the registers of its own tree, as in the functional mode; against the mean of all registers the shift mode asked the ports of the later trees for hold delay that their functional setup budgets could not give (run record Release 1.1: hold recovery). The hand-off SDC of the shift mode names the reference register of each of these clocks.

Only the functional and shift modes are constrained, and no capture mode is. In shift the dividers keep running on scan_clk, but no register takes their output as a clock, and the forwarded clocks keep toggling (see Forwarded clocks).

A shift leaves the dividers, every register and possibly the memories in an arbitrary state. A return from scan_mode to functional operation therefore requires a sample reset, which realigns the dividers, and an AHB reset, after which the command tables, the waveform banks and the shared table are loaded again. The divider-phase simulation checks this sequence: scan_clk stopped, scan_en to 0 and rst_n low, then scan_mode to 0, then rst_n held low for 64 clk_smp cycles and released. Nothing checks the root muxes for glitches while scan_mode changes, so the chip should change scan_mode only in that order, with scan_clk stopped and rst_n low.

Open items
----------

The tile is not signed off. In release 1.4 the tile passes 30 checks and leaves its levels check open, and the channel passes 28 and leaves its sdc check open (run R17, which rebuilt R16's layout), and every own check of the project passes. Every item below stands in the README (section What is closed and what is open), in the sign-off's list of open items or in the run records Reset chain and rst_n, Release 1.1: hold recovery, Release 1.1: reset chain and hand-off Liberty and Release 1.4: the table owner mend, shift constraints for gated registers, and both levels laid out again.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means for the chip
   * - The channel's constraints carry the divided clocks' measured source latency through the top's loop-back, which sign-off counts as help. It is listed as a tool item.
     - The channel's sign-off (R16) fails the sdc check on it alone, for clk_seq and clk_dac. Without the help, clk_smp to clk_dac was timed 220 ps early (-221 ps, F4).
     - Nothing at the ports. Flat timing of the tile traces the loop-back and has positive setup and hold on every divided clock at SS and FF (R16).
   * - The tile's levels check stays open because the channel's whole run is not PASS.
     - follows from the item above
     - nothing of its own
   * - Hold buffers
     - Hold is repaired one corner and one mode a session: 2,358 hold buffers in each partition and 1,819 at the top (R16), against 5,706 and 4,522 with both corners in one session (R5)
     - area and leakage only
   * - The tile's clock targets carry a fixed allowance for the clock tree stage's estimate, which differs from the routed tile.
     - The allowance is 30 ps. The routed means lie within 30 ps of their targets at SS (R16, see Clocks).
     - nothing
   * - The tile's Liberty gives dac0_clk to dac3_clk and fb_clk no arc, and cannot relate the divided-clock ports to their clocks.
     - Flat arrivals at the pins 460 to 529 ps (DAC clocks) and 765 to 871 ps (fb_clk) at SS (R16, hand-off check)
     - The PHYs and the readout tile time against their own clocks (see Forwarded clocks and Hand-off views).

Run R5 closed the two items that R4 had left open besides the tool row. Its reset chain stepped by at most 59.1 ps in the partitions and 57.8 ps at the top (60 ps allowed), and flat timing of rst_n passed at SS and FF with the budget's new minimum of 60 ps (see Sample reset). In release 1.4 (R16) the partitions' steps are at most 58.5 ps and the top's at most 52.6 ps at SS. Routing had lengthened two of the top's steps to 60.2 and 61.8 ps (R9), so the routed database of each level gets buffers of its chain swapped between threshold flavours where a step needs it, which changes no wire (three in each partition and none at the top in R16). The top level of the chain then lies 59.1 ps before the top's sequencer reset register, and in each partition 107.1 to 111.9 ps before the divided reset registers, within the 120 ps of a crossing.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and the installed tools, running the full flow of both levels, and writes them to ``build/handoff/channel`` and ``build/handoff/tile``. The tile is built on the channel views of the same build. A manifest (``manifest.tsv``) lists every file with its size and SHA-256.

The clock report lists the hop from r1 to the load bridge's answer registers with its bound of 120 ps (Design plan, section Load bridge across a sample reset). The views of releases 1.2 and 1.3, whose tiles were ECOs on release 1.1's channel, were built by those releases' own ECO steps, and the run records Release 1.2: load bridge ECO on release 1.1's tile and Release 1.3: the load bridge's answer cut-off inside the crossing bound describe them.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - versions
   * - database and DEF
     - the final database of each level (6_final.odb) and its DEF
     - one
   * - GDS
     - each level's layout, the tile's with the four partitions merged in
     - one
   * - LEF
     - each level's abstract: outline, pins with windows of 0.15 um, obstructions, and in the tile's the M7 stripes left open for the chip
     - one
   * - Liberty
     - each level's timing view, each corner written in a session of its own from constraints without set_driving_cell
     - SS, TT, FF
   * - netlist
     - the routed Verilog netlist of each level
     - one
   * - SPEF
     - the extracted parasitics of each level
     - one file a corner, the same extraction, since the kit has one set of RC rules
   * - SDC
     - the constraints of each level and mode, which load no other file, with each port budget's reference register named for the corner
     - func and shift, each at SS, TT and FF
   * - clock report and clock scripts
     - the per-domain clock report of the flat tile and the scripts that build the clock structure
     - SS, TT, FF

``make handoff-check`` checks the views once by a run, and ``make handoff-check-fault`` shows it failing on a LEF with one pin moved, a LEF with an unparsed line, a LEF with one pin 23 nm past the edge, a GDS with one cell read twice and a Liberty with one DAC bit's late arcs 40 ps faster. The check also requires every LEF shape and every GDS shape, flattened, to lie inside the die, and every cell of the GDS to be defined once. On the views of R16 the tile's LEF agrees with its GDS in outline, layers and all 753 signal pins (the channel's in all 345), and the tile's GDS holds the channel four times with the geometry of the channel's own GDS.

The views of R5 do not pass the outline and cell checks. At both levels the bottom and top rows of standard cells lie on the die edge, so the kit cells of those rows reach up to 22 nm past it (gate cut, M1 rails, V0), and the power grid's VSS rails on the edge are joined to the M5 straps by via stacks that reach 23 nm past it on M5 (17 nm on M3, 12 nm on M4). The abstract's obstructions cover the block's bounding box and therefore reach 23 nm past the south and north edges too. The pins lie inside the outline. The tile's GDS also holds 258 of the channel's cells twice, kit cells and vias, because the merge reads them from the kit or the tile's own DEF and again from the channel's GDS. Their two copies are identical, and removing the second copy leaves the flattened layout unchanged on every layer (KLayout XOR on the R5 tile). Since release 1.1 the rows stop one row inside the south and north edges, the macros are placed from the die edges, and the merge keeps one copy of each cell, so the views of R9, R10 and R16 pass both checks at both levels and every shape lies inside the die.

The tile's Liberty relates every functional port to a clock pin of the tile: the DAC words, tile_ready, the feedback, start_strobe and rst_n to clk_smp, the AHB ports to hclk, and the scan ports to scan_clk. The divided clocks are generated inside the tile, so each arc of a clk_seq or clk_dac register is written against the clk_smp pin with the divider and the divided tree folded in, which is why the feedback setup is negative. The view cannot tell which clk_smp edges are clk_seq or clk_dac edges, and it has no arc for dac0_clk to dac3_clk and fb_clk. A timer that reads the view alone therefore launches and captures these ports on every clk_smp edge, which is pessimistic for every multi-cycle transfer. The chip times the DAC words against the PHY's own clk_dac and the feedback against the readout tile's own clk_seq, both built to the same insertion targets, as section Forwarded clocks describes.

.. list-table:: Liberty against flat timing of the routed tile, view minus flat (ps, R16)
   :header-rows: 1

   * - ports
     - arc
     - SS
     - TT
     - FF
   * - dac0_word to dac3_word
     - clock to output, late / early
     - +7.0 to +7.7 / -3.2 to -2.6
     - +5.3 to +6.0 / -2.3 to -2.0
     - +4.4 to +4.9 / -2.1 to -1.8
   * - fb_state, fb_valid, start_strobe
     - setup / hold
     - +1.7 to +1.8 / +0.6 to +0.7
     - +1.3 to +1.4 / +0.5
     - +1.3 to +1.4 / +0.2
   * - rst_n
     - setup / hold
     - +1.0 / +0.5
     - +0.8 / +0.4
     - +0.7 / +0.2
   * - tile_ready
     - clock to output, late / early
     - +1.9 / -2.0
     - +1.7 / -1.5
     - +1.3 / -1.4
   * - AHB inputs
     - setup / hold
     - +1.0 to +1.2 / +0.2
     - +0.7 to +0.8 / +0.1
     - +0.7 / 0.0 to +0.1
   * - AHB outputs
     - clock to output, late / early
     - +0.5 to +0.7 / -1.1 to -0.1
     - +0.2 to +0.4 / -0.8 to 0.0
     - +0.2 to +0.3 / -0.8 to 0.0

Every difference makes the view more pessimistic than flat timing, by at most 7.7 ps, and none makes it optimistic.

The tile's views time the inputs of a gate that share one net one at a time, as flat timing and sign-off do. With the layout tool's default, which switches such inputs together, two address-decode gates of the AHB slave (one net on two and on three pins) read 7 and 12 ps slower, and the AHB setup arcs of R9 were up to 20.8 ps pessimistic at SS. The channel's views, which the tile's flow reads, keep that default, and differed by at most 0.5 ps without it on R9's layout (run record Release 1.1: reset chain and hand-off Liberty).

Every arc of both levels' Liberty carries the constraints' 5% on-chip variation, early and late. Setup and hold arcs are derived from paths with the derates applied, and every delay arc (clock to output, combinational and clock insertion) has its late tables multiplied by 1.05 and its early tables by 0.95. The chip must therefore apply no derate to the tile's or the channel's cell delays (set_timing_derate 1.0 on the cell), and derates only its own cells and wires. The view writer takes the derates into the check arcs alone, so the hand-off rule scales the delay arcs after writing. On R16 at SS the late clock-to-output arc of dac0_word[0] is 1021.1 ps in the handed-off view against 1013.6 ps in flat timing with the derates, and the worst feedback setup arc is -453.5 ps against -455.2 ps. On R5 the same DAC arc was 953.2 ps as written and 1000.9 ps in the handed-off view, against 946.7 ps and 994.0 ps in flat timing without and with the derates, while the feedback setup arc was the same in both (flat -377.4 ps without and -324.4 ps with the derates, view -322.6 ps). The handed-off tile SDC leaves the channel's view underated for the same reason, and the flow's own partition views, which the tile's layout reads, carry the variation in their check arcs alone, as before.

Each handed-off SDC is written from the project's SDC at one corner, on the routed netlist and parasitics of its level, the tile with the flow's channel view. Where the project's SDC counts a port budget from the mean clock arrival, the hand-off SDC names the register that sign-off's helper finds nearest that mean at the corner, and it names the clocks that the helper propagates. It loads no other file. The check reads each one alone on the handed-off netlist, parasitics and channel view, and requires every port's input and output delays (value, clock and reference pin) to equal those of the project's SDC, and every port's worst setup and hold slack to agree within 1 ps. Its bad cases are the tile's functional SDC at SS with the feedback's 667 ps budget raised by 20 ps, and the same SDC with a line that sources sign-off's helper. The channel's SDC still measures its divided clocks' source latency in the session (clock_tree_built is set at its top), with OpenSTA's report_arrival. The flat arrivals of the forwarded clocks at their pins, from the clk_smp edge at the tile pin, are 460 to 529 ps (dac0_clk to dac3_clk) and 765 to 871 ps (fb_clk) at SS, and 268 to 307 ps and 464 to 527 ps at FF (R16). The comparison runs at SS, TT and FF.

There is no shift-mode Liberty. Every view is written from the constraints of the flow's final stage, which time scan_clk beside the functional clocks with scan_mode and scan_en free, so each view holds scan_clk arcs for the chain ports and for the functional ports. These arcs were not compared with flat timing in the shift mode. The chip times the shift mode from the handed-off shift SDC on the netlist and parasitics, which the SDC check covers.
