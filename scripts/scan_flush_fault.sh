#!/bin/bash
# usage: scripts/scan_flush_fault.sh OUT_DIR CHANNEL_NETLIST [CHAIN]
# the scan flush must fail on a copy of the channel netlist with one chain cut in the middle, and name
# that chain
set -euo pipefail
out=$1
netlist=$2
chain=${3:-0}
rm -rf "$out"
mkdir -p "$out"

# The cut must hit a chain that the original netlist shifts intact, or its failure would prove nothing.
tools/scan_flush.sh "$out/original" channel "$netlist" > "$out/original.log" 2>&1 || true
if ! grep -qE "^ *$chain +[0-9]+ +(true|inverted)$" "$out/original.log"; then
  echo "chain $chain does not shift intact in $netlist, so it can't take the cut"
  grep -E "^ *chain|^ *[0-9]+ +([0-9]+|-) +(true|inverted|broken)$|FAIL" "$out/original.log" || tail -n 20 "$out/original.log"
  exit 1
fi

python3 scripts/cut_scan_chain.py --netlist "$netlist" --out "$out/cut.v" --chain "$chain"
if tools/scan_flush.sh "$out/cut" channel "$out/cut.v" > "$out/cut.log" 2>&1; then
  echo "cut chain $chain not detected"
  exit 1
fi
# a failure for any other reason, such as a build error, is no detection
if ! grep -qE "^ *$chain +- +broken$" "$out/cut.log" || ! grep -q "scan chain $chain: " "$out/cut.log"; then
  echo "the flush failed, but not on chain $chain"
  tail -n 20 "$out/cut.log"
  exit 1
fi
grep -m 3 "scan chain $chain: " "$out/cut.log"
echo "cut chain $chain detected"
