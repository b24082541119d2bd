# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile, release 1.1](runs/pictures/r9_tile_final.png)

The design is **not signed off**. This README describes **release 1.1** (commit 9ca663d): `make signoff` on a clean checkout of that commit (run R9) ends the channel's sign-off OPEN on its `tool:` sdc row alone and the tile's OPEN on levels alone, and `signoff run --release` at both levels (run F8) lists exactly those items. It repairs hold one corner and one sign-off mode a session and takes the hold buffers from 5,706 to 2,604 in the channel and from 4,522 to 1,753 at the top (`runs/r9_release_1_1.rst`). Two own checks miss (see Open): the per-domain clock report finds steps of the top's reset chain at 60.2 and 61.8 ps at SS, where the plan allows 60 ps, and the hand-off check finds the tile's Liberty 20.8 ps pessimistic on six AHB address inputs at SS, where it allows 20 ps. Every figure below comes from R9 unless its run is named. The RTL is frozen (`runs/rtl_freeze.rst`) and the testbench is locked.

## Releases

| release | commit | what changed | verdicts | run record |
|---|---|---|---|---|
| 1.0 | b3cf3af | both levels on the frozen outline, closure runs R4 and F3 | channel OPEN (sdc tool row), tile OPEN (levels); flat timing missed rst_n | `runs/release_1_0.rst` |
| R5 state | 9c2495b (layouts from the flow of 0412e7e) | five-level reset chain, rst_n budget | channel OPEN (sdc tool row), tile OPEN (levels), every own check passing | `runs/r5_reset_chain.rst` |
| 1.1 | 9ca663d | hold repaired by corner and mode from a database without hold buffers, shift-mode port budgets against each port's own tree, rows inset from the die edge, one copy of each cell in the tile's GDS, stand-alone hand-off SDC, one OCV rule in the Liberty | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; own clock report misses a reset step by 1.8 ps, hand-off Liberty check by 0.8 ps | `runs/r9_release_1_1.rst` |

## Targets and results

| target | limit | measured (R9 unless named) | run |
|---|---|---|---|
| sign-off verdict | PASS | channel OPEN (sdc tool row, 28 pass), tile OPEN (levels, 30 pass); `--release`: channel FAIL on the sdc row alone, tile FAIL on levels alone | F7, F8 |
| hold buffers (components named hold*) | fewer than 1.0 | channel 2,604 (5,706 in R5, -54%), top 1,753 (4,522, -61%) | R9 |
| channel setup, func, SS/TT/FF | >= 0 | +27.3 / +112.0 / +130.0 ps | F7 |
| channel hold, func and shift, SS/TT/FF | >= 0 | +15.6 / +15.6 / +8.7 ps in both modes | F7 |
| tile setup, func, SS/TT/FF | >= 0 | +96.1 / +180.7 / +226.6 ps | F7 |
| tile hold, func / shift, SS/TT/FF | >= 0 | +4.8 / +13.6 / +15.1 ps; +18.3 / +24.3 / +15.1 ps (least at SS and TT: rst_n to its pin register) | F7 |
| clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass at both levels | F7 |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided, each mean within 30 ps | clk_smp 651, clk_seq 738, clk_dac 753 ps | own clock report |
| skew, SS | 60 ps a domain in a partition, 120 ps across the tile | partitions at most 25.0 ps, tile 25.0 ps | own clock report |
| crossing register pairs, offset included | <= 120 ps | up to 117.5 ps at SS over 3,481 pairs | own clock report |
| reset chain steps | <= 60 ps either way (plan) | **miss**: top up to 61.9 ps at SS (two steps of 60.2 and 61.8 ps each way); partitions within the limit; 44.0 ps at TT, 33.5 ps at FF | own clock report |
| flat timing, func and shift, SS and FF | >= 0 | func SS setup +24.2 / hold +14.4 ps; func FF +144.8 / +12.0 ps; shift hold +14.4 (SS), +12.0 ps (FF); DAC, feedback and start budgets +47.9 to +161.5 ps | own flat timing |
| DRC, LVS | clean | pass at both levels | F7 |
| static IR drop | 3% per rail, summed over both levels | VDD 0.38% + 0.53% = 0.91%, VSS 0.36% + 0.49% = 0.85% | F7, own check ir-sum |
| power on the workload | none | channel 33.2 mW (macros 28.8 mW), tile 143.3 mW (the four partitions at their own runs' power) | F7 |
| standard cells, cell area | none | channel 48,475 cells, 7,241 um2 (R5 51,186 and 7,468); top 7,308 cells, 935 um2 (R5 10,120 and 1,169) | F7 |
| die area | channel <= 22,160 um2, tile <= 113,860 um2 | 22,156 and 113,856 um2 | F7 goals |
| partition utilization | 62% as OpenROAD counts it | 61.71% final, 91.584 x 241.92 um | own check utilization |
| channels between partitions, tile aspect | <= 12 um; about 1.6:1, long edge south | 11.52 um; 425.088 x 267.84 um (1.587) | own check utilization |
| M7 left to the chip over the tile | a third of the tracks | 5,123 of 6,642 tracks clear of the tile, at least 2,214 needed | own check m7-reservation |
| SLVT share, routed | <= 32% | channel 17.2%, tile 2.8% | own check |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | F7 bench |
| feedback latency | <= 18 clk_seq cycles | 16 | F7 bench, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,867 at NUM_GEN 4 | F7 |
| scan chains | flushed at both levels, every flop on scan_clk | 8 and 40 chains intact, 109 to 1,109 flops; every root mux follows scan_clk | own check scan-flush |
| divider phase, four-state reset | all nine in phase; no control output unknown | pass on the final netlists, with a return from scan | own checks |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 in control; 90% | pass; 96.7% of mutants (control 85% channel, 90% tile); 99.3% lines, 99.1% branches | F7 |
| equivalence of the final netlists to the RTL | proved | channel and tile proved, with scan_en at 0 (channel also scan_mode at 0) | F7 equiv |
| hand-off views | LEF equal to the GDS, every shape inside the die, each cell once; SDC standing alone; Liberty within 20 ps of flat timing and at most 5 ps optimistic, SS, TT and FF | LEF and GDS agree, every shape inside the die, each cell defined once, at both levels; the SDC of each mode and corner names no file and gives the project SDC's budgets and slacks; Liberty passes at TT and FF, and **misses** at SS on six AHB address inputs, 20.8 ps pessimistic (bound 20 ps) | own check handoff-check on R9 |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen), the self-checking testbench and reference model with mutants and coverage, constraints by level and mode, synthesis and equivalence, scan with the chain flush, both levels through clock tree, hold repair by corner and mode, routing, the repair on the routed database and GDS on the frozen outline, shift-mode timing, flat timing of the tile in both modes, the hand-off views with their checks, and every sign-off check but the two below.

Open:

- The channel's `sdc` check (`tool:` row in `signoff/pending`): sign-off counts the divided clocks' measured source latency as help. It was tried again in R9 with sign-off 1.6d and gives the same item. Flat timing of the tile in both modes at SS and FF stands in, and passes for every path of the loop.
- The tile's `levels` check, which waits for the channel's PASS and so stays open for the reason above alone.
- The top's reset chain: the per-domain clock report of R9 finds two steps at 60.2 and 61.8 ps (61.9 ps the other way) at SS, against the plan's 60 ps, so `make signoff` ends with that own check failing. The tree stage now holds the steps to 53 ps, since a span of 60.6 ps a step had come out at 74.6 ps after routing (R8), but routing still lengthens single steps by up to 9 ps. The top level cannot come much lower: its crossing into the divided domains is at 106.7 of 120 ps. The next step is a repair of the chain's trim cells on the routed database.
- The tile's Liberty at SS is 20.8 ps pessimistic against flat timing on six AHB address inputs (haddr[18] to [25]), where the hand-off check allows 20 ps; TT and FF pass. Pessimism costs the chip margin only. The cause was not traced.
- Hold buffers left: 2,604 in the channel and 1,753 at the top. The record gives a sample of chains with the hold slack of each path without its chain, in each mode at SS and FF (`make hold-chains`).

Known weaknesses:

- Sign-off reads the top's sequencer tree about 22 ps later at FF than the flow's extraction does. The routed sessions at FF give paths into that tree from the other trees 25 ps more hold margin (`flow/tile/hold_guard.tcl`), a figure read from one layout.
- The tile's least hold at SS is +4.8 ps, rst_n to its pin register, whose input path has no delay cell and whose budget minimum is 60 ps. The register is placed 12 ps before the clk_smp mean at the tree stage to keep both its hold and the port window (33.3 ps); a few picoseconds of routing change can take either past its limit.
- The partitions' reset chain steps are at most 56.0 ps at SS against the plan's 60 ps (own clock report on R9).
- The rst_n budget's minimum of 60 ps is the project's choice, counted from the mean of the top's own clk_smp registers, and the integration notes pass it to the chip (section Sample reset). The shift mode keeps the same minimum.
- In the shift mode each functional port is timed against the registers of its own tree (copies of scan_clk at the root muxes), as in the functional mode; the integration notes give the budgets.
- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- The load bridge clears its acknowledge on the sample reset. If the sample side answers less than about one hclk period before its reset, the transfer may end with ERROR although the write took place. The bench cannot provoke this at the pins.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The abstracts block every layer over the block but for windows of 0.15 um round each signal pin (scripts/abstract_pin_windows.py) and, in the tile's, the M7 stripes kept free for the chip. The windows were checked by the router's pin access and by the tile's DRC and LVS.
- Every Liberty arc of the hand-off views carries the 5% on-chip variation, early and late (the clock-to-output arcs are scaled after writing), and the chip applies no derate to them (integration notes). The hand-off SDC of each mode and corner names its port budgets' reference pins and sources no file; the divided clocks' source latency in the channel's SDC is still measured when it is loaded. There is no shift-mode Liberty (integration notes, section Hand-off views).
- The record of figures (`runs/signoff.csv`, written by `scripts/record_figures.py`) took the top's figures from sign-off's checks on a layout built from the same flow in a build folder of its own, with the four partitions' power added; R9's whole run then matched them within sign-off's 2%.
- The DEF and GDS bytes differ between two builds from one source, while the databases, netlists, views and SPEF are identical.

## Use

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, the divider-phase and four-state reset simulations on the RTL, synthesis and an equivalence proof of each level, both levels through placement, clock tree, detailed routing and the repair on the routed database, the equivalence of each level's final netlist, the floorplan, SLVT, slack and router-DRC checks against `signoff/pending`, the scan flush, four-state and divider-phase checks on the final netlists, the failing cases of those and of the floorplan, SLVT, utilization, M7, IR-sum, feedback-latency and equivalence checks, and `signoff run --early` on both placed levels. `make signoff` rebuilds both levels to GDS, runs the whole sign-off of the channel and then the tile, and the own checks on their final layouts (scan flush, four-state reset, divider phase, utilization and outline, M7 reservation, IR sum, feedback latency, SLVT share, flat timing of the tile and the per-domain clock report). The flat timing and clock report's failing cases are `make flat-timing-fault` and `make clock-report-fault`, outside CI. `make handoff` builds the views that chip integration takes (database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the clock report at every corner and the clock scripts, with a manifest) under `build/handoff/`, and `make handoff-check` checks the tile's LEF against its GDS and its Liberty against flat timing; its failing cases are `make handoff-check-fault`. `doc/integration.rst` describes what the views hold. `make hold-chains` samples the hold buffer chains left at each level and gives each path's hold slack with and without its chain, in each mode at SS and FF, from flat timing of the final layouts.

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
