RTL freeze
==========

The RTL is frozen at commit 89c1b05, the last commit that changed rtl/. The first full pass of both levels to GDS (runs R2 and F1) ran on it, and no report, review finding or failing test of that pass called for an RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason. The testbench, constraints and flow scripts stay open.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells after routing (standard cells, without taps and fill)
     - registers
   * - channel (awg_channel, NUM_GEN 4)
     - 43,003
     - 49,757
     - 7,700
   * - tile's own logic (gittern_tile)
     - 2,851
     - 11,617
     -

The synthesized counts come from sign-off's run F1 (synth_cells), as do the channel's placed cells and registers. The tile's placed count comes from the SLVT check on its routed layout in run R2 and includes the scan_clk repeaters, clock tree, port and hold buffers.

Outline
-------

Utilization is counted as OpenROAD counts it, standard cells with taps and buffers plus macros over the core area, on the final layout (own check utilization-channel, run R2).

.. list-table::
   :header-rows: 1

   * - outline
     - width x height (um)
     - die area (um2)
     - utilization
   * - channel, as built in this pass
     - 93.312 x 246.24
     - 22,977
     - 59.8%
   * - channel at 62%, same aspect, on the 0.576 x 4.32 um grid
     - 91.584 x 241.92
     - 22,156
     - 62.0% (computed)
   * - tile, as built in this pass
     - 435.456 x 272.16
     - 118,514
     - no limit
   * - tile that follows from the 62% channel
     - 425.088 x 267.84
     - 113,856
     - aspect 1.587

The frozen partition outline is 91.584 x 241.92 um and the tile outline 425.088 x 267.84 um. The layouts of this pass still use the larger outline, so every figure in runs R2 and F1 comes from 93.312 x 246.24 um. Moving the flow settings (CHANNEL_WIDTH, CHANNEL_HEIGHT) to the frozen outline is the next layout change, with a new run of both levels, and is not yet done.
