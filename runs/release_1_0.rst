Release 1.0
===========

Release 1.0 is commit b3cf3af. ``make signoff`` ran on a clean checkout of that commit with an empty build folder, an empty HOME and the machine's FLOW_HOME and PDK_ROOT, with the default 8 threads for the flow. It synthesized both levels, laid them out to GDS, ran the whole sign-off of the channel and then of the tile, and then the project's own checks. The final netlists and the tile's SPEF of this build are byte for byte those of run R4 (SHA-256), so every figure of the record Closure on the frozen outline holds for the release.

A first attempt at commit c75aed3 gave the same sign-off verdicts, but its physical checks failed because ``make signoff`` left no placed DEF for the utilization check. Commit b3cf3af has ``make signoff`` write them, and the release was run again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open or failed items
     - record check (2%)
   * - channel
     - OPEN, 28 checks pass
     - sdc: no_help/func, the divided clocks' source latency (``tool:`` row)
     - pass, 17 of 17 figures
   * - tile
     - OPEN, 30 checks pass
     - levels: the channel's run is OPEN
     - pass, 17 of 17 figures

::

    SIGNOFF OPEN channel (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tile (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, rebuilt

Own checks
----------

Every own check passes on the release's layouts but flat timing, which misses rst_n setup at SS alone. ``make signoff`` took 48 minutes and ends with exit status 2 for that one check.

::

    SCAN FLUSH PASS: 8 chains intact, 128 to 1109 flops, 4608 shift cycles
    CLOCK ROOTS PASS: 3 root muxes follow scan_clk in shift
    SCAN FLUSH PASS: 40 chains intact, 109 to 1109 flops, 4608 shift cycles
    CLOCK ROOTS PASS: 15 root muxes follow scan_clk in shift
    xprop: PASS
    divider_phase: PASS with seeds 1 2 3
    PASS final utilization: 62.67% (13885.4 um2 over a core of 91.584 x 241.92 um), 0 instances unplaced, 6_final.def, target 62 ± 1%
    PASS final aspect: 425.088 x 267.84 um, 1.587:1 with the long edge south, target 1.6:1 within 5%
    PASS final channels: 11.52, 11.52, 11.52 um between u_channel_0, u_channel_1, u_channel_2, u_channel_3, limit 12 um
    PASS M7 reservation: 5092 of 6642 tracks are clear of the level's wires, vias, pins and cells, at least 2214 (1/3) must be
    PASS VDD: channel 0.311% (pass at its own limit) + tile 0.5949% (pass at its own limit) = 0.9059% (2.18 + 4.16 = 6.34 mV), limit 3%
    PASS VSS: channel 0.3797% (pass at its own limit) + tile 0.5956% (pass at its own limit) = 0.9753% (2.66 + 4.17 = 6.83 mV), limit 3%
    PASS feedback latency (report): 16 clk_seq cycles from the feedback pins to the first affected DAC word, limit 18; worst over 1 run of the feedback test
    PASS SLVT 8201 of 51277 standard cells, 16.0% (limit 32%)
    PASS SLVT 289 of 10225 standard cells, 2.8% (limit 32%)
    flat func slow: setup -83.6 ps (clk_smp, 1 violating), hold 38.6 ps (clk_smp, 0 violating), port dac 160.7 ps, port fb 176.5 ps, port start 180.3 ps, unconstrained 0: FAIL (1 items)
    flat func fast: setup 82.7 ps (clk_smp, 0 violating), hold 17.2 ps (clk_smp, 0 violating), port dac 72.3 ps, port fb 74.3 ps, port start 77.4 ps, unconstrained 0: PASS
    flat shift slow: setup 1607.1 ps (scan_clk, 0 violating), hold 38.6 ps (scan_clk, 0 violating), unconstrained 0: PASS
    flat shift fast: setup 1728.3 ps (scan_clk, 0 violating), hold 17.2 ps (scan_clk, 0 violating), unconstrained 0: PASS
    clocks slow: partition skew 24.6 ps (u_channel_2 clk_smp), tile skew 43.8 ps (clk_smp), 3481 crossing pairs |d| up to 108.3 ps, insertion clk_smp 659 (+9), clk_seq 749 (-16), clk_dac 756 (-9): PASS
    clocks typical: partition skew 25.2 ps (u_channel_3 clk_smp), tile skew 43.4 ps (clk_smp), 3481 crossing pairs |d| up to 81.2 ps, insertion clk_smp 491 (-158), clk_seq 558 (-207), clk_dac 553 (-212): PASS
    clocks fast: partition skew 26.5 ps (u_channel_0 clk_smp), tile skew 41.7 ps (clk_smp), 3481 crossing pairs |d| up to 71.3 ps, insertion clk_smp 398 (-252), clk_seq 452 (-313), clk_dac 439 (-326): PASS

Release bars
------------

``signoff run --release`` on each level, run on the layouts of R4, which equal the release's:

::

    FAIL  sdc          22 of 23 items passed, 757 s
            fail no_help/func: clk_seq, clk_dac: a source latency on a generated clock replaces the measured one [open: tool: ...]
    SIGNOFF FAIL channel (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  levels       0 of 1 items passed, 0 s
            fail awg_channel: .../channel/report.json says FAIL [open: the channel's whole run (F3) is OPEN on its sdc tool row alone ...]
    SIGNOFF FAIL tile (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

Under the release bars nothing may stay open, so the two open rows fail. They are the release's open items.

What stays open
---------------

- The channel's sdc check, a ``tool:`` row: a partition run alone cannot trace the divided clocks through the top's loop-back, so sign-off counts their measured source latency as help. Flat timing of the tile stands in and passes for every path of the loop at SS and FF.
- The tile's levels check, for that reason alone.
- Flat timing of rst_n at SS, -83.6 ps, with its cause and the two attempts in the record Closure on the frozen outline. The integration notes give the chip the rst_n budget that meets both views.
- The reset chain's steps of 76 to 100 ps against the plan's 60 ps.
- The top's hold buffers from the flow's two-corner repair, and the fixed allowance for the tree-stage estimate at the tile.

Each stands in ``signoff/pending`` or in the README's open list with its figure and cause.
