#!/bin/bash
# usage: tools/eqcheck.sh LEVEL NETLIST HINTS_DIR OUT_DIR [scan]
set -euo pipefail
level=$1
netlist=$2
hints=$3
out=$4
scan=${5:-}
blackboxes=${EQCHECK_BLACKBOXES:-}
reset=${EQCHECK_RESET:-}
constants=${EQCHECK_CONSTANTS:-}
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET:-3600}
design=${EQCHECK_DESIGN:-designs/$level.json}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

for input in "$design" "$netlist" "$hints/hints.lec" tools/eqcheck.job; do
  [ -f "$input" ] || { echo "eqcheck $level: missing $input"; exit 1; }
done

# the tool refuses linked paths and inputs in its own folder
mkdir -p "$out"
run=$(realpath "$out")
rm -rf "$run/in" "$run/report.json" "$run/eqcheck.log"
mkdir -p "$run/in"

top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
clocks=$(python3 -c "import json, sys; print(', '.join(c['port'] for c in json.load(open(sys.argv[1]))['clocks']))" "$design")

# slow libraries as in synthesis, macros last
libraries=()
for vt in RVT LVT SLVT; do
  for group in SIMPLE INVBUF AO OA SEQ; do
    libraries+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
libraries+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram_256x64.lib")

# reference
options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
for module in $blackboxes; do
  options+=(--blackbox "$module")
done
if [ "$scan" = scan ]; then
  options+=(--remove-port scan_out)
fi
options+=(--top "$top" -o "$run/in/ref.v" --findings "$run/in/ref.findings")
gatesyn ref "${options[@]}" "${files[@]}" > "$run/ref.log" 2>&1 || { tail -n 20 "$run/ref.log"; exit 1; }
if grep -Eq '^(x|z|undriven|full_case|parallel_case|stop) ' "$run/in/ref.findings"; then
  echo "eqcheck $level: unknown values in the reference, which the netlist must match whatever they hold:"
  grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$run/in/ref.findings" || true
fi

# netlist, with the scan outputs taken off once the chains are stitched
if [ "$scan" = scan ]; then
  python3 - "$netlist" "$run/in/netlist.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
if not start:
    sys.exit(f"no module {top} in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]
header_end = body.index(";")
header = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", body[:header_end], count=1)
rest, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body[header_end:], count=1)
if header == body[:header_end] or count != 1:
    sys.exit(f"scan_out is not an output of {top} in {source}")
open(target, "w").write(text[:start.start()] + header + rest + text[end:])
EOF
else
  cp "$netlist" "$run/in/netlist.v"
fi
cp -r "$hints" "$run/in/hints"

# job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" tools/eqcheck.job > "$run/job.yaml"
if [ "$scan" = scan ]; then
  constants="${constants:+$constants, }scan_en: 0"
fi
if [ -n "$constants" ]; then
  echo "constants: {$constants}" >> "$run/job.yaml"
fi
# the reset is held for the specification's minimum of 64 clk_smp cycles
if [ -n "$reset" ]; then
  printf 'reset: {%s}\nreset_cycles: %s\n' "$reset" "${EQCHECK_RESET_CYCLES:-64}" >> "$run/job.yaml"
fi

status=0
(cd "$run" && eqcheck --config job.yaml) > "$run/eqcheck.out" 2>&1 || status=$?
grep -h "Verdict" "$run/eqcheck.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
verdict=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" "$run/report.json" 2>/dev/null || echo none)
# the tool's own exit code is passed on, so that 1 (not equivalent) stays apart from 2 (no answer)
if [ "$status" -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
  echo "eqcheck $level: FAIL (exit $status, verdict $verdict), see $run/eqcheck.out"
  if [ "$status" -eq 0 ]; then
    status=5
  fi
  exit "$status"
fi
echo "eqcheck $level: PASS"
