# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile](runs/pictures/r5_tile_final.png)

The design is **not signed off**. The figures in the table below come from runs R5 and F4, layouts from the flow of commit 0412e7e (`runs/r5_reset_chain.rst`). The flow at the head of the repository repairs hold one corner and one sign-off mode a session (`runs/r7_hold_sessions.rst`): it takes the channel's hold buffers from 5,706 to 3,911 and the top's from 4,522 to 743 (run R6), but `make signoff` on a clean checkout of commit 51416e6 (run R7) ends the channel's sign-off FAIL on setup at SS (-6.2 ps on two load-port endpoints), so the tile, the own checks and the release runs were not made on that flow. The RTL is frozen (`runs/rtl_freeze.rst`) and the testbench is locked.

## Releases

| release | commit | what changed | verdicts | run record |
|---|---|---|---|---|
| 1.0 | b3cf3af | both levels on the frozen outline, closure runs R4 and F3 | channel OPEN (sdc tool row), tile OPEN (levels); flat timing missed rst_n | `runs/release_1_0.rst` |
| R5 state | 9c2495b (layouts from the flow of 0412e7e) | five-level reset chain, rst_n budget | channel OPEN (sdc tool row), tile OPEN (levels), every own check passing | `runs/r5_reset_chain.rst` |
| 1.1 | not released | hold repair by corner and mode, rows inset from the die edge, one copy of each cell in the tile's GDS | channel FAIL (setup at SS, R7); tile not run | `runs/r7_hold_sessions.rst` |

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | PASS | channel OPEN (sdc tool row, 27 pass), tile OPEN (levels, 29 pass) | F4 |
| channel setup, func, SS/TT/FF | >= 0 | +25.7 / +91.1 / +114.6 ps | F4 |
| channel hold, func and shift, SS/TT/FF | >= 0 | +36.3 / +24.2 / +14.2 ps in both modes | F4 |
| tile setup, func, SS/TT/FF | >= 0 | +90.4 / +176.7 / +223.8 ps | F4 |
| tile hold, func / shift, SS/TT/FF | >= 0 | +14.4 / +20.9 / +18.7 ps; +51.2 / +31.9 / +11.4 ps | F4 |
| clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass at both levels; the partition's reset chain listed at written offsets (s0 39 ps before the sample mean at FF) | F4 |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided, each mean within 30 ps | clk_smp 668 (top 644, channels 663 to 672), clk_seq 751 (745 to 764), clk_dac 758 (754 to 762) ps | own clock report on R5 |
| skew, SS | 60 ps a domain in a partition, 120 ps across the tile | partitions 23.4 ps, top clk_seq 22.2 ps; tile 39.8 ps | own clock report on R5 |
| crossing register pairs, offset included | <= 120 ps | 71 to 106 ps at SS over 3,481 pairs, top reset 83.0 ps | own clock report on R5 |
| reset chain steps | <= 60 ps either way (plan) | partitions up to 59.1 ps, top up to 57.8 ps at SS | own clock report on R5 |
| flat timing, func and shift, SS and FF | >= 0 | func SS setup +18.0 ps (rst_n +26.2), hold +37.1 ps; func FF +131.5 / +15.5 ps; shift hold +37.1 (SS), +15.5 ps (FF); DAC, feedback and start budgets +72 to +176 ps | own flat timing on R5 |
| DRC, LVS | clean | pass at both levels | F4 |
| static IR drop | 3% per rail, summed over both levels | VDD 0.30% + 0.65% = 0.95%, VSS 0.31% + 0.53% = 0.84% | F4, own check ir-sum |
| power on the workload | none | channel 33.2 mW (macros 28.8 mW), tile 143.0 mW | F4 |
| die area | channel <= 22,160 um2, tile <= 113,860 um2 | 22,156 and 113,856 um2 | F4 goals |
| partition utilization | 62% as OpenROAD counts it | 62.59% final, 91.584 x 241.92 um | own check utilization on R5 |
| channels between partitions, tile aspect | <= 12 um; about 1.6:1, long edge south | 11.52 um; 425.088 x 267.84 um (1.587) | own check utilization on R5 |
| M7 left to the chip over the tile | a third of the tracks | 5,107 of 6,642 tracks clear of the tile, at least 2,214 needed | own check m7-reservation on R5 |
| SLVT share, routed | <= 32% | channel 14.5%, tile 3.0% | own check on R5 |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | F4 bench |
| feedback latency | <= 18 clk_seq cycles | 16 | F4 bench, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,867 at NUM_GEN 4 | F4 |
| scan chains | flushed at both levels, every flop on scan_clk | 8 and 40 chains intact, 109 to 1,109 flops; every root mux follows scan_clk | own check scan-flush on R5 |
| divider phase, four-state reset | all nine in phase; no control output unknown | pass on the final netlists, with a return from scan | own checks on R5 |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 in control; 90% | pass; channel 29 and 17, tile 29 and 18; 99.3% lines, 99.1% branches | F1, F3 |
| equivalence of the final netlists to the RTL | proved | channel and tile proved, with scan_en at 0 (channel also scan_mode at 0) | equiv-LEVEL-final on R5 |
| hand-off views of the tile | LEF equal to the GDS; Liberty within 20 ps of flat timing and at most 5 ps optimistic, SS and FF | LEF and GDS agree on the outline, the layers and 753 signal pins (channel 345); the Liberty is nowhere optimistic and at most 13.1 ps pessimistic (AHB setup, SS); dacN_clk and fb_clk have no arc in the view | own check handoff-check on R5 |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen), the self-checking testbench and reference model with mutants and coverage, constraints by level and mode, synthesis and equivalence, scan with the chain flush, both levels through clock tree, routing, a repair stage on the routed database and GDS on the frozen outline, the clock structure against the insertion, skew, crossing and reset-step targets, shift-mode timing, flat timing of the tile in both modes, the hand-off views, and every sign-off check but the two below.

Open:

- The channel's `sdc` check (`tool:` row in `signoff/pending`): sign-off counts the divided clocks' measured source latency as help. It was tried again with sign-off 1.6d, and with the divided clocks generated from the `_o` ports, which the timer cannot trace to the `_i` ports. Flat timing of the tile in both modes at SS and FF stands in, and passes for every path of the loop.
- The tile's `levels` check, which waits for the channel's PASS and so stays open for the reason above alone.
- Hold buffers: the R5 layouts hold 4,522 in the top's 10,120 cells and 5,706 in the channel (the earlier count of 4,597 of 10,197 and the SLVT share of 3.0% at the top were read from an earlier layout of R5; the final one gives 276 of 10,120, 2.7%). The flow at the head repairs hold by corner and mode and removes most of them, but its channel misses setup at SS by 6.2 ps after the fast corner's hold sessions (R7), and the top's last flow report on a clean checkout of 0e02f50, with 15 ps hold margins, reads -108.6 ps of hclk setup at SS, not yet checked by sign-off. Both stay open (`signoff/pending`).
- The flow's estimate at the tree stage comes out 12 to 40 ps later than the routed tile, which the tile's targets carry as a fixed allowance (CLOCK_ROUTE_ALLOWANCE).

Known weaknesses:

- The reset chain's steps are at most 59.1 ps against the plan's 60 ps in the partitions (R5), so a routed change of a few picoseconds can take one past the limit. The chain's registers in the partition are listed to sign-off as registers at written offsets, which takes s0, the rst_sync port register, out of the port window: it lies 19 ps before the sample mean at SS and 39 ps before it at FF, where the window is 33 ps.
- The rst_n budget's minimum of 60 ps is the project's choice, counted from the mean of the top's own clk_smp registers, and the integration notes pass it to the chip (section Sample reset).

- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- The load bridge clears its acknowledge on the sample reset. If the sample side answers less than about one hclk period before its reset, the transfer may end with ERROR although the write took place. The bench cannot provoke this at the pins.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The abstracts block every layer over the block but for windows of 0.15 um round each signal pin (scripts/abstract_pin_windows.py) and, in the tile's, the M7 stripes kept free for the chip. The windows were checked by the router's pin access and by the tile's DRC and LVS.
- The hand-off views are written so that every Liberty arc carries the 5% on-chip variation, early and late (the clock-to-output arcs are scaled after writing), and the chip applies no derate to them (integration notes). The hand-off SDC of each mode and corner names its port budgets' reference pins and sources no file; the divided clocks' source latency in the channel's SDC is still measured when it is loaded. The hand-off check compares the Liberty with flat timing at SS, TT and FF; there is no shift-mode view. These changes were checked on the R5 hand-off set only, not on a layout of the flow at the head.
- In the R5 layouts the tile's GDS holds most of the channel's kit cells twice, once from the kit and once from the channel's GDS, with identical geometry, and shapes of the abstract and the GDS reach 23 nm past the die edge, from the cells and rail vias of the rows on the south and north edges. The flow at the head stops the rows one row short of those edges and keeps one copy of each cell in the tile's GDS; neither has been through the hand-off check yet. The hand-off check now fails on shapes past the outline and on cells defined twice, and so fails on the R5 views. The DEF and GDS bytes differ between two builds from one source, while the databases, netlists, views and SPEF are identical.

## Use

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, the divider-phase and four-state reset simulations on the RTL, synthesis and an equivalence proof of each level, both levels through placement, clock tree, detailed routing and the repair on the routed database, the equivalence of each level's final netlist, the floorplan, SLVT, slack and router-DRC checks against `signoff/pending`, the scan flush, four-state and divider-phase checks on the final netlists, the failing cases of those and of the floorplan, SLVT, utilization, M7, IR-sum, feedback-latency and equivalence checks, and `signoff run --early` on both placed levels. `make signoff` rebuilds both levels to GDS, runs the whole sign-off of the channel and then the tile, and the own checks on their final layouts (scan flush, four-state reset, divider phase, utilization and outline, M7 reservation, IR sum, feedback latency, SLVT share, flat timing of the tile and the per-domain clock report). The flat timing and clock report's failing cases are `make flat-timing-fault` and `make clock-report-fault`, outside CI. `make handoff` builds the views that chip integration takes (database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the clock report at every corner and the clock scripts, with a manifest) under `build/handoff/`, and `make handoff-check` checks the tile's LEF against its GDS and its Liberty against flat timing; its failing cases are `make handoff-check-fault`. `doc/integration.rst` describes what the views hold.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools that the build calls, and which step each one runs, are described in `tools/README.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM simulation models |
| `tests/` | own simulations and their bad cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree and placement scripts |
| `scripts/` | own checks, pictures and generators |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
