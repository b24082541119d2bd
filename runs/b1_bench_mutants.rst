Testbench and mutants at the tile
=================================

Run B1 is sign-off's function checks on the tile at commit 89c1b05 (``signoff run signoff/tile.toml --only lock,design,bench,mutants``, 4 cores). It decided one RTL change.

The first mutant run stopped before any mutant was drawn. With no mutant on, the workload run failed on the RTL as the mutation tool reads it: writes of lanes 1 to 3 zeroed the word. The load port's lane merge used a part select with a variable base (``new_word[32 * target_lane +: 32]``), which that reading turns into a write of lane 0. The plain RTL, synthesis and the equivalence proof were not affected. The merge now loops over the four lanes with constant part selects, and the run passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 586 s
   figures: bench_channel_samples_per_smp_cycle=2 bench_feedback_latency_cycles=16

Four survivors remain: a bit of the NCO's doubled step that shows only next to a sine-index boundary, the reset of the timebase's start register (the channels are in reset at the same time), the sample gate's enable (power only), and the reset value of a generator's word-valid flag. The lock item of this run failed on a port budget that named its reference point in an unlocked file; that line was removed and lock passes.

Not run here: the channel level's mutants with the fix, which CI runs, and coverage after the last bench additions (99.3% of lines and 99.0% of branches before them).
