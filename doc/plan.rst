Design plan
===========

Gittern-AWG is the waveform sequencer tile of a four-tile AWG chip in ASAP7. Each tile drives four DAC channels at 3 GS/s. A channel steps its own command table, plays stored complex waveforms on up to four pulse generators, each with its own amplitude and NCO, and sums them into two 16-bit samples per cycle of the 1.5 GHz sample clock, eight per 128-bit DAC word. The tile is one hardened channel partition placed four times beside shared top logic: an AHB-Lite slave that loads every memory, a shared frequency and phase table, the feedback router from the readout tile, and the timebase with the start strobe.

What is seen at the ports and registers is specified in the Interface chapter.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off name
     - planned cells
     - cell setting in the limits
   * - channel partition
     - awg_channel
     - u_channel_0 to u_channel_3
     - channel
     - 68,000
     - 136,000
   * - tile top
     - gittern_tile
     - top
     - tile
     - 28,000 (own cells)
     - 56,000

The sizing parameter is ``NUM_GEN``, the number of generators per channel, planned 4 and accepted from 2 to 4. It is set once from the first synthesis count, to the value that comes nearest 68,000 cells per partition. The sample rate and the four waveform banks do not change with it. Sign-off fits this machine up to about 110,000 synthesized cells in one level, so if NUM_GEN = 2 still exceeds that, the parameter may go below its range.

.. list-table:: Channel partition
   :header-rows: 1

   * - unit
     - clock
     - function
   * - chan_clocks
     - clk_smp
     - divide-by-2 and divide-by-4, reset alignment, clock muxes and gates
   * - seq_core
     - clk_seq
     - command fetch and issue, loop counters, run state
   * - fb_capture
     - clk_seq
     - feedback register, 32 state bits
   * - mem_load
     - clk_seq
     - load port, acceptance decision, read-modify-write of memory words
   * - fpt_client
     - clk_seq
     - table requests and parameter update
   * - pulse_gen (NUM_GEN copies)
     - clk_seq, clk_smp
     - bank read, word crossing into clk_smp, scaling, NCO and rotation
   * - sum_gearbox
     - clk_smp, clk_dac
     - saturating sum, gearbox into the 128-bit word, crossing into clk_dac, output register

.. list-table:: Tile top
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ahb_slave
     - hclk
     - AHB-Lite decode, ID register, ERROR responses
   * - load_bridge
     - hclk, clk_seq
     - request and response crossing with handshake synchronizers, tile clk_seq registers
   * - fpt
     - clk_seq
     - two 256x64 table banks, four-slot rotation, fixed-latency replies
   * - fb_router
     - clk_seq
     - input register at the north pins, broadcast register to each partition
   * - timebase
     - clk_seq
     - time count, start strobe capture and broadcast, tile_ready
   * - tile_clocks
     - clk_smp
     - top divider, rst_n pin register, rst_sync pipeline, forwarded clocks

Every macro, clock gate, clock mux, synchronizer and forwarded-clock buffer stands behind a wrapper module. Each channel holds four ``fakeram_256x128`` waveform banks and one ``fakeram_256x64`` command table, and the top holds two ``fakeram_256x64`` table banks, 22 macros in all. The macros' Liberty is a typical-only view, so every figure below that depends on it is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - SDC names
     - source
     - period as written
     - setup / hold uncertainty
   * - sample
     - clk_smp
     - port clk_smp, south edge
     - 666.666 ps
     - 20 / 8 ps
   * - sequencer
     - clk_seq (top and partition), clk_seq_ch0 to clk_seq_ch3 (partition copies at the top), clk_seq_fwd (fb_clk)
     - divide-by-2 of clk_smp
     - 1333.332 ps
     - 30 / 8 ps
   * - DAC word
     - clk_dac (partition), clk_dac_ch0 to clk_dac_ch3 (at the top), clk_dac_fwd0 to clk_dac_fwd3 (dac0_clk to dac3_clk)
     - divide-by-4 of clk_smp
     - 2666.664 ps
     - 60 / 8 ps
   * - AHB
     - hclk
     - port hclk, west edge, asynchronous
     - 5000 ps
     - 150 / 8 ps
   * - scan shift
     - scan_clk
     - port scan_clk, west edge
     - 10000 ps
     - 150 / 8 ps

The master period is written as 666.666 ps because twice 666.67 ps would exceed the specification's divided-clock periods. Every divided and forwarded clock carries a name that begins with clk_seq or clk_dac, so the specification's limits for those clocks apply to it. The SDC is written in ps and fF.

Dividers and reset alignment
----------------------------

Nine dividers exist: a divide-by-2 and a divide-by-4 in each partition, and a divide-by-2 at the top. Each is a ``clock_divider`` of two registers clocked by clk_smp. It runs freely through reset, so every divided domain keeps its clock while it is held in reset. The dividers are aligned by the release of the sample reset. A single ``align`` pulse loads both registers with zero, after which clk_seq toggles on every clk_smp edge and clk_dac toggles on every second one, so every clk_dac rising edge falls on a clk_seq rising edge.

The rst_n pin register and the two registers after it are in tile_clocks, and the third (rst_sync) goes to all four partitions and to the top's own reset alignment. Every copy of the alignment has the same stages, so all nine dividers load on the same clk_smp edge. E0 is the first clk_smp edge at which the pin register samples rst_n high.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - low after edge
     - note
   * - r0
     - clk_smp
     - E0
     - rst_n pin register, holds the inverted pin
   * - r1
     - clk_smp
     - E1
     -
   * - r2 (rst_sync)
     - clk_smp
     - E2
     - sent to the four partitions and to the top's alignment
   * - s0 to s4
     - clk_smp
     - E3 to E7
     - step registers, s0 at the partition pin
   * - s5
     - clk_smp
     - E8
     - align = s5 and not s4, high only in the clk_smp cycle before E8
   * - dividers
     - clk_smp
     - E8
     - load zero at E8, first common rising edge of clk_seq and clk_dac at E9
   * - s6 to s8
     - clk_smp
     - E9 to E11
     -
   * - s9, s10 (rst_smp)
     - clk_smp
     - E12, E13
     - reset of the clk_smp domain
   * - rst_seq
     - clk_seq
     - E13
     - samples s9, reset of the clk_seq domain
   * - rst_dac
     - clk_dac
     - E13
     - samples s9, reset of the clk_dac domain

rst_seq and rst_dac sample s9 rather than s8 because s9 changes at E12, a falling edge of clk_seq, so their capture at E13 has no same-edge race in zero-delay simulation. Cycle 0 therefore begins at E13 in every sample domain. After alignment the clk_seq domain is held in reset for three of its edges (E9, E11, E13) and the clk_dac domain for two (E9, E13). Every stage is a plain register with nothing else on its path. An assertion travels the same chain (see Interface, section Sample reset), and since s4 rises before s5, it makes no align pulse.

Clock loop-back
---------------

A partition's timing view must relate every port on a divided clock to a clock pin of that partition, because a view cannot express a clock generated inside the block. Each partition therefore brings its divider outputs out on ``clk_seq_o`` and ``clk_dac_o`` and takes its divided clocks back in on ``clk_seq_i`` and ``clk_dac_i``. The top joins each pair with a stub of a few microns in the south strip. The divided-clock trees start at the ``_i`` pins.

At the top, the generated clocks clk_seq_ch\ *N* and clk_dac_ch\ *N* are created on the ``_o`` pins of channel *N*. In the partition SDC, forwarded generated clocks are created on the ``_o`` ports, and clk_seq and clk_dac are created on the ``_i`` ports as generated clocks of clk_smp. Their source latency is the path from the partition's clk_smp pin through the divider tap and the divider to the ``_o`` pin, plus the stub, and it is part of the insertion budget below. Flat timing of the tile checks that latency against the partition views at every corner. Each generated clock sits on the clock buffer after its divider register, not on the register's output.

Insertion delay and skew
------------------------

Insertion delay counts from the tile pin clk_smp. The mean over the sinks of a domain must lie within 30 ps of 650 ps for clk_smp and of 765 ps for every divided clock, to match the neighbour tiles. The structure below was built from the sink distribution of the routed partition, and the figures are those of run R4 at SS.

.. list-table::
   :header-rows: 1

   * - segment
     - clk_smp sinks (ps)
     - divided sinks (ps)
   * - top trunk and delay cells, tile pin to the partition's clk_smp pin
     - 272 to 282
     - 272 to 282
   * - pin to the root mux and the divider tap
     -
     - 73
   * - divider clock-to-output, inverter and ``_o`` buffer, stub, ``_i`` pin and scan clock mux
     -
     - 149
   * - tree from the root mux to the sinks
     - 349 with the root delays
     - 261 (clk_seq), 268 (clk_dac)
   * - mean arrival
     - 659 (632 to 663 by partition)
     - 749 (clk_seq), 756 (clk_dac)

Inside the partition the sample sinks lie 390 ps and the divided sinks 483 to 490 ps after the partition pin. Each divider is an early tap of the sample tree, right behind the root mux, and stands with its inverter and output buffer next to its ``_o`` pin, in SLVT. Placed where the placer left it, a divider drove its output buffer with an x1 cell over 25 um of wire, and the divided path from the partition pin up to the ``_o`` pin took 392 ps. Beside the port it took 242 ps, and 187 ps in SLVT. The divided trees are built from SLVT buffers. Synthesis puts no clock gate behind the RTL's own gates, since the tree builder balances every branch against its deepest one, and a nested gate made the sequencer tree 12 levels deep. The sample tree is delayed at its root until its sinks lie CLOCK_DIVIDED_OFFSET (115 ps) before the sequencer sinks on estimated wires. After routing the offset is 93 ps (clk_seq) and 100 ps (clk_dac).

The top brings each partition's clk_smp pin to a sample target less the partition's own sample insertion, which the tile's flow reads from the partition's routed clock report. Because the partition's offset is below 115 ps, the target is set midway, where the sample and divided means lie equally far inside their windows, and the top's own sequencer sinks get the partition's offset. The routed top came out 12 to 40 ps earlier than the estimate at the tree stage, and the targets there carry an allowance of 20 ps (CLOCK_ROUTE_ALLOWANCE).

Skew is at most 60 ps per domain within a partition and 120 ps across the tile, over every sink outside the clock-generation group. Run R4 gives 24.6 ps within a partition (clk_smp), 15.4 ps for the top's clk_seq and 43.8 ps across the tile at SS. The difference *d* between the divided and the clk_smp register of a crossing pair must be at most 120 ps, offset included. With the partition's offset below 115 ps and spreads of 25 ps (clk_smp) and 18 ps (clk_seq), *d* lies between 50 and 108 ps at every one of the 3,481 pairs, so no crossing register needed a leaf buffer. The project's clock report lists *d* at every pair.

Crossing paths are timed at their synchronous ratio, so the tightest are one clk_smp period, 667 ps. Their margins before the data path are computed at SS with the larger uncertainty of the two clocks and 5% OCV on the clock paths below the partition pin (5% of about 490 and 390 ps, 44 ps in all), for the measured range of *d*.

.. list-table::
   :header-rows: 1

   * - direction
     - check
     - margin
     - at d = 50 ps
     - at d = 108 ps
   * - clk_seq to clk_smp (waveform words)
     - setup
     - 667 − d − 30 − 44
     - 543 ps
     - 485 ps
   * - clk_seq to clk_smp
     - hold
     - d − 8 − 44
     - −2 ps
     - +56 ps
   * - clk_smp to clk_seq or clk_dac
     - setup
     - 667 + d − 60 − 44
     - 613 ps
     - 671 ps
   * - clk_smp to clk_seq or clk_dac
     - hold
     - −d − 8 − 44
     - −102 ps
     - −160 ps

A setup margin is what the data path may take, clock-to-output, logic, wire and setup time included, at its late derate. A negative hold margin is the least delay that the data path must have at its early derate, so the crossings from clk_smp into the divided clocks need up to 160 ps of clock-to-output, wire and hold buffers. At FF the insertion delays and these offsets shrink together, and hold is repaired there as well.

In shift, scan_clk enters every root mux of a level. The divided roots' test inputs are delayed until scan_clk leaves them with the same offset to the sample root mux as the divided clocks have in func, and the top's hclk root until its tree ends level with the top's sequencer tree, since the load bridge's paths run both ways between them. The functional paths between the trees, which are the capture paths of every scan test, then keep their functional skew in shift.

Clock-generation group
~~~~~~~~~~~~~~~~~~~~~~

The dividers and the reset stages around them are clock-generation registers. They form a group of their own, outside the skew groups, on a line of buffers that leaves the sample root mux ahead of the sample tree. The line has five levels above the dividers, spaced evenly. The chain steps down from s0 to the dividers and back up to s9: step s\ *k* hangs on level 5 − *k* up to s4 and on level *k* − 4 from s5. s4 and s5, which give the dividers their phase, therefore lie one level above them, and every register-to-register hop of the chain, s4 and s5 to the dividers included, spans one level. s10 is on the sample tree.

The top level is set by two registers. s0 captures rst_sync, and sign-off holds a port register close to its domain's mean. s9 launches into rst_seq and rst_dac, across the crossing bound of 120 ps. The top level lies CLOCK_PORT_LEAD (50 ps) before the sample mean or CLOCK_RESET_LEAD before the divided mean, whichever is later, as estimated at the tree stage. In a partition the port lead decides. At the top, where s0 is internal, the reset lead (120 ps) decides, and the sequencer reset register leaves its leaf buffer for the net ahead of it, at the early end of its domain, so that s9 can stand lower. Each level is reached with coarse tap cells and one trim cell, chosen among nine buffers so that the level lands within a few picoseconds of its target. At the top the rst_n port register hangs below the chain level nearest the mean of the top's clk_smp registers, because sign-off counts the rst_n budget from that mean, through a root cell beside the chain that drives its long clock wire to the west pin.

The span from the dividers to the top level is the divided path less the lead, and the plan's 60 ps steps leave five levels little room. The divided path was therefore shortened with SLVT cells at the dividers' outputs: the output buffers at ``clk_seq_o`` and ``clk_dac_o`` and the loop-back root muxes in a partition, and the sequencer root mux at the top. A partition's chain still spans 279 ps at SS against the 300 ps that five steps allow.

.. list-table::
   :header-rows: 1

   * - register
     - level
     - arrival at SS in channel 0, run R5 (ps from the tile pin)
     - at the top
   * - dividers
     - 0
     - 368
     - 374
   * - s4, s5
     - 1
     - 419
     - 423
   * - s3, s6
     - 2
     - 478
     - 480
   * - s2, s7
     - 3
     - 534
     - 538
   * - s1, s8
     - 4
     - 589
     - 593
   * - s0, s9
     - 5
     - 647
     - 645
   * - s10
     - sample tree
     - 652
     - none
   * - rst_seq, rst_dac
     - divided trees
     - 742, 753
     - 728

The steps are at most 59.1 ps at SS in a partition and 57.8 ps at the top, and the sequencer and DAC resets sample s9 83 to 106 ps after it (flat routed tile of run R5, clock report). s0 lies 16 ps before the partition's sample mean at SS. From SS to FF the chain's buffers speed up more than the sample tree, which puts s0 39 ps before the mean at FF, outside sign-off's port window of 33 ps, so the partition's sign-off lists s0 as a register at a written offset. A later s0 would take the steps past 60 ps at SS. The rst_sync budget loses those 39 ps at FF, where it has more than 200 ps to spare.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, since the neighbour tiles match this tile's insertion delays. The specification's limits give the budgets of the DAC words, the feedback, the start strobe and the AHB ports. The remaining ports are budgeted as follows.

The top's own clk_smp registers are the reset chain and the rst_n pipeline alone, so the mean that a run of the top counts the rst_n budget from lies 85 ps (FF) to 115 ps (SS) before the tile-wide clk_smp mean, at which the chip's releasing register is clocked. rst_n therefore changes no earlier than 60 ps after the mean of the top, and the pin register needs no hold buffer. A hold buffer there would cost setup against the tile-wide mean, from which flat timing counts the same 333 ps.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - budget
   * - rst_n
     - clk_smp
     - input delay 60 to 333 ps
   * - tile_ready
     - clk_seq
     - output delay 0 to 667 ps
   * - scan_in, scan_out
     - scan_clk, shift mode
     - input and output delay 0 to 5000 ps

Feedback latency
----------------

From fb_valid at the tile pins in cycle *f*, the first affected DAC word is at the tile pins by cycle *f* + 16, within the specification's 18 clk_seq cycles. The top takes exactly two cycles and the partition fourteen. Every clk_seq input of a partition is registered at its pin and every output comes from a register, so no stage spans the boundary.

.. list-table::
   :header-rows: 1

   * - cycles
     - stage
     - level
     - count
   * - *f*
     - input register at the north pins
     - top
     - 1
   * - *f* + 1
     - broadcast register, one for each partition
     - top
     - 1
   * - *f* + 2
     - partition pin register
     - partition
     - 1
   * - *f* + 3
     - branch decision, next address at the command table
     - partition
     - 1
   * - *f* + 4 to *f* + 13
     - command table read and PLAY issue in *f* + 4, then the generator (queue, bank read, word crossing, scaling, NCO, rotation)
     - partition
     - 10
   * - *f* + 14 and *f* + 15
     - summer, gearbox, DAC register, word at the pins by the clk_dac edge that begins *f* + 16
     - partition
     - 2 at most
   * - total
     -
     -
     - 16, limit 18

The cycle counts of the Interface chapter are exact, so no stage can be added later for a long wire. A path that misses its cycle is mended by placement.

Branch path
~~~~~~~~~~~

A BRANCH or LOOP decides in its issue cycle and drives the next command address to the command table's address pins in the same cycle. The longest such path starts at the command table's own clock pin. The table's read data carries the command, whose bit index selects one of the 32 feedback bits, and the polarity test and the address mux follow. Launch and capture share one clock pin, so there is no skew or clock OCV on this path. The sign-off derates instances that have only a typical view by 10%, and that is applied to both macro arcs here.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clk_seq period
     - 1333.3
   * - setup uncertainty
     - −30.0
   * - macro clock-to-output, 218 ps + 10%
     - −239.8
   * - macro address setup, 50 ps + 10%
     - −55.0
   * - left for logic and wire at the late derate
     - 1008.5
   * - logic and wire at nominal delay (÷ 1.05)
     - 960

These figures rest on the typical-only macro view and are estimates. The command table, seq_core and fb_capture are placed together at the north edge to keep the wire to the macro short.

Floorplan
---------

.. figure:: ../runs/pictures/tile_final.png
   :width: 100%

   The routed tile of run R4, 425.088 x 267.84 um, with the four partitions along the south edge and the top's logic in the west column and the north band.

.. figure:: ../runs/pictures/channel_final.png
   :width: 40%

   The routed partition of run R4, 91.584 x 241.92 um.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - pins
   * - fakeram_256x128
     - 16.72 × 84
     - 4 in each partition
     - all on one 84 um edge, M4
   * - fakeram_256x64
     - 16.72 × 42
     - 1 in each partition, 2 at the top
     - all on one 42 um edge, M4

The macros are never rotated. A macro in the west part of a level is mirrored so that its pins face east, and one in the east part is placed as drawn, with its pins facing west.

Partition
~~~~~~~~~

The partition's area follows from its cells at 62% utilization, counted as OpenROAD counts it: standard cells with taps, buffers and the clock tree, and macros, over the core area. At an assumed average of 0.153 um² a cell (a fifth of the cells scan flops of 0.36 um², the rest 0.10 um² on average), 68,000 cells take 10,400 um². The five macros take 6,320 um². The core is then (10,400 + 6,320) / 0.62 = 26,970 um². The tile's 1.6:1 outline fixes its shape (see Tile below), which gives about 101 by 267 um.

Data flows from north to south. The command table stands at the north end of the west edge, pins facing east, with seq_core, fb_capture, mem_load and fpt_client beside it under the north-edge pins. The waveform banks stand in two columns of two, flush with the west and east edges, pins facing inward, banks 0 and 2 in the west column and banks 1 and 3 in the east. With NUM_GEN = 2 each generator then has both of its banks in one column. The west column is 210 um tall with the command table, and the east column of 168 um stands level with the west column's banks. The generators fill the 67.6 um between the columns, each beside its own bank's pins. sum_gearbox, the output registers and chan_clocks fill the south part above the dac_word, clock and rst_sync pins.

Every macro keeps a 1 um placement halo on its sides that face cells. Macros in one column abut, and columns stand flush with the core edge, so no row beside a macro is shorter than 14 um. The fakeram inputs need about 50 ps of hold at every corner, and those buffers are placed just outside the halo on the pin side.

Pins on the north and south edges are on M5, and those on the west edge (scan_clk, scan_mode, scan_en) on M6.

Tile
~~~~

The four partitions stand side by side along the south edge, in channel order from west to east, with plain 12 um channels between them. The top's own area is L-shaped.

.. list-table::
   :header-rows: 1

   * - across (west to east)
     - um
     - up (south to north)
     - um
   * - die margin
     - 3
     - die margin
     - 1
   * - west column
     - 24
     - south strip
     - 4
   * - four partitions
     - 404
     - partitions
     - 267
   * - three channels
     - 36
     - north band
     - 20
   * - die margin
     - 3
     - die margin
     - 1
   * - tile
     - 470
     - tile
     - 293

The outline is 1.60:1 with the long edge south. The channels and die margins hold no cells.

The west column holds ahb_slave, load_bridge, fpt and the two table banks, mirrored with their pins facing east, beside the AHB pins. Each table bank is 16.72 um wide, which leaves about 7 um of the column beside its pins. The north band holds fb_router and timebase at the middle of the north edge beside their pins, and carries the horizontal buses to the partitions' north edges, since M7 runs only north to south. clk_smp enters at the middle of the south edge, between partitions 1 and 2, and each channel's DAC word and clock pins lie on the south edge below its partition's dac_word pins. The south strip carries the port buffers, the clock loop stubs, rst_sync, and the clk_smp trunk from the south pin to each partition's clk_smp pin on equal delay and into the west column. tile_clocks sits at the south end of the west column beside rst_n. The stock tap script gives no taps to rows this short beside a macro, so the top's floorplan script places them.

The top's own cells take about 4,300 um² at the same average and its two banks 1,400 um², about a third of the 17,500 um² L-shaped area. They gather in the west column and the west end of the north band, at about 60% there.

The north band's height is set by its horizontal wires. At its west end it carries, for each partition, the load response (34 bits) and ld_req, the table request and reply (74), status (2) and scan (16), and once for all four the load request fields ld_write, ld_addr and ld_wdata (47). The load bridge drives these fields of all four channels from one register, since it has only one request outstanding. That makes 4 × 127 + 47 = 555 wires. A 20 um band has 416 tracks on M4 and 312 on M6 at their pitches of 48 and 64 nm, and 555 on M2, so the band is filled to 76% of M4 and M6, or 43% with M2. If the trial pass overflows there, the band grows.

Utilization
~~~~~~~~~~~

Utilization is measured on the final placed design, as the sign-off counts it. At the tile the partitions count as macros, so the tile's figure is about 84% and has no limit. These sizes are first estimates. At RTL freeze the partition outline is derived from a trial pass at 62%, with scan, taps, the clock tree and repair in, and the tile outline follows from it by the table above.

Routing layers and the M7 reservation
-------------------------------------

Partitions route on M1 to M6 and carry their supply pins on M6 straps. The top routes on M1 to M7. Over a partition the top can use only M7, which runs north to south.

The chip reserves a third of the M7 tracks over the tile for its buses to the readout tile. M7 has a pitch of 64 nm, which gives 6,642 tracks across the 425.088 um of the tile. The floorplan script blocks the middle 27 tracks (1.728 to 3.456 um) of every 81 (5.184 um), counted from the west edge, by M7 routing blockages over the tile's full height, 82 blockages with 2,214 tracks in all. Every 5.184 um of the tile then reserves exactly a third of its tracks for the chip. The tile's abstract leaves the same stripes open on M7, so the chip's router sees them. The top's M7 supply straps come in pairs, VSS and VDD, every 10.368 um in the free part of the pattern, which leaves the rest of each gap for signals.

In this floorplan the DAC words leave the partitions' south edges straight into the south strip, and the feedback broadcast runs in the north band, so neither needs M7. If every DAC bit and every broadcast wire ran on M7 over its own partition, a partition's 1,578 tracks would keep 789 for signals, against 128 + 33 = 161 wires, about a fifth.

Power grid and static IR drop
-----------------------------

Each partition has M1 and M2 rails under its rows, M5 straps that also reach the macros' M4 supply pins, and M6 straps, which are its supply pins. The top's M7 straps, a VSS and VDD pair in every second free gap of the M7 reservation (41 pairs, 10.368 um apart), cross the partitions' M6 straps and feed them through vias, and the top's own grid in its L-shaped area joins the same M7 straps. The tile's supply pins are its M7 straps.

Static IR drop is at most 3% per rail in total. Because the drops of the two levels add, it is shared as 2.0% inside each partition and 1.0% at the top. At the typical corner (0.7 V), where the drop is judged, these are 14 mV and 7 mV. The macros are assumed to draw 4 mW per fakeram_256x128 and 2 mW per fakeram_256x64, 18 mW in each partition and 4 mW at the top. The cells' power comes from the workload run's activity. The top's straps carry the current of all four partitions, so their width is set by the top's 1.0%.

Test
----

Scan
~~~~

Every register except the clock-generation registers and the synchronizers is a scan flop, in eight chains in each partition and eight at the top, forty at the tile. The dividers, the reset steps that align them, the rst_n pin registers and the two-register synchronizers stay out of the chains (15 registers in each partition and 21 at the top), because shifting them would move the dividers' phase or put a chain's end on a synchronizer's first stage. The clock gates that synthesis adds have their test enable tied low, and the floorplan's scan step connects each to scan_en. Tile chains 8\ *N* to 8\ *N* + 7 run through channel *N* and chains 32 to 39 through the top. Chains are stitched by location within one clock tree, and a lockup latch separates trees where a chain crosses between them. No chain ends on a synchronizer's first stage. The kit's scan flops have no reset, so every register uses a synchronous reset. ASAP7's scan flop has only an inverted output, so chains may invert, and the scan shift simulation allows for that.

In shift mode, scan_mode selects scan_clk at every clock root through the clock-mux wrapper: clk_smp in each partition and at the top, the roots behind clk_seq_i and clk_dac_i, the top's clk_seq and hclk. The dividers keep running on scan_clk, but no register takes their output as a clock. scan_en selects shift. The shift leaves the dividers, every register and possibly the memories in an arbitrary state. A return from scan_mode to functional operation therefore requires a sample reset, which realigns the dividers, and an AHB reset, after which the memories are loaded again.

The shift mode's constraints declare the copy of scan_clk that reaches each divided root through the loop exclusive with scan_clk, so the scan shift simulation of the final netlists checks the muxes that make it so. At each of the fifteen root muxes of the tile the select must be at its scan value whenever scan_mode is 1, and the output must equal scan_clk, with one rising edge for each of scan_clk, while a free-running clock drives the functional clock pins. A trace over the same netlists must find the clock pin of every scan flop reached from scan_clk through these muxes, buffers and clock gates that scan_en opens.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test enable tied to scan_en so that every gated register shifts. Gated branches are balanced with the free branches of their domain to the same skew bound.

Cell mix
--------

SLVT cells are at most 32% of each level's standard cells, counted on the routed netlist without taps, fill and decap. The generators' multipliers at 1.5 GHz are the cells most likely to need them.

Modes and corners
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - clk_smp, the divided and forwarded clocks, hclk
     - scan_mode = 0, scan_en = 0
   * - shift
     - scan_clk at every root
     - scan_mode = 1, scan_en = 1 at the scan flops' SE pins

The flow's own SDC leaves scan_mode and scan_en free, so that shift paths also get hold repair. Sign-off holds them by case analysis. In the shift mode the constant of scan_en is set on the scan flops' SE pins and not on the port, because a constant on the port disables the clock gates' CLK to GCLK arc and leaves every gated register without a clock. The clock gates' test enable is timed from the scan_en port with the budget of scan_in.

.. list-table::
   :header-rows: 1

   * - corner
     - supply, temperature
     - checks
   * - SS
     - 0.63 V, 100 °C
     - setup with 5% OCV, hold
   * - TT
     - 0.70 V, 25 °C
     - power and static IR drop
   * - FF
     - 0.77 V, 0 °C
     - hold

Throughput figure
-----------------

The testbench's workload run prints ``FIGURE channel_samples_per_smp_cycle N``, which the sign-off reads as the goal ``bench_channel_samples_per_smp_cycle`` with a minimum of 2.0. In its sustained window every generator of every channel plays back to back. The window lasts at least 1,024 clk_smp cycles, two full banks on each generator. For each channel, the samples at its DAC port that equal the reference model's are counted over the window and divided by the window's clk_smp cycles. The figure is the least of the four channels. A channel cannot exceed 2.0, so the goal allows no lost sample. The same run gives the activity for power.

Load bridge across a sample reset
---------------------------------

The sample side of the load bridge keeps an answer across a sample reset, so a transfer answered before the reset ends with that answer (Interface, section Sample reset). In this section E0 is the clk_smp edge at which the pin register r0 samples rst_n low. From release 1.3 the sample side raises an answer only while r1, the second register of the rst_n pipeline (``u_clocks.pin_reset_q[1]``), shows no reset, so no answer is raised after E1. An answer raised up to E1 holds, with its error bit and read data, until the hclk side drops the request, through the sample reset too. ack_q, response_error_q and response_rdata_q do not take the sample reset, and the request synchronizer on clk_seq has no reset, so the acknowledge falls two clk_seq edges after the request does. The sample side leaves its idle state only while it holds no answer, so a request that was answered before a reset is never carried out a second time after it.

Release 1.1 cleared the acknowledge and the response fields on rst_seq, so a write answered shortly before the reset could end with ERROR, and a refused access or a read could end OKAY with zero data. Release 1.2 kept the answer and cut it off at r0, at E0. r0 hangs on the reset chain at its written offset, 256.4 ps ahead of the bridge's 34 answer registers at SS (200.7 ps at TT, 171.9 ps at FF, run E1), so these crossing pairs missed the plan's bound of 120 ps and stayed an open item of release 1.2.

A cut-off must meet four bounds. A kept OKAY must end within 40 clk_smp edges of E0, every hop from the cut-off register to the answer registers must keep the plan's clock bounds (60 ps for a step between clk_smp registers, as on the reset chain, and 120 ps at the crossing into clk_seq), the last answer must leave its synchronizer no later than the low tile_ready, and the top's clk_smp mean, from which sign-off counts the rst_n budget, must keep the pin register inside its port window. The figures are those of release 1.2's clock report (run E1) at SS unless a corner is named. At the top r0 lies at 489.8 ps from the tile pin, r1 and r2 at 643.3 to 644.1 ps, the answer registers at 742.7 to 746.2 ps and the top's clk_seq sinks at 726.8 to 751.8 ps. The chain levels L4 and L5 lie at 555.5 and 610.8 ps. The 40-edge sum is taken at the constraints' hclk period of 5.0 ns, and release 1.2's cut-off at E0 gives 37.5 edges.

.. list-table:: Cut-off options
   :header-rows: 1
   :widths: 16 14 28 16 18 8

   * - option
     - added edges, sum
     - *d* and hops
     - tile_ready ordering
     - top's clk_smp mean
     - scan and reset
   * - A: r1 as cut-off, hclk rule
     - +1, 38.5 (hclk period up to 5.2 ns)
     - r1 to the answer registers 98.6 to 102.9 ps (SS), 73.8 to 81.7 ps (TT), 60.0 to 70.1 ps (FF)
     - 14 edges (9.33 ns), a tie taken by the hclk rule
     - unchanged
     - unchanged
   * - B: r2 (rst_sync) as cut-off, hclk rule
     - +2, 39.5 (hclk period up to 5.07 ns)
     - as A
     - 14 edges (9.33 ns), a tie taken by the hclk rule
     - unchanged
     - unchanged
   * - C: three new clk_smp registers between r0 and the sequencer tree
     - +3, 40.5 (misses 40)
     - n1 by 549.8 ps on a leaf of its own (L4 is 65.7 ps after r0), n2 by 609.8 ps, n3 at 626.2 to 669.8 ps, then at most 120 ps to the answer registers
     - holds with the hclk rule (last answer at E3)
     - sign-off's mean of the top's 14 clk_smp registers, 511.1 ps with r0 18.2 ps before it, moves to about 527 ps with three new sinks at about 550, 610 and 650 ps, which puts r0 about 35 ps before it, outside the 33.3 ps window, and moves rst_n's hold at SS (+7.8 ps)
     - a scan decision for each new register
   * - D: new clk_seq registers early on the sequencer tree
     - +4 to +6, 41.5 to 43.5 (misses 40)
     - the first by 609.8 ps for a 120 ps crossing from r0, then 136 ps to the answer registers, over the 60 ps step, so a second and third are needed
     - holds with the hclk rule (last answer at E4 to E6)
     - unchanged, with new sinks on early branches of the sequencer tree
     - a scan decision for each new register
   * - E: hreadyout one hclk period after the acknowledge leaves its synchronizer
     - −7.5, 33 with C
     - as the cut-off that it is paired with
     - as its cut-off
     - as its cut-off
     - as its cut-off

Option A is chosen. It meets every bound, adds no register and keeps the AHB slave's wait states, and of the options that do so it leaves the most margin (38.5 edges against 40, hclk periods up to 5.2 ns). B meets every bound too, but its 39.5 edges leave half an edge and limit hclk to 5.07 ns. C misses the 40-edge bound and takes the pin register out of its port window, and D misses the 40-edge bound by more. E would make room for C, but it needs a combinational path from a synchronizer output to the hreadyout port, or a rework of the AHB slave's wait states and of its output budget, which A makes unnecessary.

.. list-table:: Answer timing after rst_n is sampled low, in clk_smp edges
   :header-rows: 1

   * - event
     - edge
     - term at its worst
   * - last clk_seq edge that can raise an answer
     - E1
     - cut-off, 1 edge
   * - first hclk edge that samples it
     - E1 to E8.5
     - one hclk period
   * - answer out of the hclk synchronizer (two or three hclk edges)
     - E23.5 at the latest
     - two hclk periods
   * - hreadyout high, then sampled by the master
     - E38.5 at the latest
     - two hclk periods
   * - rst_seq asserted
     - E13 or E14
     -
   * - tile_ready low
     - E15 or E16
     -

The answer registers take r1, a clk_smp register, and the path is hold-timed. At an edge where clk_seq rises together with clk_smp, the silicon captures the old value of r1, so an answer can still rise at E1, and the sum counts from there. Zero-delay simulation makes clk_seq a delta after clk_smp, so at that phase it stops answers one clk_seq edge earlier (E−1) and never shows the answer at E1. The directed test therefore models the coincident edge.

With clk_smp period T and hclk period P, a kept OKAY ends at worst 1 + 5P/T clk_smp edges after E0, which is 38.5 at 5.0 ns. The specification's 40 edges hold up to P = 39T/5 = 5.2 ns. Every hclk path is signed off at the constraints' 5.0 ns, so the load bridge supports hclk periods from 5.0 to 5.2 ns, 192.3 to 200 MHz (Interface, section AHB-Lite slave). Release 1.2's cut-off at E0 allowed up to 5.33 ns.

tile_ready falls at E15 or E16, at least 14 clk_smp edges (9.33 ns) after the last answer. That is more than one hclk period, so the first hclk edge that can see tile_ready low comes at least one hclk period after the first that can see the answer. Each synchronizer resolves in two or three hclk edges, so the low tile_ready leaves its synchronizer no earlier than the answer leaves its own. Both leave on the same edge only when the answer takes three edges and tile_ready two, and an answer can never leave later. The hclk side takes an answer that leaves its synchronizer in the same cycle as the low ready and does not refuse it (``refuse = transfer_request & sample_refused & ~answer``, with ``answer = request_q & ack_sync``). Without that rule the transfer's error, which is the refusal or the response's error, would end an answered OKAY with ERROR on that edge. Release 1.2 needed no rule: tile_ready falls on a clk_seq edge, so its last answer at E0 (clk_seq rising at even edges) is followed by tile_ready at E16, and its last answer at E−1 (odd edges) by tile_ready at E15, 16 edges (10.67 ns) either way, two hclk periods up to 5.33 ns. The ordering alone would allow hclk periods up to 9.33 ns.

No register is added. r1 stands on the sample tree, so *d* from r1 to the answer registers is 98.6 to 102.9 ps at SS, 73.8 to 81.7 ps at TT and 60.0 to 70.1 ps at FF (run E1), within 120 ps, and the clock report lists this hop with its bound. No clock net gains a sink, the top's clk_smp mean and the pin register's place in sign-off's port window are unchanged, and nothing changes in the scan chains. The hop captures up to 102.9 ps late at SS, so its hold is checked at FF in both modes with its least data delay.

ack_q and the response fields are cleared by the handshake, which an AHB reset starts by dropping the request, and not by the sample reset. Nothing crosses to hclk when the sample reset asserts, because these registers do not change then. After an AHB reset the request falls, and the acknowledge follows. After power-up ack_q is unknown until the request synchronizer shows the hclk side's reset request, two clk_seq edges after hresetn, and the four-state reset check on the RTL and on the final netlist covers that. The directed load bridge test drives both resets against the answer and checks each outcome.

A request that reaches the sample side between E1 and rst_seq may still be carried out, and it ends with ERROR, as the specification allows for an unanswered transfer. The hclk side refuses it at the latest about E46, and the sample side sees the request fall two clk_seq edges later, well within the 64 clk_smp cycles for which rst_n must stay low.

The cut-off at r1 and the hclk rule are part of the RTL, and both levels are laid out from it in a full run. The cut-off net runs about 250 um from r1 in the south-west corner to the answer logic and needs two or three repeaters at 100 um. Release 1.3 made the same change as an ECO on release 1.2's final tile, and its change list and goals stand in the run record Release 1.3: the load bridge's answer cut-off inside the crossing bound.
