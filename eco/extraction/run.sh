#!/bin/bash
# usage: ROUTER=<router executable> eco/extraction/run.sh, from the checkout's top
set -euo pipefail

: "${ROUTER:?set ROUTER to the router executable}"
: "${FLOW_HOME:?FLOW_HOME must be set}"
here=eco/extraction
out=build/eco/extraction
results=build/tile/flow/results/asap7/tile/base
signoff_spef=build/signoff/tile/parasitics
sinks=('u_clocks.u_reset_align.seq_reset_q$_DFF_P_/CLK' 'u_fpt.data_q[155]$_DFFE_PP_/CLK'
  'u_bridge.u_seq_side.u_request_sync.meta_q$_SDFF_PP0_/CLK' 'u_bridge.u_seq_side.rdata_q[106]$_DFF_P_/CLK')
export BUILD_DIR=$PWD/build TILE_SDC=$PWD/constraints/tile_func.sdc TREE_NETS=$out/tree_nets.tsv
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
mkdir -p $out/openrcx

timer() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 || { tail -n 20 "$log"; exit 1; }
}

# tree
TREE_SINKS=$out/tree_sinks.tsv timer $out/tree_nets.log sta -no_splash -threads 1 -exit $here/tree_nets.tcl

# extraction as sign-off reads it, and without cut resistance
CUT_RESISTANCE=1 LAYOUT_DEF=$results/6_final.def SPEF_OUT=$out/openrcx/cuts.spef \
  timer $out/openrcx/cuts.log openroad -no_splash -no_init -threads 2 -exit $here/openrcx_extract.tcl
CUT_RESISTANCE=0 LAYOUT_DEF=$results/6_final.def SPEF_OUT=$out/openrcx/nocuts.spef \
  timer $out/openrcx/nocuts.log openroad -no_splash -no_init -threads 2 -exit $here/openrcx_extract.tcl
cmp <(grep -v '^\*DATE' $out/openrcx/cuts.spef) <(grep -v '^\*DATE' $signoff_spef/FF.spef)

# sign-off's extraction with half of each long wire's coupling moved to its near node
python3 $here/spef_couplings.py --spef $signoff_spef/FF.spef --out $out/signoff_split.spef --mode split

# net figures
python3 $here/compare_nets.py --nets $out/tree_nets.tsv --flow-spef $results/6_final.spef \
  --signoff-spef $signoff_spef/FF.spef --def $results/6_final.def --out $out/nets.tsv
python3 $here/layer_fit.py --def $results/6_final.def --spef flow=$results/6_final.spef \
  signoff=$signoff_spef/FF.spef > $out/layer_fit.txt

# tree arrivals at FF, OpenSTA on the final netlist
for run in flow:$results/6_final.spef signoff:$signoff_spef/FF.spef split:$out/signoff_split.spef \
  nocuts:$out/openrcx/nocuts.spef; do
  SPEF_FILE=${run#*:} ARRIVALS=$out/arrivals_${run%%:*}.tsv \
    timer $out/arrivals_${run%%:*}.log sta -no_splash -threads 1 -exit $here/tree_arrivals.tcl &
done
wait
for corner in SS TT; do
  for run in flow:$results/6_final.spef signoff:$signoff_spef/$corner.spef; do
    LIB_CORNER=$corner SPEF_FILE=${run#*:} ARRIVALS=$out/arrivals_${run%%:*}_$corner.tsv \
      timer $out/arrivals_${run%%:*}_$corner.log sta -no_splash -threads 1 -exit $here/tree_arrivals.tcl &
  done
done
wait

# the router's own extraction and the corrected one, on the final database
export DATABASE=$PWD/$results/6_final.odb
EXTRA_TCL=$here/extract_flow.tcl SPEF_OUT=$out/reextract_flow.spef ARRIVALS=$out/arrivals_router_own.tsv \
  timer $out/arrivals_router_own.log $ROUTER -no_splash -threads 2 -exit $here/tree_arrivals.tcl
cmp <(grep -v '^\*DATE' $out/reextract_flow.spef) <(grep -v '^\*DATE' $results/6_final.spef)
EXTRACT_ARGS="-max_res 100000" EXTRA_TCL=$here/extract_flow.tcl SPEF_OUT=$out/reextract_lumped.spef \
  ARRIVALS=$out/arrivals_router_lumped.tsv \
  timer $out/arrivals_router_lumped.log $ROUTER -no_splash -threads 2 -exit $here/tree_arrivals.tcl
EXTRA_TCL="tools/view_timing.tcl eco/parasitics_corrected.tcl" ECO_EXTRACTION_DIR=$out/corrected \
  ARRIVALS=$out/arrivals_router_corrected.tsv \
  timer $out/arrivals_router_corrected.log $ROUTER -no_splash -threads 2 -exit $here/tree_arrivals.tcl
cmp <(grep -v '^\*DATE' $out/corrected/layout.spef) <(grep -v '^\*DATE' $signoff_spef/FF.spef)

# hold into the sequencer tree from the other trees
unset DATABASE
SPEF_FILE=$results/6_final.spef HOLD_PATHS=$out/hold_flow.tsv \
  timer $out/hold_flow.log sta -no_splash -threads 1 -exit $here/hold_into_tree.tcl &
SPEF_FILE=$signoff_spef/FF.spef HOLD_PATHS=$out/hold_signoff.tsv \
  timer $out/hold_signoff.log sta -no_splash -threads 1 -exit $here/hold_into_tree.tcl &
wait
for run in flow:$results/6_final.spef signoff:$signoff_spef/FF.spef; do
  SPEF_FILE=${run#*:} ENDPOINTS='u_bridge.u_seq_side.rdata_q[106]$_DFF_P_/D u_bridge.u_seq_side.rdata_q[33]$_DFF_P_/D' \
    timer $out/paths_${run%%:*}.rpt sta -no_splash -threads 1 -exit $here/path_report.tcl &
done
wait
export DATABASE=$PWD/$results/6_final.odb
EXTRA_TCL="tools/view_timing.tcl $here/extract_flow.tcl" SPEF_OUT=$out/reextract_flow.spef \
  HOLD_PATHS=$out/hold_router_own.tsv \
  timer $out/hold_router_own.log $ROUTER -no_splash -threads 2 -exit $here/hold_into_tree.tcl
EXTRA_TCL="tools/view_timing.tcl eco/parasitics_corrected.tcl" ECO_EXTRACTION_DIR=$out/corrected \
  HOLD_PATHS=$out/hold_router_corrected.tsv \
  timer $out/hold_router_corrected.log $ROUTER -no_splash -threads 2 -exit $here/hold_into_tree.tcl

# tables
python3 $here/net_table.py --nets $out/nets.tsv --flow $out/arrivals_flow.tsv --signoff $out/arrivals_signoff.tsv \
  --split $out/arrivals_split.tsv --out $out/net_table.tsv
sink_args=()
for sink in "${sinks[@]}"; do
  sink_args+=(--sink "$sink")
done
python3 $here/stage_delays.py --nets $out/tree_nets.tsv --sinks $out/tree_sinks.tsv --base $out/arrivals_flow.tsv \
  --other signoff=$out/arrivals_signoff.tsv split=$out/arrivals_split.tsv nocuts=$out/arrivals_nocuts.tsv \
  router_own=$out/arrivals_router_own.tsv lumped=$out/arrivals_router_lumped.tsv corrected=$out/arrivals_router_corrected.tsv \
  "${sink_args[@]}" --out $out/stages_FF.txt
for corner in SS TT; do
  python3 $here/stage_delays.py --nets $out/tree_nets.tsv --sinks $out/tree_sinks.tsv \
    --base $out/arrivals_flow_$corner.tsv --other signoff=$out/arrivals_signoff_$corner.tsv \
    "${sink_args[@]}" --out $out/stages_$corner.txt
done
python3 $here/hold_compare.py --signoff $out/hold_signoff.tsv --other flow=$out/hold_flow.tsv \
  router_own=$out/hold_router_own.tsv corrected=$out/hold_router_corrected.tsv > $out/hold_compare.txt
cat $out/hold_compare.txt
