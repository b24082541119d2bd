# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile](runs/pictures/tile_final.png)

**Release 1.0** is commit b3cf3af: `make signoff` on a clean checkout of it reproduced every figure below (`runs/release_1_0.rst`). The design is **not signed off**. Both levels are laid out on the frozen outline and have run through the whole sign-off (runs R4 and F3). The channel's run ends OPEN on one item alone, a `tool:` row: a partition run cannot trace the divided clocks through the top's loop-back, so sign-off counts their measured source latency as help, and flat timing of the tile stands in. The tile's run ends OPEN on its levels check alone, which waits for the channel's PASS. Every other check of both runs passes, DRC, LVS, IR drop, power, gate-level simulation and equivalence among them. Of the project's own checks, all pass except flat timing of rst_n at SS. The figures below come from runs R4 and F3 (commit c6079d2, layouts from the flow of 151a32a), whose final netlists and parasitics the release build gives again byte for byte; `runs/r4_closure.rst` records them. The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | PASS | channel OPEN (sdc tool row, 27 pass), tile OPEN (levels, 29 pass) | F3 |
| channel setup, func, SS/TT/FF | >= 0 | +10.9 / +80.9 / +119.2 ps | F3 |
| channel hold, func and shift, SS/TT/FF | >= 0 | +38.2 / +25.6 / +16.9 ps in both modes | F3 |
| tile setup, func, SS/TT/FF | >= 0 | +55.6 / +147.1 / +190.3 ps | F3 |
| tile hold, func / shift, SS/TT/FF | >= 0 | +59.1 / +35.0 / +19.7 ps; +59.1 / +29.0 / +1.7 ps | F3 |
| clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass at both levels | F3 |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided, each mean within 30 ps | clk_smp 659 (top 632, channels 653 to 663), clk_seq 749 (742 to 767), clk_dac 756 (749 to 760) ps | own clock report on R4 |
| skew, SS | 60 ps a domain in a partition, 120 ps across the tile | partitions 24.6 ps, top clk_seq 15.4 ps; tile 43.8 ps | own clock report on R4 |
| crossing register pairs, offset included | <= 120 ps | 50 to 108 ps at SS over 3,481 pairs, top reset 94.5 ps | own clock report on R4 |
| reset chain steps | <= 60 ps (plan) | 76 to 100 ps (missed) | own clock report on R4 |
| flat timing, func and shift, SS and FF | >= 0 | func SS setup -83.6 ps (rst_n only); func FF +82.7 / +17.2 ps; shift hold +38.6 (SS), +17.2 ps (FF); DAC, feedback and start budgets +72 to +181 ps | own flat timing on R4 |
| DRC, LVS | clean | pass at both levels | F3 |
| static IR drop | 3% per rail, summed over both levels | VDD 0.31% + 0.59% = 0.91%, VSS 0.38% + 0.60% = 0.98% | F3, own check ir-sum |
| power on the workload | none | channel 33.2 mW (macros 28.8 mW), tile 143.2 mW | F3 |
| die area | channel <= 22,160 um2, tile <= 113,860 um2 | 22,156 and 113,856 um2 | F3 goals |
| partition utilization | 62% as OpenROAD counts it | 62.67% final, 91.584 x 241.92 um | own check utilization on R4 |
| channels between partitions, tile aspect | <= 12 um; about 1.6:1, long edge south | 11.52 um; 425.088 x 267.84 um (1.587) | own check utilization on R4 |
| M7 left to the chip over the tile | a third of the tracks | 5,092 of 6,642 tracks clear of the tile, at least 2,214 needed | own check m7-reservation on R4 |
| SLVT share, routed | <= 32% | channel 16.0%, tile 2.8% | own check on R4 |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | F3 bench |
| feedback latency | <= 18 clk_seq cycles | 16 | F3 bench, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,867 at NUM_GEN 4 | F3 |
| scan chains | flushed at both levels, every flop on scan_clk | 8 and 40 chains intact, 109 to 1,109 flops; every root mux follows scan_clk | own check scan-flush on R4 |
| divider phase, four-state reset | all nine in phase; no control output unknown | pass on the final netlists, with a return from scan | own checks on R4 |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 in control; 90% | pass; channel 29 and 17, tile 29 and 18; 99.3% lines, 99.1% branches | F1, F3 |
| equivalence of the final netlists to the RTL | proved | channel and tile proved, with scan_en at 0 (channel also scan_mode at 0) | equiv-LEVEL-final, F3 |
| hand-off views of the tile | LEF equal to the GDS; Liberty within 20 ps of flat timing and at most 5 ps optimistic, SS and FF | LEF and GDS agree on the outline, the layers and 753 signal pins (channel 345); the Liberty is nowhere optimistic and at most 9.2 ps pessimistic (AHB setup, SS); dacN_clk and fb_clk have no arc in the view | own check handoff-check on R4 |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen), the self-checking testbench and reference model with mutants and coverage, constraints by level and mode, synthesis and equivalence, scan with the chain flush, both levels through clock tree, routing, a repair stage on the routed database and GDS on the frozen outline, the clock structure against the insertion, skew and crossing targets, shift-mode timing, the hand-off views, and every sign-off check but the two below.

Open:

- The channel's `sdc` check (`tool:` row in `signoff/pending`): sign-off counts the divided clocks' measured source latency as help. Flat timing of the tile in both modes at SS and FF stands in, and passes for every path of the loop.
- The tile's `levels` check, which waits for the channel's PASS and so stays open for the reason above alone.
- Flat timing of rst_n at SS, -83.6 ps. Flat timing counts the rst_n budget from the tile-wide clk_smp mean, and sign-off, which sees the top alone, from the mean of the top's own clk_smp registers with the reset chain, about 120 ps earlier; four hold buffers, which sign-off's FF hold needs for the clock OCV on the register's own latency, add 125 ps at SS. On the sample root (F1) the register failed sign-off's port skew and flat setup by 239.5 ps; on the chain at the top's mean (R4) it passes sign-off and misses flat setup. No position within sign-off's 33 ps of its mean meets flat timing with the 333 ps budget.
- The reset chain's steps are 76 to 100 ps against the plan's 60 ps. The span from the divider tap to the step that the divided resets sample is the divided path less the crossing lead, about 350 ps, and four levels cannot cover it in 60 ps steps with the partition's divided tree of 260 ps.
- Hold buffers: the top holds 4,569 of its 10,231 cells. Most sit on paths that sign-off finds at least 50 ps from a hold miss at FF, because the flow repairs both corners in one session, where a divided clock takes the slow corner's latency up to its divider at the fast one too. They cost area, not timing. The channel's 5,711 were not analysed.
- The flow's estimate at the tree stage comes out 12 to 40 ps later than the routed tile, which the tile's targets carry as a fixed allowance (CLOCK_ROUTE_ALLOWANCE).

Known weaknesses:

- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- The load bridge clears its acknowledge on the sample reset. If the sample side answers less than about one hclk period before its reset, the transfer may end with ERROR although the write took place. The bench cannot provoke this at the pins.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The abstracts block every layer over the block but for windows of 0.15 um round each signal pin (scripts/abstract_pin_windows.py) and, in the tile's, the M7 stripes kept free for the chip. The windows were checked by the router's pin access and by the tile's DRC and LVS.
- The tile's Liberty carries no on-chip variation on its clock-to-output arcs, while its setup and hold arcs do; the hand-off check applies sign-off's 5% derates on the view's side. The chip must derate the view's cell delays the same way, or those arcs are about 50 ps optimistic at SS.
- The tile's GDS holds most of the channel's kit cells twice, once from the kit and once from the channel's GDS, with identical geometry, and shapes of the abstract and the GDS reach 23 nm past the die edge. The handed-off constraints source sign-off's own helper (/opt/signoff/sdc.tcl). The DEF and GDS bytes differ between two builds from one source, while the databases, netlists, views and SPEF are identical. The hand-off check compares neither the typical corner nor the shift-mode arcs.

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
