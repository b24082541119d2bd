BUILD ?= build

all: place

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/equivalence.mk
include scripts/physical.mk
include scripts/flat.mk
include tools/handoff.mk
include scripts/handoff.mk
include scripts/mutants.mk
include scripts/directed.mk

# function checks of sign-off on the sources
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants

bench: bench-channel bench-tile

# constraints and taps of each placed level
early-%: $(BUILD)/%/place/3_place.def
	signoff run signoff/$*.toml --early $< -D tree=0

early: early-channel early-tile

# divider phase of all nine dividers, and its check on a late divider
divider-phase:
	scripts/divider_phase.sh $(BUILD)/divider_phase

divider-phase-fault:
	scripts/divider_phase_fault.sh $(BUILD)/divider_phase_fault

place: channel-place tile-place

# SLVT share of each placed level, and the check on a case over the limit
slvt-%: $(BUILD)/%/place/3_place.def
	python3 scripts/check_slvt.py --def $<

slvt-case:
	! python3 scripts/check_slvt.py --def tests/cases/slvt_heavy.def

# worst slack per clock of a stage against the open items
slack-%-place: $(BUILD)/%/place/3_place.def
	python3 scripts/check_flow_slack.py --level $* --stage 3_place \
	  --report $(BUILD)/$*/flow/reports/asap7/$*/base/3_place_clock_slack.rpt

# The tree stage and the routed database's last report give setup; each hold repair session (by corner and mode)
# gives its own.
flow_reports = $(BUILD)/$(1)/flow/reports/asap7/$(1)/base
hold_sessions = $(addprefix $(1)_hold_,1_slow_func 2_slow_shift 3_fast_func 4_fast_shift)

slack-%-cts: %-cts
	@failed=0; for stem in 4_cts $(call hold_sessions,4); do \
	  python3 scripts/check_flow_slack.py --level $* --stage $$stem \
	    --report $(call flow_reports,$*)/$${stem}_clock_slack.rpt || failed=1; \
	done; test $$failed -eq 0

slack-%-route: %-route
	@failed=0; for stem in $(call hold_sessions,5) 5_route; do \
	  python3 scripts/check_flow_slack.py --level $* --stage $$stem \
	    --report $(call flow_reports,$*)/$${stem}_clock_slack.rpt || failed=1; \
	done; test $$failed -eq 0

# router DRC markers on the routed database after the last repair; the report must exist and be empty
drc-%-route: %-route
	test -f $(BUILD)/$*/flow/reports/asap7/$*/base/5_route_drc_final.rpt
	test ! -s $(BUILD)/$*/flow/reports/asap7/$*/base/5_route_drc_final.rpt

# the landing checks, in the order of their cost; every one runs, and the
# last line counts them
CI_CHECKS = bench-channel bench-tile divider-phase divider-phase-fault xprop xprop-fault \
  synth-channel synth-tile equiv-channel equiv-tile equiv-fault \
  channel-place slack-channel-place channel-check slack-channel-cts slack-channel-route drc-channel-route \
  equiv-channel-final channel-views physical-cases \
  tile-place slack-tile-place tile-check slack-tile-cts slack-tile-route drc-tile-route equiv-tile-final \
  check-floorplan-case slvt-channel slvt-tile slvt-case \
  scan-flush scan-flush-fault scan-flush-mux-fault xprop-final divider-phase-final divider-phase-final-fault \
  early-channel early-tile \
  setfreq-restart setfreq-restart-fault load-bridge-directed load-bridge-mutants flow-slack-fault

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# full sign-off of each level, the partition first, from layouts rebuilt to GDS
signoff-channel: channel-gds
signoff-tile: tile-gds signoff-channel
signoff-%:
	signoff run signoff/$*.toml

# sign-off and the project's own checks on the final layouts and netlists
SIGNOFF_OWN_CHECKS = scan-flush xprop-final divider-phase-final physical slvt-channel-final slvt-tile-final \
  flat-timing clock-report clock-report-hops-fault clock-report-insertion-fault handoff handoff-check

# The utilization check also reads each level's placed DEF, which the layouts to GDS leave as a database only.
signoff: signoff-channel signoff-tile channel-place tile-place
	@failed=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAILED: $$check"; }; \
	done; \
	test $$failed -eq 0

slvt-%-final: %-final
	python3 scripts/check_slvt.py --def $(BUILD)/$*/flow/results/asap7/$*/base/6_final.def

.PHONY: all bench early place ci signoff divider-phase divider-phase-fault
