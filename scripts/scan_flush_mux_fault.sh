#!/bin/bash
# usage: scripts/scan_flush_mux_fault.sh OUT_DIR LEVEL MUX CHANNEL_NETLIST [TILE_NETLIST]
# the scan flush must fail on copies of the level's own netlist with the select of one root mux tied to its
# functional value or cut, and its root check must name that mux
set -euo pipefail
out=$1
level=$2
mux=$3
shift 3
netlists=("$@")
case $level in
  channel) [ ${#netlists[@]} -eq 1 ] || { echo "the channel takes one netlist"; exit 1; } ;;
  tile) [ ${#netlists[@]} -eq 2 ] || { echo "the tile takes the channel and tile netlists"; exit 1; } ;;
  *) echo "unknown level $level"; exit 1 ;;
esac
target=${netlists[-1]}
others=("${netlists[@]:0:${#netlists[@]}-1}")
rm -rf "$out"
mkdir -p "$out"

# The mux must pass both checks on the original netlist, or its failure would prove nothing.
tools/scan_flush.sh "$out/original" "$level" "${netlists[@]}" > "$out/original.log" 2>&1 || true
if ! grep -qE "^clock root $mux +.* 0 faults$" "$out/original.log" ||
  ! grep -q "^SCAN CLOCKS PASS" "$out/original.log"; then
  echo "$mux does not pass on $target, so it can't take the fault"
  grep -E "clock root $mux|CLOCK ROOTS|SCAN CLOCKS|FAIL" "$out/original.log" || tail -n 20 "$out/original.log"
  exit 1
fi

for mode in functional cut; do
  python3 scripts/break_clock_mux.py --netlist "$target" --out "$out/$mode.v" --mux "$mux" --mode "$mode"
  if tools/scan_flush.sh "$out/$mode" "$level" "${others[@]}" "$out/$mode.v" > "$out/$mode.log" 2>&1; then
    echo "$mode select of $mux not detected"
    exit 1
  fi
  # a failure for any other reason, such as a build error, is no detection
  if ! grep -q "clock root $mux: " "$out/$mode.log" || ! grep -q "CLOCK ROOTS FAIL" "$out/$mode.log"; then
    echo "the flush failed, but the root check did not fire on $mux"
    tail -n 20 "$out/$mode.log"
    exit 1
  fi
  if ! grep -q "^scan clocks: root mux $mux does not select scan_clk" "$out/$mode.log"; then
    echo "the clock path check did not name $mux"
    grep -E "scan clocks:|SCAN CLOCKS" "$out/$mode.log" || tail -n 20 "$out/$mode.log"
    exit 1
  fi
  grep -m 3 "clock root $mux: " "$out/$mode.log"
  grep -E "^clock root $mux |CLOCK ROOTS FAIL|SCAN FLUSH" "$out/$mode.log"
  grep -E "^scan clocks: root|SCAN CLOCKS FAIL" "$out/$mode.log"
  echo "$mode select of $mux detected"
done
