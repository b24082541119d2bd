#!/bin/bash
# usage: tools/setfreq_restart.sh SRC_ROOT OUT_DIR [expect-fail]
set -euo pipefail
[ $# -ge 2 ] && [ $# -le 3 ] || { echo "usage: tools/setfreq_restart.sh SRC_ROOT OUT_DIR [expect-fail]"; exit 2; }
mode=${3:-pass}
[ "$mode" = pass ] || [ "$mode" = expect-fail ] || { echo "setfreq_restart: unknown mode $mode"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
[ -d "$1" ] || { echo "setfreq_restart: no folder $1"; exit 1; }
src=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
threads=${SETFREQ_RESTART_THREADS:-4}
generators=${SETFREQ_RESTART_GENERATORS:-4 3 2}
delays=${SETFREQ_RESTART_DELAYS:-0 1}
limit=${SETFREQ_RESTART_TIMEOUT:-120}
cd "$root"

# The channel's sources and the test come from SRC_ROOT; the memory models and the reference model's package
# come from SRC_ROOT where it has them.
list=$out/files.f
python3 - "$root/designs/channel.json" "$src" "$root" "$list" <<'EOF'
import json
import pathlib
import sys

design_path, src, root, list_path = (pathlib.Path(arg) for arg in sys.argv[1:])
design = json.loads(design_path.read_text())
files = []
for name in design["files"] + ["tests/setfreq_restart_tb.sv"]:
    path = src / name
    if not path.is_file():
        sys.exit(f"setfreq_restart: {name} is missing in {src}")
    files.append(str(path))
for name in ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/awg_model.sv"]:
    for base in (src, root):
        if (base / name).is_file():
            files.append(str(base / name))
            break
    else:
        sys.exit(f"setfreq_restart: {name} is missing")
list_path.write_text("\n".join(files) + "\n")
EOF
scripts/kit_models.sh "$out"
cat "$out/kit_models.f" >> "$list"
echo "setfreq_restart: $(grep -c '^/' "$list") files, rtl from $src, mode $mode, NUM_GEN $generators, restart delays $delays"

# In expect-fail mode every run must end with a verdict, and every run of the reported case (delay 0) must fail.
runs=0
passed=0
failed=0
incomplete=0
wrong=0
for generator_count in $generators; do
  for delay in $delays; do
    run="NUM_GEN $generator_count delay $delay"
    log=$out/run_${generator_count}_$delay.log
    status=0
    start=$(date +%s)
    timeout "$limit" poppy sim -f "$list" --top setfreq_restart_tb -G "NUM_GEN=$generator_count" "+restart_delay=$delay" \
      --seed 1 --threads "$threads" --build-threads "$threads" -nospecify --cache "$out/cache" > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -E '^SETFREQ_RESTART (PASS|FAIL [0-9]+|ERROR .+)$' "$log" | tail -n 1 || true)
    grep -E '^(case|table request|DAC words|mismatch|BENCH ERROR)' "$log" | head -n 12 | sed "s/^/$run: /" || true
    echo "$run: ${verdict:-no verdict} (exit $status, $seconds s), log $log"
    runs=$((runs + 1))
    if [ -z "$verdict" ] || [[ "$verdict" =~ ERROR ]]; then
      echo "setfreq_restart: $run did not complete$([ "$status" -eq 124 ] && echo " (time-out after $limit s)")"
      incomplete=$((incomplete + 1))
    elif [ "$status" -eq 0 ] && [ "$verdict" = "SETFREQ_RESTART PASS" ]; then
      passed=$((passed + 1))
      if [ "$mode" = expect-fail ] && [ "$delay" -eq 0 ]; then
        wrong=$((wrong + 1))
      fi
    elif [ "$status" -ne 0 ] && [[ "$verdict" =~ ^SETFREQ_RESTART\ FAIL\ [0-9]+$ ]]; then
      failed=$((failed + 1))
      if [ "$mode" = expect-fail ] && [ "$delay" -ne 0 ]; then
        echo "setfreq_restart: $run fails outside the reported case"
      fi
    else
      echo "setfreq_restart: $run gave verdict and exit status that disagree"
      incomplete=$((incomplete + 1))
    fi
  done
done
echo "setfreq_restart: $runs runs, $passed passed, $failed failed, $incomplete without a verdict"
if [ "$mode" = pass ] && [ "$runs" -gt 0 ] && [ "$passed" -eq "$runs" ]; then
  echo "setfreq_restart: PASS ($mode)"
elif [ "$mode" = expect-fail ] && [ "$incomplete" -eq 0 ] && [ "$wrong" -eq 0 ] && [ "$failed" -gt 0 ]; then
  echo "setfreq_restart: PASS ($mode)"
else
  echo "setfreq_restart: FAIL ($mode)"
  exit 1
fi
