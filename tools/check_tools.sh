#!/bin/bash
# the tools that the build calls, as the machine provides them
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
