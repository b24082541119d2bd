Release 1.3: the load bridge's answer cut-off inside the crossing bound
=======================================================================

Release 1.2 stopped the load bridge's answers at the rst_n pin register r0, which hangs on the top's reset chain 256.4 ps (SS) ahead of the bridge's 34 clk_seq answer registers, so those crossing pairs missed the plan's bound of 120 ps (run E1). Release 1.3 moves the cut-off to r1, the second register of the rst_n pipeline, which stands on the sample tree, and gives the hclk side one rule: an answer that leaves its synchronizer in the same cycle as the low ready is taken, not refused (Design plan, section Load bridge across a sample reset). The change is a second patch, ``eco/load_bridge_cutoff.patch``, applied after release 1.2's to a copy, and an ECO on release 1.2's final tile. Release 1.1's RTL, bench, constraints and flow and release 1.2's patch and configuration are unchanged; the channel is release 1.1's.

Run E2 built and judged the ECO in the development build on release 1.2's layout of E1. Run R12 is ``make signoff`` on a clean checkout of commit 65f2c55 with an empty HOME, which rebuilds release 1.1, applies both ECOs and signs off the channel and the release 1.3 tile; F12 is ``signoff run --release`` on R12's layouts.

The choice
----------

The options were weighed before the ECO against every bound that the design must meet together: the 40-edge bound of the Interface chapter, the plan's 60 ps step and 120 ps crossing, the ordering of the last answer against the low tile_ready, and the mean of the top's clk_smp registers from which sign-off counts the rst_n budget. Figures are release 1.2's (E1, own clock report and sign-off tile_eco) at SS, with hclk at 5.0 ns.

.. list-table::
   :header-rows: 1

   * - option
     - edges added, worst sum
     - hops
     - tile_ready ordering
     - top's clk_smp mean
     - verdict
   * - A: r1 as cut-off, hclk rule
     - +1, 38.5
     - r1 to the answer registers 98.6 to 102.9 ps (SS), 73.8 to 81.7 (TT), 60.0 to 70.1 (FF)
     - 14 edges, a tie taken by the rule
     - unchanged, no register added
     - chosen
   * - B: r2 (rst_sync), hclk rule
     - +2, 39.5
     - as A
     - 14 edges, a tie taken by the rule
     - unchanged
     - meets every bound with half an edge left, hclk up to 5.07 ns
   * - C: three new clk_smp registers between r0 and the sequencer tree
     - +3, 40.5
     - 60 ps steps from r0 at 489.8 ps, the last crossing at most 120 ps
     - holds with the rule
     - 511.1 ps moves to about 527 ps, r0 about 35 ps before it (window 33.3 ps)
     - misses the 40-edge bound and the port window
   * - D: new clk_seq registers early on the sequencer tree
     - +4 to +6, 41.5 to 43.5
     - a 136 ps clk_seq step after the first, so two or three registers
     - holds with the rule
     - unchanged
     - misses the 40-edge bound
   * - E: hreadyout one hclk period after the acknowledge leaves its synchronizer
     - -7.5, paired with a cut-off
     - as the cut-off
     - as the cut-off
     - as the cut-off
     - not needed once A meets every bound; it would change the AHB slave's wait states and output budget

A meets every bound, adds no register, so no clock net gains a sink, and leaves the most margin (38.5 edges at 5.0 ns, hclk periods up to 5.2 ns). The Interface chapter now states that the load bridge supports hclk from 192.3 to 200 MHz.

The ECO stage
-------------

``scripts/cutoff.mk`` runs release 1.2's rules with this release's folders. Release 1.2's layout kept release 1.1's register names, so ``eco/reference_names.py`` gives release 1.2's synthesis those names (34 registers renamed) to serve as the reference, and ``eco/netlist_patch.py`` compares release 1.2's routed netlist with the patched synthesis. Exactly the 69 register inputs that the RTL change alters differ: the 34 answer registers, whose enable now comes from r1, and 35 of the AHB slave's response registers (rdata_q[31:0], resp_q, ready_q, error_tail_q), which take the transfer's error. The change list adds 87 gates, removes 98 cells (the old logic with release 1.2's repeaters and hold buffers on the old cut-off path) and moves 69 register inputs; the check on 6,144 fresh patterns passes, and the list with one input left open fails (``make cutoff-netlist-fault``).

The layout, held-net routing and splice are release 1.2's. Before timing repair the wiring was compared with release 1.2's final tile (``make cutoff-wiring``): every clock net (196), the three rst_n nets, both supplies and every other unchanged net (7,997) keep their pins and wiring, and no clock net gains a pin.

The first repair sessions left the cut-off path -142.3 ps short of setup at SS in sign-off, where the slow session had estimated +5.1 ps. Release 1.2's rounds place every resized cell again at the mean of its drivers and loads, and five repeaters of the 250 um cut-off net, resized by repair, were placed again side by side at the bridge's end, in series. With ``ECO_PLACE_AT_OWN`` a cell that repair left placed keeps its place (``eco/place.tcl``), which gave +11.3 ps; setup is now also repaired with a margin of 40 ps on this release's cells, which gave +51.8 ps. The first full sign-off then failed its goal of no moved cell on three cells: repair had named its hold buffers hold2, hold3 and hold4, the names of three of release 1.2's removed buffers, so sign-off read them as moved start cells. With ``ECO_NAME_PREFIX`` the cells that a session adds take the release's and the session's name (``eco/repair.tcl``). Release 1.2's sessions set neither variable.

The ECO added 99 cells (87 gates, 9 repeaters, 3 hold buffers), removed 98, moved and resized none, and rerouted 317 nets, against the plan's 250 and 700 (sign-off goals). The setup repair at SS resized this release's cells alone (23 cells); the fast shift session added three hold buffers on the AHB slave's new response logic, where hold at FF in shift was -3.1 ps before it (u_ahb.resp_q).

.. image:: pictures/r12_cutoff_path.png

The picture shows the whole new path from the rst_n pin through r0 and r1 to the 34 answer registers on the layout of E2, with the wires coloured by layer, release 1.2's cut-off r0 in dashed outline, and the bridge's end and the south-west corner enlarged (``make cutoff-picture``, ``scripts/cutoff_picture.py``). The path leaves r1 in the south-west corner, rises 250 um on M5 beside the west column through the repeaters and fans out to the answer logic at the north end.

Before and after
----------------

Release 1.2 is the ECO'd tile of E1 with its sign-off tile_eco; release 1.3 is E2 with its sign-off tile_cutoff. Slacks are sign-off's least over all paths of the mode and corner, in ps; flat timing and the clock report are the project's own scripts on the flow's extraction unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (E1)
     - release 1.3 (E2)
   * - cells added, removed, resized, moved (sign-off frozen, against the ECO's start)
     - 286, 190, 0, 0 (start: release 1.1)
     - 99, 98, 0, 0 (start: release 1.2)
   * - nets rerouted
     - 780
     - 317
   * - cell area at the top
     - 940.0 um2
     - 940.6 um2
   * - hold buffers at the top
     - 1,765
     - 1,759
   * - setup func SS / TT / FF
     - +44.7 / +180.7 / +226.6
     - +51.8 / +164.0 / +214.4
   * - hold func SS / TT / FF
     - +7.8 / +15.0 / +14.7
     - +7.7 / +15.0 / +14.7
   * - setup shift SS / TT / FF
     - +1537.4 / +1638.2 / +1693.8
     - +1513.0 / +1621.5 / +1681.6
   * - hold shift SS / TT / FF
     - +21.3 / +25.7 / +14.7
     - +21.3 / +25.7 / +14.7
   * - rst_n pin register against the top's clk_smp mean (sign-off clocks, SS / TT / FF; window 33.3 ps)
     - 18.2 / 12.6 / 9.9 ps before
     - 18.2 / 12.6 / 9.9 ps before (492.9 against 511.1 ps at SS)
   * - rst_n to its pin register, hold at SS
     - +7.8
     - +7.7
   * - cut-off hop, r0 or r1 to the 34 answer registers, SS / TT / FF (limit 120)
     - 256.4 / 200.7 / 171.9 (fail)
     - 102.8 / 81.6 / 70.1 (pass), least 99.2 / 74.4 / 60.6
   * - cut-off hop, least setup / hold slack, func SS, func FF, shift FF (flat timing on sign-off's extraction)
     - +44.7 / not read at SS
     - +51.8 / +190.9, +327.3 / +88.0, hold +69.6
   * - crossing pairs at the top, SS
     - 35, up to 256.4
     - 35, up to 114.0 (s9 to the sequencer reset register)
   * - crossing pairs of the tile, SS
     - 3,515, 34 over 120
     - 3,515, up to 117.5
   * - reset chain steps at SS (top, partitions)
     - up to 55.4, 56.1
     - up to 55.4, 56.1
   * - flat timing func, SS setup / hold, FF setup / hold
     - +3.1 / +14.4, +142.4 / +12.0
     - +20.7 / +14.4, +142.4 / +12.0
   * - static IR drop of the tile, VDD / VSS
     - 0.47% / 0.49%
     - 0.47% / 0.49%
   * - power of the tile on the workload
     - 143.27 mW
     - 143.27 mW

The cut-off path still sets the tile's setup at SS: r1 launches 154 ps later than r0 did, and the path keeps one clk_smp period to the next clk_seq edge. Its capture clock arrives 60.6 to 102.8 ps after r1's, so its hold was looked at in both modes at FF, where it is least: +88.0 ps in func and +69.6 ps in shift (``make cutoff-hop-timing``), with no hold buffer on the path. The repair sessions at FF found nothing to mend on it. The pin register's place in the port window and rst_n's hold are release 1.2's, because no clk_smp register was added.

::

    clocks slow: partition skew 25.0 ps (top clk_seq), tile skew 25.0 ps (clk_seq), 3515 crossing pairs |d| up to
      117.5 ps, reset steps up to 56.1 ps, insertion clk_smp 651 (+1), clk_seq 738 (-27), clk_dac 753 (-12), 34 hop
      pairs |d| up to 102.8 ps: PASS
      1    crossing      34     99.2    102.8    120  pass
    clocks fast: ... 3515 crossing pairs |d| up to 92.6 ps, reset steps up to 32.5 ps, ... 34 hop pairs |d| up to
      70.1 ps: PASS
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        6 of 6 items passed
    OPEN  levels       0 of 1 items passed
            fail awg_channel: build/signoff/channel/report.json says OPEN [open: listed at the block's level]

Clock report and its new hops
-----------------------------

The clock report now lists a release's register hops in data order from a hop list (``eco/cutoff_hops.tsv``: r1 to the answer registers, a crossing, 120 ps), each with its figure and bound at the corner, and fails on a hop over its bound, a name that matches no register or a pair with no timed path. On a copy of the E2 tile with r1's clock pin moved onto r0's clock net (``make clock-report-hops-fault``), the hop row fails at 252.3 to 255.9 ps, and the crossing-pair section fails on the same pairs. On release 1.2's layout the row fails for want of a data path. The pending row ``clock-report/top/clk_smp>clk_seq`` is removed.

Flat timing against sign-off
----------------------------

On release 1.2's new path, flat timing gave +3.1 ps of setup at SS and sign-off +44.7 ps. The project's flat timing script run on sign-off's own extraction of the same layout gives +44.74 ps, with the same launch (1,191.3 ps), capture clock (2,049.8 ps), common-path credit (43.2 ps), uncertainty (30 ps), setup time and load on every stage. The method is the same; the 41.6 ps are extraction. The flow's extraction puts 0.3 to 2.1 fF more on the data nets after r0 (data 24.0 ps later) and 0.4 to 2.2 fF less coupling on the long clk_seq trunk nets after the common point (capture clock 15.5 ps earlier), with resistance within 2% on every net of the path. Over the tile it has 6.3% more capacitance on signal nets and 4.1% more on clock nets, with a net-by-net ratio from 0.91 to 1.33, so no single scale relates the two. No script was changed, and the flat timing fault case was not run again for it.

.. list-table:: Release 1.2's path by stage, func SS setup, ps
   :header-rows: 1

   * - stage
     - sign-off's extraction
     - flow's extraction
   * - launch clock at r0
     - 1191.3
     - 1188.4
   * - data, r0 CLK to the answer register's D
     - 771.7
     - 795.7
   * - capture clock at the answer register
     - 2049.8
     - 2031.0
   * - uncertainty, common-path credit, setup
     - -30.0, +43.2, -55.3
     - -30.0, +42.9, -56.7
   * - slack
     - +44.7
     - +3.1

On release 1.3's layout the new path gives +51.8 ps of setup at SS in sign-off and in flat timing on sign-off's extraction (``make cutoff-hop-timing``), and +20.7 ps in flat timing on the flow's extraction. Flat timing of the whole tile on sign-off's extraction (``make cutoff-flat-signoff-extraction``) gives func SS setup +25.1 / hold +15.6 ps, func FF +144.4 / +8.7 ps, shift SS +1513.0 / +15.6 ps and shift FF +1681.6 / +8.7 ps, all passing. Its least setup at SS there is rst_n to its pin register, which flat timing budgets from the tile-wide clk_smp mean and sign-off from the mean of the top's own registers (integration notes, section Sample reset), not the cut-off path.

Tests of the new logic
----------------------

The directed load bridge test now models the clk_smp edge on which clk_seq also rises as the silicon captures it: the runner finds the net that feeds the bridge's cut-off input in the copy that it compiles, and the testbench drives the bridge's input from a copy delayed by 100 ps, so the answer registers see r1's value from before the shared edge; the top's sequencer reset register, which samples s9, is modelled the same way. It measures the end of a transfer in fractional clk_smp edges and fails above 40, checks tile_ready low by E16, and runs each seed at 5.0 and 5.2 ns. A steered case sets the acknowledge synchronizer to three edges and the ready synchronizer to two and puts the answer at E1, so that the answer and the low ready leave their synchronizers together (8 ties at 5.0 ns, 5 at 5.2 ns). On the release 1.3 copy it passes seeds 1 to 3 at both ends, with answers up to E1 and the latest OKAY at 38.38 edges (5.0 ns) and 39.78 edges (5.2 ns), against derived worst cases of 38.5 and 40. Release 1.1's RTL fails it (``make eco-directed-release``). Release 1.2's copy passes it: its answers stop one edge earlier, which the interface allows, and its last answer leads tile_ready by 16 edges, so no tie arises up to 5.33 ns; its defect was the crossing timing, which only timing sign-off sees. Release 1.2's own target runs the test with its cut-off edge (``+cutoff_edge=0``).

Eleven hand-made mutants of the new logic, release 1.2's eight re-expressed on this release's copy and three of this release's, run in CI against the locked bench and the directed test (one seed at 5.2 ns), and ``make cutoff-mutants`` fails unless every outcome equals ``eco/tests/mutants/expected.tsv``:

.. list-table::
   :header-rows: 1

   * - mutant
     - locked bench
     - directed test
     - reason
   * - answers not stopped at r1
     - passes
     - fails
     - answers up to E14, OKAY at 51.5 edges
   * - ``~reset`` left out of the answer condition
     - passes
     - passes
     - equivalent at the pins under the 64-cycle rst_n minimum
   * - idle state dispatches while an answer is held
     - passes
     - passes
     - equivalent at the pins under the 64-cycle rst_n minimum
   * - request synchronizer reset by rst_seq again
     - passes
     - passes
     - outside the supported hclk range: the acknowledge is cleared 12 ns after the last answer at the earliest
   * - response fields loaded on every finished access
     - passes
     - passes
     - equivalent at the pins in every case
   * - acknowledge cleared by rst_seq
     - passes
     - passes
     - outside the supported hclk range: the acknowledge lives at least 9.33 ns
   * - acknowledge cleared only in the ACK state
     - fails
     - fails
     - transfers never complete
   * - cut-off taken from r2
     - passes
     - fails
     - answers at E2, OKAY at 40.03 to 40.78 edges at 5.2 ns
   * - hclk rule removed
     - passes
     - fails
     - ERROR for an answered OKAY on the steered tie
   * - cut-off taken from r0 (release 1.2's)
     - passes
     - passes
     - equivalent at the pins in the supported range; its fault is the crossing timing
   * - error taken from the low ready alone
     - passes
     - fails
     - ERROR for an answered OKAY on the steered tie

Release 1.2's two survivors that rest on a margin (the request synchronizer's reset and the acknowledge cleared by rst_seq) show only above the supported hclk range, and stay listed with the range as their reason. The locked bench catches only the mutant that hangs transfers.

Hand-off
--------

``make cutoff-handoff`` rebuilt the hand-off views of the release 1.3 tile on E2's layout beside release 1.1's channel files, one corner a session, and ``make cutoff-handoff-check`` passes: the LEF of each level against its GDS, the SDC of each mode and corner standing alone (12 of 12, no line naming a file), and the Liberty at SS, TT and FF against flat timing (1,320 port arcs a corner, 60 groups passing, at most 9.0 ps pessimistic on the DAC words' late clock to output at SS, as in releases 1.1 and 1.2). The hand-off's clock report carries the hop list and passes at every corner (34 hop pairs up to 102.8, 81.6 and 70.1 ps).

::

    layout gittern_tile: LEF against GDS: PASS
    liberty slow: 1320 port arcs compared, 0 failures: PASS
    dac0_word     output_late    128     1061.8     1070.4    +8.5..   +9.0      -8.5  pass
    sdc slow: 1486 budget lines on 743 ports compared, 0 failures: PASS

Release run
-----------

R12 ran ``make signoff`` on a clean checkout of 65f2c55 with an empty HOME in 57 minutes and ended with exit status 0. It rebuilt release 1.1's channel and tile and release 1.2's ECO'd tile byte for byte as R11 built them (databases, netlists, SPEF and DEF; the GDS bytes differ between builds, as before), and its release 1.3 tile is byte for byte E2's but for the GDS. The channel's sign-off is OPEN on its ``tool:`` sdc row alone (28 pass, the row tried again with sign-off 1.6d), tile_cutoff's OPEN on levels alone (31 pass, record included), and every own check on the channel and the release 1.3 tile passes: wiring comparison, scan flush (8 and 40 chains), four-state reset, divider phase, utilization and outline, M7 reservation (5,118 of 6,642 tracks clear), IR sum (VDD 0.851%, VSS 0.846%), feedback latency (16 cycles), SLVT share (channel 17.2%, tile 2.3%), flat timing in both modes at SS and FF, the clock report at SS, TT and FF with the hop list, and its failing case. F12, ``signoff run --release`` on R12's layouts, fails the channel on its sdc row alone (28 pass, lock and record included, 15 minutes) and tile_cutoff on levels alone (31 pass, 19 minutes).

::

    make signoff exit 0 after 3428 s
    SIGNOFF OPEN channel (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tile_cutoff (not signed off): 31 passed; open: levels; not applicable: antenna, rebuilt
    ECO'd tile: 8 passed, 0 failed
    FAIL hop row 1 crossing: 34 pairs beyond 120 ps, d from 252.3 to 255.9 ps     (failing case, expected)
    SIGNOFF FAIL channel (not signed off): 28 passed; failed: sdc; ...             (F12)
    SIGNOFF FAIL tile_cutoff (not signed off): 31 passed; failed: levels; ...      (F12)

What failed or went unchecked
-----------------------------

- The channel's sdc check stays open on its ``tool:`` row (tried again in R12 with sign-off 1.6d), and tile_cutoff's levels check follows it.
- The cut-off path has +51.8 ps of setup at SS at sign-off and +20.7 ps in flat timing on the flow's extraction; it is the tile's least setup slack.
- ``ECO_PLACE_AT_OWN`` and ``ECO_NAME_PREFIX`` were added to release 1.2's place and repair scripts; release 1.2's rounds do not set them, and R12 rebuilt release 1.2's tile byte for byte (see Release run). The directed test itself changed for this release, so release 1.2's target now runs it with release 1.2's cut-off edge (``+cutoff_edge=0``), at both ends of the hclk range.
- The directed test models the shared edge only on the cut-off input and the top's sequencer reset register; the partitions' sequencer reset registers keep zero-delay order, which decides only whether an unanswered channel load completes, and the test accepts either.
- ``scripts/hop_timing.tcl`` reports the hop slacks for this record; its failing inputs were not run.
