#!/bin/bash
# usage: tools/scan_flush.sh OUT_DIR channel CHANNEL_NETLIST
#        tools/scan_flush.sh OUT_DIR tile CHANNEL_NETLIST TILE_NETLIST
set -euo pipefail
out=$1
level=$2
shift 2
threads=${SCAN_FLUSH_THREADS:-4}
max_length=${SCAN_FLUSH_MAX_LENGTH:-1536}

case $level in
  channel) [ $# -eq 1 ] || { echo "scan_flush: the channel takes one netlist"; exit 1; } ;;
  tile) [ $# -eq 2 ] || { echo "scan_flush: the tile takes the channel and tile netlists"; exit 1; } ;;
  *) echo "scan_flush: unknown level $level"; exit 1 ;;
esac

mkdir -p "$out"
list=$out/files.f
: > "$list"
netlists=()
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "scan_flush: missing netlist $netlist"; exit 1; }
  echo "$netlist" >> "$list"
  netlists+=(--netlist "$netlist")
done

# clock paths of the scan flops, and the root mux checks that the simulation runs
rm -f "$out/clock_roots.sv"
clocks=0
python3 scripts/scan_clock_paths.py --level "$level" "${netlists[@]}" --scope "scan_flush_${level}_tb.dut" \
  --checks "$out/clock_roots.sv" > "$out/clocks.log" 2>&1 || clocks=$?
cat "$out/clocks.log"
[ -f "$out/clock_roots.sv" ] || { echo "scan_flush: no root mux checks written"; exit 1; }

printf '%s\n' tests/scan_flush.sv tests/clock_root_check.sv "$out/clock_roots.sv" "tests/scan_flush_${level}_tb.sv" \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv >> "$list"
scripts/kit_models.sh "$out"
cat "$out/kit_models.f" >> "$list"

status=0
start=$SECONDS
poppy sim -f "$list" --top "scan_flush_${level}_tb" -G "MAX_LENGTH=$max_length" \
  --threads "$threads" --build-threads "$threads" -nospecify --cache "$out/cache" > "$out/run.log" 2>&1 || status=$?
echo "scan_flush: $level simulated in $((SECONDS - start)) s"
grep "scan chain" "$out/run.log" | head -n 20 || true
grep -E "^ *chain  length|^ *[0-9]+ +([0-9]+|-) +(true|inverted|broken|corrupt)$|SCAN FLUSH" "$out/run.log" || true
grep -E "clock root |CLOCK ROOTS" "$out/run.log" | head -n 40 || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN FLUSH PASS" "$out/run.log" ||
  ! grep -q "^CLOCK ROOTS PASS" "$out/run.log"; then
  echo "scan_flush: $level FAIL (exit $status), see $out/run.log"
  exit 1
fi
if [ "$clocks" -ne 0 ] || ! grep -q "^SCAN CLOCKS PASS" "$out/clocks.log"; then
  echo "scan_flush: $level FAIL, scan flop clocks, see $out/clocks.log"
  exit 1
fi
echo "scan_flush: $level PASS"
