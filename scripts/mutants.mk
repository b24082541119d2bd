# Hand-made mutants of the load bridge's answer cut-off, each a patch on a copy of the RTL. Each copy runs the
# locked bench and a short directed test, and every outcome must equal the committed table.
LB_MUTANT_PATCHES = tests/load_bridge_mutants
LB_MUTANT_TABLE = $(LB_MUTANT_PATCHES)/expected.tsv
LB_MUTANTS = $(sort $(basename $(notdir $(wildcard $(LB_MUTANT_PATCHES)/*.patch))))
LB_MUTANT_BUILD = $(BUILD)/load_bridge_mutants
LB_MUTANT_OUTCOMES = $(foreach name,$(LB_MUTANTS),$(LB_MUTANT_BUILD)/$(name)/outcome.tsv)

# four copies at a time, two threads each
LB_MUTANT_JOBS = 4
LB_MUTANT_BENCH_LIMIT = 300
LB_MUTANT_DIRECTED_LIMIT = 150

# The directed test runs one seed at the long end of the hclk range, where the 40-edge bound and the tie of the
# answer with the low ready are tightest.
LB_MUTANT_HCLK = 5.2
LB_MUTANT_SEEDS = 1

# outcome of a run: pass, fail, time-out, or no verdict (it could not start or gave no result)
$(LB_MUTANT_BUILD)/%/outcome.tsv: $(LB_MUTANT_PATCHES)/%.patch designs/tile.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)/src/designs
	cp -r rtl tb tests $(@D)/src
	@bench="no verdict"; directed="no verdict"; bench_seconds=0; directed_seconds=0; \
	if patch -d $(@D)/src -p1 --no-backup-if-mismatch < $< > $(@D)/patch.log 2>&1 && \
	  python3 scripts/copy_design.py --design designs/tile.json --copy $(@D)/src \
	    --out $(@D)/src/designs/tile.json >> $(@D)/patch.log 2>&1; then \
	  start=$$(date +%s); status=0; \
	  timeout $(LB_MUTANT_BENCH_LIMIT) signoff run signoff/tile.toml -D src=$(@D)/src -j 2 --only bench \
	    --out $(@D)/bench > $(@D)/bench.log 2>&1 || status=$$?; \
	  bench_seconds=$$(( $$(date +%s) - start )); \
	  result=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['checks']['bench']['status'])" \
	    $(@D)/bench/report.json 2>/dev/null || true); \
	  if [ $$status -eq 124 ]; then bench="time-out"; \
	  elif [ $$status -eq 0 ] && [ "$$result" = pass ]; then bench=pass; \
	  elif [ $$status -eq 1 ] && [ "$$result" = fail ]; then bench=fail; fi; \
	  start=$$(date +%s); \
	  DIRECTED_THREADS=2 DIRECTED_SEEDS="$(LB_MUTANT_SEEDS)" DIRECTED_HCLK="$(LB_MUTANT_HCLK)" \
	    DIRECTED_TIMEOUT=$(LB_MUTANT_DIRECTED_LIMIT) tools/load_bridge_directed.sh $(@D)/src $(@D)/directed \
	    > $(@D)/directed.log 2>&1 || true; \
	  directed_seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(sed -n 's/^load_bridge_directed: \([0-9]*\) runs, \([0-9]*\) passed, \([0-9]*\) failed, \([0-9]*\) without a verdict$$/\1 \2 \3 \4/p' \
	    $(@D)/directed.log); \
	  set -- $$summary; \
	  if [ $$# -ne 4 ]; then directed="no verdict"; \
	  elif [ $$4 -gt 0 ] && grep -q 'time-out after' $(@D)/directed.log; then directed="time-out"; \
	  elif [ $$4 -gt 0 ]; then directed="no verdict"; \
	  elif [ $$3 -gt 0 ]; then directed=fail; \
	  elif [ $$2 -eq $$1 ] && [ $$1 -gt 0 ]; then directed=pass; fi; \
	fi; \
	printf '%s\t%s\t%s\t%s\t%s\n' $* "$$bench" $$bench_seconds "$$directed" $$directed_seconds > $@.part; \
	mv $@.part $@

# every patch needs a row of the table and every row a patch; a survivor stays listed with its reason
load-bridge-mutants:
	@rows=$$(tail -n +2 $(LB_MUTANT_TABLE) | cut -f 1 | LC_ALL=C sort | tr '\n' ' '); \
	  patches=$$(for name in $(LB_MUTANTS); do echo $$name; done | LC_ALL=C sort | tr '\n' ' '); \
	  test "$$rows" = "$$patches" || { echo "FAIL the table lists $$rows, the patches are $$patches"; exit 1; }
	rm -rf $(LB_MUTANT_BUILD)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LB_MUTANT_JOBS) $(LB_MUTANT_OUTCOMES)
	@printf '%-30s %-28s %-28s\n' mutant "locked bench" "directed test"; \
	mismatches=0; \
	for name in $(LB_MUTANTS); do \
	  expected_bench=$$(awk -F '\t' -v name=$$name '$$1 == name { print $$2 }' $(LB_MUTANT_TABLE)); \
	  expected_directed=$$(awk -F '\t' -v name=$$name '$$1 == name { print $$3 }' $(LB_MUTANT_TABLE)); \
	  bench=$$(cut -f 2 $(LB_MUTANT_BUILD)/$$name/outcome.tsv); \
	  bench_seconds=$$(cut -f 3 $(LB_MUTANT_BUILD)/$$name/outcome.tsv); \
	  directed=$$(cut -f 4 $(LB_MUTANT_BUILD)/$$name/outcome.tsv); \
	  directed_seconds=$$(cut -f 5 $(LB_MUTANT_BUILD)/$$name/outcome.tsv); \
	  note=""; \
	  [ "$$bench" = "$$expected_bench" ] || { note="$$note bench expected $$expected_bench;"; mismatches=$$((mismatches + 1)); }; \
	  [ "$$directed" = "$$expected_directed" ] || { note="$$note directed expected $$expected_directed;"; mismatches=$$((mismatches + 1)); }; \
	  printf '%-30s %-28s %-28s%s\n' $$name "$$bench ($$bench_seconds s)" "$$directed ($$directed_seconds s)" "$$note"; \
	done; \
	echo "mutants: $(words $(LB_MUTANTS)) run, $$mismatches outcomes differ from $(LB_MUTANT_TABLE)"; \
	test $$mismatches -eq 0

# the directed test on the RTL at both ends of the hclk range
load-bridge-directed:
	tools/load_bridge_directed.sh . $(BUILD)/load_bridge_directed

.PHONY: load-bridge-mutants load-bridge-directed
