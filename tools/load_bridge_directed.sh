#!/bin/bash
# usage: tools/load_bridge_directed.sh SRC_ROOT OUT_DIR [expect-fail]
set -euo pipefail
[ $# -ge 2 ] && [ $# -le 3 ] || { echo "usage: tools/load_bridge_directed.sh SRC_ROOT OUT_DIR [expect-fail]"; exit 2; }
mode=${3:-pass}
[ "$mode" = pass ] || [ "$mode" = expect-fail ] || { echo "load_bridge_directed: unknown mode $mode"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
[ -d "$1" ] || { echo "load_bridge_directed: no folder $1"; exit 1; }
src=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
threads=${DIRECTED_THREADS:-4}
seeds=${DIRECTED_SEEDS:-1 2 3}
periods=${DIRECTED_HCLK:-5.0 5.2}
plusargs=${DIRECTED_PLUSARGS:-}
limit=${DIRECTED_TIMEOUT:-400}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
groups=(asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020
  asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101)
cd "$root"

design=$src/designs/tile.json
[ -f "$design" ] || design=$root/designs/tile.json
list=$out/files.f
python3 - "$design" "$src" "$root" "$list" <<'EOF'
import json
import pathlib
import re
import sys

design_path, src, root, list_path = (pathlib.Path(arg) for arg in sys.argv[1:])
design = json.loads(design_path.read_text())


def located(name):
    for base in (root, src):
        path = base / name
        if path.is_file():
            return str(path.resolve())
    sys.exit(f"load_bridge_directed: {name} of {design_path} is missing")


files = []
replaced = 0
for name in design["files"]:
    if pathlib.Path(name).name == "sync_2ff.sv":
        files.append(str(root / "tests/sync_2ff_random.sv"))
        replaced += 1
    else:
        files.append(located(name))
if replaced != 1:
    sys.exit(f"load_bridge_directed: {design_path} lists sync_2ff.sv {replaced} times, expected once")

# the tile's net that carries the answer cut-off into the bridge, if the release has one
sources = {pathlib.Path(path).name: pathlib.Path(path).read_text() for path in files}
for name in ("load_bridge.sv", "load_bridge_seq.sv", "gittern_tile.sv"):
    if name not in sources:
        sys.exit(f"load_bridge_directed: {design_path} lists no {name}")
defines = []
if re.search(r"\breset_early\b", sources["load_bridge_seq.sv"]):
    bridge_port = re.findall(r"\.reset_early\s*\(\s*(\w+)\s*\)", sources["load_bridge.sv"])
    tile_net = set()
    if len(bridge_port) == 1:
        tile_net = set(re.findall(rf"\.{bridge_port[0]}\s*\(\s*(\w+)\s*\)", sources["gittern_tile.sv"]))
    if len(tile_net) != 1:
        sys.exit("load_bridge_directed: the tile's net into the bridge's reset_early is not found")
    defines.append(f"+define+CUTOFF={tile_net.pop()}")
models = [located(name) for name in design.get("bench", {}).get("files", [])
          if pathlib.Path(name).name.startswith("fakeram_")]
if not models:
    folder = src / "tb/models" if (src / "tb/models").is_dir() else root / "tb/models"
    models = sorted(str(path.resolve()) for path in folder.glob("fakeram_*.sv"))
if not models:
    sys.exit("load_bridge_directed: no memory models")
files += models + [str(root / "tests/load_bridge_reset_tb.sv")]
list_path.write_text("\n".join(defines + files) + "\n")
EOF
for group in "${groups[@]}"; do
  [ -f "$stdcell/$group.v" ] || { echo "load_bridge_directed: missing kit model $stdcell/$group.v"; exit 1; }
  echo "-v $stdcell/$group.v" >> "$list"
done
echo "load_bridge_directed: $(grep -c '^/' "$list") files from $design, $(grep '^+define' "$list" || echo 'no cut-off net'), mode $mode, hclk $periods ns, seeds $seeds"

# In expect-fail mode every run must finish with a verdict, and at least one must fail its checks.
runs=0
passed=0
failed=0
incomplete=0
for period in $periods; do
  for seed in $seeds; do
    run="hclk $period ns seed $seed"
    log=$out/run_${period}_$seed.log
    status=0
    start=$(date +%s)
    timeout "$limit" poppy sim -f "$list" --top load_bridge_reset_tb --seed "$seed" --threads "$threads" \
      --build-threads "$threads" -nospecify --cache "$out/cache" "+seed=$seed" "+hclk_period=$period" $plusargs \
      > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -E '^DIRECTED (PASS|FAIL [0-9]+|ERROR [0-9]+)$' "$log" | tail -n 1 || true)
    grep -E '^(transfers checked|latest OKAY|hclk period|answer and low ready|tile_ready fell|synchronizer|stopped)' "$log" | sed "s/^/$run: /" || true
    grep -E '^(FAIL|BENCH ERROR) ' "$log" | head -n 8 | sed "s/^/$run: /" || true
    grep -E '^(faults|failures of) ' "$log" | sed "s/^/$run: /" || true
    echo "$run: ${verdict:-no verdict} (exit $status, $seconds s), log $log"
    runs=$((runs + 1))
    if ! grep -q '^transfers checked ' "$log" || [ -z "$verdict" ]; then
      echo "load_bridge_directed: $run did not complete$([ "$status" -eq 124 ] && echo " (time-out after $limit s)")"
      incomplete=$((incomplete + 1))
    elif [ "$status" -eq 0 ] && [ "$verdict" = "DIRECTED PASS" ]; then
      passed=$((passed + 1))
    elif [ "$status" -ne 0 ] && [[ "$verdict" =~ ^DIRECTED\ FAIL\ [0-9]+$ ]]; then
      failed=$((failed + 1))
    else
      echo "load_bridge_directed: $run could not run its cases"
      incomplete=$((incomplete + 1))
    fi
  done
done
echo "load_bridge_directed: $runs runs, $passed passed, $failed failed, $incomplete without a verdict"
if [ "$mode" = pass ] && [ "$runs" -gt 0 ] && [ "$passed" -eq "$runs" ]; then
  echo "load_bridge_directed: PASS ($mode)"
elif [ "$mode" = expect-fail ] && [ "$incomplete" -eq 0 ] && [ "$failed" -gt 0 ]; then
  echo "load_bridge_directed: PASS ($mode)"
else
  echo "load_bridge_directed: FAIL ($mode)"
  exit 1
fi
