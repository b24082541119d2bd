#!/bin/bash
# usage: tools/divider_phase.sh OUT_DIR TILE_NETLIST CHANNEL_NETLIST
set -euo pipefail
out=$1
tile_netlist=$2
channel_netlist=$3
threads=${DIVIDER_PHASE_THREADS:-4}
seeds=${DIVIDER_PHASE_SEEDS:-1 2 3}

mkdir -p "$out"
list=$out/files.f
: > "$list"
for netlist in "$tile_netlist" "$channel_netlist"; do
  [ -f "$netlist" ] || { echo "divider_phase: missing netlist $netlist"; exit 1; }
  echo "$netlist" >> "$list"
done
printf '%s\n' tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tests/divider_phase_tb.sv >> "$list"
scripts/kit_models.sh "$out"
cat "$out/kit_models.f" >> "$list"

# Every register starts from a random value drawn from the seed, so the dividers run freely before the
# first release. Verilator is not used here because it lets the channel's reset steps, which hang on
# successive clock taps, shoot through in zero delay, so that the dividers never align.
failed=0
for seed in $seeds; do
  status=0
  poppy sim -f "$list" --top divider_phase_tb -initreg "random:$seed" --seed "$seed" \
    --threads "$threads" --build-threads "$threads" -nospecify --cache "$out/cache" \
    > "$out/run_$seed.log" 2>&1 || status=$?
  grep -E "^divider phase|DIVIDER PHASE|expected|no divided" "$out/run_$seed.log" | head -n 12 | sed "s/^/seed $seed: /" || true
  if [ "$status" -ne 0 ] || ! grep -q "^DIVIDER PHASE PASS" "$out/run_$seed.log"; then
    echo "divider_phase: seed $seed FAIL (exit $status), see $out/run_$seed.log"
    failed=1
  fi
done
[ "$failed" -eq 0 ] || exit 1
echo "divider_phase: PASS with seeds $seeds"
