#!/bin/bash
# usage: scripts/divider_phase_final_fault.sh OUT_DIR TILE_NETLIST CHANNEL_NETLIST
# the divider-phase simulation of the netlists must fail on a copy of the channel netlist whose fifth
# reset step takes the input of the fourth, so that the channel's align never pulses
set -euo pipefail
out=$1
tile_netlist=$2
channel_netlist=$3
rm -rf "$out"
mkdir -p "$out"

python3 - "$channel_netlist" "$out/channel.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
step = r"(DFFHQN\w+\s+\\u_clocks\.u_reset\.step_q\[{}\]\S*\s*\((?:(?!;).)*?\.D\()([^)]*)(\))"
fourth = re.search(step.format(4), text, re.S)
fifth = re.search(step.format(5), text, re.S)
if not fourth or not fifth:
    sys.exit("reset steps 4 and 5 of the channel not found")
text = text[:fifth.start(2)] + fourth.group(2) + text[fifth.end(2):]
open(sys.argv[2], "w").write(text)
print(f"reset step 5 of the channel now takes {fourth.group(2)}, the input of step 4")
PYTHON

if DIVIDER_PHASE_SEEDS=1 tools/divider_phase.sh "$out/run" "$tile_netlist" "$out/channel.v" > "$out/fault.log" 2>&1; then
  echo "channel without align not detected"
  exit 1
fi
# a failure for any other reason, such as a build error, is no detection
if ! grep -q "expected" "$out/fault.log"; then
  echo "the simulation failed, but not on a divider's phase"
  tail -n 20 "$out/fault.log"
  exit 1
fi
grep -m 3 "expected" "$out/fault.log"
echo "channel without align detected"
