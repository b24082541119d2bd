First full pass of both levels
==============================

Runs R2 and R3 took both levels from synthesis to GDS with 8 threads, through the clock tree, detailed routing, a repair stage on the routed database and fill. Run F1 is the whole sign-off (``signoff run``, 4 cores) of each level on the layouts of R2, built from commit ac17a9f with the tool include of afd4aab. R3 (commit a7ea07e) answered some of F1's misses, and run F2 repeated sign-off's timing, electrical, clock, SDC, structure and crossing checks on its layouts (``-D build=`` pointing at R3's build folder). The layout pictures of R2 are runs/pictures/channel_final.png and tile_final.png.

Causes and fixes on the way
---------------------------

- Sign-off timed the channel's clk_smp to clk_dac crossing at -221 ps, because its constraints gave the divided clocks no source latency. The functional constraints now set the measured arrival at clk_seq_o and clk_dac_o, plus the stub, as each divided clock's source latency, as the flow already did. Sign-off counts that as help (sdc no_help), which stays open as a tool item.
- The flow's reports after routing had timed without the extracted wires, so R1's hold figures (-25 ps and -84 ps) were not real. The reports now read the extracted parasitics back.
- Clock cells made by the flow had nets named as the cells, which broke sign-off's SPEF reading on 29 nets. Nets now take their own names.
- The tile's router found no access point on 1,368 partition pins, because the channel's abstract blocks every layer over the block, its pins too. A window of 0.15 um is cut round each signal pin of the abstract (0.05 um left 320 pins without one).
- The top's sample registers were delayed to a mean that included the partitions' pins at 145 ps, which put them at 1,095 ps and failed rst_sync setup by 264 ps. Macro pins now stay out of the domain means.
- The scan flush found 4 of the channel's 8 chains and 7 of the top's broken: the 183 and 90 clock gates that synthesis adds had their test enable tied low. The floorplan's scan step now ties each to scan_en, and all 8 and 40 chains flush.
- The tile's two table banks abutted, and their M4 supply pins broke spacing (2 router markers). They are now 1.08 um apart.
- scan_clk met the root muxes with no buffer at both levels, and reached the far partitions at 0.64 ns of slew. R3 buffers it at its port and, at the tile, at each partition's pin in turn (F2: electrical passes at the tile).
- hresetn reaches hresp through logic alone, so with 5 ns outside each way in shift that path had nothing (-362 ps). The functional ports get 4 ns each way in shift.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - channel, F1
     - tile, F1
     - tile, F2 (R3)
   * - lock, design, size, placement, grid, macros, routing, parasitics, corners
     - pass
     - pass
     - parasitics pass
   * - bench, coverage, mutants, gatesim, rtl, equiv
     - pass
     - pass
     -
   * - drc, lvs
     - pass (0 violations; 22,685 markers in the 11 rules that stock blocks break)
     - lvs pass
     -
   * - crossings
     - pass
     - 121 unlisted
     - pass
   * - structure
     - pass
     - 9 unread AHB inputs
     - htrans[0] unread (listed since)
   * - slack
     - shift hold -189 ps at SS (405 endpoints)
     - shift hold -205 ps, shift output hold -143 ps, shift output setup -362 ps
     - shift hold -118 ps, shift output hold -66 ps, func setup -0.5 ps
   * - electrical
     - scan_clk without a port buffer
     - scan_clk slew 0.64 ns, no port buffer
     - pass
   * - clocks
     - pass
     - port skew 137 ps (rst_n register)
     - port skew 143 ps
   * - sdc
     - divided-clock latency counted as help
     - pass
     - pass
   * - power, ir
     - pass: 32.9 mW, drop 0.31%
     - stopped: the tile limits give fakeram_256x128 a power, which only the partitions hold
     -

From the channel's F1 report::

    setup_slack_func_SS_ns 0.017758   hold_slack_func_FF_ns 0.000611
    hold_slack_shift_SS_ns -0.189076  clock_latency_ns 0.7286  clock_skew_ns 0.5116
    power_mw 32.93  ir_drop_pct 0.307  drc_violations 0  router_violations 0
    SIGNOFF FAIL channel (not signed off): 25 passed; failed: slack, electrical, sdc

The tile's F1 run ended with 22 checks passed, DRC among them (0 violations; 87,159 markers in the 12 rules that stock blocks break), and its faults check saw the bench fail on each of the three broken register copies. Its levels check fails because the channel's own run is not PASS. The channel's checks on R3's layout (F2) were slack, electrical, clocks, SDC and parasitics: electrical now passes, shift hold is -195 ps, and the rest as in F1. The own IR-sum check fails, since the tile's report has no drop figure.

::

    SIGNOFF FAIL tile (not signed off): 22 passed; failed: structure, crossings, power, ir, slack, clocks, electrical, levels

Flat timing and the clock report
--------------------------------

The project's own scripts (make flat-timing, make clock-report) read R2's routed netlists and the flow's extraction, one RC corner for every library corner, with the tile's SPEF joined to the partitions' port nets. Each was seen to fail on its bad case: a DAC output delay of 2,600 ps (port slack -264.6 ps) and six buffers behind one clk_dac leaf (skew 123.6 ps in channel 0, against 4.6 ps).

::

    flat func slow: setup -239.5 ps (clk_smp, 1 violating), hold 22.0 ps, port dac 153.5 ps, port fb 150.3 ps, port start 176.9 ps, unconstrained 0: FAIL
    flat func fast: setup 34.2, hold 10.6 (clk_seq_ch3), port dac 72.7, port fb 58.4, port start 74.3, unconstrained 0: PASS
    flat shift slow: setup 508.3, hold -229.5 ps (scan_clk, 1706 violating): FAIL
    flat shift fast: setup 847.8, hold -193.7 ps (1788 violating): FAIL

    partition   domain    sinks     mean      min      max   spread  limit  skew  target     diff
    top         clk_smp       3    619.7    619.1    620.5      1.4     60  pass     650    -30.3
    u_channel_0 clk_smp    4434    732.7    722.0    742.8     20.8     60  pass     650     82.7
    u_channel_3 clk_smp    4434    705.0    694.2    715.0     20.8     60  pass     650     55.0
    top         clk_seq     941    840.4    776.9    906.9    130.0     60  FAIL     765     75.4
    u_channel_0 clk_seq    3128    861.0    847.0    901.9     54.9     60  pass     765     96.0
    u_channel_0 clk_dac     128    873.2    869.7    874.3      4.6     60  pass     765    108.2
    tile        clk_smp   17739    724.4    619.1    743.0    123.9    120  FAIL     650     74.4
    tile        clk_seq   13453    852.5    776.9    906.9    130.0    120  FAIL     765     87.5
    tile        clk_dac     512    865.6    843.1    875.2     32.1    120  pass     765    100.6

The one functional setup miss in the flat view is rst_n to the pin register, whose budget counts from the tile-wide clk_smp mean, about 150 ps after that register. The shift hold misses are the clk_seq to clk_smp D paths inside the generators, as in sign-off. At the crossing register pairs the report gives the raw arrival difference, which includes the 115 ps that the insertion targets themselves put between clk_smp and the divided clocks: 110 to 151 ps for clk_seq to clk_smp and 130 to 213 ps for clk_smp to clk_dac in each channel, and 229 ps between the top's last reset step and its sequencer reset, against 120 ps. The figures per corner are in build/flat/clocks after a run; only these excerpts are committed.

Open after this pass
--------------------

Every miss is in signoff/pending. The main ones: shift-mode hold at both levels (scan_clk reaches the divided trees through the root muxes' test inputs about 150 ps before the sample tree), the insertion delay targets (channel trees of 590 and 720 ps at SS, the top's sequencer tree 840 ps), the rst_n register's port skew at the tile, and the tile's power limit.
