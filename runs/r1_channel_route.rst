First routing of the channel with its own clock structure
=========================================================

Run R1 took the channel from the placement of P1 through the clock tree, global routing and detailed routing, at commit 4f92d6b, with 8 threads.

Cause
-----

With the stock tree each partition divider was a sink like any other, so the divider outputs came about 481 ps after the partition's clk_smp pin at SS, and the divided-clock sinks far later than the plan's offset of about 115 ps after the clk_smp sinks. Timed with those arrivals, the crossings missed by about -440 ps of setup (clk_seq to clk_smp) and -220 ps of hold at the fast corner (clk_smp to clk_seq). A source-latency window on the divided clocks, the first attempt in the flow constraints, charged the port paths the whole window and left -368 ps of setup and -354 ps of hold after the tree.

Fix
---

The trees start at their own root muxes and are built with scan_clk removed and without balancing the divided trees against the sample tree. After the tree, the dividers and the reset step registers hang on a tap chain of their own off the sample root, and buffers at the sample and DAC roots set the sample mean ahead of the divided means. The flow constraints give each divided clock one measured source latency. Building only named nets was tried first and dropped: it left each clock-gate output as an unbalanced tree, with clk_smp arrivals from 42 to 416 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - clk_smp
     - clk_seq
     - clk_dac
     - scan_clk
   * - after the tree, stock structure, setup / hold
     - -367 / 9.9
     - -368 / -354
     - -368 / -132
     -
   * - after the tree, setup / hold
     - 1.7 / 2.3
     - 84.9 / 9.9
     - 6.8 / 10.4
     - 3223 / 2.3
   * - after global routing
     - 7.7 / 10.0
     - 47.5 / 10.0
     - 6.2 / 17.9
     - 3248 / 10.0
   * - after detailed routing, extracted
     - 39.2 / -17.3
     - 3.4 / -25.4
     - 64.0 / -1.1
     - 3526 / -83.6

Arrivals at the slow corner after detailed routing, from the partition's clk_smp pin:

.. code-block:: text

   domain        sinks  mean_ps   min_ps   max_ps spread_ps
   clk_smp        4436    424.6    404.9    463.1     58.2
   clk_seq        3129    506.2    476.6    542.6     66.0
   clk_dac         129    589.8    584.4    590.6      6.2
   offset clk_seq - clk_smp 81.6 ps
   divider tap 62.7 ps, reset steps 160.8, 234.7, 333 ps

The router left no DRC marker and no antenna violation. Global routing ended with 7 gcell edges over the adjusted capacity, all with free tracks. Utilization was 61.0% after the tree. The tree step added 389 hold buffers (5,372 with the stock structure) and global routing 1,100 more.

Open
----

Hold after detailed routing misses at the fast corner, because the flow has no hold repair after routing; the misses are listed in the open items. The clk_seq spread (66 ps) is over the 60 ps limit, the steps of the reset chain are about 100 ps apart against the plan's 60, and the insertion delays are far from the 400 and 515 ps budgets because the sequencer tree takes 370 to 400 ps from its mux. The source latency in the constraints is the tree estimate (262 ps), while the routed divider output arrives at 206 ps, so the routed crossing offset is smaller than it reads. The tile is not yet through the tree. No sign-off timing was run; the figures rest on the typical-only fakeram view and are estimates.

.. image:: pictures/channel_route.png
