# synthesis of the patched copy with release 1.1's script and constraints
ECO_SYNTH_DIR = $(ECO_BUILD)/tile/synth
eco_rtl = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(ECO_SRC)/designs/tile.json'))['files'] if f.startswith('$(ECO_SRC)/rtl/')))")

$(ECO_SYNTH_DIR)/1_2_yosys.v: $(ECO_SRC)/designs/tile.json tools/synth.tcl constraints/tile_func.sdc
	@mkdir -p $(@D)
	SYNTH_TOP=$(synth_top_tile) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/tile_func.sdc \
	SYNTH_FILES="$(eco_rtl)" SYNTH_BLACKBOXES="$(synth_blackboxes_tile)" SYNTH_MACRO_LIBS="$(synth_macro_libs_tile)" \
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH_DIR)/1_2_yosys.v

# the patched copy's netlist against its RTL, and later the ECO'd tile's final netlist with its scan chains
eco-equiv: $(ECO_SYNTH_DIR)/1_2_yosys.v tools/eqcheck.sh tools/eqcheck.job
	EQCHECK_DESIGN=$(ECO_SRC)/designs/tile.json EQCHECK_BLACKBOXES="$(eqcheck_blackboxes_tile)" \
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
	tools/eqcheck.sh tile $(or $(EQCHECK_NETLIST),$<) $(ECO_SYNTH_DIR)/hints \
	  $(ECO_BUILD)/eqcheck/tile$(if $(EQCHECK_SCAN),_scan) $(if $(EQCHECK_SCAN),scan)

.PHONY: eco-synth eco-equiv
