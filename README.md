# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile, release 1.1](runs/pictures/r10_tile_final.png)

The design is **not signed off**. This README describes **release 1.1** (commit 627e68f): `make signoff` on a clean checkout of that commit (run R10) ends the channel's sign-off OPEN on its `tool:` sdc row alone and the tile's OPEN on levels alone, every own check passes, and `signoff run --release` at both levels (run F10) lists exactly those items. The release repairs hold one corner and one sign-off mode a session, which takes the hold buffers from 5,706 to 2,604 in the channel and from 4,522 to 1,756 at the top (`runs/r9_release_1_1.rst`). It evens out the top's reset chain on the routed database and writes the tile's hand-off views with a gate's inputs timed one at a time, as sign-off times them (`runs/r10_release_1_1.rst`). Every figure below comes from R10 unless its run is named. The RTL is frozen (`runs/rtl_freeze.rst`) and the testbench is locked.

## Releases

| release | commit | what changed | verdicts | run record |
|---|---|---|---|---|
| 1.0 | b3cf3af | both levels on the frozen outline, closure runs R4 and F3 | channel OPEN (sdc tool row), tile OPEN (levels); flat timing missed rst_n | `runs/release_1_0.rst` |
| R5 state | 9c2495b (layouts from the flow of 0412e7e) | five-level reset chain, rst_n budget | channel OPEN (sdc tool row), tile OPEN (levels), every own check passing | `runs/r5_reset_chain.rst` |
| 1.1, first cut | 9ca663d | hold repaired by corner and mode from a database without hold buffers, shift-mode port budgets against each port's own tree, rows inset from the die edge, one copy of each cell in the tile's GDS, stand-alone hand-off SDC, one OCV rule in the Liberty | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; own clock report missed a reset step by 1.8 ps, hand-off Liberty check by 0.8 ps | `runs/r9_release_1_1.rst` |
| 1.1 | 627e68f | the top's reset chain evened out on the routed database by swapping cell flavours; the tile's hand-off views time a gate's inputs one at a time | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; every own check passes | `runs/r10_release_1_1.rst` |

## Targets and results

| target | limit | measured (R10 unless named) | run |
|---|---|---|---|
| sign-off verdict | PASS | channel OPEN (sdc tool row, 27 pass), tile OPEN (levels, 29 pass), lock not applicable in F9; `--release`: channel FAIL on the sdc row alone (28 pass, lock included), tile FAIL on levels alone (30 pass) | F9, F10 |
| hold buffers (components named hold*) | fewer than 1.0 | channel 2,604 (5,706 in R5, -54%), top 1,756 (4,522, -61%) | R10 |
| channel setup, func, SS/TT/FF | >= 0 | +27.3 / +112.0 / +130.0 ps | F9 |
| channel hold, func and shift, SS/TT/FF | >= 0 | +15.6 / +15.6 / +8.7 ps in both modes | F9 |
| tile setup, func, SS/TT/FF | >= 0 | +96.1 / +180.7 / +226.6 ps | F9 |
| tile hold, func / shift, SS/TT/FF | >= 0 | +7.8 / +15.0 / +15.1 ps; +21.3 / +25.7 / +15.1 ps (least at SS and TT: rst_n to its pin register) | F9 |
| clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass at both levels | F9 |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided, each mean within 30 ps | clk_smp 651, clk_seq 738, clk_dac 753 ps | own clock report |
| skew, SS | 60 ps a domain in a partition, 120 ps across the tile | partitions at most 25.0 ps, tile 25.0 ps | own clock report |
| crossing register pairs, offset included | <= 120 ps | up to 117.5 ps at SS over 3,481 pairs | own clock report |
| reset chain steps | <= 60 ps either way (plan) | top up to 55.4 ps at SS (61.9 ps in R9), partitions up to 56.1 ps; 40.1 ps at TT, 32.5 ps at FF | own clock report |
| flat timing, func and shift, SS and FF | >= 0 | func SS setup +22.0 / hold +14.4 ps; func FF +142.4 / +12.0 ps; shift hold +14.4 (SS), +12.0 ps (FF); DAC, feedback and start budgets +47.9 to +161.5 ps | own flat timing |
| DRC, LVS | clean | pass at both levels | F9 |
| static IR drop | 3% per rail, summed over both levels | VDD 0.38% + 0.47% = 0.85%, VSS 0.36% + 0.49% = 0.85% | F9, own check ir-sum |
| power on the workload | none | channel 33.2 mW (macros 28.8 mW), tile 143.3 mW (the four partitions at their own runs' power) | F9 |
| standard cells, cell area | none | channel 48,475 cells, 7,241 um2 (R5 51,186 and 7,468); top 7,311 cells, 935 um2 (R5 10,120 and 1,169) | F9, own check SLVT |
| die area | channel <= 22,160 um2, tile <= 113,860 um2 | 22,156 and 113,856 um2 | F9 goals |
| partition utilization | 62% as OpenROAD counts it | 61.71% final, 91.584 x 241.92 um | own check utilization |
| channels between partitions, tile aspect | <= 12 um; about 1.6:1, long edge south | 11.52 um; 425.088 x 267.84 um (1.587) | own check utilization |
| M7 left to the chip over the tile | a third of the tracks | 5,123 of 6,642 tracks clear of the tile, at least 2,214 needed | own check m7-reservation |
| SLVT share, routed | <= 32% | channel 17.2%, tile 2.9% | own check |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | F9 bench |
| feedback latency | <= 18 clk_seq cycles | 16 | F9 bench, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,867 at NUM_GEN 4 | F9 |
| scan chains | flushed at both levels, every flop on scan_clk | 8 and 40 chains intact, 109 to 1,109 flops; every root mux follows scan_clk | own check scan-flush |
| divider phase, four-state reset | all nine in phase; no control output unknown | pass on the final netlists, with a return from scan | own checks |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 in control; 90% | pass; 96.7% of mutants (control 85% channel, 90% tile); 99.3% lines, 99.1% branches | F9 |
| equivalence of the final netlists to the RTL | proved | channel and tile proved, with scan_en at 0 (channel also scan_mode at 0) | F9 equiv |
| hand-off views | LEF equal to the GDS, every shape inside the die, each cell once; SDC standing alone; Liberty within 20 ps of flat timing and at most 5 ps optimistic, SS, TT and FF | LEF and GDS agree, every shape inside the die, each cell defined once, at both levels; the SDC of each mode and corner names no file and gives the project SDC's budgets and slacks; Liberty passes at SS, TT and FF, at most 9.0 ps pessimistic (DAC words' late clock to output at SS) and AHB setup within 1.1 ps (20.8 ps pessimistic in R9) | own check handoff-check on R10 |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen), the self-checking testbench and reference model with mutants and coverage, constraints by level and mode, synthesis and equivalence, scan with the chain flush, both levels through clock tree, hold repair by corner and mode, routing, the repair on the routed database and GDS on the frozen outline, shift-mode timing, flat timing of the tile in both modes, the hand-off views with their checks, and every sign-off check but the two below. Every own check passes on R10.

Open:

- The channel's `sdc` check (`tool:` row in `signoff/pending`): sign-off counts the divided clocks' measured source latency as help. It was tried again in R10 (F9) with sign-off 1.6d and gives the same item. Flat timing of the tile in both modes at SS and FF stands in, and passes for every path of the loop.
- The tile's `levels` check, which waits for the channel's PASS and so stays open for the reason above alone.
- Hold buffers left: 2,604 in the channel and 1,756 at the top. The record gives a sample of chains with the hold slack of each path without its chain, in each mode at SS and FF (`make hold-chains`).

Known weaknesses:

- Sign-off reads the top's sequencer tree about 22 ps later at FF than the flow's extraction does. The routed sessions at FF give paths into that tree from the other trees 25 ps more hold margin (`flow/tile/hold_guard.tcl`), a figure read from one layout.
- The tile's least hold at SS is +7.8 ps, rst_n to its pin register, whose input path has no delay cell and whose budget minimum is 60 ps. The register is placed 12 ps before the clk_smp mean at the tree stage and lies 18.2 ps before it at sign-off (F9), inside the port window of 33.3 ps; a few picoseconds of routing change can take its hold past the limit.
- The top's reset chain is evened out on the routed database by swapping eight of its buffers between threshold flavours (`flow/chain_trim.tcl`): the steps are at most 55.4 ps at SS, but its top level now lies 114.1 ps before the sequencer reset register, of the 120 ps that the plan allows at a crossing. The partitions' steps are at most 56.1 ps at SS, untrimmed (own clock report on R10).
- The channel's timing views, which the tile's flow reads, keep the router's default of timing a gate's inputs that share a net as switching together; the tile's views time them one at a time, as sign-off does. With the channel's views written the same way, the slow view moved by at most 0.5 ps on R9's layout (run X2); changing them would lay out the tile again.
- The rst_n budget's minimum of 60 ps is the project's choice, counted from the mean of the top's own clk_smp registers, and the integration notes pass it to the chip (section Sample reset). The shift mode keeps the same minimum.
- In the shift mode each functional port is timed against the registers of its own tree (copies of scan_clk at the root muxes), as in the functional mode; the integration notes give the budgets.
- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- The load bridge clears its acknowledge on the sample reset. If the sample side answers less than about one hclk period before its reset, the transfer may end with ERROR although the write took place. The bench cannot provoke this at the pins.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The abstracts block every layer over the block but for windows of 0.15 um round each signal pin (scripts/abstract_pin_windows.py) and, in the tile's, the M7 stripes kept free for the chip. The windows were checked by the router's pin access and by the tile's DRC and LVS.
- Every Liberty arc of the hand-off views carries the 5% on-chip variation, early and late (the clock-to-output arcs are scaled after writing), and the chip applies no derate to them (integration notes). The hand-off SDC of each mode and corner names its port budgets' reference pins and sources no file; the divided clocks' source latency in the channel's SDC is still measured when it is loaded. There is no shift-mode Liberty (integration notes, section Hand-off views).
- The record of figures (`runs/signoff.csv`, written by `scripts/record_figures.py`) took the top's figures from sign-off's checks on a layout built from the same flow in a build folder of its own, with the four partitions' power added; R9's whole run then matched them within sign-off's 2%. The figures of R10 passed the record of R9, and `runs/signoff.csv` now holds R10's.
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
