#!/bin/bash
# usage: tools/xprop.sh OUT_DIR [TILE_NETLIST CHANNEL_NETLIST]
set -euo pipefail
out=$1
tile_netlist=${2:-}
channel_netlist=${3:-}
design=${XPROP_DESIGN:-designs/tile.json}
threads=${XPROP_THREADS:-4}
seed=${XPROP_SEED:-1}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
groups=(asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020
  asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101)

mkdir -p "$out"
list=$out/files.f
: > "$list"

# design
if [ -n "$tile_netlist" ]; then
  for netlist in "$tile_netlist" "$channel_netlist"; do
    [ -f "$netlist" ] || { echo "xprop: missing netlist $netlist"; exit 1; }
    echo "$netlist" >> "$list"
  done
else
  python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))" >> "$list"
fi
echo tests/xprop_tb.sv >> "$list"
printf '%s\n' tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv >> "$list"

# kit cells
if [ -n "$tile_netlist" ]; then
  scripts/kit_models.sh "$out"
  cat "$out/kit_models.f" >> "$list"
else
  for group in "${groups[@]}"; do
    [ -f "$stdcell/$group.v" ] || { echo "xprop: missing kit model $stdcell/$group.v"; exit 1; }
    echo "-v $stdcell/$group.v" >> "$list"
  done
fi

status=0
poppy sim -f "$list" --top xprop_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
  -nospecify --cache "$out/cache" > "$out/run.log" 2>&1 || status=$?
grep -iE "xprop|error" "$out/run.log" | head -n 20 || true
if [ "$status" -ne 0 ] || ! grep -q "^XPROP PASS" "$out/run.log"; then
  echo "xprop: FAIL (exit $status), see $out/run.log"
  exit 1
fi
echo "xprop: PASS"
