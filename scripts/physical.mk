PHYS_BUILD ?= $(BUILD)/phys
PHYS_THREADS ?= 2

# inputs, each a variable so that a check can be pointed at another stage
channel_PLACED_DEF ?= $(channel_RESULTS)/3_place.def
channel_FINAL_DEF ?= $(channel_RESULTS)/6_final.def
tile_PLACED_DEF ?= $(tile_RESULTS)/3_place.def
tile_FINAL_DEF ?= $(tile_RESULTS)/6_final.def
TILE_ROUTED_DEF ?= $(tile_FINAL_DEF)
CHANNEL_SIGNOFF_REPORT ?= $(BUILD)/signoff/channel/report.json
TILE_SIGNOFF_REPORT ?= $(BUILD)/signoff/tile/report.json
FEEDBACK_LOG ?= $(BUILD)/signoff/tile/bench/run.test=feedback,seed=1.log

# The checks read what the flow and sign-off left and build nothing, so a
# missing or stale input fails the check rather than starting a run.

# utilization as OpenROAD counts it, the 62% outline, aspect and channels
utilization-%:
	python3 scripts/check_utilization.py --level $* --placed $($*_PLACED_DEF) --final $($*_FINAL_DEF) \
	  --lefs $($*_LAYOUT_LEFS) --threads $(PHYS_THREADS)

# M7 tracks left to the chip over the routed tile
m7-reservation:
	python3 scripts/check_m7.py --def $(TILE_ROUTED_DEF) --lefs $(tile_LAYOUT_LEFS) --threads $(PHYS_THREADS)

# static IR drop of both levels added per rail
ir-sum:
	python3 scripts/check_ir_sum.py --channel $(CHANNEL_SIGNOFF_REPORT) --tile $(TILE_SIGNOFF_REPORT)

# feedback latency from the testbench's log and from sign-off's figure
feedback-latency:
	python3 scripts/check_feedback_latency.py --log '$(FEEDBACK_LOG)' --report $(TILE_SIGNOFF_REPORT)

physical: utilization-channel utilization-tile m7-reservation ir-sum feedback-latency

# bad cases
# Each check must fail on its case, exit 1 and give the expected lines. The
# logs stay in PHYS_BUILD.
utilization-case:
	mkdir -p $(PHYS_BUILD)
	python3 scripts/check_utilization.py --level channel --placed tests/cases/utilization_sparse_channel.def \
	  --final tests/cases/utilization_sparse_channel.def --lefs $(channel_LAYOUT_LEFS) --threads $(PHYS_THREADS) \
	  > $(PHYS_BUILD)/utilization_sparse_channel.log 2>&1; \
	  test $$? -eq 1 || { cat $(PHYS_BUILD)/utilization_sparse_channel.log; exit 1; }
	grep "^FAIL final utilization: 21.39%" $(PHYS_BUILD)/utilization_sparse_channel.log
	python3 scripts/check_utilization.py --level tile --placed tests/cases/utilization_wide_channels.def \
	  --final tests/cases/utilization_wide_channels.def --lefs $(tile_LAYOUT_LEFS) --threads $(PHYS_THREADS) \
	  > $(PHYS_BUILD)/utilization_wide_channels.log 2>&1; \
	  test $$? -eq 1 || { cat $(PHYS_BUILD)/utilization_wide_channels.log; exit 1; }
	grep "^FAIL final aspect: 520 x 300 um, 1.733:1" $(PHYS_BUILD)/utilization_wide_channels.log
	grep "^FAIL final channels: " $(PHYS_BUILD)/utilization_wide_channels.log

m7-reservation-case:
	mkdir -p $(PHYS_BUILD)
	python3 scripts/check_m7.py --def tests/cases/m7_crowded.def --lefs $(channel_LAYOUT_LEFS) \
	  --threads $(PHYS_THREADS) > $(PHYS_BUILD)/m7_crowded.log 2>&1; \
	  test $$? -eq 1 || { cat $(PHYS_BUILD)/m7_crowded.log; exit 1; }
	grep "^FAIL M7 reservation: 45 of 162 tracks" $(PHYS_BUILD)/m7_crowded.log
	grep "^INFO keep-free pattern: 54 tracks under 2 .* 42 of them in use" $(PHYS_BUILD)/m7_crowded.log

ir-sum-case:
	mkdir -p $(PHYS_BUILD)
	python3 scripts/check_ir_sum.py --channel tests/cases/ir_channel.json --tile tests/cases/ir_tile_over.json \
	  > $(PHYS_BUILD)/ir_tile_over.log 2>&1; \
	  test $$? -eq 1 || { cat $(PHYS_BUILD)/ir_tile_over.log; exit 1; }
	grep "^FAIL VDD: .* = 3.1%" $(PHYS_BUILD)/ir_tile_over.log
	python3 scripts/check_ir_sum.py --channel tests/cases/ir_channel.json --tile tests/cases/ir_tile_not_run.json \
	  > $(PHYS_BUILD)/ir_tile_not_run.log 2>&1; \
	  test $$? -eq 1 || { cat $(PHYS_BUILD)/ir_tile_not_run.log; exit 1; }
	grep "^FAIL tile: .*the ir check was not run" $(PHYS_BUILD)/ir_tile_not_run.log

feedback-latency-case:
	mkdir -p $(PHYS_BUILD)
	python3 scripts/check_feedback_latency.py --log tests/cases/feedback_latency_slow.log \
	  --report tests/cases/feedback_report_no_figure.json > $(PHYS_BUILD)/feedback_latency_slow.log 2>&1; \
	  test $$? -eq 1 || { cat $(PHYS_BUILD)/feedback_latency_slow.log; exit 1; }
	grep "^FAIL feedback latency (log): 19 " $(PHYS_BUILD)/feedback_latency_slow.log
	grep "^FAIL feedback latency (report): .*no bench_feedback_latency_cycles" $(PHYS_BUILD)/feedback_latency_slow.log

physical-cases: utilization-case m7-reservation-case ir-sum-case feedback-latency-case

# A listed slack passes at its figure and fails when worse or at another endpoint, against a pending list of the
# cases' own.
FLOW_SLACK_FAULT = $(BUILD)/flow_slack_fault
flow_slack_case = python3 scripts/check_flow_slack.py --level tile --stage 4_hold_1_slow_func \
  --pending tests/cases/flow_slack_pending --report tests/cases/flow_slack_$(1).rpt > $(FLOW_SLACK_FAULT)/$(1).log 2>&1

flow-slack-fault:
	mkdir -p $(FLOW_SLACK_FAULT)
	$(call flow_slack_case,listed) || { cat $(FLOW_SLACK_FAULT)/listed.log; exit 1; }
	grep -F 'PENDING flow_slack/tile/4_hold_1_slow_func/clk_smp/hold: -12.9 ps at u_clocks.pin_reset_q[0]$$_DFF_P_/D' \
	  $(FLOW_SLACK_FAULT)/listed.log
	$(call flow_slack_case,worse); test $$? -eq 1 || { cat $(FLOW_SLACK_FAULT)/worse.log; exit 1; }
	grep -F 'FAIL flow_slack/tile/4_hold_1_slow_func/clk_smp/hold: -13.0 ps at u_clocks.pin_reset_q[0]$$_DFF_P_/D, worse than the -12.9 ps listed' \
	  $(FLOW_SLACK_FAULT)/worse.log
	$(call flow_slack_case,other_endpoint); test $$? -eq 1 || { cat $(FLOW_SLACK_FAULT)/other_endpoint.log; exit 1; }
	grep -F 'FAIL flow_slack/tile/4_hold_1_slow_func/clk_smp/hold: -4.0 ps at u_clocks.pin_reset_q[1]$$_DFF_P_/D, tests/cases/flow_slack_pending lists u_clocks.pin_reset_q[0]$$_DFF_P_/D' \
	  $(FLOW_SLACK_FAULT)/other_endpoint.log

.PHONY: m7-reservation ir-sum feedback-latency physical utilization-case m7-reservation-case \
  ir-sum-case feedback-latency-case physical-cases flow-slack-fault
