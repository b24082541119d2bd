Reset chain and rst_n
=====================

Run R5 laid out both levels again on the frozen outline from the flow of commit 0412e7e, with 8 threads, to close the two items that R4 had left open besides the tool row: the reset chain's steps and flat timing of rst_n. Run F4 is the whole sign-off of each level on R5 (``signoff run --record``, sign-off 1.6d). The project's own checks read the same layouts. The pictures are runs/pictures/r5_channel_final.png and r5_tile_final.png.

Causes and fixes
----------------

- The clock report listed the chain's members with their arrivals but did not judge the steps. It now takes each hop of the chain in data order, s\ *k* to s\ *k* + 1 and s4 and s5 to the dividers, and fails a hop beyond 60 ps either way. On the R4 layouts it fails with hops of 74 to 100.5 ps (``reset steps up to 100.5 ps ... FAIL (49 items)`` at SS).
- In R4, s1 and s9 shared the top level of the line of chain buffers, and s0 sat on the sample tree below it. The chain thus climbed from s0 to s1 and then fell over four levels to the dividers, and s4, one level above s5, launched into the dividers from a full step away. The chain now has five levels: s\ *k* on level 5 − *k* up to s4 and *k* − 4 from s5, s0 with s9 on the top level. Every hop spans one level, and s4 and s5 share the level above the dividers.
- With the coarse tap cell alone a level landed up to half a cell (12 ps) off its target, which doubled in a step. Each level now takes coarse cells up to 40 ps short of its target and then one of nine buffers, whichever lands nearest.
- Five steps of at most 60 ps cover 300 ps, while the divided path from the tap less the lead was about 350 ps. The divider's output buffers, which were left in RVT as wrapper cells, and the loop-back root muxes are now SLVT, and at the top the sequencer root mux. The top's sequencer reset register moved from its leaf buffer to the net ahead of it (743.7 ps from 773.7 ps at the tree stage), so that s9 can stand lower.
- rst_n: the top's own clk_smp registers are the reset chain and the rst_n pipeline alone, so the mean that sign-off counts the rst_n budget from lies 85 ps (FF) to 115 ps (SS) before the tile-wide mean, at which the chip's releasing register is clocked. With a minimum input delay of 0, sign-off's hold against its own mean asked for four hold buffers (125 ps at SS), which cost setup against the tile-wide mean in flat timing. The minimum is now 60 ps, the repairs leave the register's input path alone (R5 attempts: one hold buffer on the port net gave -18.2 ps, the input buffer resized to a delay cell -13.9 ps), and a root cell beside the chain drives the register's long clock wire (behind a tap cell it came in at 55 ps of slew and hold at SS missed by 0.2 ps).
- From SS to FF the chain's RVT and LVT buffers speed up more than the SLVT sample tree, so s0, 19 ps before the sample mean at SS in sign-off's extraction, is 39 ps before it at FF, beyond the port window of 33 ps. Later at SS, the steps would pass 60 ps. The partition's sign-off lists the chain's registers as registers at written offsets ([[timing.offset]]).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (SS, flat routed tile unless stated)
     - R4 / F3
     - R5 / F4
   * - reset chain steps, partitions / top
     - 76 to 100.5 / 74 to 87 ps
     - up to 59.1 / 57.8 ps
   * - reset crossing pairs (s9 to the divided resets), partitions / top
     - 50 to 60 / 94.5 ps
     - 94 to 106 / 83.0 ps
   * - flat timing of rst_n, setup SS / FF
     - -83.6 / not listed
     - +26.2 / +131.5 ps
   * - insertion clk_smp, clk_seq, clk_dac
     - 659, 749, 756 ps
     - 669, 751, 759 ps
   * - skew: partition, tile
     - 24.6, 43.8 ps
     - 23.8, 44.3 ps
   * - crossing pairs, all
     - 50 to 108.3 ps
     - up to 105.8 ps
   * - channel sign-off setup / hold, SS / FF
     - +10.9 / +16.9 ps
     - +25.7 / +14.2 ps
   * - tile sign-off setup / hold (func), SS / FF
     - +55.6 / +19.7 ps
     - +90.4 / +18.7 ps
   * - tile sign-off hold (shift), SS / FF
     - +59.1 / +1.7 ps
     - +51.2 / +11.4 ps
   * - hold buffers, channel / top
     - 5,711 / 4,569
     - 5,706 / 4,597

Sign-off
--------

The channel's run F4 ends ``SIGNOFF OPEN channel (not signed off): 27 passed; open: sdc``. Its only open item is still the tool row. The row was tried again with sign-off 1.6d, and with the divided clocks generated from the ``_o`` ports instead of given a source latency: the timer then finds no path from ``clk_seq_o`` to ``clk_seq_i`` (STA-1062), gives the divided clocks no latency, and setup misses by up to 117 ps. Setup at SS, TT and FF is +25.7, +91.1 and +114.6 ps, hold +36.3, +24.2 and +14.2 ps in both modes, IR drop 0.31%, power 33.17 mW.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    OPEN  sdc          22 of 23 items passed
            fail no_help/func: clk_seq, clk_dac: a source latency on a generated clock replaces the measured one [open: tool: ...]
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN channel (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tile's run F4 ends ``SIGNOFF OPEN tile (not signed off): 29 passed; open: levels``, which waits for the channel's PASS. Setup at SS, TT and FF is +90.4, +176.7 and +223.8 ps in func; hold is +14.4, +20.9 and +18.7 ps in func and +51.2, +31.9 and +11.4 ps in shift. The least hold at SS and TT is rst_n to its pin register (+14.4 and +20.9 ps), which has no delay cell. The tile draws 143.0 mW and drops 0.65% (VDD).

::

    PASS  slack        36 of 36 items passed, 38 s
    PASS  clocks       16 of 16 items passed, 82 s
    PASS  power        4 of 4 items passed, 334 s
    PASS  ir           2 of 2 items passed, 406 s
    PASS  drc          3 of 3 items passed, 1130 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail awg_channel: build/signoff/channel/report.json says OPEN [open: ...]
    PASS  faults       3 of 3 items passed, 112 s
    SIGNOFF OPEN tile (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

Clock report
------------

``make clock-report`` on the routed netlists of R5 and the flow's extraction, from the tile pin clk_smp:

::

    partition   domain    sinks     mean      min      max   spread  limit  skew  target     diff  insertion
    top         clk_smp       2    643.7    643.6    643.8      0.2     60  pass     650     -6.3  within
    u_channel_0 clk_smp    4434    663.1    651.1    674.5     23.4     60  pass     650     13.1  within
    u_channel_3 clk_smp    4434    671.8    659.8    683.1     23.4     60  pass     650     21.8  within
    top         clk_seq     941    763.7    753.4    775.7     22.2     60  pass     765     -1.3  within
    u_channel_0 clk_seq    3128    744.9    739.1    753.9     14.8     60  pass     765    -20.1  within
    u_channel_3 clk_seq    3128    753.5    747.8    762.6     14.8     60  pass     765    -11.5  within
    u_channel_0 clk_dac     128    753.5    752.8    754.4      1.6     60  pass     765    -11.5  within
    u_channel_3 clk_dac     128    762.0    761.3    762.8      1.6     60  pass     765     -3.0  within
    top         hclk        113    185.4    184.6    186.1      1.6     60  pass                   -
    tile        clk_smp   17738    667.8    643.6    683.4     39.8    120  pass     650     17.8  within
    tile        clk_seq   13453    750.5    739.1    775.7     36.5    120  pass     765    -14.5  within
    tile        clk_dac     512    758.1    752.8    763.1     10.3    120  pass     765     -6.9  within
    tile        hclk        113    185.4    184.6    186.1      1.6    120  pass                   -

      partition   step                               difference  status
      top         s0 -> s1                               51.7  pass
      top         s1 -> s2                               55.3  pass
      top         s2 -> s3                               57.3  pass
      top         s3 -> s4                               57.8  pass
      top         s4 -> s5                               -0.0  pass
      top         s5 -> s6                              -57.8  pass
      top         s6 -> s7                              -57.2  pass
      top         s7 -> s8                              -55.3  pass
      top         s8 -> s9                              -51.7  pass
      top         s4 -> divider seq                      49.0  pass
      top         s5 -> divider seq                      49.0  pass
      u_channel_0 s0 -> s1                               58.3  pass
      u_channel_0 s1 -> s2                               55.2  pass
      u_channel_0 s2 -> s3                               55.8  pass
      u_channel_0 s3 -> s4                               59.0  pass
      u_channel_0 s4 -> s5                               -0.0  pass
      u_channel_0 s5 -> s6                              -59.1  pass
      u_channel_0 s6 -> s7                              -55.7  pass
      u_channel_0 s7 -> s8                              -55.2  pass
      u_channel_0 s8 -> s9                              -58.4  pass
      u_channel_0 s9 -> s10                              -4.9  pass
      u_channel_0 s4 -> divider dac                      51.0  pass
      u_channel_0 s5 -> divider dac                      51.0  pass
      u_channel_0 s4 -> divider seq                      51.0  pass
      u_channel_0 s5 -> divider seq                      51.0  pass

    clocks slow: partition skew 23.4 ps (u_channel_2 clk_smp), tile skew 39.8 ps (clk_smp), 3481 crossing pairs |d| up to 105.8 ps, reset steps up to 59.1 ps, insertion clk_smp 668 (+18), clk_seq 751 (-14), clk_dac 758 (-7): PASS
    clocks typical: partition skew 24.1 ps (u_channel_3 clk_smp), tile skew 44.0 ps (clk_smp), 3481 crossing pairs |d| up to 94.4 ps, reset steps up to 42.1 ps, insertion clk_smp 498 (-152), clk_seq 564 (-201), clk_dac 560 (-205): PASS
    clocks fast: partition skew 25.7 ps (u_channel_1 clk_smp), tile skew 46.6 ps (clk_smp), 3481 crossing pairs |d| up to 97.9 ps, reset steps up to 32.1 ps, insertion clk_smp 404 (-246), clk_seq 460 (-305), clk_dac 448 (-317): PASS

Flat timing
-----------

::

    flat func slow: setup 18.0 ps (clk_seq_ch3, 0 violating), hold 37.1 ps (clk_smp, 0 violating), port dac 161.0 ps, port fb 176.0 ps, port start 176.9 ps, unconstrained 0: PASS
    flat func fast: setup 131.5 ps (clk_smp, 0 violating), hold 15.5 ps (clk_smp, 0 violating), port dac 72.5 ps, port fb 75.9 ps, port start 79.8 ps, unconstrained 0: PASS
    flat shift slow: setup 1574.7 ps (scan_clk, 0 violating), hold 37.1 ps (scan_clk, 0 violating), unconstrained 0: PASS
    flat shift fast: setup 1723.3 ps (scan_clk, 0 violating), hold 15.5 ps (scan_clk, 0 violating), unconstrained 0: PASS

rst_n, which missed setup by 83.6 ps in R4, has +26.2 ps of setup and +139.7 ps of hold at SS and +131.5 and +127.7 ps at FF.

Own checks
----------

All on the R5 layouts and their final netlists.

::

    SCAN FLUSH PASS: 8 chains intact, 128 to 1109 flops, 4608 shift cycles
    SCAN FLUSH PASS: 40 chains intact, 109 to 1109 flops, 4608 shift cycles
    CLOCK ROOTS PASS: 15 root muxes follow scan_clk in shift
    SCAN CLOCKS PASS: 31786 scan flops reach scan_clk through 15 root muxes that select it
    XPROP PASS: 516 clk_smp and 76 hclk cycles checked, DAC words in 508 of them
    divider_phase: PASS with seeds 1 2 3
    equivalence of the channel's final netlist: PASS
    equivalence of the tile's final netlist: PASS
    PASS SLVT 7426 of 51186 standard cells, 14.5% (limit 32%)
    PASS SLVT 304 of 10197 standard cells, 3.0% (limit 32%)
    PASS final utilization: 62.59% (13867.9 um2 over a core of 91.584 x 241.92 um), 0 instances unplaced, 6_final.def, target 62 ± 1%
    PASS final aspect: 425.088 x 267.84 um, 1.587:1 with the long edge south, target 1.6:1 within 5%
    PASS final channels: 11.52, 11.52, 11.52 um between u_channel_0, u_channel_1, u_channel_2, u_channel_3, limit 12 um
    PASS M7 reservation: 5107 of 6642 tracks are clear of the level's wires, vias, pins and cells, at least 2214 (1/3) must be
    PASS VDD: channel 0.3039% (pass at its own limit) + tile 0.6483% (pass at its own limit) = 0.9522% (2.13 + 4.54 = 6.67 mV), limit 3%
    PASS VSS: channel 0.306% (pass at its own limit) + tile 0.5311% (pass at its own limit) = 0.8371% (2.14 + 3.72 = 5.86 mV), limit 3%
    PASS feedback latency (report): 16 clk_seq cycles from the feedback pins to the first affected DAC word, limit 18; worst over 1 run of the feedback test
    liberty slow: 1320 port arcs compared, 0 failures: PASS
    liberty fast: 1320 port arcs compared, 0 failures: PASS
    PASS pins: 753 signal and 2 supply pins, names, layers and shapes, by layer M4 200, M5 553, M7 246

``make handoff-check`` on the views of R5 finds the tile's Liberty nowhere optimistic against flat timing and at most 13.1 ps pessimistic (AHB setup at SS).

Clean rebuild
-------------

``make signoff`` on a clean checkout of commit 0f13817 with an empty build (57 minutes) rebuilt both levels to GDS with final netlists and SPEF byte for byte equal to R5's, ended ``SIGNOFF OPEN channel (not signed off): 28 passed; open: sdc`` and ``SIGNOFF OPEN tile (not signed off): 30 passed; open: levels``, the record checks included, and passed every own check with the figures above. ``signoff run --release`` was not run on it.

Open after R5
-------------

The channel's sdc tool row and the tile's levels row that follows from it stay open. The top's hold buffers (4,597) and the channel's (5,706) were not changed: the cause is the flow's repair with both corners in one session, in which a divided clock takes the slow corner's latency up to its divider at the fast one too, and the repair has no option to work on one corner alone. 1,194 chains of hold buffers at the top start at a register of the top, 461 of them in the frequency and phase table, 154 in the feedback router and 178 in the load bridge. The tile's targets still carry the fixed 20 ps allowance for the routed trunk.
