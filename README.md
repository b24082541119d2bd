# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![routed tile, release 1.4 (run R16)](runs/pictures/r16_tile_final.png)

The design is **not signed off**. This README describes **release 1.4** (commit 3cf528c), whose layout of both levels is built from the RTL alone by `make signoff` (run R17 on a clean checkout, which rebuilt the development run R16 byte for byte in its netlists and SPEF). Release 1.2's and 1.3's load bridge changes, made then as ECOs, are part of the RTL, and two faults of release 1.3 are mended: the channel's table client matched a table reply to its generator through one owner register, which a SETFREQ issued after a STOP and a restart overwrote before the earlier reply was written, and both levels' shift constraints held scan_en at 1 on its port, which left every register behind a clock gate without a clock in the shift mode (record `runs/r16_release_1_4.rst`). Both levels were laid out again in one run, with the flow's clock delays trimmed to finer steps so that the clock report's targets hold. The channel's sign-off is OPEN on its `tool:` sdc row alone and the tile's on levels alone, with every own check passing. Every figure below comes from R16 and its sign-off unless its run is named.

The scripts and patches of release 1.2's and 1.3's ECOs (`eco/`, `scripts/eco.mk`, `scripts/cutoff.mk`, `tools/eco.mk`, `tools/eco_synth.mk`, `signoff/tile_eco.toml`, `signoff/tile_cutoff.toml`) stay in the tree outside the build and CI. They run at commit 65f2c55 (release 1.3).

## Releases

| release | commit | what changed | verdicts | run record |
|---|---|---|---|---|
| 1.0 | b3cf3af | both levels on the frozen outline, closure runs R4 and F3 | channel OPEN (sdc tool row), tile OPEN (levels); flat timing missed rst_n | `runs/release_1_0.rst` |
| R5 state | 9c2495b (layouts from the flow of 0412e7e) | five-level reset chain, rst_n budget | channel OPEN (sdc tool row), tile OPEN (levels), every own check passing | `runs/r5_reset_chain.rst` |
| 1.1, first cut | 9ca663d | hold repaired by corner and mode from a database without hold buffers, shift-mode port budgets against each port's own tree, rows inset from the die edge, one copy of each cell in the tile's GDS, stand-alone hand-off SDC, one OCV rule in the Liberty | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; own clock report missed a reset step by 1.8 ps, hand-off Liberty check by 0.8 ps | `runs/r9_release_1_1.rst` |
| 1.1 | 627e68f | the top's reset chain evened out on the routed database by swapping cell flavours; the tile's hand-off views time a gate's inputs one at a time | channel OPEN (sdc tool row), tile OPEN (levels); release runs FAIL on exactly those rows; every own check passes | `runs/r10_release_1_1.rst` |
| 1.2 | 2ac6f63 | load bridge answer kept across a sample reset, as an ECO on release 1.1's routed tile (286 cells added, 190 removed, none moved) | channel OPEN (sdc tool row), tile_eco OPEN (levels); release runs FAIL on exactly those rows; own clock report misses the crossing limit on the new path | `runs/r11_release_1_2.rst` |
| 1.3 | 65f2c55 | answers cut off at r1 within the crossing bound, hclk-side rule for an answer that meets the low ready, as an ECO on release 1.2's routed tile (99 cells added, 98 removed, none moved) | channel OPEN (sdc tool row), tile_cutoff OPEN (levels); release runs FAIL on exactly those rows; every own check passes | `runs/r12_release_1_3.rst` |
| 1.4 | 3cf528c | both levels laid out again from the RTL: load bridge changes of 1.2 and 1.3 in the RTL, the table client's owner travels with each request, shift constraints time the gated registers, clock delays end on trim cells | channel OPEN (sdc tool row), tile OPEN (levels); every own check passes | `runs/r16_release_1_4.rst` |

## Targets and results

| target | limit | measured (R16 unless named) | run |
|---|---|---|---|
| sign-off verdict | PASS | channel OPEN (sdc tool row, 28 pass), tile OPEN (levels, 30 pass); `--release`: channel FAIL on the sdc row alone, tile FAIL on levels alone (lock and record pass) | R17, F13 |
| table reply after a STOP and a restart | each reply sets the generator of its own request (Interface, section Generator queue) | directed test at the channel pins passes at NUM_GEN 4, 3 and 2 (42 DAC words checked against the sample formula in each run) and fails with one owner register (12 of 12 words of generator 0 at F = 0 and P = 0) | own checks setfreq-restart, setfreq-restart-fault |
| load bridge across a sample reset | the sample side's answer if answered by the edge after the one that samples rst_n low, else ERROR; pending OKAY within 40 clk_smp edges, hclk 192.3 to 200 MHz | directed test with the shared clk_seq edge modelled passes seeds 1 to 3 at 5.0 and 5.2 ns; 11 mutants of the cut-off logic give the committed outcomes | own checks load-bridge-directed, load-bridge-mutants |
| hold buffers | fewer than 1.0 | channel 2,358, top 1,819 (release 1.3: 2,604 and 1,759); the top's rose with the shift mode's hops into gated registers | R16 |
| channel setup, func, SS/TT/FF | >= 0 | +18.7 / +106.3 / +125.4 ps | R16 |
| channel hold, func / shift, SS/TT/FF | >= 0 | +20.3 / +14.9 / +7.6 ps; +20.3 / +14.9 / +5.6 ps | R16 |
| tile setup, func / shift, SS/TT/FF | >= 0 | +45.6 / +178.3 / +223.8 ps (least at SS: r1 to the load bridge's answer registers); +1522.2 / +1625.7 / +1682.8 ps | R16 |
| tile hold, func / shift, SS/TT/FF | >= 0 | +9.2 / +19.1 / +13.7 ps; +17.2 / +25.0 / +13.7 ps (least at SS: rst_n to its pin register) | R16 |
| clocks (tree, slew, port registers at the mean) | sign-off's clocks check | pass at both levels; the rst_n pin register 10.3 ps before the top's clk_smp mean at SS (window 33.3 ps) | R16 |
| insertion from the tile pin, SS, flat routed tile | 650 ps clk_smp, 765 ps divided, each mean within 30 ps | clk_smp 663, clk_seq 758, clk_dac 757 ps | own clock report, which fails outside the window |
| skew, SS | 60 ps a domain in a partition, 120 ps across the tile | partitions at most 21.7 ps, tile 26.3 ps | own clock report |
| crossing register pairs, offset included | <= 120 ps | up to 111.9 ps over 3,515 pairs at SS; r1 to the 34 answer registers up to 108.8 ps at SS | own clock report with the hop list |
| reset chain steps | <= 60 ps either way (plan) | up to 58.5 ps at SS | own clock report |
| flat timing, func and shift, SS and FF | >= 0 | func SS setup +14.4 / hold +21.4 ps; func FF +155.6 / +12.1 ps; shift SS setup +1521.4 / hold +21.4 ps, FF setup +1682.5 / hold +12.1 ps; DAC, feedback and start budgets +49.9 to +161.9 ps (flow's extraction) | own flat timing |
| DRC, LVS | clean | pass at both levels | R16 |
| static IR drop | 3% per rail, summed over both levels | VDD 0.38% + 0.79% = 1.18%, VSS 0.37% + 0.71% = 1.07% | R16, own check ir-sum |
| power on the workload | none | channel 33.1 mW (macros 28.8 mW), tile 143.1 mW (the four partitions at their own run's power) | R16 |
| standard cells, cell area | none | channel 48,208 cells, 7,220 um2; top 7,417 cells, 949.7 um2 | R16 |
| die area | channel <= 22,160 um2, tile <= 113,860 um2 | 22,156 and 113,856 um2 | goals |
| partition utilization | 62% as OpenROAD counts it | 61.61% final, 91.584 x 241.92 um | own check utilization |
| channels between partitions, tile aspect | <= 12 um; about 1.6:1, long edge south | 11.52 um; 425.088 x 267.84 um (1.587) | own check utilization |
| M7 left to the chip over the tile | a third of the tracks | 5,110 of 6,642 tracks clear of the tile, at least 2,214 needed | own check m7-reservation |
| SLVT share, routed | <= 32% | channel 15.1%, tile 1.4% | own check |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | R16 bench |
| feedback latency | <= 18 clk_seq cycles | 16 | R16 bench, own check feedback-latency |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,957 at NUM_GEN 4 | R16 |
| scan chains | flushed at both levels, every flop on scan_clk | 8 and 40 chains intact, 109 to 1,109 flops; every root mux follows scan_clk | own check scan-flush |
| divider phase, four-state reset | all nine in phase; no control output unknown | pass on the RTL and on the final netlists, with a return from scan | own checks |
| testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 in control; 90% | pass; mutants 29 of 30 and 18 of 20 in control; 99.3% lines, 99.1% branches | R16 |
| equivalence of the final netlists to the RTL | proved | both levels proved against their synthesis and the RTL, with scan_en at 0 | R16 equiv, rtl |
| hand-off views | LEF equal to the GDS, every shape inside the die, each cell once; SDC standing alone; Liberty within 20 ps of flat timing and at most 5 ps optimistic, SS, TT and FF | LEF and GDS agree, every shape inside the die, each cell defined once; the SDC of each mode and corner stands alone (12 of 12), the shift mode's with the scan flops' enable constant and the scan_en budget; Liberty passes at SS, TT and FF, at most 7.7 ps pessimistic (DAC words' late clock to output at SS) and nowhere optimistic | own check handoff-check, R16 and R17 |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels with the load bridge changes of releases 1.2 and 1.3 and the table client's owner delay line, the self-checking testbench and reference model with mutants and coverage, the directed load bridge test with its mutants and the directed SETFREQ-after-restart test, constraints by level and mode with the gated registers timed in shift, synthesis and equivalence, scan with the chain flush, both levels through clock tree, hold repair by corner and mode, routing, the repair on the routed database and GDS on the frozen outline, shift-mode timing, flat timing of the tile in both modes, the per-domain clock report with its insertion windows and the cut-off hop, the hand-off views with their checks, and every sign-off check but the two below.

Open:

- The channel's `sdc` check (`tool:` row in `signoff/pending`): sign-off counts the divided clocks' measured source latency as help. It was tried again with sign-off 1.6d in R16 and R17 and gives the same item. Flat timing of the tile in both modes at SS and FF stands in, and passes for every path of the loop.
- The tile's `levels` check, which waits for the channel's PASS and so stays open for the reason above alone.
- Hold buffers left: 2,358 in the channel and 1,819 at the top.

Known weaknesses:

- Margins at SS are thin in places: reset chain steps up to 58.5 ps of 60, flat setup +14.4 ps on the cut-off path from r1 on the flow's extraction (+45.6 ps in sign-off), tile hold +9.2 ps on rst_n to its pin register, whose input path has no delay cell and whose budget minimum is 60 ps. The clock delays end on trim cells chosen on tree-stage estimates, and the tile's targets carry a fixed route allowance of 30 ps, read from runs R13 and R14.
- A partition run reads its divided clocks' arrival 23.3 ps earlier than the tile does, since its constraints give the loop's latency. The channel's routed chain trim bounds s9 to the divided reset registers at 92 ps in the partition's terms for that reason, a figure read from one layout (R15).
- Sign-off reads the top's sequencer tree 13 to 18 ps later at FF than the flow's extraction does (22 ps on the worst hold path into it), because its extraction puts a long straight wire's coupling capacitance on the wire's far node (`runs/r11_release_1_2.rst`). The routed sessions at FF give paths into that tree 25 ps more hold margin (`flow/tile/hold_guard.tcl`), a figure read from one layout.
- The channel's timing views, which the tile's flow reads, keep the router's default of timing a gate's inputs that share a net as switching together; the tile's views time them one at a time, as sign-off does. With the channel's views written the same way, the slow view moved by at most 0.5 ps on R9's layout (run X2).
- The rst_n budget's minimum of 60 ps is the project's choice, counted from the mean of the top's own clk_smp registers, and the integration notes pass it to the chip (section Sample reset). The shift mode keeps the same minimum.
- In the shift mode each functional port is timed against the registers of its own tree (copies of scan_clk at the root muxes), as in the functional mode, and scan_en has the chains' budget of half the shift period, since it now reaches the clock gates' test enables as a timed input; the integration notes give the budgets.
- The channel's equivalence proof holds scan_mode at 0; with it free no register relation was found within an hour.
- Zero-delay simulation stops the load bridge's answers one clk_seq edge earlier than the silicon where clk_seq rises with clk_smp, so the directed test drives the bridge's cut-off input, and the top's sequencer reset register's input, from copies delayed by 100 ps; the partitions' sequencer reset registers keep zero-delay order. Seven of the eleven mutants of the cut-off logic pass both the locked bench and the directed test, each equivalent at the pins under the specification's rst_n minimum or outside the supported hclk range (`runs/r12_release_1_3.rst`).
- The SETFREQ-after-restart test checks the case at the partition's pins with the table modelled there, not through the tile; the locked bench does not reach it.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on the scan flush of the final netlists, which checks every root mux in zero delay with scan_mode held at 1 and traces every scan flop's clock to scan_clk, not on a formal proof. Neither looks at glitches, or at scan_mode changing.
- Seven mutants survive that the bench cannot see at the ports, each with its reason in `runs/b2_bench_hardening.rst`.
- The abstracts block every layer over the block but for windows of 0.15 um round each signal pin (scripts/abstract_pin_windows.py) and, in the tile's, the M7 stripes kept free for the chip. The windows were checked by the router's pin access and by the tile's DRC and LVS.
- Every Liberty arc of the hand-off views carries the 5% on-chip variation, early and late (the clock-to-output arcs are scaled after writing), and the chip applies no derate to them (integration notes). The hand-off SDC of each mode and corner names its port budgets' reference pins and sources no file; the divided clocks' source latency in the channel's SDC is still measured when it is loaded. There is no shift-mode Liberty (integration notes, section Hand-off views).
- The DEF and GDS bytes differ between two builds from one source, while the databases, netlists, views and SPEF are identical.
- The Interface chapter bounds the end of a kept ERROR across a sample reset at 48 clk_smp edges after rst_n is sampled low (1 + 6P/T at P = 5.2 ns, one hclk period more than a kept OKAY for the two-cycle ERROR response). That figure is derived; the directed load bridge test checks the 40-edge bound of a kept OKAY alone.

## Use

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both levels, the divider-phase and four-state reset simulations on the RTL, synthesis and an equivalence proof of each level, both levels through placement, clock tree, detailed routing and the repair on the routed database, the equivalence of each level's final netlist, the floorplan, SLVT, slack and router-DRC checks against `signoff/pending`, the scan flush, four-state and divider-phase checks on the final netlists, the failing cases of those and of the floorplan, SLVT, utilization, M7, IR-sum, feedback-latency, equivalence and pending-figure checks (`flow-slack-fault`), `signoff run --early` on both placed levels, the directed SETFREQ-after-restart test and its failing case on a copy with one owner register (`setfreq-restart`, `setfreq-restart-fault`), and the directed load bridge test and its eleven mutants against the locked bench and the directed test (`load-bridge-directed`, `load-bridge-mutants`).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of the channel and then of the tile, and then the own checks on their layouts: scan flush, four-state reset, divider phase, utilization and outline, M7 reservation, IR sum, feedback latency, SLVT share, flat timing of the tile, the per-domain clock report with the hop list `scripts/clock_hops.tsv` and its two failing cases (the cut-off register hung on r0's clock, and the tile's clk_smp pin net delayed out of the insertion windows), and the hand-off views with their checks. `make handoff` builds the views that chip integration takes (database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the clock report at every corner and the clock scripts, with a manifest) under `build/handoff/`, and `make handoff-check` checks the tile's LEF against its GDS and its Liberty against flat timing; its failing cases are `make handoff-check-fault`. `doc/integration.rst` describes what the views hold. The flat timing and clock report's other failing cases are `make flat-timing-fault` and `make clock-report-fault`, outside CI. `make hold-chains` samples the hold buffer chains left at each level and gives each path's hold slack with and without its chain, in each mode at SS and FF, from flat timing of the final layouts.

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools that the build calls, and which step each one runs, are described in `tools/README.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM simulation models |
| `tests/` | own simulations, directed tests, the load bridge mutants and the bad cases |
| `eco/` | releases 1.2 and 1.3's RTL patches and ECO scripts, outside the build (they run at commit 65f2c55) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock tree and placement scripts |
| `scripts/` | own checks, pictures and generators |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
