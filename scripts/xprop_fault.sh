#!/bin/bash
# the four-state reset check must fail on a copy of the RTL in which the AHB
# slave's ready register has no reset
set -euo pipefail
out=${1:-build/xprop/fault}
rm -rf "$out"
mkdir -p "$out/copy"
cp -r rtl tb tests designs tools "$out/copy/"
patch -s -d "$out/copy" -p1 < tests/cases/xprop_ready_unreset.patch
if (cd "$out/copy" && tools/xprop.sh build > ../fault.log 2>&1); then
  echo "unreset ready register not detected"
  exit 1
fi
# a failure for any other reason, such as a build error, is no detection
if ! grep -q "hreadyout is unknown" "$out/fault.log"; then
  echo "the check failed, but not on hreadyout"
  tail -n 20 "$out/fault.log"
  exit 1
fi
grep -m 3 "is unknown" "$out/fault.log"
echo "unreset ready register detected"
