Runs
====

Each run that decided something has a record beside this table. ``signoff.csv`` holds the main figures of the latest release, which sign-off's record check compares a run with; ``scripts/record_figures.py`` writes it from the sign-off reports. A run is named by its stage and a number, and its record names the commit it was made from. Slacks are in ps, setup at the slow corner and hold at the fast one, with ideal clocks before the tree. Overflow is the global placement's final figure. Area is the core area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1
     - channel, tile
     - synthesis
     - channel 1, tile -21 (synthesis estimate)
     -
     -
     -
     -
     -
     - First synthesis counts
   * - P1
     - channel
     - placement
     - 20.5 (clk_smp)
     - 0
     - -1.4 (clk_smp)
     - 0.099
     - not run
     - 22,977
     - First placement of both levels
   * - P1
     - tile
     - placement
     - -294.7 (clk_smp, scan_out ports only)
     - not read
     - 5.9 (clk_seq)
     - 0.099
     - not run
     - 118,514
     - First placement of both levels
   * - R1
     - channel
     - detailed routing
     - 3.4 (clk_seq)
     - not read
     - -25.4 (clk_seq), -83.6 (scan_clk)
     - 7 edges, all with free tracks
     - 0
     - 22,977
     - First routing of the channel with its own clock structure
   * - P2
     - tile
     - placement, with the routed channel's views
     - 254.5 (clk_smp)
     - 0
     - every clock positive
     - not read
     - not run
     - 118,514
     - this table; a clean checkout of commit ae1456f, which also gave R1's figures again
   * - R2
     - channel
     - GDS, with the repair on the routed database
     - 0.8 (clk_dac), flow timing
     - 0
     - -50.5 (scan_clk, rst_sync to the first reset step), -0.6 (clk_dac)
     - not read
     - 0
     - 22,977
     - First full pass of both levels
   * - R2
     - tile
     - GDS, with the repair on the routed database
     - 7.7 (clk_smp), flow timing
     - 0
     - -5.9 (scan_clk)
     - not read
     - 0
     - 118,514
     - First full pass of both levels
   * - F1
     - channel
     - whole sign-off of R2
     - 17.8 (func, SS)
     - 0
     - -189 (shift, SS); functional +0.6 at FF
     - 
     - 0 (DRC deck)
     - 22,977
     - First full pass of both levels
   * - F1
     - tile
     - whole sign-off of R2
     - see the record
     - 
     - -205 (shift, SS)
     - 
     - see the record
     - 118,514
     - First full pass of both levels
   * - R3
     - channel
     - GDS, scan_clk buffered
     - 0.5 (clk_dac), flow timing
     - 0
     - -48.5 (scan_clk, the same path)
     - not read
     - 0
     - 22,977
     - First full pass of both levels
   * - R3
     - tile
     - GDS, scan_clk repeaters, shift budgets of 4 ns
     - 6.7 (clk_smp), flow timing
     - 0
     - -21.6 (scan_clk)
     - not read
     - 0
     - 118,514
     - First full pass of both levels
   * - F2
     - tile
     - sign-off's timing, electrical, clock, SDC, structure and crossing checks on R3
     - -0.5 (func, SS, rst_sync to channel 3)
     - 
     - -118 (shift, SS)
     - 
     - 
     - 118,514
     - First full pass of both levels
   * - B2
     - channel, tile
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Bench hardening against the surviving mutants
   * - R4
     - channel
     - GDS on the frozen outline, new clock structure
     - 12.2 (clk_seq), flow timing
     - 0
     - 17.2 (clk_smp and scan_clk)
     - not read
     - 0
     - 22,156
     - Closure on the frozen outline
   * - R4
     - tile
     - GDS on the frozen outline, new clock structure
     - 38.3 (clk_seq), flow timing
     - 0
     - 15.2 (scan_clk_seq)
     - not read
     - 0
     - 113,856
     - Closure on the frozen outline
   * - F3
     - channel
     - whole sign-off of R4
     - 10.9 (func, SS)
     - 0
     - 16.9 (FF, both modes)
     -
     - 0 (DRC deck)
     - 22,156
     - Closure on the frozen outline
   * - F3
     - tile
     - whole sign-off of R4
     - see the record
     -
     - see the record
     -
     - see the record
     - 113,856
     - Closure on the frozen outline
   * - release 1.0
     - channel, tile
     - ``make signoff`` on a clean checkout of b3cf3af
     - as F3
     - 0
     - as F3
     -
     - pass at both levels
     - 22,156 and 113,856
     - Release 1.0
   * - R5
     - channel
     - GDS, reset chain in five equal levels
     - 20.0 (flow timing)
     - 0
     - 15.1 (scan_clk)
     - not read
     - 0
     - 22,156
     - Reset chain and rst_n
   * - R5
     - tile
     - GDS, reset chain in five equal levels, rst_n without delay cells
     - 63.3 (flow timing)
     - 0
     - 14.8 (scan_clk_seq)
     - not read
     - 0
     - 113,856
     - Reset chain and rst_n
   * - F4
     - channel
     - whole sign-off of R5
     - 25.7 (func, SS)
     - 0
     - 14.2 (FF, both modes)
     -
     - 0 (DRC deck)
     - 22,156
     - Reset chain and rst_n
   * - F4
     - tile
     - whole sign-off of R5
     - 90.4 (func, SS)
     - 0
     - 11.4 (shift, FF)
     -
     - 0 (DRC deck)
     - 113,856
     - Reset chain and rst_n
   * - R6
     - channel, tile
     - GDS, hold repair by corner and mode, margins of 10 ps
     - channel 15.9, tile 58.6 (sign-off slack check)
     - 0
     - channel 7.5 (FF), tile 0.3 (shift, FF)
     - not read
     - not run
     - 22,156 and 113,856
     - Hold repair by corner and mode
   * - R7, F6
     - channel
     - ``make signoff`` on a clean checkout of 51416e6, stopped after the channel's sign-off
     - -6.2 (func, SS)
     - -11.5 (2 endpoints)
     - 8.5 (FF, both modes)
     - not read
     - 0 (DRC deck)
     - 22,156
     - Hold repair by corner and mode
   * - R8
     - channel, tile
     - GDS, rerun from the tree in a build folder of its own; shift budgets by tree, top hold guard, reset chain step limit
     - channel 27.3, tile 94.0 (sign-off slack check)
     - 0
     - channel 8.7 (FF), tile 11.5 (func, SS)
     - not read
     - not run
     - 22,107 and 113,626 (core)
     - Release 1.1: hold recovery
   * - R9, F7, F8
     - channel, tile
     - ``make signoff`` on a clean checkout of 9ca663d (first cut of release 1.1), then ``signoff run --release`` at both levels
     - channel 27.3, tile 96.1 (func, SS)
     - 0
     - channel 8.7 (FF), tile 4.8 (func, SS)
     - not read
     - 0 (DRC deck)
     - 22,107 and 113,626 (core)
     - Release 1.1: hold recovery
   * - X2
     - tile
     - GDS, rerun from global route on R9's layouts in a build folder of its own; reset chain trimmed on the routed database, hand-off views with a gate's inputs timed one at a time
     - tile 96.1 (sign-off slack check)
     - 0
     - tile 7.8 (func, SS)
     - not read
     - not run
     - 113,626 (core)
     - Release 1.1: reset chain and hand-off Liberty
   * - R10, F9, F10
     - channel, tile
     - ``make signoff`` on a clean checkout of 627e68f (release 1.1), then ``signoff run --release`` at both levels
     - channel 27.3, tile 96.1 (func, SS)
     - 0
     - channel 8.7 (FF), tile 7.8 (func, SS)
     - not read
     - 0 (DRC deck)
     - 22,107 and 113,626 (core)
     - Release 1.1: reset chain and hand-off Liberty
   * - E1
     - tile (ECO)
     - release 1.2's ECO on R10's final tile database in the development build: change list, placement, held-net routing, repair sessions, whole sign-off tile_eco, own checks and hand-off check of the ECO'd tile
     - tile 44.7 (func, SS)
     - 0
     - tile 7.8 (func, SS)
     - not applicable
     - 0 (router and DRC deck)
     - 113,626 (core)
     - Release 1.2: load bridge ECO on release 1.1's tile
   * - R11, F11
     - channel, tile, tile (ECO)
     - ``make signoff`` on a clean checkout of 2ac6f63 (release 1.2): release 1.1 rebuilt, the ECO applied, sign-off of the channel, the tile and the ECO'd tile, own checks; then ``signoff run --release`` on the channel and the ECO'd tile
     - channel 27.3, ECO'd tile 44.7 (func, SS)
     - 0
     - channel 8.7 (FF), ECO'd tile 7.8 (func, SS)
     - not read
     - 0 (DRC deck)
     - 22,107 and 113,626 (core)
     - Release 1.2: load bridge ECO on release 1.1's tile
   * - E2
     - tile (ECO)
     - release 1.3's ECO on E1's final tile database in the development build: change list, placement, held-net routing, repair sessions, whole sign-off tile_cutoff, own checks, hop timing and hand-off check of the release 1.3 tile
     - tile 51.8 (func, SS)
     - 0
     - tile 7.7 (func, SS)
     - not applicable
     - 0 (router and DRC deck)
     - 113,626 (core)
     - Release 1.3: the load bridge's answer cut-off inside the crossing bound
   * - R12, F12
     - channel, tile (both ECOs)
     - ``make signoff`` on a clean checkout of 65f2c55 (release 1.3): release 1.1 rebuilt, both ECOs applied, sign-off of the channel and the release 1.3 tile, own checks; then ``signoff run --release`` on the channel and the release 1.3 tile
     - channel 27.3, release 1.3 tile 51.8 (func, SS)
     - 0
     - channel 8.7 (FF), release 1.3 tile 7.7 (func, SS)
     - not read
     - 0 (DRC deck)
     - 22,107 and 113,626 (core)
     - Release 1.3: the load bridge's answer cut-off inside the crossing bound
   * - R13
     - channel, tile
     - both levels from the RTL with the table owner mend, the load bridge patches folded in and the new shift constraints, release 1.1's flow: route, sign-off of both levels, own clock report and flat timing
     - channel 21.7, tile 5.1 (tree stage, func, SS)
     - 0
     - clock report FAIL: crossing pairs up to 132.0 ps, a step of 61.3 ps; flat timing passes
     - not read
     - 0 (router)
     - 22,107 and 113,626 (core)
     - Release 1.4: the table owner mend, shift constraints for gated registers, and both levels laid out again
   * - R14, R15
     - channel, tile
     - development layouts with the clock delays trimmed: R14 (channel offset 111, channel chain trim, allowance 45, lead 25), R15 (trim cells at roots, pins and tap, allowance 30); R15 signed off at both levels
     - R15 channel 18.7, tile 88.8 (func, SS)
     - 0
     - R14 clock report FAIL (crossing 121.9 ps); R15 PASS (crossing 119.0 ps)
     - not read
     - 0 (router and DRC deck)
     - 22,107 and 113,626 (core)
     - Release 1.4: the table owner mend, shift constraints for gated registers, and both levels laid out again
   * - R16
     - channel, tile
     - clean checkout of 19ea2d2: both levels to GDS, whole sign-off of both, own checks (make signoff stopped at the channel's record check, the rest run by hand)
     - channel 18.7, tile 45.6 (func, SS)
     - 0
     - channel 5.6 (shift, FF), tile 9.2 (func, SS)
     - not read
     - 0 (DRC deck)
     - 22,107 and 113,626 (core)
     - Release 1.4: the table owner mend, shift constraints for gated registers, and both levels laid out again
   * - R17, F13
     - channel, tile
     - ``make signoff`` on a clean checkout of 3cf528c (release 1.4) with an empty HOME and build folder; then ``signoff run --release`` on both levels
     - channel 18.7, tile 45.6 (func, SS)
     - 0
     - channel 5.6 (shift, FF), tile 9.2 (func, SS)
     - not read
     - 0 (DRC deck)
     - 22,107 and 113,626 (core)
     - Release 1.4: the table owner mend, shift constraints for gated registers, and both levels laid out again
