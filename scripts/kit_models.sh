#!/bin/bash
# usage: scripts/kit_models.sh OUT_DIR
# writes OUT_DIR/kit_models.f, the cell models that a placed or routed netlist needs, empty ones for the
# taps and fillers included
set -euo pipefail
out=$1
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
groups=(asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020
  asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 empty)

mkdir -p "$out"
list=$out/kit_models.f
: > "$list"

# The kit has models of the regular-threshold cells only. The low and super-low threshold cells have the
# same functions, so renamed copies without the shared primitives are written into the build folder.
for group in "${groups[@]}"; do
  [ -f "$stdcell/$group.v" ] || { echo "kit_models: missing kit model $stdcell/$group.v"; exit 1; }
  echo "-v $stdcell/$group.v" >> "$list"
  for flavor in L SL; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$stdcell/$group.v" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" > "$out/${group}_$flavor.v"
    echo "-v $out/${group}_$flavor.v" >> "$list"
  done
done
