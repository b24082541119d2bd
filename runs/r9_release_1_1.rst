Release 1.1: hold recovery
==========================

Release 1.1 is commit 9ca663d. Its figures come from run R9, ``make signoff`` on a clean checkout of that commit with an empty HOME, and run F8, ``signoff run --release`` at both levels on the layouts of R9. Run R8 was the set of experiments that led there, in a build folder of its own, rerun from the clock tree on the layouts that the landing checks of 2cc8669 had built. The record Hold repair by corner and mode gives runs R6 and R7, which this release continues.

Cause of the last setup misses
------------------------------

R7 ended with the channel 6.2 ps short of setup at SS, and the landing checks' top layout read -108.6 ps of hclk setup in the flow. R8 found one cause behind both, with paths:

- Top, ``hresetn`` to ``hresp`` (func, SS, -111.7 ps): 13 hold buffers sat on the ``hresetn`` port net, ahead of the split between the AHB registers and the combinational path to ``hresp``, which has 350 ps between its 2.25 ns budgets. They were put there by the slow corner's shift session: in shift the hclk tree takes scan_clk behind a delay that keeps it level with the sequencer tree, so its registers (``u_bridge.u_hclk_side.settle_q[0]``: 718 ps at SS) lay 218 ps after the mean of all scan_clk registers (500 ps), against which the shift constraints timed every functional port with a minimum delay of 0.
- Channel, ``ld_req`` to ``u_load.addr_q[12]`` (func, SS, -23.0 ps in the flow): 25 hold buffers on the path, most of them added for shift hold, where the load registers lay 130 ps (FF) after the mean of all scan_clk registers. In func the same registers met hold by 117 ps without them.

A session of one mode and one corner cannot see the other mode's setup, so the shift sessions took setup that the functional mode needed.

Fix
---

- The shift constraints time each functional port against the mean of the registers of its own tree, as the functional mode does: copies of scan_clk at the root muxes (``scan_seq`` and ``scan_hclk`` at the top, ``scan_seq`` and ``scan_dac`` in the channel) give the helper those registers. The chains, ``rst_sync`` and the DAC words of the top stay on scan_clk. ``rst_n`` keeps in shift the 60 ps minimum that it has in func (plan, section Sample reset). Sign-off's configuration gives the copies the shift clock's period and uncertainty.
- The top's rst_n port register goes behind a tap or trim cell that puts it nearest 12 ps before the clk_smp mean (CLOCK_PORT_REGISTER_LEAD). The levels of the reset chain lie a step apart, and the nearest left it 29 ps early at the tree and 34.6 ps early at sign-off after routing, where the window is 33.3 ps; at the mean itself rst_n's hold at SS failed by 2 ps.
- The top's reset chain steps are held to 53 ps at the tree (CLOCK_STEP_MAX). On R8 the span from the divider tap to the top level asked for 60.6 ps steps, and one level took a second coarse cell and came out at 74.6 ps after routing. The top level now comes lower, where its crossing into the divided domains has room (106.7 of 120 ps at SS).
- Sign-off reads the top's sequencer tree about 22 ps later at FF than the flow's extraction does (its long M6 and M7 nets), so paths into that tree from the other trees missed hold at sign-off by up to 1.7 ps where the flow read its margin. The routed sessions at FF give those paths 25 ps more (``flow/tile/hold_guard.tcl``). A margin of 22 ps everywhere (R8) did not reach them, since the flow read 22.2 ps on the worst, and cost 133 more buffers.
- ``runs/signoff.csv`` holds this release's figures (``scripts/record_figures.py`` writes it from the two reports): a first clean run of f0b9651 stopped at the channel's record check, since its cell area was 3.0% below the recorded 7,467.7 um2.

Before and after
----------------

R5 is the layout of release 1.0's successor state (9c2495b, flow of 0412e7e), with its whole sign-off F4; R9 is this release with its whole sign-off F7. Hold buffers are counted as the components whose name begins with ``hold`` in the final DEF (hold repair names its buffers so). Standard cells are the SLVT check's count (taps, fill, decap and macros aside). Slacks are sign-off's least over all paths of the mode and corner, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - channel R5
     - channel R9
     - top R5
     - top R9
   * - hold buffers
     - 5,706
     - 2,604 (-54%)
     - 4,522
     - 1,753 (-61%)
   * - standard cells
     - 51,186
     - 48,475
     - 10,120
     - 7,308
   * - standard-cell area (um2)
     - 7,467.7
     - 7,241.1
     - 1,168.6
     - 935.2
   * - utilization (sign-off's, cells, macros and taps over the core)
     - 62.59%
     - 61.71%
     - 80.17%
     - 80.12%
   * - setup func SS / TT / FF
     - +25.7 / +91.1 / +114.6
     - +27.3 / +112.0 / +130.0
     - +90.4 / +176.7 / +223.8
     - +96.1 / +180.7 / +226.6
   * - hold func SS / TT / FF
     - +36.3 / +24.2 / +14.2
     - +15.6 / +15.6 / +8.7
     - +14.4 / +20.9 / +18.7
     - +4.8 / +13.6 / +15.1
   * - setup shift SS / TT / FF
     - +4,298.6 / +4,491.8 / +4,591.6
     - +4,321.1 / +4,500.9 / +4,603.8
     - +1,590.4 / +1,676.7 / +1,723.8
     - +1,537.4 / +1,638.2 / +1,693.8
   * - hold shift SS / TT / FF
     - +36.3 / +24.2 / +14.2
     - +15.6 / +15.6 / +8.7
     - +51.2 / +31.9 / +11.4
     - +18.3 / +24.3 / +15.1
   * - static IR drop (VDD)
     - 0.31%
     - 0.38%
     - 0.65%
     - 0.53%
   * - power on the workload, TT
     - 33.17 mW
     - 33.19 mW
     - 143.0 mW
     - 143.3 mW

Flat timing of the tile (own check, both netlists with the flow's parasitics), least slack in ps:

.. list-table::
   :header-rows: 1

   * - run
     - R5
     - R9
   * - func SS setup / hold
     - +18.0 / +37.1
     - +24.2 / +14.4
   * - func FF setup / hold
     - +131.5 / +15.5
     - +144.8 / +12.0
   * - shift SS hold, FF hold
     - +37.1, +15.5
     - +14.4, +12.0
   * - DAC, feedback and start budgets
     - +72 to +176
     - +47.9 to +161.5

Per-domain clock report (own check, flat routed tile, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R9
   * - insertion clk_smp, clk_seq, clk_dac from the tile pin (650, 765, 765 targets)
     - 668, 751, 758 ps
     - 651, 738, 753 ps
   * - skew: partitions, tile
     - 23.4, 39.8 ps
     - 25.0, 25.0 ps
   * - crossing pairs, offset included (120 ps)
     - 71 to 106 ps
     - up to 117.5 ps
   * - reset chain steps (60 ps)
     - partitions 59.1, top 57.8 ps
     - partitions 56.0, top 61.9 ps: **fails**

The hold slack fell at every corner, as it should when the repair pads only what misses its margin: 12 ps in the partition and 15 ps at the top, measured by one corner a session. The channel's least hold is +8.7 ps at FF, the top's +4.8 ps at SS on rst_n, whose input path has no delay cell. Power changed by less than 0.2%: the hold buffers are a small share of the channel's 33 mW, of which the memories take 28.8 mW.

Sign-off, R9 (F7)
-----------------

::

    channel: PASS lock design bench coverage mutants gatesim size equiv rtl structure crossings placement macros grid
             routing power ir drc lvs corners parasitics electrical slack clocks constrained exceptions goals record
    OPEN  sdc          22 of 23 items passed
            fail no_help/func: clk_seq, clk_dac: a source latency on a generated clock replaces the measured one [open: tool: ...]
    SIGNOFF OPEN channel (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

    tile:  PASS slack 36 of 36, clocks 22 of 22, sdc 22 of 22, power, ir, drc, lvs, faults, record 17 of 17 and the rest
    OPEN  levels       0 of 1 items passed
            fail awg_channel: build/signoff/channel/report.json says OPEN [open: ...]
    SIGNOFF OPEN tile (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, rebuilt

``signoff run --release`` on the same layouts (F8) fails exactly those rows: ``SIGNOFF FAIL channel (not signed off): 28 passed; failed: sdc`` and ``SIGNOFF FAIL tile (not signed off): 30 passed; failed: levels``. They are the release's open items.

Own checks of R9
----------------

::

    scan_flush: channel PASS, tile PASS (8 and 40 chains intact; every root mux follows scan_clk)
    xprop: PASS    divider_phase: PASS with seeds 1 2 3
    final utilization: 61.71%, target 62 ± 1%: PASS    M7 reservation: 5123 of 6642 tracks clear: PASS
    VDD 0.905%, VSS 0.846% summed, limit 3%: PASS    feedback latency 16, limit 18: PASS
    SLVT channel 17.2%, tile 2.8%: PASS
    flat func slow: setup 24.2 ps, hold 14.4 ps ... PASS        flat func fast: setup 144.8 ps, hold 12.0 ps ... PASS
    flat shift slow: setup 1536.3 ps, hold 14.4 ps ... PASS     flat shift fast: setup 1693.3 ps, hold 12.0 ps ... PASS
    FAIL step top s1 -> s2 60.2 ps, limit 60 ps
    FAIL step top s3 -> s4 61.8 ps, limit 60 ps
    clocks slow: ... reset steps up to 61.9 ps, insertion clk_smp 651 (+1), clk_seq 738 (-28), clk_dac 753 (-12): FAIL (4 items)
    clocks typical: ... reset steps up to 44.0 ps ...: PASS     clocks fast: ... reset steps up to 33.5 ps ...: PASS
    FAILED: clock-report

The reset-step miss is the one own check of ``make signoff`` that fails; the hand-off check below misses too. On R8, before the step limit at the tree, the same check had found 74.6 ps; with 56 ps it found 59.8 ps on one layout and 61.0 ps on the next, and with 53 ps 61.8 ps: routing lengthens single steps by up to 9 ps against the tree stage's estimate, and the top level cannot come more than about 13 ps lower without its crossing into the divided domains passing 120 ps. Sign-off itself has no check of the steps.

Hold chains left
----------------

``make hold-chains`` on R9 takes twelve chains a level, spread over the buffer names, and times the path through each in flat timing of the tile (the flow's parasitics), in each mode at SS and FF: the endpoint's hold slack, the chain's delay, and the slack less that delay, which is the path's hold slack without the chain (its load aside). The table gives, for the sample of the top and of channel 0 (the four partitions hold the same chains), the least slack without the chain over the four runs and where it is least.

.. list-table::
   :header-rows: 1

   * - level
     - chains (buffers)
     - least slack without the chain
   * - top
     - hold2628 (5)
     - -21.6 ps, func FF: needed
   * - top
     - hold2824 (3), hold2553 (2)
     - +6.3, +9.6 ps, func FF: within the margin of 15 ps
   * - top
     - hold3037 (1), hold3984 (2), hold2902 (2), hold4301 (1), hold3693 (5), hold3270 (5), hold3880 (3), hold2740 (8), hold3537 (5)
     - +15.9 to +56.8 ps, mostly shift FF
   * - channel
     - hold6695 (1)
     - -4.8 ps, func FF: needed
   * - channel
     - hold6826, hold7122, hold7249, hold6990, hold5916, hold7370, hold7490 (1 each)
     - +4.1 to +9.2 ps, func or shift FF: within the margin of 12 ps
   * - channel
     - hold6043 (4), hold6530 (1), hold8005 (3), hold4902 (5)
     - +15.8 to +523.1 ps; hold4902 is timed in shift alone

In the channel 8 of the 12 sampled chains are needed or sit within the flow's margin at FF. At the top 9 of 12 keep more than 15 ps without their chain in flat timing. Flat timing counts the top's ports against the tile-wide means and the partitions through their netlists, where the top's sessions saw port budgets against the top's own means and the partitions through their views; the 25 ps guard into the sequencer tree adds to it, and the placed sessions pad on estimated wires. Which of these gave each surplus chain was not traced; the sample says that the top keeps perhaps a few hundred buffers more than flat timing would ask for. The full tables are in ``build/flat/hold_chains/``.


Hand-off views on R9
--------------------

``make handoff`` and ``make handoff-check`` on the clean build of R9:

::

    layout awg_channel: LEF against GDS: PASS    (258 cells, each defined once)
    layout gittern_tile: LEF against GDS: PASS   (die 425.088 x 267.840 um in both;
      every LEF shape and every GDS shape, flattened, inside the die; 268 cells, each defined once)
    sdc text: 0 lines name a file: PASS          (each mode and corner, both levels)
    sdc slow/typical/fast: 0 failures: PASS      (func and shift, both levels: budgets and slacks equal the project SDC's)
    liberty typical: 1320 port arcs compared, 0 failures: PASS
    liberty fast: 1320 port arcs compared, 0 failures: PASS
    FAIL ahb_inputs haddr[18] setup: view 572.3 ps, flat 551.5 ps, optimism -20.8 ps
      (and haddr[19], [22], [23], [24], [25], each -20.8 ps)
    liberty slow: 1320 port arcs compared, 6 failures: FAIL

The die-edge shapes and the doubled cells of the 1.0 review are gone: the rows stop one row inside the south and north edges, macros are placed from the die edges, and the tile's GDS keeps one copy of each cell. The SDC of each mode and corner stands alone. The Liberty misses the check's bound on six AHB address inputs at SS: the view asks 20.8 ps more setup than flat timing finds, where the check allows 20 ps either way and 5 ps of optimism. It is pessimistic, so the chip loses margin and nothing more; the cause was not traced. The same check passed on the R8 layout, and read at most 13.1 ps on R5.


Findings of the 1.0 review
--------------------------

- Shapes past the die edge: the cells and rail vias of the rows on the south and north edges; the rows now stop one row inside, and the layout check passes on R9 (above).
- Cells defined twice in the tile's GDS: the merge keeps one copy (``scripts/gds_unique_cells.py``); the layout check passes on R9.
- Hand-off SDC sourcing the helper: each mode and corner now names its reference registers and sources no file; the SDC check passes on R9 at SS, TT and FF in both modes.
- OCV on the Liberty's clock-to-output arcs: every arc carries 5%, early and late, and the integration notes say that the chip applies no derate.
- TT and shift mode in the hand-off check: TT is compared (pass on R9); there is no shift-mode Liberty, for the reason in the integration notes, and the shift SDC is checked.
- The SLVT figure of 304 of 10,197: it was read from an earlier layout of R5 (record Hold repair by corner and mode); every figure of the README now comes from R9.
- Release table: in the README, with 1.0, the R5 state and 1.1.

What was not done
-----------------

- The reset chain's trim cells are not repaired on the routed database, so the step miss above stays.
- The Liberty's 20.8 ps at SS on six AHB inputs was not traced.
- The hold chains' table samples twelve chains a level in each mode and corner; the other chains were not looked at one by one.
- The top's hold guard of 25 ps into the sequencer tree rests on one path's difference between the flow's extraction and sign-off's (22 ps at FF); the cause in the two extractions was not traced further.
