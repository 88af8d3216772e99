#!/usr/bin/env bash
# ============================================================================
# check_tools.sh : the design tools that the flow calls are installed
# ============================================================================
set -uo pipefail

missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator yosys sby; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
