Release 1.2: load bridge ECO on release 1.1's tile
===================================================

Release 1.2 changes the sample side of the load bridge so that a transfer answered before a sample reset ends with that answer (Design plan, section Load bridge across a sample reset). The change is made as an ECO on release 1.1's routed tile: release 1.1's RTL, bench, constraints and flow stay as they are, ``make`` rebuilds release 1.1's databases from them, and the ECO is a scripted stage on the tile's final database. The channel is release 1.1's, database, GDS and views. Run E1 built and judged the ECO in the development build on release 1.1's layouts of R10; run R11 is ``make signoff`` on a clean checkout of commit 2ac6f63 with an empty HOME, which rebuilds release 1.1, applies the ECO and signs off both; F11 is ``signoff run --release`` on R11's layouts.

The defect and its test
-----------------------

The directed load bridge test (``make eco-directed``, ``eco/tests/load_bridge_reset_tb.sv``) drives rst_n at the tile pin through the real reset pipeline against the sample side's answer: every clk_smp offset from 20 edges before the answer to 40 after, eight hclk phases, reads and writes, accepted and refused, to a channel and to the shared table (refused while a swap is armed), plus AHB resets during transfers and sample resets that begin while another ends. Its synchronizers take two or three edges at random for each change of each synchronizer. On release 1.1 (``make eco-directed-release``) it fails every seed; the RTL freeze record gives the counts. On the patched copy it passes seeds 1 to 3 (16,872 transfers and 4,170 sample resets a seed), and its latest pending OKAY ends 37 clk_smp edges after rst_n is sampled low, against the 40 of the specification.

The locked bench, coverage and mutants pass on the patched copy (sign-off tile_eco, E1). Eight hand-made mutants of the new logic were run against the locked bench and the directed test:

.. list-table::
   :header-rows: 1

   * - mutant
     - locked bench
     - directed test
     - why the bench misses it
   * - answers not stopped at the pin register
     - passes
     - fails (late answers, OKAY after 40 edges, latest 45)
     - only 120 of about 14,700 reset cases end past the bound, and the bench's resets over one load never hit them
   * - ``~reset`` left out of the answer condition
     - passes
     - passes
     - same at the pins whenever rst_n is low for its 64-cycle minimum
   * - idle state dispatches while an answer is held
     - passes
     - passes
     - same under the 64-cycle minimum, since the request falls long before rst_seq does
   * - request synchronizer reset by rst_seq again
     - passes
     - passes
     - the acknowledge then falls at E19 at the earliest, 2.5 hclk cycles after the last answer, which the hclk side has always taken by then
   * - response fields loaded on every finished access
     - passes
     - passes
     - equivalent at the pins: no access can finish while an answer is held, and an unanswered one ends with ERROR
   * - acknowledge cleared by rst_seq, as in release 1.1
     - passes
     - passes
     - with the pin-register cut-off the acknowledge lives two hclk periods at least, which the synchronizer catches
   * - acknowledge cleared only in the ACK state
     - fails (sample_reset: a transfer never completes)
     - fails (time-out)
     - caught
   * - answers stopped at rst_sync instead of the pin register
     - passes
     - fails (answers two edges after rst_n is sampled low)
     - the late answers still end within 40 edges, so only the internal acknowledge shows them

The four that neither test catches are equivalent at the pins under the specification's rst_n minimum and hclk period; two of them (the request synchronizer's reset and the acknowledge cleared by rst_seq) rest on a margin of about 2.7 ns that only a slower hclk would use up. These mutants were run in copies outside the repository and are not part of CI.

The ECO stage
-------------

``eco/netlist_patch.py`` compares release 1.1's routed netlist with the patched RTL's synthesis by simulation with equal register values (6,144 patterns, every endpoint): the 36 register inputs that the RTL change alters (ack_q, response_error_q, response_rdata_q, state_q[0] and the request synchronizer's first stage) differ, and nothing else. It copies their input logic, takes every signal that the routed netlist already carries from the net of the old logic beside it, and sweeps the cells left without a load. The change list adds 161 gates, removes 190 cells and reconnects 36 register inputs; the script checks the edited netlist against the patched synthesis by simulation and refuses a list with one input left open (``make eco-netlist-fault``).

The layout stage (``tools/eco.mk``, scripts in ``eco/``) applies the list to release 1.1's final database, places each new cell on the free site nearest the mean of its placed drivers and loads, with the fewest held M1 and M2 shapes over it and every start cell locked, and adds repeaters where a new net runs over 100 um. The changed nets are then routed in a scratch session from the DEF in which every other net is special wiring, the clock nets with their non-default spacing, and their wiring is spliced back. A first attempt placed the new gates beside their loads in the west column, 225 um from the channels' read data registers in the middle of the top, and left 258 pins over the slew limit at SS; placing them between drivers and loads and adding repeaters before routing cleared every slew and capacitance item. Timing is then repaired one corner and sign-off mode a session, in the flow's order (slow func with setup, slow shift, fast func, fast shift), on sign-off's parasitics of the ECO'd layout for the first session and, for the later ones, on the same extraction of their own input (``eco/parasitics_corrected.tcl``), with only the ECO's cells and nets open to change. The sessions added 14 cells.

Before any timing repair the wiring of the ECO'd layout was compared with release 1.1's (``make eco-wiring``, and again on the repaired layout): every clock net (196), the three nets from the rst_n pin to its register, both supplies and every other unchanged net (7,639) keep their pins and wiring, shape for shape. The comparison fails on a copy with one point of the hclk root net moved by a track (``make eco-wiring-fault``).

Before and after
----------------

Release 1.1 is R10 with its sign-off F9 (tile); release 1.2 is the ECO'd tile of E1 with its sign-off tile_eco. Slacks are sign-off's least over all paths of the mode and corner, in ps; flat timing and the clock report are the project's own scripts on the flow's extraction. Hold buffers are components named ``hold*``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R10)
     - release 1.2 (E1)
   * - cells added, removed, resized, moved (sign-off frozen)
     - 
     - 286 (161 gates, 111 repeaters, 14 by repair), 190, 0, 0
   * - nets rerouted (sign-off frozen)
     - 
     - 780 (590 routed, 190 removed)
   * - standard cells at the top, cell area
     - 7,311, 935.4 um2
     - 7,407, 940.0 um2
   * - hold buffers at the top
     - 1,756
     - 1,765
   * - setup func SS / TT / FF
     - +96.1 / +180.7 / +226.6
     - +44.7 / +180.7 / +226.6
   * - hold func SS / TT / FF
     - +7.8 / +15.0 / +15.1
     - +7.8 / +15.0 / +14.7
   * - setup shift SS / TT / FF
     - +1537.4 / +1638.2 / +1693.8
     - +1537.4 / +1638.2 / +1693.8
   * - hold shift SS / TT / FF
     - +21.3 / +25.7 / +15.1
     - +21.3 / +25.7 / +14.7
   * - rst_n to its pin register, hold at SS
     - +7.8
     - +7.8
   * - flat timing func, SS setup / hold, FF setup / hold
     - +22.0 / +14.4, +142.4 / +12.0
     - +3.1 / +14.4, +142.4 / +12.0
   * - flat timing shift, SS setup / hold, FF setup / hold
     - +1536.3 / +14.4, +1693.3 / +12.0
     - +1536.3 / +14.4, +1693.3 / +12.0
   * - reset chain steps at SS (top, partitions)
     - up to 55.4, 56.1
     - up to 55.4, 56.1
   * - top level of the chain before the sequencer reset register, SS
     - 114.1
     - 114.1
   * - crossing pairs, SS (limit 120)
     - 3,481, up to 117.5
     - the same 3,481 up to 117.5, and 34 new at up to 256.4 (fail)
   * - static IR drop of the tile, VDD / VSS
     - 0.47% / 0.49%
     - 0.47% / 0.49%
   * - power of the tile on the workload
     - 143.26 mW
     - 143.27 mW

The new path from the rst_n pin register to the response registers sets the tile's setup at SS (+44.7 ps at sign-off, +3.1 ps in flat timing on the flow's extraction): it is launched by clk_smp and captured by clk_seq one clk_smp period later, and runs 250 um from the pin register in the south-west corner through three repeaters. The same path is the clock report's open item: the pin register hangs on the reset chain at its written offset, 256.4 ps ahead of the sequencer tree at SS (200.7 ps at TT, 171.9 ps at FF), against the 120 ps that the plan allows a crossing pair. Its hold is met at every corner. Every other figure of the clock report is release 1.1's. Sign-off's last hold miss before repair (-13.6 ps at FF in shift, from the hclk side's request register to the request synchronizer, whose reset gate the change removed) was mended by the fast shift session.

.. image:: pictures/r11_eco_area.png

The picture shows the north band of the top (x from 0 to 300 um, y from 215 um to the die's edge) with the ECO's cells in red, the cells it removed in blue outline, start cells grey and the partitions dark (``scripts/eco_picture.py``).

::

    PASS  frozen       7 of 7 items passed, 42 s
            note: placement: frozen.except allows 190 changes
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  slack        36 of 36 items passed, 48 s
    PASS  electrical   13 of 13 items passed, 48 s
    PASS  drc          3 of 3 items passed, 938 s
    OPEN  levels       0 of 1 items passed, 0 s
    clocks slow: partition skew 25.0 ps (top clk_seq), tile skew 25.0 ps (clk_seq), 3515 crossing pairs |d| up to
      256.4 ps, reset steps up to 56.1 ps, insertion clk_smp 651 (+1), clk_seq 738 (-27), clk_dac 753 (-12): FAIL (1 items)
    PASS every net outside the changed list, every clock net and every watched net has the same pins and wiring


Extraction of the sequencer tree
--------------------------------

Sign-off reads the top's sequencer tree 12.9 to 18.5 ps later at FF than the flow's own extraction (mean 16.4 ps over its 942 sinks; 13.3 ps at the sequencer reset register, and 21.7 ps of hold on the worst path into the tree, the "about 22 ps" of release 1.1's hold guard). Both extractions give the same resistance within 0.3 to 1.6% on every trunk net and nearly the same total capacitance. Sign-off's extraction keeps each straight wire as one resistor and puts its whole coupling capacitance on the far node, while the flow's splits a wire into pieces of about 50 ohm and spreads the capacitance along them. On the long trunks this adds Elmore delay: ``clknet_1_0_0__1385_`` (M5, 155 um) has one 2,245.6 ohm resistor with 4.53 fF of coupling at its end, about 5 ps, and its wire delay is 27.6 ps at sign-off against 23.6 ps in the flow.

.. list-table:: Trunk nets with the largest difference, FF
   :header-rows: 1

   * - net
     - layer, length
     - R flow / sign-off (ohm)
     - C flow / sign-off (fF)
     - wire delay flow / sign-off (ps)
   * - ``clknet_2_0_0__1385_``
     - M6, 213 um
     - 3187 / 3200
     - 27.8 / 28.9
     - 19.18 / 24.07
   * - ``clknet_1_0_0__1385_``
     - M5, 155 um
     - 2893 / 2900
     - 16.0 / 16.1
     - 23.58 / 27.63
   * - ``clknet_0__1385_``
     - M7, 150 um
     - 2042 / 2049
     - 15.4 / 16.4
     - 17.07 / 18.71
   * - ``clknet_5_0__f__1385_``
     - M7, 137 um
     - 2521 / 2552
     - 18.7 / 20.2
     - 10.66 / 12.40
   * - ``clknet_3_1_0__1385_``
     - M7, 55 um
     - 857 / 863
     - 7.8 / 8.7
     - 3.86 / 5.53

Moving half of each long resistor's far-node coupling back to its near node in sign-off's own SPEF cut the mean difference from 16.4 to 3.7 ps; the rest is coupling that sign-off finds on the trunk. Layer and via resistance, the corner model, the non-default rule and coupling taken as ground were each ruled out (both sides treat them alike). Sign-off also finds about 19% less capacitance a micron on M2 (0.176 against 0.217 fF/um), so short data wires are faster at sign-off. ``eco/parasitics_corrected.tcl`` extracts a session's layout with OpenROAD's extractor and the platform's rules and cut resistances; on release 1.1's final database its SPEF equals sign-off's but for the date, and the router's timing on it lies within 0.25 ps of sign-off's at the tree's sinks and within 0.8 ps on the 181 hold endpoints into the tree. The ECO's later repair sessions use it; release 1.1's flow and its 25 ps guard are unchanged. ``eco/extraction/run.sh`` repeats the trace; shift mode and the channel's trees were not traced.

Release run
-----------

R11 ran ``make signoff`` on a clean checkout of 2ac6f63 with an empty HOME and empty build folder, with the locked limits beside the checkout. It rebuilt release 1.1's channel and tile byte for byte as R10 built them (final databases and netlists compared), and the ECO'd tile byte for byte as E1 built it (database, DEF, netlist, lists of changed nets and cells), so E1's hand-off check holds for R11's layout.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
   * - R11, whole sign-off
     - channel
     - OPEN: 28 passed, sdc open (the ``tool:`` row, tried again with sign-off 1.6d, same item)
   * - R11, whole sign-off
     - tile (release 1.1)
     - OPEN: 30 passed, levels open
   * - R11, whole sign-off
     - tile_eco (release 1.2)
     - OPEN: 31 passed, levels open; frozen, equiv, rtl, goals, faults and record pass
   * - F11, ``--release``
     - channel
     - FAIL on sdc alone, 28 passed
   * - F11, ``--release``
     - tile_eco
     - FAIL on levels alone, 31 passed

R11 took 94 minutes and ended with exit status 2 for one own check alone. Release 1.1's own checks on its rebuilt layouts all pass, as in R10. On the ECO'd tile (``make eco-checks``) the wiring comparison, scan flush (40 chains), four-state reset check, divider phase (seeds 1 to 3), utilization and outline, M7 reservation (5,119 of 6,642 tracks clear), IR sum (VDD 0.851%, VSS 0.846%), feedback latency (16 cycles), SLVT share (2.2%) and flat timing in both modes at SS and FF pass; the per-domain clock report fails at SS, TT and FF on the 34 new crossing pairs alone (256.4, 200.7 and 171.9 ps), the open item above:

::

    clocks slow: partition skew 25.0 ps (top clk_seq), tile skew 25.0 ps (clk_seq), 3515 crossing pairs |d| up to
      256.4 ps, reset steps up to 56.1 ps, insertion clk_smp 651 (+1), clk_seq 738 (-27), clk_dac 753 (-12): FAIL (1 items)
    ECO'd tile: 7 passed, 1 failed

The hand-off views of the ECO'd tile (``make eco-views eco-handoff eco-handoff-check``) were built and checked on E1's layout, the same bytes as R11's: the layout check passes at both levels, the SDC of each mode and corner stands alone (12 of 12), and the Liberty passes at SS, TT and FF, at most +9.0 ps pessimistic (the DAC words' late arcs at SS, as in release 1.1) and with AHB setup within 0.9 to 1.1 ps. The channel's hand-off files equal release 1.1's, which the manifest checks file by file. The hand-off's own clock report carries the same crossing item.


Not run or not checked
----------------------

- The ECO's sessions repair only the ECO's own cells and nets; the rst_n pin register's input path keeps release 1.1's +7.8 ps of hold at SS.
- The flat timing of the ECO'd tile reads the flow's own extraction, which finds the new path from the rst_n pin register to the response registers (clk_smp to clk_seq, one clk_smp period) 3.1 ps inside its limit at SS, where sign-off gives the tile +44.7 ps.
- Simulation cannot show an answer raised at the clk_seq edge that coincides with E0 (Design plan), so the directed test's latest OKAY (37 edges) is half an edge short of the derived worst case.
- The mutants of the new logic ran outside the repository and outside CI.
