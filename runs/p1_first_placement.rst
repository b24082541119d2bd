First placement of both levels
==============================

Run P1 took both levels at full size from synthesis through floorplan, scan insertion and global and detailed placement, with the RTL, constraints and scripts of the commit that adds this record. The flow ran with 8 threads and a fixed seed. The channel was placed first, its LEF and one timing view per corner were written from the placed database, and the tile was then placed with those views.

Outlines
--------

The outlines come from a trial pass of the same netlist, sized so that the cells, taps and macros fill about 58% of the core before the clock tree and repair add their share. The target of 62% is set at RTL freeze, as the plan says.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed utilization
     - scan flops
     - chains
   * - channel
     - 93.312 x 246.24
     - 57.8%
     - 7,685
     - 8, one clock tree each
   * - tile
     - 435.456 x 272.16
     - 79.5%
     - 1,046 (top)
     - 8 at the top, 32 through the partitions

Timing
------

Worst slack per clock from the flow's report after detailed placement (ideal clocks, setup at the slow corner, hold at the fast one):

.. code-block:: text

   channel                          tile
   clk_smp  setup slow   20.5       clk_smp      setup slow  -294.7
   clk_seq  setup slow  140.1       clk_seq      setup slow   374.4
   clk_dac  setup slow  454.2       clk_seq_ch3  setup slow   729.3
   clk_smp  hold  fast   -1.4       hclk         setup slow   261.9
   clk_seq  hold  fast    5.9       clk_dac_ch0  setup slow  1440.0
   clk_dac  hold  fast   22.4       hclk         hold  fast     7.0

The channel meets its clocks at placement, with 20.5 ps of the 667 ps clk_smp period to spare (the goal was to be within about 33 ps of meeting it). The worst clk_smp paths are the generators' sine lookup and rotation partial products. The hold figure at placement is before any hold repair.

The tile's only failing paths end at the scan_out ports, which the functional constraints timed against clk_smp. Its worst path among registers on clk_smp is positive. The constraints were changed after this run, and the next record gives the result.

Floorplan check
---------------

The project's floorplan and scan check passed 25 of 25 items on the placed tile: partitions in channel order along the south edge with 11.52 um channels and no cells in them, table banks mirrored with pins facing east, every pin on its edge, a third of the M7 tracks (2,268 of 6,804) under 84 evenly spaced blockages, eight own scan chains. On the hand-written bad case (a rotated bank, a pin on the wrong edge, no chains) it fails.

What was not run
----------------

No clock tree, routing, parasitic extraction or sign-off timing was run in P1. The figures rest on the fakeram views, which are typical only, and are estimates.

.. image:: pictures/channel_place.png
.. image:: pictures/tile_place.png
