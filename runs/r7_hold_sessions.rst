Hold repair by corner and mode
==============================

Runs R6 and R7 take the hold repair out of the flow's two-corner sessions. R6 was built from the flow of commit 20e109f with hold margins of 10 ps at both levels, in a build folder of its own; R7 is ``make signoff`` on a clean checkout of commit 51416e6. R7 stopped after the channel's sign-off (F6), which failed on setup, so the tile was not laid out in R7 and no figure of the tile below comes from it.

Cause
-----

Of the 5,706 hold buffers of the R5 channel, 3,247 end at scan inputs (SI) of scan flops, and 2,989 of the top's 4,522 (the top's count in the record Reset chain and rst_n, 4,597 of 10,197 cells, was read from an earlier layout of R5; the final R5 layout has 4,522 of 10,120, and its SLVT check gives 276 of 10,120, 2.7%, as the clean run of 9c2495b did). Two things asked for them:

- The flow's constraints leave scan control free, so the functional clocks were also timed into the scan inputs. In sign-off's functional mode scan_en is 0, and its shift mode times every scan input on scan_clk. The crossings from clk_smp into the divided clocks through the scan inputs took the 115 ps offset as a hold need, and setup repair later sized those paths.
- With both corners in one session, a divided clock took the slow corner's latency up to its divider at the fast one too.

Fix
---

- The tree stage repairs setup alone. Hold is repaired in one session for each corner and sign-off mode (slow func, slow shift, fast func, fast shift), with the sign-off constraints of that mode, first on the placed database after the tree and again on the routed one. The slow functional session also repairs setup and evens out the routed trees. Each session writes its own database and slack report (``4_hold_N_*``, ``5_hold_N_*``), and pads only the ends that miss the margin. Global routing repairs setup and design limits alone.
- The flow's constraints exclude the functional clocks' paths into the scan inputs, with the reason in the constraints.
- The channel's functional constraints no longer rely on the mixed-corner latency: every hold session loads one corner, so each corner's divided clocks get that corner's arrival. The margin that replaces the old slack is the flow's hold margin, 12 ps in the partition and 15 ps at the top (R6 had 10 ps at both, and sign-off read the top's worst hold at FF 10 ps lower than the flow, +0.3 ps).
- The rows stop one row short of the south and north edges (row inset 0.27 um), since cells and the rail vias of an edge row reached 23 nm past the die, and the tile's merged GDS keeps one copy of each kit cell.

Results
-------

Hold buffers are counted as the components whose name begins with ``hold`` in the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (final layout)
     - R6 (margin 10 ps)
     - R7 (clean run of 51416e6)
   * - channel hold buffers
     - 5,706
     - 3,632
     - 3,911
   * - channel standard cells, SLVT share
     - 51,277 (R4 count), 14.5%
     - 49,039, 15.2%
     - 49,798, 13.5%
   * - channel sign-off setup SS / hold FF
     - +25.7 / +14.2 ps (F4)
     - +15.9 / +7.5 ps (slack and clocks only)
     - -6.2 / +8.5 ps (F6)
   * - top hold buffers
     - 4,522 of 10,120 cells
     - 743 of 6,425 cells
     - not laid out
   * - top sign-off setup SS / worst hold
     - +90.4 / +11.4 ps (F4)
     - +58.6 / +0.3 ps (shift FF; slack and clocks only)
     - not run
   * - channel power, cell area
     - 33.2 mW, 7,485 um2
     - not run
     - 33.1 mW, 7,320 um2

The channel's hold buffers fell by 32 to 36% and the top's by 84% (R6). The partition keeps its crossings from clk_smp into the divided clocks and the shift paths whose clocks come from different trees.

R7 sign-off of the channel
--------------------------

::

    FAIL  slack        35 of 36 items passed
            setup/func/SS: -0.006182 ns, ld_req to u_load.addr_q[12]$_SDFFE_PP0P_/D; 2 of 16015 endpoints miss
    OPEN  sdc          22 of 23 items passed (the tool row)
    FAIL  record       16 of 17 items passed (setup_slack_ns)
    PASS  clocks, drc, lvs, power, ir, routing, gatesim, rtl and the rest
    SIGNOFF FAIL channel (not signed off): 26 passed; failed: slack, record; open: sdc

The two endpoints are the load port ld_req into the load address registers. The fast corner's sessions pad the input paths for hold (minimum input delay 0), and no session after them repairs setup at SS; the flow's last report reads -11.6 ps on clk_seq. The sessions' order, or a last setup session at SS that keeps hold, is the next step. ``make signoff`` stopped there, so the tile, the own checks, the hand-off and ``signoff run --release`` were not run on R7.

The top with 15 ps margins
--------------------------

The landing checks on a clean checkout of 0e02f50 laid the top out with the margins of 15 ps. The flow's last report, with both corners and the flow's constraints, reads -108.6 ps of hclk setup at SS, where R6 (10 ps) read +32.2 ps. Sign-off was not run on that layout. The item is listed in ``signoff/pending``.

What was not done
-----------------

- The sampled hold chains (``make hold-chains``) ran on R6 in shift mode at FF only; the table for the record needs all four runs on the release layouts.
- The hand-off findings on the stand-alone SDC, the Liberty's OCV rule and the typical and shift comparisons are not part of these commits.
