# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile, release 1.1 layout; releases 1.2 and 1.3 change cells only in the north band and on one net beside the west column](runs/pictures/r10_tile_final.png)

The design is **not signed off**. This README describes **release 1.3** (commit 65f2c55), a functional change made as an ECO on release 1.2's routed tile: the load bridge's answers now stop at r1, the second register of the rst_n pipeline, which is clocked within the plan's 120 ps crossing bound of the bridge's answer registers, and the hclk side takes an answer that leaves its synchronizer in the same cycle as the low ready (Design plan, section Load bridge across a sample reset; record `runs/r12_release_1_3.rst`). This closes release 1.2's open crossing pair (256.4 ps at SS, now 102.8 ps). A transfer answered before a sample reset still ends with that answer within 40 clk_smp edges, now for hclk from 192.3 to 200 MHz. Release 1.1's RTL, testbench, constraints and flow and release 1.2's patch and configuration are unchanged; the RTL change is the second patch `eco/load_bridge_cutoff.patch`, which make applies after release 1.2's to a copy, and the ECO is a scripted stage on release 1.2's final tile database. The channel is release 1.1's. `make signoff` on a clean checkout (run R12) rebuilds release 1.1 and release 1.2's ECO, applies release 1.3's and ends the channel's sign-off OPEN on its `tool:` sdc row alone and the release 1.3 tile's (tile_cutoff) OPEN on levels alone, with every own check on its layout passing. `signoff run --release` on both (F12) fails on exactly those two rows. Every figure below comes from the development run E2 and its sign-off tile_cutoff unless its run is named; R12 rebuilt release 1.1's layouts and release 1.2's ECO'd tile byte for byte as R11 built them (databases, netlists, SPEF and DEF), and its release 1.3 tile is byte for byte that of E2 but for the GDS's bytes.

## Releases

| release | commit | what changed | verdicts | run record |
|---|---|---|---|---|
| 1.0 | b3cf3af | both levels on the frozen outline, closure runs R4 and F3 | channel OPEN (sdc tool row), tile OPEN (levels); flat timing missed rst_n | `runs/release_1_0.rst` |
| R5 state | 9c2495b (layouts from the flow of 0412e7e) | five-level reset chain, rst_n budget | channel OPEN (sdc tool row), tile OPEN (levels), every own check passing | `runs/r5_reset_chain.rst` |
| 1.1, first cut | 9ca663d | hold repaired by corner and mode from a database without hold buffers, shift-mode port budgets against each port's own tree, rows inset from the die edge, one copy of each cell in the tile's GDS, stand-alone hand-off SDC, one OCV rule in the Liberty | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; own clock report missed a reset step by 1.8 ps, hand-off Liberty check by 0.8 ps | `runs/r9_release_1_1.rst` |
| 1.1 | 627e68f | the top's reset chain evened out on the routed database by swapping cell flavours; the tile's hand-off views time a gate's inputs one at a time | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; every own check passes | `runs/r10_release_1_1.rst` |
| 1.2 | 2ac6f63 | load bridge answer kept across a sample reset, as an ECO on release 1.1's routed tile (286 cells added, 190 removed, none moved) | channel OPEN (sdc tool row), tile_eco OPEN (levels); release runs FAIL on exactly those rows; own clock report misses the crossing limit on the new path | `runs/r11_release_1_2.rst` |
| 1.3 | 65f2c55 | answers cut off at r1 within the crossing bound, hclk-side rule for an answer that meets the low ready, as an ECO on release 1.2's routed tile (99 cells added, 98 removed, none moved) | channel OPEN (sdc tool row), tile_cutoff OPEN (levels); release runs FAIL on exactly those rows; every own check passes | `runs/r12_release_1_3.rst` |

## Targets and results

| target | limit | measured (E2 unless named) | run |
|---|---|---|---|
| sign-off verdict | PASS | channel OPEN (sdc tool row, 28 pass), tile_cutoff OPEN (levels, 31 pass); `--release`: channel FAIL on the sdc row alone (28 pass, lock and record included), tile_cutoff FAIL on levels alone (31 pass) | R12, F12 |
| ECO: cells added, removed, moved, resized; nets rerouted | plan: at most 250 added, 700 rerouted, none moved or resized | 99 added (87 gates, 9 repeaters, 3 hold buffers by repair), 98 removed, 0 moved, 0 resized; 317 nets (release 1.2: 286, 190, 780) | sign-off frozen and goals |
| ECO: wiring of clock nets, rst_n and every unchanged net | same as release 1.2; no clock net gains a pin | 196 clock nets, 3 rst_n nets and 7,997 others identical | own check cutoff-wiring, before and after repair |
| load bridge across a sample reset | the sample side's answer if answered by the edge after the one that samples rst_n low, else ERROR; pending OKAY within 40 clk_smp edges, hclk 192.3 to 200 MHz | directed test with the shared clk_seq edge modelled passes seeds 1 to 3 at 5.0 and 5.2 ns (latest OKAY 38.38 and 39.78 edges; derived worst 38.5 and 40); 11 mutants of the new logic give the committed outcomes | own checks cutoff-directed, cutoff-mutants |
| hold buffers | fewer than 1.0 | channel 2,604, top 1,759 (1,756 named hold* and 3 added by release 1.3's repair; release 1.2: 1,765) | E2 |
| channel setup, func, SS/TT/FF | >= 0 | +27.3 / +112.0 / +130.0 ps | F9 (channel unchanged) |
| channel hold, func and shift, SS/TT/FF | >= 0 | +15.6 / +15.6 / +8.7 ps in both modes | F9 |
| tile setup, func / shift, SS/TT/FF | >= 0 | +51.8 / +164.0 / +214.4 ps; +1513.0 / +1621.5 / +1681.6 ps (release 1.2 func: +44.7 / +180.7 / +226.6; the cut-off path from r1 is least at every corner) | tile_cutoff |
| tile hold, func / shift, SS/TT/FF | >= 0 | +7.7 / +15.0 / +14.7 ps; +21.3 / +25.7 / +14.7 ps (least at SS and TT: rst_n to its pin register, as in releases 1.1 and 1.2) | tile_cutoff |
| clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass at both levels; the rst_n pin register 18.2 ps before the top's clk_smp mean at SS (window 33.3 ps), as in release 1.2 | tile_cutoff |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided, each mean within 30 ps | clk_smp 651, clk_seq 738, clk_dac 753 ps | own clock report |
| skew, SS | 60 ps a domain in a partition, 120 ps across the tile | partitions at most 25.0 ps, tile 25.0 ps | own clock report |
| crossing register pairs, offset included | <= 120 ps | up to 117.5 ps over 3,515 pairs at SS; the cut-off hop r1 to the 34 answer registers 102.8 / 81.6 / 70.1 ps at SS / TT / FF (release 1.2: 256.4 / 200.7 / 171.9) | own clock report with the hop list |
| reset chain steps | <= 60 ps either way (plan) | top up to 55.4 ps at SS, top level 114.1 ps before the sequencer reset register, partitions up to 56.1 ps | own clock report |
| flat timing, func and shift, SS and FF | >= 0 | func SS setup +20.7 / hold +14.4 ps; func FF +142.4 / +12.0 ps; shift SS setup +1511.2 / hold +14.4 ps, FF setup +1680.8 / hold +12.0 ps; DAC, feedback and start budgets +47.7 to +161.5 ps (flow's extraction; on sign-off's extraction func SS +25.1 / +15.6 ps, func FF +144.4 / +8.7 ps) | own flat timing |
| DRC, LVS | clean | pass at both levels | tile_cutoff, F9 |
| static IR drop | 3% per rail, summed over both levels | VDD 0.38% + 0.47% = 0.85%, VSS 0.36% + 0.49% = 0.85% | tile_cutoff, own check ir-sum |
| power on the workload | none | channel 33.2 mW (macros 28.8 mW), tile 143.3 mW (the four partitions at their own runs' power) | tile_cutoff |
| standard cells, cell area | none | channel 48,475 cells, 7,241 um2; top 7,408 cells, 940.6 um2 (release 1.2: 7,407 and 940.0) | tile_cutoff, own check SLVT |
| die area | channel <= 22,160 um2, tile <= 113,860 um2 | 22,156 and 113,856 um2 | goals |
| partition utilization | 62% as OpenROAD counts it | 61.71% final, 91.584 x 241.92 um | own check utilization |
| channels between partitions, tile aspect | <= 12 um; about 1.6:1, long edge south | 11.52 um; 425.088 x 267.84 um (1.587) | own check utilization |
| M7 left to the chip over the tile | a third of the tracks | 5,118 of 6,642 tracks clear of the tile, at least 2,214 needed | own check m7-reservation |
| SLVT share, routed | <= 32% | channel 17.2%, tile 2.3% | own check |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | tile_cutoff bench |
| feedback latency | <= 18 clk_seq cycles | 16 | tile_cutoff bench, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,867 at NUM_GEN 4 | F9 |
| scan chains | flushed at both levels, every flop on scan_clk | 8 and 40 chains intact, 109 to 1,109 flops; every root mux follows scan_clk | own check scan-flush |
| divider phase, four-state reset | all nine in phase; no control output unknown | pass on the patched RTL of release 1.3 and on the final netlists, with a return from scan | own checks |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 in control; 90% | pass on the release 1.3 copy; mutants 29 of 30 and 18 of 20 in control; 99.3% lines, 99.1% branches | tile_cutoff |
| equivalence of the final netlists to the RTL | proved | channel and release 1.3 tile proved against the patched RTL's synthesis and the patched RTL, with scan_en at 0 | tile_cutoff equiv, rtl |
| hand-off views | LEF equal to the GDS, every shape inside the die, each cell once; SDC standing alone; Liberty within 20 ps of flat timing and at most 5 ps optimistic, SS, TT and FF | LEF and GDS agree, every shape inside the die, each cell defined once; the SDC of each mode and corner stands alone (12 of 12); Liberty passes at SS, TT and FF, at most 9.0 ps pessimistic (DAC words' late clock to output at SS, as in releases 1.1 and 1.2) and AHB setup within 1.0 ps; the hand-off's clock report lists the cut-off hop and passes | own check cutoff-handoff-check on the release 1.3 layout of E2 |

## What is closed and what is open

Closed: the specification (`doc/`), release 1.1's RTL of both levels (frozen) and releases 1.2 and 1.3's patches to it, the self-checking testbench and reference model with mutants and coverage, the directed load bridge test with the shared clk_seq edge modelled and the mutants of the new logic, constraints by level and mode, synthesis and equivalence, scan with the chain flush, both levels through clock tree, hold repair by corner and mode, routing, the repair on the routed database and GDS on the frozen outline, both ECOs on the routed tile with their frozen and wiring comparisons, shift-mode timing, flat timing of the tile in both modes, the per-domain clock report with the release's hops, the hand-off views with their checks, and every sign-off check but the two below. Release 1.2's open crossing pair is closed: the cut-off hop from r1 to the answer registers is at most 102.8 ps at SS.

Open:

- The channel's `sdc` check (`tool:` row in `signoff/pending`): sign-off counts the divided clocks' measured source latency as help. It was tried again with sign-off 1.6d in R12 and gives the same item. Flat timing of the tile in both modes at SS and FF stands in, and passes for every path of the loop.
- The release 1.3 tile's `levels` check (tile_cutoff), which waits for the channel's PASS and so stays open for the reason above alone, as release 1.1's and release 1.2's tiles' did.
- Hold buffers left: 2,604 in the channel and 1,759 at the top.

Known weaknesses:

- Sign-off reads the top's sequencer tree 13 to 18 ps later at FF than the flow's extraction does (22 ps on the worst hold path into it), because its extraction puts a long straight wire's coupling capacitance on the wire's far node (`runs/r11_release_1_2.rst`). Release 1.1's routed sessions at FF give paths into that tree 25 ps more hold margin (`flow/tile/hold_guard.tcl`), a figure read from one layout.
- The tile's least hold at SS is +7.7 ps (+7.8 ps in release 1.2), rst_n to its pin register, whose input path has no delay cell and whose budget minimum is 60 ps. The register is placed 12 ps before the clk_smp mean at the tree stage and lies 18.2 ps before it at sign-off (F9), inside the port window of 33.3 ps; a few picoseconds of routing change can take its hold past the limit.
- The top's reset chain is evened out on the routed database by swapping eight of its buffers between threshold flavours (`flow/chain_trim.tcl`): the steps are at most 55.4 ps at SS, but its top level now lies 114.1 ps before the sequencer reset register, of the 120 ps that the plan allows at a crossing. The partitions' steps are at most 56.1 ps at SS, untrimmed (own clock report on R10).
- The channel's timing views, which the tile's flow reads, keep the router's default of timing a gate's inputs that share a net as switching together; the tile's views time them one at a time, as sign-off does. With the channel's views written the same way, the slow view moved by at most 0.5 ps on R9's layout (run X2); changing them would lay out the tile again.
- The rst_n budget's minimum of 60 ps is the project's choice, counted from the mean of the top's own clk_smp registers, and the integration notes pass it to the chip (section Sample reset). The shift mode keeps the same minimum.
- In the shift mode each functional port is timed against the registers of its own tree (copies of scan_clk at the root muxes), as in the functional mode; the integration notes give the budgets.
- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- Release 1.1's load bridge cleared its acknowledge and response on the sample reset, so an answered write could end with ERROR and a refused access or a read could end OKAY with zero data; release 1.2 fixed this and release 1.3 moved the answers' cut-off to r1. Zero-delay simulation stops answers one clk_seq edge earlier than the silicon where clk_seq rises with clk_smp, so the directed test drives the bridge's cut-off input, and the top's sequencer reset register's input, from copies delayed by 100 ps; the partitions' sequencer reset registers keep zero-delay order, which only decides whether an unanswered channel load completes. Seven of the eleven mutants of the new logic pass both the locked bench and the directed test, each equivalent at the pins under the specification's rst_n minimum or outside the supported hclk range; the locked bench alone catches one (`runs/r12_release_1_3.rst`). Release 1.2's copy passes release 1.3's directed test: its answers stop one edge earlier, which the interface allows.
- The cut-off path from r1 to the answer registers is the tile's least setup at every corner: +51.8 ps at SS in sign-off and in flat timing on sign-off's extraction, +20.7 ps in flat timing on the flow's extraction. The difference is extraction alone: on release 1.2's path the project's flat timing script on sign-off's SPEF gave sign-off's slack to 0.1 ps, and the flow's extraction puts more capacitance on the data nets and less coupling on the sequencer trunk (`runs/r12_release_1_3.rst`, section Flat timing against sign-off). Release 1.3's repair sessions keep the cells that repair resized or added where repair left them (`ECO_PLACE_AT_OWN`), name them after the release (`ECO_NAME_PREFIX`) and repair setup with a 40 ps margin; release 1.2's sessions set none of these.
- The ECO's repair sessions change only the ECO's own cells and nets, and later sessions use the project's copy of sign-off's extraction (`eco/parasitics_corrected.tcl`), which equalled sign-off's SPEF on release 1.1's final database.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The abstracts block every layer over the block but for windows of 0.15 um round each signal pin (scripts/abstract_pin_windows.py) and, in the tile's, the M7 stripes kept free for the chip. The windows were checked by the router's pin access and by the tile's DRC and LVS.
- Every Liberty arc of the hand-off views carries the 5% on-chip variation, early and late (the clock-to-output arcs are scaled after writing), and the chip applies no derate to them (integration notes). The hand-off SDC of each mode and corner names its port budgets' reference pins and sources no file; the divided clocks' source latency in the channel's SDC is still measured when it is loaded. There is no shift-mode Liberty (integration notes, section Hand-off views).
- The record of figures (`runs/signoff.csv`, written by `scripts/record_figures.py`) took the top's figures from sign-off's checks on a layout built from the same flow in a build folder of its own, with the four partitions' power added; R9's whole run then matched them within sign-off's 2%. The figures of R10 passed the record of R9; `runs/signoff.csv` holds R10's for the channel and release 1.1's tile, R11's for tile_eco and E2's for tile_cutoff.
- The DEF and GDS bytes differ between two builds from one source, while the databases, netlists, views and SPEF are identical.

## Use

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, the divider-phase and four-state reset simulations on the RTL, synthesis and an equivalence proof of each level, both levels through placement, clock tree, detailed routing and the repair on the routed database, the equivalence of each level's final netlist, the floorplan, SLVT, slack and router-DRC checks against `signoff/pending`, the scan flush, four-state and divider-phase checks on the final netlists, the failing cases of those and of the floorplan, SLVT, utilization, M7, IR-sum, feedback-latency and equivalence checks, and `signoff run --early` on both placed levels. For release 1.2 it applies the first patch to a copy (`make eco-src`) and runs the directed load bridge test on it at release 1.2's cut-off edge and sees it fail on release 1.1's RTL (`eco-directed`, `eco-directed-release`), sign-off's function checks, the four-state reset check and the divider phase on the copy, its synthesis and equivalence, and the ECO's change list with its failing cases. For release 1.3 it applies both patches to a copy (`make cutoff-src`) and runs the directed test at both ends of the hclk range (`cutoff-directed`), the eleven mutants of the new logic against the locked bench and the directed test (`cutoff-mutants`), sign-off's function checks, the four-state reset check, the divider phase, synthesis and equivalence on the copy. `make signoff` rebuilds both levels of release 1.1 to GDS and runs the whole sign-off of the channel, applies release 1.2's ECO to release 1.1's tile (`make eco-repair`) and release 1.3's to release 1.2's (`make cutoff-repair`: change list, placement, held-net routing and repair sessions on the final database), runs the whole sign-off of the release 1.3 tile (`signoff/tile_cutoff.toml`), and then the own checks on the channel and the release 1.3 tile (`make cutoff-checks`: wiring comparison, scan flush, four-state reset, divider phase, utilization and outline, M7 reservation, IR sum, feedback latency, SLVT share, flat timing of the tile, the per-domain clock report with the hop list `eco/cutoff_hops.tsv`, and its failing case with the cut-off register hung on r0's clock). Release 1.1's and release 1.2's tile sign-offs stay runnable as `make signoff-tile` and `make signoff-tile_eco`, with their own checks as `make own-checks-release-1-1` and `make eco-checks`. `make cutoff-wiring` compares the release 1.3 tile's wiring with release 1.2's before repair; `make eco-wiring-fault` is the wiring comparison's failing case. `make cutoff-flat-signoff-extraction` and `make cutoff-hop-timing` give flat timing and the hops' slacks on sign-off's extraction, and `make cutoff-picture` draws the cut-off path. The flat timing and clock report's failing cases are `make flat-timing-fault` and `make clock-report-fault`, outside CI. `make handoff` builds the views that chip integration takes (database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the clock report at every corner and the clock scripts, with a manifest) under `build/handoff/`, and `make handoff-check` checks the tile's LEF against its GDS and its Liberty against flat timing; its failing cases are `make handoff-check-fault`. `doc/integration.rst` describes what the views hold. `make cutoff-handoff` and `make cutoff-handoff-check` build and check the same views of the release 1.3 tile under `build/cutoff/` (`make eco-handoff` and `make eco-handoff-check` for release 1.2's under `build/eco/`). `make hold-chains` samples the hold buffer chains left at each level and gives each path's hold slack with and without its chain, in each mode at SS and FF, from flat timing of the final layouts.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools that the build calls, and which step each one runs, are described in `tools/README.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM simulation models |
| `tests/` | own simulations and their bad cases |
| `eco/` | releases 1.2 and 1.3's RTL patches, the directed test and its mutants, the ECOs' scripts and the hop list |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree and placement scripts |
| `scripts/` | own checks, pictures and generators |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
