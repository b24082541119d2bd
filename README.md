# Gittern-AWG

Gittern-AWG is the real-time waveform sequencer tile of a quantum-control arbitrary waveform generator, in ASAP7 at a 1.5 GHz sample clock. A tile holds four copies of a hardened channel partition (`awg_channel`) and the shared top logic (`gittern_tile`). Each channel runs a command sequencer over a 256-entry command table, plays four pulse generators from four 256x128 waveform banks with their own NCOs, and sends two 16-bit samples per clk_smp cycle to its DAC as 128-bit words on clk_dac. The top holds the AHB-Lite slave that loads every memory, the shared frequency and phase table, the feedback router, the timebase and the reset pipeline that aligns all nine clock dividers.

![placed tile](runs/pictures/tile_place.png)

The design is **not signed off**. Both levels are placed at full size, and the channel is routed with no router DRC and positive setup; hold after routing, the tile's clock tree and routing, and the full sign-off run are still open.

## Targets and results

Figures come from the runs named in the last column (see `runs/`); P2 and R1 were repeated from a clean checkout of commit ae1456f with the same results.

| target | limit | measured | run |
|---|---|---|---|
| channel clocks at SS, placed, ideal clocks | setup slack >= 0 | clk_smp +20.5 ps, clk_seq +140.1 ps, clk_dac +454.2 ps | P1 |
| channel after detailed routing, extracted, flow timing | setup and hold slack >= 0 | setup: clk_smp +39.2, clk_seq +3.4, clk_dac +64.0 ps; hold at FF: -17.3, -25.4, -1.1 ps (open) | R1 |
| channel router DRC | 0 | 0 | R1 |
| clk_seq skew in the partition | <= 60 ps | 66 ps (open) | R1 |
| tile clocks at SS, placed with the routed channel's views, ideal clocks | setup slack >= 0 | clk_smp +254.5, clk_seq +371.9, hclk +264.6 ps; every clock positive | P2 |
| throughput | >= 2.0 samples per clk_smp cycle | 2.000 | bench run workload |
| feedback latency | <= 18 clk_seq cycles | 16 | bench run feedback |
| channel cells (synthesized) | planned 68,000, ceiling 136,000 | 42,705 at NUM_GEN 4 | S1 |
| top own cells (synthesized) | planned 28,000, ceiling 56,000 | 2,841 | S1 |
| SLVT share | <= 32% | 17.9% channel (synthesis), 0.2% top | S1 |
| partition utilization | 62% at RTL freeze | 57.8% placed, before the tree | P1 |
| channel width between partitions | <= 12 um | 11.52 um | P1 |
| tile outline | about 1.6:1, long edge south | 435.456 x 272.16 um (1.60) | P1 |
| M7 reserved for the chip | one third of the tracks | 2,268 of 6,804 | P1 |
| divider phase | all nine in phase | pass on RTL, after two releases and a scan shift | divider-phase simulation |
| testbench at both levels | every run passes | 10 of 10 runs pass, 6.3 s of simulation | sign-off bench check |
| mutants | 26 of 30, and 14 of 20 in control logic | pass at the tile | sign-off mutants check, commit 89c1b05 |
| coverage | 90% of lines and branches | 99.3% lines, 99.0% branches (tile) | sign-off coverage check, before the last bench additions |
| equivalence, synthesized netlist to RTL | proved | channel and tile proved (channel with scan_mode held at 0) | equivalence job |
| four-state reset | no control output unknown after reset | pass on RTL and synthesized netlists | four-state reset check |
| setup, hold, skew, insertion delay, IR drop, DRC, LVS | see the limits | not yet run | |

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels, the self-checking testbench and reference model with mutants, constraints by level and mode, synthesis with an equivalence proof, and placement of both levels with scan chains. Both placed levels pass `signoff run --early` (lock, sdc, constrained, exceptions, taps).

Open: hold repair after routing, the tile's clock tree and routing, the insertion delay targets, the full sign-off run of both levels in both modes, the RTL freeze with its final outline, and the flat timing, clock report, scan flush and IR scripts. Open sign-off items are listed in `signoff/pending`.

Known weaknesses, not yet answered by a test or a fix:

- The channel's own clock structure (run R1) puts the divider on an early tap, but the sequencer tree takes 370 to 400 ps from its mux, so insertion is far from the 400/515 ps budgets, the reset steps are about 100 ps apart, and the source latency in the flow constraints is the tree estimate, not the routed arrival.
- The equivalence proof of the channel holds scan_mode at 0; with scan_mode free no relation between the registers was found within an hour.
- The load bridge clears its acknowledge on the sample reset. If the sample side answers less than about one hclk period before its reset, the transfer may end with ERROR although the write took place, which the interface allows only as "may or may not have been written" for an unanswered transfer. The bench cannot provoke this at the pins.
- In the tile's shift mode, each partition's divided-clock input gets a copy of scan_clk that is logically exclusive with scan_clk. The exclusion rests on one timing run that found no register reached through those inputs with scan_mode at 1; there is no committed proof yet.
- Mutant survivors left at the tile: a phase lane bit next to a sine-index boundary, the start register's reset while the channels are in reset, two clock-gate enables and a generator valid flag's reset value.
- The bench's newest checks (ID.ready timing, STATUS command address) have not yet been seen to fail on a deliberately broken copy.

## Use

The test command, which CI runs, is:

    make ci

It runs the testbench, mutants and sign-off's design checks at both levels, the divider-phase and four-state reset simulations, synthesis and an equivalence proof of each level, placement of the channel and the tile at full size, the project's floorplan and scan check, and `signoff run --early` on both placed levels. Other targets: `make synth`, `make place`, `make channel-cts`, `make signoff` (the whole sign-off of each level, outside CI).

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools that the build calls, and which step each one runs, are described in `tools/README.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM simulation models |
| `tests/` | own simulations and their bad cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
