#!/bin/bash
# the equivalence job must find the tile's synthesized netlist unequal to a
# copy of the RTL in which hresp is not masked during an AHB reset
set -euo pipefail
out=${1:-build/eqcheck/fault}
netlist=$(realpath "${2:-build/tile/synth/1_2_yosys.v}")
hints=$(realpath "${3:-build/tile/synth/hints}")
rm -rf "$out"
mkdir -p "$out/copy"
cp -r rtl designs tools "$out/copy/"
patch -s -d "$out/copy" -p1 < tests/cases/equivalence_hresp_unmasked.patch
status=0
(cd "$out/copy" && EQCHECK_BLACKBOXES=awg_channel tools/eqcheck.sh tile "$netlist" "$hints" build) > "$out/fault.log" 2>&1 || status=$?

# only a proven difference counts, not a refused job or a search without an answer
if [ "$status" -ne 1 ]; then
  cat "$out/fault.log"
  echo "hresp fault not detected (exit $status)"
  exit 1
fi
grep -m 2 "Verdict" "$out/fault.log" || true
echo "hresp fault detected"
