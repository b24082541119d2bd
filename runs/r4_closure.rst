Closure on the frozen outline
=============================

Run R4 laid out both levels again on the frozen outline (91.584 x 241.92 um partition, 425.088 x 267.84 um tile) with a new clock structure, from the flow of commit 151a32a (the channel's unchanged since 7d02d51), with 8 threads. Run F3 is the whole sign-off of each level on R4 (``signoff run --record``, configuration of commit 0e79156). The project's own checks read the same layouts. The pictures are runs/pictures/channel_final.png and tile_final.png.

Causes and fixes
----------------

- The partition's trees were too deep. The sequencer tree had 10 to 12 levels and took 415 to 450 ps from its root, because synthesis had put 148 clock gates behind the RTL's own queue and parameter gates, and the tree builder balances every branch against the deepest. Synthesis now gates no register behind an RTL gate, which left the area unchanged (12,288 against 12,287 um2 of synthesized cells) and took the tree to 9 levels. SLVT tree buffers took another 60 ps off each tree.
- The divided path up to clk_seq_o took 315 ps from the partition pin, then 392 ps once the tree was faster, because the divider stood 25 um from its output buffer and drove it with an x1 cell. The clock hook now places each divider, the gates of its next state and the inverter and buffer behind it next to the ``_o`` port, in SLVT: 187 ps.
- scan_clk reached the divided roots' test inputs about 150 ps ahead of the sample tree, so the functional paths between the trees missed hold in shift (channel -195 ps, tile -118 ps), and the flow had left scan flops' D pins and clock-gate enables out of hold repair. Buffers at those test inputs now give scan_clk the functional offset (channel 8 and 9 buffers; the top's sequencer 12 and its hclk root 17, so that the hclk tree ends level with the sequencer tree), and the flow's false path is gone. The unrepairable shift hold from rst_sync to the first reset step (-48.5 ps) went with it.
- The tile brought every partition pin to a fixed 130 ps, so the tile's means followed the partitions' own trees. The tile's flow now reads the channel's routed clock means and brings each pin to the sample target less the channel's insertion. Since the channel's routed offset (93 to 100 ps) is below 115 ps, the target lies midway between both windows, plus 20 ps for the routed trunk coming out earlier than the estimate.
- The divided domains' reset registers sample s9, which stood 155 to 162 ps (channel) and 140 ps (top) ahead of them. Level 4 of the chain now sits CLOCK_RESET_LEAD before the divided mean.
- Sign-off counts the rst_n budget from the mean of the top's clk_smp registers, the reset chain's included, and found the port register 95 ps after it. The register now hangs on the chain level nearest that mean (4 ps off at the tree stage).
- The repair on the routed database undid whole rounds whose worst endpoint did not improve. It now keeps a round for any gain (``-all_gains`` in tools/eco_route.tcl).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - R2 / F1
     - R4 / F3
   * - channel outline, utilization
     - 93.312 x 246.24 um, 59.8%
     - 91.584 x 241.92 um, 62.67%
   * - channel insertion from its pin: clk_smp, clk_seq, clk_dac
     - 590, 720, 729 ps
     - 390, 483, 490 ps
   * - tile insertion from the tile pin: clk_smp, clk_seq, clk_dac (flat)
     - 724, 853, 866 ps
     - 659, 749, 756 ps
   * - skew: partition, top clk_seq, tile
     - 54.9, 130, 130 ps
     - 24.6, 15.4, 43.8 ps
   * - crossing pairs, d
     - 110 to 213 ps, top reset 229 ps
     - 50 to 108 ps, top reset 94.5 ps
   * - channel sign-off setup / hold (func), hold (shift)
     - +17.8 / +0.6 / -189 ps
     - +10.9 / +16.9 / +16.9 ps
   * - channel power, IR drop
     - 32.9 mW, 0.31%
     - 33.2 mW, 0.38%
   * - SLVT share, channel and tile
     - 11.3%, 0.2%
     - 16.0%, 2.8%

Sign-off
--------

The channel's run F3 ends ``SIGNOFF OPEN channel (not signed off): 27 passed; open: sdc``. Its only open item is the tool row: sign-off counts the divided clocks' measured source latency as help, because a partition run alone cannot trace the top's loop-back. Setup at SS, TT and FF is +10.9, +80.9 and +119.2 ps, hold +38.2, +25.6 and +16.9 ps in both modes, DRC and LVS pass, IR drop 0.38% (2.66 mV).

::

    PASS  slack        36 of 36 items passed, 192 s
    PASS  clocks       16 of 16 items passed, 662 s
    OPEN  sdc          22 of 23 items passed, 662 s
            fail no_help/func: clk_seq, clk_dac: a source latency on a generated clock replaces the measured one [open: tool: ...]
    PASS  power        5 of 5 items passed, 666 s
    PASS  ir           2 of 2 items passed, 736 s
    SIGNOFF OPEN channel (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tile's run F3 ends ``SIGNOFF OPEN tile (not signed off): 29 passed; open: levels``. Its only open item is the levels check, which needs the channel's run to PASS, and that stays OPEN on the channel's tool row alone. Every other check passes, DRC (25 minutes), LVS, IR, power and the three bench fault cases among them. Setup at SS, TT and FF is +55.6, +147.1 and +190.3 ps in func; hold is +59.1, +35.0 and +19.7 ps in func and +59.1, +29.0 and +1.7 ps in shift. The tile draws 143.2 mW, the four partitions counted with the channel's own run, and drops 0.60%.

::

    PASS  slack        36 of 36 items passed, 45 s
    PASS  clocks       16 of 16 items passed, 108 s
    PASS  power        4 of 4 items passed, 448 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  drc          3 of 3 items passed, 1524 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail awg_channel: build/signoff/channel/report.json says OPEN
    PASS  faults       3 of 3 items passed, 140 s
    SIGNOFF OPEN tile (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

Clock report
------------

``make clock-report`` on the routed netlists of R4 and the flow's extraction (one RC corner for every library corner), from the tile pin clk_smp:

::

    partition   domain    sinks     mean      min      max   spread  limit  skew  target     diff  insertion
    top         clk_smp       2    632.1    631.3    632.9      1.6     60  pass     650    -17.9  within
    u_channel_0 clk_smp    4434    663.1    650.6    675.2     24.6     60  pass     650     13.1  within
    u_channel_3 clk_smp    4434    652.6    640.0    664.6     24.6     60  pass     650      2.6  within
    top         clk_seq     941    767.0    760.2    775.6     15.4     60  pass     765      2.0  within
    u_channel_3 clk_seq    3128    741.6    735.3    753.7     18.4     60  pass     765    -23.4  within
    u_channel_0 clk_dac     128    760.4    759.3    761.4      2.0     60  pass     765     -4.6  within
    tile        clk_smp   17738    658.7    631.3    675.2     43.8    120  pass     650      8.7  within
    tile        clk_seq   13453    749.1    735.3    775.6     40.3    120  pass     765    -15.9  within
    tile        clk_dac     512    755.7    748.3    761.4     13.1    120  pass     765     -9.3  within

    clocks slow: partition skew 24.6 ps (u_channel_2 clk_smp), tile skew 43.8 ps (clk_smp), 3481 crossing pairs |d| up to 108.3 ps, insertion clk_smp 659 (+9), clk_seq 749 (-16), clk_dac 756 (-9): PASS
    clocks typical: partition skew 25.2 ps (u_channel_3 clk_smp), tile skew 43.4 ps (clk_smp), 3481 crossing pairs |d| up to 81.2 ps, insertion clk_smp 491 (-158), clk_seq 558 (-207), clk_dac 553 (-212): PASS
    clocks fast: partition skew 26.5 ps (u_channel_0 clk_smp), tile skew 41.7 ps (clk_smp), 3481 crossing pairs |d| up to 71.3 ps, insertion clk_smp 398 (-252), clk_seq 452 (-313), clk_dac 439 (-326): PASS

The insertion targets are set for the slow corner, so only the SS means are held against them.

The reset chain's steps are 76 to 100 ps in the partitions (77, 100, 76 and 99 ps in channel 0) and 74 to 87 ps at the top, against the plan's 60 ps. The span from the divider tap to s9 is the divided path less CLOCK_RESET_LEAD, about 350 ps, and four levels cannot cover it in 60 ps steps. That miss stays open.

Flat timing
-----------

``make flat-timing`` on the same netlists, with both levels' SPEF from the flow's extraction joined at the partition ports and the functional constraints' 5% derates:

::

    flat func slow: setup -83.6 ps (clk_smp, 1 violating), hold 38.6 ps (clk_smp, 0 violating), port dac 160.7 ps, port fb 176.5 ps, port start 180.3 ps, unconstrained 0: FAIL (1 items)
    flat func fast: setup 82.7 ps (clk_smp, 0 violating), hold 17.2 ps (clk_smp, 0 violating), port dac 72.3 ps, port fb 74.3 ps, port start 77.4 ps, unconstrained 0: PASS
    flat shift slow: setup 1607.1 ps (scan_clk, 0 violating), hold 38.6 ps (scan_clk, 0 violating), unconstrained 0: PASS
    flat shift fast: setup 1728.3 ps (scan_clk, 0 violating), hold 17.2 ps (scan_clk, 0 violating), unconstrained 0: PASS

Flat timing stands in for the channel's sdc tool row. The functional crossings that sign-off cannot time in the partition alone (clk_smp to the divided clocks through the loop-back) pass in both corners, and shift hold, -229.5 ps in F1, is now +38.6 ps at SS and +17.2 ps at FF.

rst_n misses setup in the flat view because flat timing counts its budget from the tile-wide clk_smp mean, while sign-off, which sees the top alone, counts it from the mean of the top's own clk_smp registers, the reset chain's included, about 120 ps earlier. On the sample root (F1, F2) the register passed flat timing's hold but failed sign-off's port skew by 110 ps and flat setup by 239.5 ps; on the chain at the top's mean (R4) it passes sign-off's port skew and setup and misses flat setup by 83.6 ps, 4 hold buffers (125 ps at SS) included, which sign-off's FF hold needs for the clock OCV on the register's own 320 ps of latency. No position within sign-off's 33 ps of its mean meets flat timing with a budget of 333 ps. The item stays open.

Cells at the top
----------------

The routed top holds 10,231 cells besides 46,014 taps, fill and decap cells, from 2,851 synthesized ones.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - synthesized logic, scan and tie cells
     - 3,247
   * - hold buffers
     - 4,569
   * - repair buffers (rebuffer, load slew, wire, length)
     - 1,567
   * - port buffers
     - 687
   * - tree builder's clock buffers
     - 69
   * - hand-placed clock cells (partition pin delays, sample root delays, divider taps and chain)
     - 52
   * - scan_clk port buffer, repeaters and test-input delays
     - 34
   * - partitions and table banks
     - 6

Most hold buffers sit on paths that sign-off finds far from a hold miss. Counting each buffer once for every endpoint it delays, 3,175 of 5,238 end at pins with at least 50 ps of hold slack at FF in sign-off's run (1,734 on scan inputs of the top's sequencer registers, 1,408 on D pins), 124 below 50 ps, and 1,939 at pins without a row in its report. The cause is the flow's repair with both corners in one session, in which a divided clock takes the slow corner's latency up to its divider at the fast one too, so the top's sequencer registers look about 100 ps later at FF than sign-off finds them. No clock offset of the design is behind them. They stay in the layout, and the item is listed as open.

Own checks
----------

All on the R4 layouts and their final netlists.

::

    SCAN FLUSH PASS: 8 chains intact, 128 to 1109 flops, 4608 shift cycles
    SCAN FLUSH PASS: 40 chains intact, 109 to 1109 flops, 4608 shift cycles
    CLOCK ROOTS PASS: 15 root muxes follow scan_clk in shift
    xprop: PASS
    divider_phase: PASS with seeds 1 2 3
    PASS SLVT 8201 of 51277 standard cells, 16.0% (limit 32%)
    PASS SLVT 289 of 10225 standard cells, 2.8% (limit 32%)
    PASS final utilization: 62.67% (13885.4 um2 over a core of 91.584 x 241.92 um), 0 instances unplaced, 6_final.def, target 62 ± 1%
    PASS final aspect: 425.088 x 267.84 um, 1.587:1 with the long edge south, target 1.6:1 within 5%
    PASS final channels: 11.52, 11.52, 11.52 um between u_channel_0, u_channel_1, u_channel_2, u_channel_3, limit 12 um
    PASS M7 reservation: 5092 of 6642 tracks are clear of the level's wires, vias, pins and cells, at least 2214 (1/3) must be
    PASS VDD: channel 0.311% (pass at its own limit) + tile 0.5949% (pass at its own limit) = 0.9059% (2.18 + 4.16 = 6.34 mV), limit 3%
    PASS VSS: channel 0.3797% (pass at its own limit) + tile 0.5956% (pass at its own limit) = 0.9753% (2.66 + 4.17 = 6.83 mV), limit 3%
    PASS feedback latency (report): 16 clk_seq cycles from the feedback pins to the first affected DAC word, limit 18; worst over 1 run of the feedback test

Sign-off's shift-mode timing of F3 lists every register clock pin with its clock: all 7,685 scan flops of the channel and all 1,046 of the top are clocked by scan_clk at SS, as are the 15 and 21 registers outside the chains.

Open after R4
-------------

Every item is in signoff/pending or listed here: the channel's sdc tool row, the tile's levels row that follows from it, the reset chain's steps (76 to 100 ps against 60), rst_n in flat timing (-83.6 ps), and the top's hold buffers from the flow's two-corner repair.
