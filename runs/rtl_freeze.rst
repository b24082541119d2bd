RTL freeze
==========

The RTL is frozen at commit 89c1b05, the last commit that changed rtl/. The first full pass of both levels to GDS (runs R2 and F1) ran on it, and no report, review finding or failing test of that pass called for an RTL change. From here on an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason. The testbench, constraints and flow scripts stay open.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells after routing (standard cells, without taps and fill)
     - registers
   * - channel (awg_channel, NUM_GEN 4)
     - 43,003
     - 49,757
     - 7,700
   * - tile's own logic (gittern_tile)
     - 2,851
     - 11,617
     -

The synthesized counts come from sign-off's run F1 (synth_cells), as do the channel's placed cells and registers. The tile's placed count comes from the SLVT check on its routed layout in run R2 and includes the scan_clk repeaters, clock tree, port and hold buffers.

Outline
-------

Utilization is counted as OpenROAD counts it, standard cells with taps and buffers plus macros over the core area, on the final layout (own check utilization-channel, run R2).

.. list-table::
   :header-rows: 1

   * - outline
     - width x height (um)
     - die area (um2)
     - utilization
   * - channel, as built in this pass
     - 93.312 x 246.24
     - 22,977
     - 59.8%
   * - channel at 62%, same aspect, on the 0.576 x 4.32 um grid
     - 91.584 x 241.92
     - 22,156
     - 62.0% (computed)
   * - tile, as built in this pass
     - 435.456 x 272.16
     - 118,514
     - no limit
   * - tile that follows from the 62% channel
     - 425.088 x 267.84
     - 113,856
     - aspect 1.587

The frozen partition outline is 91.584 x 241.92 um and the tile outline 425.088 x 267.84 um. The layouts of this pass still use the larger outline, so every figure in runs R2 and F1 comes from 93.312 x 246.24 um. Moving the flow settings (CHANNEL_WIDTH, CHANNEL_HEIGHT) to the frozen outline is the next layout change, with a new run of both levels, and is not yet done.

Release 1.2 change
------------------

Release 1.1's RTL stays frozen as it is, and release 1.2 changes it only through the patch in eco/, which make applies to a copy (Design plan, section Load bridge across a sample reset). The reason for the change is a failing test: the directed load bridge test (eco-directed-release) on release 1.1's RTL ends with DIRECTED FAIL on every seed (1,971, 1,963 and 1,993 failed checks on seeds 1 to 3, 16,874 transfers and 4,169 sample resets a seed). Seed 1 shows every fault of the Interface chapter's rule, section Sample reset:

.. list-table::
   :header-rows: 1

   * - fault
     - failed checks (seed 1)
   * - refused access (memory access rule, or table while a swap is armed), answered ERROR before rst_n was sampled low, ends OKAY
     - 263
   * - read answered before rst_n was sampled low ends OKAY with other data (zero)
     - 132
   * - write answered before rst_n was sampled low ends ERROR
     - 1
   * - answer raised after the edge that sampled rst_n low, up to rst_seq
     - 867
   * - pending transfer ends OKAY more than 40 clk_smp edges after rst_n is sampled low (latest 45)
     - 64

On the patched copy the same test passes on seeds 1 to 3, and its latest pending OKAY ends 37 clk_smp edges after rst_n is sampled low. The locked bench, the four-state reset check and the divider-phase simulation pass on the patched copy as well.

Release 1.3 change
------------------

Release 1.3 changes the RTL only through a second patch in eco/, applied after release 1.2's to a copy (Design plan, section Load bridge across a sample reset). The reason is a failing check rather than a failing test: release 1.2's own clock report missed the plan's crossing bound on the 34 pairs from the rst_n pin register to the bridge's answer registers (256.4 ps at SS against 120). The patch takes the cut-off from the rst_n pipeline's second register and gives the hclk side the rule for an answer that leaves its synchronizer together with the low ready. The locked bench, coverage and mutant bars, the directed test at both ends of the hclk range, the four-state reset check and the divider phase pass on the copy (run E2 and CI), and eleven mutants of the new logic give the outcomes of ``eco/tests/mutants/expected.tsv`` (``runs/r12_release_1_3.rst``).

Release 1.4 change
------------------

Release 1.4 changes the frozen RTL itself, since both levels are laid out again in one run. Release 1.2's and 1.3's load bridge patches are folded into ``rtl/`` as they were, and the channel's table client (``rtl/fpt_client.sv``) carries the owner of each table request along an eight-stage delay line to its reply, in place of one owner register that a SETFREQ after a STOP and a restart overwrote before the earlier reply was written (27 registers more in each channel; 42,957 cells at synthesis against 42,867). The reason is a failing case of the Interface chapter's Generator queue section, now a directed test at the channel pins. No port, clock or memory changed, and the outline stays frozen.
