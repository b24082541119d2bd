Integration notes
=================

The Gittern-AWG tile is handed to chip integration as a hardened block, placed four times on the chip. Its ports are specified in the Interface chapter, and its floorplan and clocking in the Design plan.

What the tile needs from the chip
---------------------------------

Sample clock
   clk_smp enters at the tile's south edge from the DAC PHYs. Each tile's insertion delay from its clk_smp pin is fixed by the Design plan (section Insertion delay and skew) at a mean of 650 ps to clk_smp sinks and 765 ps to divided-clock sinks, the same in every tile. The chip must therefore deliver clk_smp to the four tile pins with equal delay, within its own skew budget, so that the tiles' registers are clocked together.

Sample reset
   rst_n is synchronous to clk_smp. The chip's reset controller releases it on one clk_smp edge at every tile, within the input budget of the Design plan (section Port budgets), and holds it low for at least the length given in the Interface chapter (section Resets). A release that reaches two tiles on different edges leaves their dividers a sample period apart until the next sample reset.

AHB
   hclk and the AHB-Lite ports enter at the west edge. hresetn must be synchronous to hclk, since the tile uses it without a synchronizer.

Forwarded clocks
   dac0_clk to dac3_clk and fb_clk give the PHYs and the readout tile the phase of each channel's clk_dac and of the tile's clk_seq. They are phase references only. The DAC word, feedback and start budgets count from the mean clock arrival at the tile's registers, which the neighbours match, and not from these pins.

Readout tile
   tile_ready tells the readout tile when start_strobe and fb_valid are taken. The readout tile must hold both until tile_ready is high, and treat a fall of tile_ready as a sample reset of the tile, after which it waits again (Interface, section Sample reset).

M7 over the tile
   A third of the M7 tracks over the tile is kept free for the chip's buses to the readout tile, by routing blockages in a fixed pattern from the tile's west edge (Design plan, section Routing layers and the M7 reservation). The chip may route on M7 only inside those blockages. The blockages are part of the tile's LEF.

Power
   The tile's supply pins are its M7 straps. The tile keeps its static IR drop within 3% per rail, measured from those straps, shared between its two levels. The chip's own drop down to the straps comes on top, and the chip's straps must cross and connect every M7 strap of the tile.

Scan
   scan_clk, scan_mode, scan_en, scan_in[39:0] and scan_out[39:0] enter and leave at the west edge. scan_mode and scan_en must be held low in functional operation. A return from scan_mode requires a sample reset and an AHB reset, and the memories must then be loaded again (Design plan, section Scan).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout, running the full flow of both levels, and writes them to ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - versions
   * - GDS
     - the tile's layout with the four partitions merged in
     - one
   * - LEF
     - the tile's abstract: outline, pins, obstructions up to M7 and the M7 blockages
     - one
   * - Liberty
     - the tile's timing view, each corner written in a session of its own
     - SS, TT, FF
   * - netlist
     - the routed Verilog netlists of the tile top and of the channel partition
     - one
   * - SPEF
     - the extracted parasitics of the tile top and of the channel partition
     - one, the kit has one set of RC rules
   * - SDC
     - the tile's constraints
     - func, shift

Sign-off results, and whatever is not yet delivered, are listed in the README.
