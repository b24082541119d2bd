Design review
=============

Before any design work the plan was reviewed by readers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that they could show with a failing case. The plan was then fixed. The plan with its Interface chapter was later reviewed in the same way, which gave the last four cases of the Specification table. Every fix is covered by the test or run named beside it.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The divided path (about 185 ps at SS) and its tree cannot fit in the 115 ps between the clk_smp and divided-clock targets. A divider balanced like any sink puts the divided sinks near 985 ps, and an early-tapped divider fed from a port register loses over 200 ps to skew.
     - serious
     - Each divider is an early tap of the clk_smp tree. The dividers and the reset stages around them form a clock-generation group with written offsets, outside the skew groups, and rst_sync is captured at the domain mean and stepped down in steps of at most 60 ps (Design plan, sections Insertion delay and skew and Clock-generation group).
     - the project's clock report per domain and crossing pair, flat timing at every corner, sign-off clocks check
   * - 2
     - With rst_n low the dividers sit at count zero, so the divided clocks stop. No divided-clock register is ever reset, the DAC words freeze, and a table access waits for a reply that never comes.
     - serious
     - The dividers run freely through reset and are aligned at its release. Each divided domain is held in reset for a stated number of its own edges, and every target behind the load bridge answers ERROR during a sample reset.
     - bench run sample_reset
   * - 3
     - hresetn passed through a two-stage synchronizer keeps the hclk registers in reset for two cycles after release. A NONSEQ write in the first cycle after release is dropped but answered OKAY.
     - serious
     - hresetn is synchronous to hclk, timed with the AHB input budget and used directly as the synchronous reset of every hclk register.
     - bench run ahb_reset
   * - 4
     - A write accepted at one hclk edge is still in the crossing when rst_n falls 1 ns later. Whether the macro takes it is undefined, and its response can be lost.
     - serious
     - A transfer pending when the sample reset asserts ends with ERROR, and its word may or may not have been written. No transfer is left without a response.
     - bench runs sample_reset and both_resets
   * - 5
     - The AHB side's view of "stopped" is two or more hclk cycles old. A start strobe starts fetches while a lane write accepted as stopped reaches the single-port command table, so a fetch is lost or the write is dropped after OKAY.
     - serious
     - The channel decides acceptance in clk_seq in the same cycle as its run state, and a start in that cycle wins. Loads are not posted, and hreadyout stays low until the decision returns.
     - bench run start_load
   * - 6
     - rst_n released near a clk_smp edge reaches two tiles on different edges, so their dividers run 667 ps apart. On a tile of the late phase, fb_state arrives 667 ps after its 667 ps input delay and so uses the whole 1333 ps cycle, and one start strobe is taken a sample period apart on the two tiles.
     - serious
     - rst_n is synchronous to clk_smp and released by the chip's reset controller on one edge at every tile. It is registered at the pin without a synchronizer and reaches all nine dividers through the same number of stages.
     - divider-phase simulation, on RTL and on the final netlists
   * - 7
     - Nothing returns a channel to stopped once it runs, so every later load is refused until a sample reset.
     - serious
     - A program ends at a HALT, and a write to the channel's STOP register ends it at once. Both return the channel to stopped.
     - bench run stop_halt
   * - 8
     - The fakeram_256x64 table bank (16.72 by 42 um, pins on a 42 um edge) fits the 25 um north band only turned a quarter, which the kit does not allow and which would line all its M4 pins up on one edge.
     - serious
     - The top's area is L-shaped. A west column holds the AHB logic and both table banks unrotated with their pins facing east, and a north band of about 20 um carries the horizontal buses. The tile becomes about 470 by 293 um.
     - the project's floorplan check in CI (macro orientation, keep-outs, pin sides)
   * - 9
     - Utilization counted over the core less the macros, with the outline sized from synthesized area, comes to about 70% by that count and about 80% by OpenROAD's count once scan, taps, the tree and repair are in.
     - serious
     - Utilization is counted as OpenROAD counts it, macros included, on the final placed design, and the outline is derived from a trial pass at RTL freeze.
     - the project's utilization check in CI, outline at RTL freeze
   * - 10
     - The locked cell setting of twice the estimate was read as a size ratio of 2 against a bar of 1.5.
     - rejected in part
     - Not a fault. The cell setting in the limits is the planned size, and the sign-off allows 1.5 times that. The machine's fit of about 110,000 synthesized cells a level is kept separately, by NUM_GEN.
     - first synthesis cell count
   * - 11
     - The table's four-slot rotation is not aligned to the start strobe, so a set-parameter takes effect 0 to 3 cycles later depending on the slot phase, and the NCO phase of later pulses moves with it.
     - minor
     - Each reply is delayed to one fixed latency from its request, whatever the slot phase.
     - bench run table
   * - 12
     - The gearbox emits eight samples every clk_dac cycle, zeros included, so a count of emitted samples reads 2.0 even when words are dropped.
     - minor
     - Only samples equal to the reference model's count, in a window where every generator plays back to back.
     - bench run workload, goal bench_channel_samples_per_smp_cycle
   * - 13
     - The macros have no write mask, so a 32-bit lane write overwrites the other 96 bits of its word.
     - minor
     - First fixed by a staging register that wrote the word on its last lane. That fix failed case 20 and was replaced by a read-modify-write.
     - bench run lanes
   * - 14
     - A binary divide-by-4 taken from the counter's top bit rises on clk_seq falling edges, which the timing does not assume.
     - minor
     - Every clk_dac rising edge falls on a clk_seq rising edge.
     - divider-phase simulation
   * - 15
     - After a scan shift the dividers hold the shifted pattern, so one partition's clk_seq can run in antiphase to the top's.
     - minor
     - A return from scan_mode requires a sample reset, which realigns the dividers, and an AHB reset, which clears the hclk registers.
     - the project's scan shift simulation, then divider-phase simulation
   * - 16
     - The stock tap script gives no taps to rows under 14 um beside a macro, so any cell in a 12 um channel or in the 4 um south strip breaks the tap rule.
     - minor
     - The channels hold no cells. The top's floorplan script places taps in its short rows.
     - sign-off early tap rule in CI
   * - 17
     - Twice 0.66667 ns is 1.33334 ns, longer than a divided-clock limit of 1.33333 ns.
     - minor
     - The master period is written as 666.666 ps.
     - sign-off early sdc check
   * - 18
     - With clocks created only on the ``_i`` ports, the partition's clk_seq_o and clk_dac_o are unconstrained outputs.
     - minor
     - The partition SDC creates forwarded generated clocks on its ``_o`` ports.
     - sign-off early constrained check
   * - 19
     - At the tile level the DAC budget is referred to the clock at a hardened partition's pin rather than at its output registers, so output hold there is judged about 0.4 ns optimistic.
     - minor
     - The project's flat timing script checks the DAC and feedback port budgets against the real register arrivals at every corner.
     - the project's flat timing script

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 20
     - A single 32-bit lane write to a 128-bit word, with the staging register of case 13, either writes the other three lanes from stale staging contents or waits for lanes that never come. The other lanes are overwritten or the write is lost.
     - serious
     - Each accepted lane write is a read-modify-write of the word, completed before the OKAY response (Interface, section Memory access rule).
     - bench run lanes
   * - 21
     - After a HALT the sequencer is stopped but its generators still play their active and pending plays, so a load accepted as stopped can rewrite a bank that is being read.
     - serious
     - Memories are accessed only while the sequencer is stopped and no generator has an active or pending play. A STOP write ends every play.
     - bench run stop_halt
   * - 22
     - Set-parameter commands issued back to back outrun the shared table's fixed-latency reply, so a following PLAY starts with the old frequency and phase.
     - serious
     - A channel has one table request outstanding. SETFREQ occupies 12 cycles, so the next command sees the new values, and a PLAY takes its generator's parameters as they stand at its issue.
     - bench run table
   * - 23
     - A start strobe or feedback that arrives shortly after the release of a sample reset, while the tile's sample domains are still in reset, is lost with no sign to the readout tile, although the specification said that the first transfer after a sample reset is taken.
     - serious
     - A north-edge output, tile_ready, is high from cycle 2 (clk_smp edge E17). start_strobe and fb_valid are ignored while it is low, and the specification no longer claims that the first transfer is taken. On the AHB side, the ID register's ready bit shows when the load bridge takes transfers again, and the first transfer after it is taken.
     - bench run sample_reset, which checks the timing of tile_ready

Load bridge ECO (release 1.2)
-----------------------------

Release 1.1 broke the rule of the Interface chapter, section Sample reset, for a transfer answered just before a sample reset. The two defects below were shown by the directed load bridge test on release 1.1's RTL, and the ECO plan (Design plan, section Load bridge across a sample reset) was then reviewed by one reader who had no part in it, given the requirements, the plan, the bridge's RTL and the Interface chapter. The findings E1 to E5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 24
     - A write that the sample side answered shortly before a sample reset ends with ERROR although it took place: the sample reset clears ack_q before the hclk side has seen it, and the hclk side then refuses the request when ready falls.
     - serious
     - The answer and its fields no longer take the sample reset and hold until the hclk side drops the request.
     - directed test ``load-bridge-directed``; its failure on release 1.1's RTL is in the run record Release 1.2: load bridge ECO on release 1.1's tile
   * - 25
     - An access that the target refused, or a read, ends OKAY (with zero data): the hclk side has caught the acknowledge when the sample reset clears response_error_q and response_rdata_q, which it reads without a synchronizer.
     - serious
     - As 24: the response fields change only with a new answer.
     - ``load-bridge-directed``; its failure on release 1.1's RTL is in the run record Release 1.2: load bridge ECO on release 1.1's tile
   * - E1
     - The plan read "ends normally" as OKAY. A refused write or a table access while a swap is armed is answered with ERROR, and ends OKAY if the response is cleared after the hclk side caught the acknowledge.
     - serious
     - The expected outcome is the sample side's own answer, error bit and read data. Refused accesses are in the sweep.
     - ``load-bridge-directed``
   * - E2
     - The locked bench fails a pending transfer that ends OKAY more than 40 clk_smp edges after rst_n is sampled low. Answers kept up to rst_seq end near 36 to 44 edges by hclk phase, and a test that forces rst_seq never sees it.
     - serious
     - Answers stop at the rst_n pin register, so an OKAY ends within 37.5 edges with a three-edge synchronizer and within 30 with two. The bound is now written in the Interface chapter, and the bench is unchanged.
     - ``load-bridge-directed``, driven from rst_n; the locked bench in sign-off of the tile
   * - E3
     - ack and tile_ready reach the hclk side through separate synchronizers, either of which can resolve a cycle late. Refusing when ready falls, or preferring the acknowledge only in the same cycle, ends an answered transfer with ERROR in silicon.
     - serious
     - The last answer comes 15 clk_smp edges (two hclk periods) before tile_ready can fall, so it leaves its synchronizer at least one hclk cycle before the low ready does, whatever the latencies.
     - ``load-bridge-directed``, with synchronizers of random two- or three-edge latency
   * - E4
     - Changing rtl/ or the flow's shared extraction would make make build a different release 1.1 tile, so the ECO's start and the frozen comparison would be a new layout.
     - serious
     - Release 1.2 left release 1.1's RTL, bench and flow as they were. Its change was a patch in eco/ applied to a copy in the build folder, and the ECO's design and synthesized netlist pointed at that copy.
     - release 1.2's ECO sign-off with its frozen check against release 1.1's final database (run record Release 1.2: load bridge ECO on release 1.1's tile)
   * - E5
     - The router moves neighbouring wires and clock trunks, and the frozen check compares a tree's cells and sinks but not its wires. The patch lies beside the rst_n register, the reset chain's top level and crossing pairs within a few ps of their limits.
     - serious
     - Release 1.2's ECO routed only the changed nets, with every other net held, and compared the wiring of every unchanged net with release 1.1's before timing was repaired.
     - the run record Release 1.2: load bridge ECO on release 1.1's tile (wiring comparison, clock report and rst_n hold after the ECO)

Load bridge cut-off (release 1.3)
---------------------------------

Release 1.3 moves the load bridge's cut-off to close the crossing pairs that release 1.2 left open (case 26). Its plan (Design plan, section Load bridge across a sample reset) was reviewed by one reader who had no part in it and was given the requirements, the plan's sections on reset alignment, skew, the sample reset and the load bridge, and release 1.2's patch and record. The reader worked cases through it, and the plan was fixed before the ECO. The findings C1 to C6 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 26
     - Release 1.2 stops answers at the rst_n pin register, which hangs on the reset chain 256.4 ps ahead of the 34 answer registers at SS, so these crossing pairs miss the plan's 120 ps.
     - serious
     - Answers are cut off at r1, the second register of the rst_n pipeline, which stands on the sample tree 98.6 to 102.9 ps ahead of the answer registers at SS. No register is added.
     - clock report (``clock-report``) with its hop list and its failing case (``clock-report-hops-fault``)
   * - C1
     - With the cut-off at r1 the last answer can rise at E1, and tile_ready then falls at E15, 14 edges later, less than two hclk periods. With hclk rising just before E1 and every 7.5 edges after, an answer first sampled near E8.5 that needs three synchronizer edges and a low ready first sampled near E16 that needs two leave on the same edge. Release 1.2's hclk side then answers and refuses at once, and because the transfer's error is the refusal or the response's error, an answered OKAY ends with ERROR. Zero-delay simulation stops that answer one clk_seq edge earlier and never shows the case.
     - serious
     - The hclk side takes an answer that leaves its synchronizer in the same cycle as the low ready rather than refusing it, and the plan proves that an answer never leaves later. The directed test models the coincident clk_seq and clk_smp edge.
     - ``load-bridge-directed``, with the coincident edge modelled
   * - C2
     - New clk_smp registers between the pin register and the sequencer tree must cover 256.4 ps less a 120 ps crossing in hops of at most 60 ps, so three are needed and the last answer moves to E3. A kept OKAY can then end 40.5 edges after rst_n is sampled low, while release 1.2's directed test reports about half an edge less than the worst case and fails only above 40, so it would pass.
     - serious
     - The options table counts every hop at its bound and gives each option's sum. Option C (new clk_smp registers) misses 40. The directed test models the coincident edge, so it reaches the worst case.
     - options table (Design plan, section Load bridge across a sample reset); ``load-bridge-directed``
   * - C3
     - A hop from the pin register to a new clk_smp register hung on a chain level is neither a crossing pair, nor a step of the reset chain, nor inside the clock-generation nets, so the clock report would pass a hop of 136 ps.
     - serious
     - The clock report lists every hop of the cut-off path in data order with its bound and fails on a hop over it.
     - ``clock-report`` with its hop list and ``clock-report-hops-fault``
   * - C4
     - At worst five hclk periods follow the answer. The 40-edge bound then limits the hclk period to about 5.33 ns for release 1.2's cut-off, and the tile_ready ordering to about 5.0 ns, while release 1.2's two surviving mutants would show only above about 6.3 ns, where the design itself ends near 47 edges. A slower hclk cannot catch them.
     - serious
     - The Interface chapter states the supported hclk range, 192.3 to 200 MHz (5.0 to 5.2 ns), from the 40-edge bound and the constraints' period. The directed test runs at both ends of the range, and a mutant that survives is listed with the range as its reason.
     - ``load-bridge-directed`` at 5.0 and 5.2 ns; ``load-bridge-mutants``
   * - C5
     - The plan's FF hold check looked at a hop whose capture clock is early, where hold is easy. The cut-off path's hops capture late, by up to 120 ps into the answer registers, and need 170 to 190 ps of early data delay at the plan's margins. Sign-off also reads the top's sequencer tree 13 to 18 ps later at FF than the flow does.
     - serious
     - The FF hold look, in both modes, goes to the late-capture hop r1 to the answer registers with its least data delay.
     - the flow's hold repair sessions at FF in func and shift; hold in sign-off of the tile
   * - C6
     - Sign-off counts the rst_n budget from the mean of the top's own clk_smp registers, which are only the reset chain and the rst_n pipeline. New clk_smp registers for the cut-off shift that mean, and with it the pin register's place in the port window (18.2 ps before the mean in a window of 33.3 ps) and the hold of rst_n at SS (+7.8 ps).
     - serious
     - The options table gives each option's effect on the top's clk_smp mean, and the chosen option adds no register. The release 1.3 record gives the pin register's place against the mean.
     - clocks and slack in sign-off of the tile; run record Release 1.3: the load bridge's answer cut-off inside the crossing bound

Channel table client and shift constraints
------------------------------------------

The two cases below were found in the RTL and constraints of release 1.3 and are fixed in the sources from which both levels are laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 27
     - The channel's table client keeps one owner register for its table request. Entry 0 branches to entry 4 after feedback, and entry 1 is a SETFREQ of generator 0 from table entry 2. A STOP is written as that SETFREQ issues and a start follows one cycle later, and the restart's SETFREQ of generator 1 (entry 4) issues 8 cycles after the first. Its request overwrites the owner before the first reply is written, one cycle after fpt_valid, so generator 1 takes table entry 2's values and generator 0 keeps its old ones.
     - serious
     - The owner travels with its request along an eight-stage delay line and meets its own reply at the reply pin register.
     - ``setfreq-restart``, and ``setfreq-restart-fault`` on a copy with one owner register
   * - 28
     - With set_case_analysis 1 on the scan_en port the timer disables the CLK to GCLK arc of every clock gate, so no register behind a clock gate has a clock in shift. Their chain hops, SI hold included, were timed by neither sign-off's shift mode, nor the flow's shift hold repair, nor the hand-off shift SDC.
     - serious
     - The shift constraints of both levels hold scan_en at 1 on the scan flops' SE pins alone, and time the clock gates' test enable from the scan_en port with half the shift period (input delay 0 to 5 ns from the mean scan_clk arrival). The hand-off shift SDC does the same, so the chip must give scan_en the budget of scan_in.
     - sign-off of both levels in the shift mode; the flow's shift hold repair sessions
