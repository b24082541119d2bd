Bench hardening against the surviving mutants
=============================================

Run B2 repeated sign-off's mutants check at both levels (``--only mutants -j 4``) on commit f1161de, improved the testbench against each survivor that the ports can show, and ran lock, design, bench, coverage and mutants again on commit 8b7d893.

Cause
-----

The workload run never put an NCO lane's phase on or just below a sine-index boundary, so a stuck bit in the index adder changed no sample that the bench saw, and the feedback run branched on only a few state bits.

Fix
---

The new run phase_boundary sets nine phase and frequency values that put chosen lanes exactly on a boundary or one step below it, at the cosine's steep points (index 256 and 768), and every generator of every channel plays two words on each. The feedback run ends with one BRANCH per state bit, each deciding whether a play is skipped, with a random state and then its inverse. The model counts STATUS.busy from the cycle after a PLAY's issue, as the RTL does, which the new run exposed. Three patches in tests/cases break ID.ready, the STATUS offset and the RUN_STATUS address, and sign-off's faults check must see the bench fail on each.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - tile
     - all modules
     - 28 of 30 (survivors 13, 19)
     - 29 of 30 (19)
   * - tile
     - control logic
     - 18 of 20 (90, 105)
     - 18 of 20 (90, 105)
   * - channel
     - all modules
     - 27 of 30 (12, 22, 29)
     - 29 of 30 (22)
   * - channel
     - control logic
     - 17 of 20 (90, 95, 105)
     - 17 of 20 (90, 95, 105)

Coverage after the change is 99.3% of lines and 99.1% of branches at both levels. The phase_boundary run was also tried on a copy of the NCO whose adder inputs could be stuck from the command line: it caught 378 of 384 stuck bits, and the six it missed change no index (bit 0 of an input whose other input is always even, and the constant twice[0]).

Survivors that the ports cannot show
------------------------------------

- Tile 19, the lost reset of timebase's start_q. The false start lasts only the top's first reset cycle, and each channel's start register is reset on the same clk_seq edge by the same pipeline, so no start reaches a channel.
- Tile 90 and channel 105, a sample clock gate's enable stuck at 1. The gate stays on, and the extra clocks reach no output, since a sample is forced to zero while keep is low.
- Tile 105 and channel 95, word_valid or data_valid reset to 1. One extra valid word enters the sample pipeline after reset, with the amplitude reset to zero, so the extra sample is exactly 0.
- Channel 90, pending_valid set on reset or STOP. It is high for one cycle while play_ready is low, and no PLAY can issue then.
- Channel 22, live ignoring stop_now. The sequencer reads the table once more in the STOP cycle and moves its address on, which shows only in STATUS[15:8] while the channel is stopped or starting, where the interface leaves the address unspecified.

No exclusion was added. The proof that would replace a mutant cuts the channel instance out of the tile, so it cannot show tile 19 equivalent.
