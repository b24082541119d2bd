#!/bin/bash
# the divider-phase simulation must fail on a copy of the RTL with a
# partition divider aligned one clk_smp cycle late
set -euo pipefail
out=${1:-build/divider_phase_fault}
rm -rf "$out"
mkdir -p "$out/copy"
cp -r rtl tb tests designs scripts "$out/copy/"
patch -s -d "$out/copy" -p1 < tests/cases/divider_late_align.patch
if (cd "$out/copy" && scripts/divider_phase.sh build > ../fault.log 2>&1); then
  echo "divider-phase fault not detected"
  exit 1
fi
grep -m 3 "expected" "$out/fault.log" || true
echo "divider-phase fault detected"
