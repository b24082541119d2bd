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
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "scan_flush: missing netlist $netlist"; exit 1; }
  echo "$netlist" >> "$list"
done
printf '%s\n' tests/scan_flush.sv "tests/scan_flush_${level}_tb.sv" \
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
if [ "$status" -ne 0 ] || ! grep -q "^SCAN FLUSH PASS" "$out/run.log"; then
  echo "scan_flush: $level FAIL (exit $status), see $out/run.log"
  exit 1
fi
echo "scan_flush: $level PASS"
