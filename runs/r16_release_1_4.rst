Release 1.4: the table owner mend, shift constraints for gated registers, and both levels laid out again
=========================================================================================================

Release 1.4 is the first layout since release 1.1 that is built from the RTL alone. Release 1.2's and 1.3's load bridge patches are folded into ``rtl/``, and two faults of release 1.3 are mended in the same run, so that the tile is laid out once:

* The channel's table client kept one owner register for its outstanding table request. A SETFREQ issued after a STOP and a restart, seven or eight cycles after the first request, overwrote it before the first reply was written, so that reply set the other generator (Interface, section Generator queue). The owner of each request now travels with it along an eight-stage delay line and meets its own reply at the reply pin register (27 registers in each channel).
* Both levels' shift constraints held scan_en at 1 on its port. The timer then disables every clock gate's CLK to GCLK arc, so no register behind a gate had a clock in the shift mode, and their chain hops were timed by neither sign-off's shift mode, nor the flow's shift hold repair, nor the hand-off shift SDC. The constant now stands on the scan flops' SE pins, and the gates' test enable is timed from the port with half the shift period, as the flat constraints already did.

Runs R13 to R15 were development layouts of both levels from the RTL, and R16 is ``make signoff`` on a clean checkout of commit 19ea2d2 with an empty HOME and an empty build folder. Every figure below is R16's unless a run is named. The ECO scripts of releases 1.2 and 1.3 stay in the tree outside the build and CI, and run at commit 65f2c55.

Closing the clock targets
-------------------------

R13 built both levels from the mended RTL with release 1.1's flow. Timing, routing and sign-off passed, but the clock report failed at SS:

.. code-block:: text

   FAIL crossing top clk_smp>clk_seq: 34 pairs beyond 120.0 ps, d from 62.8 to 132.0 ps
   FAIL crossing u_channel_0 clk_seq>clk_smp: 38 pairs beyond 120.0 ps, d from 97.8 to 121.9 ps
   FAIL step u_channel_0 s1 -> s2 61.3 ps, limit 60 ps
   FAIL hop row 1 crossing: 34 pairs beyond 120 ps, d from 127.4 to 132.0 ps
   clocks slow: ... insertion clk_smp 628 (-22), clk_seq 740 (-25), clk_dac 736 (-29) ...: FAIL (14 items)

The causes, read from the flow's logs and the report:

* Every delay in the clock structure was built from whole cells of about 20 ps. The channel's sample root stopped 9.9 ps short of its target (372.9 against 378.8 ps), so the partition's routed offset between the divided and the sample sinks was 118.2 ps against 115, and crossing pairs reached 122 ps. Lowering the offset target to 111 ps (R14) changed nothing, since the root stopped at the same cell count. The partition pins at the tile came out up to 11 ps either side of their targets, and the top's divider tap 12 ps over.
* The channel's reset chain levels moved by -7 to +16 ps from their tree-stage estimates after routing, and one step came out at 61.3 ps. Only the top had the routed trim that swaps threshold flavours of the chain's buffers.
* With the partitions' sample tree 29 ps shorter inside than in release 1.1, the tile's routed means came out 22 to 43 ps before their tree-stage arrivals, more than the allowance of 20 ps.
* r1, which cuts the load bridge's answers off, stands at the top's sample target, and the answer registers on the top's sequencer tree, so the hop followed the partitions' offset of 118 ps plus the cells' rounding.

The fixes, all in the flow: a delay root that falls short takes one trim cell ahead of its first root cell, and a partition pin and the divider tap choose their last cell among the trim cells; the channel's offset target is 111 ps; the channel runs the routed chain trim, with s0 as its port register and both divided reset registers as its crossing; the route allowance is 30 ps. R14 tried an allowance of 45 ps (means 15 to 21 ps over) and a lead of 25 ps for the top's sequencer tree (hop 96.7 ps), which the channel's lower offset made unnecessary. The tree stage's fast shift session, which now times the hops into gated registers, stopped at the repair's cap of 20% new buffers with hold 6.3 ps short in R13, and the tile now allows 40%.

R15 passed the clock report at every corner, but s9 to the DAC reset register in every partition came to 118.8 to 119.0 ps at SS: the trim bounded only the sequencer reset register, 4.6 ps earlier, and moved s9 7.1 ps earlier to even the steps. A partition run alone also reads its divided clocks 23.3 ps earlier than the tile does (91.1 against 114.4 ps for s9 to the sequencer reset register). The trim now bounds the later of both reset registers, at 92 ps in the partition's own terms.

R16 then passed the clock report at every corner (SS: crossing pairs up to 111.9 ps, steps up to 58.5 ps, insertion 663 / 758 / 757 ps, r1 to the answer registers up to 108.8 ps).

.. list-table:: Flow changes and what each run showed (SS)
   :header-rows: 1

   * - run
     - flow
     - channel offset
     - worst crossing pair
     - worst step
     - insertion clk_smp / clk_seq / clk_dac
     - r1 to answer registers
   * - R13
     - release 1.1's
     - 118.2 ps
     - 132.0 ps (r1), 122.0 ps (partitions)
     - 61.3 ps
     - 628 / 740 / 736 ps
     - 127.4 to 132.0 ps
   * - R14
     - offset 111, channel chain trim, allowance 45, top sequencer lead 25
     - 118.2 ps (root unchanged)
     - 121.9 ps
     - 56.4 ps
     - 671 / 781 / 780 ps
     - up to 96.7 ps
   * - R15
     - trim cells at roots, pins and tap, allowance 30, no lead
     - 102.2 ps
     - 119.0 ps (s9 to the DAC reset register)
     - 56.5 ps
     - 660 / 755 / 755 ps
     - up to 95.5 ps
   * - R16
     - chain trim bounds both reset registers at 92 ps
     - 102.2 ps
     - 111.9 ps
     - 58.5 ps
     - 663 / 758 / 757 ps
     - up to 108.8 ps

The shift mode with the gated registers timed
---------------------------------------------

With the constant on the scan flops' SE pins, every register behind a clock gate has a clock in the shift mode, and the chain hops into them are timed. Their clock comes later than that of an ungated register on the same tree, by the gate's delay, and the chains are stitched by location, so the hold repair sessions now pad hops that were never timed before. At the tree stage the tile's fast shift session found 412 endpoints missing hold, by up to 79.8 ps (R13), and the channel's up to 42.3 ps. After routing both levels pass hold in the shift mode at every corner in the flow and in sign-off, and the hand-off shift SDC carries the same constants and the scan_en budget. Hold buffers went from 2,604 to 2,358 in the channel and from 1,759 to 1,819 at the top.

Sign-off
--------

Both levels' whole sign-off ran on R16's layouts and again in R17 (``make signoff`` on a clean checkout of commit 3cf528c). The record check of R16 failed, since ``runs/signoff.csv`` still held release 1.3's figures (among others the exceptions that sign-off counts: 8 against 7 in the channel and 13 against 12 at the tile with the new shift constraints, whose source of the added one was not traced), and the record was then written from R16's reports; R17 rebuilt both levels and passed it.

.. code-block:: text

   SIGNOFF FAIL channel (not signed off): 27 passed; failed: record; open: sdc; ...       (R16)
   SIGNOFF FAIL tile (not signed off): 29 passed; failed: record; open: levels; ...      (R16)
   setup/func/SS 0.045582 ns (at least 0), u_clocks.pin_reset_q[1]$_DFF_P_/QN to u_bridge.u_seq_side.response_rdata_q[2]$_DFFE_PP_/D
   hold/func/SS 0.009213 ns (at least 0), rst_n to u_clocks.pin_reset_q[0]$_DFF_P_/D
   port_skew/func/SS/clk_smp 0.010313 ns (at most 0.033333), u_clocks.pin_reset_q[0]$_DFF_P_/CLK at 0.5576, mean 0.5679

.. list-table:: Release 1.3 (E2 and F9) against release 1.4 (R16)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - channel setup SS / TT / FF (func)
     - +27.3 / +112.0 / +130.0 ps
     - +18.7 / +106.3 / +125.4 ps
   * - channel hold SS / TT / FF, func and shift
     - +15.6 / +15.6 / +8.7 ps
     - +20.3 / +14.9 / +7.6 ps; shift FF +5.6 ps
   * - tile setup SS / TT / FF (func)
     - +51.8 / +164.0 / +214.4 ps
     - +45.6 / +178.3 / +223.8 ps
   * - tile hold SS / TT / FF, func
     - +7.7 / +15.0 / +14.7 ps
     - +9.2 / +19.1 / +13.7 ps
   * - tile hold SS / TT / FF, shift (gated registers untimed in 1.3)
     - +21.3 / +25.7 / +14.7 ps
     - +17.2 / +25.0 / +13.7 ps
   * - flat timing, func SS setup / hold
     - +20.7 / +14.4 ps
     - +14.4 / +21.4 ps
   * - hold buffers, channel / top
     - 2,604 / 1,759
     - 2,358 / 1,819
   * - cells, channel / top
     - 48,475 / 7,408
     - 48,208 / 7,417
   * - power, tile
     - 143.3 mW
     - 143.1 mW
   * - IR drop, VDD summed
     - 0.85%
     - 1.18%

Tests of the mends
------------------

``make setfreq-restart`` drives the issue's cycle table at the channel partition's pins, models the frequency table there (the reply exactly seven cycles after each request), and checks 42 DAC words of the following plays against the sample formula, at NUM_GEN 4, 3 and 2 and with the restart one cycle later as a control. It passes on the RTL and fails on a copy with the single owner register (``make setfreq-restart-fault``, 12 of 12 words of generator 0 matching F = 0 and P = 0). The load bridge's directed test and its eleven mutants now run on the RTL and give the committed outcomes. ``make flow-slack-fault`` shows the pending check failing on a slack 0.1 ps worse than its row and on another endpoint, and ``make clock-report-insertion-fault`` shows the clock report failing on the three tile-wide means when the tile's clk_smp pin net is delayed by about 140 ps, with nothing else failing (R16 and R17). CI on a clean checkout of 19ea2d2 passed 44 of 44.

Release runs
------------

R17 rebuilt R16's layouts from a clean checkout of 3cf528c: the final netlists, SPEF and the channel's timing views are byte-identical to R16's. Both sign-offs are OPEN on their listed rows alone, and the record check passes.

.. code-block:: text

   SIGNOFF OPEN channel (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tile (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, rebuilt

``signoff run --release`` on R17's layouts (F13) fails on the same rows:

.. code-block:: text

   SIGNOFF FAIL channel (not signed off): 28 passed; failed: sdc; ...
   SIGNOFF FAIL tile (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

Not run or not checked: the channel's sdc row was tried again with sign-off 1.6d in R16 and R17 and gives the same item; flat timing on sign-off's extraction and the hop timing script were not run on this layout; the source of the one exception that sign-off counts more at each level was not traced.
