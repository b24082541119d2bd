Interface
=========

This chapter gives what is seen at the ports and registers of the Gittern-AWG tile (``gittern_tile``) and of its channel partition (``awg_channel``). It is complete enough to write a testbench and a reference model from. Cycle numbers are clk_seq cycles unless a clock is named.

Clock cycles and phases
-----------------------

All three sample clocks come from clk_smp. clk_seq is clk_smp divided by 2 and clk_dac is clk_smp divided by 4. Every clk_dac rising edge coincides with a clk_seq rising edge, and every clk_seq rising edge with a clk_smp rising edge. The tile forwards its own clk_seq on ``fb_clk`` and each channel's clk_dac on ``dacN_clk``, so a neighbour sees the phase of both.

Clock edges are counted after a sample reset as follows. E0 is the first clk_smp rising edge at which ``rst_n`` is sampled high. The dividers of the whole tile are aligned so that E9 is a rising edge of every clk_seq and every clk_dac. The first clk_seq cycle in which the sample domains are out of reset begins at E13 and is called cycle 0. Cycle *n* begins at clk_smp edge E(13 + 2n). Even cycles begin with a clk_dac rising edge.

A signal is "high at the tile pins in cycle *n*" when it is high at the clk_seq rising edge that ends cycle *n*.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk_smp
     - in
     - 1
     -
     - south
     - sample clock, 1.5 GHz
   * - dac0_word ... dac3_word
     - out
     - 128
     - clk_dac of channel N
     - south
     - DAC word of channel N, eight samples
   * - dac0_clk ... dac3_clk
     - out
     - 1
     -
     - south
     - forwarded clk_dac of channel N
   * - fb_state
     - in
     - 32
     - clk_seq
     - north
     - measurement state bits from the readout tile
   * - fb_valid
     - in
     - 1
     - clk_seq
     - north
     - fb_state is new in this cycle
   * - start_strobe
     - in
     - 1
     - clk_seq
     - north
     - starts every enabled, stopped channel
   * - fb_clk
     - out
     - 1
     -
     - north
     - forwarded tile clk_seq
   * - tile_ready
     - out
     - 1
     - clk_seq
     - north
     - high when start_strobe and fb_valid are taken
   * - hclk
     - in
     - 1
     -
     - west
     - AHB clock, 192.3 to 200 MHz, asynchronous to clk_smp
   * - hresetn
     - in
     - 1
     - hclk
     - west
     - AHB reset, active low, synchronous to hclk
   * - hsel, haddr[31:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hmastlock, hready, hwdata[31:0]
     - in
     -
     - hclk
     - west
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - hclk
     - west
     - AHB-Lite slave outputs
   * - rst_n
     - in
     - 1
     - clk_smp
     - west
     - sample reset, active low, synchronous to clk_smp
   * - scan_clk
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     -
     - west
     - selects scan_clk at every clock root and bypasses the dividers
   * - scan_en
     - in
     - 1
     -
     - west
     - shift enable
   * - scan_in[39:0], scan_out[39:0]
     - in, out
     - 40
     - scan_clk
     - west
     - chains 8N to 8N+7 run through channel N, chains 32 to 39 through the top logic

Samples are 16-bit two's complement. Sample *k* of a DAC word (k = 0 first in time) is in bits [16k+15:16k].

Channel partition ports
-----------------------

The partition pins carry the same names in every copy. Every input on clk_seq is registered at the pin and every output on clk_seq comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk_smp
     - in
     - 1
     -
     - south
     - sample clock from the tile trunk
   * - clk_seq_o, clk_dac_o
     - out
     - 1
     -
     - south
     - divider outputs, looped back by the top
   * - clk_seq_i, clk_dac_i
     - in
     - 1
     -
     - south
     - roots of the divided-clock trees
   * - rst_sync
     - in
     - 1
     - clk_smp
     - south
     - sample reset, active high, from the top's reset pipeline
   * - dac_word
     - out
     - 128
     - clk_dac
     - south
     - DAC word
   * - ld_req, ld_write, ld_addr[13:0], ld_wdata[31:0]
     - in
     -
     - clk_seq
     - north
     - load request from the top
   * - ld_done, ld_error, ld_rdata[31:0]
     - out
     -
     - clk_seq
     - north
     - load response
   * - fb_state[31:0], fb_valid
     - in
     -
     - clk_seq
     - north
     - feedback broadcast
   * - fpt_req, fpt_index[7:0]
     - out
     -
     - clk_seq
     - north
     - frequency and phase table request
   * - fpt_valid, fpt_data[63:0]
     - in
     -
     - clk_seq
     - north
     - table reply
   * - start
     - in
     - 1
     - clk_seq
     - north
     - broadcast start
   * - sts_running, sts_busy
     - out
     - 1
     - clk_seq
     - north
     - STATUS running and busy of the previous cycle
   * - scan_clk, scan_mode, scan_en
     - in
     - 1
     -
     - west
     - scan control
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8
     - scan_clk
     - north
     - scan chains

Load port
~~~~~~~~~

The top sends one request at a time. ``ld_req`` is high for one cycle with ``ld_write``, ``ld_addr`` (the word address within the channel window, haddr[15:2]) and ``ld_wdata``. The channel answers with ``ld_done`` high for one cycle, with ``ld_error`` and, for a read, ``ld_rdata``. The answer comes at least one cycle after the request, and the top sends no new request before it. A sample reset ends the exchange with no answer; the top's load bridge then answers the AHB transfer with ERROR.

Table port
~~~~~~~~~~

``fpt_req`` is high for one cycle with ``fpt_index``. ``fpt_valid`` is high with the entry on ``fpt_data`` in exactly the seventh cycle after: a request at the partition pins in cycle *r* is answered at the partition pins in cycle *r* + 7, whatever the phase of the table's slot rotation. A channel has at most one request outstanding.

Broadcast paths
~~~~~~~~~~~~~~~

The top registers ``start_strobe``, ``fb_state`` and ``fb_valid`` at the north pins and then once more for each partition. A value at the tile pins in cycle *n* is at the partition pins in cycle *n* + 2 and in the channel's own pin register in cycle *n* + 3.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what keeps running
   * - rst_n
     - 64 clk_smp cycles low
     - every register on clk_smp, clk_seq and clk_dac in the top and the channels: sequencers, generators, loop counters, parameters, feedback registers, the table rotation, the time count, the sample side of the load bridge and the DAC words (zero)
     - the nine dividers, the forwarded clocks, every register on hclk, and the contents of all memories
   * - hresetn
     - 2 hclk cycles low
     - every register on hclk: the AHB slave, the hclk side of the load bridge
     - every channel, the table and the DAC outputs. A channel that is playing goes on playing.

The length of rst_n covers the reset pipeline to the dividers (8 clk_smp stages), the time for the load bridge's hclk side to see the reset and withdraw a pending request (3 hclk cycles, 23 clk_smp cycles) and for the sample side to see the request withdrawn (2 clk_seq cycles), with margin.

Sample reset
~~~~~~~~~~~~

rst_n is sampled by a register at the pin and carried to all nine dividers through the same number of clk_smp registers. The dividers keep running while rst_n is low, so every divided domain has its clock during reset. At the release:

.. list-table::
   :header-rows: 1

   * - clk_smp edge
     - event
   * - E0
     - rst_n sampled high at the pin register
   * - E2
     - rst_sync released at the top's output to the partitions
   * - E8
     - every divider loads its start count (clk_seq and clk_dac low)
   * - E9
     - first aligned rising edge of every clk_seq and clk_dac
   * - E13
     - cycle 0 begins: every sample domain is out of reset
   * - E17
     - cycle 2 begins: tile_ready rises (low in cycles 0 and 1)

After rst_n is sampled low, every sample domain is in reset, and tile_ready and the partitions' clk_seq outputs are low, within 16 clk_smp cycles, and the DAC words are zero within 18. A partition samples rst_sync three clk_smp edges after the pin register samples rst_n.

While tile_ready is low, start_strobe and fb_valid are ignored. The load bridge sees tile_ready through a synchronizer, and ID.ready is its view: ready rises three hclk rising edges after tile_ready rises, at most, and falls at most three hclk rising edges after tile_ready falls. While tile_ready is low, every AHB transfer to a target behind the load bridge (the channels, the table and the clk_seq registers of the tile) is answered with ERROR and changes nothing. Software that follows a sample reset reads ID until ready is 1, and the next transfer is then taken. For the load bridge, the sample reset asserts at the clk_smp edge at which the pin register samples rst_n low, and the sample side gives no answer after the clk_smp edge that follows it. An answer raised at a clk_seq edge up to and including that next clk_smp edge is kept, and none is raised at a later edge. A transfer that the sample side has not answered by then ends with ERROR, and its word may or may not have been written. A transfer that the sample side answered by then ends with that answer: OKAY, or ERROR where the target refused the access, and the read data of a read. An OKAY write then took place. Such a transfer ends within 40 clk_smp edges after rst_n is sampled low if it ends OKAY, and within 48 if it ends with ERROR. A load request already sent to a channel is either completed in full or not at all.

AHB reset
~~~~~~~~~

hresetn is synchronous to hclk and is the synchronous reset of every hclk register, with no synchronizer. An AHB transfer whose address phase is in the first hclk cycle after hresetn is sampled high is taken normally. While hresetn is low, hreadyout is high and hresp is OKAY. A transfer cut off by the AHB reset before its request was sent to the sample side is dropped. One that was already sent is completed by the sample side without an answer, and the sample side takes no new request until it has ended. ID.ready reads 0 in the first three hclk cycles after hresetn is released, and a transfer to a target behind the bridge in those cycles waits until those cycles end, and is then taken or refused as tile_ready stands.

AHB-Lite slave
--------------

The slave takes a transfer when hsel, hready and htrans[1] are high. Every transfer is single: a burst is taken as a sequence of single transfers, and hburst, hprot and hmastlock are ignored. IDLE and BUSY get a zero-wait OKAY.

A transfer gets a two-cycle ERROR response (hreadyout low with hresp high, then both high) when hsize is not 2 (a 32-bit word), when haddr[1:0] is not 0, when the address is not mapped, when it writes a read-only register, or when its target refuses it. Otherwise it gets OKAY.

Transfers to the ID register take one wait state. Errors that the address alone decides (size, alignment, unmapped addresses, including those inside a channel window, and writes to read-only registers) are answered at once. Every other transfer crosses to clk_seq through the load bridge, and hreadyout stays low until the answer has returned. Writes are never posted. A transfer through the load bridge has at most 10 wait states, and the first transfer after an AHB reset at most 9.

The load bridge supports hclk from 192.3 to 200 MHz (period 5.0 to 5.2 ns). The constraints time every hclk path at 200 MHz, and at 5.2 ns a kept transfer, which ends at worst five hclk periods after its answer if it ends OKAY and six if it ends with ERROR (the two-cycle ERROR response), still ends within the 40 clk_smp edges (OKAY) and 48 clk_smp edges (ERROR) of section Sample reset. Below 192.3 MHz the load bridge does not keep that bound.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - target
     - access
   * - 0x0000_0000
     - ID
     - read only, hclk
   * - 0x0000_0010
     - FPT_SWAP
     - read and write
   * - 0x0000_0014
     - TIME
     - read only
   * - 0x0000_0018
     - RUN_STATUS
     - read only
   * - 0x0001_0000 to 0x0001_07FC
     - shared table, shadow bank: entry *e*, lane *l* at 0x0001_0000 + 8e + 4l
     - read and write
   * - 0x0010_0000 + 0x1_0000 c
     - channel *c* (0 to 3) window, below
     -

Within a channel window, at offset:

.. list-table::
   :header-rows: 1

   * - offset
     - target
     - access
   * - 0x0000
     - CTRL
     - read and write, any time
   * - 0x0004
     - STOP
     - write only, any time; reads as 0
   * - 0x0008
     - STATUS
     - read only, any time
   * - 0x1000 to 0x17FC
     - command table: entry *e*, lane *l* at 0x1000 + 8e + 4l
     - read and write while stopped and idle
   * - 0x4000 + 0x1000 b to 0x4FFC + 0x1000 b
     - waveform bank *b* (0 to 3): word *w*, lane *l* at 0x4000 + 0x1000 b + 16w + 4l
     - read and write while stopped and idle

Lane *l* is bits [32l+31:32l] of the memory word. In a waveform word, lane *l* is complex sample *l*, with I in bits [15:0] and Q in bits [31:16] of the lane.

Every other address is unmapped.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - meaning
   * - ID
     - [31:16] 0x4757, [15:8] 0x01, [7:5] 0, [4] ready, [3:0] NUM_GEN
     - constant, ready 0
     - design and the number of generators per channel. ready is 1 while the load bridge takes transfers to the targets behind it.
   * - FPT_SWAP
     - [0] armed, [1] active bank
     - 0
     - writing 1 to bit 0 arms a swap of the active and shadow banks, which takes place in the cycle in which the next start strobe is taken. Writing 0 disarms it. Bit 1 reads which bank is active.
   * - TIME
     - [31:0]
     - 0
     - clk_seq cycles since cycle 0, wrapping
   * - RUN_STATUS
     - [3:0] running of channels 0 to 3, [7:4] busy of channels 0 to 3
     - 0
     - copies of each channel's STATUS bits
   * - CTRL
     - [0] enable
     - 0
     - an enabled, stopped channel starts at the broadcast start
   * - STOP
     -
     -
     - a write stops the sequencer at once and ends every play of the channel
   * - STATUS
     - [0] running, [1] busy, [15:8] command address
     - 0
     - running: the sequencer is starting or running. busy: a generator has an active or pending play whose last bank read has not yet been made, from the cycle after the PLAY is issued, up to and including cycle *u* − 7, where *u* is the play's last stream cycle, or up to the cycle of a STOP that ends it. The command address is the entry of the command that is being issued or is waiting, from the first command issued after a start, and is not specified while the sequencer is stopped or starting.

Bits that the table does not name read 0 and ignore writes. FPT_SWAP bit 1 is read only.

While a swap is armed, every access to the shared table is refused with ERROR, so no read-modify-write of the shadow bank can straddle the swap.

Memory access rule
~~~~~~~~~~~~~~~~~~

A read or write of a channel's command table or waveform banks is accepted only while the sequencer is stopped and STATUS busy is 0. Otherwise it is refused with ERROR and changes nothing. The channel decides in clk_seq in the same cycle in which it updates its run state. It decides a start strobe of tile cycle *s* in cycle *s* + 3, and a load request at its pins in cycle *r* in cycle *r* + 1. A start that the channel takes in the decision cycle wins, and the access is refused.

Once accepted, a write of one 32-bit lane reads the memory word, replaces that lane and writes the word back, and only then answers. Every other lane of the word keeps its value, so lanes can be written in any order, singly or all of them. The read-modify-write ends before the first command fetch of a start taken after it. The shared table's shadow bank is written the same way.

The channel registers (CTRL, STOP, STATUS) are accepted at any time outside a sample reset.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - start and a memory access decided in the same cycle
     - the start wins, the access gets ERROR
   * - a start after an accepted memory write
     - the write completes before the first fetch
   * - a memory access while running or busy
     - ERROR, nothing changed
   * - a STOP write and a HALT in the same cycle
     - the channel stops; both end in the same state
   * - a STOP write and a start in the same cycle
     - the STOP wins and the channel stays stopped
   * - a CTRL write and a start decided in the same cycle
     - the start sees the enable as it was before the write
   * - a start while running
     - ignored
   * - table requests from several channels in one cycle
     - each answered at its own fixed latency, in any slot phase
   * - an FPT_SWAP arming and a start strobe in the same cycle
     - a swap that was already armed takes place, and the new arming waits for the next start strobe
   * - an FPT_SWAP disarming and a start strobe in the same cycle
     - the swap takes place
   * - an FPT_SWAP and a SETFREQ whose table request is in flight
     - the reply comes from either bank
   * - AHB access to the shadow bank and channel reads of the active bank
     - independent, no wait
   * - two transfers to one channel
     - taken in AHB order, one at a time

Sequencer
---------

Each channel's sequencer steps through its 256-entry command table from entry 0. A command is *issued* in the cycle in which it takes effect, and at most one command is issued per cycle. A command that stalls occupies further cycles, and the next command is issued in the cycle after its last one. Entry addresses wrap from 255 to 0.

Start
~~~~~

A start strobe high at the tile pins in cycle *s* (with tile_ready high) reaches every channel at the same time. A channel that is enabled and stopped, and receives no STOP in the decision cycle, issues entry 0 in cycle *s* + 8. Its loop counters are cleared at the start. Parameters keep their values. A channel that is running, or not enabled, ignores the start.

Command encoding
~~~~~~~~~~~~~~~~

Commands are 64 bits, with the opcode in bits [63:60].

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - fields
     - cycles
   * - 0x0
     - HALT
     -
     - 1; the channel is stopped from the next cycle
   * - 0x1
     - PLAY
     - [57:56] bank *b*, [55:48] first word, [47:40] words minus one
     - 1, or more while the generator's queue is full
   * - 0x2
     - WAIT
     - [31:0] count
     - count + 1
   * - 0x3
     - BRANCH
     - [59] wait for feedback, [58] polarity, [52:48] bit, [7:0] target
     - 1, or until the feedback arrives
   * - 0x4
     - LOOP
     - [56] counter, [23:8] repeats, [7:0] target
     - 1
   * - 0x5
     - SETAMP
     - [57:56] generator, [15:0] amplitude
     - 1
   * - 0x6
     - SETFREQ
     - [57:56] generator, [7:0] table entry
     - 12
   * - 0x7 to 0xF
     - reserved
     - taken as HALT
     - 1

Bits that a command does not use are ignored.

HALT stops the sequencer. Generators finish their active and pending plays.

PLAY plays words first, first + 1, ... (wrapping at 255) of bank *b* on generator *g* = *b* mod NUM_GEN. See the generator queue below.

BRANCH tests feedback bit *bit*. It is taken when the bit equals *polarity*, and the next command issued is entry *target*; otherwise it is the next entry. Without the wait flag, the test uses the feedback register as it stands in the issue cycle *t*: the state of the last fb_valid taken at the tile pins in a cycle up to *t* − 3. With the wait flag, the command waits for the first fb_valid taken at the tile pins in a cycle *f* ≥ *t* − 3, tests the state that came with it in cycle *f* + 3, and the next command is issued in cycle *f* + 4.

LOOP uses one of two counters. If the counter is inactive and *repeats* is zero, the next entry follows. If it is inactive and *repeats* is not zero, it becomes active with the value *repeats* − 1 and the branch to *target* is taken. If it is active and above zero, it counts down by one and the branch is taken. If it is active and zero, it becomes inactive and the next entry follows. The body between *target* and the LOOP therefore runs *repeats* + 1 times.

SETAMP sets the amplitude of generator *g* mod NUM_GEN, a signed 16-bit value. SETFREQ fetches entry *e* of the active bank of the shared table and sets the frequency word (bits [31:0] of the entry) and phase offset (bits [63:32]) of generator *g* mod NUM_GEN. SETFREQ occupies 12 cycles, so the next command always sees the new values. A PLAY takes the amplitude, frequency word and phase offset of its generator as they stand when the PLAY is issued. After a sample reset all three are zero.

Generator queue
~~~~~~~~~~~~~~~

Each play occupies a run of *stream cycles*, one word per cycle. A PLAY issued in cycle *t* plays word *j* in stream cycle *u0* + *j*, where *u0* is the later of *t* + 10 and the cycle after the last stream cycle of the generator's previous play. A PLAY can be issued in cycle *t* only while every earlier play of its generator starts in a stream cycle up to *t* + 10; otherwise the PLAY waits. Consecutive plays on one generator are therefore seamless, and a generator holds one active and one pending play.

STOP ends the active and pending plays of every generator, and no word is read from a bank after the cycle *d* in which the STOP is taken. Words already read still reach the DAC, so stream cycles up to *d* + 7 may still carry samples, and from *d* + 8 on the generators give 0. A command that would issue in cycle *d* is not issued. A SETFREQ reply that arrives after a STOP still sets its generator's parameters. After a restart, a PLAY issued before the twelfth cycle of a SETFREQ cut by the STOP takes the old or the new values.

Samples
~~~~~~~

In stream cycle *u*, a generator that plays word *j* of its play produces four samples, *n* = 4j + k for k = 0 to 3, from lane *k* of the word (I, Q). With frequency word *F*, phase offset *P* and amplitude *A* of the play:

* θ = (P + n·F) mod 2^32, and i = θ[31:22];
* S(i) = round(32767 · sin(2π i / 1024)) and C(i) = S((i + 256) mod 1024);
* r = sat16((I·C(i) − Q·S(i)) >> 15);
* y = sat16((r·A) >> 15);

where >> is an arithmetic shift (rounding toward minus infinity) and sat16 limits to −32768 to 32767. A generator that plays nothing in a stream cycle gives 0. The channel's sample *4u + k* is sat16 of the sum of its generators' samples.

DAC words
~~~~~~~~~

The channel's DAC word that changes at the clk_dac rising edge beginning cycle 2m carries samples 4u to 4u + 7 of stream cycles u = 2m − 2 and 2m − 1, sample 4(2m − 2) in bits [15:0]. The DAC word at the partition pins is the one at the tile pins. During a sample reset, from the edge that section Sample reset gives, and while nothing plays, the DAC words are zero.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - start_strobe at the tile pins (cycle *s*) to the first command issued
     - 8
   * - PLAY issued (cycle *t*) to its first stream cycle, idle generator
     - 10
   * - stream cycle *u* to the DAC word at the tile pins
     - 1 or 2 (the edge beginning the even cycle after *u*)
   * - fb_valid at the tile pins (cycle *f*) to the branch's next command
     - 4
   * - fb_valid at the tile pins to the first affected DAC word at the tile pins
     - at most 16 (limit 18)
   * - SETFREQ issued to the next command
     - 12
   * - fpt_req to fpt_valid at the partition pins
     - 7

Shared table
------------

The table has two 256-entry banks of 64 bits. One is active and serves the channels' SETFREQ requests. The other is the shadow bank, which the AHB window reads and writes. Requests are served in a fixed rotation of four slots, one a channel, and each reply is then delayed to the one fixed latency.

Throughput
----------

With every generator of a channel playing back to back, the channel produces two samples of the program per clk_smp cycle, eight per clk_dac word, with no gap.
