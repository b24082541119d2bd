# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile](runs/pictures/tile_final.png)

The design is **not signed off**. Both levels are routed to GDS with no router DRC, and the whole sign-off has run on both (run F1). The channel passes 25 of its checks and the tile 22, among them setup and hold in the functional mode at every corner, DRC, LVS, IR drop, gate-level simulation and equivalence; it fails shift-mode hold, and the divided clocks' source latency, which sign-off counts as help, is a listed tool item. Every miss stands in `signoff/pending` with its figure and cause. The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the runs named in the last column (see `runs/README.rst`). F1 is the whole sign-off on the layouts of R2, built from commit ac17a9f with the tool include of afd4aab.

| target | limit | measured | run |
|---|---|---|---|
| channel setup, functional, SS/TT/FF | >= 0 | +17.8 / +95.3 / +125.7 ps | F1 |
| channel hold, functional, SS/TT/FF | >= 0 | +10.2 / +4.6 / +0.6 ps | F1 |
| channel hold, shift | >= 0 | -189 ps at SS, 405 endpoints (open); -195 ps on R3 | F1, F2 |
| channel clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass, 16 of 16 | F1 |
| channel clock insertion from its clk_smp pin, SS | 650 ps less the top's trunk | clk_smp 590 ps, clk_seq 720 ps, clk_dac 729 ps | F1 |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided | clk_smp 724 ps (channels 705 to 733), clk_seq 853 ps, clk_dac 866 ps | own clock report on R2 |
| skew | 60 ps a domain in a partition, 120 ps across the tile | partitions 4.6 to 54.9 ps, top clk_seq 130 ps; tile clk_smp 123.9 ps, clk_seq 130 ps | own clock report on R2 |
| flat timing, func | >= 0 | SS setup -239.5 ps (rst_n pin register only), FF hold +10.6 ps; DAC, feedback and start port budgets +58 to +177 ps | own flat timing on R2 |
| channel DRC, LVS | clean | 0 violations; LVS pass | F1 |
| static IR drop | 3% per rail, summed over both levels | channel 0.31% (2.1 mV); the tile's drop check stops on its power limit, so the own IR-sum check fails | F1 |
| channel power on the workload | none | 32.9 mW, of which macros 28.8 mW | F1 |
| tile router DRC, setup and hold in the flow | 0, >= 0 | 0; setup positive on every clock; hold -21.6 ps on scan_clk | R3 |
| tile sign-off timing on R3 | >= 0 | functional setup -0.5 ps (rst_sync to channel 3), shift hold -118 ps, shift output hold -66 ps; electrical, SDC, crossings pass | F2 |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | bench run workload |
| feedback latency | <= 18 clk_seq cycles | 16 | bench run feedback, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 43,003 at NUM_GEN 4 | F1 |
| SLVT share, routed | <= 32% | channel 11.3%, tile 0.2% | R2 |
| partition utilization | 62% at RTL freeze | 59.8% final; the 62% outline is 91.584 x 241.92 um | R2, rtl_freeze |
| channel width between partitions | <= 12 um | 11.52 um | R2 |
| M7 left to the chip over the tile | a third of the tracks | 2,268 tracks under the keep-free pattern, none used; 5,045 of 6,804 clear of the tile's wires | own check m7-reservation on R2 |
| tile outline | about 1.6:1, long edge south | 435.456 x 272.16 um (1.60) | R2 |
| scan chains | flushed at both levels | 8 and 40 chains intact, 109 to 1,109 flops | own check scan-flush, R2 |
| divider phase | all nine in phase | pass on RTL and on the final netlists, with a return from scan | own checks |
| four-state reset | no control output unknown after reset | pass on RTL, synthesized and final netlists | own checks |
| testbench | every run passes | 11 runs pass at both levels | F1 bench |
| mutants | 26 of 30, and 14 of 20 in control logic | channel 29 and 17, tile 29 and 18 | F1 mutants |
| coverage | 90% of lines and branches | 99.3% lines, 99.1% branches at both levels | F1 coverage |
| equivalence of the final netlists to the RTL | proved | channel and tile proved, with scan_en at 0 (channel also scan_mode at 0) | equiv-LEVEL-final |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen), the self-checking testbench and reference model with mutants and coverage, constraints by level and mode, synthesis and equivalence of the synthesized and final netlists, scan insertion with a flushed chain check, both levels through clock tree, routing, a repair stage on the routed database and GDS, the channel's views, and the project's own checks listed under Use.

Open, each in `signoff/pending`:

- Shift-mode hold at both levels. scan_clk enters the divided root muxes' test inputs directly and reaches the sequencer tree about 150 ps before the sample tree, whose root carries the functional delay buffers; the flow leaves scan flops' D paths out of hold repair. The fix is a delay on scan_clk at those test inputs that matches the functional offset.
- The divided clocks' measured source latency in the channel's constraints, which sign-off counts as help (a `tool:` row). Without it sign-off times clk_smp to clk_dac 220 ps early (-221 ps). Flat timing of the tile stands in for that check.
- Insertion delay and skew across the tile: the channel's own trees take 590 ps (clk_smp) and 720 ps (divided) at SS, so the flat clock report finds 724 ps (clk_smp) and 853 to 866 ps (divided) from the tile pin, against 650 and 765 ps, and tile-wide skew of 123.9 ps (clk_smp) and 130 ps (clk_seq, from the top's own tree) against 120 ps.
- At the tile: the rst_n port register's clock is 143 ps from its mean (port skew), rst_sync to the farthest partition misses setup by 0.5 ps, the forwarded DAC and feedback clocks are timed as data in shift, the load bridge's held fields miss shift hold (-118 ps), and the tile's power and IR checks stop because the specification's tile limits give a power to fakeram_256x128, which only the partitions hold. The tile's whole run F1 had not finished its DRC when this was written.
- The frozen outline (91.584 x 241.92 um) is not yet in the flow settings.

Known weaknesses:

- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- The load bridge clears its acknowledge on the sample reset. If the sample side answers less than about one hclk period before its reset, the transfer may end with ERROR although the write took place. The bench cannot provoke this at the pins.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The flow's repair on the routed database undoes rounds whose worst endpoint does not improve, so one unrepairable endpoint (rst_sync to the first reset step in shift) holds back the channel's other hold repair.
- The abstract of the channel blocks every layer over the block, and the flow cuts a window of 0.15 um round each signal pin for the top's router (scripts/abstract_pin_windows.py). The windows were checked only by the router's pin access and by the tile's sign-off DRC and LVS.

## Use

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, the divider-phase and four-state reset simulations on the RTL, synthesis and an equivalence proof of each level, both levels through placement, clock tree, detailed routing and the repair on the routed database, the equivalence of each level's final netlist, the floorplan, SLVT, slack and router-DRC checks against `signoff/pending`, the scan flush, four-state and divider-phase checks on the final netlists, the failing cases of those and of the floorplan, SLVT, utilization, M7, IR-sum, feedback-latency and equivalence checks, and `signoff run --early` on both placed levels. `make signoff` rebuilds both levels to GDS, runs the whole sign-off of the channel and then the tile, and the own checks on their final layouts (scan flush, four-state reset, divider phase, utilization and outline, M7 reservation, IR sum, feedback latency, SLVT share, flat timing of the tile and the per-domain clock report). The flat timing and clock report's failing cases are `make flat-timing-fault` and `make clock-report-fault`, outside CI.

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
