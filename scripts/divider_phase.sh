#!/bin/bash
# divider-phase simulation of the tile: builds in $1 (default build/divider_phase)
# from the RTL files of the tile's design description, or from the files given
# after it, and fails unless the simulation prints its pass line
set -euo pipefail
out=${1:-build/divider_phase}
shift || true
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if [ $# -gt 0 ]; then
  files=("$@")
else
  mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/tile.json'))['files']))")
fi
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module divider_phase_tb \
  --Mdir "$out/obj" -o divider_phase \
  "${files[@]}" tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  tests/divider_phase_tb.sv > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/obj/divider_phase" | tee "$out/run.log"
grep -q "^DIVIDER PHASE PASS" "$out/run.log"
