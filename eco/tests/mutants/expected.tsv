mutant	locked bench	directed test	reason
m1_answers_not_stopped_at_r1	pass	fail	caught by the directed test: answers up to E14, after the cut-off edge, and OKAY past the 40-edge bound (51.5 edges at 5.2 ns), which the locked bench's resets during one load never reach
m2_reset_ignored	pass	pass	equivalent at the pins under the specification's 64-cycle rst_n minimum, since r1 has held the cut-off for 12 edges when rst_seq rises, so the term matters only for an rst_n pulse shorter than about 12 clk_smp cycles
m3_idle_guard_dropped	pass	pass	equivalent at the pins under the 64-cycle rst_n minimum, since a kept answer ends by E40 and its request falls long before rst_seq does (E77 or later), so the idle state never sees a held answer with the request still high
m4_request_sync_reset	pass	pass	outside the supported hclk range: the synchronizer's reset clears the acknowledge at E19 at the earliest, 18 clk_smp edges (12 ns) after the last answer, which the hclk side has captured by then at any period up to 5.2 ns
m5_fields_on_finished	pass	pass	equivalent at the pins in every case, since the hclk side takes the fields only while the acknowledge is high, no access finishes while it is high, and an unanswered access ends with ERROR, whose read data the AHB slave does not take
m6_ack_sample_reset	pass	pass	outside the supported hclk range: rst_seq clears the acknowledge 14 clk_smp edges (9.33 ns) after the last answer at the earliest, more than one hclk period at 5.2 ns, so the synchronizer has captured it and the kept response fields answer the transfer
m7_ack_clear_in_ack_state	fail	fail	caught by both: transfers never complete (bench test sample_reset; the directed test stops after 20 transfers without a response)
m8_cutoff_from_r2	pass	fail	caught by the directed test: answers at E2, after the cut-off edge, and OKAY past the 40-edge bound at 5.2 ns (40.03 to 40.78 edges in seeds 1 to 3), which the locked bench's resets never reach
m9_hclk_rule_removed	pass	fail	caught by the directed test: ERROR for an answered OKAY where the answer and the low ready leave their synchronizers on one hclk edge, which the tie case steers to
m10_cutoff_from_r0	pass	pass	equivalent at the pins in the supported hclk range: answers stop one edge earlier, which the specification allows, and release 1.2's ordering (16 edges from its last answer to tile_ready) and bound (39 edges at 5.2 ns) hold, while its fault is the crossing from r0 to the answer registers, which only timing sign-off sees
m11_error_from_low_ready	pass	fail	caught by the directed test: ERROR for an answered OKAY where the answer and the low ready leave their synchronizers on one hclk edge, which the tie case steers to
