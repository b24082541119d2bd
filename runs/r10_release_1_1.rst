Release 1.1: reset chain and hand-off Liberty
=============================================

Release 1.1 is commit 627e68f. Its figures come from run R10, ``make signoff`` on a clean checkout of that commit with an empty HOME, and run F10, ``signoff run --release`` at both levels on the layouts of R10; F9 is R10's own whole sign-off. The first cut of the release, commit 9ca663d with run R9 (record Release 1.1: hold recovery), left two own checks failing: the per-domain clock report on the top's reset chain and the hand-off check on the tile's Liberty at SS. This record gives their causes and fixes, and the figures of the release against release 1.0's successor state R5 and against R9. The channel's layout is the same as in R9, since nothing that the channel's flow reads has changed. Run X2 tried both fixes on R9's layouts in a build folder of its own, from the tile's detailed route on.

Reset chain steps
-----------------

The top's reset chain steps down from s0 to the divider and back up to s9, one level a step, each level a coarse tap cell and a trim cell hung from the sample root mux (integration notes, section Clocks). The tree stage spreads the levels evenly and, since R8, holds each step to 53 ps on estimated wires. Routing then lengthened two steps by 7 and 9 ps: R9 read 53.5, 61.9, 54.7, 60.1 and 51.4 ps at SS from the divider up, where the plan allows 60 ps. The flow's routed arrivals of the chain agreed with the flat clock report within 0.2 ps, so the routed database is the place to even the steps out.

The slow corner's functional session on the routed database now runs ``flow/chain_trim.tcl`` after the trees are evened out and before setup and hold repair. It swaps chain buffers between the R, L and SL flavours of the same cell, whose layouts are identical, so no wire changes. It measures each flavour of each buffer on extracted wires, and keeps the fewest swaps that bring every step to 56 ps or less, with the top level no more than 115 ps before the sequencer reset register (plan: 120 ps at a crossing) and the rst_n port register, which hangs on level 2, no later than before and at most 8 ps earlier. The session's log gives the steps before and after:

::

    [INFO FLW-0962] reset chain steps 53.4 61.9 54.7 60.2 51.4 ps, top level 106.8 ps before the sequencer reset register
    [INFO FLW-0965] reset chain steps 54.8 53.4 55.4 55.4 55.3 ps after 8 swaps, top level 114.1 ps before the
                    sequencer reset register, rst_n port register 489.8 ps (was 497.6)

Fewer swaps would have left a step over 56 ps: with a bound of 57 ps four swaps served, with 58 ps two. Of the eight swaps, three go from L to R, three from R to L and two from L to SL. The rst_n register comes 7.8 ps earlier, which raises its hold at SS in sign-off from +4.8 to +7.8 ps, still the tile's least.

Tile's Liberty at SS
--------------------

The hand-off check of R9 found the tile's slow view pessimistic on the AHB inputs' setup in clusters: hwdata +1.1 ps, the control inputs +13.2 ps, haddr[0] to [15] +14.0 ps and haddr[16] to [31] +18.9 to +20.8 ps, against a bound of 20 ps. Both sides time the same endpoints with the same derates, slews, loads and setup times, and the view's arc equals data arrival less clock arrival plus setup of the worst path exactly (haddr[18] to ``u_ahb.target_q[1]``: 739.69 - 191.41 + 24.02 = 572.30 ps, the Liberty's value at zero slew). Every cell of the path agrees within 0.4 ps but two gates of the address decode that carry one net on several pins: ``_4735_`` (OA33x2, one net on A1 and B1) is 77.82 ps in the view session against 71.06 ps in flat timing, and ``_4754_`` (OA332x1, one net on A1, B1 and C1) 105.78 ps against 94.10 ps. The router times the inputs of a gate that share a net as switching together by default, where flat timing and sign-off time them one at a time. haddr[16] to [31] pass both gates, the control inputs and haddr[0] to [15] only the second, hwdata neither. The remaining 1.1 ps comes from the hclk root mux, whose select is free in the view sessions' constraints.

The tile's view sessions now read ``tools/view_timing.tcl``, which turns that setting off, and each session's log must show it. A scratch rewrite of R9's views so brought the AHB setup arcs within +0.9 to +1.1 ps of flat timing at SS, TT and FF, and the Liberty check of X2 passed at all three corners (AHB setup +0.9 to +1.1 ps at SS).

The channel's views keep the router's default, because the tile's flow reads them and a change would lay out the tile again. With the setting off, the channel's slow view differed by at most 0.5 ps (the DAC words' early arcs) on R9's layout.

Before and after
----------------

R5 is the layout of release 1.0's successor state with its whole sign-off F4, R9 the first cut of this release with F7, and R10 this release with F9. The channel's figures of R10 equal R9's in every row (its database and netlist are the same bytes), so the table gives the channel once. Hold buffers are the components whose name begins with ``hold`` in the final DEF. Standard cells are the SLVT check's count (taps, fill, decap and macros aside). Slacks are sign-off's least over all paths of the mode and corner, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - channel R5
     - channel R9 and R10
     - top R5
     - top R9
     - top R10
   * - hold buffers
     - 5,706
     - 2,604 (-54%)
     - 4,522
     - 1,753 (-61%)
     - 1,756 (-61%)
   * - standard cells
     - 51,186
     - 48,475
     - 10,120
     - 7,308
     - 7,311
   * - standard-cell area (um2)
     - 7,467.7
     - 7,241.1
     - 1,168.6
     - 935.2
     - 935.4
   * - utilization (sign-off's, cells, macros and taps over the core)
     - 62.59%
     - 61.71%
     - 80.17%
     - 80.12%
     - 80.12%
   * - setup func SS / TT / FF
     - +25.7 / +91.1 / +114.6
     - +27.3 / +112.0 / +130.0
     - +90.4 / +176.7 / +223.8
     - +96.1 / +180.7 / +226.6
     - +96.1 / +180.7 / +226.6
   * - hold func SS / TT / FF
     - +36.3 / +24.2 / +14.2
     - +15.6 / +15.6 / +8.7
     - +14.4 / +20.9 / +18.7
     - +4.8 / +13.6 / +15.1
     - +7.8 / +15.0 / +15.1
   * - setup shift SS / TT / FF
     - +4,298.6 / +4,491.8 / +4,591.6
     - +4,321.1 / +4,500.9 / +4,603.8
     - +1,590.4 / +1,676.7 / +1,723.8
     - +1,537.4 / +1,638.2 / +1,693.8
     - +1,537.4 / +1,638.2 / +1,693.8
   * - hold shift SS / TT / FF
     - +36.3 / +24.2 / +14.2
     - +15.6 / +15.6 / +8.7
     - +51.2 / +31.9 / +11.4
     - +18.3 / +24.3 / +15.1
     - +21.3 / +25.7 / +15.1
   * - static IR drop (VDD)
     - 0.31%
     - 0.38%
     - 0.65%
     - 0.53%
     - 0.47%
   * - power on the workload, TT
     - 33.17 mW
     - 33.19 mW
     - 143.0 mW
     - 143.3 mW
     - 143.3 mW

The top's least hold at SS and TT is rst_n to its pin register, which the chain's trim put 7.7 ps earlier (sign-off: 492.9 ps, 18.2 ps before the clk_smp mean of 511.1 ps, where the window is 33.3 ps). The routed sessions added 157 hold buffers to the 1,599 of the placed stage, against 154 in R9.

Flat timing of the tile (own check, both netlists with the flow's parasitics), least slack in ps:

.. list-table::
   :header-rows: 1

   * - run
     - R5
     - R9
     - R10
   * - func SS setup / hold
     - +18.0 / +37.1
     - +24.2 / +14.4
     - +22.0 / +14.4
   * - func FF setup / hold
     - +131.5 / +15.5
     - +144.8 / +12.0
     - +142.4 / +12.0
   * - shift SS hold, FF hold
     - +37.1, +15.5
     - +14.4, +12.0
     - +14.4, +12.0
   * - DAC, feedback and start budgets
     - +72 to +176
     - +47.9 to +161.5
     - +47.9 to +161.5

Per-domain clock report (own check, flat routed tile):

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R9
     - R10
   * - insertion clk_smp, clk_seq, clk_dac from the tile pin, SS (650, 765, 765 targets)
     - 668, 751, 758 ps
     - 651, 738, 753 ps
     - 651, 738, 753 ps
   * - skew at SS: partitions, tile
     - 23.4, 39.8 ps
     - 25.0, 25.0 ps
     - 25.0, 25.0 ps
   * - crossing pairs, offset included, SS (120 ps)
     - 71 to 106 ps
     - up to 117.5 ps
     - up to 117.5 ps
   * - reset chain steps, SS (60 ps)
     - partitions 59.1, top 57.8 ps
     - partitions 56.1, top 61.9 ps: **failed**
     - partitions 56.1, top 55.4 ps
   * - reset chain steps, TT and FF
     - not kept
     - 44.0, 33.5 ps
     - 40.1, 32.5 ps

::

    Reset chain steps in data order (launch less capture arrival, limit 60.0 ps either way), SS, R10
      top         s0 -> s1                               55.3  pass
      top         s1 -> s2                               55.4  pass
      top         s2 -> s3                               55.3  pass
      top         s3 -> s4                               53.4  pass
      top         s4 -> divider seq                      54.9  pass
    clocks slow: partition skew 25.0 ps (top clk_seq), tile skew 25.0 ps (clk_seq), 3481 crossing pairs |d| up to
      117.5 ps, reset steps up to 56.1 ps, insertion clk_smp 651 (+1), clk_seq 738 (-28), clk_dac 753 (-12): PASS

Sign-off, R10 (F9) and release runs (F10)
-----------------------------------------

::

    channel: PASS design bench coverage mutants gatesim size equiv rtl structure crossings placement macros grid
             routing power ir drc lvs corners parasitics electrical slack clocks constrained exceptions goals record
    OPEN  sdc          22 of 23 items passed
            fail no_help/func: clk_seq, clk_dac: a source latency on a generated clock replaces the measured one [open: tool: ...]
    SIGNOFF OPEN channel (not signed off): 27 passed; open: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    tile:  PASS slack 36 of 36, clocks 22 of 22, sdc 22 of 22, power, ir, drc, lvs, faults, record 17 of 17 and the rest
    OPEN  levels       0 of 1 items passed
            fail awg_channel: build/signoff/channel/report.json says OPEN [open: ...]
    SIGNOFF OPEN tile (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt

The lock check had nothing to compare in F9, since the clean checkout had no copy of the locked files beside it when each level's run began; R9's F7 passed it at both levels. The sdc tool row was tried again in F9 with sign-off 1.6d and gives the same item. The record check compared R10 with the figures of R9 and passed at both levels (the top's hold slack 7.8 ps against 4.8 ps recorded, within 13.3 ps), and ``runs/signoff.csv`` now holds R10's figures.

``signoff run --release`` on the same layouts from the same checkout (F10), with the locked files beside it, fails exactly the two open rows and passes the lock check at both levels:

::

    FAIL  sdc          22 of 23 items passed
    SIGNOFF FAIL channel (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL tile (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

They are the release's open items.

Own checks of R10
-----------------

::

    scan_flush: channel PASS, tile PASS    xprop: PASS    divider_phase: PASS with seeds 1 2 3
    final utilization: 61.71%, target 62 ± 1%: PASS    M7 reservation: 5123 of 6642 tracks clear: PASS
    VDD 0.851%, VSS 0.846% summed, limit 3%: PASS    feedback latency 16, limit 18: PASS
    SLVT channel 17.2% (8317 of 48475), tile 2.9% (210 of 7311): PASS
    flat func slow: setup 22.0 ps, hold 14.4 ps ... PASS        flat func fast: setup 142.4 ps, hold 12.0 ps ... PASS
    flat shift slow: setup 1536.3 ps, hold 14.4 ps ... PASS     flat shift fast: setup 1693.3 ps, hold 12.0 ps ... PASS
    clocks slow: ... reset steps up to 56.1 ps ...: PASS   clocks typical: ... 40.1 ps ...: PASS   clocks fast: ... 32.5 ps ...: PASS

``make signoff`` ended with exit status 0: every own check passed.

Hold chains left
----------------

``make hold-chains`` on R10 takes twelve chains a level, spread over the buffer names, and times the path through each in flat timing of the tile (the flow's parasitics), in each mode at SS and FF. The slack without the chain is the endpoint's hold slack less the chain's delay. The table gives the least of the four runs for the top and for channel 0, whose sample equals R9's, since the channel is the same layout.

.. list-table::
   :header-rows: 1

   * - level
     - chains (buffers)
     - least slack without the chain
   * - top
     - hold2631 (6)
     - -23.0 ps, func FF: needed
   * - top
     - hold2553 (2), hold2748 (3)
     - +9.6, +12.1 ps, func FF: within the margin of 15 ps
   * - top
     - hold3987 (2), hold4300 (1), hold2825 (1), hold3698 (5), hold2903 (2), hold3883 (3), hold3275 (6), hold3038 (6), hold3542 (5)
     - +22.0 to +65.5 ps, mostly shift FF
   * - channel
     - hold6695 (1)
     - -4.8 ps, func FF: needed
   * - channel
     - hold6826, hold7122, hold7249, hold6990, hold5916, hold7370, hold7490 (1 each)
     - +4.1 to +9.2 ps, func or shift FF: within the margin of 12 ps
   * - channel
     - hold6043 (4), hold6530 (1), hold8005 (3), hold4902 (5)
     - +15.8 to +523.1 ps; hold4902 is timed in shift alone

As in R9, 8 of the channel's 12 sampled chains are needed or sit within the flow's margin at FF, and 9 of the top's 12 keep more than 15 ps without their chain in flat timing, for the reasons given in the record Release 1.1: hold recovery, which were not traced chain by chain.

Hand-off views on R10
---------------------

``make handoff`` and ``make handoff-check`` on the build of R10 (exit status 0):

::

    layout awg_channel: LEF against GDS: PASS    (258 cells, each defined once; every shape inside the die)
    layout gittern_tile: LEF against GDS: PASS   (268 cells, each defined once; every shape inside the die)
    sdc text: 0 lines name a file: PASS          (each mode and corner, both levels)
    sdc slow/typical/fast: 0 failures: PASS      (func and shift, both levels)
    group         arc           ports flat worst view worst        view-flat  optimism  status    (slow)
    ahb_inputs    hold             72       79.0       81.3    +2.3..   +2.4      -2.3  pass
    ahb_inputs    setup            72      602.1      603.0    +0.9..   +1.1      -0.9  pass
    dac0_word     output_late     128     1061.8     1070.4    +8.5..   +9.0      -8.5  pass
    liberty slow: 1320 port arcs compared, 0 failures: PASS
    liberty typical: 1320 port arcs compared, 0 failures: PASS
    liberty fast: 1320 port arcs compared, 0 failures: PASS

The AHB inputs' setup arcs, which were up to 20.8 ps pessimistic in R9, are now within +0.9 to +1.1 ps of flat timing at every corner. The largest difference left is the DAC words' late clock-to-output arc, +7.0 to +9.0 ps at SS, as in R9.

What was not done
-----------------

- The channel's views keep the router's joint timing of a gate's inputs (above); they were not rewritten, since the tile's layout reads them.
- The partitions' reset chains are not trimmed on the routed database; their steps are at most 56.1 ps at SS.
- The DAC words' late clock-to-output arcs of the tile's Liberty are 7 to 9 ps pessimistic at SS against flat timing, within the check's bound; the cause was not traced.
- The hold chains' table samples twelve chains a level; the other chains were not looked at one by one.
- The top's hold guard of 25 ps into the sequencer tree still rests on one path's difference between the flow's extraction and sign-off's (22 ps at FF).
