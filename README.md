# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile, release 1.1 layout; release 1.2 changes cells only in the north band](runs/pictures/r10_tile_final.png)

The design is **not signed off**. This README describes **release 1.2** (commit 2ac6f63), a functional change made as an ECO on release 1.1's routed tile: the load bridge now ends a transfer that the sample side answered before a sample reset with that answer, OKAY or ERROR and its read data, within 40 clk_smp edges (`runs/r11_release_1_2.rst`, Design plan, section Load bridge across a sample reset). Release 1.1's RTL, testbench, constraints and flow are unchanged, and `make` still builds release 1.1's databases from them; the RTL change is the patch `eco/load_bridge_answer.patch`, which make applies to a copy, and the ECO is a scripted stage on release 1.1's final tile database. The channel is release 1.1's. `make signoff` on a clean checkout (run R11) rebuilds release 1.1 byte for byte as R10 built it, applies the ECO and ends the channel's sign-off OPEN on its `tool:` sdc row alone and the ECO'd tile's (tile_eco) OPEN on levels alone; every own check on the ECO'd tile passes but the clock report, whose crossing limit the new path from the rst_n pin register misses (open item below). `signoff run --release` on both (F11) fails on exactly those two rows. Every figure below comes from R11 and its sign-off unless its run is named; the ECO'd layout of R11 is byte for byte that of the development run E1, on which the hand-off check ran.

## Releases

| release | commit | what changed | verdicts | run record |
|---|---|---|---|---|
| 1.0 | b3cf3af | both levels on the frozen outline, closure runs R4 and F3 | channel OPEN (sdc tool row), tile OPEN (levels); flat timing missed rst_n | `runs/release_1_0.rst` |
| R5 state | 9c2495b (layouts from the flow of 0412e7e) | five-level reset chain, rst_n budget | channel OPEN (sdc tool row), tile OPEN (levels), every own check passing | `runs/r5_reset_chain.rst` |
| 1.1, first cut | 9ca663d | hold repaired by corner and mode from a database without hold buffers, shift-mode port budgets against each port's own tree, rows inset from the die edge, one copy of each cell in the tile's GDS, stand-alone hand-off SDC, one OCV rule in the Liberty | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; own clock report missed a reset step by 1.8 ps, hand-off Liberty check by 0.8 ps | `runs/r9_release_1_1.rst` |
| 1.1 | 627e68f | the top's reset chain evened out on the routed database by swapping cell flavours; the tile's hand-off views time a gate's inputs one at a time | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; every own check passes | `runs/r10_release_1_1.rst` |
| 1.2 | 2ac6f63 | load bridge answer kept across a sample reset, as an ECO on release 1.1's routed tile (286 cells added, 190 removed, none moved) | channel OPEN (sdc tool row), tile_eco OPEN (levels); release runs FAIL on exactly those rows; own clock report misses the crossing limit on the new path | `runs/r11_release_1_2.rst` |

## Targets and results

| target | limit | measured (R11 unless named) | run |
|---|---|---|---|
| sign-off verdict | PASS | channel OPEN (sdc tool row), tile_eco OPEN (levels, 31 pass); `--release`: channel FAIL on the sdc row alone (28 pass, lock included), tile_eco FAIL on levels alone (31 pass) | R11, F11 |
| ECO: cells added, removed, moved, resized; nets rerouted | plan: at most 400 added, 1,000 rerouted, none moved or resized | 286 added (161 gates, 111 repeaters, 14 by repair), 190 removed, 0 moved, 0 resized; 780 nets | sign-off frozen and goals |
| ECO: wiring of clock nets, rst_n and every unchanged net | same as release 1.1 | 196 clock nets, 3 rst_n nets and 7,639 others identical | own check eco-wiring |
| load bridge across a sample reset | the sample side's answer if answered by the edge that samples rst_n low, else ERROR; pending OKAY within 40 clk_smp edges | directed test passes seeds 1 to 3 on the patched copy (latest OKAY 37 edges) and fails on release 1.1 | own check eco-directed, eco-directed-release |
| hold buffers (components named hold*) | fewer than 1.0 | channel 2,604, top 1,765 (1,756 in release 1.1) | R11 |
| channel setup, func, SS/TT/FF | >= 0 | +27.3 / +112.0 / +130.0 ps | F9 (channel unchanged) |
| channel hold, func and shift, SS/TT/FF | >= 0 | +15.6 / +15.6 / +8.7 ps in both modes | F9 |
| tile setup, func, SS/TT/FF | >= 0 | +44.7 / +180.7 / +226.6 ps (release 1.1: +96.1 / +180.7 / +226.6) | tile_eco |
| tile hold, func / shift, SS/TT/FF | >= 0 | +7.8 / +15.0 / +14.7 ps; +21.3 / +25.7 / +14.7 ps (least at SS and TT: rst_n to its pin register, as in release 1.1) | tile_eco |
| clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass at both levels | tile_eco |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided, each mean within 30 ps | clk_smp 651, clk_seq 738, clk_dac 753 ps | own clock report |
| skew, SS | 60 ps a domain in a partition, 120 ps across the tile | partitions at most 25.0 ps, tile 25.0 ps | own clock report |
| crossing register pairs, offset included | <= 120 ps | up to 117.5 ps over 3,481 pairs, but the 34 new pairs from the rst_n pin register to the bridge's answer registers at 256.4 ps (open) | own clock report |
| reset chain steps | <= 60 ps either way (plan) | top up to 55.4 ps at SS, top level 114.1 ps before the sequencer reset register, partitions up to 56.1 ps | own clock report |
| flat timing, func and shift, SS and FF | >= 0 | func SS setup +3.1 / hold +14.4 ps; func FF +142.4 / +12.0 ps; shift hold +14.4 (SS), +12.0 ps (FF); DAC, feedback and start budgets +47.9 to +161.5 ps | own flat timing |
| DRC, LVS | clean | pass at both levels | tile_eco, F9 |
| static IR drop | 3% per rail, summed over both levels | VDD 0.38% + 0.47% = 0.85%, VSS 0.36% + 0.49% = 0.85% | tile_eco, own check ir-sum |
| power on the workload | none | channel 33.2 mW (macros 28.8 mW), tile 143.3 mW (the four partitions at their own runs' power) | tile_eco |
| standard cells, cell area | none | channel 48,475 cells, 7,241 um2; top 7,407 cells, 940 um2 (release 1.1: 7,311 and 935) | tile_eco, own check SLVT |
| die area | channel <= 22,160 um2, tile <= 113,860 um2 | 22,156 and 113,856 um2 | goals |
| partition utilization | 62% as OpenROAD counts it | 61.71% final, 91.584 x 241.92 um | own check utilization |
| channels between partitions, tile aspect | <= 12 um; about 1.6:1, long edge south | 11.52 um; 425.088 x 267.84 um (1.587) | own check utilization |
| M7 left to the chip over the tile | a third of the tracks | 5,119 of 6,642 tracks clear of the tile, at least 2,214 needed | own check m7-reservation |
| SLVT share, routed | <= 32% | channel 17.2%, tile 2.2% | own check |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | tile_eco bench |
| feedback latency | <= 18 clk_seq cycles | 16 | tile_eco bench, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,867 at NUM_GEN 4 | F9 |
| scan chains | flushed at both levels, every flop on scan_clk | 8 and 40 chains intact, 109 to 1,109 flops; every root mux follows scan_clk | own check scan-flush |
| divider phase, four-state reset | all nine in phase; no control output unknown | pass on the patched RTL and on the final netlists, with a return from scan | own checks |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 in control; 90% | pass on the patched copy; 99.3% lines, 99.1% branches | tile_eco |
| equivalence of the final netlists to the RTL | proved | channel and ECO'd tile proved against the patched RTL's synthesis and the patched RTL, with scan_en at 0 | tile_eco equiv, rtl |
| hand-off views | LEF equal to the GDS, every shape inside the die, each cell once; SDC standing alone; Liberty within 20 ps of flat timing and at most 5 ps optimistic, SS, TT and FF | LEF and GDS agree, every shape inside the die, each cell defined once; the SDC of each mode and corner stands alone (12 of 12); Liberty passes at SS, TT and FF, at most 9.0 ps pessimistic (DAC words' late clock to output at SS, as in release 1.1) and AHB setup within 1.1 ps; the hand-off's clock report carries the open crossing item | own check eco-handoff-check on the ECO'd layout of E1 |

## What is closed and what is open

Closed: the specification (`doc/`), release 1.1's RTL of both levels (frozen) and release 1.2's patch to it, the self-checking testbench and reference model with mutants and coverage, the directed load bridge test, constraints by level and mode, synthesis and equivalence, scan with the chain flush, both levels through clock tree, hold repair by corner and mode, routing, the repair on the routed database and GDS on the frozen outline, the ECO on the routed tile with its frozen comparison and wiring comparison, shift-mode timing, flat timing of the tile in both modes, the hand-off views with their checks, and every sign-off check but the two below.

Open:

- The channel's `sdc` check (`tool:` row in `signoff/pending`): sign-off counts the divided clocks' measured source latency as help. It was tried again with sign-off 1.6d in this release and gives the same item. Flat timing of the tile in both modes at SS and FF stands in, and passes for every path of the loop.
- The ECO'd tile's `levels` check (tile_eco), which waits for the channel's PASS and so stays open for the reason above alone, as release 1.1's tile's did.
- The own clock report on the ECO'd tile: the 34 new crossing pairs from the rst_n pin register, where the bridge's answers now stop, to the bridge's clk_seq answer registers have |d| up to 256.4 ps at SS against the plan's 120 ps, because the pin register hangs on the reset chain at its written offset. A register at the clk_smp mean would be a new sink on the clock tree, which the ECO keeps as it is. Sign-off times the paths at every corner.
- Hold buffers left: 2,604 in the channel and 1,765 at the top.

Known weaknesses:

- Sign-off reads the top's sequencer tree 13 to 18 ps later at FF than the flow's extraction does (22 ps on the worst hold path into it), because its extraction puts a long straight wire's coupling capacitance on the wire's far node (`runs/r11_release_1_2.rst`). Release 1.1's routed sessions at FF give paths into that tree 25 ps more hold margin (`flow/tile/hold_guard.tcl`), a figure read from one layout.
- The tile's least hold at SS is +7.8 ps, rst_n to its pin register, whose input path has no delay cell and whose budget minimum is 60 ps. The register is placed 12 ps before the clk_smp mean at the tree stage and lies 18.2 ps before it at sign-off (F9), inside the port window of 33.3 ps; a few picoseconds of routing change can take its hold past the limit.
- The top's reset chain is evened out on the routed database by swapping eight of its buffers between threshold flavours (`flow/chain_trim.tcl`): the steps are at most 55.4 ps at SS, but its top level now lies 114.1 ps before the sequencer reset register, of the 120 ps that the plan allows at a crossing. The partitions' steps are at most 56.1 ps at SS, untrimmed (own clock report on R10).
- The channel's timing views, which the tile's flow reads, keep the router's default of timing a gate's inputs that share a net as switching together; the tile's views time them one at a time, as sign-off does. With the channel's views written the same way, the slow view moved by at most 0.5 ps on R9's layout (run X2); changing them would lay out the tile again.
- The rst_n budget's minimum of 60 ps is the project's choice, counted from the mean of the top's own clk_smp registers, and the integration notes pass it to the chip (section Sample reset). The shift mode keeps the same minimum.
- In the shift mode each functional port is timed against the registers of its own tree (copies of scan_clk at the root muxes), as in the functional mode; the integration notes give the budgets.
- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- Release 1.1's load bridge cleared its acknowledge and response on the sample reset, so an answered write could end with ERROR and a refused access or a read could end OKAY with zero data; release 1.2 fixes this. In release 1.2 the bridge's answers stop at the rst_n pin register, and zero-delay simulation stops them one clk_smp edge earlier than the silicon where clk_seq rises with clk_smp, so no simulation shows the latest answer (derived worst case 37.5 edges against the 40 allowed; the directed test's latest is 37). Four mutants of the new logic pass both the bench and the directed test, each equivalent at the pins under the specification's rst_n minimum and hclk period (`runs/r11_release_1_2.rst`).
- Flat timing of the ECO'd tile, on the flow's own extraction, gives the new path from the rst_n pin register to the bridge's response registers +3.1 ps of setup at SS, where sign-off gives the tile +44.7 ps. The path runs 250 um from the south-west corner through three repeaters.
- The ECO's repair sessions change only the ECO's own cells and nets, and later sessions use the project's copy of sign-off's extraction (`eco/parasitics_corrected.tcl`), which equalled sign-off's SPEF on release 1.1's final database.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The abstracts block every layer over the block but for windows of 0.15 um round each signal pin (scripts/abstract_pin_windows.py) and, in the tile's, the M7 stripes kept free for the chip. The windows were checked by the router's pin access and by the tile's DRC and LVS.
- Every Liberty arc of the hand-off views carries the 5% on-chip variation, early and late (the clock-to-output arcs are scaled after writing), and the chip applies no derate to them (integration notes). The hand-off SDC of each mode and corner names its port budgets' reference pins and sources no file; the divided clocks' source latency in the channel's SDC is still measured when it is loaded. There is no shift-mode Liberty (integration notes, section Hand-off views).
- The record of figures (`runs/signoff.csv`, written by `scripts/record_figures.py`) took the top's figures from sign-off's checks on a layout built from the same flow in a build folder of its own, with the four partitions' power added; R9's whole run then matched them within sign-off's 2%. The figures of R10 passed the record of R9; `runs/signoff.csv` holds R10's for the channel and release 1.1's tile and R11's for tile_eco.
- The DEF and GDS bytes differ between two builds from one source, while the databases, netlists, views and SPEF are identical.

## Use

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, the divider-phase and four-state reset simulations on the RTL, synthesis and an equivalence proof of each level, both levels through placement, clock tree, detailed routing and the repair on the routed database, the equivalence of each level's final netlist, the floorplan, SLVT, slack and router-DRC checks against `signoff/pending`, the scan flush, four-state and divider-phase checks on the final netlists, the failing cases of those and of the floorplan, SLVT, utilization, M7, IR-sum, feedback-latency and equivalence checks, and `signoff run --early` on both placed levels. For release 1.2 it also applies the patch to a copy (`make eco-src`), runs the directed load bridge test on the copy and sees it fail on release 1.1's RTL (`eco-directed`, `eco-directed-release`), sign-off's function checks, the four-state reset check and the divider phase on the copy, its synthesis and equivalence, and the ECO's change list with its failing cases. `make signoff` rebuilds both levels of release 1.1 to GDS, runs the whole sign-off of the channel and then the tile, applies the ECO (`make eco-repair`: change list, placement, held-net routing and repair sessions on the tile's final database) and runs the whole sign-off of the ECO'd tile (`signoff/tile_eco.toml`), then the own checks on release 1.1's final layouts and on the ECO'd tile (`make eco-checks`: wiring comparison, scan flush, four-state reset, divider phase, utilization and outline, M7 reservation, IR sum, feedback latency, SLVT share, flat timing of the tile and the per-domain clock report). `make eco-wiring-fault` is the wiring comparison's failing case. The flat timing and clock report's failing cases are `make flat-timing-fault` and `make clock-report-fault`, outside CI. `make handoff` builds the views that chip integration takes (database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the clock report at every corner and the clock scripts, with a manifest) under `build/handoff/`, and `make handoff-check` checks the tile's LEF against its GDS and its Liberty against flat timing; its failing cases are `make handoff-check-fault`. `doc/integration.rst` describes what the views hold. `make eco-handoff` and `make eco-handoff-check` build and check the same views of the ECO'd tile under `build/eco/`. `make hold-chains` samples the hold buffer chains left at each level and gives each path's hold slack with and without its chain, in each mode at SS and FF, from flat timing of the final layouts.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools that the build calls, and which step each one runs, are described in `tools/README.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM simulation models |
| `tests/` | own simulations and their bad cases |
| `eco/` | release 1.2's RTL patch, its directed test and the ECO's scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree and placement scripts |
| `scripts/` | own checks, pictures and generators |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
